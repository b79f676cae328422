r28: both grades laid out afresh with the three mends
=====================================================

The first layouts of releases 1.4 (709 ps, ``build/g1410``) and 2.1 (666 ps,
``build/g1500``), in the working tree on the files that became commits
``efb9bb7`` to ``49fd449``, 7 threads each, side by side. Both carry the test
access port's falling-edge update, the memories' derates from the kit and the
scan enable timed in ``shift``.

Before the layouts
------------------

The routed release 1.0 layout, timed again by ``flow/timing.tcl`` with the new
constraints and the flow's own extraction, showed what the derates cost. At
SS in ``func`` 30 endpoints missed, the worst by 38.9 ps, all on the memory
test's compare of read data into ``test_fail``, because the memories' clock
to data grew from 240 ps to 340 ps::

   g_lane[8].u_counter_lane.g_bank[1].u_ram.test_fail$_SDFF_PP0_/D  881.5  920.4  -38.9 (VIOLATED)
   g_meter[1].u_meter_lane/u_bursts.test_fail$_SDFF_PP0_/D          871.8  903.3  -31.5 (VIOLATED)

The memories' write data, now against 79 ps of setup, still had +6.7 ps. In
``shift`` with ``scan_en`` free the scan enable pins had +38.5 ps of hold at
FF and over 1.8 ns of setup, so the constraint alone closes that item.

Two stops in the routed repair
------------------------------

``flow/eco.tcl`` stopped twice, and was changed for both:

1. At 709 ps the capture repair was undone because ``func`` lost 0.8 ps of
   setup at FF (124.9 ps from 125.7 ps). The guard now leaves figures of
   50 ps or more unguarded.
2. At 666 ps the routed repair left the padded hold of four packet input
   registers at -0.7 ps in ``func`` (the pad sees every ``clk`` input 12 ps
   early), and capture, which reads the same registers with the same pad,
   was refused for it. A capture miss is now refused only below ``func``'s
   own figure at that corner. Those registers have 28 to 51 ps of setup at
   SS, but the repair added no more delay there.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.4, 709 ps
     - 2.1, 666 ps
   * - flow, final setup WNS at SS
     - +16.5 ps
     - +4.4 ps
   * - flow, final hold WNS at FF
     - +8.8 ps
     - +8.9 ps
   * - sign-off slack: setup, hold
     - +17.5 ps, +8.4 ps
     - +5.2 ps, +7.9 ps
   * - worst setup path
     - a counter lane's memory write data
     - the packet inputs into S0

``signoff run signoff/hogfish_cmr_1410.toml --only slack,electrical,clocks,sdc,constrained,exceptions``::

   PASS  electrical   19 of 19 items passed, 392 s
   PASS  slack        69 of 69 items passed, 392 s
           note: paths that touch fakeram7_128x64, fakeregfile_128x64 are estimates: the timing views are typical only
   PASS  constrained  26 of 26 items passed, 1029 s
   PASS  clocks       24 of 24 items passed, 1029 s
   PASS  exceptions   3 of 3 items passed, 1030 s
   PASS  sdc          31 of 31 items passed, 1030 s
   figures: period_ns=0.709 setup_slack_ns=0.017484 hold_slack_ns=0.008449

``signoff run signoff/hogfish_cmr_1500.toml --only slack,electrical``::

   PASS  electrical   19 of 19 items passed, 406 s
   PASS  slack        69 of 69 items passed, 407 s
   figures: period_ns=0.666 setup_slack_ns=0.005205 hold_slack_ns=0.007865

The sign-off timing scripts read the slow corner alone with the memories'
hold at 76 ps, the fast corner with 50 ps. The ``sdc`` check accepted the
derates. The paths into and out of the memories of the 1.41 GHz layout, by
the flow's extraction in ``func``: into, setup +16.5 ps at SS and hold
+15.2 ps at FF; out, setup +36.3 ps (the memory test's compare) and hold
+127.1 ps.

What else ran, and what did not
-------------------------------

``signoff run --only frozen`` with a slot DEF of pins alone as ``start``
stopped with "start.v holds no cell", so the 1.5 GHz grade's table now starts
from the routed 1.41 GHz layout. ``--only lock,design`` showed the bench
files and their patches to be locked and the design's list to allow twelve
runs, so the tap case became a bench of its own.

A dry run of ``make signoff`` (``make -n``) executed its recursive lines and so
ran the whole sign-off once on the working-tree 1.41 GHz layout, with every
command that sign-off's fault checks call made a dry run too. 29 checks
passed, among them bench (17 of 17), gatesim, coverage, mutants, rtl, equiv,
crossings, power, ir and drc; faults failed 6 of 7, because the dry-run
commands exit 0, and record had no row yet. The own checks did not run in it.
Neither layout was signed off here; r29 does that from clean clones.
