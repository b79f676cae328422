rtl/cmr_sync.sv
rtl/cmr_reset_sync.sv
rtl/cmr_clock_gate.sv
rtl/cmr_clock_mux.sv
rtl/cmr_ram_1r1w_128x64.sv
rtl/cmr_ram_1rw_128x64.sv
rtl/cmr_packet_in.sv
rtl/cmr_resolver.sv
rtl/cmr_crossbar.sv
rtl/cmr_counter_lane.sv
rtl/cmr_meter_multiplier.sv
rtl/cmr_meter_threshold.sv
rtl/cmr_meter_bucket.sv
rtl/cmr_meter_lane.sv
rtl/cmr_time_base.sv
rtl/cmr_time_sync.sv
rtl/cmr_config_request.sv
rtl/cmr_config_response.sv
rtl/cmr_mbist.sv
rtl/cmr_tap.sv
rtl/hogfish_cmr.sv
// Simulation models of the memory macros
rtl/macros/fakeregfile_128x64.v
rtl/macros/fakeram7_128x64.v
