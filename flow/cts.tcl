# Clock tree and timing repair

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set out_db $env(OUT_DB)
set out_def $env(OUT_DEF)
set reports $env(REPORTS)
file mkdir [file dirname $out_def] $reports
set_thread_count [expr {[info exists env(THREADS)] ? $env(THREADS) : 8}]

# Read the stitched placement at both corners
source $flow_dir/corners.tcl
read_db $env(IN_DB)
read_sdc $env(SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
# Keep repair off SLVT, which placement already brought near its share of the
# cells; LVT gives the speed that the repairs here need.
set_dont_use [concat $dont_use_cells $slvt_pattern]

set db [ord::get_db]
set block [ord::get_db_block]
source $env(ROUTER_HOOKS)
set dbu [$block getDbUnitsPerMicron]

# Take the memories off the clock
# The tree builder would give the memories a tree of their own, clocked well
# ahead of the registers. They are hung on the register tree after it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin $macro_clock_pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    lappend macro_clocks [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}
puts "cts: [llength $macro_clocks] memory clock pins taken off"

# Close the channels
set channel_blocks {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend channel_blocks [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Build the tree
unset_dont_use $clock_buffers
clock_tree_synthesis -max_skew $clock_build_skew -max_slew $clock_max_slew -buf_list $clock_buffers
report_cts -out_file $reports/4_cts_tree.rpt
detailed_placement

# Open the channels
# Hold repair puts most of its cells beside the memory pins, and the channel
# is the only room there, since the next slice's memory is west of it.
foreach blockage $channel_blocks {
  odb::dbBlockage_destroy $blockage
}

# Hang the memories on the register tree
# A memory's clock pin (25 fF) loads a leaf about as much as the leaf's
# registers do, so each clock pin gets a buffer of its own, fed from the input
# of the nearest leaf driver and placed beside that driver. It stands at the
# same depth as the registers. One buffer for both pins of a 1R1W memory left
# the memories 42 ps late; a buffer in the memory's channel, at the end of a
# branch of the leaf's input net, left them 15 ps late.
proc is_register {inst} {
  return [regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]
}
proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set leaf_nets [dict create]
foreach pair $macro_clocks {
  set root [lindex $pair 1]
  if {[dict exists $leaf_nets [$root getName]]} continue
  set leaves {}
  set queue [list [list $root 0]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net inverted
    set queue [lrange $queue 1 end]
    set drives_register 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_register $inst]} {
        set drives_register 1
      } elseif {[is_repeater $inst]} {
        set flip [string match INV* [[$inst getMaster] getName]]
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [list [$out getNet] [expr {$inverted ^ $flip}]]
          }
        }
      }
    }
    set driver [driver_of $net]
    if {$drives_register && !$inverted && $driver ne "NULL" && [is_repeater [$driver getInst]]} {
      lappend leaves $driver
    }
  }
  if {[llength $leaves] == 0} {
    error "cts: no buffered register leaf behind [$root getName]"
  }
  dict set leaf_nets [$root getName] $leaves
}

