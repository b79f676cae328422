r19: release 1.2 named
======================

Run r19 is step 3 of the release procedure for release 1.2: a plain
``make THREADS=8 signoff`` (no flags) on a clean clone of ``66da08c``, the
commit that holds the r18 record, then ``signoff run
signoff/hogfish_cmr_spare.toml --release`` and ``make handoff RELEASE=1.2`` on
that clone's spare layout. It is the first run of ``make signoff`` over all
three releases.

Result
------

The clone rebuilt every release from its committed files. The routed DEFs of
releases 1.0, 1.1 and 1.2 are byte for byte those of runs r16, r16 and r17
(compared with ``cmp``). Each configuration gave ``SIGNOFF PASS`` with its
record judged, and every own check passed on every layout
(``signoff/make_signoff_r19.txt``)::

   SIGNOFF PASS hogfish_cmr: 31 passed; not applicable: frozen, antenna, levels
   make signoff: release 1.0: every check passed, SIGNOFF PASS
   SIGNOFF PASS hogfish_cmr_eco1: 32 passed; not applicable: antenna, levels
   make signoff: release 1.1: every check passed, SIGNOFF PASS
   SIGNOFF PASS hogfish_cmr_spare: 32 passed; not applicable: antenna, levels
   make signoff: release 1.2: every check passed, SIGNOFF PASS
   make signoff: releases 1.0, 1.1 and 1.2 passed

The release bars on the spare layout passed as well
(``signoff/release_r19.txt``), and the hand-off built and checked every view,
with the cluster table::

   SIGNOFF PASS hogfish_cmr_spare: 32 passed; not applicable: antenna, levels
   check_spare: wrote build/handoff_spare/hogfish_cmr_spare_clusters.tsv: 79 clusters
   check_handoff: PASS lef: 15 passed
   check_handoff: PASS liberty: 27 passed
   check_handoff: PASS slack: 559 passed   (to 622 a view, nine views)

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - ``make signoff``, three releases
     - 131 min 26 s
     - every check passed, record judged on every configuration
   * - ``signoff run ... --release``, release 1.2
     - 19 min 35 s
     - SIGNOFF PASS, 32 checks
   * - ``make handoff RELEASE=1.2``
     - 2 min 18 s
     - every view built and checked

The figures of release 1.2 are those of r18 (release notes, Release 1.2):
the layout is the same, and the record check held them within 2%. CI passed on a
clean clone of ``21e4b64`` (the named commit and the README) in 1,306 s, with
the spare stage, its logs, route check, own check, failing check with a
cluster removed and equivalence.

Release 1.2 is named as commit ``66da08c``.
