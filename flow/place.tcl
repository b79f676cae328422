# Placement

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set out_db $env(OUT_DB)
set out_def $env(OUT_DEF)
set reports $env(REPORTS)
file mkdir [file dirname $out_def] $reports
set_thread_count [expr {[info exists env(THREADS)] ? $env(THREADS) : 8}]

# Read the floorplan
source $flow_dir/libraries.tcl
read_db $env(IN_DB)
read_sdc $env(SDC)
source $platform/setRC.tcl
set_dont_use $dont_use_cells

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Swap in scan flops
# Each plain flop is replaced by the scan flop of the same drive and threshold,
# under the same name, with its scan enable on scan_en. swapMaster refuses a
# master with other pins, so the new cell is made and wired here. SI stays open
# until the chains are stitched.
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}
set swapped 0
set excluded 0
set no_twin [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp $scan_from_pattern [$master getName] -> drive vt]} continue
  set keep 0
  foreach pattern $scan_exclude_patterns {
    if {[regexp $pattern [$inst getName]]} {
      set keep 1
    }
  }
  if {$keep} {
    incr excluded
    continue
  }
  set scan_master [$db findMaster [format $scan_to_format $drive $vt]]
  if {$scan_master eq "NULL"} {
    dict incr no_twin [$master getName]
    continue
  }
  foreach mterm [$master getMTerms] {
    set twin [$scan_master findMTerm [$mterm getName]]
    if {$twin eq "NULL" || [$twin getIoType] ne [$mterm getIoType]} {
      error "place: [$scan_master getName] lacks pin [$mterm getName] of [$master getName]"
    }
  }
  set name [$inst getName]
  set scan_inst [odb::dbInst_create $block $scan_master ${name}_scan]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isSpecial] == 0} {
      [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
puts "place: $swapped flops swapped to scan flops, $excluded left unscanned by rule"
dict for {name count} $no_twin {
  puts "place: $count flops of $name have no scan twin"
}

# Place globally
# A first pass without the pins lets them follow their registers, then the
# timing-driven pass places everything against the clock.
global_placement -skip_io -density $place_density
source $flow_dir/pins.tcl
global_placement -timing_driven -density $place_density

# Repair and legalize
# The SDC holds scan_en low, and repair leaves such ports unbuffered unless told,
# so -case_ports gives the scan enable its buffer tree.
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
check_placement
estimate_parasitics -placement

# Report the slow corner
report_design_area
set cells 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [[$inst getMaster] getType] ne "CORE_WELLTAP"} {
    incr cells
  }
}
puts "place: $cells placed cells without taps"
set scan_en_loads [llength [get_pins -quiet -of_objects [get_nets -of_objects [get_ports scan_en]]]]
puts "place: scan_en port net drives $scan_en_loads pins"

report_wns > $reports/2_place_wns.rpt
report_tns > $reports/2_place_tns.rpt
report_wns
report_tns
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew capacitance fanout} -digits 1 > $reports/2_place_paths.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format end \
  -digits 1

# Report the meter decision path
# Its ends are the M8 registers and the token-state memory's write pins. The
# registers are found by instance name or, in a netlist that renames them, by
# the name of the net they drive.
set decision_ends {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} continue
  set hit [regexp $meter_decision_pattern [$inst getName]]
  foreach iterm [$inst getITerms] {
    if {!$hit && [$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set hit [regexp $meter_decision_pattern [[$iterm getNet] getName]]
    }
  }
  if {$hit} {
    lappend decision_ends [get_pins [$inst getName]/D]
  }
}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne [$db findMaster fakeregfile_128x64]} continue
  if {[regexp $meter_state_pattern [$inst getName]]} {
    lappend decision_ends [get_pins [$inst getName]/wdata_in*]
  }
}
puts "place: meter decision path, [llength [concat {*}$decision_ends]] ends"
report_checks -path_delay max -to [concat {*}$decision_ends] -group_path_count 5 -endpoint_path_count 1 \
  -sort_by_slack -fields {slew capacitance fanout} -digits 1 > $reports/2_place_meter_decision.rpt
report_checks -path_delay max -to [concat {*}$decision_ends] -group_path_count 1 -digits 1

# Save the placement
write_db $out_db
write_def $out_def
puts "place: wrote $out_db and $out_def"

# Draw the placement
# The router writes an .odb that OpenROAD can't read, so the picture is drawn
# by OpenROAD from the DEF.
set picture [file rootname $out_def].png
set env(QT_QPA_PLATFORM) offscreen
set env(PICTURE_DEF) $out_def
set env(PICTURE) $picture
exec openroad -threads [expr {[info exists env(THREADS)] ? $env(THREADS) : 8}] -exit $flow_dir/picture.tcl \
  > $reports/2_place_picture.log 2>@1
puts "place: drew $picture"
