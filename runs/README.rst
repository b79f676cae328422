Runs
====

Each row is one run of the flow at full size that decided something. The
slow corner (SS) is timed with the functional constraints, their 5% derates,
the memories' derates (10% up to r27, the kit's ratios from r28) and 21 ps of
setup uncertainty, with ideal clocks until a clock tree exists. Hold, DRC and sign-off figures stand only where the run
reached that stage.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - LANES
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Die (um2)
     - Placed cells
   * - `r01 <r01_place_lanes8.rst>`_
     - 38179ee (RTL 29c9d04, written clock mux)
     - 8
     - detailed placement
     - -149.2
     - -16,787
     - not run
     - 0 (trial global route)
     - not run
     - 22,582
     - 49,448
   * - `r02 <r02_place_lanes10.rst>`_
     - 91403c7
     - 10
     - detailed placement
     - +18.8
     - 0
     - not run
     - 0 after the router's extra passes (1,856 tracks at first)
     - not run
     - 25,985
     - 54,478
   * - `r03 <r03_route_first.rst>`_
     - 2e5a751
     - 10
     - GDS, router not clean
     - +1.4
     - 0
     - +5.7 func FF, -63 shift
     - 0 (2,109 tracks at the first pass)
     - 1,450
     - 25,985
     - 58,736
   * - `r04 <r04_route_clean.rst>`_
     - bd63dfb
     - 10
     - GDS
     - +9.9
     - 0
     - +8.4 (FF, func and shift)
     - 0
     - 0
     - 25,985
     - 59,610
   * - `r05 <r05_signoff.rst>`_
     - ce5a65f
     - 10
     - GDS and whole sign-off
     - +27.3
     - 0
     - +0.8 (sign-off, all modes and corners)
     - 0
     - 0
     - 25,986
     - 59,251
   * - `r06 <r06_port_buffers_eco.rst>`_
     - b309956
     - 10
     - GDS, with the routed ECO stage
     - +5.5
     - 0
     - +5.0 (FF, func and shift)
     - 0
     - 0
     - 25,986
     - 59,494
   * - `r07 <r07_make_signoff.rst>`_
     - 0c12169 (clean clone, ``make signoff``)
     - 10
     - GDS and whole sign-off; RTL freeze
     - +14.3
     - 0
     - +5.7 (sign-off, all modes and corners)
     - 0
     - 0
     - 25,986
     - 59,494
   * - `r08 <r08_clock_tree.rst>`_
     - 50afce7 (clean clone, ``make signoff``)
     - 10
     - GDS and whole sign-off, every own check passing
     - +23.3
     - 0
     - +7.2 (sign-off, all modes and corners)
     - 0
     - 0
     - 25,986
     - 59,750
   * - `r09 <r09_release.rst>`_
     - 135e118 (clean clone, ``make signoff`` and ``--release``; layout of e8cc5a1)
     - 10
     - GDS and whole sign-off; SIGNOFF OPEN on the mutant bar, a tool row
     - +27.7
     - 0
     - +3.6 (sign-off, all modes and corners)
     - 0
     - 0
     - 25,986
     - 58,258
   * - `r10 <r10_release.rst>`_
     - 99b5cb0 (clean clone, ``make signoff``, ``--release`` and ``make handoff``)
     - 10
     - the DEF of r09, byte for byte; SIGNOFF OPEN on the mutant bar
     - +27.7
     - 0
     - +3.6 (sign-off, all modes and corners)
     - 0
     - 0
     - 25,986
     - 58,258
   * - `r11 <r11_release.rst>`_
     - 70e2720 (clean clone, ``make signoff``, ``--release`` and ``make handoff``)
     - 10
     - input hold padded in the routed ECO; SIGNOFF OPEN on the mutant bar, so not released
     - +24.9
     - 0
     - +8.8 (sign-off, all modes and corners)
     - 0
     - 0
     - 25,986
     - 58,416
   * - `r12 <r12_release.rst>`_
     - 922ff8a (clean clone, ``make signoff``, ``--release`` and ``make handoff``)
     - 10
     - named release 1.0 at first, but its record was committed after it (see r13); the DEF of r11, byte for byte; memory faults in the bench, capture mode, IR at the traffic power; SIGNOFF PASS
     - +24.9
     - 0
     - +8.8 (sign-off, all modes and corners)
     - 0
     - 0
     - 25,986
     - 58,416
   * - `r13 <r13_release.rst>`_
     - 710341f (clean clone, plain ``make signoff`` and ``--release``)
     - 10
     - release 1.0 renamed to the commit that holds its record; the DEF of r12, byte for byte; record judged; SIGNOFF PASS
     - +24.9
     - 0
     - +8.8 (sign-off, all modes and corners)
     - 0
     - 0
     - 25,986
     - 58,416
   * - `r14 <r14_eco1.rst>`_
     - edd1a60 (clean clone: CI, then ``make signoff-release RELEASE=1.1`` with ``--record``)
     - 10
     - release 1.1 ECO on the r13 layout; 645 cells added, 0 moved; SIGNOFF FAIL on the faults check alone (a configuration fault, mended after)
     - +9.0
     - 0
     - +9.2 (sign-off, all modes and corners)
     - 0
     - 0
     - 25,986
     - 59,029
   * - `r16 <r16_release.rst>`_
     - 5ff6fcd (clean clone, plain ``make signoff`` of both releases, ``--release`` on the ECO and ``make handoff RELEASE=1.1``)
     - 10
     - release 1.1 named; the DEFs of r14, byte for byte; record judged on both configurations; SIGNOFF PASS on both
     - +9.0
     - 0
     - +9.2 (sign-off, all modes and corners)
     - 0
     - 0
     - 25,986
     - 59,029
   * - `r17 <r17_spare.rst>`_
     - b4ea178 (working tree, the r16 layouts under it)
     - 10
     - release 1.2 spare stage on the r16 ECO layout; 79 clusters, 1,343 cells added, 0 moved, 0 resized; every sign-off check passed but the record, which had no row yet
     - +9.4
     - 0
     - +9.1 (sign-off, all modes and corners)
     - 0
     - 0
     - 25,986
     - 60,372
   * - `r18 <r18_record.rst>`_
     - b4ea178 (clean clone, ``make signoff-release RELEASE=1.2`` with ``--record``)
     - 10
     - release 1.2 record; the layouts of r16 and r17 byte for byte; every own check passed; SIGNOFF PASS with the record written
     - +9.4
     - 0
     - +9.1 (sign-off, all modes and corners)
     - 0
     - 0
     - 25,986
     - 60,372
   * - `r19 <r19_release.rst>`_
     - 66da08c (clean clone, plain ``make signoff`` of the three releases, ``--release`` on the spare layout and ``make handoff RELEASE=1.2``)
     - 10
     - release 1.2 named; the DEFs of r16 and r17, byte for byte; record judged on every configuration; SIGNOFF PASS on all three
     - +9.4
     - 0
     - +9.1 (sign-off, all modes and corners)
     - 0
     - 0
     - 25,986
     - 60,372
   * - `r20 <r20_metal.rst>`_
     - c67c887 (working tree, rebuilt layouts of releases 1.0 to 1.2 under it)
     - 10
     - release 1.3 metal stage on the release 1.2 layout; 7 spares used, 0 cells added, removed, moved or resized, 20 nets rerouted, M1 to M7 and V1 to V6 changed; every sign-off check passed but the record, which had no row yet
     - +9.5
     - 0
     - +9.1 (sign-off, all modes and corners)
     - 0
     - 0
     - 25,986
     - 60,372
   * - `r21 <r21_record.rst>`_
     - daa26db (clean clone, ``make signoff-release RELEASE=1.3`` with ``--record``)
     - 10
     - release 1.3 record; the four layouts byte for byte those of r20; the base check passed on the rebuild; every own check passed; SIGNOFF PASS with the record written
     - +9.5
     - 0
     - +9.1 (sign-off, all modes and corners)
     - 0
     - 0
     - 25,986
     - 60,372
   * - `r22 <r22_release.rst>`_
     - 951ec1a (clean clone, plain ``make signoff`` of the four releases, ``--release`` on the release 1.3 layout and ``make handoff RELEASE=1.3``)
     - 10
     - release 1.3 named; the four DEFs of r20 byte for byte; record judged on every configuration; SIGNOFF PASS on all four
     - +9.5
     - 0
     - +9.1 (sign-off, all modes and corners)
     - 0
     - 0
     - 25,986
     - 60,372
   * - `r23 <r23_grade.rst>`_
     - 0b800db (working tree, ``make grade``)
     - 10
     - the 1.5 GHz grade's first layout at 666 ps, release 1.3 function; routed repair stopped on a 0.3 ps capture figure until ``CAPTURE_LOSS_PS``; final timing short on the packet inputs
     - -0.9 (final timing, SS)
     - -2.8
     - +8.4 (FF, final timing)
     - 0 (trial global route)
     - 0
     - 25,986
     - 57,166
   * - `r24 <r24_grade.rst>`_
     - 0b800db (working tree, ``SETUP_MARGIN_ECO=14``)
     - 10
     - the grade's routed repair at a 14 ps margin; sign-off slack passed, electrical failed on four clock gate ``SE`` slews (334 ps against 320)
     - +7.0 (sign-off slack)
     - 0
     - +8.1 (sign-off)
     - 0
     - 0
     - 25,986
     - 57,166
   * - `r25 <r25_grade.rst>`_
     - 6f5f703 (working tree, ``make grade`` with the enable stage)
     - 10
     - the grade's scan enable repaired on the routes (17 pins over their slew limit, then none); sign-off slack and electrical passed; every own check of the grade passed
     - +10.1 (sign-off slack)
     - 0
     - +8.1 (sign-off)
     - 0
     - 0
     - 25,986
     - 57,166
   * - `r26 <r26_record.rst>`_
     - 06bd145 (clean clone, ``make signoff-release RELEASE=2.0`` with ``--record``)
     - 10
     - the grade's first whole sign-off: SIGNOFF PASS, 31 passed, record written; every own check passed but the power ratio, which read release 1.0's memory power (fixed in 2ed6bab, 1.338 on the same reports)
     - +10.1
     - 0
     - +8.1 (sign-off, all modes and corners)
     - 0
     - 0
     - 25,986
     - 57,166
   * - `r27 <r27_release.rst>`_
     - 2ed6bab (clean clones, plain ``make signoff`` of the four releases and the grade, ``--release`` on the grade and ``make handoff RELEASE=2.0``)
     - 10
     - release 2.0 named; the five DEFs byte for byte those of r22 and r26; record judged on every configuration; SIGNOFF PASS on all five (the grade's lane run again after the disk filled)
     - +10.1
     - 0
     - +8.1 (sign-off, all modes and corners)
     - 0
     - 0
     - 25,986
     - 57,166
   * - `r28 <r28_layouts.rst>`_
     - working tree, ``efb9bb7`` to ``49fd449``
     - 10
     - both grades with the three mends, laid out afresh; sign-off slack of both (1.4 / 2.1)
     - +17.5 / +5.2
     - 0
     - +8.4 / +7.9 (sign-off)
     - 0
     - 0
     - 25,986
     - 60,803 / 64,311
   * - `r29 <r29_record.rst>`_
     - clean clones of ``49fd449`` (1.4) and ``2de3d94`` (2.1), ``make signoff-release`` with ``--record``
     - 10
     - SIGNOFF PASS on both (30 and 31 passed), every own check passed, records written
     - +17.5 / +5.2
     - 0
     - +8.4 / +7.9 (sign-off)
     - 0
     - 0
     - 25,986
     - 60,803 / 64,311
   * - `r30 <r30_release.rst>`_
     - clean clones of ``d28c13d``, plain ``make signoff-release`` of both grades, ``--release`` and ``make handoff``
     - 10
     - releases 1.4 and 2.1 named; DEFs byte for byte r29's; SIGNOFF PASS on both (31 and 32 passed, record 18 of 18) and at the release bars; the hand-off fails on tck's minimum period in every view
     - +17.5 / +5.2
     - 0
     - +8.4 / +7.9 (sign-off)
     - 0
     - 0
     - 25,986
     - 60,803 / 64,311

The release bars were also run early on the r08 layout
(`r08_release.rst <r08_release.rst>`_). Excerpts of the sign-off output of
each whole run are in ``signoff/``.
