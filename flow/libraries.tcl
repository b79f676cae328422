# Slow-corner libraries

set platform $env(FLOW_HOME)/platforms/asap7

foreach vt {RVT LVT SLVT} {
  foreach family {AO INVBUF OA SIMPLE SEQ} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib*] {
      read_liberty $lib
    }
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib
