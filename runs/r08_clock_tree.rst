r08: clock tree of SLVT buffers, and make signoff with every check passing
==========================================================================

The own clock check failed in r07: over all register and memory clock pins
the skew at SS was 75.1 ps against 30 ps, the memories arrived 42.1 ps after
the registers on average (limit 15 ps) and the latest pin 380.9 ps after the
edge (limit 300 ps). One BUFx6f drove both 25 fF clock pins of a 1R1W memory,
and the RVT tree took over 300 ps to reach the registers.

Each trial below ran from the stitched placement of r07 through the ECO stage
and the GDS, then ``make check-clock``; slack is the flow's extracted timing
in ``func``.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Skew, all sinks, SS (ps)
     - Memories after registers, SS (ps)
     - Latest, SS (ps)
     - SS setup (ps)
     - FF hold (ps)
   * - r07
     - RVT tree, one clock cell a memory
     - 75.1
     - +42.1
     - 380.9
     - +5.5
     - +5.0
   * - G
     - one clock cell a memory clock pin
     - 48.6
     - +18.1
     - 356.1
     - +11.6
     - +7.7
   * - H
     - G, tree of LVT buffers
     - 49.0
     - +15.6
     - 262.3
     - +16.4
     - +9.0
   * - I
     - G, tree of SLVT buffers
     - 38.1
     - +12.9
     - 238.7
     - +11.5
     - +8.6
   * - J
     - I, tree built to 12 ps
     - 28.9
     - +13.6
     - 238.3
     - +22.1
     - +8.1

In trial I the builder reported 20.7 ps of skew and expected routing to add
18.4 ps, which it did; a build target of 20 ps gave the same tree, since the
builder had already stopped at 20.7 ps. With 12 ps it built 6.1 ps, and the
routed tree ended at 28.9 ps. The faster tree also halved hold repair (1,349
cells against 2,445; 112 at memory pins against 209). The flow keeps J
(commit 50afce7). Its SLVT share is 5.3% of the routed cells.

make signoff
------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a fresh clone of
50afce7 (lines in ``runs/signoff/make_signoff_r08.txt``, sign-off figures in
``runs/signoff.csv``):

.. image:: r08_route.png

.. list-table::
   :header-rows: 1

   * - Check
     - r07 (0c12169)
     - r08 (50afce7)
   * - sign-off command
     - PASS, 29 checks
     - PASS, 29 checks
   * - setup, hold (sign-off, all modes and corners)
     - +14.3 ps, +5.7 ps
     - +23.3 ps, +7.2 ps
   * - static IR, VDD and VSS (sign-off, virus)
     - 1.16%, 1.26% at 120.0 mW
     - 1.10%, 1.42% at 122.3 mW
   * - own IR map at 1.25 times, VDD and VSS
     - 1.45%, 1.57%
     - 1.37%, 1.78%
   * - clock check
     - FAIL (75.1 ps, +42.1 ps, 380.9 ps)
     - PASS (28.9 ps, +13.6 ps, 238.3 ps at SS; 18.2 ps, +4.5 ps, 143.2 ps
       at FF; the same in ``shift``)
   * - power ratio
     - 1.313
     - 1.301 (57.45 mW against 44.15 mW)
   * - scan, four-state, equivalence, outline, thresholds, logs, route
     - pass
     - pass
   * - make signoff
     - FAIL: check-clock
     - every check passed, 1,751 s

The hottest points at 1.25 times the virus power are a register leaf of the
clock tree on VDD (``clkbuf_leaf_118_clk``, 9.6 mV) and the clock cell of a
meter lane 1 memory on VSS (``macro_clock4669``, 12.5 mV), both far under the
21 mV limit:

.. image:: r08_ir_VDD_1.25x.png

.. image:: r08_ir_VSS_1.25x.png

The power ratio passes by 0.1%: the SLVT tree raised the workload's
standard-cell power more (41.85 to 44.15 mW) than the virus's (54.95 to
57.45 mW). It is measured at the typical corner without glitch power, so a
later layout can tip it; it is the thinnest margin of the block.

Not run here: ``make model`` and the unit tests, which run in CI.
