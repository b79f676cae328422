r08 release bars: the sign-off command with --release on the r08 layout
=======================================================================

The release bars were applied early, on the routed layout of commit
``50afce7`` (run r08) with the lock that holds the freeze outline (commit
``4d8dad1``), in the clean-clone build of r08::

   signoff run signoff/hogfish_cmr.toml --release --out build/signoff_release -j 8

It ended with ``SIGNOFF PASS hogfish_cmr: 30 passed; not applicable: frozen,
antenna, levels, faults`` after 14 min 33 s. At a release the meter lane bench
and the ``saturation`` run do not count, so bench, coverage and mutants stood
on the twelve runs of the top-level bench alone, and passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - bench
     - 17 of 17 items
   * - coverage
     - 3 of 3 items, one point in constant code not counted
   * - mutants
     - 2 of 2 items; survivors 1, 7, 10 and 27 (all logic), 107 and 108
       (control)
   * - goals
     - 3 of 3, ``die_area_um2`` 25,986 among them
   * - timing
     - setup +23.3 ps, hold +7.2 ps, as in r08

The survivors, from the run's ``mutants/mutants.csv``:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why no run catches it
   * - 1, 7, 108
     - ``bus_read`` stuck at 1 in a memory wrapper
     - the memory reads a row that no output uses in that cycle
   * - 10
     - bit 0 of the table address inverted where lane 4's ``lane_mapped``
       reads one table (``cmr_resolver``)
     - only the lane's clock gate sees it; no port does
   * - 27
     - bit 12 of a radix-4 digit's partial product inverted in the committed
       refill multiplier of meter 0
     - not analysed in this run
   * - 107
     - ``|member`` stuck at 1 in lane 9's ``lane_busy`` (``cmr_crossbar``)
     - only the lane's clock gate sees it; no port does

Mutants 10 and 107 only give lanes clock edges that the specification says
they must not have. The sign-off bench may not look inside the design, so the
own check ``make check-gating`` (``tb/cmr_clock_gating_tb.sv``) counts the
gated edges, and the two mutants are planted as ``[[fault]]`` entries that it
must catch (commit ``71c3408``). In the sign-off mutant check they stay
survivors, for that reason.

Excerpt: `signoff/release_r08.txt <signoff/release_r08.txt>`_.
