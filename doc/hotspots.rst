IR hot spots
============

hogfish-CMR is fed from a 4 x 3 bump array at 50 um pitch, VDD and VSS in a
checkerboard, through straps on M5 to M9 (doc/plan.rst, Power grid). The
specification allows 3% of the 0.7 V supply, 21.0 mV, at 1.25 times the virus
power. The sign-off command solves each rail at the virus power, and a static
solve is linear in the load currents, so every drop on this page is that
solve's node drop times 1.25. Positions are in um from the die's lower left
corner, at the supply pin that the solver reports for the cell or memory.

This page lists each hot spot that a run found on either rail, the change
that cleared it, and the drop in each counter lane row of the final layout.
Changes to the analysis model are kept apart from changes to the layout,
because only the second kind changed the silicon.

Solves
------

.. list-table::
   :header-rows: 1

   * - Name
     - Layout
     - Grid and memory power
     - Virus power (TT)
   * - r05 run 1
     - bd63dfb, sign-off command (``runs/signoff/r04_whole_run.txt``)
     - feed points on each pad's center line, one M5 strap a rail over each
       memory, M6 at 5.4 um and M7 at 10.8 um, memories at the kit views'
       internal power
     - 301.4 mW
   * - r05 re-solve A
     - run 1's placement, grid rebuilt in OpenROAD with run 1's instance
       power, layer resistances and solver
     - as run 1, with feed points over each whole pad
     - 301.4 mW
   * - r05 re-solve B
     - as A
     - A, with M5 straps at 1.08 um over the memories, joined to M6
     - 301.4 mW
   * - r05 re-solve C
     - as A
     - B, with M6 and M7 straps at 2.7 um, which is the grid of ce5a65f
     - 301.4 mW
   * - r05 after the pass
     - d0281d4, ``make signoff`` (``runs/signoff/make_signoff_last.txt``)
     - grid of ce5a65f, memories at the specification's power
     - 105.6 mW
   * - r07
     - 0c12169, ``make signoff`` (``runs/signoff/make_signoff_r07.txt``)
     - as above
     - 120.0 mW
   * - r08
     - 50afce7, ``make signoff`` (``runs/signoff/make_signoff_r08.txt``)
     - as above
     - 122.3 mW
   * - r09
     - e8cc5a1, ``make signoff`` on commit 135e118
       (``runs/signoff/make_signoff_r09.txt``)
     - as above
     - 122.19 mW
   * - r11
     - r09 with the hold buffers of the routed ECO of 70e2720, ``make signoff``
       on that commit (``runs/r11_release.rst``)
     - as above
     - 122.33 mW
   * - r12
     - r11's layout, byte for byte, ``make signoff`` on 922ff8a
       (``runs/r12_release.rst``)
     - as above, power over the virus run's traffic window (194.9 to
       1,196.0 ns) in place of the whole run
     - 127.71 mW

The re-solves reproduce run 1's worst nodes exactly (41.93 mV on VDD and
38.34 mV on VSS at the virus power). Run 3 (layout of 1eefa2a, same grid) had
the same worst nodes at 41.92 and 38.34 mV. The VDD solves of A, B and C and
the VSS solves of B and C were made for r05. The VSS solves of run 1's grid and
of A were made for this page with the same script and instance power, and the
first of them reproduces run 1's VSS figure.

A later whole sign-off run of the r08 layout (``--release``) gave node
voltages equal to r08's byte for byte, so r08's maps stand for it too. The same
holds for r09 and r11: the ``--release`` run on each layout
(``runs/signoff/release_r09.txt``, and ``runs/r11_release.rst`` for r11)
wrote ``VDD.voltage.csv`` and ``VSS.voltage.csv`` equal to those of the
``make signoff`` run on the same layout.

Memory hot spots of r05
-----------------------

