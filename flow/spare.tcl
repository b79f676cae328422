# Release 1.2: spare cell clusters

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set out_db $env(OUT_DB)
set out_def $env(OUT_DEF)
set out_dir [file dirname $out_def]
set reports $env(REPORTS)
file mkdir $out_dir $reports
set_thread_count [expr {[info exists env(THREADS)] ? $env(THREADS) : 8}]

# Read the routed release 1.1 layout at both corners
source $flow_dir/corners.tcl
read_db $env(IN_DB)
set ::clock_tree_built 1
read_sdc $env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
source $env(ROUTER_HOOKS)
source [file dirname $env(ROUTER_HOOKS)]/eco_hooks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Record the start cells
set start_cells [dict create]
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getPlacementStatus]]
}
puts "spare: [dict size $start_cells] cells in the start layout"

# Open the edit session before the edits
open_edit_session

# Read the plan
set plan {}
set stream [open $env(SPARE_PLAN)]
while {[gets $stream line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} continue
  set words [split $line "\t"]
  if {[llength $words] != 6 || ![regexp {^spare_(\d+)_(\w+)$} [lindex $words 0] -> cluster role]} {
    close $stream
    error "spare: unparsed line in $env(SPARE_PLAN): $line"
  }
  lappend plan [concat $words [list $cluster $role]]
}
close $stream
puts "spare: [llength $plan] spare cells planned"

# Index the rows, fill and keep-outs
# A spare may take only sites that hold fillers of the fill list, in a row of
# its orientation, clear of every macro halo and channel blockage.
set row_boxes {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient]]
}
set halo [expr {round($macro_halo * $dbu)}]
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}] "halo of [$inst getName]"]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] "channel blockage"]
}
set by_row [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
proc is_fill {master_name} {
  foreach pattern $::fill_cells {
    if {[string match $pattern $master_name]} {
      return 1
    }
  }
  return 0
}

# Place the spares on the fillers they replace
set spares [dict create]
set removed_fill 0
foreach entry $plan {
  lassign $entry name master_name x y def_orient inputs cluster role
  set orient [dict get {N R0 FS MX S R180 FN MY} $def_orient]
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spare: no master $master_name for $name"
  }
  if {![string match *_ASAP7_75t_R $master_name]} {
    error "spare: $name is a $master_name, not of the regular threshold"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "spare: $name is already in the layout"
  }
  set x1 [expr {$x + [$master getWidth]}]
  set y1 [expr {$y + [$master getHeight]}]
  set in_row 0
  foreach row $row_boxes {
    lassign $row rx0 ry0 rx1 ry1 row_orient
    if {$ry0 == $y && $rx0 <= $x && $x1 <= $rx1 && $row_orient eq $orient} {
      set in_row 1
    }
  }
  if {!$in_row} {
    error "spare: $name at ($x, $y) $orient lies in no row of that orientation"
  }
  foreach keepout $keepouts {
    lassign $keepout kx0 ky0 kx1 ky1 what
    if {$x < $kx1 && $kx0 < $x1 && $y < $ky1 && $ky0 < $y1} {
      error "spare: $name at ($x, $y) lies in the $what"
    }
  }
  set under {}
  if {[dict exists $by_row $y]} {
    foreach item [dict get $by_row $y] {
      lassign $item ix0 ix1 inst
      if {$ix0 < $x1 && $x < $ix1} {
        if {![is_fill [[$inst getMaster] getName]]} {
          error "spare: $name at ($x, $y) overlaps [$inst getName], which is not fill"
        }
        lappend under $inst
      }
    }
  }
  foreach inst $under {
    set box [$inst getBBox]
    set items [dict get $by_row $y]
    set at [lsearch -exact -index 2 $items $inst]
    dict set by_row $y [lreplace $items $at $at]
    odb::dbInst_destroy $inst
    incr removed_fill
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus LOCKED
  dict lappend by_row $y [list $x $x1 $inst]
  dict set spares $name [list $inst $cluster $role $inputs]
}
global_connect
puts "spare: [dict size $spares] spare cells placed on $removed_fill fillers"

# Tie the inputs to the cluster's own tie cells
# Inputs of NAND, AOI and single-input cells sit low, those of NOR and OAI
# high, so that each cell's series stack is off.
set tie_nets [dict create]
dict for {name item} $spares {
  lassign $item inst cluster role inputs
  if {$role ni {tielo tiehi}} continue
  set value [expr {$role eq "tielo" ? "low" : "high"}]
  set net [odb::dbNet_create $block "spare_${cluster}_$value"]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  dict set tie_nets $cluster $value $net
}
set tied 0
dict for {name item} $spares {
  lassign $item inst cluster role inputs
  if {$inputs eq "-"} continue
  if {![dict exists $tie_nets $cluster $inputs]} {
    error "spare: cluster $cluster has no $inputs tie for $name"
  }
  set net [dict get $tie_nets $cluster $inputs]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
      $iterm connect $net
      incr tied
    }
  }
}
puts "spare: $tied inputs tied on [expr {[dict size $tie_nets] * 2}] tie nets"

