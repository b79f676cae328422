r07: make signoff from a clean clone, the freeze run
====================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran on a fresh clone of
commit 0c12169 with an empty build folder: synthesis, the flow to GDS with the
routed ECO stage, every own check, the whole sign-off command in both modes,
then the IR map and the power ratio. It took 1,751 s (29 minutes) on eight
threads. Its lines are in ``runs/signoff/make_signoff_r07.txt`` and the
sign-off figures in ``runs/signoff.csv``.

.. image:: r07_route.png

Verdict: ``make signoff: FAIL: check-clock``. The sign-off command gave
``SIGNOFF PASS hogfish_cmr: 29 passed`` (not applicable: frozen, antenna,
levels, faults, record). Every other own check passed.

.. list-table::
   :header-rows: 1

   * - Class
     - Check
     - Result
   * - sign-off
     - lock, design, bench, coverage, mutants, gatesim, equiv, rtl, crossings,
       size, structure, placement, macros, grid, routing, drc, lvs, corners,
       parasitics, slack, clocks, electrical, sdc, constrained, exceptions,
       power, ir, rebuilt, goals
     - pass: setup +14.3 ps, hold +5.7 ps over both modes and all corners;
       IR 1.16% VDD, 1.26% VSS at 120.0 mW; coverage 99.7% and 99.4%;
       mutants 26 of 30 and 18 of 20; 0 router and DRC violations
   * - outline
     - ``check-floorplan``
     - pass: 1.600 aspect, 62.36% starting utilization
   * - threshold mix
     - ``check-vt``
     - pass: 5.5% SLVT
   * - constraints and route
     - ``check-logs``, ``check-route``
     - pass: no constraint matches nothing; 0 router violations, no
       unrouted net, no loose supply pin, no unconstrained endpoint
   * - scan
     - ``check-scan``
     - pass: 16 of 16 chains
   * - clock
     - ``check-clock``
     - **fail**: at SS, skew 36.0 ps over the registers, 59.8 ps over the
       memory pins and 75.1 ps over all sinks (limit 30 ps), memories
       +42.1 ps from the registers (limit 15 ps), latest 380.9 ps (limit
       300 ps); at FF, memories +18.2 ps and all sinks 43.5 ps
   * - four-state
     - ``four-state``
     - pass: no control output unknown after reset
   * - equivalence
     - ``equivalence``
     - pass: routed netlist equal to the RTL
   * - IR map
     - ``ir-map``
     - pass: 1.45% VDD, 1.57% VSS at 1.25 times the virus power
   * - power ratio
     - ``power-ratio``
     - pass: 54.95 mW against 41.85 mW of standard-cell power, 1.313

Against r05 the virus run now draws 120.0 mW over its whole run (105.6 mW
before, with the old virus run), so the sign-off IR figure rose from 1.01%
to 1.16% on VDD; on VSS it went from 1.30% to 1.26%. The hottest points
at 1.25 times that power sit at the memory clock cells of meter lane 1
(``macro_clock4647``, 10.1 mV on VDD, 11.0 mV on VSS) and at a hold cell of
the west band; the maps:

.. image:: r07_ir_VDD_1.25x.png

.. image:: r07_ir_VSS_1.25x.png

The flow's own figures repeat run C of r06 exactly (SS setup +5.5 ps, FF hold
+5.0 ps in both modes; 2,445 hold cells, 209 of them at memory pins and 307
in the channels; 48 delay cells before the chain heads; 59,494 standard
cells). The sign-off command's extraction reads 8.8 ps more setup slack than
the flow's.

Not run here: ``make model`` and the unit tests, which run in CI and outside
``make signoff``. The clock miss stands in signoff/pending.
