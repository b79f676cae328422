# Routed stage summary
# Sourced at the end of a routing stage, with $stage naming the stage's files.

# Count router violations
detailed_route -check_only -output_drc $reports/${stage}_drc.rpt
set stream [open $reports/${stage}_drc.rpt]
set violations [regexp -all {violation type:} [read $stream]]
close $stream
puts "$stage: $violations router violations"
set faults [count_wiring_faults]
puts "$stage: $faults wiring faults"

# Count unrouted nets
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set terms [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$terms > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts "$stage: $unrouted unrouted nets"

# Count supply pins off their nets
set loose_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr loose_supply
    }
  }
}
set grid_faults 0
foreach supply {VDD VSS} {
  if {[catch {check_power_grid -net $supply -error_file $reports/${stage}_grid_$supply.rpt} message]} {
    puts "$stage: $supply grid: $message"
    incr grid_faults
  }
}
puts "$stage: $loose_supply supply pins off their nets, $grid_faults supply nets not joined"

# Save the routes before extraction, which drops the router's patches
write_db $out_db
write_def $out_def
puts "$stage: wrote $out_db and $out_def"

# Time the extracted routes
extract_parasitics -for_timing
set summary [open $reports/${stage}_summary.txt w]
puts $summary "router violations $violations, wiring faults $faults"
puts $summary "unrouted nets $unrouted, loose supply pins $loose_supply, unjoined supply nets $grid_faults"

# Count unconstrained endpoints
# The verbose check lists one pin a line under a count line, and writes
# nothing when every endpoint is timed.
check_setup -unconstrained_endpoints -verbose > $reports/${stage}_unconstrained.rpt
set stream [open $reports/${stage}_unconstrained.rpt]
set text [read $stream]
close $stream
if {[string trim $text] eq ""} {
  set unconstrained 0
} elseif {![regexp {There (?:are|is) (\d+) unconstrained endpoints?} $text -> unconstrained]} {
  set unconstrained unread
}
puts "$stage: $unconstrained unconstrained endpoints"
puts $summary "unconstrained endpoints $unconstrained"

foreach corner {ss ff} {
  set line [format "%s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $corner \
    [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
    [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
  puts "$stage: $line"
  puts $summary $line
}
close $summary
report_wire_length -summary -detailed_route
report_checks -path_delay max -scenes ss -digits 1 -format end -group_path_count 10
report_checks -path_delay min -scenes ff -digits 1 -format end -group_path_count 10
