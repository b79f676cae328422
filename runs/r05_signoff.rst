r05: whole sign-off runs on the routed layout, and the IR hot spots
===================================================================

Four whole runs of the sign-off command (about ten minutes each, on the
layout that ``make LANES=10 timing`` built at the commit named) took the block
from eleven failing checks to none. Excerpts of the reports are in
``runs/signoff/``; the figures of the last run are in ``runs/signoff.csv``.

.. image:: r05_route.png

.. list-table::
   :header-rows: 1

   * - Run
     - Layout from
     - What failed
     - Fix that followed
   * - 1 (``r04_whole_run.txt``)
     - bd63dfb
     - reset crossing (the synchronizer's first stage also released the
       ready register); 18 scan-enable pins over the 320 ps slew limit; 8
       ports wired straight into gates; 16 scan ports without a delay and two
       false paths matching nothing; IR 5.99% / 5.48%
     - ready register without reset (2207bf6); scan port budgets (1001e2b);
       port buffers and repair of the case-held scan enable (05b52b4)
   * - 2 (``r05_whole_run.txt``)
     - 05b52b4
     - 3 ports still bare (repair had removed buffers); scan_out budgets in
       ``func`` not in the configuration; scan path into the time base
       unbounded; IR 6.01% / 5.50%
     - port buffers again after the tree, kept from repair; scan paths
       bounded per clock; setup repaired after hold (1eefa2a)
   * - 3 (``r06_whole_run.txt``)
     - 1eefa2a (grid of e29bd7a)
     - IR only: 6.01% on VDD, 5.50% on VSS at 301.8 mW
     - grid (ce5a65f) and the memories' specified power (8d05df7)
   * - 4
     - ce5a65f
     - nothing but the stale IR row of the pending list
     - row removed (0d7ca1e)
   * - 5 (``r05_final_run.txt``)
     - ce5a65f
     - nothing: ``SIGNOFF PASS hogfish_cmr: 29 passed``
     - figures recorded in ``runs/signoff.csv``

Run 3 passed every other check: setup +8.7 ps and hold +4.0 ps over both
modes and corners with extracted parasitics, equivalence and the RTL
comparison of the routed netlist, gate-level simulation of all runs from
random starts, coverage of 98.8% of lines and 94.4% of branches, 26 of 30
mutants (18 of 20 in control logic), crossings, routing with no violation,
DRC and LVS as far as the kit's decks go, and the clock tree (skew 28 ps,
latency 340 ps, clock-pin slew 39 ps).

IR hot spots
------------

The drop was taken apart by layer at the worst VDD node of run 3 by solving
the same grid again in OpenROAD, which reproduced the 41.9 mV.

.. list-table::
   :header-rows: 1

   * - Hot spot
     - Before
     - After
     - What cleared it
   * - VDD, meter lane 0 state memory (197.6, 108.6)
     - 41.9 mV
     - under 7.05 mV
     - feed points over the whole pad (-7.9 mV), M5 straps at 1.08 um over
       the memories (-7.1 mV), M6 and M7 straps at 2.7 um, specified memory
       power
   * - VSS, lane 8 bank 0 memory (128.8, 18.7)
     - 38.3 mV
     - under 9.07 mV
     - the same changes
   * - VDD, meter lane 0 channel, ``hold5585`` (192.6, 123.4)
     - below the first hot spot
     - 7.05 mV (1.01%), worst VDD point now
     - M8 and M9 spreading from the nearest VDD bump
   * - VSS, ``macro_clock4881`` near the north edge (40.7, 123.7)
     - below the first hot spot
     - 9.07 mV (1.30%), worst VSS point now
     - M8 and M9 spreading

Of the 41.9 mV, 32 mV were lost in M9 and M8 and about 10 mV between M7 and
the memory pins (M6 2.7, M5 5.4, M4 pins 1.7 mV): each memory was fed by one
M5 strap a rail through 44 single cuts, 2.7 to 3 mA a via. With the grid
change alone, and the memories still at the kit views' internal power
(301 mW in all), the same solve gave 19.5 mV on VDD (2.79%) and 16.2 mV on
VSS (2.32%); that figure is from the re-solve, not from a sign-off run.

Most of the 301 mW was the kit memory views' internal power, a placeholder of
about 7.6 mW a memory that sign-off adds to the specification's analysis
figure (2.5 mW a 1R1W memory, 1.5 mW a single-port one). The sign-off
configuration now reads run-time copies of those views without their
internal power, so each memory draws exactly the specified figure. The virus
run then reads 105.9 mW (69.8 mW in the memories), against the plan's
estimate of 96 mW, and static IR is 1.01% on VDD and 1.30% on VSS against
the 2.4% limit. Timing after the grid change: SS setup +27.3 ps, hold +0.8 ps
(sign-off's figures over all modes and corners).

Not checked: the project's own IR map at 1.25 times the virus power, and the
virus against workload power ratio (both in signoff/pending). Figures that
rest on the memories' power and timing are estimates, because their views are
typical only and their power is the specification's figure.

After the pass
--------------

The project's threshold check on the routed netlist of ce5a65f, which
sign-off does not make, found 25.3% SLVT cells against the 25% limit:
placement had left 14.1%, and the repairs after the tree and at global route
swapped thresholds freely. Those repairs now may use LVT but not SLVT, and
keep 10% of the slew limit in hand. ``make signoff`` on that flow
(``runs/signoff/make_signoff_last.txt``, figures now in
``runs/signoff.csv``) gives 4.9% SLVT, SS setup +6.1 ps and FF hold +1.6 ps
in both modes, 0 router violations and the shift check 16 of 16, and sign-off
passes 28 checks but fails electrical: two pins at 320.4 ps against the
320 ps slew limit, a port buffer that repair may not size and its load. That
miss stands in signoff/pending.
