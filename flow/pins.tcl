# Pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / double($dbu)}]

proc ports_like {patterns} {
  set names {}
  foreach bterm [$::block getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

# Fix the core clock and reset in the middle of the south edge
set die_middle [expr {$die_width / 2.0}]
place_pin -pin_name clk -layer $pin_layer_vertical -location [list $die_middle 0] -force_to_die_boundary
place_pin -pin_name rst_n -layer $pin_layer_vertical -location [list [expr {$die_middle + $pin_min_distance}] 0] \
  -force_to_die_boundary

# Find the meter band
set meter_west [expr {[$core xMax] / double($dbu)}]
set east_low [expr {[$core yMin] / double($dbu)}]
set east_high [expr {[$core yMax] / double($dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![regexp $meter_macro_pattern [$inst getName]]} continue
  set box [$inst getBBox]
  set channel [dict get $channel_widths [[$inst getMaster] getName]]
  set meter_west [expr {min($meter_west, [$box xMin] / double($dbu) - $channel)}]
  if {[$box yMin] == [$core yMin]} {
    set east_low [expr {max($east_low, [$box yMax] / double($dbu) + $macro_halo)}]
  } else {
    set east_high [expr {min($east_high, [$box yMin] / double($dbu) - $macro_halo)}]
  }
}

# Place the rest by edge
# East pins stay between the meter band's north and south macros, whose M4
# obstructions would block a horizontal pin wire.
set_io_pin_constraint -pin_names [ports_like {pkt_* cfg_in_*}] -region left:*
set_io_pin_constraint -pin_names [ports_like {cfg_out_* color_*}] -region right:[format %.3f-%.3f $east_low $east_high]
set_io_pin_constraint -pin_names [ports_like {tb_clk tb_rst_n}] \
  -region top:[format %.3f-%.3f $meter_west [expr {[$core xMax] / double($dbu)}]]
set_io_pin_constraint -pin_names [ports_like {tck tap_* scan_*}] -region bottom:*
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -corner_avoidance $core_margin -min_distance $pin_min_distance