Two memories were the worst nodes of r05's first runs. The meter lane 0 state
memory (``g_meter[0].u_meter_lane/u_state.u_ram``, node (197.554, 108.624))
stands in the north-east corner, 49.4 um from the nearest VDD bump, farther
than any other memory, and dropped 52.4 mV on VDD. The lane 8 bank 0 memory
(``g_lane[8].u_counter_lane.g_bank[0].u_ram.u_ram``, node (128.758, 18.720))
stands at the south edge, 45.0 um from the nearest VSS bump, again the
farthest of all memories, and dropped 47.9 mV on VSS. Of the 41.9 mV of the
VDD spot at the virus power, 32 mV were lost in M9 and M8 and about 10 mV
between M7 and the memory pins, because one M5 strap of each rail fed each
memory through single cuts (``runs/r05_signoff.rst``).

The tables give the drop at both nodes at 1.25 times the power of the solve
named, the worst node of the die, and the timing of the layout that the
solve belongs to. Setup is at SS and hold at FF, over all modes, from the
sign-off command unless the row says otherwise.

Model corrections
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Change
     - Solves
     - Meter lane 0 state memory, VDD (mV)
     - Lane 8 bank 0 memory, VSS (mV)
     - Die worst, VDD and VSS (mV)
     - Setup and hold of the layout
   * - Bump fed over its whole pad
     - run 1 to A
     - 52.42 to 42.56
     - 47.93 to 38.04
     - 52.42 and 47.93 to 42.56 and 38.04, at the same two memories
     - unchanged, +14.3 ps and +8.1 ps (run 1)
   * - Memory power from the specification
     - C to r05 after the pass
     - 23.76 to 7.05
     - 19.46 to 5.79
     - 24.41 and 20.30 to 9.08 (``g_meter[1].u_meter_lane/macro_clock4905``)
       and 11.37 (``port_buffer70``)
     - +5.4 ps and +0.7 ps (d0281d4)

Feeding the whole pad lowered both hot spots by the same 7.9 mV at the virus
power. It changes where the solver injects the current, not the metal. The
memory power correction took the virus run from 301.4 to 105.6 mW. The two
solves of that row are of different layouts, because the grid was routed in
ce5a65f and the repairs of d0281d4 followed. The memories are fixed and the
grid is the same in both, so the step is mostly the power change, but not
only. No solve of the grid of ce5a65f with the kit views' memory power on a
routed layout was kept.

Layout changes
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Change
     - Solves
     - Meter lane 0 state memory, VDD (mV)
     - Lane 8 bank 0 memory, VSS (mV)
     - Die worst, VDD and VSS (mV)
   * - M5 straps at 1.08 um across each memory's M4 supply pins, joined to M6
     - A to B
     - 42.56 to 32.92
     - 38.04 to 27.39
     - 42.56 and 38.04 to 33.60 (``g_meter[0].u_meter_lane/hold6515``, meter
       lane 0 channel at (192.591, 123.390)) and 27.74 (lane 7 bank 0 memory)
   * - M6 and M7 straps at 2.7 um, from 5.4 and 10.8 um
     - B to C
     - 32.92 to 23.76
     - 27.39 to 19.46
     - 33.60 and 27.74 to 24.41 (``hold6515``) and 20.30 (``macro_clock4557``
       at the north edge)

Both changes went into the flow together in ce5a65f, on top of the layout of
run 3 (1eefa2a), so the timing is known for the pair only:

.. list-table::
   :header-rows: 1

   * - Layout
     - SS setup (ps)
     - FF hold (ps)
     - Source
   * - before, run 3 (1eefa2a)
     - +8.7
     - +4.0
     - sign-off, ``runs/r05_signoff.rst``
   * - after, ce5a65f
     - +22.6
     - +1.8
     - the flow's routed timing, commit ce5a65f
   * - after, ce5a65f
     - +27.3
     - +0.8
     - sign-off, r05 runs 4 and 5

A wider M6 strap was tried in re-solves (0.544 um, with M6 and M7 at 2.7 um).
VDD fell further, but pdngen then narrowed the M5 straps that it adds in the
counter channels to 24 nm, which took no vias, and VSS rose to 7.7% at the
virus power. M6 stays at 0.288 um (``flow/settings.tcl``).

Worst points of the final layout
--------------------------------

