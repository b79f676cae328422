# Global routing

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set out_db $env(OUT_DB)
set out_def $env(OUT_DEF)
set reports $env(REPORTS)
file mkdir [file dirname $out_def] $reports
set_thread_count [expr {[info exists env(THREADS)] ? $env(THREADS) : 8}]

# Read the clock tree at both corners
source $flow_dir/corners.tcl
read_db $env(IN_DB)
set ::clock_tree_built 1
read_sdc $env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
# Keep repair off SLVT, which placement already brought near its share of the
# cells; LVT gives the speed that the repairs here need.
set_dont_use [concat $dont_use_cells $slvt_pattern]
set block [ord::get_db_block]

# Route
# The router stops on overflow, and the crowded places go to the report.
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -congestion_report_file $reports/5_1_congestion.rpt -verbose

estimate_parasitics -global_routing
foreach corner {ss ff} {
  puts [format "global_route: on the routes at %s, setup WNS %.1f ps, hold WNS %.1f ps" $corner \
    [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}

# Repair on the routes
global_route -start_incremental
# Keep the case-held scan enable's tree within the slew limit too
repair_design -case_ports -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin_grt
repair_timing -hold -hold_margin $hold_margin

# Repair setup again
# Hold cells land on some setup paths into the memories, which then missed by
# about 20 ps after routing.
repair_timing -setup -setup_margin $setup_margin_grt
detailed_placement
global_route -end_incremental
check_placement

# Report
estimate_parasitics -global_routing
set summary [open $reports/5_1_summary.txt w]
foreach corner {ss ff} {
  set line [format "%s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $corner \
    [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
    [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
  puts "global_route: $line"
  puts $summary $line
}
close $summary
report_wire_length -summary -global_route
report_clock_skew -digits 1
report_checks -path_delay max -scenes ss -digits 1 -format end -group_path_count 10
report_checks -path_delay min -scenes ff -digits 1 -format end -group_path_count 10
report_design_area

# Save the routed guides with the placement
write_db $out_db
write_def $out_def
puts "global_route: wrote $out_db and $out_def"

# Draw the placement
set env(QT_QPA_PLATFORM) offscreen
set env(PICTURE_DEF) $out_def
set env(PICTURE) [file rootname $out_def].png
exec openroad -threads [expr {[info exists env(THREADS)] ? $env(THREADS) : 8}] -exit $flow_dir/picture.tcl \
  > $reports/5_1_picture.log 2>@1
puts "global_route: drew $env(PICTURE)"
