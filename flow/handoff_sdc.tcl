# Constraints of one mode for hand-off

set flow_dir [file dirname [file normalize [info script]]]
set_thread_count [expr {[info exists env(THREADS)] ? $env(THREADS) : 8}]

# Read the routed block at the corner that sets the budgets
source $flow_dir/handoff_corner.tcl
read_db $env(IN_DB)
read_spef $env(SPEF)

# Resolve the mode's SDC on the routed block
# at_mean_arrival names the register nearest the mean clock arrival as each
# budget's reference pin, and write_sdc keeps that pin, so the file needs
# none of the project's helpers.
set ::clock_tree_built 1
read_sdc $env(SDC)
set_propagated_clock [all_clocks]
write_sdc $env(OUT_SDC)
puts "handoff: wrote $env(OUT_SDC) from $env(SDC) at corner $corner"
