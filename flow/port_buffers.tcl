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
    incr added
  }
  return $added
}
