# Scan stitching

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set out_db $env(OUT_DB)
set out_def $env(OUT_DEF)
set reports $env(REPORTS)
file mkdir [file dirname $out_def] $reports
set_thread_count [expr {[info exists env(THREADS)] ? $env(THREADS) : 8}]

# Read the placement
source $flow_dir/libraries.tcl
read_db $env(IN_DB)
read_sdc $env(SDC)
source $platform/setRC.tcl
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Trace the clock ports
# Each port is followed through buffers, inverters, clock gates and the test
# clock mux to the registers that it clocks.
proc clocked_registers {port} {
  set found [dict create]
  set seen [dict create]
  set nets [list [[$::block findBTerm $port] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      if {[regexp $::scan_register_pattern [$master getName]] || [string match DFF* [$master getName]]} {
        dict set found [$inst getName] $inst
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal]} {
          lappend nets [$out getNet]
        }
      }
    }
  }
  return $found
}

set shifted [clocked_registers $scan_clock_port]
set other_domains [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [get_full_name $source]
    if {$port eq $scan_clock_port} continue
    dict for {name inst} [clocked_registers $port] {
      dict set other_domains $name $port
    }
  }
}

# Sort the scan registers
# A scan register that the scan clock never reaches is left out of the chains
# and loads its own D in shift too. Registers that another clock also reaches
# (the time base, through the test clock mux) head their chain, so that in
# functional mode the scan path only leaves their domain and never enters it.
set chained {}
set leading [dict create]
set unchained {}
foreach inst [$block getInsts] {
  if {![regexp $scan_register_pattern [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  if {![dict exists $shifted $name]} {
    lappend unchained $inst
    continue
  }
  lappend chained $inst
  if {[dict exists $other_domains $name]} {
    dict set leading $name 1
  }
}
puts "scan: [llength $chained] registers to chain, [dict size $leading] of them also on another clock,\
  [llength $unchained] off the scan clock"

# Pair the synchronizers
# A synchronizer's first stage goes straight ahead of its second, so that its
# output reaches one register only and no chain ends on it.
set by_name [dict create]
foreach inst $chained {
  dict set by_name [$inst getName] $inst
}
set second_of [dict create]
foreach inst $chained {
  if {[regexp $sync_first_pattern [$inst getName] -> prefix suffix]} {
    set second [format $sync_second_format $prefix $suffix]
    if {![dict exists $by_name $second]} {
      error "scan: no second stage $second for [$inst getName]"
    }
    dict set second_of [$inst getName] $second
  }
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

set units {}
set paired [dict create]
dict for {first second} $second_of {
  dict set paired $second $first
}
foreach inst $chained {
  set name [$inst getName]
  if {[dict exists $second_of $name]} continue
  lassign [center $inst] x y
  if {[dict exists $paired $name]} {
    lappend units [list $x $y [list [dict get $by_name [dict get $paired $name]] $inst]]
  } else {
    lappend units [list $x $y [list $inst]]
  }
}
set units [lsort -real -index 0 $units]

# Cut the die into strips
# Strips run south to north, west to east, with chain lengths that differ by
# at most one. A pair that would overfill a strip waits for the next one.
set total [llength $chained]
set base [expr {$total / $scan_chain_count}]
set extra [expr {$total % $scan_chain_count}]
set strips {}
set waiting {}
set index 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set target [expr {$base + ($chain < $extra ? 1 : 0)}]
  set strip {}
  set count 0
  set queue $waiting
  set waiting {}
  while {$count < $target} {
    if {[llength $queue] > 0} {
      set unit [lindex $queue 0]
      set queue [lrange $queue 1 end]
    } elseif {$index < [llength $units]} {
      set unit [lindex $units $index]
      incr index
    } else {
      error "scan: ran out of registers in chain $chain"
    }
    set size [llength [lindex $unit 2]]
    if {$count + $size > $target} {
      lappend waiting $unit
      continue
    }
    lappend strip $unit
    incr count $size
  }
  set waiting [concat $waiting $queue]
  lappend strips $strip
}
if {[llength $waiting] > 0 || $index < [llength $units]} {
  error "scan: registers left over after the last chain"
}

# Order each strip
# The chain climbs the west half of its strip and comes down the east half, so
# that it starts and ends near the scan pins on the south edge.
set chains {}
foreach strip $strips {
  set xs [lsort -real [lmap unit $strip {lindex $unit 0}]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set west {}
  set east {}
  foreach unit $strip {
    if {[lindex $unit 0] < $middle} {
      lappend west $unit
    } else {
      lappend east $unit
    }
  }
  set ordered [concat [lsort -real -index 1 $west] [lsort -real -decreasing -index 1 $east]]
  set first {}
  set rest {}
  foreach unit $ordered {
    foreach inst [lindex $unit 2] {
      if {[dict exists $leading [$inst getName]]} {
        lappend first $inst
      } else {
        lappend rest $inst
      }
    }
  }
  lappend chains [concat $first $rest]
}

# Stitch the chains
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan_out"]
    $iterm connect $net
  }
  return $net
}

proc connect_input {inst net} {
  set iterm [$inst findITerm SI]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

set idle_ties {}
set chain_file [open [file dirname $out_def]/scan_chains.txt w]
puts $chain_file "# chain scan_in scan_out length, then the registers from scan_in to scan_out"
set hop_longest 0.0
set hop_total 0.0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set registers [lindex $chains $chain]
  set in_port [format $scan_in_format $chain]
  set out_port [format $scan_out_format $chain]
  set in_bterm [$block findBTerm $in_port]
  set net [$in_bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $in_port]
    $in_bterm connect $net
  }
  set previous ""
  foreach inst $registers {
    connect_input $inst $net
    set net [output_net $inst]
    if {$previous ne ""} {
      lassign [center $previous] x0 y0
      lassign [center $inst] x1 y1
      set hop [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      set hop_total [expr {$hop_total + $hop}]
      set hop_longest [expr {max($hop_longest, $hop)}]
    }
    set previous $inst
  }
  if {[regexp $sync_first_pattern [$previous getName]]} {
    error "scan: chain $chain ends on the synchronizer stage [$previous getName]"
  }

  # Move scan_out from its tie to the last register
  set out_bterm [$block findBTerm $out_port]
  set tie_net [$out_bterm getNet]
  if {$tie_net ne "NULL"} {
    $out_bterm disconnect
    lappend idle_ties $tie_net
  }
  $out_bterm connect $net

  puts $chain_file "chain $chain $in_port $out_port [llength $registers]"
  foreach inst $registers {
    puts $chain_file [$inst getName]
  }
  puts [format "scan: chain %2d, %d registers, %s to %s" $chain [llength $registers] $in_port $out_port]
}
close $chain_file
puts [format "scan: %.0f um between neighbours in all, %.1f um at most" $hop_total $hop_longest]

foreach inst $unchained {
  connect_input $inst [[$inst findITerm D] getNet]
  puts "scan: [$inst getName] left out, its scan input takes its D"
}

# Drop the ties that held scan_out low
foreach net $idle_ties {
  if {[llength [$net getBTerms]] > 0} continue
  set loads 0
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
}

# Buffer the long scan nets
# Hard copies of the channel keep-outs keep new buffers out of the hold cells'
# room, as in placement.
set channel_blocks {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend channel_blocks [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
foreach blockage $channel_blocks {
  odb::dbBlockage_destroy $blockage
}
check_placement

# Report
estimate_parasitics -placement
set scan_en_net [[$block findBTerm scan_en] getNet]
puts "scan: scan_en port drives [llength [$scan_en_net getITerms]] pins"
report_wns
report_tns

# Save the stitched placement
write_db $out_db
write_def $out_def
puts "scan: wrote $out_db and $out_def"
