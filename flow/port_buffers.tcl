# Port buffers

# Put a buffer between each port that switches and any gate it meets. A port
# may go straight to the data pins of registers and to buffers; anything else
# on its net (a gate, a reset pin) gets the buffer in front. The buffers are
# kept from later repairs, which otherwise take some of them out again.
proc buffer_bare_ports {block} {
  set added 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in $::clock_ports} {
      continue
    }
    if {[llength [$net getITerms]] == 0} {
      continue
    }
    set bare 0
    set buffered 0
    foreach iterm [$net getITerms] {
      if {[string match port_buffer* [[$iterm getInst] getName]]} {
        set buffered 1
      }
      set master [[$iterm getInst] getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[string match BUF* [$master getName]]} {
        continue
      }
      if {[$master isSequential] && $pin in {D SI Q QN}} {
        continue
      }
      set bare 1
    }
    if {!$bare || $buffered} {
      continue
    }
    set sta_net [get_nets [string map {[ \\[ ] \\]} [$net getName]]]
    set buffer [insert_buffer -buffer_cell $::port_buffer_cell -net $sta_net -buffer_name port_buffer -net_name port_net]
    set_dont_touch $buffer

    # Hand an output's inner loads back to the driver side, so that the buffer
    # drives only the pin and is placed beside it. Left on the pin's net, they
    # drew the buffer away from its pin onto a long wire that no repair may
    # buffer.
    if {[$bterm getIoType] eq "OUTPUT"} {
      set inst [$block findInst [get_full_name $buffer]]
      set driver_net [[$inst findITerm A] getNet]
      foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm getInst] ne $inst} {
          $iterm disconnect
          $iterm connect $driver_net
        }
      }
    }
    incr added
  }
  return $added
}

# Move each port buffer beside its pin
# The placer pulls a buffer toward the logic behind it, which can leave a long
# wire between buffer and pin that no repair may split, since the buffer is
# kept. Beside the pin, that wire is short and the long one lies in front of
# the buffer, where repair can buffer it.
proc place_port_buffers {block} {
  set core [$block getCoreArea]
  set inset [expr {[$block getDbUnitsPerMicron] * 2}]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match port_buffer* [$inst getName]]} {
      continue
    }
    set bterms {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
        lappend bterms {*}[$net getBTerms]
      }
    }
    if {[llength $bterms] != 1} {
      continue
    }
    set box [[lindex $bterms 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set master [$inst getMaster]
    set x [expr {min(max($x, [$core xMin] + $inset), [$core xMax] - $inset - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin] + $inset), [$core yMax] - $inset - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
  }
  return $moved
}
