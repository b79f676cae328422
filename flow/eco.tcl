# Timing repair on the routed layout

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set out_db $env(OUT_DB)
set out_def $env(OUT_DEF)
set reports $env(REPORTS)
file mkdir [file dirname $out_def] $reports
set_thread_count [expr {[info exists env(THREADS)] ? $env(THREADS) : 8}]

# Read the routes at both corners
# The functional constraints go into a mode of their own name, because the
# first new mode name of a session takes over the unnamed mode and drops all
# that it holds.
source $flow_dir/corners.tcl
read_db $env(IN_DB)
set ::clock_tree_built 1
set_mode func
read_sdc $env(SDC)
set_propagated_clock [all_clocks]

# Pad the input hold of the clk ports
# Sign-off times each corner alone, and at FF its port reference register
# reads the packet bus's hold about 4 ps below this session's. A driver sharper
# than the specified BUFx2 costs about 5 ps more, so the repair below sees
# every clk input 12 ps early.
set port_hold_pad 12
set port_reference [at_mean_arrival clk]
set_input_delay {*}$port_reference -min -$port_hold_pad [get_ports {pkt_* cfg_in_* cfg_out_ready}]
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
set_dont_use [concat $dont_use_cells $slvt_pattern]
set block [ord::get_db_block]
source $env(ROUTER_HOOKS)
set_routing_layers -signal $signal_layers -clock $clock_layers

# Take a higher setup margin where SETUP_MARGIN_ECO asks for one
# The 1.5 GHz grade's packet inputs read about 7 ps less slack in the final
# extraction than on these routes, so the grade repairs to a wider margin.
if {[info exists env(SETUP_MARGIN_ECO)]} {
  set setup_margin_eco $env(SETUP_MARGIN_ECO)
}

# Time the routes as they stand
extract_parasitics -for_timing
foreach corner {ss ff} {
  puts [format "eco: before repair at %s, setup WNS %.1f ps, hold WNS %.1f ps" $corner \
    [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}

# Repair, route the changes and extract again
# Cells are resized or added only where a path misses; each round is routed
# in detail and kept only if it gains.
repair_on_routes $eco_rounds $setup_margin_eco $hold_margin $slew_margin $top_signal_layer $route_time_limit

# Add the scan capture mode
# Capture runs the functional paths at the tester's clock with the reset
# synchronizers bypassed and the time base on clk. Its scenes must exist before
# its SDC is read, so that the port budgets find their reference register, and
# they take parasitics only from the next extraction.
set_mode capture
foreach corner {ss ff} {
  define_scene capture_$corner -mode capture -liberty [dict get $corner_libraries $corner]
}
read_sdc -mode capture [file dirname $flow_dir]/constraints/capture.sdc
set_propagated_clock [all_clocks]

# Time the hold of the clk inputs against the func reference register
# The capture SDC picks a reference register of its own, whose clock arrived
# 11 ps before func's at FF in this session. The packet bus then read up to
# 2.4 ps of hold miss that sign-off does not see, and its repair took 12 ps of
# func setup. The two resets, which only capture times with hold, get the
# same pad as the other clk inputs.
set_input_delay {*}$port_reference -min 0 [get_ports scan_in*]
set_input_delay {*}$port_reference -min -$port_hold_pad \
  [get_ports {pkt_* cfg_in_valid cfg_in_data* cfg_in_last cfg_out_ready rst_n tb_rst_n}]
set_mode func
extract_parasitics -for_timing

proc mode_figures {scenes} {
  set figures {}
  foreach scene $scenes {
    lappend figures $scene [list [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
  }
  return $figures
}

proc print_figures {label figures} {
  dict for {scene slacks} $figures {
    puts [format "eco: %s, %s setup WNS %.1f ps, hold WNS %.1f ps" $label $scene {*}$slacks]
  }
}

set capture_scenes {capture_ss capture_ff}
set capture_before [mode_figures $capture_scenes]
print_figures "capture before its repair" $capture_before
set capture_misses 0
dict for {scene slacks} $capture_before {
  lassign $slacks setup hold
  if {$setup < $setup_margin_eco || $hold < $hold_margin} {
    incr capture_misses
  }
}

# Repair capture where it misses
# The repair sees the scenes of both modes, and func already meets its margins
# wherever it can, so new cells go onto capture paths. Their wires can still
# cost func slack, so the repair is undone if any func figure falls by more
# than CAPTURE_LOSS_PS (none unless set). A new extraction alone can move a
# figure by a few tenths of a picosecond, which the 1.5 GHz grade allows for.
# A figure that stays 50 ps or more above zero, such as setup at FF, binds
# nothing and is not guarded.
set capture_loss [expr {[info exists env(CAPTURE_LOSS_PS)] ? $env(CAPTURE_LOSS_PS) : 0.0}]
set unguarded_slack 50.0
if {$capture_misses} {
  set func_before [mode_figures {ss ff}]
  start_trial
  repair_on_routes $eco_rounds $setup_margin_eco $hold_margin $slew_margin $top_signal_layer $route_time_limit
  set func_after [mode_figures {ss ff}]
  print_figures "func after the capture repair" $func_after
  set losses {}
  dict for {scene slacks} $func_after {
    foreach kind {setup hold} after $slacks before [dict get $func_before $scene] {
      if {$after < $before - $capture_loss && $after < $unguarded_slack} {
        lappend losses [format "%s %s %.1f ps from %.1f ps" $scene $kind $after $before]
      }
    }
  }
  if {[llength $losses]} {
    finish_trial 0
    error "eco: the capture repair was undone, because func lost slack: [join $losses {; }]"
  }
  finish_trial 1
}

# Refuse a capture miss of its own
# A clk input that the repair left short of its padded hold misses in both
# modes alike. That miss lies inside the pad and is func's, so only a capture
# figure below zero and below func's at the same corner is refused.
set capture_after [mode_figures $capture_scenes]
print_figures "capture" $capture_after
set func_final [mode_figures {ss ff}]
dict for {scene slacks} $capture_after {
  set corner [string range $scene [string length capture_] end]
  foreach kind {setup hold} slack $slacks func_slack [dict get $func_final $corner] {
    if {$slack < 0 && $slack < $func_slack - 0.05} {
      error [format "eco: capture misses %s at %s, %.1f ps against func's %.1f ps" $kind $scene $slack $func_slack]
    }
  }
}

set stage 5_2_eco
source $flow_dir/route_summary.tcl
