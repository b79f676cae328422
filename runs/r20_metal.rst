r20: release 1.3, the first metal-only layout
=============================================

Release 1.3 sets the block's revision to 2 with the spare cells of release
1.2, in the signal metals alone (doc/plan.rst, Revision 2 as a metal-only
change). This record covers the reason run on release 1.2, the first metal
stage and its first sign-off run, made in the working tree on the files of
commit ``c67c887``. The release 1.0, 1.1 and 1.2 layouts under it were
rebuilt twice in this run's build folder from the same files, and their
routed DEFs were byte for byte the same both times.

The reason, on release 1.2
--------------------------

``tests/eco2_reason.sh`` runs ``reset_tap`` and ``config`` of the release 1.3
bench on the release 1.2 design. Both new checks failed with their own
messages, on the RTL (Verilator) and on the routed netlist
``build/spare/flow/final.v`` (the simulator, from a zero start)::

   ERROR cycle 1512 (1073333334): IDCODE after the port reset read 10c3a001, expected 20c3a001 (version 1, expected 2)
   ERROR cycle 3431 (2433333334): IDCODE after tap_trst_n in mid traffic read 10c3a001, expected 20c3a001 (version 1, expected 2)
   ERROR cycle 1014 (719571500): status of lane 0 answered 7480000000a00000 last 1, expected result 000002a00000
   ERROR cycle 1014 (719571500): status result revision [27:24] read 0, expected 2

These are the netlist's lines; the RTL gave the same messages at other
cycles. Every other error of both runs was a status answer that differed in
bits [27:24] alone. The whole release 1.3 bench passed on the patched copy
(16 runs), and the sign-off bench check passed on its RTL and routed netlist
(below).

Choosing the spares
-------------------

The terms were found by their truth tables over the registers of the routed
release 1.2 netlist, with a short one-off script (not kept): the status load
(``state`` is ``EXECUTE`` and ``opcode`` is 7) on ``_20734_`` and its buffered
copy ``net11272``, Capture-DR with ``IDCODE`` selected on ``_26540_`` and its
complement on ``_26541_``. No net carries the inverted status load. The
nearest clusters are 33, 6.6 um from ``result_q[25]``, and 14, 1.6 and 3.3 um
from ``data_shift[28]`` and ``data_shift[29]``. The status load is made 85 um
away, near the parser's state decode, so its net is extended to cluster 33.

The first trial put a NOR2 and an inverter of cluster 33 after
``eco1_dp_348``, the AO22 that drove ``result_q[25]``. The stage's own timing
read the register's setup slack at SS as 0.8 ps, against 54.8 ps before::

   eco1_dp_348/Y (AO22x1_ASAP7_75t_L)        42.8   822.4 v
   spare_33_nor2_0/Y (NOR2x1_ASAP7_75t_R)    26.7   849.6 ^
   spare_33_inv_0/Y (INVx1_ASAP7_75t_R)      28.2   878.0 v
   slack (MET)                                        0.8

The table now takes the AO22's four inputs into the cluster's AOI22, inverts
the status load with ``inv_0`` and joins both in ``nand2_0``, so that one
NAND2 takes the place of the AO22's output stage. ``eco1_dp_348`` keeps its
place and inputs and drives nothing. The 23 rows of ``eco/eco2/edits.tsv``:

.. list-table::
   :header-rows: 1

   * - Register
     - Spares
     - Nets taken
     - Ties left
   * - ``result_q[25]``
     - ``spare_33_aoi22_0``, ``inv_0``, ``nand2_0``
     - ``net11225``, ``eco1_dp_net_190``, ``net11146``, ``_21291_``,
       ``net11272``
     - ``spare_33_low`` (6 inputs)
   * - ``data_shift[29]``
     - ``spare_14_nor2_1``, ``inv_0``
     - ``_26588_``, ``_26540_``
     - ``spare_14_high`` (2), ``spare_14_low`` (1)
   * - ``data_shift[28]``
     - ``spare_14_nand2_3``, ``inv_1``
     - ``_26585_``, ``_26541_``
     - ``spare_14_low`` (3)

Stage
-----

``make eco2`` checked the base (``check_masks: PASS``, DEF and 43 layers
equal to ``eco/eco2/base_digests.tsv``), made the edits and routed them
(the detailed route took 1.6 s; the stage 14 s from the base check to its
last report, on 8 threads)::

   metal: 23 pin edits in eco/eco2/edits.tsv
   metal: 7 new nets, 7 spares used
   metal: edits routed: overflow 0.0 edges 0 violations 0 setup 3.64605712890625 hold 9.276641845703125 tns 0.0
   metal: no cell added, removed, moved or changed
   metal_1_route: 0 router violations
   metal_1_route: 0 unconstrained endpoints

The digests in ``eco/eco2/base_digests.tsv`` were written from this run's
rebuild of release 1.2, which the release 1.2 record is judged against in a
plain ``make signoff``; the layout of run r19 was not kept.

