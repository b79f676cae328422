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
proc um {value} { return [expr {round($value * $::dbu)}] }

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

# Tie the write masks
# Repair gives every tied pin a tie cell of its own, which puts 64 of them
# beside each 1R1W macro, in the channel that its hold cells need. Each macro
# gets one tie cell at the end of the channel row beside its middle mask pin
# instead, kept out of repair.
set tie_master [$db findMaster $mask_tie_master]
set tie_width [expr {[$tie_master getWidth] / double($dbu)}]
set endcap_width [expr {[[$db findMaster $tap_master] getWidth] / double($dbu)}]
set site_step [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
set old_tie_nets [dict create]
set mask_ties 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set mask_pins {}
  foreach iterm [$inst getITerms] {
    if {[string match $mask_pin_pattern [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend mask_pins $iterm
    }
  }
  if {$mask_pins eq {}} continue
  set pin_ys [lsort -real [lmap iterm $mask_pins {lindex [$iterm getAvgXY] 2}]]
  set y_middle [lindex $pin_ys [expr {[llength $pin_ys] / 2}]]
  set macro_west [[$inst getBBox] xMin]
  set channel_row NULL
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= $macro_west && [$box xMax] >= $macro_west - [um [expr {2.0 * $macro_halo}]]
        && [$box yMin] <= $y_middle && $y_middle < [$box yMax]} {
      set channel_row $row
      break
    }
  }
  if {$channel_row eq "NULL"} {
    error "place: no channel row beside the mask pins of [$inst getName]"
  }
  set box [$channel_row getBBox]
  set row_x0 [expr {[$box xMin] / double($dbu)}]
  set x [expr {[$box xMax] / double($dbu) - $endcap_width - $tie_width}]
  set x [expr {$row_x0 + floor(($x - $row_x0) / $site_step + 1e-6) * $site_step}]
  set name "mask_tie_$mask_ties"
  set tie [odb::dbInst_create $block $tie_master $name]
  set net [odb::dbNet_create $block $name]
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  foreach iterm $mask_pins {
    dict set old_tie_nets [[$iterm getNet] getName] 1
    $iterm disconnect
    $iterm connect $net
  }
  $tie setOrient [$channel_row getOrient]
  $tie setLocation [um $x] [$box yMin]
  $tie setPlacementStatus FIRM
  set_dont_touch [list $name]
  incr mask_ties
}
global_connect
puts "place: $mask_ties mask tie cells, one for each 1R1W macro"

# Drop tie cells that now drive nothing
foreach net_name [dict keys $old_tie_nets] {
  set net [$block findNet $net_name]
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 0} continue
  foreach iterm [$net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $net
  puts "place: removed the idle tie net $net_name"
}

# Close the channels
# The soft keep-outs hold only the global placer off. Hard copies keep
# legalization and repair out of the channels too, and are removed before the
# placement is saved, so that the hold cells can go there later.
set channel_blocks {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend channel_blocks [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "place: [llength $channel_blocks] channels closed during placement"

# Buffer the bare ports
source $flow_dir/port_buffers.tcl
puts "place: [buffer_bare_ports $block] port buffers added"

# Place globally
# A first pass without the pins lets them follow their registers, then the
# timing-driven pass places everything against the clock.
global_placement -skip_io -density $place_density
# PINS_DEF, where set, names a layout whose pins are copied instead (the
# 1.5 GHz grade); unset, the pins are placed afresh
if {[info exists env(PINS_DEF)]} {
  source $flow_dir/grade_pins.tcl
} else {
  source $flow_dir/pins.tcl
}
global_placement -timing_driven -density $place_density
puts "place: [place_port_buffers $block] port buffers moved beside their pins"

# Repair and legalize
# The SDC holds scan_en low, and repair leaves such ports unbuffered unless told,
# so -case_ports gives the scan enable its buffer tree.
estimate_parasitics -placement
repair_design -case_ports
detailed_placement

# Repair setup
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
estimate_parasitics -placement

# Check the SLVT share
# Repair swaps thresholds freely, so the share is counted after it, over the
# standard cells without taps.
set cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  incr cells
  if {[string match $slvt_pattern [$master getName]]} {
    incr slvt_cells
  }
}
set slvt_percent [expr {100.0 * $slvt_cells / $cells}]
puts [format "place: SLVT is %.1f%% of the cells (limit %.0f%%)" $slvt_percent $slvt_limit_percent]
if {$slvt_percent > $slvt_limit_percent} {
  error "place: SLVT share over the limit"
}

# Open the channels again
# The check takes the end caps under a hard blockage for misplaced cells, so
# the channels open before it.
foreach blockage $channel_blocks {
  odb::dbBlockage_destroy $blockage
}
check_placement

# Report the slow corner
report_design_area
puts "place: $cells placed cells without taps"
set scan_en_loads [llength [get_pins -quiet -of_objects [get_nets -of_objects [get_ports scan_en]]]]
puts "place: scan_en port net drives $scan_en_loads pins"

set placed_wns [worst_slack -max]
set placed_tns [total_negative_slack -max]
report_wns > $reports/2_place_wns.rpt
report_tns > $reports/2_place_tns.rpt
report_wns
report_tns
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew capacitance fanout} -digits 1 > $reports/2_place_paths.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format end \
  -digits 1

