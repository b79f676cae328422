r12: memory test failure path, capture mode, IR at the traffic power, release 1.0
=================================================================================

Run r11 left the mutant bar open at 25 of 30. One survivor, mutant 28
(``bus_clear`` of meter lane 0's rates memory wrapper held low, so that the
memory's failure flag could never clear once set), survived because no run
ever saw a memory test fail: with fault-free memory models every flag stayed
at 0. Two more gaps stood beside it. The scan capture cycle (``scan_mode``
high, ``scan_en`` low) had no mode in the constraints, and the sign-off power
and IR checks averaged the whole virus run, reset and the memory clear
included, so the drop was judged at 122.33 mW where the virus draws 127.71 mW
over its traffic.

Fixes
-----

- The memory simulation models take up to eight stuck-at faults by plusarg
  (``+mem_faultN=TARGET,ROW,BIT,VALUE,FROM_NS,TO_NS``), each on the memories
  whose instance path holds TARGET, or all of them, while its window is open
  (commit ``a366ed1``). The ``mbist`` run tests a fault in counter memory 13,
  one in a meter memory of each kind (22, 24, 21 and 27, over both meter
  lanes), all 28 at once, and then a clean test, and derives each expected
  flag from the specification's numbering. The run read ``MBIST_STATUS``
  ``00008003``, ``01000003``, ``04000003``, ``00800003``, ``20000003``,
  ``3fffffff`` and then ``00000001``. Two bad inputs that it fails on stand as
  ``[[fault]]`` entries (``tests/faults/flag_never_clears.patch``,
  ``window_never_closes.patch``).
- ``constraints/capture.sdc`` times capture with ``clk`` at 5 ns and the shift
  port budgets, and the sign-off configuration has a third mode, ``capture``.
  The routed ECO adds capture as a second mode and repairs it where it misses
  (commit ``cc4e352``).
- ``[power]`` counts the virus run from ``traffic_start_ns`` to
  ``traffic_end_ns`` (commit ``2d5f826``), and the IR map at 1.25 times reads
  that solve.

Before and after
----------------

The layout did not change: the ECO's capture pass found nothing to repair,
and the routed DEF of r12 is byte for byte that of r11. The "before" figures
of capture come from the sign-off timing checks with the new capture mode on
the r11 layout, and those of IR from a power and IR run with the traffic
window on the r11 layout, both before the memory-fault commit.

.. list-table::
   :header-rows: 1

   * - Figure
     - r11
     - r12
   * - Mutants caught, all and control
     - 25 of 30, 18 of 20
     - 26 of 30, 18 of 20
   * - Capture setup, SS (ps)
     - not timed (+554.0 on the r11 layout once timed)
     - +554.0, ``rst_n`` to ``cfg_in_ready``
   * - Capture setup to a register, SS (ps)
     - not timed (+2,235.7)
     - +2,235.7, ``rst_n`` to the lane 0 bank 1 memory's ``wdata_in[1]``
   * - Capture hold, FF (ps)
     - not timed (+8.8)
     - +8.8, meter lane 1 ``u_state.bus_active`` to ``m6_time[3]`` (scan input)
   * - Capture removal, FF (ps)
     - not timed (+18.9)
     - +18.9, ``rst_n`` to ``u_core_reset.stage1``
   * - Virus power judged, TT (mW)
     - 122.33 (whole run)
     - 127.71 (194.9 to 1,196.0 ns)
   * - IR at the virus power, VDD and VSS
     - 1.28%, 1.12%
     - 1.31%, 1.18%
   * - IR at 1.25 times, VDD and VSS (own map)
     - 1.60%, 1.40%
     - 1.63%, 1.47%
   * - Setup and hold, worst over all modes and corners (ps)
     - +24.9, +8.8
     - +24.9, +8.8

Sign-off's capture figures were the same on the r11 layout and on r12. The
flow reads capture at +511.8 ps setup (SS) and +8.9 ps hold (FF), and
``rst_n`` removal at +20.8 ps::

   eco: capture before its repair, capture_ss setup WNS 512.9 ps, hold WNS 20.4 ps
   eco: capture before its repair, capture_ff setup WNS 746.6 ps, hold WNS 8.9 ps

make signoff, release bars and hand-off
---------------------------------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran twice on one clean
clone of ``922ff8a``. The first run rebuilt the block to GDS and passed every
own check, and the sign-off command passed 29 checks, but its faults check
could not copy the project for five of its seven planted faults, because the
machine's disk had filled (``No space left on device``,
``runs/signoff/make_signoff_r12_first.txt``). Space was freed outside the
clone, and the second run, on the same built layout, took 41 min 2 s
(``runs/signoff/make_signoff_r12.txt``)::

   check_route: ss setup WNS 18.5 ps, hold WNS 20.4 ps
   check_route: ff setup WNS 117.8 ps, hold WNS 8.9 ps
   PASS  mutants      2 of 2 items passed, 718 s
   PASS  faults       7 of 7 items passed, 89 s
   SIGNOFF PASS hogfish_cmr: 30 passed; not applicable: frozen, antenna, levels, record
   power_ratio: TT, standard cells 57.106 mW against 42.914 mW, ratio 1.331 (at least 1.3): PASS
   make signoff: every check passed, SIGNOFF PASS

``signoff run --release`` on the same layout, between the two, took 21 min 9 s
and passed every bar, record among them against the figures that the first
run had written (``runs/signoff/release_r12.txt``)::

   PASS  faults       7 of 7 items passed, 110 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS hogfish_cmr: 31 passed; not applicable: frozen, antenna, levels

``make handoff`` then built and checked every view, the capture mode's at SS,
TT and FF included, in 3 min 0 s. The FF sessions, with ideal port drivers,
read a hold WNS of +6.6 ps in ``func`` and +6.8 ps in ``shift`` and
``capture``. CI (``.ci/run`` with an empty home folder) passed on a clean
clone of ``922ff8a`` in 684 s.

``r12_ir_VDD_1.25x.png`` and ``r12_ir_VSS_1.25x.png`` are the own IR maps.
The layout picture of r11 (``r11_route.png``) stands for r12.

Still open
----------

Nothing of the sign-off command is open. The power ratio and the IR figures
rest on the typical-only memory views and on activity without glitches. The
``mbist`` run sees five flags alone at their own bits and all 28 together, so
two other flags swapped with each other would go unseen. The capture repair of
the ECO has not had to act on a layout yet.

Correction
----------

This run named ``922ff8a`` as release 1.0, but its record
(``runs/signoff.csv``) was committed after that commit, in ``710341f``, so a
plain ``make signoff`` on ``922ff8a`` fails the record check on four figures.
Release 1.0 is ``710341f``, shown by run r13 (``r13_release.rst``) with the
record judged. The runs above stand as what they were: ``--record`` runs and
a ``--release`` run against a record in the clone's working tree.
