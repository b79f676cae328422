# Release 1.3: revision 2 on the release 1.2 spares

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set out_db $env(OUT_DB)
set out_def $env(OUT_DEF)
set out_dir [file dirname $out_def]
set reports $env(REPORTS)
file mkdir $out_dir $reports
set_thread_count [expr {[info exists env(THREADS)] ? $env(THREADS) : 8}]

# Read the routed release 1.2 layout at both corners
source $flow_dir/corners.tcl
read_db $env(IN_DB)
set ::clock_tree_built 1
read_sdc $env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
set block [ord::get_db_block]
source $env(ROUTER_HOOKS)
source [file dirname $env(ROUTER_HOOKS)]/eco_hooks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Record the start cells
set start_cells [dict create]
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient] \
    [$inst getPlacementStatus]]
}
puts "metal: [dict size $start_cells] cells in the start layout"

# Time the start
# The release 1.2 parasitics give the worst slack before the edits, and that
# of each register pin that the table moves.
extract_parasitics -for_timing
set start_slack [dict create]
foreach corner {ss ff} {
  dict set start_slack $corner [list [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}
proc endpoint_slack {pins} {
  set lines {}
  foreach pin_name $pins {
    set pin [get_pins $pin_name]
    foreach corner {ss ff} {
      set setup [get_property [lindex [find_timing_paths -to $pin -path_delay max -scene $corner] 0] slack]
      set hold [get_property [lindex [find_timing_paths -to $pin -path_delay min -scene $corner] 0] slack]
      lappend lines [format "%s %s setup %.1f hold %.1f" $pin_name $corner $setup $hold]
    }
  }
  return $lines
}

# Open the edit session before the edits
open_edit_session

# Read the table of edits
set edits {}
set stream [open $env(EDITS)]
while {[gets $stream line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} continue
  set words [split $line "\t"]
  if {[llength $words] != 5} {
    close $stream
    error "metal: unparsed line in $env(EDITS): $line"
  }
  lappend edits $words
}
close $stream
puts "metal: [llength $edits] pin edits in $env(EDITS)"

# Check each edit against the start layout
# A spare input leaves its own cluster's tie, and a spare output is free. A
# pin of any other cell may only move onto a new net of the change.
set new_nets [dict create]
set used_spares [dict create]
foreach edit $edits {
  lassign $edit inst_name pin_name from_net to_net reason
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "metal: no cell $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "metal: $inst_name has no pin $pin_name"
  }
  set net [$iterm getNet]
  set net_name [expr {$net eq "NULL" ? "-" : [$net getName]}]
  if {$net_name ne $from_net} {
    error "metal: $inst_name/$pin_name is on $net_name, the table says $from_net"
  }
  if {[regexp {^spare_(\d+)_} $inst_name -> cluster]} {
    dict set used_spares $inst_name $cluster
    if {[$iterm isInputSignal] && $from_net ni [list spare_${cluster}_low spare_${cluster}_high]} {
      error "metal: spare input $inst_name/$pin_name starts on $from_net, not on its cluster's tie"
    }
    if {[$iterm isOutputSignal] && $from_net ne "-"} {
      error "metal: spare output $inst_name/$pin_name already drives $from_net"
    }
    if {[regexp {^spare_(\d+)_(low|high)$} $to_net -> tie_cluster] && $tie_cluster ne $cluster} {
      error "metal: $inst_name/$pin_name would take the tie of cluster $tie_cluster"
    }
  } elseif {![string match eco2_* $to_net]} {
    error "metal: $inst_name is no spare, so its pin $pin_name may only move onto a new eco2_ net"
  }
  if {[string match eco2_* $to_net]} {
    dict set new_nets $to_net 1
  } elseif {[$block findNet $to_net] eq "NULL"} {
    error "metal: no net $to_net"
  }
}

# Time the moved register pins at the start
set endpoints {}
foreach edit $edits {
  lassign $edit inst_name pin_name from_net to_net reason
  if {![string match spare_* $inst_name]} {
    lappend endpoints $inst_name/$pin_name
  }
}
set endpoints_before [endpoint_slack $endpoints]

# Make the new nets
dict for {name unused} $new_nets {
  if {[$block findNet $name] ne "NULL"} {
    error "metal: net $name is already in the layout"
  }
  odb::dbNet_create $block $name
}
puts "metal: [dict size $new_nets] new nets, [dict size $used_spares] spares used"

# Move the pins
foreach edit $edits {
  lassign $edit inst_name pin_name from_net to_net reason
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  if {$from_net ne "-"} {
    $iterm disconnect
  }
  $iterm connect [$block findNet $to_net]
  puts "metal: $inst_name/$pin_name $from_net -> $to_net"
}

# Check each new net for one driver and a load
dict for {name unused} $new_nets {
  set drivers 0
  set loads 0
  foreach iterm [[$block findNet $name] getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers != 1 || $loads == 0} {
    error "metal: new net $name has $drivers drivers and $loads loads"
  }
}

# Lock every cell
# Routing the edits may then move, add or remove no cell, fillers included.
foreach inst [$block getInsts] {
  $inst setPlacementStatus LOCKED
}
write_db $out_dir/metal_1_edit.odb
puts "metal: wrote $out_dir/metal_1_edit.odb"

# Route the changed nets on the signal layers
set result [place_and_route_edits [list -bottom_routing_layer M2 -top_routing_layer $top_signal_layer \
  -droute_time_limit $route_time_limit]]
puts "metal: edits routed: $result"

# Check that no cell was added, removed, moved or changed
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    puts "metal: $name was added"
    incr changed
    continue
  }
  lassign [dict get $start_cells $name] master_name x y orient status
  if {[[$inst getMaster] getName] ne $master_name || [$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
    puts "metal: $name moved or changed"
    incr changed
  }
  $inst setPlacementStatus $status
}
set cells [llength [$block getInsts]]
if {$cells != [dict size $start_cells]} {
  puts "metal: [expr {[dict size $start_cells] - $cells}] cells removed"
  incr changed
}
if {$changed} {
  error "metal: $changed cells added, removed, moved or changed"
}
puts "metal: no cell added, removed, moved or changed"

# Compare the worst slack with the start
set stream [open $reports/metal_slack.txt w]
puts $stream "# corner, setup WNS before and after (ps), hold WNS before and after (ps)"
foreach corner {ss ff} {
  lassign [dict get $start_slack $corner] setup_before hold_before
  set line [format "%s %.1f %.1f %.1f %.1f" $corner $setup_before [worst_slack -max -scene $corner] \
    $hold_before [worst_slack -min -scene $corner]]
  puts $stream $line
  puts "metal: $line"
}
puts $stream "# moved register pins before the edits (ps)"
foreach line $endpoints_before {
  puts $stream $line
}
puts $stream "# and after"
foreach line [endpoint_slack $endpoints] {
  puts $stream $line
  puts "metal: $line"
}
close $stream

# List the used spares for the picture
set stream [open $reports/metal_cells.txt w]
dict for {name cluster} $used_spares {
  puts $stream "used $name [[[$block findInst $name] getMaster] getName]"
}
close $stream

set stage metal_1_route
source $flow_dir/route_summary.tcl
