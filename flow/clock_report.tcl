# Clock arrival at every sink

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set mode $env(MODE)
set reports $env(REPORTS)
file mkdir $reports
file delete -force $reports/clock_$mode.rpt
set_thread_count [expr {[info exists env(THREADS)] ? $env(THREADS) : 8}]

# Read the final layout with its parasitics
source $flow_dir/corners.tcl
read_db $env(IN_DB)
read_spef [file dirname $env(IN_DB)]/final.spef
set ::clock_tree_built 1
read_sdc $env(SDC)
set_propagated_clock [all_clocks]

# Find the memories and their clock pins
# Every pin that the memory's Liberty marks as a clock is a sink. all_registers
# returns only the pin with a clock-to-output arc, so a 1R1W memory's wclk
# would be missed there.
set macro_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend macro_masters [$master getName]
    }
  }
}
set macros {}
set macro_pins {}
foreach master $macro_masters {
  foreach cell [get_cells -quiet -filter "ref_name == $master" *] {
    lappend macros $cell
    foreach pin [get_pins -of_objects $cell] {
      set port [get_property $pin liberty_port]
      if {$port ne "" && [get_property $port is_clock]} {
        lappend macro_pins $pin
      }
    }
  }
}
puts "clock_report: $mode, [llength $macros] memories with [llength $macro_pins] clock pins"

proc is_macro_pin {pin} {
  return [expr {[get_property [$pin instance] ref_name] in $::macro_masters}]
}

proc reaches {clock pin} {
  return [expr {$clock in [lmap reached [get_property $pin clocks] { get_name $reached }]}]
}

# Read the arrival of one source edge at a pin
# Returns the early and late arrival after the edge, or nothing when that edge
# does not reach the pin. Exactly one transition of the pin must follow the
# edge, since the tree is unate.
proc edge_arrival {pin clock edge scene} {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  set mark [expr {$edge eq "rise" ? "^" : "v"}]
  foreach line [split $text "\n"] {
    if {![regexp {^\((\S+) ([v^])\) r (\S+):(\S+) f (\S+):(\S+)\s*$} $line -> name line_mark rise_early rise_late fall_early fall_late]} continue
    if {$name ne $clock || $line_mark ne $mark} continue
    set found {}
    foreach {early late} [list $rise_early $rise_late $fall_early $fall_late] {
      if {$early ne "---" && $late ne "---"} {
        lappend found [list $early $late]
      }
    }
    if {[llength $found] != 1} {
      error "clock_report: [get_full_name $pin] sees [llength $found] transitions after $clock $edge"
    }
    return [lindex $found 0]
  }
  return {}
}

# Sort the sinks by clock
# all_registers ignores case analysis, so a register behind a clock mux is kept
# only for the clock that the mode lets through.
set sinks [dict create]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set entries {}
  foreach edge {rise fall} {
    foreach pin [all_registers -clock_pins -edge_triggered -${edge}_clock $clock] {
      if {![is_macro_pin $pin] && [reaches $name $pin]} {
        lappend entries [list register $edge $pin]
      }
    }
  }
  foreach pin $macro_pins {
    if {[reaches $name $pin]} {
      lappend entries [list macro rise $pin]
    }
  }
  dict set sinks $name $entries
}
set registers [lmap pin [all_registers -clock_pins -edge_triggered] { if {[is_macro_pin $pin]} continue; set pin }]

# Write the arrivals
# Times count from the source edge, so a falling-edge register reads its
# insertion delay like any other.
set report [open $reports/clock_$mode.rpt w]
puts $report "mode $mode"
puts $report "macros [llength $macros]"
puts $report "registers [llength $registers]"
foreach scene {ss ff} {
  puts $report "corner $scene"
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set waveform [lmap time [$clock waveform] { sta::time_sta_ui $time }]
    puts $report [format "clock %s period %.3f rise %.3f fall %.3f" $name \
      [sta::time_sta_ui [$clock period]] {*}$waveform]
    set edge_times [dict create rise [lindex $waveform 0] fall [lindex $waveform 1]]
    set middles {}
    foreach entry [dict get $sinks $name] {
      lassign $entry kind edge pin
      set times [edge_arrival $pin $name $edge $scene]
      if {$times eq {}} {
        puts $report "sink $name $kind $edge none none [get_full_name $pin]"
        continue
      }
      set start [dict get $edge_times $edge]
      lassign $times early late
      puts $report [format "sink %s %s %s %.3f %.3f %s" $name $kind $edge \
        [expr {$early - $start}] [expr {$late - $start}] [get_full_name $pin]]
      lappend middles [expr {($early + $late) / 2.0 - $start}]
    }
    if {[llength $middles]} {
      puts [format "clock_report: %s %s %s, %d sinks from %.1f to %.1f ps" $mode $scene $name [llength $middles] \
        [tcl::mathfunc::min {*}$middles] [tcl::mathfunc::max {*}$middles]]
    } else {
      puts "clock_report: $mode $scene $name reaches no sink"
    }
  }

  # Memory clock pins that no clock reaches
  foreach pin $macro_pins {
    if {![llength [get_property $pin clocks]]} {
      puts $report "sink none macro rise none none [get_full_name $pin]"
      puts "clock_report: $mode $scene no clock at [get_full_name $pin]"
    }
  }
  puts $report "end corner $scene"
}
puts $report "end"
close $report
puts "clock_report: wrote $reports/clock_$mode.rpt"
