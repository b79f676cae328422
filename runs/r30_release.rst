r30: releases 1.4 and 2.1 named as d28c13d
===========================================

Step 3 of the release procedure on two clean clones of ``d28c13d``, the commit
that holds r29's records, side by side with 7 threads. In each clone:
``make grade``, a plain ``make signoff-release`` (no flags), ``signoff run
--release`` on its layout, and ``make handoff``. The 1.5 GHz clone built the
1.41 GHz layout too, with 4 threads. Every routed DEF is byte for byte r29's
and r28's.

.. list-table::
   :header-rows: 1

   * - Step
     - 1.4, 709 ps
     - 2.1, 666 ps
   * - ``make signoff-release``
     - every own check passed, ``SIGNOFF PASS``, 31 passed, record 18 of 18
       (45 min with the layout)
     - every own check passed, ``SIGNOFF PASS``, 32 passed, frozen 4 of 4,
       record 18 of 18 (49 min)
   * - ``signoff run --release``
     - ``SIGNOFF PASS``, 31 passed (21 min)
     - ``SIGNOFF PASS``, 32 passed (23 min)
   * - ``make handoff``
     - every view built; LEF 15, Liberty 27, the abstract and the virus
       activity passed; port slack 558 of 559, 621 of 622 and 616 of 617
       items a view in ``func``, ``shift`` and ``capture``; fails on one item
       a view
     - the same counts, and the abstract has the 1.41 GHz grade's outline
       and pins (3 of 3); fails on one item a view

The figures equal r29's: 1.4 setup +17.5 ps and hold +8.4 ps, 2.1 +5.2 ps and
+7.9 ps, with ``shift`` setup +1,802.6 ps (1.4) and +1,878.3 ps (2.1) over
every path, the scan enable's among them. The power ratio read 1.334 and
1.338 (1.4, TT and FF) and 1.342 and 1.346 (2.1).

The hand-off miss
-----------------

In each of the nine views of each grade, the own hand-off check fails on the
minimum period of ``tck`` alone::

   check_handoff: FAIL hogfish_cmr_func_ss.lib period tck: view 1351.5 ps, block 1304.2 ps, difference +47.3 ps
   check_handoff: FAIL hogfish_cmr_func_ss.lib period tck: view 1238.4 ps, block 1190.8 ps, difference +47.5 ps

The first line is the 1.41 GHz grade's, the second the 1.5 GHz grade's; the
views at TT and FF differ by +49.8 to +52.2 ps. With ``instruction`` and
``start`` on the falling edge, ``tck``'s least period comes from a half-cycle
path, from ``u_tap.instruction[0]`` (falling edge) to ``u_tap.data_shift[6]``
(rising edge), 652.1 ps at SS with its clock uncertainty and reconvergence
credit, which the timer's report doubles to 1,304.2 ps. The view's figure is
longer by about twice the 21 ps uncertainty and twice the 2.1 ps credit, so
the view is the pessimistic one. The check allows 3 ps either way, and was
not changed. ``tck`` runs at 20 ns, and the clk figures agree to 0.0 ps.

The hand-off's virus activity now runs each grade's own bench at its own
period (0.709 and 0.666 ns) and reads the window power of its own power runs
(129.2 and 138.0 mW), and a second build from scratch gave the same VCD and
SAIF.

Excerpts are in ``signoff/release_r30.txt``.
