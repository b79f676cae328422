# Timing repair on the routed layout

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set out_db $env(OUT_DB)
set out_def $env(OUT_DEF)
set reports $env(REPORTS)
file mkdir [file dirname $out_def] $reports
set_thread_count [expr {[info exists env(THREADS)] ? $env(THREADS) : 8}]

# Read the routes at both corners
source $flow_dir/corners.tcl
read_db $env(IN_DB)
set ::clock_tree_built 1
read_sdc $env(SDC)
set_propagated_clock [all_clocks]

# Pad the input hold of the clk ports
# Sign-off times each corner alone, and at FF its port reference register
# reads the packet bus's hold about 4 ps below this session's. A driver sharper
# than the specified BUFx2 costs about 5 ps more, so the repair below sees
# every clk input 12 ps early.
set port_hold_pad 12
set_input_delay {*}[at_mean_arrival clk] -min -$port_hold_pad [get_ports {pkt_* cfg_in_* cfg_out_ready}]
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
set_dont_use [concat $dont_use_cells $slvt_pattern]
set block [ord::get_db_block]
source $env(ROUTER_HOOKS)
set_routing_layers -signal $signal_layers -clock $clock_layers

# Time the routes as they stand
extract_parasitics -for_timing
foreach corner {ss ff} {
  puts [format "eco: before repair at %s, setup WNS %.1f ps, hold WNS %.1f ps" $corner \
    [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}

# Repair, route the changes and extract again
# Cells are resized or added only where a path misses; each round is routed
# in detail and kept only if it gains.
repair_on_routes $eco_rounds $setup_margin_eco $hold_margin $slew_margin $top_signal_layer $route_time_limit

set stage 5_2_eco
source $flow_dir/route_summary.tcl