# Trace the free-running clock
# Only buffers and inverters are followed from the port, so the trees behind
# the lane clock gates and the time base clock mux are never reached. A leaf
# is a net of even inversion that a buffer drives and that clocks registers.
set clock_net [[$block findBTerm $scan_clock_port] getNet]
set free_running [dict create]
set leaves {}
set queue [list [list $clock_net 0]]
while {[llength $queue] > 0} {
  lassign [lindex $queue 0] net inverted
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [dict exists $free_running [$net getName]]} continue
  dict set free_running [$net getName] $inverted
  set clocks_registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match spare_* [$inst getName]]} continue
    if {[regexp {^(SDFH|DFF)} $master_name]} {
      incr clocks_registers
    } elseif {[regexp $buffer_pattern $master_name]} {
      set flip [string match INV* $master_name]
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal]} {
          lappend queue [list [$out getNet] [expr {$inverted ^ $flip}]]
        }
      }
    }
  }
  if {$clocks_registers == 0 || $inverted} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp $buffer_pattern [[[$iterm getInst] getMaster] getName]]} {
      set box [[$iterm getInst] getBBox]
      lappend leaves [list $net [$iterm getInst] \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
  }
}
if {[llength $leaves] == 0} {
  error "spare: no free-running leaf behind $scan_clock_port"
}
puts "spare: [llength $leaves] free-running clock leaves"

# Hang each spare flop on its nearest leaf
set leaf_distance_limit 10.0
set gained [dict create]
set worst_leaf 0.0
set stream [open $reports/spare_clock.txt w]
puts $stream "# spare flop, leaf buffer, leaf net, distance in um"
dict for {name item} $spares {
  lassign $item inst cluster role inputs
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set best ""
  foreach leaf $leaves {
    lassign $leaf net driver leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net $driver]
    }
  }
  lassign $best distance net driver
  if {$distance > $leaf_distance_limit} {
    error [format "spare: %s lies %.1f um from its nearest free-running leaf %s, over %.1f um" \
      $name $distance [$driver getName] $leaf_distance_limit]
  }
  $clock_pin connect $net
  dict incr gained [$net getName]
  set worst_leaf [expr {max($worst_leaf, $distance)}]
  puts $stream [format "%s %s %s %.2f" $name [$driver getName] [$net getName] $distance]
}
close $stream
puts [format "spare: spare flops on %d leaves, at most %d a leaf, %.1f um at the farthest" \
  [dict size $gained] [tcl::mathfunc::max {*}[dict values $gained]] $worst_leaf]

# List the added cells
set stream [open $reports/spare_cells.txt w]
dict for {name item} $spares {
  puts $stream "added $name [[[lindex $item 0] getMaster] getName]"
}
close $stream

# Lock the start cells
# Routing the edits may then move no cell. Fillers stay free, since the
# refill after routing replaces them.
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && ![is_fill [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
write_db $out_dir/spare_1_place.odb
puts "spare: wrote $out_dir/spare_1_place.odb"

# Route the tie nets and clock stubs
set result [place_and_route_edits [list -bottom_routing_layer M2 -top_routing_layer $top_signal_layer \
  -droute_time_limit $route_time_limit]]
puts "spare: edits routed: $result"

# Check that nothing moved and free the start cells again
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name] || [is_fill [[$inst getMaster] getName]]} continue
  lassign [dict get $start_cells $name] master_name x y status
  if {[[$inst getMaster] getName] ne $master_name || [$inst getLocation] ne [list $x $y]} {
    puts "spare: [$inst getName] moved or changed"
    incr moved
  }
  $inst setPlacementStatus $status
}
dict for {name item} $spares {
  [lindex $item 0] setPlacementStatus PLACED
}
if {$moved} {
  error "spare: $moved start cells moved or changed"
}
puts "spare: no start cell moved or changed"

set stage spare_2_route
source $flow_dir/route_summary.tcl
