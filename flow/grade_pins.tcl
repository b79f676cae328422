# Pins of the 1.5 GHz grade, copied from a placed release layout
#
# The grade must fit the slot of release 1.3, whose pins are release 1.0's, so
# its pins are not placed afresh: each signal port takes the layer, shape and
# location that the DEF named by PINS_DEF gives it. Every signal port of the
# design must be in that DEF, and every signal pin of the DEF in the design.

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set pins_def $env(PINS_DEF)

# Read the DEF's PINS section
set stream [open $pins_def]
set in_pins 0
set def_pins [dict create]
set entry ""
while {[gets $stream line] >= 0} {
  set line [string trim $line]
  if {!$in_pins} {
    if {[regexp {^PINS \d+ ;$} $line]} {
      set in_pins 1
    }
    continue
  }
  if {$line eq "END PINS"} break
  append entry " $line"
  if {![string match "*;" $line]} continue
  # One whole pin entry
  if {![regexp {^\s*- (\S+) \+ NET} $entry -> name]} {
    close $stream
    error "grade_pins: unparsed pin entry in $pins_def: $entry"
  }
  if {[string match "* + SPECIAL *" $entry]} {
    set entry ""
    continue
  }
  set rects [regexp -all -inline {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry]
  if {![regexp {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;} $entry -> status x y orient] || [llength $rects] != 6
      || $orient ne "N"} {
    close $stream
    error "grade_pins: pin $name in $pins_def is not one placed or fixed shape facing north: $entry"
  }
  lassign $rects - layer x0 y0 x1 y1
  dict set def_pins [string map {\\ {}} $name] [list $layer [expr {$x + $x0}] [expr {$y + $y0}] \
    [expr {$x + $x1}] [expr {$y + $y1}] $status]
  set entry ""
}
close $stream
if {!$in_pins} {
  error "grade_pins: no PINS section in $pins_def"
}

# Place each signal port
set copied 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![dict exists $def_pins $name]} {
    error "grade_pins: port $name has no pin in $pins_def"
  }
  lassign [dict get $def_pins $name] layer_name x0 y0 x1 y1 status
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL"} {
    error "grade_pins: pin $name in $pins_def is on unknown layer $layer_name"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
  $bpin setPlacementStatus [dict get {PLACED PLACED FIXED FIRM} $status]
  dict unset def_pins $name
  incr copied
}
if {[dict size $def_pins] > 0} {
  error "grade_pins: pins in $pins_def that the design lacks: [dict keys $def_pins]"
}
puts "grade_pins: $copied pins copied from $pins_def"
