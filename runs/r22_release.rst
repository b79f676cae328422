r22: release 1.3 named
======================

Run r22 is step 3 of the release procedure for release 1.3: a plain
``make THREADS=8 signoff`` (no flags) on a clean clone of ``951ec1a``, the
commit that holds the r21 record, then ``signoff run
signoff/hogfish_cmr_eco2.toml --release`` and ``make handoff RELEASE=1.3`` on
that clone's layout. It is the first run of ``make signoff`` over four
releases, with the layouts built first and the releases judged in two lanes.

Result
------

The clone built every layout from its committed files in 14 min. The routed
DEFs of releases 1.0, 1.1, 1.2 and 1.3 are byte for byte those of runs r20
and r21 (``cmp``), and the metal stage's base check passed on the rebuilt
release 1.2. Each configuration gave ``SIGNOFF PASS`` with its record judged,
and every own check passed on every layout
(``signoff/make_signoff_r22.txt``)::

   SIGNOFF PASS hogfish_cmr: 31 passed; not applicable: frozen, antenna, levels
   make signoff: release 1.0: every check passed, SIGNOFF PASS
   SIGNOFF PASS hogfish_cmr_eco1: 32 passed; not applicable: antenna, levels
   make signoff: release 1.1: every check passed, SIGNOFF PASS
   SIGNOFF PASS hogfish_cmr_spare: 32 passed; not applicable: antenna, levels
   make signoff: release 1.2: every check passed, SIGNOFF PASS
   SIGNOFF PASS hogfish_cmr_eco2: 32 passed; not applicable: antenna, levels
   make signoff: release 1.3: every check passed, SIGNOFF PASS
   make signoff: releases 1.0, 1.1, 1.2 and 1.3 passed

The release bars on the release 1.3 layout passed as well, with the record
judged (``signoff/release_r22.txt``)::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS hogfish_cmr_eco2: 32 passed; not applicable: antenna, levels

The hand-off of release 1.3 built and checked every view, with the cluster
table marking the used spares, the LEF compared byte for byte with release
1.2's, each view compared with release 1.2's and the list of changed masks::

   check_spare: cluster 14: used nand2_3, nor2_1, inv_0, inv_1; 11 unused (...)
   check_spare: cluster 33: used nand2_0, inv_0, aoi22_0; 12 unused (...)
   handoff-compare: build/handoff_eco2/hogfish_cmr.lef is byte for byte release 1.2's
   check_handoff: PASS compare: 9 passed   (nine views; largest arc change 0.21 ps)
   check_masks: PASS: only layers of M1..M7,V1..V6 changed
   check_handoff: PASS lef: 15 passed
   check_handoff: PASS liberty: 27 passed
   check_handoff: PASS slack: 617 passed   (552 to 617 a view, nine views)

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - ``make signoff``, four releases
     - 130 min 3 s (14 min of layouts, then two lanes)
     - every check passed, record judged on every configuration
   * - ``signoff run ... --release``, release 1.3
     - 26 min 12 s, beside release 1.2's lane
     - SIGNOFF PASS, 32 checks
   * - ``make handoff RELEASE=1.3``
     - 4 min 48 s
     - every view built and checked, beside the other runs

A first ``--release`` run, started beside the two lanes, was stopped by the
kernel's out-of-memory killer after 246 s (exit 137), while three whole
sign-off runs were loaded at once. It was run again once release 1.3's lane
had ended its sign-off run, beside release 1.2's only. The two lanes of
``make signoff`` never ran more than two sign-off runs at once, and neither
was stopped.

The figures of release 1.3 are those of r20 and r21 (release notes,
Release 1.3): the layout is the same, and the record check held them. CI passed on a clean
clone of ``5499304`` in 1,610 s, with the release 1.3 steps.

Release 1.3 is named as commit ``951ec1a``.
