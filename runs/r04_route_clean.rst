r04: routed layout with no router violation, timing met in both modes
=====================================================================

Flow of commit bd63dfb, with the two fixes of r03: slices on the common
site and M5 grid (10.368 um), and three delay cells before each scan chain
head. The flow ran from the floorplan to the GDS in about twelve minutes on
eight threads.

.. image:: r04_route.png

The stage summaries, with the flow's own extraction and both corners loaded::

   cts      after the tree   SS setup -49.0, hold -67.8; FF hold -41.5 ps
            after repair     SS setup +1.8, hold +16.1; FF hold +6.9 ps
            hold cells       3,315 added (515 driving memory pins, 736 in the channels,
                             48 before the chain heads)
   route    0 violations, 0 wiring faults; 479,616 um of wire on M2 to M7, 617,333 vias
   timing   func  SS setup +9.9 ps, TNS 0; FF hold +8.4 ps; SS hold +24.5 ps
            shift SS setup +2,317 ps; FF hold +8.4 ps
   final    59,610 standard cells (8,463 um2) without taps, fillers and decaps
   scan     16 chains of 581 and 582 registers; the shift check passes 16 of 16

.. list-table::
   :header-rows: 1

   * - Figure
     - r03
     - r04
   * - router violations
     - 1,450
     - 0
   * - shift hold at SS (ps)
     - -63
     - +24.5
   * - func setup at SS (ps)
     - +1.4
     - +9.9
   * - hold cells
     - 3,978
     - 3,315

Clock latency runs from 144 ps (meter multiplier registers) to 380 ps (lane
memories' clock pins). Note that the report took the extremes over both
corners, so the 144 ps is an FF arrival and the span is not that of one
corner (``make check-clock`` in r06 measures each corner alone). The skew
that the tree report gives counts the lane clock gates, which stand early in
the tree by design.

Not checked by the flow: metal fill (the platform has no fill rules), antennas
and the clock slew at every pin. The whole sign-off run on this layout is
recorded separately.
