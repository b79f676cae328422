r29: record runs of releases 1.4 and 2.1
========================================

Step 1 of the release procedure for both grades, each in a clean clone of its
own, side by side with 7 threads: ``make grade`` and then ``make
signoff-release RELEASE=X SIGNOFF_FLAGS=--record``.

- Release 1.4 ran on a clone of ``49fd449`` and took 53 min (layout 7 min).
- Release 2.1 ran on a clone of ``2de3d94``, which makes the RTL digest before
  the two layouts start (in the clone of ``49fd449`` the two grade builds
  wrote it at once and the 1.5 GHz build stopped); it built the 1.41 GHz
  layout with 4 threads beside its own, for its ``[frozen]`` table.

The commits between the two change the build order only. Both clones' routed
1.41 GHz DEFs, at 7 and 4 threads, are byte for byte the same, and both grades'
DEFs are those of r28 in the working tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.4, 709 ps
     - 2.1, 666 ps
   * - sign-off verdict
     - ``SIGNOFF PASS``, 30 passed; frozen, antenna and levels not
       applicable
     - ``SIGNOFF PASS``, 31 passed (frozen 4 of 4); antenna and levels not
       applicable
   * - setup, hold (every mode and corner)
     - +17.5 ps, +8.4 ps
     - +5.2 ps, +7.9 ps
   * - memory paths in ``func`` (``make timing``): into, setup at SS and
       hold at FF
     - +16.5 ps, +15.2 ps
     - +14.4 ps, +15.6 ps
   * - memory paths in ``func``: out, setup at SS and hold at FF
     - +36.3 ps, +127.1 ps
     - +20.4 ps, +123.8 ps
   * - static IR drop, VDD and VSS, at the virus power
     - 1.16%, 1.14% at 129.2 mW
     - 1.31%, 1.11% at 138.0 mW
   * - at 1.25 times, own map
     - 1.45%, 1.43%
     - 1.64%, 1.39%
   * - virus against workload cell power, TT and FF
     - 1.334 (58.561 against 43.905 mW), 1.338
     - 1.342 (62.849 against 46.832 mW), 1.346
   * - clock skew over all sinks, memories' offset, latest arrival (SS)
     - 19.6 ps, +6.4 ps, 233.6 ps
     - 29.8 ps, +5.2 ps, 239.8 ps
   * - SLVT share of the routed cells
     - 11.5%
     - 11.9%
   * - spare clusters, worst reach
     - 76, 14.65 um
     - 81, 14.51 um
   * - scan chains
     - 16 of 583 and 584, every one shifts
     - 16 of 583 and 584, every one shifts
   * - coverage, mutants
     - 99.7% lines, 99.4% branches; 26 of 30, control 20 of 20
     - the same
   * - logic cells
     - 51,772
     - 54,376

Every own check passed on both: floorplan with the slot's pins (319 of 319),
threshold mix, stage logs, route check, scan shift, clock check in every
mode, gating bench, four-state run, proof against the patched RTL, spare check
and its failure with cluster 0 removed, IR map and power ratio. The
``make timing`` memory figures come from the flow's extraction and, for SS
hold, with the memories' hold at 50 ps; sign-off checks SS hold at 76 ps and
reads the block's SS hold at +19.5 ps (1.4).

Sign-off lines, release 1.4::

   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 30 s
   PASS  size         2 of 2 items passed, 42 s
   PASS  structure    6 of 6 items passed, 48 s
   PASS  design       14 of 14 items passed, 60 s
   PASS  equiv        6 of 6 items passed, 88 s
   PASS  lvs          7 of 7 items passed, 196 s
   PASS  crossings    12 of 12 items passed, 305 s
   PASS  grid         7 of 7 items passed, 399 s
   PASS  electrical   19 of 19 items passed, 480 s
   PASS  parasitics   3 of 3 items passed, 483 s
   PASS  corners      14 of 14 items passed, 485 s
   PASS  slack        69 of 69 items passed, 486 s
   PASS  macros       11 of 11 items passed, 527 s
   PASS  coverage     3 of 3 items passed, 528 s
   PASS  power        4 of 4 items passed, 847 s
   PASS  routing      6 of 6 items passed, 922 s
   PASS  bench        17 of 17 items passed, 922 s
   PASS  rtl          6 of 6 items passed, 924 s
   PASS  exceptions   3 of 3 items passed, 946 s
   PASS  constrained  26 of 26 items passed, 946 s
   PASS  clocks       24 of 24 items passed, 947 s
   PASS  sdc          31 of 31 items passed, 948 s
   PASS  gatesim      24 of 24 items passed, 1134 s
   PASS  drc          3 of 3 items passed, 1185 s
   PASS  mutants      2 of 2 items passed, 1247 s
   PASS  ir           2 of 2 items passed, 1355 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       7 of 7 items passed, 120 s
   SIGNOFF PASS hogfish_cmr_1410: 30 passed; not applicable: frozen, antenna, levels, record

Sign-off lines, release 2.1::

   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  lock         3 of 3 items passed, 0 s
   PASS  placement    4 of 4 items passed, 44 s
   PASS  size         2 of 2 items passed, 60 s
   PASS  structure    6 of 6 items passed, 72 s
   PASS  design       14 of 14 items passed, 78 s
   PASS  grid         7 of 7 items passed, 108 s
   PASS  equiv        6 of 6 items passed, 214 s
   PASS  frozen       4 of 4 items passed, 229 s
   PASS  crossings    12 of 12 items passed, 263 s
   PASS  lvs          7 of 7 items passed, 390 s
   PASS  macros       11 of 11 items passed, 641 s
   PASS  parasitics   3 of 3 items passed, 650 s
   PASS  electrical   19 of 19 items passed, 651 s
   PASS  corners      14 of 14 items passed, 653 s
   PASS  slack        69 of 69 items passed, 654 s
   PASS  routing      6 of 6 items passed, 824 s
   PASS  bench        17 of 17 items passed, 824 s
   PASS  rtl          6 of 6 items passed, 884 s
   PASS  power        4 of 4 items passed, 1090 s
   PASS  coverage     3 of 3 items passed, 1165 s
   PASS  gatesim      24 of 24 items passed, 1174 s
   PASS  drc          3 of 3 items passed, 1195 s
   PASS  clocks       24 of 24 items passed, 1256 s
   PASS  constrained  26 of 26 items passed, 1256 s
   PASS  exceptions   3 of 3 items passed, 1256 s
   PASS  sdc          31 of 31 items passed, 1258 s
   PASS  mutants      2 of 2 items passed, 1270 s
   PASS  ir           2 of 2 items passed, 1373 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       7 of 7 items passed, 195 s
   SIGNOFF PASS hogfish_cmr_1500: 31 passed; not applicable: antenna, levels, record

The records of both configurations are in ``runs/signoff.csv``. The layout
picture of the README (``runs/layout_small.png``) is the finish stage's
picture of the routed 1.41 GHz layout (``build/g1410/spare/final.png``)
scaled to 420 pixels wide and 128 colors with ImageMagick (``convert -resize
420x -colors 128``); ``r29_1500.png`` is the 1.5 GHz layout's at 1000 pixels.

.. image:: r29_1500.png
