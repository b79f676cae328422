# Bump feed points, 50 um checkerboard, 16 um pads
[power]
sources.VDD = [
  ["M9", 34.800, 13.720],
  ["M9", 33.840, 13.720],
  ["M9", 32.880, 13.720],
  ["M9", 31.920, 13.720],
  ["M9", 30.960, 13.720],
  ["M9", 30.000, 13.720],
  ["M9", 29.040, 13.720],
  ["M9", 28.080, 13.720],
  ["M9", 27.120, 13.720],
  ["M9", 26.160, 13.720],
  ["M9", 25.200, 13.720],
  ["M9", 24.240, 13.720],
  ["M9", 23.280, 13.720],
  ["M9", 22.320, 13.720],
  ["M9", 21.360, 13.720],
  ["M9", 20.400, 13.720],
  ["M9", 19.440, 13.720],
  ["M9", 134.640, 13.720],
  ["M9", 133.680, 13.720],
  ["M9", 132.720, 13.720],
  ["M9", 131.760, 13.720],
  ["M9", 130.800, 13.720],
  ["M9", 129.840, 13.720],
  ["M9", 128.880, 13.720],
  ["M9", 127.920, 13.720],
  ["M9", 126.960, 13.720],
  ["M9", 126.000, 13.720],
  ["M9", 125.040, 13.720],
  ["M9", 124.080, 13.720],
  ["M9", 123.120, 13.720],
  ["M9", 122.160, 13.720],
  ["M9", 121.200, 13.720],
  ["M9", 120.240, 13.720],
  ["M9", 119.280, 13.720],
  ["M9", 84.720, 63.720],
  ["M9", 83.760, 63.720],
  ["M9", 82.800, 63.720],
  ["M9", 81.840, 63.720],
  ["M9", 80.880, 63.720],
  ["M9", 79.920, 63.720],
  ["M9", 78.960, 63.720],
  ["M9", 78.000, 63.720],
  ["M9", 77.040, 63.720],
  ["M9", 76.080, 63.720],
  ["M9", 75.120, 63.720],
  ["M9", 74.160, 63.720],
  ["M9", 73.200, 63.720],
  ["M9", 72.240, 63.720],
  ["M9", 71.280, 63.720],
  ["M9", 70.320, 63.720],
  ["M9", 69.360, 63.720],
  ["M9", 184.560, 63.720],
  ["M9", 183.600, 63.720],
  ["M9", 182.640, 63.720],
  ["M9", 181.680, 63.720],
  ["M9", 180.720, 63.720],
  ["M9", 179.760, 63.720],
  ["M9", 178.800, 63.720],
  ["M9", 177.840, 63.720],
  ["M9", 176.880, 63.720],
  ["M9", 175.920, 63.720],
  ["M9", 174.960, 63.720],
  ["M9", 174.000, 63.720],
  ["M9", 173.040, 63.720],
  ["M9", 172.080, 63.720],
  ["M9", 171.120, 63.720],
  ["M9", 170.160, 63.720],
  ["M9", 169.200, 63.720],
  ["M9", 34.800, 113.720],
  ["M9", 33.840, 113.720],
  ["M9", 32.880, 113.720],
  ["M9", 31.920, 113.720],
  ["M9", 30.960, 113.720],
  ["M9", 30.000, 113.720],
  ["M9", 29.040, 113.720],
  ["M9", 28.080, 113.720],
  ["M9", 27.120, 113.720],
  ["M9", 26.160, 113.720],
  ["M9", 25.200, 113.720],
  ["M9", 24.240, 113.720],
  ["M9", 23.280, 113.720],
  ["M9", 22.320, 113.720],
  ["M9", 21.360, 113.720],
  ["M9", 20.400, 113.720],
  ["M9", 19.440, 113.720],
  ["M9", 134.640, 113.720],
  ["M9", 133.680, 113.720],
  ["M9", 132.720, 113.720],
  ["M9", 131.760, 113.720],
  ["M9", 130.800, 113.720],
  ["M9", 129.840, 113.720],
  ["M9", 128.880, 113.720],
  ["M9", 127.920, 113.720],
  ["M9", 126.960, 113.720],
  ["M9", 126.000, 113.720],
  ["M9", 125.040, 113.720],
  ["M9", 124.080, 113.720],
  ["M9", 123.120, 113.720],
  ["M9", 122.160, 113.720],
  ["M9", 121.200, 113.720],
  ["M9", 120.240, 113.720],
  ["M9", 119.280, 113.720],
]
sources.VSS = [
  ["M9", 84.240, 13.720],
  ["M9", 83.280, 13.720],
  ["M9", 82.320, 13.720],
  ["M9", 81.360, 13.720],
  ["M9", 80.400, 13.720],
  ["M9", 79.440, 13.720],
  ["M9", 78.480, 13.720],
  ["M9", 77.520, 13.720],
  ["M9", 76.560, 13.720],
  ["M9", 75.600, 13.720],
  ["M9", 74.640, 13.720],
  ["M9", 73.680, 13.720],
  ["M9", 72.720, 13.720],
  ["M9", 71.760, 13.720],
  ["M9", 70.800, 13.720],
  ["M9", 69.840, 13.720],
  ["M9", 184.080, 13.720],
  ["M9", 183.120, 13.720],
  ["M9", 182.160, 13.720],
  ["M9", 181.200, 13.720],
  ["M9", 180.240, 13.720],
  ["M9", 179.280, 13.720],
  ["M9", 178.320, 13.720],
  ["M9", 177.360, 13.720],
  ["M9", 176.400, 13.720],
  ["M9", 175.440, 13.720],
  ["M9", 174.480, 13.720],
  ["M9", 173.520, 13.720],
  ["M9", 172.560, 13.720],
  ["M9", 171.600, 13.720],
  ["M9", 170.640, 13.720],
  ["M9", 169.680, 13.720],
  ["M9", 34.320, 63.720],
  ["M9", 33.360, 63.720],
  ["M9", 32.400, 63.720],
  ["M9", 31.440, 63.720],
  ["M9", 30.480, 63.720],
  ["M9", 29.520, 63.720],
  ["M9", 28.560, 63.720],
  ["M9", 27.600, 63.720],
  ["M9", 26.640, 63.720],
  ["M9", 25.680, 63.720],
  ["M9", 24.720, 63.720],
  ["M9", 23.760, 63.720],
  ["M9", 22.800, 63.720],
  ["M9", 21.840, 63.720],
  ["M9", 20.880, 63.720],
  ["M9", 19.920, 63.720],
  ["M9", 18.960, 63.720],
  ["M9", 134.160, 63.720],
  ["M9", 133.200, 63.720],
  ["M9", 132.240, 63.720],
  ["M9", 131.280, 63.720],
  ["M9", 130.320, 63.720],
  ["M9", 129.360, 63.720],
  ["M9", 128.400, 63.720],
  ["M9", 127.440, 63.720],
  ["M9", 126.480, 63.720],
  ["M9", 125.520, 63.720],
  ["M9", 124.560, 63.720],
  ["M9", 123.600, 63.720],
  ["M9", 122.640, 63.720],
  ["M9", 121.680, 63.720],
  ["M9", 120.720, 63.720],
  ["M9", 119.760, 63.720],
  ["M9", 84.240, 113.720],
  ["M9", 83.280, 113.720],
  ["M9", 82.320, 113.720],
  ["M9", 81.360, 113.720],
  ["M9", 80.400, 113.720],
  ["M9", 79.440, 113.720],
  ["M9", 78.480, 113.720],
  ["M9", 77.520, 113.720],
  ["M9", 76.560, 113.720],
  ["M9", 75.600, 113.720],
  ["M9", 74.640, 113.720],
  ["M9", 73.680, 113.720],
  ["M9", 72.720, 113.720],
  ["M9", 71.760, 113.720],
  ["M9", 70.800, 113.720],
  ["M9", 69.840, 113.720],
  ["M9", 184.080, 113.720],
  ["M9", 183.120, 113.720],
  ["M9", 182.160, 113.720],
  ["M9", 181.200, 113.720],
  ["M9", 180.240, 113.720],
  ["M9", 179.280, 113.720],
  ["M9", 178.320, 113.720],
  ["M9", 177.360, 113.720],
  ["M9", 176.400, 113.720],
  ["M9", 175.440, 113.720],
  ["M9", 174.480, 113.720],
  ["M9", 173.520, 113.720],
  ["M9", 172.560, 113.720],
  ["M9", 171.600, 113.720],
  ["M9", 170.640, 113.720],
  ["M9", 169.680, 113.720],
]