.. list-table:: Slack before and after, the stage's own timing (ps)
   :header-rows: 1

   * - Endpoint or mode
     - Corner
     - Setup 1.2
     - Setup 1.3
     - Hold 1.2
     - Hold 1.3
   * - ``result_q[25]/D``
     - SS
     - 54.8
     - 16.1
     - 164.5
     - 184.9
   * - ``result_q[25]/D``
     - FF
     - 356.2
     - 340.2
     - 75.8
     - 84.9
   * - ``data_shift[29]/D``
     - SS
     - 501.5
     - 460.9
     - 94.0
     - 125.3
   * - ``data_shift[28]/D``
     - SS
     - 511.1
     - 456.5
     - 86.1
     - 126.6
   * - ``func`` worst (``make timing``)
     - SS / FF
     - 9.8 / 122.7
     - 9.8 / 122.7
     - 20.2 / 9.3
     - 20.2 / 9.3
   * - ``shift`` worst
     - SS / FF
     - 2,336.5 / 2,662.6
     - 2,336.5 / 2,662.6
     - 20.2 / 9.3
     - 20.2 / 9.3
   * - ``capture`` worst
     - SS / FF
     - 511.0 / 745.5
     - 511.0 / 745.5
     - 20.2 / 9.3
     - 20.2 / 9.3

Masks
-----

``make check-masks`` found 13 layers changed and 30 unchanged, and passed::

   check_masks: CHANGED 19/0 (M1 drawing): differs
   ...
   check_masks: CHANGED 70/0 (M7 drawing): differs
   check_masks: 13 layers changed, 30 unchanged
   check_masks: PASS: only layers of M1..M7,V1..V6 changed

The masks that change from release 1.2 to 1.3 are M1 to M7 and V1 to V6. The
well, fin, gate, active, V0, threshold, M8, M9, V7, V8 and boundary layers are
unchanged. The check failed, as it must, on the release 1.1 GDS (16 layers
outside the signal metals), and the base check on a release 1.2 DEF with
``_29117_`` one site away.

Sign-off
--------

``make signoff-release RELEASE=1.3`` ran every own check and then
``signoff run signoff/hogfish_cmr_eco2.toml``, which passed 31 checks and
failed only ``record``, since ``runs/signoff.csv`` had no row for the new
configuration (``signoff/eco2_r20.txt``). The frozen check passed with no
exception, and every goal was met::

   PASS  frozen       10 of 10 items passed
   PASS  goals        7 of 7 items passed
   figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 20

The sign-off equivalence and RTL checks passed (6 of 6 each), and the own
proof of the routed netlist with the release 1.3 RTL (``make
equivalence-eco2``) passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (record, r18)
     - Release 1.3 (r20)
   * - setup / hold slack, worst mode and corner
     - +9.4 / +9.1 ps
     - +9.5 / +9.1 ps
   * - cells added, removed, moved, resized
     - 1,343, 0, 0, 0 (against 1.1)
     - 0, 0, 0, 0 (against 1.2)
   * - nets rerouted
     - 458
     - 20
   * - IR drop VDD / VSS at the virus power, at 1.25 times
     - 1.39 / 1.18%, 1.74 / 1.48% (r19)
     - 1.39 / 1.18%, 1.74 / 1.48%
   * - analysis power
     - 129.1 mW
     - 129.1 mW
   * - wire length
     - 494,398 um
     - 494,533 um
   * - own clock check, ``func`` at SS: skew, memory offset, latest
     - 26.3 ps, +8.7 ps, 228.8 ps
     - 26.3 ps, +8.7 ps, 228.8 ps
   * - worst clock pin slew
     - 42.1 ps
     - 42.1 ps
   * - own spare check: reach to cells, clusters
     - 14.45 um, 79
     - 14.45 um, 79 (7 cells used in clusters 14 and 33)
   * - virus against workload cell power, TT / FF
     - 1.337 / 1.341
     - 1.337 / 1.341 (58.495 against 43.739 mW at TT)
   * - mutants, lines, branches
     - 26 of 30, 99.7%, 99.4%
     - 26 of 30, 99.7%, 99.4%

Every own check of release 1.2 passed on the 1.3 layout: the floorplan, the
threshold mix (SLVT 7.4%), the stage logs, the route check, the shift
simulation through all 16 chains, the clock check, the lane clock gating
bench of the 1.3 copy, the four-state run, the spare check with the table of
edits and its two failures (a cluster removed, a row taken out), the IR
map at 1.25 times and the power ratio. The whole ``make signoff-release
RELEASE=1.3`` took 54 min 39 s, beside other runs, and ended ``FAIL:
signoff`` on the record alone.

Hand-off views
--------------

The LEF abstract and the nine Liberty views of releases 1.2 and 1.3 were
built in the working tree and compared (``check_handoff.py compare``). The
abstract is byte for byte release 1.2's, both releases have the same 319 pins
and arcs, and the largest change of any arc's table is 0.21 ps
(``cfg_in_valid`` setup at SS). With the reconvergence credit taken out, the
port slack moved by at most 0.3 ps (1.0 ps in the shift and capture views,
which report four significant digits). The credit itself moved by up to
15.0 ps at ``scan_out[15]`` in ``shift`` at SS, because at SS and TT the
budgets' reference register, chosen at the mean clock arrival, is another
one at 1.3.

Not run on this layout
----------------------

The hand-off SDC, SPEF and IR and activity views of release 1.3 were not
built in this run. The clock slew and power ratio figures of release 1.2
come from runs r17 to r19.