# Report the worst paths of each unit
# A unit is the first part of the endpoint's name (g_lane, g_meter, u_crossbar
# and so on) or a port, and its worst paths end at different registers, lanes
# and bits taken alike. Depth counts the cells after the launch, buffers and
# inverters apart, and the delay is split between the launch, cells and wires.
set unit_paths [dict create]
set unit_count [dict create]
set register_seen [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count $unit_path_limit -endpoint_path_count 1 \
                -sort_by_slack -slack_max $unit_slack_window] {
  set end [get_full_name [get_property $path endpoint]]
  regexp {^[A-Za-z_]\w*} $end unit
  regsub -all {\[\d+\]|\$\S*|/\w+$} $end {} register
  dict incr unit_count $unit
  if {[dict exists $register_seen $register]} continue
  dict set register_seen $register 1
  if {![dict exists $unit_paths $unit] || [llength [dict get $unit_paths $unit]] < $unit_paths_each} {
    dict lappend unit_paths $unit $path
  }
}
set unit_report [open $reports/2_place_units.rpt w]
puts $unit_report [format "%-18s %6s %8s %6s %8s %7s %7s %7s  %s" unit ends slack depth buffers launch cells wires \
  "start -> end"]
dict for {unit paths} $unit_paths {
  foreach path $paths {
    set depth 0
    set buffers 0
    set launch 0.0
    set cell_delay 0.0
    set wire_delay 0.0
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous eq ""} {
        set launch $arrival
      } elseif {[get_property $pin direction] eq "output" && ![$pin is_top_level_port]} {
        set cell_delay [expr {$cell_delay + $arrival - $previous}]
        if {[regexp $buffer_pattern [get_property [get_cells -of_objects $pin] ref_name]]} {
          incr buffers
        } else {
          incr depth
        }
      } else {
        set wire_delay [expr {$wire_delay + $arrival - $previous}]
      }
      set previous $arrival
    }
    puts $unit_report [format "%-18s %6d %8.1f %6d %8d %7.1f %7.1f %7.1f  %s -> %s" $unit [dict get $unit_count $unit] \
      [get_property $path slack] $depth $buffers $launch $cell_delay $wire_delay \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
close $unit_report
puts [format "place: worst paths of each unit within %.0f ps of failing, in %s" $unit_slack_window $reports/2_place_units.rpt]
set unit_report [open $reports/2_place_units.rpt]
puts [read $unit_report]
close $unit_report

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

# Route globally on trial
# The routes are not saved. The router writes the crowded places only where
# routes overflow.
set congestion_file $reports/2_place_congestion.rpt
file delete -force $congestion_file
global_route -allow_congestion -verbose -congestion_report_file $congestion_file
set overflow_places 0
if {[file exists $congestion_file]} {
  set stream [open $congestion_file]
  foreach line [split [read $stream] \n] {
    if {[string match "violation type*" $line]} {
      incr overflow_places
    }
  }
  close $stream
}
estimate_parasitics -global_routing
set routed_wns [worst_slack -max]
puts [format "place: trial global route, %d overflowing places, WNS %.1f ps on its wires" $overflow_places $routed_wns]

# Write the summary
set core [$block getCoreArea]
set used_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used_area [expr {$used_area + [$master getWidth] * double([$master getHeight])}]
}
set summary [open $reports/2_place_summary.txt w]
puts $summary "netlist $env(NETLIST)"
puts $summary [format "placed cells %d without taps, utilization %.1f%% with taps and macros" $cells \
  [expr {100.0 * $used_area / ([$core dx] * double([$core dy]))}]]
puts $summary [format "WNS %.1f ps, TNS %.1f ps at SS; WNS %.1f ps on trial global routes" $placed_wns \
  $placed_tns $routed_wns]
puts $summary [format "SLVT %.1f%% of the cells" $slvt_percent]
puts $summary "trial global route: $overflow_places overflowing places"
set unit_report [open $reports/2_place_units.rpt]
puts -nonewline $summary [read $unit_report]
close $unit_report
close $summary
puts "place: wrote $reports/2_place_summary.txt"

