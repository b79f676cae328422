# ECO registers into clock and scan
# The caller sets start_chains to the release's scan_chains.txt and chains_file to the path of the
# chain file to write, besides block and dbu, and has read settings.tcl.

set db [ord::get_db]

proc eco_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc eco_distance {a b} {
  lassign $a x0 y0
  lassign $b x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

# Find the new registers
# The release keeps the test access port's flops plain, under the same
# exclusion rule that placement applied, so a plain flop outside that rule is new.
set new_registers {}
set kept_plain 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match DFFHQN* $master_name]} continue
  set excluded 0
  foreach pattern $scan_exclude_patterns {
    if {[regexp $pattern [$inst getName]]} {
      set excluded 1
    }
  }
  if {$excluded} {
    incr kept_plain
    continue
  }
  if {![regexp $scan_from_pattern $master_name]} {
    error "eco1: new register [$inst getName] is a $master_name, which has no scan twin"
  }
  lappend new_registers $inst
}
puts "eco1: [llength $new_registers] new registers, $kept_plain plain flops of the release left alone"

# Swap them to scan flops
# The scan flop is made beside the plain one and takes its nets, place and
# name, as in placement. Its scan pins stay open until the chains are stitched.
set swapped {}
foreach inst $new_registers {
  set master [$inst getMaster]
  regexp $scan_from_pattern [$master getName] -> drive vt
  set scan_master [$db findMaster [format $scan_to_format $drive $vt]]
  if {$scan_master eq "NULL"} {
    error "eco1: no [format $scan_to_format $drive $vt] for [$inst getName]"
  }
  set name [$inst getName]
  set scan_inst [odb::dbInst_create $block $scan_master ${name}_scan]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isSpecial]} continue
    set twin [$scan_inst findITerm [[$iterm getMTerm] getName]]
    if {$twin eq "NULL"} {
      error "eco1: [$scan_master getName] lacks pin [[$iterm getMTerm] getName] of [$master getName]"
    }
    $twin connect $net
  }
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  $scan_inst setOrient $orient
  $scan_inst setLocation $x $y
  $scan_inst setPlacementStatus $status
  lappend swapped $scan_inst
}
set new_registers $swapped
global_connect
puts "eco1: [llength $new_registers] registers swapped to scan flops"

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
      lappend leaves [list $net [$iterm getInst]]
    }
  }
}

# Take the new registers off their clock
# A register that the netlist update put behind a clock gate or on the time
# base clock would change function if it moved to a free-running leaf.
foreach inst $new_registers {
  set pin [$inst findITerm CLK]
  set net [$pin getNet]
  if {$net eq "NULL"} continue
  if {![dict exists $free_running [$net getName]] || [dict get $free_running [$net getName]]} {
    error "eco1: [$inst getName] is clocked from [$net getName], which is not the free-running $scan_clock_port"
  }
  $pin disconnect
}

# Count the leaf sinks
set sinks [dict create]
set sink_limit 0
foreach leaf $leaves {
  lassign $leaf net driver
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  dict set sinks [$net getName] $loads
  set sink_limit [expr {max($sink_limit, $loads)}]
}
if {[llength $leaves] == 0} {
  error "eco1: no free-running leaf behind $scan_clock_port"
}
puts "eco1: [llength $leaves] free-running leaves, the largest with $sink_limit sinks"

# Hang each register on a near leaf
# Pairs are taken nearest first, and no leaf grows past the largest leaf or by
# more than leaf_gain_limit, so that a cluster of new registers is spread over
# several leaves instead of loading one. The distance limit is a little over
# the farthest that any register of the release sits from its leaf driver
# (36 um, behind a lane clock gate; 24 um on the free-running leaves).
set leaf_gain_limit 4
set leaf_distance_limit 40.0
puts "eco1: leaves within $leaf_distance_limit um, at most $leaf_gain_limit new sinks and $sink_limit in all a leaf"
set pairs {}
set nearest [dict create]
foreach inst $new_registers {
  set place [eco_center $inst]
  foreach leaf $leaves {
    lassign $leaf net driver
    set distance [eco_distance $place [eco_center $driver]]
    if {![dict exists $nearest [$inst getName]] || $distance < [dict get $nearest [$inst getName]]} {
      dict set nearest [$inst getName] $distance
    }
    if {$distance <= $leaf_distance_limit} {
      lappend pairs [list $distance $inst $net $driver]
    }
  }
}
set pairs [lsort -real -index 0 $pairs]

