# Abstract and netlists for hand-off

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set handoff_dir $env(HANDOFF_DIR)
set design hogfish_cmr
file mkdir $handoff_dir
set_thread_count [expr {[info exists env(THREADS)] ? $env(THREADS) : 8}]

read_db $env(IN_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
if {[$die xMin] != 0 || [$die yMin] != 0} {
  error "handoff: the die starts at ([$die xMin], [$die yMin]), not at the origin"
}

# Split the metal layers at the top signal layer
set metals [lmap layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} { $layer getName } else continue
}]
set signal_metals [lrange $metals 0 [lsearch -exact $metals $top_signal_layer]]

# Write both netlists
# The physical netlist keeps taps and fillers with their supply pins, which
# have no other connection, so that layout-versus-schematic can use it.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $handoff_dir/$design.v
write_verilog -include_pwr_gnd $handoff_dir/${design}_physical.v
puts "handoff: wrote $handoff_dir/$design.v and $handoff_dir/${design}_physical.v"

proc microns {value} {
  global dbu
  format %.4f [expr {$value / double($dbu)}]
}

proc rect_line {box} {
  return "        RECT [microns [lindex $box 0]] [microns [lindex $box 1]] [microns [lindex $box 2]] [microns [lindex $box 3]] ;"
}

# Cover the die on one layer, leaving the pin shapes open
# The die is cut into slabs at every pin edge, each slab is filled around the
# pins that span it, and neighbouring slabs with the same fill are joined.
proc cover_die {width height pins} {
  set xs [lsort -integer -unique [concat 0 $width [lmap pin $pins { lindex $pin 0 }] [lmap pin $pins { lindex $pin 2 }]]]
  set slabs {}
  foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
    set spans [lsort -integer -index 1 [lmap pin $pins {
      if {[lindex $pin 0] <= $left && [lindex $pin 2] >= $right} { set pin } else continue
    }]]
    set bottom 0
    set gaps {}
    foreach pin $spans {
      if {[lindex $pin 1] > $bottom} {
        lappend gaps [list $bottom [lindex $pin 1]]
      }
      set bottom [expr {max($bottom, [lindex $pin 3])}]
    }
    if {$bottom < $height} {
      lappend gaps [list $bottom $height]
    }
    if {[llength $slabs] && [lindex $slabs end 2] eq $gaps} {
      lset slabs end 1 $right
    } else {
      lappend slabs [list $left $right $gaps]
    }
  }
  set boxes {}
  foreach slab $slabs {
    lassign $slab left right gaps
    foreach gap $gaps {
      lappend boxes [list $left [lindex $gap 0] $right [lindex $gap 1]]
    }
  }
  return $boxes
}

# Collect the signal pins
set width [$die xMax]
set height [$die yMax]
set pins {}
set pin_shapes [dict create]
set supplies {}
foreach bterm [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} [$block getBTerms]] {
  set use [$bterm getSigType]
  if {$use in {POWER GROUND}} {
    lappend supplies $bterm
    continue
  }
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lappend shapes [list $layer $rect]
      dict lappend pin_shapes $layer $rect
    }
  }
  if {![llength $shapes]} {
    error "handoff: port [$bterm getName] has no pin shape"
  }
  lappend pins [list [$bterm getName] [$bterm getIoType] $use $shapes]
}

# Collect the supply straps above the signal layers
# The chip's grid and its bumps meet the block on the M8 and M9 straps, so
# every strap there is a pin shape, and the block has no obstruction there.
set supply_pins {}
foreach bterm $supplies {
  set shapes {}
  foreach swire [[$bterm getNet] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {$layer in $signal_metals} continue
      lappend shapes [list $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
  }
  if {![llength $shapes]} {
    error "handoff: supply [$bterm getName] has no strap above $top_signal_layer"
  }
  lappend supply_pins [list [$bterm getName] [$bterm getIoType] [$bterm getSigType] [lsort -unique $shapes]]
}

# Write the abstract
set lef [open $handoff_dir/$design.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO $design\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN $design 0 0 ;"
puts $lef "  SIZE [microns $width] BY [microns $height] ;\n  SYMMETRY X Y ;"
foreach pin [concat $pins $supply_pins] {
  lassign $pin name direction use shapes
  puts $lef "  PIN $name\n    DIRECTION $direction ;\n    USE $use ;\n    PORT"
  foreach layer [lsort -unique [lmap shape $shapes { lindex $shape 0 }]] {
    puts $lef "      LAYER $layer ;"
    foreach shape $shapes {
      if {[lindex $shape 0] eq $layer} {
        puts $lef [rect_line [lindex $shape 1]]
      }
    }
  }
  puts $lef "    END\n  END $name"
}

# Obstruct the signal layers
puts $lef "  OBS"
set obstructions 0
foreach layer $signal_metals {
  puts $lef "    LAYER $layer ;"
  set pins_here [expr {[dict exists $pin_shapes $layer] ? [dict get $pin_shapes $layer] : {}}]
  foreach box [cover_die $width $height $pins_here] {
    puts $lef [rect_line $box]
    incr obstructions
  }
}
puts $lef "  END\nEND $design\n\nEND LIBRARY"
close $lef
puts "handoff: wrote $handoff_dir/$design.lef, [llength $pins] signal pins, [llength $supply_pins] supplies,\
  $obstructions obstruction shapes on [lindex $signal_metals 0] to $top_signal_layer"
