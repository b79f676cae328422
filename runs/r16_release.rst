r16: release 1.1 from its own checkout, record judged
=====================================================

Run r14 made release 1.1's record with ``--record`` on a clean clone of
``edd1a60`` and failed one sign-off item, the faults check, through a fault in
the ECO configuration (the bench faults did not rebuild the patched copy),
which ``dd1cbc3`` mended. Run r15 then passed the whole ECO configuration in
the working tree, but not from a clean checkout. This run is the release
procedure's third step for both releases, on a clean clone of ``5ff6fcd``, the
commit that holds the r14 record and the mended configuration.

Run
---

``make signoff THREADS=8`` with no flags, on a clean clone of ``5ff6fcd``,
rebuilt release 1.0 and the ECO from the committed files and took 74 min 28 s.
Both configurations passed with the record judged, and every own check passed
on both layouts (``signoff/make_signoff_r16.txt``)::

   SIGNOFF PASS hogfish_cmr: 31 passed; not applicable: frozen, antenna, levels
   make signoff: release 1.0: every check passed, SIGNOFF PASS
   PASS  frozen       7 of 7 items passed, 208 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       7 of 7 items passed, 74 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS hogfish_cmr_eco1: 32 passed; not applicable: antenna, levels
   make signoff: release 1.1: every check passed, SIGNOFF PASS
   make signoff: releases 1.0 and 1.1 passed

``signoff run signoff/hogfish_cmr_eco1.toml --release`` on the same clone's
ECO layout took 14 min 47 s and passed every bar (``signoff/release_r16.txt``)::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS hogfish_cmr_eco1: 32 passed; not applicable: antenna, levels

``make handoff RELEASE=1.1 THREADS=8`` then built and checked the release 1.1
views in 1 min 56 s: LEF 15 checks, Liberty 27, and the port slack of every
mode and corner against the block (559 to 622 paths each), all passing.

Result
------

Both routed DEFs are byte for byte those of r14 (release 1.0's also that of
r13 and r12), so every release 1.1 figure of r14 stands:

.. list-table::
   :header-rows: 1

   * - Figure
     - r14 (``--record``)
     - r16 (plain, judged)
   * - setup slack, all modes and corners
     - +9.0 ps
     - +9.0 ps
   * - hold slack
     - +9.2 ps
     - +9.2 ps
   * - ``cells_added`` / ``cells_moved``
     - 645 / 0
     - 645 / 0
   * - IR at 1.25 x virus power, VDD / VSS
     - 1.64% / 1.48%
     - 1.64% / 1.48%
   * - virus / workload cell power at TT
     - 1.340
     - 1.340
   * - clock skew, memory offset, insertion at SS
     - 26.3 ps, +8.9 ps, 228.8 ps
     - 26.3 ps, +8.9 ps, 228.8 ps
   * - scan chains passing
     - 16 of 16 (583 to 584)
     - 16 of 16 (583 to 584)
   * - mutants, all / control
     - 26 of 30 / 20 of 20
     - 26 of 30 / 20 of 20
   * - equivalence, ECO netlist against the patched RTL
     - EQUIVALENT, 3,913 points
     - EQUIVALENT, 3,913 points, 10 s

The four-state start of the patched copy passed in this run (``make
four-state`` under release 1.1), which r14's clone had run on the release 1.0
RTL. Release 1.1 is named as commit ``5ff6fcd``.

Not run here: ``signoff run signoff/hogfish_cmr.toml --release`` was not run
again for release 1.0; r13 ran it on the same layout.
