# Floorplan

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set platform $env(FLOW_HOME)/platforms/asap7
set out_db $env(OUT_DB)
set out_def $env(OUT_DEF)
set out_dir [file dirname $out_def]
file mkdir $out_dir
set_thread_count [expr {[info exists env(THREADS)] ? $env(THREADS) : 8}]

# Read the libraries
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeram7_128x64.lef

source $flow_dir/libraries.tcl

# Read the design
read_verilog $env(NETLIST)
link_design hogfish_cmr
read_sdc $env(SDC)
source $platform/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {round($value * $::dbu)}] }
proc snap {value step} { return [expr {floor($value / $step + 1e-6) * $step}] }

# Sum the cell and macro areas
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: %d cells of %.1f um2, %d macros of %.1f um2" \
  [expr {[llength [$block getInsts]] - [llength $macros]}] $cell_area [llength $macros] $macro_area]

# The die
# The outline is fixed in the settings (the freeze run's die); the core keeps
# the margin on every side. The utilization printed is the current netlist's.
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} break
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set m $core_margin
set core_width [expr {$die_width - 2.0 * $m}]
set core_height [expr {$die_height - 2.0 * $m}]
set rows [expr {$core_height / $row_height}]
set sites [expr {$core_width / $site_width}]
if {abs($rows - round($rows)) > 1e-6 || abs($sites - round($sites)) > 1e-6} {
  error [format "floorplan: core %.3f x %.3f um is not whole rows and sites" $core_width $core_height]
}
set core_x0 $m
set core_y0 $m
set core_x1 [expr {$m + $core_width}]
set core_y1 [expr {$m + $core_height}]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%%" \
  $die_width $die_height $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site $site_name
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Sort the macros by lane
set counter_banks [dict create]
set counter_macros [dict create]
set meter_macros [dict create]
foreach inst $macros {
  set name [$inst getName]
  if {[regexp $counter_macro_pattern $name -> lane]} {
    dict lappend counter_banks $lane $inst
  } elseif {[regexp $meter_macro_pattern $name -> lane role]} {
    dict set meter_macros $lane $role $inst
  } else {
    error "floorplan: macro $name matches no lane pattern"
  }
}
dict for {lane insts} $counter_banks {
  if {[llength $insts] != 2} {
    error "floorplan: counter lane $lane has [llength $insts] macros, not 2"
  }
  set bank 0
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts] {
    dict set counter_macros $lane $bank $inst
    incr bank
  }
}
set lanes [lsort -integer [dict keys $counter_macros]]
set lane_count [llength $lanes]
puts "floorplan: $lane_count counter lanes, [dict size $meter_macros] meter lanes"

proc place_fixed {inst x y} {
  $inst setOrient R0
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus FIRM
}
proc macro_width {inst} { return [expr {[[$inst getMaster] getWidth] / double($::dbu)}] }
proc macro_height {inst} { return [expr {[[$inst getMaster] getHeight] / double($::dbu)}] }

# Place the meter band
# Each meter lane's macros run west to east in the set order with a pin-side
# channel west of each, and the band ends at the core's east edge.
proc channel_of {inst} {
  set width [dict get $::channel_widths [[$inst getMaster] getName]]
  return [expr {ceil($width / $::site_width - 1e-6) * $::site_width}]
}
set meter_west $core_x1
foreach lane [dict keys $meter_macros] {
  set x_right $core_x1
  foreach role [lreverse $meter_macro_order] {
    if {![dict exists $meter_macros $lane $role]} {
      error "floorplan: meter lane $lane has no $role macro"
    }
    set inst [dict get $meter_macros $lane $role]
    set x [expr {$core_x0 + [snap [expr {$x_right - [macro_width $inst] - $core_x0}] $site_width]}]
    if {$lane == $meter_north_lane} {
      set y [expr {$core_y1 - [macro_height $inst]}]
    } else {
      set y $core_y0
    }
    place_fixed $inst $x $y
    set x_right [expr {$x - [channel_of $inst]}]
  }
  set meter_west [expr {min($meter_west, $x_right)}]
}