# Registers left over take a second pass at two more sinks a leaf. Few leaves
# in the lane band are free-running, and in trials a cluster of 45 registers
# beside the request parser's result register found only 40 places at four a leaf.
set gained [dict create]
set clocked [dict create]
set second_pass 0
foreach gain_limit [list $leaf_gain_limit [expr {$leaf_gain_limit + 2}]] {
  foreach pair $pairs {
    lassign $pair distance inst net driver
    if {[dict exists $clocked [$inst getName]]} continue
    set name [$net getName]
    if {[dict get $sinks $name] >= $sink_limit} continue
    if {[dict exists $gained $name] && [dict get $gained $name] >= $gain_limit} continue
    [$inst findITerm CLK] connect $net
    dict incr sinks $name
    dict incr gained $name
    dict set clocked [$inst getName] 1
    if {$gain_limit > $leaf_gain_limit} {
      incr second_pass
    }
    puts [format "eco1: %s on %s, %.1f um, %d sinks" [$inst getName] [$driver getName] $distance [dict get $sinks $name]]
  }
}
if {$second_pass > 0} {
  puts "eco1: $second_pass registers on leaves that gain more than $leaf_gain_limit"
}
foreach inst $new_registers {
  if {![dict exists $clocked [$inst getName]]} {
    error [format "eco1: %s finds no free-running leaf with room within %.1f um, the nearest leaf is %.1f um away" \
      [$inst getName] $leaf_distance_limit [dict get $nearest [$inst getName]]]
  }
}

# Read the release's chains
set chains {}
set stream [open $start_chains]
while {[gets $stream line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} continue
  if {[regexp {^chain (\d+) (\S+) (\S+) (\d+)$} $line -> index in_port out_port length]} {
    lappend chains [list $index $in_port $out_port $length {}]
    continue
  }
  if {[llength $chains] == 0 || [llength [split [string trim $line]]] != 1} {
    close $stream
    error "eco1: unparsed line in $start_chains: $line"
  }
  set inst [$block findInst [string trim $line]]
  if {$inst eq "NULL"} {
    close $stream
    error "eco1: chain register [string trim $line] is not in the design"
  }
  set chain [lindex $chains end]
  lset chains end 4 [concat [lindex $chain 4] [list $inst]]
}
close $stream
if {[llength $chains] != $scan_chain_count} {
  error "eco1: $start_chains holds [llength $chains] chains, not $scan_chain_count"
}
foreach chain $chains {
  lassign $chain index in_port out_port length registers
  if {[llength $registers] != $length} {
    error "eco1: chain $index lists [llength $registers] registers, not $length"
  }
}

# Find the chain heads on other clocks
# Every clock port but the scan clock is followed through any cell to its
# registers, as the release's stitching did.
set other_domains [dict create]
foreach port $clock_ports {
  if {$port eq $scan_clock_port} continue
  set seen [dict create]
  set nets [list [[$block findBTerm $port] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} continue
      if {[regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
        dict set other_domains [$inst getName] 1
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal]} {
          lappend nets [$out getNet]
        }
      }
    }
  }
}

# Find the insertion points
# A register goes in just before a chain element. Never before the heads on
# other clocks, which stay first, and never between a synchronizer's two
# stages, whose first stage must feed one register only.
set total [llength $new_registers]
set places [dict create]
set heads 0
foreach chain $chains {
  lassign $chain index in_port out_port length registers
  incr total $length
  set points {}
  set heading 1
  set previous ""
  foreach inst $registers {
    if {$heading && [dict exists $other_domains [$inst getName]]} {
      incr heads
      set previous $inst
      continue
    }
    set heading 0
    if {$previous eq "" || ![regexp $sync_first_pattern [$previous getName]]} {
      lappend points [list $inst [eco_center $inst]]
    }
    set previous $inst
  }
  if {[llength $points] == 0} {
    error "eco1: chain $index has no element that a register can go before"
  }
  dict set places $index $points
}
puts "eco1: $heads chain heads on other clocks stay first"
set base [expr {$total / $scan_chain_count}]
set extra [expr {$total % $scan_chain_count}]
puts "eco1: $total chained registers, chains of $base[expr {$extra > 0 ? " and [expr {$base + 1}]" : ""}]"

