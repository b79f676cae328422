r03: first routed layout, and the pin phase of lanes 3 and 7
============================================================

The first run from placement to GDS (flow scripts of commit 2e5a751,
floorplan of r02) stitched sixteen chains of 581 and 582
registers by location, built one clock tree for ``clk`` with each memory's
clock pin on its own channel buffer at register depth, repaired hold at SS
and FF, routed on M2 to M7 and merged the GDS.

.. image:: r03_route.png

Timing closed, routing did not::

   extracted, func   SS setup +1.4 ps, TNS 0; FF hold +5.7 ps; SS hold +13.1 ps
   extracted, shift  setup +2,621 ps; hold -63 ps at SS and -40 ps at FF (scan_in -> chain heads)
   router            1,450 violations, 48 wiring faults, 471,332 um of wire, 606,263 vias
   hold cells        2,743 after the tree (278 driving memory pins), 1,235 more at global route

About 1,290 of the violations lay on the pin edges of the memories of counter
lanes 3 and 7, north and south: M4 spacing, shorts and end-of-line faults just
inside the memory edge, with the pins reported as hemmed in by obstructions.
The other lanes were clean. The slice pitch of 10.26 um was a whole number of
sites (0.054 um) but not of M5 tracks (0.048 um), so each lane's pin edge moved
12 nm against the M5 tracks:

.. list-table::
   :header-rows: 1

   * - Lane
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
   * - Pin edge phase against M5 (nm)
     - 30
     - 18
     - 6
     - 42
     - 30
     - 18
     - 6
     - 42
     - 30
     - 18

Only the lanes at 42 nm failed. The slice pitch now steps by whole multiples
of 0.432 um, the common multiple of the site and the M5 pitch, so every lane
keeps one phase (10.368 um a slice, 1.08 um taken from the west band). The
next run (r04) routed with no violation.

Hanging the memories' clock pins straight on the register tree's leaves gave
147 ps of skew, 285 ps of clock slew and 5,830 hold cells; a buffer of their
own beside each memory, fed at register depth, gave 2,743.

The shift-mode hold misses came from the functional constraints, which cut
``scan_in``: hold repair never saw the paths into each chain's first
register. The clock-tree stage now puts three delay cells before each chain
head.

Not checked in this run: sign-off, metal fill (no fill rules for the kit in
the platform), antennas, clock slew at every pin, DRC of the GDS.
