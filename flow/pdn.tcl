# Power grid

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# M8 and M9 each carry alternating VDD and VSS straps at the least spacing,
# which covers about 90% of the layer.
set top_strap_pitch [expr {2.0 * ($top_strap_width + $top_strap_spacing)}]
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -pitch $m5_strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -pitch $m6_strap_pitch -offset 0.6
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -pitch $m7_strap_pitch -offset 1.2
add_pdn_stripe -grid core -layer M8 -width $top_strap_width -spacing $top_strap_spacing -pitch $top_strap_pitch -offset 0
add_pdn_stripe -grid core -layer M9 -width $top_strap_width -spacing $top_strap_spacing -pitch $top_strap_pitch -offset 0

# The default via arrays on V6 and V8 are closer than the layout rules allow,
# so those two connections get wider cut pitches.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# Connect the macros
# Their supply pins are M4 stripes across the macro. The core's M5 straps left
# one strap of each net over a memory, which carried all of its current, so the
# macro grid lays its own M5 straps across the pins and joins them to M6.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo $macro_halo
add_pdn_stripe -grid macros -layer M5 -width $macro_strap_width -pitch $macro_strap_pitch \
  -offset $macro_strap_offset
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# The platform's RC values stop at M7, and drop analysis refuses layers without
# resistance, so M8 and M9 take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Check the grid
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

# Write the bump sources
# The bumps stand at the bump pitch in a checkerboard centered on the die, and
# only those whose pad lies wholly on the die are kept. Each bump feeds every
# M9 strap of its net that crosses its pad, at points one strap pitch apart
# over the pad's height, because the pad joins those straps over its whole area.
set die [$block getDieArea]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_y0 [expr {[$die yMin] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set columns [expr {int(floor(($die_x1 - $die_x0 - $bump_pad) / $bump_pitch)) + 1}]
set rows [expr {int(floor(($die_y1 - $die_y0 - $bump_pad) / $bump_pitch)) + 1}]
set bump_x0 [expr {($die_x0 + $die_x1) / 2.0 - ($columns - 1) * $bump_pitch / 2.0}]
set bump_y0 [expr {($die_y0 + $die_y1) / 2.0 - ($rows - 1) * $bump_pitch / 2.0}]

set m9_straps [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
      dict lappend m9_straps $net_name [list [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}] \
        [expr {[$wire yMin] / double($dbu)}] [expr {[$wire yMax] / double($dbu)}]]
    }
  }
}

set feed_steps [expr {int(floor(($bump_pad - $top_strap_width) / 2.0 / $top_strap_pitch))}]
set sources_file $out_dir/power_sources.toml
set stream [open $sources_file w]
puts $stream "# Bump feed points, [format %.0f $bump_pitch] um checkerboard, [format %.0f $bump_pad] um pads"
puts $stream "\[power\]"
set bump_count [dict create VDD 0 VSS 0]
foreach net_name {VDD VSS} {
  set points {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set is_vdd [expr {($row + $column) % 2 == 0}]
      if {($net_name eq "VDD") != $is_vdd} continue
      set x [expr {$bump_x0 + $column * $bump_pitch}]
      set y [expr {$bump_y0 + $row * $bump_pitch}]
      set fed 0
      foreach strap [dict get $m9_straps $net_name] {
        lassign $strap strap_x strap_y0 strap_y1
        if {abs($strap_x - $x) > $bump_pad / 2.0 || $y < $strap_y0 || $y > $strap_y1} continue
        for {set step -$feed_steps} {$step <= $feed_steps} {incr step} {
          set feed_y [expr {$y + $step * $top_strap_pitch}]
          if {$feed_y >= $strap_y0 && $feed_y <= $strap_y1} {
            lappend points [format {["M9", %.3f, %.3f]} $strap_x $feed_y]
          }
        }
        incr fed
      }
      if {$fed == 0} {
        error [format "pdn: %s bump at (%.1f, %.1f) has no M9 strap under its pad" $net_name $x $y]
      }
      dict incr bump_count $net_name
    }
  }
  puts $stream "sources.$net_name = \[\n  [join $points ",\n  "],\n\]"
}
close $stream
puts [format "pdn: %d x %d bumps (%d VDD, %d VSS), feed points in %s" $columns $rows \
  [dict get $bump_count VDD] [dict get $bump_count VSS] $sources_file]
