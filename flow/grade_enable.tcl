# Scan enable slew of the 1.5 GHz grade

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set out_db $env(OUT_DB)
set out_def $env(OUT_DEF)
set reports $env(REPORTS)
file mkdir [file dirname $out_def] $reports
set_thread_count [expr {[info exists env(THREADS)] ? $env(THREADS) : 8}]

# Read the repaired routes at both corners
source $flow_dir/corners.tcl
read_db $env(IN_DB)
set ::clock_tree_built 1
read_sdc $env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
set_dont_use [concat $dont_use_cells $slvt_pattern]
set block [ord::get_db_block]
source $env(ROUTER_HOOKS)
source [file dirname $env(ROUTER_HOOKS)]/eco_hooks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Free the scan enable
# Every mode holds scan_en constant, so the timer carries no slew down its
# tree and the repairs never see it, but sign-off judges the slew at every
# enable pin. In r24 four lane clock gates' SE pins read 334 ps at SS against
# their 320 ps limit, behind one inverter that a repair had left driving
# 16 pins across the counter band.
unset_case_analysis [get_ports scan_en]
extract_parasitics -for_timing
set before [sta::max_slew_violation_count]
puts "grade_enable: $before pins over their slew limit"
report_check_types -max_slew -violators -digits 1

# Repair the limits with the enable free, and route the edits
open_edit_session
repair_design -slew_margin $slew_margin
set result [place_and_route_edits [list -bottom_routing_layer M2 -top_routing_layer $top_signal_layer \
  -droute_time_limit $route_time_limit]]
puts "grade_enable: edits routed: $result"
extract_parasitics -for_timing
set after [sta::max_slew_violation_count]
puts "grade_enable: $after pins over their slew limit after the repair"
report_check_types -max_slew -violators -digits 1
if {$after > 0} {
  error "grade_enable: $after pins still over their slew limit"
}

# Time the modes again with the enable held
read_sdc $env(SDC)
set_propagated_clock [all_clocks]
set stage 5_3_enable
source $flow_dir/route_summary.tcl
