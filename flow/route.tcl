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

# Route the guides again from the saved placement
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -congestion_report_file $reports/5_route_congestion.rpt

# Route in detail
# M1 is left to the ways into the cells' pins. M8 and M9 carry the supplies.
detailed_route -output_drc $reports/5_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_signal_layer \
  -droute_time_limit $route_time_limit
detailed_route -check_only -output_drc $reports/5_route_drc.rpt
set stream [open $reports/5_route_drc.rpt]
set violations [regexp -all {violation type:} [read $stream]]
close $stream
puts "route: $violations violations after detailed routing"
set faults [check_wiring]
puts "route: $faults wiring faults"

# Save the routes before extraction, which drops the router's patches
write_db $out_db
write_def $out_def
puts "route: wrote $out_db and $out_def"

# Time the extracted routes
extract_parasitics -for_timing
set summary [open $reports/5_route_summary.txt w]
puts $summary "router violations $violations, wiring faults $faults"
foreach corner {ss ff} {
  set line [format "%s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $corner \
    [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
    [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
  puts "route: $line"
  puts $summary $line
}
close $summary
report_wire_length -summary -detailed_route
report_checks -path_delay max -scenes ss -digits 1 -format end -group_path_count 10
report_checks -path_delay min -scenes ff -digits 1 -format end -group_path_count 10
