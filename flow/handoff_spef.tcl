# Parasitics at one corner

set flow_dir [file dirname [file normalize [info script]]]
set_thread_count [expr {[info exists env(THREADS)] ? $env(THREADS) : 8}]

source $flow_dir/handoff_corner.tcl
read_db $env(IN_DB)

# Extract the routed wires
# The kit has one set of extraction rules, so every corner gets the same
# parasitics; only the libraries loaded with them differ.
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
write_spef $env(SPEF)
puts "handoff: wrote $env(SPEF) at corner $corner"