The final layout is that of r11, which r12 rebuilt byte for byte. Run r12
changed the analysis only: the sign-off power check now counts the virus run
over its traffic window, which leaves out reset and the memory clear, and the
power that the solve takes rose from 122.33 to 127.71 mW (4.4%). The worst
node of each rail is the same cell, and its drop at 1.25 times the virus power
rose as below (``make ir-map``, r11 and r12).

.. list-table::
   :header-rows: 1

   * - Rail
     - Node
     - Cell there
     - r11 (mV)
     - r12 (mV)
   * - VDD
     - (173.286, 100.170)
     - ``clkbuf_leaf_106_clk``
     - 11.17 (1.60%)
     - 11.43 (1.63%)
   * - VSS
     - (35.640, 99.360)
     - ``macro_clock4515``
     - 9.79 (1.40%)
     - 10.32 (1.47%)

The drop rose by 2.3% on VDD and 5.4% on VSS, against 4.4% in total power,
because the memories' analysis power is the same in both and the standard
cells' share of the load differs from place to place. The largest r12 drop is
54% of the limit, so no strap, via or cell move was made.

r09 to r11
~~~~~~~~~~

Run r11 is the layout of r09 with one change in the routed
ECO stage (commit 70e2720), which repairs the hold of every ``clk`` input as if
its minimum input delay were 12 ps earlier. The ECO added 158 hold buffers,
all BUFx2 but one BUFx4, and upsized 60 hold buffers of r09 from BUFx2 to
BUFx4. Of the new buffers, 128 delay the ``pkt_*`` and ``cfg_in_*`` inputs on
their way to the input registers and 30 delay scan shift paths inside the
block. Of the 158, 120 stand within 10 um of the west edge, beside the input
pins. No other cell moved and the grid is the same, so each r11 node is
compared with the r09 node at the same place.

The worst node of each rail is the same cell as in r09. The last two rows are
the nodes whose drop rose the most.

.. list-table::
   :header-rows: 1

   * - Rail
     - Node
     - Cell there
     - r09 (mV)
     - r11 (mV)
   * - VDD
     - (173.286, 100.170)
     - ``clkbuf_leaf_106_clk``, the meter lane 0 clock leaf described under
       r08 to r09
     - 11.17 (1.60%)
     - 11.17 (1.60%)
   * - VSS
     - (35.640, 99.360)
     - ``macro_clock4515``, the cell of the ``rclk`` pin of the lane 0 bank 1
       memory
     - 9.78 (1.40%)
     - 9.79 (1.40%)
   * - VDD
     - (6.237, 84.510)
     - the register ``u_config_request.skid_data[1][53]`` beside the leaf
       ``clkbuf_leaf_11_clk``, with 20 new hold buffers within 5 um
     - 6.06
     - 6.65
   * - VSS
     - (2.538, 56.160)
     - fillers at the west end of a row, beside the new hold buffers
       ``hold12374``, ``hold12379`` and ``hold12381`` on the same VSS rail
     - 2.88
     - 3.39

The new buffers draw 109.8 uW at TT over the whole virus run, at most 1.3 uW
each, and the 60 upsized buffers draw 73.4 uW against 46.0 uW in r09
(``power/instances.tsv`` of each run). The virus power rose from 122.19 to
122.33 mW. Every node whose drop rose by more than 0.2 mV lies within 9.4 um of
the west edge. The largest rise is about 0.6 mV on VDD and 0.5 mV on VSS, and
both nodes stay below a third of the limit. Elsewhere the drop moved by at most
0.25 mV either way. Sign-off setup slack fell from +27.7 to +24.9 ps, now on an
input path, and hold slack rose from +3.6 to +8.8 ps (r09 to r11).

The largest r11 drop is 53% of the limit, so no strap, via or cell move was
made for these points.

r08 to r09
~~~~~~~~~~

Two changes made r09 (``runs/r09_release.rst``) from r08, in the same outline
(now fixed in the settings, commit 4d8dad1) and with the same grid. The memory
clear now runs in the 128 cycles after the core reset's release (commit
258a8f1), an RTL change that gave a new netlist, placed and routed afresh. Each
memory clock cell now stands as a BUFx12f beside a leaf driver of the same
clock net, where r08 had a BUFx6f in the memory's channel (commit e8cc5a1).
Because the placement is new, each r09 worst node is compared with the worst
r08 node within 2 um of it, and each r08 worst node with the worst r09 node
within 2 um.

