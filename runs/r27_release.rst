r27: release procedure for release 2.0 on the candidate 2ed6bab
===============================================================

The procedure's third step on the candidate ``2ed6bab``, which holds the r26
record and the power ratio's fix: a plain ``make THREADS=8 signoff`` on a
clean clone, and ``signoff run --release`` on the grade in a second clean
clone of the same commit.

Layouts
-------

The clone built the release chain and the grade side by side (7 threads
each) from 02:03 to 02:17. The routed DEFs of releases 1.0, 1.1, 1.2 and
1.3 were byte for byte those of r22, the base check of release 1.2 passed on
the recorded digests, and the grade's DEF was byte for byte r25's and r26's
(``2d861f89...``). The second clone built the grade with 4 threads to the
same DEF, so the layouts do not depend on the thread count.

Releases 1.0 to 1.3
-------------------

Both lanes ran with 7 threads (excerpt in ``signoff/make_signoff_r27.txt``):

.. list-table::
   :header-rows: 1

   * - Release
     - Lane
     - Ended
     - Result
   * - 1.0
     - 1.0, 1.3, 2.0
     - 03:13
     - every own check passed, SIGNOFF PASS (31), record 18 of 18
   * - 1.1
     - 1.1, 1.2
     - 03:15
     - every own check passed, SIGNOFF PASS (32), record 18 of 18
   * - 1.3
     - 1.0, 1.3, 2.0
     - 04:13
     - every own check passed, SIGNOFF PASS (32), record 18 of 18
   * - 1.2
     - 1.1, 1.2
     - 04:12
     - every own check passed, SIGNOFF PASS (32), record 18 of 18

The clock check now reads ``capture`` in its own mode, and it passed on every
release.

Release 2.0
-----------

Release 2.0's lane started at 04:13 and its own checks passed, but its
sign-off run stopped at 04:15 with every layout check in error, because the
disk had filled: the clones of r26 and of the CI runs of this session, with
their build folders, were still on it. The sign-off command could not write
its layout export::

   ERROR rtl          0 of 1 items passed, 10 s
           error run: openroad exited with 1: Error: close for final.odb failed: basic_ios::clear: iostream error

The ``--release`` run started in the second clone at 04:12 stopped the same
way (``OSError: [Errno 28] No space left on device``). The old clones were
removed (67 GB free), the grade's inputs in the clone were checked unchanged
(routed DEF digest as above), and both runs were started again at 04:23:
release 2.0's lane command (``make signoff-release RELEASE=2.0 THREADS=7``)
alone in the same clone, and ``--release`` in the second clone.

Release 2.0's lane, run again
-----------------------------

``make signoff-release RELEASE=2.0 THREADS=7`` in the same clone, alone in
its lane, from 04:23: every own check passed again, then::

   SIGNOFF PASS hogfish_cmr_1500: 32 passed; not applicable: antenna, levels

with the record judged (18 of 18). The IR map at 1.25 times the virus power
passed at 1.827% VDD and 1.523% VSS, as in r26, and the power ratio passed
with the grade's memory figures (63 min 43 s for the lane)::

   power_ratio: TT, standard cells 65.060 mW against 48.640 mW, ratio 1.338 (at least 1.3): PASS
   power_ratio: FF, standard cells 84.980 mW against 63.377 mW, ratio 1.341 (figure only, not judged)
   make signoff: release 2.0: every check passed, SIGNOFF PASS

Release 2.0 is named as ``2ed6bab``.

``--release`` on the grade
--------------------------

``signoff run signoff/hogfish_cmr_1500.toml --release -j 7`` in the second
clean clone of ``2ed6bab``, from 04:23, 30 min 28 s (excerpt in
``signoff/release_r27.txt``)::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS hogfish_cmr_1500: 32 passed; not applicable: antenna, levels

Hand-off
--------

``make handoff RELEASE=2.0`` in the first clone (224 s, started beside the
power ratio's runs) built the views at 666 ps and passed every check: the
abstract against the DEF, the Liberty views' pins, port slack of every view
(617 paths in the last), the IR maps and lane table, the spare cluster table,
and the abstract's outline and pins against release 1.3's::

   check_handoff: PASS hogfish_cmr.lef outline: 203.904 x 127.440 um; base 203.904 x 127.440 um
   check_handoff: PASS hogfish_cmr.lef pin names: 321 pins; base 321
   check_handoff: PASS hogfish_cmr.lef pin shapes: 321 of 321 pins with the same direction, use, layers and shapes

The virus activity in that hand-off is wrong for the grade. ``make
handoff-activity`` passes no design description, so the script took
``design.json`` and ran release 1.0's bench at 0.709 ns on the grade's
netlist::

   virus_activity: Clock: clk at 0.709 ns (design.json), 1412 rising edges in the window, mean period 0.7090 ns.

and it found no window power, because the power ratio's virus run was still
writing ``build/g1500/checks/power_virus``. The activity files of
``build/handoff_g1500/activity`` are therefore not the grade's, and stay open.