set macro_pins [dict create]
set macro_buffer_names {}
foreach pair $macro_clocks {
  lassign $pair iterm root
  dict lappend macro_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $pair
}
set macro_buffers 0
dict for {name pairs} $macro_pins {
  lassign [lindex $pairs 0] iterm root
  lassign [$iterm getAvgXY] ok pin_x pin_y
  set best ""
  foreach driver [dict get $leaf_nets [$root getName]] {
    lassign [$driver getAvgXY] ok x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  set leaf [$best getInst]
  set parent [[input_of $leaf] getNet]
  set pins {}
  foreach pair $pairs {
    set pin [lindex $pair 0]
    $pin connect $parent
    lappend pins [get_pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"]
  }
  lassign [$best getAvgXY] ok leaf_x leaf_y
  set x [expr {$leaf_x / double($dbu)}]
  set y [expr {$leaf_y / double($dbu)}]
  set buffer [insert_buffer -buffer_cell $macro_clock_buffer -load_pins $pins -location [list $x $y] \
    -buffer_name macro_clock -net_name macro_clock]
  lappend macro_buffer_names [get_full_name $buffer]
  incr macro_buffers
  puts [format "cts: %s fed beside %s, %.1f um away" $name [$leaf getName] [expr {$best_distance / double($dbu)}]]
}
puts "cts: $macro_buffers memory clock cells"

# Keep the memory clock cells at their size, which the skew between memories and registers rests on
set_dont_touch [get_cells $macro_buffer_names]

# Even out the tree with the memories on it
detailed_placement
estimate_parasitics -placement
balance_clock_tree $clock_max_skew
detailed_placement
set_dont_use [concat $dont_use_cells $slvt_pattern]

# Read the constraints again behind the tree
# The port delays then count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew -digits 1
report_clock_latency -digits 1
report_clock_skew -digits 1 > $reports/4_cts_skew.rpt
report_clock_latency -digits 1 > $reports/4_cts_latency.rpt
foreach corner {ss ff} {
  puts [format "cts: after the tree at %s, setup WNS %.1f ps, hold WNS %.1f ps" $corner \
    [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}

# Repair setup
# Keep the case-held scan enable's tree within the slew limit too
repair_design -case_ports -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin_cts
detailed_placement

# Repair hold
# Hold cells go where repair puts them, mostly in the open channels beside the
# memory pins, whose 50 ps hold at every corner asks for most of them.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin

# Pad the chain heads
# The functional constraints cut scan_in, so hold repair never sees the shift
# paths into each chain's first register, which missed hold by up to 63 ps.
# Three delay cells before each head give them about 80 ps of margin.
set head_cells 0
foreach bterm [$block getBTerms] {
  if {![string match {scan_in*} [$bterm getName]]} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [get_pins [string map {[ \\[ ] \\]} [$iterm getName]]]
    for {set cell 0} {$cell < $scan_head_delay_cells} {incr cell} {
      set_dont_touch [insert_buffer -buffer_cell $scan_head_delay_cell -load_pins [list $pin] \
        -buffer_name scan_head_delay -net_name scan_head_net]
      incr head_cells
    }
  }
}
puts "cts: $head_cells delay cells before the chain heads"

# Buffer the ports again
# Stitching joined scan_out to registers that also feed logic, and repair took
# some placement buffers out.
source $flow_dir/port_buffers.tcl
puts "cts: [buffer_bare_ports $block] port buffers added"
puts "cts: [place_port_buffers $block] port buffers moved beside their pins"

detailed_placement
check_placement

# Count the hold cells at the memory pins
# A new repeater counts when it drives a memory input, directly or through
# other new repeaters.
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    incr added
  }
}
set at_macros [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    while {1} {
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver [$candidate getInst]
        }
      }
      if {$driver eq "" || [dict exists $before [$driver getName]] || ![is_repeater $driver]} break
      dict set at_macros [$driver getName] 1
      set net NULL
      foreach pin [$driver getITerms] {
        if {[$pin isInputSignal]} {
          set net [$pin getNet]
        }
      }
      if {$net eq "NULL"} break
    }
  }
}
set in_channels 0
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} continue
  set box [$inst getBBox]
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$box xMax] > [$area xMin] && [$box xMin] < [$area xMax] && [$box yMax] > [$area yMin] && [$box yMin] < [$area yMax]} {
      incr in_channels
      break
    }
  }
}
puts "cts: hold repair added $added cells, [dict size $at_macros] of them driving memory pins, $in_channels in the channels"

# Report both corners
estimate_parasitics -placement
set summary [open $reports/4_cts_summary.txt w]
foreach corner {ss ff} {
  set line [format "%s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $corner \
    [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
    [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
  puts "cts: $line"
  puts $summary $line
}
puts $summary "hold cells added $added, [dict size $at_macros] driving memory pins, $in_channels in the channels"
close $summary
report_clock_skew -digits 1
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -scenes ss \
  -fields {slew capacitance fanout} -digits 1 > $reports/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -scenes ff \
  -fields {slew capacitance fanout} -digits 1 > $reports/4_cts_hold.rpt
report_checks -path_delay max -scenes ss -digits 1 -format end -group_path_count 10
report_checks -path_delay min -scenes ff -digits 1 -format end -group_path_count 10
report_design_area

# Save the tree
write_db $out_db
write_def $out_def
puts "cts: wrote $out_db and $out_def"