In r09 the worst node of each rail is again a clock cell, and both are under
the limit.

.. list-table::
   :header-rows: 1

   * - Rail
     - Node
     - Cell there
     - r08 (mV)
     - r09 (mV)
   * - VDD
     - (173.286, 100.170)
     - ``clkbuf_leaf_106_clk``, a BUFx12f SLVT register clock leaf at
       (172.800, 99.900) that clocks 48 meter lane 0 registers. Beside it
       stand ``macro_clock4554`` and ``macro_clock4555``, the BUFx12f SLVT
       cells of the ``rclk`` and ``wclk`` pins of
       ``g_meter[0].u_meter_lane/u_last.u_ram``.
     - 7.89 (worst within 2 um)
     - 11.17 (1.60%)
   * - VSS
     - (35.640, 99.360)
     - ``macro_clock4515``, the BUFx12f SLVT cell of the ``rclk`` pin of the
       lane 0 bank 1 memory. It stands with ``macro_clock4516`` (the same
       memory's ``wclk``), ``macro_clock4519`` and ``macro_clock4520`` (lane
       1 bank 1) and the leaf ``clkbuf_leaf_5__06116_`` in two rows that
       share the VSS rail at y = 99.360.
     - 4.71 (worst within 2 um)
     - 9.78 (1.40%)
   * - VDD
     - (176.742, 99.630)
     - r08's worst VDD node, ``clkbuf_leaf_118_clk`` in r08
     - 9.61
     - 9.23 (worst within 2 um)
   * - VSS
     - (182.196, 34.020)
     - r08's worst VSS node, the clock cells of
       ``g_meter[1].u_meter_lane/u_last.u_ram`` in r08. In r09 that memory's
       cells (``macro_clock4560`` and ``macro_clock4561``) stand at
       (180.198, 38.070) and (178.848, 31.320), and read 7.84 mV on VSS at
       worst.
     - 12.47
     - 4.59 (worst within 2 um)

Both new worst points lie where the moved memory clock cells now stand beside
a leaf driver. The 52 memory clock cells of r09 are BUFx12f cells that draw
26.4 to 32.0 uW each at TT, against 22.8 uW for each of the two BUFx6f cells
at r08's VSS spot. At the r09 VDD node the leaf and the two meter lane 0 cells
draw 92.6 uW within 1 um, where the r08 leaf alone drew 41.9 uW. At the r09
VSS node the four memory clock cells draw 116.4 uW and the leaf beside them
15.1 uW, against 45.6 uW for the two cells of r08's spot
(``power/instances.tsv`` of each run). The memory clear change gave a new
placement of every cell, so its share in the change of drop can't be told
apart from that of the clock cell move. Sign-off setup slack rose from +23.3
to +27.7 ps and hold slack fell from +7.2 to +3.6 ps (r08 to r09).

The largest r09 drop is 53% of the limit, so no strap, via or cell move was
made for these points.

r07 to r08
~~~~~~~~~~

In r08 the worst node of each rail is a clock cell, and both are under the
limit.

