# Bump feed points, 50 um checkerboard, 16 um pads
[power]
sources.VDD = [
  ["M9", 27.120, 9.400],
  ["M9", 26.160, 9.400],
  ["M9", 25.200, 9.400],
  ["M9", 24.240, 9.400],
  ["M9", 23.280, 9.400],
  ["M9", 22.320, 9.400],
  ["M9", 21.360, 9.400],
  ["M9", 20.400, 9.400],
  ["M9", 19.440, 9.400],
  ["M9", 18.480, 9.400],
  ["M9", 17.520, 9.400],
  ["M9", 16.560, 9.400],
  ["M9", 15.600, 9.400],
  ["M9", 14.640, 9.400],
  ["M9", 13.680, 9.400],
  ["M9", 12.720, 9.400],
  ["M9", 127.920, 9.400],
  ["M9", 126.960, 9.400],
  ["M9", 126.000, 9.400],
  ["M9", 125.040, 9.400],
  ["M9", 124.080, 9.400],
  ["M9", 123.120, 9.400],
  ["M9", 122.160, 9.400],
  ["M9", 121.200, 9.400],
  ["M9", 120.240, 9.400],
  ["M9", 119.280, 9.400],
  ["M9", 118.320, 9.400],
  ["M9", 117.360, 9.400],
  ["M9", 116.400, 9.400],
  ["M9", 115.440, 9.400],
  ["M9", 114.480, 9.400],
  ["M9", 113.520, 9.400],
  ["M9", 112.560, 9.400],
  ["M9", 78.000, 59.400],
  ["M9", 77.040, 59.400],
  ["M9", 76.080, 59.400],
  ["M9", 75.120, 59.400],
  ["M9", 74.160, 59.400],
  ["M9", 73.200, 59.400],
  ["M9", 72.240, 59.400],
  ["M9", 71.280, 59.400],
  ["M9", 70.320, 59.400],
  ["M9", 69.360, 59.400],
  ["M9", 68.400, 59.400],
  ["M9", 67.440, 59.400],
  ["M9", 66.480, 59.400],
  ["M9", 65.520, 59.400],
  ["M9", 64.560, 59.400],
  ["M9", 63.600, 59.400],
  ["M9", 62.640, 59.400],
  ["M9", 177.840, 59.400],
  ["M9", 176.880, 59.400],
  ["M9", 175.920, 59.400],
  ["M9", 174.960, 59.400],
  ["M9", 174.000, 59.400],
  ["M9", 173.040, 59.400],
  ["M9", 172.080, 59.400],
  ["M9", 171.120, 59.400],
  ["M9", 170.160, 59.400],
  ["M9", 169.200, 59.400],
  ["M9", 168.240, 59.400],
  ["M9", 167.280, 59.400],
  ["M9", 166.320, 59.400],
  ["M9", 165.360, 59.400],
  ["M9", 164.400, 59.400],
  ["M9", 163.440, 59.400],
  ["M9", 162.480, 59.400],
  ["M9", 27.120, 109.400],
  ["M9", 26.160, 109.400],
  ["M9", 25.200, 109.400],
  ["M9", 24.240, 109.400],
  ["M9", 23.280, 109.400],
  ["M9", 22.320, 109.400],
  ["M9", 21.360, 109.400],
  ["M9", 20.400, 109.400],
  ["M9", 19.440, 109.400],
  ["M9", 18.480, 109.400],
  ["M9", 17.520, 109.400],
  ["M9", 16.560, 109.400],
  ["M9", 15.600, 109.400],
  ["M9", 14.640, 109.400],
  ["M9", 13.680, 109.400],
  ["M9", 12.720, 109.400],
  ["M9", 127.920, 109.400],
  ["M9", 126.960, 109.400],
  ["M9", 126.000, 109.400],
  ["M9", 125.040, 109.400],
  ["M9", 124.080, 109.400],
  ["M9", 123.120, 109.400],
  ["M9", 122.160, 109.400],
  ["M9", 121.200, 109.400],
  ["M9", 120.240, 109.400],
  ["M9", 119.280, 109.400],
  ["M9", 118.320, 109.400],
  ["M9", 117.360, 109.400],
  ["M9", 116.400, 109.400],
  ["M9", 115.440, 109.400],
  ["M9", 114.480, 109.400],
  ["M9", 113.520, 109.400],
  ["M9", 112.560, 109.400],
]
sources.VSS = [
  ["M9", 77.520, 9.400],
  ["M9", 76.560, 9.400],
  ["M9", 75.600, 9.400],
  ["M9", 74.640, 9.400],
  ["M9", 73.680, 9.400],
  ["M9", 72.720, 9.400],
  ["M9", 71.760, 9.400],
  ["M9", 70.800, 9.400],
  ["M9", 69.840, 9.400],
  ["M9", 68.880, 9.400],
  ["M9", 67.920, 9.400],
  ["M9", 66.960, 9.400],
  ["M9", 66.000, 9.400],
  ["M9", 65.040, 9.400],
  ["M9", 64.080, 9.400],
  ["M9", 63.120, 9.400],
  ["M9", 62.160, 9.400],
  ["M9", 177.360, 9.400],
  ["M9", 176.400, 9.400],
  ["M9", 175.440, 9.400],
  ["M9", 174.480, 9.400],
  ["M9", 173.520, 9.400],
  ["M9", 172.560, 9.400],
  ["M9", 171.600, 9.400],
  ["M9", 170.640, 9.400],
  ["M9", 169.680, 9.400],
  ["M9", 168.720, 9.400],
  ["M9", 167.760, 9.400],
  ["M9", 166.800, 9.400],
  ["M9", 165.840, 9.400],
  ["M9", 164.880, 9.400],
  ["M9", 163.920, 9.400],
  ["M9", 162.960, 9.400],
  ["M9", 27.600, 59.400],
  ["M9", 26.640, 59.400],
  ["M9", 25.680, 59.400],
  ["M9", 24.720, 59.400],
  ["M9", 23.760, 59.400],
  ["M9", 22.800, 59.400],
  ["M9", 21.840, 59.400],
  ["M9", 20.880, 59.400],
  ["M9", 19.920, 59.400],
  ["M9", 18.960, 59.400],
  ["M9", 18.000, 59.400],
  ["M9", 17.040, 59.400],
  ["M9", 16.080, 59.400],
  ["M9", 15.120, 59.400],
  ["M9", 14.160, 59.400],
  ["M9", 13.200, 59.400],
  ["M9", 12.240, 59.400],
  ["M9", 127.440, 59.400],
  ["M9", 126.480, 59.400],
  ["M9", 125.520, 59.400],
  ["M9", 124.560, 59.400],
  ["M9", 123.600, 59.400],
  ["M9", 122.640, 59.400],
  ["M9", 121.680, 59.400],
  ["M9", 120.720, 59.400],
  ["M9", 119.760, 59.400],
  ["M9", 118.800, 59.400],
  ["M9", 117.840, 59.400],
  ["M9", 116.880, 59.400],
  ["M9", 115.920, 59.400],
  ["M9", 114.960, 59.400],
  ["M9", 114.000, 59.400],
  ["M9", 113.040, 59.400],
  ["M9", 112.080, 59.400],
  ["M9", 77.520, 109.400],
  ["M9", 76.560, 109.400],
  ["M9", 75.600, 109.400],
  ["M9", 74.640, 109.400],
  ["M9", 73.680, 109.400],
  ["M9", 72.720, 109.400],
  ["M9", 71.760, 109.400],
  ["M9", 70.800, 109.400],
  ["M9", 69.840, 109.400],
  ["M9", 68.880, 109.400],
  ["M9", 67.920, 109.400],
  ["M9", 66.960, 109.400],
  ["M9", 66.000, 109.400],
  ["M9", 65.040, 109.400],
  ["M9", 64.080, 109.400],
  ["M9", 63.120, 109.400],
  ["M9", 62.160, 109.400],
  ["M9", 177.360, 109.400],
  ["M9", 176.400, 109.400],
  ["M9", 175.440, 109.400],
  ["M9", 174.480, 109.400],
  ["M9", 173.520, 109.400],
  ["M9", 172.560, 109.400],
  ["M9", 171.600, 109.400],
  ["M9", 170.640, 109.400],
  ["M9", 169.680, 109.400],
  ["M9", 168.720, 109.400],
  ["M9", 167.760, 109.400],
  ["M9", 166.800, 109.400],
  ["M9", 165.840, 109.400],
  ["M9", 164.880, 109.400],
  ["M9", 163.920, 109.400],
  ["M9", 162.960, 109.400],
]
