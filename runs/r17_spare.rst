r17: release 1.2, the first spare layout
========================================

Release 1.2 adds spare cell clusters to the routed release 1.1 layout
(doc/plan.rst, Spare cells). This record covers the first spare run, made in
the working tree on the files of commit ``b4ea178``, and its first sign-off
run. The release 1.0 and 1.1 layouts under it were byte for byte those of run
r16.

Plan
----

``make spare-plan`` read the release 1.1 DEF (59,029 standard cells, 665 of
them in the 28 pin-side channels) and gave 77 clusters from the greedy cover.
Packed into free sites, they left one cell 15.59 um from the nearest centre,
because in the sparse corners of the west band a cluster's flops stand apart
from its gates, beside a free-running leaf, and pull the centre with them.
The first try failed sooner: with targets admitted only where a leaf lay
within 7 um, no target could reach the scan head delay cells at the south
edge, 34 um from the nearest leaf::

   spare_plan: FAIL: no admitted target reaches the cells near (21.9, 2.4) um

Admitting every target with room and placing only the flops by the leaf
distance, then covering the cells left out at a shorter reach, gave 79
clusters, 1,343 cells, which the configuration took as its goal before this
sign-off run.

Stage
-----

The first stage run stopped at once on the orientation names: the plan
writes DEF's ``N`` and ``FS`` and the database uses ``R0`` and ``MX``, which
the stage now maps. The second run placed and routed the spares in 1 min
37 s on 8 threads::

   spare: 1343 spare cells placed on 5988 fillers
   spare: 2528 inputs tied on 158 tie nets
   spare: spare flops on 64 leaves, at most 8 a leaf, 9.0 um at the farthest
   spare: edits routed: overflow 0.0 edges 0 violations 0
   spare: no start cell moved or changed
   spare_2_route: 0 unconstrained endpoints

Sign-off
--------

``signoff run signoff/hogfish_cmr_spare.toml`` passed 31 checks in 18 min
15 s and failed only ``record``, since ``runs/signoff.csv`` had no row for the
new configuration yet (``signoff/spare_r17.txt``). The frozen check found no
change outside ``spare_*``, with no fill named::

   PASS  frozen       8 of 8 items passed
         note: clock_tree: frozen.except allows 158 changes
         note: netlist: frozen.except allows 1343 changes
   PASS  goals        7 of 7 items passed

The equivalence and RTL checks accepted the spares (``equiv`` 6 of 6,
``rtl`` 6 of 6), and so did the structure check, so nothing went to
``signoff/pending``. The own equivalence proof of the netlist with the patched
RTL (``make equivalence-spare``) gave EQUIVALENT in 13 s, with 9,414 state
elements of the RTL against 9,572 of the netlist, the difference being the
158 spare flops.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (record, r14)
     - Release 1.2 (r17)
   * - setup / hold slack, worst mode and corner
     - +9.0 / +9.2 ps
     - +9.4 / +9.1 ps
   * - cells added, moved, resized
     - 645, 0, 0 (against 1.0)
     - 1,343, 0, 0 (against 1.1)
   * - nets rerouted
     - 1,827
     - 458
   * - IR drop VDD / VSS at the virus power
     - 1.31 / 1.18%
     - 1.39 / 1.18%
   * - analysis power
     - 128.8 mW
     - 129.1 mW
   * - standard cell area
     - 8,555.4 um2
     - 8,719.0 um2
   * - wire length
     - 492,834 um
     - 494,398 um
   * - worst clock pin slew at TT
     - not read for this record
     - 42.1 ps at ``spare_24_flop_1/CLK`` (limit 60)
   * - own spare check: reach to cells / open ends, flop to leaf
     - no spares
     - 14.45 / 14.30 um, 8.99 um
   * - own clock check, ``func`` at SS: skew, memory offset, latest
     - 26.3 ps
     - 26.3 ps, +8.7 ps, 228.8 ps

The worst VDD drop moved to ``clkbuf_leaf_106_clk``, a leaf that took spare
flops. The worst clock pin slew of the layout is now a spare flop's, at the
end of a stub of up to 9 um from its leaf.

Hand-off views
--------------

The views of releases 1.1 and 1.2 were built in the working tree (the Liberty
and LEF targets of ``make handoff``, 4 threads) and compared. The LEF abstract
is byte for byte release 1.1's. The port paths of the views, compared path by
path with a short one-off script over both hand-offs'
``reports/*_paths.json`` (not kept), changed slack by at most 18.9 ps, at
``cfg_out_data[60]`` in ``func`` at TT. Its data path is unchanged (144.8 ps);
its leaf ``clkbuf_leaf_43_clk`` took spare flops, its load went from 36.9 to
46.0 fF and its slew from 30.7 to 36.8 ps, so the register's clock came 5.0 ps
later, and the view's port delays now refer to another register at the mean
arrival.

.. list-table::
   :header-rows: 1

   * - Mode
     - SS
     - TT
     - FF
   * - ``func``
     - 15.1 ps
     - 18.9 ps
     - 9.5 ps
   * - ``shift``
     - 15.5 ps
     - 8.0 ps
     - 6.0 ps
   * - ``capture``
     - 15.5 ps
     - 8.0 ps
     - 6.0 ps

Not run on this layout
----------------------

The power ratio, the IR map at 1.25 times the virus power, the four-state
start, the gating bench and the whole hand-off with its checks were left to the release runs
that follow.