# Place the counter slices
# A slice is a pin-side channel and one macro column, a whole number of sites
# wide. Lane 0 is the westmost slice, and the counter band ends where the
# meter band begins.
set first_bank [dict get $counter_macros [lindex $lanes 0] 0]
set counter_channel [channel_of $first_bank]
set slice_pitch [expr {ceil(([macro_width $first_bank] + $counter_channel) / $slice_grid - 1e-6) * $slice_grid}]
set counter_west [expr {$core_x0 + [snap [expr {$meter_west - $lane_count * $slice_pitch - $core_x0}] $site_width]}]
set west_band [expr {$counter_west - $core_x0}]
foreach lane $lanes {
  set x [expr {$counter_west + $lane * $slice_pitch + $counter_channel}]
  foreach bank {0 1} {
    set inst [dict get $counter_macros $lane $bank]
    if {$bank == 0} {
      set y $core_y0
    } else {
      set y [expr {$core_y1 - [macro_height $inst]}]
    }
    place_fixed $inst $x $y
  }
}
puts [format "floorplan: west band %.2f um, counter band %.2f um (slice %.2f um, channel %.2f um), meter band %.2f um" \
  $west_band [expr {$lane_count * $slice_pitch}] $slice_pitch [expr {$slice_pitch - [macro_width $first_bank]}] \
  [expr {$core_x1 - $meter_west}]]
if {$west_band < $west_band_min} {
  error [format "floorplan: west band of %.2f um is under %.2f um" $west_band $west_band_min]
}

# Check the macro pins against the M4 tracks
set m4 [[[ord::get_db] getTech] findLayer $pin_layer_horizontal]
set m4_grid [$block findTrackGrid $m4]
set m4_tracks [$m4_grid getGridY]
set off_track 0
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    lassign [$iterm getAvgXY] ok x y
    if {$ok && [lsearch -sorted -integer $m4_tracks $y] < 0} {
      incr off_track
    }
  }
}
puts "floorplan: $off_track macro signal pins off the $pin_layer_horizontal tracks"

# Cut the rows and add taps
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_spacing \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Reserve the pin-side channels
# A soft blockage keeps the global placer out of the channel beside each macro's
# pins, so that hold buffers for the macro inputs can be legalized there later.
set keepouts 0
foreach inst $macros {
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] / double($dbu) - $macro_halo}]
  set x0 [expr {$x1 - [channel_of $inst] + 2.0 * $macro_halo}]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]
  create_blockage -region [list $x0 $y0 $x1 $y1] -soft
  incr keepouts
}
puts "floorplan: $keepouts pin-side keep-outs"

# Build the power grid
source $flow_dir/pdn.tcl

# Check the taps
# Rows cut short beside a macro can be left without a tap, so look for any.
set tapped [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} continue
  set box [$inst getBBox]
  dict lappend tapped [$box yMin] [$box xMin]
}
set untapped 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set found 0
  if {[dict exists $tapped [$box yMin]]} {
    foreach x [dict get $tapped [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set found 1
        break
      }
    }
  }
  if {!$found} {
    incr untapped
  }
}
puts "floorplan: [llength [$block getRows]] rows, $untapped without a tap"
if {$untapped > 0} {
  error "floorplan: $untapped rows have no tap"
}

# Place the pins
# PINS_DEF, where set, names a layout whose pins are copied instead (the
# 1.5 GHz grade); unset, the pins are placed afresh
if {[info exists env(PINS_DEF)]} {
  source $flow_dir/grade_pins.tcl
} else {
  source $flow_dir/pins.tcl
}

# Save the floorplan
write_db $out_db
write_def $out_def
puts "floorplan: wrote $out_db and $out_def"
