# hogfish_cmr scan capture mode

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 5000 [get_ports clk]
create_clock -name tck -period 20000 [get_ports tck]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold scan_mode high, so clk also clocks the time base and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports scan_mode]
# Hold scan_en low, so every scanned flop loads its functional input and the lane clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
# Hold tb_clk still, as the tester does in scan mode, where the clock mux gives the time base clk and tb_clk reaches no flop.
set_case_analysis 0 [get_ports tb_clk]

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

# Scan chains
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 2000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 2000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Functional ports on clk
set functional_in [get_ports {pkt_* cfg_in_valid cfg_in_data* cfg_in_last cfg_out_ready}]
set_input_delay {*}$outside -max 2000 $functional_in
set_input_delay {*}$outside -min 0 $functional_in
set functional_out [get_ports {cfg_out_valid cfg_out_data* cfg_out_last cfg_in_ready color_*}]
set_output_delay {*}$outside -max 2000 $functional_out
set_output_delay {*}$outside -min 0 $functional_out

# Resets on clk
# The tester drives rst_n and tb_rst_n like any other pattern input, and the
# pattern may pulse them in a capture cycle. With the synchronizers bypassed
# each one reaches its flops in the clk domain directly, so both keep an input
# budget with hold, and no case analysis holds them.
set reset_in [get_ports {rst_n tb_rst_n}]
set_input_delay {*}$outside -max 2000 $reset_in
set_input_delay {*}$outside -min 0 $reset_in

# Test access port
set tap_outside [at_mean_arrival tck]
set tap_in [get_ports {tap_tms tap_tdi}]
set_input_delay {*}$tap_outside -max 5000 $tap_in
set_input_delay {*}$tap_outside -min 0 $tap_in
set_output_delay {*}$tap_outside -max 5000 [get_ports tap_tdo]
set_output_delay {*}$tap_outside -min 0 [get_ports tap_tdo]

# Bound the port reset to one tck period. With its synchronizer bypassed it clears the port's flops directly.
set_max_delay 20000 -ignore_clock_latency -from [get_ports tap_trst_n]
# Drop hold on the port reset because its assertion is asynchronous to tck.
set_false_path -hold -from [get_ports tap_trst_n]

# Crossings
# Bound the memory-test start level into its clk synchronizer to one clk period.
set_max_delay 5000 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
# Drop hold on the start level because tck is asynchronous to clk.
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

# Bound the done level and the failure flags into tck to one clk period.
set_max_delay 5000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
# Drop hold on the done level and the flags because clk is asynchronous to tck.
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
