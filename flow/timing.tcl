# Routed timing in one mode

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set mode $env(MODE)
set reports $env(REPORTS)
set_thread_count [expr {[info exists env(THREADS)] ? $env(THREADS) : 8}]

# Read the final layout with its parasitics
source $flow_dir/corners.tcl
read_db $env(IN_DB)
read_spef [file dirname $env(IN_DB)]/final.spef
set ::clock_tree_built 1
read_sdc $env(SDC)
set_propagated_clock [all_clocks]

# Report both corners
set summary [open $reports/timing_$mode.txt w]
foreach corner {ss ff} {
  set line [format "%s %s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $mode $corner \
    [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
    [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
  puts "timing: $line"
  puts $summary $line
}

# Report the paths into and out of the memories, whose figures rest on their typical view
set memory_inputs {}
set memory_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
    if {[string match *clk* [$mterm getName]]} {
      lappend memory_clocks [$inst getName]/[$mterm getName]
    } else {
      lappend memory_inputs [$inst getName]/[$mterm getName]
    }
  }
}
if {![llength $memory_inputs] || ![llength $memory_clocks]} {
  error "timing: no memory pins found"
}
foreach {direction kind corner} {into max ss into min ff out max ss out min ff} {
  set ends [expr {$direction eq "into" ? [list -to [get_pins $memory_inputs]] : [list -from [get_pins $memory_clocks]]}]
  # Take the worst path over the path groups
  set path ""
  foreach candidate [find_timing_paths -path_delay $kind -scenes $corner -group_path_count 1 {*}$ends] {
    if {$path eq "" || [get_property $candidate slack] < [get_property $path slack]} {
      set path $candidate
    }
  }
  if {$path eq ""} {
    error "timing: no $kind path $direction the memories at $corner"
  }
  set line [format "%s %s: memory paths %s, %s slack %.1f ps, ending at %s" $mode $corner $direction \
    [expr {$kind eq "max" ? "setup" : "hold"}] [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  puts "timing: $line"
  puts $summary $line
}
close $summary
report_clock_skew -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
report_checks -path_delay max -scenes ss -digits 1 -format end -group_path_count 10
report_checks -path_delay min -scenes ff -digits 1 -format end -group_path_count 10
report_checks -path_delay max -scenes ss -digits 1 -fields {slew capacitance fanout} > $reports/timing_${mode}_setup.rpt
report_checks -path_delay min -scenes ff -digits 1 -fields {slew capacitance fanout} > $reports/timing_${mode}_hold.rpt
