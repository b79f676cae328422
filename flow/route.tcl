# Detailed routing

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set out_db $env(OUT_DB)
set out_def $env(OUT_DEF)
set reports $env(REPORTS)
file mkdir [file dirname $out_def] $reports
set_thread_count [expr {[info exists env(THREADS)] ? $env(THREADS) : 8}]

# Read the global routes at both corners
source $flow_dir/corners.tcl
read_db $env(IN_DB)
set ::clock_tree_built 1
read_sdc $env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
set_dont_use $dont_use_cells
set block [ord::get_db_block]
source $env(ROUTER_HOOKS)

# Route the guides again from the saved placement
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -congestion_report_file $reports/5_route_congestion.rpt

# Route in detail
# M1 is left to the ways into the cells' pins. M8 and M9 carry the supplies.
detailed_route -output_drc $reports/5_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_signal_layer \
  -droute_time_limit $route_time_limit

set stage 5_route
source $flow_dir/route_summary.tcl
