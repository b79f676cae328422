# Libraries of one corner

set platform $env(FLOW_HOME)/platforms/asap7
set corner $env(CORNER)
if {$corner ni {ss tt ff}} {
  error "handoff: unknown corner $corner"
}
set tag [string toupper $corner]

define_corners $corner
foreach vt {RVT LVT SLVT} {
  read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
  read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}

# The memories have one typical view, which the SDC derates at every corner.
read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty -corner $corner $platform/lib/NLDM/fakeram7_128x64.lib
