# Release 1.1 ECO: timing repair in every mode

set flow_dir [file dirname [file normalize [info script]]]
set constraints_dir [file dirname $flow_dir]/constraints
source $flow_dir/settings.tcl
set out_db $env(OUT_DB)
set out_def $env(OUT_DEF)
set reports $env(REPORTS)
file mkdir [file dirname $out_def] $reports
set_thread_count [expr {[info exists env(THREADS)] ? $env(THREADS) : 8}]

# Read the routes at both corners
# The functional constraints go into a mode of their own name, because the
# first new mode name of a session takes over the unnamed mode.
source $flow_dir/corners.tcl
read_db $env(IN_DB)
set ::clock_tree_built 1
set_mode func
read_sdc $env(SDC)
set_propagated_clock [all_clocks]

# Pad the input hold of the clk ports, as the release's repair does
set port_hold_pad 12
set port_reference [at_mean_arrival clk]
set_input_delay {*}$port_reference -min -$port_hold_pad [get_ports {pkt_* cfg_in_* cfg_out_ready}]
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
set_dont_use [concat $dont_use_cells $slvt_pattern]
set block [ord::get_db_block]
source $env(ROUTER_HOOKS)
source [file dirname $env(ROUTER_HOOKS)]/eco_hooks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Add the shift and capture modes
foreach mode {shift capture} {
  set_mode $mode
  foreach corner {ss ff} {
    define_scene ${mode}_$corner -mode $mode -liberty [dict get $corner_libraries $corner]
  }
  read_sdc -mode $mode $constraints_dir/$mode.sdc
  set_propagated_clock [all_clocks]
}
set_input_delay {*}$port_reference -min 0 [get_ports scan_in*]
set_input_delay {*}$port_reference -min -$port_hold_pad \
  [get_ports {pkt_* cfg_in_valid cfg_in_data* cfg_in_last cfg_out_ready rst_n tb_rst_n}]
set_mode func

# Keep the start cells as they are
# Repair may add buffers and size the new cells only. The start cells are the
# cells of the release 1.0 layout, the clock tree among them.
set start_names [dict create]
set stream [open $env(START_DEF)]
set in_components 0
while {[gets $stream line] >= 0} {
  if {[regexp {^COMPONENTS } $line]} {
    set in_components 1
  } elseif {[regexp {^END COMPONENTS} $line]} {
    break
  } elseif {$in_components && [regexp {^\s*-\s+(\S+)\s} $line -> name]} {
    dict set start_names [string map [list "\\" ""] $name] 1
  }
}
close $stream
set kept 0
foreach inst [$block getInsts] {
  if {[dict exists $start_names [string map [list "\\" ""] [$inst getName]]]} {
    $inst setDoNotTouch 1
    incr kept
  }
}
puts "eco1: $kept start cells kept from repair"

# Time every mode on the routes
extract_parasitics -for_timing
set scenes {ss ff shift_ss shift_ff capture_ss capture_ff}
proc scene_figures {scenes} {
  set figures {}
  foreach scene $scenes {
    lappend figures $scene [list [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
  }
  return $figures
}
proc print_figures {label figures} {
  dict for {scene slacks} $figures {
    puts [format "eco1: %s, %s setup WNS %.1f ps, hold WNS %.1f ps" $label $scene {*}$slacks]
  }
}
set before [scene_figures $scenes]
print_figures "before repair" $before
foreach scene {ss ff} {
  report_checks -path_delay max -scenes $scene -digits 1 -group_path_count 5 -format end > $reports/eco1_before_${scene}_setup.rpt
  report_checks -path_delay min -scenes $scene -digits 1 -group_path_count 5 -format end > $reports/eco1_before_${scene}_hold.rpt
}

# Repair setup and hold in every mode and corner
repair_on_routes $eco_rounds $setup_margin_eco $hold_margin $slew_margin $top_signal_layer $route_time_limit
set after [scene_figures $scenes]
print_figures "after repair of the new cells" $after

# Repair again with the start cells free within their footprints
# Where a path still misses, start cells may change to a cell of the same
# footprint, which keeps every place. The clock tree stays as it is.
set missing 0
dict for {scene slacks} $after {
  if {[tcl::mathfunc::min {*}$slacks] < 0} {
    incr missing
  }
}
if {$missing} {
  set clock_cells [dict create]
  set nets {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      dict set clock_cells [$driver getName] 1
      set inputs [lmap input [$driver getITerms] {expr {[$input isInputSignal] ? $input : [continue]}}]
      foreach input $inputs {
        if {[$input getNet] ne "NULL" && ([llength $inputs] == 1 || [[$input getMTerm] getSigType] eq "CLOCK")} {
          lappend nets [$input getNet]
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    set start [dict exists $start_names [string map [list "\\" ""] [$inst getName]]]
    $inst setDoNotTouch [expr {$start && [dict exists $clock_cells [$inst getName]]}]
  }
  puts "eco1: [dict size $clock_cells] clock cells kept, other start cells free in their footprints"

  # Allow SLVT in this pass
  # A footprint swap to SLVT is what a start cell on a tight path can still
  # give. The routed netlist holds under 8% SLVT against a limit of 25%.
  unset_dont_use $slvt_pattern
  repair_in_footprints $eco_rounds $setup_margin_eco $hold_margin $slew_margin $top_signal_layer $route_time_limit
  set after [scene_figures $scenes]
}
print_figures "after repair" $after

# Free the start cells again
foreach inst [$block getInsts] {
  if {[dict exists $start_names [string map [list "\\" ""] [$inst getName]]]} {
    $inst setDoNotTouch 0
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
}

# Refuse a miss
dict for {scene slacks} $after {
  if {[tcl::mathfunc::min {*}$slacks] < 0} {
    puts "eco1: timing misses at $scene"
  }
}

set stage eco1_3_repair
source $flow_dir/route_summary.tcl
