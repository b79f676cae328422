# hogfish_cmr functional mode, 1.5 GHz grade
#
# Release 1.0's functional constraints at 666 ps: the same port budgets in percent
# of the period (65% packet, 40% configuration, 45% color, 25% test access
# port, 40% scan), rounded up to the picosecond, and the same exceptions, each
# bound that counts one clk period at 666 ps.

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 666 [get_ports clk]
create_clock -name tb_clk -period 4000 [get_ports tb_clk]
create_clock -name tck -period 20000 [get_ports tck]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold scan_mode low, so the time base runs on tb_clk and the reset synchronizers are in the path.
set_case_analysis 0 [get_ports scan_mode]
# Hold scan_en low, so every flop loads its functional input and the lane clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Memories
# Their Liberty is typical only, so their delays and checks take the kit flop's
# ratios between TT and the corners. Hold keeps its typical value except in a
# session of the slow corner alone, which takes the slow ratio.
set memories [get_lib_cells {*/fakeregfile_128x64 */fakeram7_128x64}]
set_timing_derate -late -cell_delay 1.56 $memories
set_timing_derate -early -cell_delay 0.69 $memories
set_timing_derate -late -cell_check 1.58 $memories
if {[info exists ::env(SIGNOFF_ROLE)] && $::env(SIGNOFF_ROLE) eq "slow"} {
  set_timing_derate -early -cell_check 1.52 $memories
}

# Packet bus, west
set outside [at_mean_arrival clk]
set packet_in [get_ports pkt_*]
set_input_delay {*}$outside -max 433 $packet_in
set_input_delay {*}$outside -min 0 $packet_in

# Configuration request, west
set request_in [get_ports {cfg_in_valid cfg_in_data* cfg_in_last}]
set_input_delay {*}$outside -max 267 $request_in
set_input_delay {*}$outside -min 0 $request_in
set_output_delay {*}$outside -max 267 [get_ports cfg_in_ready]
set_output_delay {*}$outside -min 0 [get_ports cfg_in_ready]

# Configuration response, east
set response_out [get_ports {cfg_out_valid cfg_out_data* cfg_out_last}]
set_output_delay {*}$outside -max 267 $response_out
set_output_delay {*}$outside -min 0 $response_out
set_input_delay {*}$outside -max 267 [get_ports cfg_out_ready]
set_input_delay {*}$outside -min 0 [get_ports cfg_out_ready]

# Color output, east
set color_out [get_ports color_*]
set_output_delay {*}$outside -max 300 $color_out
set_output_delay {*}$outside -min 0 $color_out

# Test access port
set tap_outside [at_mean_arrival tck]
set tap_in [get_ports {tap_tms tap_tdi}]
set_input_delay {*}$tap_outside -max 5000 $tap_in
set_input_delay {*}$tap_outside -min 0 $tap_in
set_output_delay {*}$tap_outside -max 5000 [get_ports tap_tdo]
set_output_delay {*}$tap_outside -min 0 [get_ports tap_tdo]

# Resets
# Bound the core reset to one clk period. It asserts asynchronously at the
# synchronizer and the three gated outputs, and its release is synchronized.
set_max_delay 666 -ignore_clock_latency -from [get_ports rst_n]
# Drop hold on the core reset because its assertion is asynchronous to clk.
set_false_path -hold -from [get_ports rst_n]

# Bound the time base reset to one tb_clk period, because only its own synchronizer takes it.
set_max_delay 4000 -ignore_clock_latency -from [get_ports tb_rst_n]
# Drop hold on the time base reset because its assertion is asynchronous to tb_clk.
set_false_path -hold -from [get_ports tb_rst_n]

# Bound the port reset to one tck period, because only its own synchronizer takes it.
set_max_delay 20000 -ignore_clock_latency -from [get_ports tap_trst_n]
# Drop hold on the port reset because its assertion is asynchronous to tck.
set_false_path -hold -from [get_ports tap_trst_n]

# Crossings
# Bound the tick toggle into its clk synchronizer to one clk period, so that
# the synchronizer keeps nearly a whole cycle to resolve.
set_max_delay 666 -ignore_clock_latency -from [get_clocks tb_clk] -to [get_clocks clk]
# Drop hold on the tick toggle because tb_clk is asynchronous to clk.
set_false_path -hold -from [get_clocks tb_clk] -to [get_clocks clk]

# Bound the scan path into the time base to one tb_clk period, the time base's
# own clock. In shift the time base runs on clk; here only the chain's scan
# input reaches it, and no flop loads that input with scan_en low.
set_max_delay 4000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tb_clk]
# Drop hold on that path because tb_clk is asynchronous to clk.
set_false_path -hold -from [get_clocks clk] -to [get_clocks tb_clk]

# Bound the memory-test start level into its clk synchronizer to one clk period.
set_max_delay 666 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
# Drop hold on the start level because tck is asynchronous to clk.
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

# Bound the done level and the failure flags into tck to one clk period. The
# flags are static by the time the synchronized done lets tck sample them.
set_max_delay 666 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
# Drop hold on the done level and the flags because clk is asynchronous to tck.
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

# Scan ports, south
# With scan_en held low no flop loads scan_in, so its delay times nothing here,
# but the ports keep the budgets of the shift mode's tester interface.
set scan_in [get_ports scan_in*]
set_input_delay {*}$outside -max 267 $scan_in
set_input_delay {*}$outside -min 0 $scan_in
# Drop setup from scan_in to the core, because with scan_en low no flop loads
# its scan input. Hold stays, so that the chain heads keep their delay cells,
# and the path into the time base keeps its crossing bound below.
set_false_path -setup -from $scan_in -to [get_clocks clk]
set scan_out [get_ports scan_out*]
set_output_delay {*}$outside -max 267 $scan_out
set_output_delay {*}$outside -min 0 $scan_out
