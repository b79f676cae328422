r21: release 1.3, the record run
================================

The release procedure's first step for release 1.3: ``make THREADS=8
signoff-release RELEASE=1.3 SIGNOFF_FLAGS=--record`` on a clean clone of
``daa26db``, the commit that held the metal stage, its checks and its
sign-off configuration. The earlier releases' layouts and configurations are
unchanged, so the run records release 1.3 alone and the earlier records
stand.

The clone rebuilt releases 1.0, 1.1 and 1.2 and the release 1.3 layout from
the committed files. All four routed DEFs were byte for byte those of run r20
(``cmp``). The metal stage's base check passed before the edits::

   check_masks: PASS: the DEF and all 43 layers match eco/eco2/base_digests.tsv

So the digests written in r20 hold for a rebuild from a clean checkout.

Every own check passed on the 1.3 layout, as in r20: floorplan, threshold mix
(SLVT 7.4%), stage logs, route, shift simulation of 16 chains, clock check
(26.3 ps, +8.7 ps, 228.8 ps at SS), the gating bench of the 1.3 copy, the
four-state run, the own proof (``equivalence: PASS``), the spare check with
the table of edits and its two failures, the mask check and its two failures,
the IR map at 1.25 times and the power ratio.

``signoff run signoff/hogfish_cmr_eco2.toml --record`` gave ``SIGNOFF PASS``,
31 checks with the record written (16 figures, ``signoff/make_signoff_r21.txt``)::

   PASS  frozen       10 of 10 items passed, 224 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       7 of 7 items passed, 241 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hogfish_cmr_eco2: 31 passed; not applicable: antenna, levels, record

The recorded figures are those of r20: setup +9.5 ps, hold +9.1 ps,
129.1 mW, 494,533 um of wire, 8,719.0 um2 of cells. The power ratio was
1.337 at TT and 1.341 at FF. The whole run took 63 min 50 s, beside a CI
run, and ended::

   make signoff: release 1.3: every check passed, SIGNOFF PASS
