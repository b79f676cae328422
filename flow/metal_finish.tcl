# Final views of the metal-only change

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set out_db $env(OUT_DB)
set out_def $env(OUT_DEF)
set out_dir [file dirname $out_def]
set reports $env(REPORTS)
file mkdir $out_dir $reports
set_thread_count [expr {[info exists env(THREADS)] ? $env(THREADS) : 8}]

# Read the routes at both corners
source $flow_dir/corners.tcl
read_db $env(IN_DB)
set ::clock_tree_built 1
read_sdc $env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
set block [ord::get_db_block]

# Check the rows without refilling them
# The fillers of release 1.2 stay as they are, so that no base layer changes.
check_placement
detailed_route -check_only -output_drc $reports/6_final_drc.rpt
set stream [open $reports/6_final_drc.rpt]
set violations [regexp -all {violation type:} [read $stream]]
close $stream
puts "finish: $violations router violations"

# Save the final views
write_db $out_db
write_def $out_def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out_dir/final.v
puts "finish: wrote $out_db, $out_def and $out_dir/final.v"

# Extract and time
extract_parasitics -for_timing
write_spef $out_dir/final.spef
set summary [open $reports/6_final_summary.txt w]
puts $summary "router violations $violations"
foreach corner {ss ff} {
  set line [format "%s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $corner \
    [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
    [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
  puts "finish: $line"
  puts $summary $line
}

# Count the cells
set cells 0
set fill 0
set area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    incr fill
  }
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match DECAP* [$master getName]]} continue
  incr cells
  set area [expr {$area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
}
puts $summary [format "standard cells %d without taps, fillers and decaps, %.1f um2; fillers %d" $cells $area $fill]
close $summary
puts [format "finish: %d standard cells, %.1f um2, %d fillers" $cells $area $fill]
report_wire_length -summary -detailed_route
report_clock_skew -digits 1
report_clock_latency -digits 1
report_design_area

# Draw the layout
set env(QT_QPA_PLATFORM) offscreen
set env(PICTURE_DEF) $out_def
set env(PICTURE) $out_dir/final.png
exec openroad -threads [expr {[info exists env(THREADS)] ? $env(THREADS) : 8}] -exit $flow_dir/picture.tcl \
  > $reports/6_final_picture.log 2>@1
puts "finish: drew $env(PICTURE)"