.. list-table::
   :header-rows: 1

   * - Rail
     - Node
     - Cell there
     - r07 (mV)
     - r08 (mV)
   * - VDD
     - (176.742, 99.630)
     - ``clkbuf_leaf_118_clk``, a BUFx24 SLVT register clock leaf at
       (175.932, 99.630) that clocks meter lane 0 registers. In r07 a BUFx8 RVT
       leaf (``clkbuf_leaf_156_clk``) stood at (176.040, 99.090).
     - 7.63 (worst within 2 um)
     - 9.61 (1.37%)
   * - VSS
     - (182.196, 34.020)
     - ``macro_clock4669`` and ``macro_clock4670`` (meter lane 1), the
       BUFx6f SLVT clock cells of the ``rclk`` and ``wclk`` pins of
       ``g_meter[1].u_meter_lane/u_last.u_ram``, in two rows that share the
       VSS rail at y = 34.020. In r07 one BUFx6f RVT (``macro_clock4647``)
       drove both pins from the upper place.
     - 11.02
     - 12.47 (1.78%)
   * - VDD
     - (182.196, 34.290)
     - the same memory clock cells
     - 10.13 (r07's worst VDD node)
     - 8.40 at ``macro_clock4670``

The clock tree of r08 (commit 50afce7, ``runs/r08_clock_tree.rst``) caused
both changes. It uses SLVT buffers and gives each memory clock pin a cell of
its own. The leaf at the VDD node now draws 41.9 uW at TT against 16.1 uW for
the RVT leaf of r07, and the two memory clock cells draw 22.8 uW each against
38.7 uW for the single cell of r07 (``power/instances.tsv`` of each run). The
two cells draw 45.6 uW from one VSS rail, where the drop rose by 1.45 mV, and
split it over two VDD rails, where it fell by 1.73 mV. The tree
raised setup slack from +14.3 to +23.3 ps and hold slack from +5.7 to +7.2 ps
(sign-off, r07 to r08).

The largest r08 drop is 59% of the limit, so no strap, via or cell move was
made for these points.

Lane rows
---------

A lane row is the part of a counter slice between the lane's two memories.
The slice is 10.368 um wide (the memory and its pin-side channel), and the row
runs from the top of the bank 0 memory to the bottom of the bank 1 memory,
579.8 um2 in all. The floorplan puts the counter lanes' read-modify-write
logic and the band's clock buffers into these rows. Clock buffers are the cells named
``clkbuf_*`` by the tree builder and ``*macro_clock*`` by the flow, counted
by placement origin. The registers keep their unit's name in the netlist, so
they show which unit fills a row.

The tables below are pasted from ``lanes.rst``, which ``make handoff-ir``
writes from the last whole sign-off run and ``build/flow/final.def``. They
hold the r11 layout. No cell moved from r09, and 21 of the 158 new hold
buffers stand in the rows, so every figure is within 0.02 mV of r09's.

.. Rows written by scripts/hotspots.py from r11 (layout of 70e2720)

.. list-table::
   :header-rows: 1

   * - Lane
     - Row x, y (um)
     - VDD worst at 1.25x, mV (%)
     - VDD worst node
     - VSS worst at 1.25x, mV (%)
     - VSS worst node
     - Clock buffers
     - Per 100 um2
     - Lane registers in the row
     - Most registers from
   * - 0
     - 39.6 to 50.0, 35.8 to 91.7
     - 8.00 (1.14)
     - ``macro_clock4518``
     - 7.30 (1.04)
     - ``FILLER_148_880``
     - 28
     - 4.83
     - 0 of 279
     - g_lane[2] 121, g_lane[3] 115, u_crossbar 69
   * - 1
     - 50.0 to 60.4, 35.8 to 91.7
     - 7.13 (1.02)
     - ``FILLER_140_1077``
     - 7.38 (1.05)
     - ``clkbuf_2_2__f__06115_``
     - 23
     - 3.97
     - 8 of 279
     - g_lane[2] 100, g_lane[4] 87, g_lane[3] 72
   * - 2
     - 60.4 to 70.7, 35.8 to 91.7
     - 7.34 (1.05)
     - ``macro_clock4523``
     - 8.26 (1.18)
     - ``macro_clock4521``
     - 28
     - 4.83
     - 30 of 279
     - g_lane[4] 97, g_lane[3] 67, g_lane[6] 66
   * - 3
     - 70.7 to 81.1, 35.8 to 91.7
     - 9.07 (1.30)
     - ``_37103_``
     - 6.57 (0.94)
     - ``_32377_``
     - 28
     - 4.83
     - 14 of 279
     - g_lane[8] 97, g_lane[7] 78, g_lane[4] 71
   * - 4
     - 81.1 to 91.5, 35.8 to 91.7
     - 8.54 (1.22)
     - ``_50554_``
     - 7.12 (1.02)
     - ``macro_clock4533``
     - 25
     - 4.31
     - 17 of 279
     - g_lane[9] 76, g_lane[7] 72, g_lane[5] 68
   * - 5
     - 91.5 to 101.8, 35.8 to 91.7
     - 8.43 (1.20)
     - ``macro_clock4538``
     - 7.49 (1.07)
     - ``clkbuf_leaf_8__06111_``
     - 20
     - 3.45
     - 14 of 279
     - g_lane[9] 97, g_lane[6] 86, g_meter[0] 81
   * - 6
     - 101.8 to 112.2, 35.8 to 91.7
     - 8.43 (1.20)
     - ``_34079_``
     - 7.42 (1.06)
     - ``clkbuf_leaf_48_clk``
     - 16
     - 2.76
     - 4 of 279
     - g_meter[0] 129, g_meter[1] 113, g_lane[7] 82
   * - 7
     - 112.2 to 122.6, 35.8 to 91.7
     - 8.23 (1.18)
     - ``clkbuf_leaf_55_clk``
     - 7.40 (1.06)
     - ``_51341_``
     - 15
     - 2.59
     - 0 of 279
     - g_meter[1] 136, g_meter[0] 134, g_lane[8] 80
   * - 8
     - 122.6 to 132.9, 35.8 to 91.7
     - 8.08 (1.15)
     - ``clkbuf_4_6__f_clk``
     - 7.66 (1.09)
     - ``_29234_``
     - 16
     - 2.76
     - 3 of 279
     - g_meter[0] 156, g_meter[1] 136, g_lane[9] 63
   * - 9
     - 132.9 to 143.3, 35.8 to 91.7
     - 7.72 (1.10)
     - ``clkbuf_2_1_0_clk``
     - 7.67 (1.10)
     - ``_51560_``
     - 8
     - 1.38
     - 21 of 279
     - g_meter[0] 143, g_meter[1] 134, u_config_request 36

.. list-table::
   :header-rows: 1

   * - Lane
     - Its registers, x from 5% to 95% (um)
     - VDD worst at its registers, mV (%)
     - VSS worst at its registers, mV (%)
   * - 0
     - 22.3 to 36.4
     - 7.10 (1.01)
     - 8.56 (1.22)
   * - 1
     - 35.0 to 47.0
     - 7.94 (1.13)
     - 9.21 (1.31)
   * - 2
     - 39.3 to 63.3
     - 7.23 (1.03)
     - 8.18 (1.17)
   * - 3
     - 40.4 to 70.6
     - 6.97 (1.00)
     - 6.07 (0.87)
   * - 4
     - 52.4 to 81.3
     - 7.81 (1.12)
     - 5.77 (0.82)
   * - 5
     - 42.9 to 91.4
     - 7.32 (1.05)
     - 6.48 (0.93)
   * - 6
     - 65.9 to 99.9
     - 7.50 (1.07)
     - 7.12 (1.02)
   * - 7
     - 68.0 to 109.2
     - 6.73 (0.96)
     - 6.17 (0.88)
   * - 8
     - 67.2 to 120.4
     - 6.41 (0.92)
     - 7.13 (1.02)
   * - 9
     - 74.0 to 134.8
     - 6.34 (0.91)
     - 6.82 (0.97)

Every lane row stays under 9.1 mV on VDD and 8.3 mV on VSS, less than half the
limit. In nine rows a clock buffer is the worst node on at least one rail. In
lane 3 both worst nodes are logic cells, and its VDD figure (9.07 mV at
``_37103_``, an AO331x1 near the row's north-east corner) is the third VDD hot
spot of the r11 map. A filler is the worst node on one rail in lanes 0 and 1.
A filler draws no current, so its figure is the rail's drop at that place.

The three rows with the most clock buffers (lanes 0, 2 and 3, 4.83 per
100 um2) hold the highest VDD drop (lane 3) and the highest VSS drop (lane 2),
but lane 0 at the same density reads 8.00 and 7.30 mV, and lane 9, with the
fewest (1.38 per 100 um2), reads 7.72 and 7.67 mV. The rows differ by at most
1.9 mV on VDD and 1.7 mV on VSS, so the drop there follows the grid more than
the local clock density.

Note that the rows do not hold their own lane's logic. The median of each
counter lane's registers stands 1.1 to 4.7 slices west of the center of its
own row, and the meter lanes' registers lead the rows of lanes 6 to 9. The
second table therefore gives the worst node among each lane's own registers,
wherever they stand. The two highest (lanes 1 and 0, both on VSS, 9.21 and
8.56 mV) are ``a_data[1][51]`` registers at y = 99.360 beside
``macro_clock4515``, the worst VSS node of the r11 map.

Rebuilding
----------

The final layout will change, so rebuild this page's last two sections from
the scripts rather than by hand:

1. Run ``make signoff`` (or at least its whole sign-off run), then
   ``make handoff-ir``. It writes the maps, the node tables and the scaling
   note into ``build/handoff/ir``, with ``lanes.csv`` and ``lanes.rst``.
2. Replace the two lane tables above with those of ``lanes.rst``, and update
   the sentences below them.
3. Read the worst node of each rail from ``scaling.txt``. To see the drop at a
   cell or place of an earlier hot spot, probe the same solve, for example::

      python3 scripts/hotspots.py build/signoff/hogfish_cmr \
        --at 'g_meter[1].u_meter_lane/macro_clock456?' --near 182.196,34.02

   ``--at`` takes an instance name with ``*`` and ``?`` as wildcards, and
   ``--near`` a place with a radius (``--radius``, 5 um by default). Every
   figure is scaled by ``--scale`` (1.25 by default).

Releases 1.4 and 2.1
--------------------

The records above are of releases 1.0 to 2.0. Releases 1.4 and 2.1 are new
layouts on the same grid and bumps. In the record run r29 (``make ir-map``,
1.25 times the sign-off solve) no node came near the limit:

.. list-table::
   :header-rows: 1

   * - Release
     - Rail
     - Worst at 1.25 times
     - Place
   * - 1.4, 709 ps (129.2 mW)
     - VDD
     - 10.112 mV (1.445%)
     - (102.006, 86.130), ``macro_clock4930``
   * - 1.4
     - VSS
     - 9.990 mV (1.427%)
     - (110.862, 86.940), ``macro_clock4934``
   * - 2.1, 666 ps (138.0 mW)
     - VDD
     - 11.495 mV (1.642%)
     - (184.302, 36.450), ``g_meter[1].u_meter_lane/macro_clock6544``
   * - 2.1
     - VSS
     - 9.739 mV (1.391%)
     - (2.646, 89.640), ``clkbuf_leaf_108_clk``

``make handoff RELEASE=1.4`` or ``RELEASE=2.1`` writes each grade's maps and
its drop by counter lane row into ``build/handoff_1410/ir/`` or
``build/handoff_1500/ir/``.

Notes
-----

* The sign-off power check averages the virus run over the whole run
  (1,390.3 ns in r11), so the solve is at 122.33 mW. Over the traffic window
  that the power ratio uses, the same run draws 127.71 mW at TT, 4.4% more
  (``make power-ratio``, r11). The 1.25 times figures here stand for
  152.91 mW, not for 1.25 times the window's power. Scaled by the ratio of the
  two totals, r11's worst nodes would read 11.66 mV on VDD and 10.22 mV on
  VSS, which assumes the window's current pattern matches the whole run's and
  was not solved.
* ``runs/r05_signoff.rst`` gives run 3 the IR figures of run 2 (6.01% and
  5.50% at 301.8 mW). Run 3's report excerpt, ``r06_whole_run.txt``, reads
  5.99% and 5.48% at 301.75 mW, and run 1's, ``r04_whole_run.txt``, 5.99% and
  5.48% at 301.43 mW. The r05 re-solves were built on run 1's placement, not
  run 3's.
* No solve of ce5a65f's own routed layout was kept, so r05's final worst
  nodes (``hold5585`` at 7.05 mV and ``macro_clock4881`` at 9.07 mV at the
  virus power) can't be probed. The "r05 after the pass" solve of d0281d4
  stands in for them.
* Memory power and timing are estimates, because the memory views are typical
  only and their power is the specification's figure.
