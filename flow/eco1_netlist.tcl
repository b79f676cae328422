# Release 1.1 ECO: new logic, placement and routing

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set out_db $env(OUT_DB)
set out_def $env(OUT_DEF)
set out_dir [file dirname $out_def]
set reports $env(REPORTS)
file mkdir $out_dir $reports
set_thread_count [expr {[info exists env(THREADS)] ? $env(THREADS) : 8}]

# Read the routed release 1.0 layout at both corners
source $flow_dir/corners.tcl
read_db $env(IN_DB)
set ::clock_tree_built 1
read_sdc $env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
set_dont_use [concat $dont_use_cells $slvt_pattern]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $env(ROUTER_HOOKS)
source [file dirname $env(ROUTER_HOOKS)]/eco_hooks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Record the start cells
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [$inst getMaster]
}
puts "eco1: [dict size $start_cells] cells in the start layout"

# Open the edit session before the edits
# The session remembers the routed state, so that only the nets and cells
# that the edits change are placed and routed again.
open_edit_session

# Take the new logic in
# The patched netlist is the routed netlist with the new cones and registers
# in. The update keeps every cell that still serves and removes those whose
# outputs no longer reach an endpoint.
set changed_nets [take_netlist hogfish_cmr $env(PATCHED_NETLIST)]
puts "eco1: the netlist update changed $changed_nets nets"

# Place the new cells at the centre of their nets
# The update puts a new cell near one of its pins. Each round moves every new
# cell to the weighted mean of the centres of its nets, taken over the other
# pins. A net that reaches a start cell weighs four times, so that a gate in
# front of a register ends beside that register and the old logic, whose
# paths are the tight ones, and not beside a far new input. Clock and supply
# nets and nets of more than 24 pins don't pull.
set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] && ![[$inst getMaster] isFiller]} {
    lappend new_cells $inst
  }
}
proc pin_centre {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $new_cells {
    set sum_x 0.0
    set sum_y 0.0
    set nets 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [[$iterm getMTerm] getSigType] eq "CLOCK"} continue
      set others [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
      if {$others < 1 || $others > 23} continue
      set net_x 0.0
      set net_y 0.0
      set weight 1
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} continue
        if {[dict exists $start_cells [[$other getInst] getName]]} {
          set weight 4
        }
        lassign [pin_centre $other] x y
        set net_x [expr {$net_x + $x}]
        set net_y [expr {$net_y + $y}]
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set net_x [expr {$net_x + ([$box xMin] + [$box xMax]) / 2}]
        set net_y [expr {$net_y + ([$box yMin] + [$box yMax]) / 2}]
      }
      set sum_x [expr {$sum_x + $weight * $net_x / $others}]
      set sum_y [expr {$sum_y + $weight * $net_y / $others}]
      incr nets $weight
    }
    if {$nets > 0} {
      set master [$inst getMaster]
      $inst setLocation [expr {round($sum_x / $nets - [$master getWidth] / 2)}] \
        [expr {round($sum_y / $nets - [$master getHeight] / 2)}]
      $inst setPlacementStatus PLACED
    }
  }
}
puts "eco1: [llength $new_cells] new cells placed at the centres of their nets"

# Chain and clock the new registers
set start_chains $env(START_CHAINS)
set chains_file $env(CHAINS)
source $flow_dir/eco1_registers.tcl

# Count what came and went
set added {}
set removed {}
set present [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set present $name 1
  if {![dict exists $start_cells $name]} {
    lappend added $inst
  }
}
dict for {name master} $start_cells {
  if {![dict exists $present $name]} {
    lappend removed $name
  }
}
puts "eco1: [llength $added] cells added, [llength $removed] cells removed"
set stream [open $reports/eco1_cells.txt w]
foreach inst $added {
  puts $stream "added [$inst getName] [[$inst getMaster] getName]"
}
foreach name $removed {
  puts $stream "removed $name [[dict get $start_cells $name] getName]"
}
close $stream

# Lock the start cells
# Only new cells may move. Fillers that stand where a new cell goes are taken
# out by the placement of the edits.
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && ![[$inst getMaster] isFiller]} {
    $inst setPlacementStatus LOCKED
  }
}

# Buffer and size the new logic
# The copied cones come from synthesis without their buffer trees, and nets
# of up to 70 loads missed setup by 0.9 ns. Start cells keep their size, and
# repair works on the new cells and the nets that they drive or load.
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
estimate_parasitics -placement
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin_eco -skip_pin_swap -skip_cell_moves
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}

write_db $out_dir/eco1_1_netlist.odb
puts "eco1: wrote $out_dir/eco1_1_netlist.odb"

# Place the new cells and route the changed nets
set result [place_and_route_edits [list -bottom_routing_layer M2 -top_routing_layer $top_signal_layer \
  -droute_time_limit $route_time_limit]]
puts "eco1: edits placed and routed: $result"

# Report the moves
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name] || [[$inst getMaster] isFiller]} continue
  if {[$inst getPlacementStatus] ne "LOCKED"} {
    incr moved
  }
}
puts "eco1: $moved start cells left unlocked"

write_db $out_db
write_def $out_def
puts "eco1: wrote $out_db and $out_def"
