# hogfish_cmr synthesis

set out_dir [expr {[info exists env(SYNTH_DIR)] ? $env(SYNTH_DIR) : "build/synth"}]
set threads [expr {[info exists env(THREADS)] ? $env(THREADS) : 8}]
set lanes [expr {[info exists env(LANES)] ? $env(LANES) : 8}]
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out_dir
set_thread_count $threads

# Read the slow-corner cells in three thresholds, then the macros
foreach vt {RVT LVT SLVT} {
  foreach family {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib*]
  }
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeram7_128x64.lib

# Bar the fractional-drive cells, as the platform's own flow does, and
# DFFHQx4, which has no scan twin. Scan flops go in after the floorplan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* SDF*_ASAP7*}

# Keep every register of the RTL under its own name and polarity, so that the
# netlist pairs register by register with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL; the macros come from their Liberty
set files {}
set list_file [open rtl/files.f]
foreach line [split [read $list_file] \n] {
  set line [string trim $line]
  if {$line eq "" || [string match //* $line] || [string match rtl/macros/* $line]} {
    continue
  }
  lappend files $line
}
close $list_file
# Build the meter lane apart, at its own ports. Flattened into the whole, its
# M7 carry networks came out as ripple chains and the clock went out of reach
# (FLOW-042); built apart, the lane meets 709 ps.
set_keep_hierarchy -ports cmr_meter_lane

read_rtl -top hogfish_cmr -parameter LANES=$lanes {*}$files
link_design hogfish_cmr

# Keep the lane clock gates, which the RTL instantiates
set_dont_touch [get_cells *u_clock_gate.u_icg*]

# Keep the reset synchronizers whole, so that each scan bypass mux stays a
# gate of its own and is not merged into the logic behind it
set_dont_touch [get_cells {u_core_reset u_time_base_reset u_tap_reset}]

# Keep the test clock mux as its two kit cells
set_dont_touch [get_cells u_time_base_clock]

# SYNTH_SDC names another functional SDC, such as a speed grade's; the
# default is the release constraints
set sdc_file [expr {[info exists env(SYNTH_SDC)] && $env(SYNTH_SDC) ne "" ? $env(SYNTH_SDC) : "constraints/func.sdc"}]
read_sdc -read_dir /opt/signoff $sdc_file

# Cut clk to tb_clk. Synthesis carries clk through the time base clock mux
# although the constraints hold scan_mode low, and would then time the time
# base reset against clk; the layout timer stops clk at the mux.
set_false_path -from [get_clocks clk] -to [get_clocks tb_clk]

# Price the leakiest threshold higher, to keep SLVT under a quarter of the
# cells. Give the clock tree no depth, so that port budgets count from the
# registers' clock edge, as the constraints mean them. Aim at 85% of the
# period, because placement, the clock tree and routing take back about 60 ps
# that an estimate met to the picosecond does not leave.
set_layout_estimate -figures {leak_price 0.08 latency 0 aim 0.85}

# Synthesize
# SYNTH_STAGES names a folder for the inner stages that guide the equivalence
# check. They leave the netlist as it is.
set stage_options {}
if {[info exists env(SYNTH_STAGES)] && $env(SYNTH_STAGES) ne ""} {
  set stage_options [list -stages $env(SYNTH_STAGES)]
}
synthesize -effort medium {*}$stage_options
report_results
report_results > $out_dir/results.rpt
report_estimate > $out_dir/estimate.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
report_cell_usage -flat > $out_dir/cell_usage.rpt

# Write the netlist
write_netlist $out_dir/hogfish_cmr.v
write_register_record $out_dir/registers.tsv