# Assign the registers to chains
# Every register-chain pair is ranked by the distance to the chain's nearest
# element. A chain has room while it is under the base length, or at it while
# fewer than the remainder of chains have grown one over.
set pairs {}
foreach inst $new_registers {
  set place [eco_center $inst]
  foreach chain $chains {
    set index [lindex $chain 0]
    set best ""
    foreach point [dict get $places $index] {
      lassign $point element element_place
      set distance [eco_distance $place $element_place]
      if {$best eq "" || $distance < $best_distance} {
        set best $element
        set best_distance $distance
      }
    }
    lappend pairs [list $best_distance $inst $index $best]
  }
}
set lengths [dict create]
set over 0
foreach chain $chains {
  lassign $chain index in_port out_port length registers
  dict set lengths $index $length
  if {$length > $base + 1} {
    error "eco1: chain $index already holds $length registers, over the balanced $base"
  }
  if {$length > $base} {
    incr over
  }
}
set assigned [dict create]
set insertions {}
foreach pair [lsort -real -index 0 $pairs] {
  lassign $pair distance inst index element
  if {[dict exists $assigned [$inst getName]]} continue
  set length [dict get $lengths $index]
  if {$length > $base || ($length == $base && $over >= $extra)} continue
  if {$length == $base} {
    incr over
  }
  dict incr lengths $index
  dict set assigned [$inst getName] $index
  lappend insertions [list $inst $index $element $distance]
}
if {[dict size $assigned] != [llength $new_registers]} {
  error "eco1: [expr {[llength $new_registers] - [dict size $assigned]}] registers found no chain with room"
}

# Collect the scan enable nets of the start registers
# A new register takes its enable from its nearest start register whose
# enable net has room, not from its chain element, which can lie 100 um away
# on an enable net already near the slew limit.
set enable_load_limit 20
set enable_candidates {}
foreach candidate [$block getInsts] {
  if {![regexp $scan_register_pattern [[$candidate getMaster] getName]]} continue
  if {[lsearch -exact $new_registers $candidate] >= 0} continue
  set net [[$candidate findITerm SE] getNet]
  if {$net eq "NULL"} continue
  lappend enable_candidates [list [eco_center $candidate] $net]
}
set enable_loads [dict create]

# Stitch them in
# Each register is inserted on its own, with the element's scan input read
# again, so that registers placed before the same element chain up in turn.
foreach insertion $insertions {
  lassign $insertion inst index element distance
  set element_input [$element findITerm SI]
  set scan_net [$element_input getNet]
  if {$scan_net eq "NULL"} {
    error "eco1: chain element [$element getName] has an open scan input"
  }
  set place [eco_center $inst]
  set enable_net "NULL"
  set best 1e9
  foreach candidate $enable_candidates {
    lassign $candidate candidate_place net
    set name [$net getName]
    if {![dict exists $enable_loads $name]} {
      dict set enable_loads $name [llength [$net getITerms]]
    }
    if {[dict get $enable_loads $name] >= $enable_load_limit} continue
    set distance [eco_distance $place $candidate_place]
    if {$distance < $best} {
      set best $distance
      set enable_net $net
    }
  }
  if {$enable_net eq "NULL"} {
    error "eco1: no scan enable net with fewer than $enable_load_limit loads for [$inst getName]"
  }
  dict incr enable_loads [$enable_net getName]
  puts [format "eco1: %s takes scan enable %s, %.1f um away" [$inst getName] [$enable_net getName] $best]
  [$inst findITerm SI] connect $scan_net
  [$inst findITerm SE] connect $enable_net
  set output [$inst findITerm QN]
  set output_net [$output getNet]
  if {$output_net eq "NULL"} {
    set output_net [odb::dbNet_create $block "[$inst getName]_scan_out"]
    $output connect $output_net
  }
  $element_input disconnect
  $element_input connect $output_net

  set position [lsearch -exact -index 0 $chains $index]
  set registers [lindex $chains $position 4]
  set at [lsearch -exact $registers $element]
  lset chains $position 4 [linsert $registers $at $inst]
  puts [format "eco1: %s into chain %d before %s, %.1f um" [$inst getName] $index [$element getName] $distance]
}

# Check and write the new chains
set changed 0
set shortest ""
set longest ""
set stream [open $chains_file w]
puts $stream "# chain scan_in scan_out length, then the registers from scan_in to scan_out"
foreach chain $chains {
  lassign $chain index in_port out_port length registers
  set last [lindex $registers end]
  if {[regexp $sync_first_pattern [$last getName]]} {
    close $stream
    error "eco1: chain $index ends on the synchronizer stage [$last getName]"
  }
  set grown [expr {[llength $registers] - $length}]
  if {$grown > 0} {
    incr changed
  }
  puts [format "eco1: chain %2d, %d registers, now %d (+%d)" $index $length [llength $registers] $grown]
  puts $stream "chain $index $in_port $out_port [llength $registers]"
  foreach inst $registers {
    puts $stream [$inst getName]
  }
  if {$shortest eq "" || [llength $registers] < $shortest} {
    set shortest [llength $registers]
  }
  if {$longest eq "" || [llength $registers] > $longest} {
    set longest [llength $registers]
  }
}
close $stream
if {$longest - $shortest > 1} {
  error "eco1: chains of $shortest to $longest registers differ by more than one"
}

# Report
puts "eco1: [llength $new_registers] new registers on [dict size $gained] clock leaves,\
  in $changed chains of $shortest to $longest registers, written to $chains_file"
