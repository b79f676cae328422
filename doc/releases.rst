Release notes
=============

hogfish-CMR is handed over in two grades that share one slot (outline and
pins): release 1.4 at 709 ps (1.41 GHz) and release 2.1 at 666 ps (1.5 GHz).
Both are laid out afresh from the same RTL, the release 1.3 function with the
test access port's update moved to the falling edge of ``tck``, under
constraints that derate the memories from the kit and time ``scan_en``.

The earlier releases stay signed off at their own commits. Release 1.0 is
the frozen RTL built to GDS. Release 1.1 adds a read-back of the meter
profiles as a functional ECO on release 1.0's routed layout. Release 1.2 adds
79 clusters of spare cells to release 1.1's routed layout. Release 1.3 sets
the block's revision to 2 as a metal-only change with seven of those spares.
Release 2.0 is the release 1.3 function laid out afresh at 666 ps. All five
carry the three faults that releases 1.4 and 2.1 mend (`Releases 1.4 and
2.1`_). Their layout scripts and patches stay in the tree (``eco/``,
``flow/eco1_*``, ``flow/metal*``, ``eco/eco2/edits.tsv`` and the rest), and
the Makefile at commit ``b41bf06`` builds each of them byte for byte.

Every figure on this page names the run that made it. The run records are in
the `runs folder <../runs/README.rst>`__, the report excerpts in
`runs/signoff/ <../runs/signoff/>`__ and the recorded figures in
`runs/signoff.csv <../runs/signoff.csv>`__.

Release procedure
-----------------

Every release follows these steps, in this order:

1. Run ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of the
   candidate commit, so that ``runs/signoff.csv`` holds the candidate's
   figures. ``make signoff`` judges the two grades one after the other; you
   can instead run ``make signoff-release RELEASE=1.4`` and ``RELEASE=2.1``,
   each in a clean clone of its own, side by side.
2. Commit that record, with the run's excerpts, on top of the candidate.
3. Run the same again without flags on clean clones of that new commit. The
   record check is then judged against the committed record, and each grade
   must give ``SIGNOFF PASS`` with every own check passing. Run ``signoff run
   --release`` on each clone's layout as well.
4. Only then name that commit as the release, in the README and on this page,
   with the run that showed it.

A commit made after the named one may change documents only. If the layout or
the record changes, the release starts again at step 1.

Releases 1.4 and 2.1
--------------------

Releases 1.4 (1.41 GHz, 709 ps) and 2.1 (1.5 GHz, 666 ps) mend three faults
of releases 1.0 to 2.0 in one new layout for each grade (design review, rows
30 to 32):

1. The test access port took the instruction and ``start`` at the rising edge
   of ``tck`` that leaves Update-IR and Update-DR, so with ``tck`` held low
   after the falling edge in Update-DR the memory test never started. Both
   registers are now clocked on the falling edge. ``cmr_tap_tb``, an extra
   bench of both sign-off configurations, fails on the RTL before the mend
   and passes after it.
2. The memories were derated on their delays by an underived 10% and not on
   their checks. Every mode now carries the kit flop's ratios on delays and
   checks (the plan, Memory derates), which ``scripts/memory_derates.py``
   derives and checks. On the old layout the memory test's compare paths
   then missed by up to 39 ps; the new layouts meet them.
3. No mode timed ``scan_en``. ``shift`` now gives it the other shift inputs'
   budget, 2,000 ps with hold from zero, and every scan enable pin and lane
   clock gate has setup and hold there.

Both grades are laid out afresh from the patched copy with one set of rules
(plan, Layout of both grades), in the slot of releases 1.0 to 2.0. There is
no new feature, and ``IDCODE`` and the status revision stay release 1.3's.

Runs
~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Where
     - What it decided
   * - `r28 <../runs/r28_layouts.rst>`_
     - working tree, ``efb9bb7`` to ``49fd449``
     - The old layout with the new constraints lost up to 38.9 ps on the
       memory test's compare paths. The first layouts of both grades; the
       routed repair's capture guard and capture refusal were changed after
       two stops. Sign-off slack +17.5 ps (1.4) and +5.2 ps (2.1).
   * - `r29 <../runs/r29_record.rst>`_
     - clean clones of ``49fd449`` and ``2de3d94``
     - ``SIGNOFF PASS`` on both with the records written (commit
       ``d28c13d``), every own check passing.
   * - `r30 <../runs/r30_release.rst>`_
     - clean clones of ``d28c13d``
     - The plain ``make signoff-release`` of each grade: every own check
       passed, ``SIGNOFF PASS`` (31 and 32 passed, record 18 of 18), and
       ``--release`` passed on both. ``make handoff`` built every view and
       failed on ``tck``'s minimum period alone. Releases 1.4 and 2.1 are
       named as ``d28c13d``.

CI, which builds both grades side by side with their checks, passed on clean
clones of ``73feaa4`` (1,251 s, beside the r29 runs) and ``7def114`` (884 s).
The run before, on ``49fd449``, stopped when both grade builds wrote the RTL
digest at once; ``2de3d94`` makes it first.

Figures
~~~~~~~

The README holds both grades' targets against their results, from r29 and
r30. Every figure that rests on the memories' typical view is an estimate:
the slack of the paths into and out of the memories, the power and the IR
drop.

.. list-table::
   :header-rows: 1

   * - Memory paths in ``func`` (``make timing``)
     - 1.4, 709 ps
     - 2.1, 666 ps
   * - into the memories: setup at SS
     - +16.5 ps (write data, lane 5)
     - +14.4 ps (write data, lane 1)
   * - into the memories: hold at FF
     - +15.2 ps
     - +15.6 ps
   * - out of the memories: setup at SS
     - +36.3 ps (memory test compare)
     - +20.4 ps (memory test compare)
   * - out of the memories: hold at FF
     - +127.1 ps
     - +123.8 ps

These come from the flow's extraction. The block's worst setup and hold at
sign-off, over every path, are +17.5 and +8.4 ps (1.4) and +5.2 and +7.9 ps
(2.1); sign-off times SS hold into the memories at 76 ps.

Open, and why (releases 1.4 and 2.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The 1.5 GHz grade's worst setup path is the packet inputs into S0, at
  +5.2 ps at sign-off, about half release 2.0's +10.1 ps. The routed repair
  did not reach its 14 ps margin there, and its padded hold on four of those
  registers stayed at -0.7 ps in its own figures, which the stage now
  accepts because both modes read it alike. Sign-off reads +7.9 ps of hold.
- The 1.5 GHz grade's clock skew over all sinks is 29.8 ps at SS against the
  tree's 30 ps target.
- The 1.41 GHz grade has no ``[frozen]`` table: sign-off's frozen check needs
  a layout with cells as its start, and the slot is a pins-only DEF.
  ``make check-floorplan`` holds its pins to ``flow/slot.def`` instead (319 of
  319), and the 1.5 GHz grade's table holds its pins to the 1.41 GHz layout.
- The memory derates rest on the kit's flip-flop, not on a memory model of
  each corner, so every memory figure stays an estimate. The flow repairs
  hold into the memories at 50 ps at both corners; only sign-off checks SS
  hold at 76 ps.
- ``IDCODE`` and the status revision are release 1.3's, so the ports tell
  release 1.4 from 1.3, or 2.1 from 2.0, only by the update edge of
  ``start``.
- The instruction register's update edge cannot be seen at the ports, so no
  bench checks it; the interface page states it.
- ``make handoff`` fails on one item of each of the nine views of each grade:
  ``tck``'s minimum period is 47.3 to 52.2 ps longer in the view than in the
  timer's report of the block. The falling-edge registers set that period by
  a half-cycle path, which the view charges about twice the clock's 21 ps
  uncertainty and reconvergence credit, so the view is the pessimistic one.
  The check allows 3 ps and was left as it is; ``tck`` runs at 20 ns.
- ``make signoff`` judges the two grades one after the other (about 55 min
  each after the layouts); r29 and r30 ran them side by side in two clones.
- ``make -n signoff`` runs its recursive lines for real, sign-off included.
  Use ``make signoff`` or ``make signoff-release`` as they stand.

Release 1.0
-----------

Release 1.0 is commit ``710341f`` and the layout that it builds (runs r12 and
r13, `runs/r13_release.rst <../runs/r13_release.rst>`__). Its layout is byte
for byte that of run r11. What changed since r11 is the verification around
it. The memory test is now seen to fail on a stuck cell, the scan capture
cycle is a timed mode, and power and IR are judged over the virus run's
traffic window.

.. list-table::
   :header-rows: 1

   * - Step
     - Run
     - Time
     - Result
   * - A plain ``make signoff`` (no flags) on a clean clone of ``710341f``
     - r13
     - 45 min 2 s
     - The block was rebuilt to GDS, every own check passed, and the run gave
       ``SIGNOFF PASS`` with the record check judged
       (`make_signoff_r13.txt <../runs/signoff/make_signoff_r13.txt>`__).
   * - ``signoff run --release`` on that clone's layout
     - r13
     - 21 min 0 s
     - Every release bar passed
       (`release_r13.txt <../runs/signoff/release_r13.txt>`__).
   * - ``make handoff``
     - r12, on the same layout
     - 3 min 0 s
     - Every hand-off view, the capture mode's included, was built and
       checked.

Run r12 first named commit ``922ff8a`` as release 1.0. That run used
``SIGNOFF_FLAGS=--record``, and the record it wrote was committed afterwards
in ``710341f``, so a plain ``make signoff`` on ``922ff8a`` fails the record
check on four figures. Its runs stand in
`runs/r12_release.rst <../runs/r12_release.rst>`__ as what they were.

Figures of release 1.0
~~~~~~~~~~~~~~~~~~~~~~

The figures below come from runs r12 and r13, which built the same layout.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Source
   * - Core clock at SS
     - 709 ps
     - Setup slack +24.9 ps over all modes and corners, extracted (input
       ``pkt_hit_index[37]``)
     - r12 and r13, sign-off
   * - Hold
     - met at every corner
     - +8.8 ps worst (FF, an internal path). With ideal port drivers at FF,
       +6.6 ps (``func``) and +6.8 ps (``shift`` and ``capture``).
     - r13 sign-off, r12 ``make handoff``
   * - Scan capture (``scan_mode`` 1, ``scan_en`` 0, ``clk`` at 5 ns)
     - met at every corner
     - Setup +554.0 ps (SS, ``rst_n`` to ``cfg_in_ready``), hold +8.8 ps
       (FF). The worst capture-only check is the ``rst_n`` removal at the
       core reset synchronizer, +18.9 ps (FF).
     - r12 and r13, sign-off
   * - Throughput
     - 1 packet a cycle
     - 1.000 packets a cycle
     - r12 and r13, bench ``workload``
   * - Outline
     - fixed at freeze, 203.904 x 127.440 um
     - 25,985.5 um2, 62.21% starting utilization
     - r12 and r13, sign-off goals and ``make check-floorplan``
   * - Placed cells
     - about 82,000 (estimate)
     - 58,416 at ``LANES`` = 10, the top of the range
     - r12 and r13, sign-off placement
   * - Memories
     - 2 x ``LANES`` + 8
     - 28
     - r12 and r13
   * - SLVT share
     - at most 25%
     - 7.7% of the routed cells
     - r12 and r13, ``make check-vt``
   * - Signal layers
     - M1 to M7
     - M7 and below, with M8 and M9 for power only
     - r12 and r13, sign-off routing check
   * - Static IR drop at the virus power
     - 2.4%
     - 1.31% VDD, 1.18% VSS at 127.7 mW (the virus run's traffic window,
       194.9 to 1,196.0 ns)
     - r12 and r13, sign-off
   * - IR at 1.25 x virus power, own map
     - 3% per rail
     - 1.63% VDD, 1.47% VSS
     - r12 and r13, ``make ir-map``
   * - Virus vs workload cell power
     - at least 1.3
     - 1.331 at TT (57.106 mW against 42.914 mW over the traffic windows), a
       margin of 2.4%, and 1.334 at FF
     - r12 and r13, ``make power-ratio``
   * - Coverage
     - 90% of lines and branches
     - 99.7% and 99.4% by the top-level bench alone, no exclusion
     - r12 and r13, sign-off
   * - Mutants
     - 26 of 30, and 14 of 20 in control logic
     - 26 of 30, 18 of 20
     - r12 and r13, sign-off
   * - Memory test failure path
     - a fault is reported in its memory's flag, and cleared at a new test
     - Stuck cells in memories 13, 21, 22, 24 and 27 one at a time, then in
       all 28 (``MBIST_STATUS`` ``3fffffff``), then a clean test
       (``00000001``)
     - r12 and r13, bench ``mbist``, RTL and both netlists
   * - Scan
     - 16 balanced chains
     - 16 chains of 581 and 582, and the shift simulation passes 16 of 16
     - r12 and r13, ``make check-scan``
   * - Four-state start
     - the bench passes from an unknown start
     - every run passes
     - r12 and r13, ``make four-state``
   * - Clock skew and insertion (limits of the plan, Clock tree)
     - 30 ps skew, memories within 15 ps, 300 ps latest
     - 25.6 ps, +9.0 ps, 227.7 ps at SS
     - r12 and r13, ``make check-clock``

``LANES`` is 10 because every lane count falls short of the planned 82,000
placed cells and ten comes nearest. The plan gives the derivation (Size and
lane count). Memory power for sign-off is the specification's analysis figure
(2.5 mW for a 1R1W memory, 1.5 mW for a single-port one), because the
configuration reads run-time copies of the kit's memory views without their
placeholder internal power (``make views``). Figures that rest on the
memories are estimates, because their views are typical only.

Hand-off views
~~~~~~~~~~~~~~

``make handoff`` builds these views from the routed layout into
``build/handoff/``:

.. list-table::
   :header-rows: 1

   * - View
     - Files
   * - Layout
     - ``hogfish_cmr.gds``
   * - Abstract
     - ``hogfish_cmr.lef`` (pins on their layers and edges, obstructions on
       M1 to M7, the M8 and M9 power)
   * - Timing
     - ``hogfish_cmr_{func,shift,capture}_{ss,tt,ff}.lib``, one router
       session a corner, from an SDC without driving cells
   * - Netlists
     - ``hogfish_cmr.v``, and ``hogfish_cmr_physical.v`` with the
       physical-only cells
   * - Parasitics
     - ``hogfish_cmr_{ss,tt,ff}.spef``
   * - Constraints
     - ``hogfish_cmr_func.sdc``, ``hogfish_cmr_shift.sdc`` and
       ``hogfish_cmr_capture.sdc``, with the port budgets
   * - IR
     - ``ir/VDD_ir_1.25x.png``, ``ir/VSS_ir_1.25x.png``, node tables, and the
       worst drop of each lane row
   * - Activity
     - ``activity/``, the virus run's activity over the power check's traffic
       window, with a note of its power at TT

Each view is checked against the layout. The abstract's pins and size are
compared with the DEF, each Liberty view's pins with the netlist, and the
setup and hold slack of the port paths with the block's own timing at the
same corner (within 3 ps of optimism and 10 ps of pessimism). The target
needs a finished ``make signoff`` in the same checkout. On r12 it passed in
3 min 0 s.

RTL freeze
~~~~~~~~~~

The RTL was frozen with commit ``afe0408``. It changed once after freeze, in
commit ``258a8f1``. The memory clear now runs in the 128 cycles after the
synchronizer releases the core reset, from row 0, because the twelve bench
runs failed in a four-state start while the row counter had no reset. The
outline of the freeze run stands in the settings and in the locked limits:

.. list-table::
   :header-rows: 1

   * - Outline
     - Width (um)
     - Height (um)
     - Area (um2)
   * - Die
     - 203.904
     - 127.440
     - 25,985.5
   * - Core
     - 199.584
     - 123.120
     - 24,572.8

An RTL change needs a reason from a report, a review or a failing test, named
in its commit.

Open, and why (release 1.0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

These weaknesses of release 1.0 are kept by release 1.1 and are listed for the
record.

- Four of the 30 drawn mutants survive, and two of the 20 in control logic,
  which the bars allow. Mutants 1, 7 and 108 turn on memory reads during the
  memory test that nothing compares. Mutants 10 and 107 only keep a lane's
  clock gate open where it could close (table 3's enable read in place of
  table 2's for lane 4, and lane 9's busy term held high). Mutant 27 changes
  a refill only once a meter has been idle for 2^19 ticks. The check's
  proofs stop at 20 s of CPU whatever ``patience`` is set, so it neither
  proves nor sets aside the first kinds. ``make check-gating`` catches 10 and
  107 as planted faults.
- The ``mbist`` run sees five memories' flags alone at their own bits (13,
  21, 22, 24 and 27) and all 28 together, so two other flags swapped with
  each other would go unseen. Its fault windows are absolute times for the
  0.709 ns period, so a longer preamble or another period makes the run fail
  until the windows move.
- In capture, ``rst_n`` and ``tb_rst_n`` are timed as tester inputs with 40%
  of the period, on the assumption that a pattern may pulse them. No pattern
  set exists yet to confirm how the tester drives them. The ECO's capture
  repair has not had to act on a layout yet, and it refuses any ``func``
  loss, however small. The clock check reads capture's clock pins only
  through ``shift``, whose report is the same.
- The hold margin at the packet bus inputs comes from the routed ECO, which
  repairs them as if they arrived 12 ps early, because the flow's two-corner
  timing reads them 4.4 ps better than sign-off does. The hand-off check
  compares each view with the block read the same way, so it does not judge
  the slack itself (see the integration notes).
- The virus/workload ratio passes by 2.4% at TT in release 1.0 and by 3.1%
  in release 1.1. It is measured without glitch power, and the workload is
  one packet a cycle with one conflict in four.
- The clock check's skew and insertion limits are the project's own (the
  plan, Clock tree).

Release 1.1
-----------

Release 1.1 adds the meter profile read (opcode 8, in the interface page) to
release 1.0 as a functional ECO on its routed layout. The frozen RTL,
testbench, constraints and layout scripts are unchanged, so ``make`` still
rebuilds release 1.0 byte for byte. The RTL and testbench changes are patches
in `eco/eco1/ <../eco/eco1/README.rst>`__. ``make eco1`` applies them to a
copy, synthesizes it with the release's settings and edits the routed release
1.0 database in scripted stages. Its sign-off configuration is
``signoff/hogfish_cmr_eco1.toml``, with the same locked limits, a
``[frozen]`` table on the release's routed DEF and its own goals. How the ECO
came to its shape is in `runs/r14_eco1.rst <../runs/r14_eco1.rst>`__, and its
layout picture, with the added cells marked, is
`runs/r14_eco1.png <../runs/r14_eco1.png>`__.

Release 1.1 is commit ``5ff6fcd``. Its record was made by run r14 (a
``--record`` run on a clean clone of ``edd1a60``) and committed. Run r16 is
a plain ``make THREADS=8 signoff`` (no flags) on a clean clone of
``5ff6fcd`` (`runs/r16_release.rst <../runs/r16_release.rst>`__). The commits
after ``5ff6fcd`` add the gating bench's read checks (see Open, and why
below) and documents, and they change no RTL, layout script or record.

.. list-table::
   :header-rows: 1

   * - Step
     - Run
     - Time
     - Result
   * - A plain ``make THREADS=8 signoff`` on a clean clone of ``5ff6fcd``
     - r16
     - 74 min 28 s
     - Both releases were rebuilt byte for byte, and both configurations gave
       ``SIGNOFF PASS`` with the record judged and every own check passing on
       both layouts
       (`make_signoff_r16.txt <../runs/signoff/make_signoff_r16.txt>`__).
   * - ``signoff run signoff/hogfish_cmr_eco1.toml --release``
     - r16
     - 14 min 47 s
     - Every bar passed on the ECO layout
       (`release_r16.txt <../runs/signoff/release_r16.txt>`__).
   * - ``make handoff RELEASE=1.1``
     - r16
     - 1 min 56 s
     - Every view was built and checked.

Figures of release 1.1
~~~~~~~~~~~~~~~~~~~~~~

The figures below come from run r14 on a clean clone of commit ``edd1a60``
(CI, then ``make signoff-release RELEASE=1.1 SIGNOFF_FLAGS=--record``,
`make_signoff_r14.txt <../runs/signoff/make_signoff_r14.txt>`__). Run r16 on
a clean clone of ``5ff6fcd`` built the same ECO layout and gave the same
figures.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Source
   * - Core clock at SS
     - 709 ps
     - Setup slack +9.0 ps over all modes and corners (``cfg_out_ready``
       into the response header)
     - r14, sign-off
   * - Hold
     - met at every corner
     - +9.2 ps (FF)
     - r14, sign-off
   * - Scan capture
     - met at every corner
     - Setup +554.1 ps (SS), hold +9.2 ps (FF)
     - r14, sign-off
   * - ``cells_added`` (ECO goal)
     - at most 1,382, twice the patch's 691 synthesized cells
     - 645
     - r14, sign-off goals
   * - ``cells_moved`` (ECO goal)
     - 0
     - 0, with 32 cells removed, 0 resized and 1,827 nets rerouted
     - r14, sign-off goals
   * - Frozen ports, pins, pin order, outline, placement, clock tree
     - unchanged but for the listed exceptions
     - 7 of 7 items pass. The 43 new registers and 32 removed cells are
       excepted with their reason.
     - r14, sign-off frozen
   * - Equivalence of the ECO netlist with the patched RTL
     - proved
     - EQUIVALENT, 3,913 points, 9,414 state elements, 14 s
     - r14, ``make equivalence-eco1`` in CI
   * - Bench on the patched RTL
     - every run passes, within 40 s
     - 17 of 17 items, and the runs take 2.9 s in Verilator
     - r14, sign-off bench
   * - Scan
     - 16 balanced chains
     - 16 chains of 583 and 584, and the shift simulation passes 16 of 16
     - r14, ``make check-scan RELEASE=1.1``
   * - Clock skew and insertion
     - 30 ps, memories within 15 ps, 300 ps latest
     - 26.3 ps, +8.9 ps, 228.8 ps at SS
     - r14, ``make check-clock RELEASE=1.1``
   * - SLVT share
     - at most 25%
     - 7.6%
     - r14, ``make check-vt RELEASE=1.1``
   * - Static IR drop at the virus power
     - 2.4%
     - 1.31% VDD, 1.18% VSS at 128.8 mW (traffic window)
     - r14, sign-off
   * - IR at 1.25 x virus power, own map
     - 3% per rail
     - 1.64% VDD, 1.48% VSS
     - r14, ``make ir-map RELEASE=1.1``
   * - Virus vs workload cell power
     - at least 1.3
     - 1.340 at TT (58.142 mW against 43.390 mW over the traffic windows), a
       margin of 3.1%, and 1.343 at FF
     - r14, ``make power-ratio RELEASE=1.1``
   * - Coverage
     - 90% of lines and branches
     - 99.7% and 99.4% by the patched bench alone
     - r14, sign-off
   * - Mutants
     - 26 of 30, and 14 of 20 in control logic
     - 26 of 30, 20 of 20
     - r14, sign-off
   * - Four-state start
     - the bench passes from an unknown start
     - every run passes (patched copy)
     - r16, ``make four-state RELEASE=1.1``

The sign-off command on the ECO layout in r14
(``make signoff-release RELEASE=1.1 SIGNOFF_FLAGS=--record`` on the clean
clone of ``edd1a60``) passed 30 checks and failed one. The faults check's
``flag_never_clears`` was planted in ``rtl/`` but not seen by the bench,
which reads the patched copy that the fault's build did not make again. The
configuration now rebuilds the copy for the two bench faults
(``build = "... make eco1-src"``). With it, a whole
``signoff run signoff/hogfish_cmr_eco1.toml`` (no flags) in the working tree
at ``fab5e98``, on the r14 layout, gave ``SIGNOFF PASS``, 32 checks with
faults 7 of 7 and the record judged 18 of 18 (run r15,
`signoff_eco1_r15.txt <../runs/signoff/signoff_eco1_r15.txt>`__). Every own
check on the ECO layout passed in that run, and CI passed on the same clean
clone in 1,177 s. The four-state run of that clone read the release 1.0 RTL,
a fault of the make target that was mended in ``b2c9090``. The patched
copy's four-state run passed in r16. Run r16 is the clean-clone run that the
release procedure asks for, and it passed every check, faults and record
included.

Open, and why (release 1.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

These weaknesses of release 1.1 are listed for the record.

- The endpoints whose cones are copied are listed by hand from the RTL change
  (``eco/eco1/endpoints.txt``), and the terms of ``result_q[47:0]`` and the
  response header are written by hand (``eco/eco1/datapath_patch.py``). Both
  rest on the equivalence proof of the ECO netlist with the patched RTL,
  which passes, and on sign-off's equivalence and RTL checks.
- The net matcher of ``scripts/eco_cones.py`` accepts some nets by
  simulation alone where a proof is too large (126 in the last run). The
  same proof covers every net that the patch reuses.
- The ``[frozen]`` exceptions name the 32 cells that this ECO removes. A
  change of the ECO's flow that removes others fails the frozen check until
  the list follows.
- The testbench does not check that a read takes no slot while the memory
  test runs. The gating bench (patched after the r14 record,
  ``make check-gating RELEASE=1.1``, in CI) checks that 50 reads open no gate
  of an unmapped, idle lane, but only reads taken at once. A read that waits
  for a loaded meter lane or is answered busy, a read beside gated traffic,
  and a profile write are not judged against the gates.
- Some new registers joined chain elements up to about 100 um away. Shift
  timing is met (+2,345.7 ps setup, +9.2 ps hold at FF).
- ``make signoff`` now runs both releases, about twice as long as before.

Release 1.2
-----------

Release 1.2 adds spare cell clusters to the routed release 1.1 layout, as a
scripted stage that moves, resizes and removes no cell of release 1.1 but
fill (the plan, Spare cells). ``make spare-plan`` covers every standard cell
outside the pin-side channels, and every channel's open end, within 15 um of
a cluster. It places 79 clusters of 17 cells (4 NAND2, 2 NOR2, 3 inverters,
AOI22, OAI22, XOR2, BUFx4, 2 scan flops, and the cluster's own TIELO and
TIEHI), 1,343 cells, all of the regular threshold. ``make spare`` places them
on fillers only, ties every input, hangs each spare flop on its nearest
free-running ``clk`` leaf, routes the tie nets and clock stubs incrementally
and refills. Its configuration is ``signoff/hogfish_cmr_spare.toml``, with
the same locked limits, the patched design of release 1.1, a ``[frozen]``
table on the release 1.1 layout and goals of exactly 1,343 cells added, none
moved or resized. The first run is
`runs/r17_spare.rst <../runs/r17_spare.rst>`__, and its picture, with every
spare marked, is `runs/r17_spare.png <../runs/r17_spare.png>`__.

Release 1.2 is commit ``66da08c``. The commits after ``66da08c`` change
documents only.

.. list-table::
   :header-rows: 1

   * - Step
     - Run
     - Time
     - Result
   * - ``make signoff-release RELEASE=1.2 SIGNOFF_FLAGS=--record`` on a
       clean clone of ``b4ea178``
     - r18
     - 55 min 26 s
     - Releases 1.0 and 1.1 were rebuilt byte for byte, the spare layout was
       built (byte for byte r17's), every own check on it passed, and the run
       gave ``SIGNOFF PASS`` (`runs/r18_record.rst <../runs/r18_record.rst>`__,
       `make_signoff_r18.txt <../runs/signoff/make_signoff_r18.txt>`__).
   * - A plain ``make THREADS=8 signoff`` (no flags) on a clean clone of
       ``66da08c``
     - r19
     - 131 min 26 s
     - All three releases were rebuilt byte for byte, and all three
       configurations gave ``SIGNOFF PASS`` with the record judged and every
       own check passing on every layout
       (`runs/r19_release.rst <../runs/r19_release.rst>`__,
       `make_signoff_r19.txt <../runs/signoff/make_signoff_r19.txt>`__).
   * - ``signoff run signoff/hogfish_cmr_spare.toml --release``
     - r19
     - 19 min 35 s
     - Every bar passed on the spare layout
       (`release_r19.txt <../runs/signoff/release_r19.txt>`__).
   * - ``make handoff RELEASE=1.2``
     - r19
     - 2 min 18 s
     - Every view was built and checked, with the cluster table.

Figures of release 1.2
~~~~~~~~~~~~~~~~~~~~~~

The figures below come from run r18 on a clean clone of ``b4ea178``, on the
same layout as r17. Run r19 built the same layout and held them within 2%
(record check).

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Source
   * - Core clock at SS
     - 709 ps
     - Setup slack +9.4 ps over all modes and corners
     - r18, sign-off
   * - Hold
     - met at every corner
     - +9.1 ps (FF)
     - r18, sign-off
   * - ``cells_added`` (goal)
     - exactly the planned 1,343
     - 1,343
     - r18, sign-off goals
   * - ``cells_moved``, ``cells_resized`` (goals)
     - 0
     - 0 and 0, with 0 cells removed but fill and 458 nets rerouted
     - r18, sign-off goals and frozen
   * - Frozen ports, pins, pin order, outline, placement, clock tree, netlist
     - unchanged but ``spare_*``
     - 8 of 8 items pass, with 158 clock tree and 1,343 netlist changes
       allowed and fill not named
     - r18, sign-off frozen
   * - Reach
     - every standard cell outside the pin-side channels, and every
       channel's open end, within 15 um of a cluster
     - 14.45 um to cells, 14.30 um to open ends. The check fails with
       cluster 0 removed (15.90 um).
     - r18, ``make check-spare``, ``make check-spare-dropped``
   * - Mix, ties, threshold
     - the cluster of the plan in every cluster, RVT
     - 79 of 79 clusters, 0 misses
     - r18, ``make check-spare``
   * - Spare flop to its leaf
     - at most 10 um, free-running ``clk``
     - 8.99 um, with 158 flops on 64 leaves
     - r18, ``make check-spare``
   * - Unconstrained endpoints
     - none
     - 0
     - r18, spare stage and sign-off ``constrained``
   * - Equivalence with the patched RTL
     - proved
     - EQUIVALENT, with 9,414 state elements against 9,572 (the 158 spare
       flops)
     - r18, ``make equivalence-spare``
   * - Scan
     - 16 balanced chains, no spare on one
     - 16 chains of 583 and 584, and the shift simulation passes 16 of 16
     - r18, ``make check-scan RELEASE=1.2``
   * - Clock skew and insertion
     - 30 ps, memories within 15 ps, 300 ps latest
     - 26.3 ps, +8.7 ps, 228.8 ps at SS
     - r18, ``make check-clock RELEASE=1.2``
   * - SLVT share
     - at most 25%
     - 7.4%
     - r18, ``make check-vt RELEASE=1.2``
   * - Static IR drop at the virus power
     - 2.4%
     - 1.39% VDD, 1.18% VSS at 129.1 mW
     - r18, sign-off
   * - IR at 1.25 x virus power, own map
     - 3% per rail
     - 1.74% VDD, 1.48% VSS
     - r18, ``make ir-map RELEASE=1.2``
   * - Virus vs workload cell power
     - at least 1.3
     - 1.337 at TT (58.494 mW against 43.739 mW over the traffic windows), a
       margin of 2.8%, and 1.341 at FF
     - r18, ``make power-ratio RELEASE=1.2``
   * - Four-state start, gating bench
     - pass
     - pass (patched copy)
     - r18, r19
   * - Hand-off views with the cluster table
     - built and checked
     - LEF 15, Liberty 27 and port slack 559 to 622 paths a view passed. The
       LEF is byte for byte release 1.1's, and the port slack is within
       18.9 ps of release 1.1's views.
     - r19 ``make handoff RELEASE=1.2``, r17 comparison

The worst slack of the flow's own extracted timing (``make timing``) is
given below for release 1.1 (r16 layout) against release 1.2 (r18):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - ``func``
     - +8.9 / +9.8 ps
     - +20.4 / +20.2 ps
     - +122.8 / +122.7 ps
     - +9.3 / +9.3 ps
   * - ``shift``
     - +2,335.4 / +2,336.5 ps
     - +20.4 / +20.2 ps
     - +2,662.5 / +2,662.6 ps
     - +9.3 / +9.3 ps
   * - ``capture``
     - +510.2 / +511.0 ps
     - +20.4 / +20.2 ps
     - +745.1 / +745.5 ps
     - +9.3 / +9.3 ps

Open, and why (release 1.2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

These weaknesses of release 1.2 are listed for the record.

- The greedy cover is not the smallest. In r17, 19 of the 79 clusters could
  each be taken out alone with every cell still in reach (open ends not
  counted). ``make check-spare-dropped`` removes cluster 0, which is needed.
- A spare flop must hang within 10 um of a free-running leaf, and few leaves
  are free-running in the sparse corners of the west band and in the lane
  logic. So 35 of the 158 spare flops stand over 5 um from the centre of
  their cluster's gates, up to 20.2 um (cluster 18, a one-off count from the
  plan). A change that takes such a flop routes that far.
- The spare flops load 64 clock leaves, at most 8 on one. Port slack in the
  hand-off views moved by up to 18.9 ps against release 1.1's (run r17). The
  worst clock pin slew at TT is now a spare flop's (42.1 ps, limit 60), and
  the worst VDD drop moved to a leaf that took spare flops (1.74% at 1.25
  times the virus power, against 1.64% in release 1.1).
- The planned count is the planner's output. A change of the planner or of
  the release 1.1 layout changes it, and the goal in
  ``signoff/hogfish_cmr_spare.toml`` must then follow by hand.
- The own check judges a channel's open end by the middle point of its short
  edge, and takes any buffer-driven net of even inversion behind ``clk`` as
  a leaf. The chains file that it reads for release 1.2 is release 1.1's
  copy.
- The spare stage's own route summary reads ``func`` only. ``shift`` and
  ``capture`` are read by ``make timing RELEASE=1.2`` and by sign-off.
- ``make signoff`` now runs three releases (about 100 minutes here).

Release 1.3
-----------

Release 1.3 sets the block's revision to 2. ``IDCODE`` reads
``32'h20C3_A001`` and the status result carries 2 in bits [27:24], so that a
test program and a driver can tell the releases apart (the interface page,
and the integration notes, Release 1.3). It is the block's first metal-only
change (the plan, Revision 2 as a metal-only change). The RTL and bench
changes are patches in ``eco/eco2/`` on top of release 1.1's, and
``make eco2-reason`` shows the reason: the patched bench's two new checks
fail on the release 1.2 RTL and routed netlist.

``make eco2`` checks that the rebuilt release 1.2 DEF and every GDS layer
match the digests recorded in ``eco/eco2/base_digests.tsv``. It then wires
seven spares of clusters 33 and 14 from the table ``eco/eco2/edits.tsv``
(23 pin edits, 7 new nets), routes the changed nets on M2 to M7 with no
repair, and writes the views without refill. Its configuration is
``signoff/hogfish_cmr_eco2.toml``, with the same locked limits, the 1.3
patched copy, ``[frozen]`` on the release 1.2 layout and goals of no cell
added, removed, moved or resized. The frozen table holds the ports, pins, pin
order, outline, base layers, clock tree, and the power layers M8, M9, V7 and
V8 equal. The first layout is run r20
(`runs/r20_metal.rst <../runs/r20_metal.rst>`__), and its picture, with the
used spares in red, is `runs/r20_metal.png <../runs/r20_metal.png>`__.

Release 1.3 is commit ``951ec1a``. The commits after ``951ec1a`` change
documents only.

.. list-table::
   :header-rows: 1

   * - Step
     - Run
     - Time
     - Result
   * - ``make signoff-release RELEASE=1.3 SIGNOFF_FLAGS=--record`` on a
       clean clone of ``daa26db``
     - r21
     - 63 min 50 s
     - All four layouts were rebuilt byte for byte those of r20 (the base
       check passing on the rebuilt release 1.2), every own check passed,
       and the run gave ``SIGNOFF PASS``
       (`runs/r21_record.rst <../runs/r21_record.rst>`__,
       `make_signoff_r21.txt <../runs/signoff/make_signoff_r21.txt>`__).
   * - A plain ``make THREADS=8 signoff`` (no flags) on a clean clone of
       ``951ec1a``
     - r22
     - 130 min 3 s, the layouts first and then two lanes
     - All four releases were rebuilt byte for byte, and all four
       configurations gave ``SIGNOFF PASS`` with the record judged and every
       own check passing on every layout
       (`runs/r22_release.rst <../runs/r22_release.rst>`__,
       `make_signoff_r22.txt <../runs/signoff/make_signoff_r22.txt>`__).
   * - ``signoff run signoff/hogfish_cmr_eco2.toml --release``
     - r22
     - 26 min 12 s
     - Every bar passed on the release 1.3 layout
       (`release_r22.txt <../runs/signoff/release_r22.txt>`__).
   * - ``make handoff RELEASE=1.3``
     - r22
     - 4 min 48 s
     - Every view was built and checked, with the LEF byte for byte release
       1.2's, every view compared with release 1.2's, the list of changed
       masks and the cluster table with the used spares.

Figures of release 1.3
~~~~~~~~~~~~~~~~~~~~~~

The figures below come from run r20, in the working tree at ``c67c887``,
where ``signoff run signoff/hogfish_cmr_eco2.toml`` passed 31 checks and
failed only ``record``, which had no row for the new configuration
(`eco2_r20.txt <../runs/signoff/eco2_r20.txt>`__). Runs r21 and r22 built
the same layout and held them (record check).

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Source
   * - Core clock at SS
     - 709 ps
     - Setup slack +9.5 ps over all modes and corners
     - r20, sign-off
   * - Hold
     - met at every corner
     - +9.1 ps (FF)
     - r20, sign-off
   * - ``cells_added``, ``cells_removed``, ``cells_moved``,
       ``cells_resized`` (goals)
     - 0
     - 0, 0, 0 and 0, with 20 nets rerouted
     - r20, sign-off goals and frozen
   * - Frozen ports, pins, pin order, outline, base layers, clock tree, M8,
       M9, V7, V8
     - unchanged
     - 10 of 10 items pass, no exception
     - r20, sign-off frozen
   * - Masks
     - only M1 to M7 and V1 to V6 change
     - M1 to M7 and V1 to V6 changed, 30 layers unchanged. The check fails on
       the release 1.1 GDS (16 base layers), and the base check fails on a
       cell moved one site.
     - r20, ``make check-masks``, ``check-masks-bad``, ``check-base-moved``
   * - Revision at the ports
     - ``IDCODE`` ``32'h20C3_A001``, status [27:24] = 2
     - The bench passes on the 1.3 RTL and routed netlist, and both checks
       fail on release 1.2.
     - r20, sign-off bench, and ``make eco2-reason``
   * - Equivalence with the 1.3 RTL
     - proved
     - PASS, by the own proof and by sign-off ``equiv`` and ``rtl``
     - r20, ``make equivalence-eco2``
   * - Spares at 1.3
     - mix and reach over used and unused cells, used as the table lists,
       unused still tied
     - 79 clusters, reach 14.45 um, 7 used in 2 clusters, 0 misses. The check
       fails with a row taken out.
     - r20, ``make check-spare RELEASE=1.3``, ``check-spare-unlisted``
   * - Scan
     - 16 balanced chains
     - 16 chains of 583 and 584, and the shift simulation passes 16 of 16
     - r20, ``make check-scan RELEASE=1.3``
   * - Clock skew and insertion
     - 30 ps, memories within 15 ps, 300 ps latest
     - 26.3 ps, +8.7 ps, 228.8 ps at SS
     - r20, ``make check-clock RELEASE=1.3``
   * - SLVT share
     - at most 25%
     - 7.4%
     - r20, ``make check-vt RELEASE=1.3``
   * - Static IR drop at the virus power
     - 2.4%
     - 1.39% VDD, 1.18% VSS at 129.1 mW
     - r20, sign-off
   * - IR at 1.25 x virus power, own map
     - 3% per rail
     - 1.74% VDD, 1.48% VSS
     - r20, ``make ir-map RELEASE=1.3``
   * - Virus vs workload cell power
     - at least 1.3
     - 1.337 at TT (58.495 mW against 43.739 mW), 1.341 at FF
     - r20, ``make power-ratio RELEASE=1.3``
   * - Mutants, coverage
     - 26 of 30, lines and branches
     - 26 of 30 (the four survivors of release 1.0), 99.7% and 99.4%
     - r20, sign-off
   * - Hand-off
     - LEF byte for byte 1.2's, port slack compared
     - The LEF is identical, and the largest arc change is 0.21 ps. Port
       slack without the reconvergence credit is within 0.3 ps (1.0 ps in
       reports of four digits).
     - r20 working tree, ``check_handoff.py compare``. r22
       ``make handoff RELEASE=1.3`` (LEF 15, Liberty 27, port slack 552 to
       617 paths a view passed).

In the flow's own extracted timing (``make timing``), the worst slack of
every mode and corner is the same at 1.2 and 1.3 (r20). In the stage's own
timing, ``result_q[25]``, the changed ``clk`` register, went from +54.8 to
+16.1 ps of setup at SS.

Open, and why (release 1.3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

No release has a sign-off item open. ``signoff/pending`` is empty, and run
r22 gave ``SIGNOFF PASS`` on releases 1.0, 1.1, 1.2 and 1.3 from a clean
clone of ``951ec1a``. What stays open are the weaknesses of each release,
listed for the record. Those of release 1.3 follow.

- The status load and the Capture-DR terms were found with a one-off
  truth-table script over the routed release 1.2 netlist, which is not kept.
  The table names the synthesized nets (``net11272``, ``_26540_``,
  ``_26541_`` and the registers' old next-state nets), which hold only on
  that layout. The digest gate stops the stage on any other base, and the
  stage checks every row's start net.
- ``eco1_dp_348``, the AO22 that drove ``result_q[25]``, is left on the
  layout driving nothing, because no cell may be removed. Its inputs now load
  both it and the spare AOI22.
- The status load is made 85 um from cluster 33, so its net runs that far.
  ``result_q[25]`` kept +16.1 ps of setup at SS in the stage's own timing,
  above the block's worst path, against +54.8 ps before.
- The digests were written from the rebuild of release 1.2 in run r20, not
  from run r19's layout, which was not kept. Releases 1.0 to 1.2 rebuilt
  byte for byte twice in r20, and the release 1.2 record judges the rebuild
  in a plain ``make signoff``.
- The GDS merge writes the DEF's placement blockages on layer 31/0, which
  the kit's layer map does not name, so the mask check names it by hand
  (``--layer 31/0=PLACEMENT_BLK``). The layer digests are strict about how
  shapes are stored, so a merge that writes the same shapes otherwise fails
  the check.
- The spare check at 1.3 does not read the release 1.2 DEF, so it cannot
  confirm the start net of a pin of a register. The stage checks that.
- At SS and TT the hand-off views' port budgets count from another register
  at 1.3, because the mean clock arrival moved. The reconvergence credit of
  some port paths changed by up to 15.0 ps, while the paths' own delays
  moved by at most 0.3 ps.
- The reason's gate-level runs cover ``reset_tap`` and ``config`` from a
  zero start only.
- ``make signoff`` runs four releases, in two lanes after the layouts are
  built (130 min here in r22). Two whole sign-off runs at once fit this
  machine's 47 GB. A third, started beside them in r22, was stopped by the
  out-of-memory killer, so run ``--release`` apart from the lanes.

Release 2.0, the 1.5 GHz grade
------------------------------

Release 2.0 is the release 1.3 function laid out afresh at 666 ps (1.5 GHz)
in the release 1.0 outline, bands, macro rows, grid and bumps, with the pins
of releases 1.0 to 1.3, so that a chip can take either grade into the same
slot (doc/plan.rst, Release 2.0: the 1.5 GHz grade). It is a new mask set.
Releases 1.0 to 1.3 keep their layouts: the rebuild after every change of a
shared script gave their four routed DEFs byte for byte, and the digest check
of the release 1.2 base passed.

Runs
~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Where
     - What it decided
   * - `r23 <../runs/r23_grade.rst>`_
     - working tree, ``0b800db``
     - The first layout. No path was 33 ps short at placement (+19.6 ps,
       ideal clocks), so the RTL stays release 1.3's. The routed repair
       stopped on a capture figure that a new extraction alone had moved by
       0.3 ps (``CAPTURE_LOSS_PS``), and the final timing read -0.9 ps on
       the packet inputs, whose hold delay cells fill what the port lost.
   * - `r24 <../runs/r24_grade.rst>`_
     - working tree
     - The routed repair aims at 14 ps (``SETUP_MARGIN_ECO``): +7.8 ps in
       the final timing and +7.0 ps at sign-off. Four clock gate ``SE``
       pins read 334 ps against their 320 ps limit, since every mode holds
       ``scan_en`` constant and no repair saw the enable's tree.
   * - `r25 <../runs/r25_grade.rst>`_
     - working tree, ``6f5f703``
     - The grade's enable stage (``flow/grade_enable.tcl``) frees
       ``scan_en`` and repairs the limits on the routes: 17 pins over, then
       none. Sign-off slack +10.1 ps and electrical passed, and every own
       check passed.
   * - `r26 <../runs/r26_record.rst>`_
     - clean clone of ``06bd145``
     - ``SIGNOFF PASS`` with the record written (commit ``140982b``). The
       power ratio failed because it read release 1.0's memory power; with
       the grade's configuration (``2ed6bab``) the same reports give 1.338.
   * - `r27 <../runs/r27_release.rst>`_
     - clean clones of ``2ed6bab``
     - The plain ``make signoff``: releases 1.0 to 1.3 passed with their
       record judged; the grade's lane, stopped when the disk filled, passed
       when run again alone (``SIGNOFF PASS``, 32 passed, record 18 of 18,
       power ratio 1.338 at TT). ``--release`` on the grade passed (32
       passed), and ``make handoff RELEASE=2.0`` passed. Release 2.0 is
       named as ``2ed6bab``.

Figures
~~~~~~~

The README holds the grade's targets against its results, from r26.
Power and IR follow the plan's scaling: the memories count 2.67 and
1.60 mW, the virus power is 140.3 mW (137 mW expected), and the drop at 1.25
times the virus power is 1.83% (1.85% expected).

Open, and why (release 2.0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Release 2.0 is commit ``2ed6bab``. Its plain ``make signoff`` (r27) ran
  the grade's lane twice: the first stopped at the sign-off's layout export
  when the disk filled with this session's other clones, and the lane
  command was run again alone in the same clone, where it passed.
- The record run r26 failed its last own check (the power ratio's memory
  figures) and ran on ``06bd145``. ``2ed6bab`` adds the record and that
  check's fix, and changes no layout input; r27 judged the record (18 of 18).
- The hand-off's virus activity (``make handoff-activity``) passes no design
  description, so for the grade it ran release 1.0's bench at 0.709 ns on
  the grade's netlist, and found no window power because the power ratio's
  runs were still writing it. ``build/handoff_g1500/activity`` is therefore
  not the grade's. Releases 1.1 to 1.3 took release 1.0's description the
  same way, at their own period.
- The packet inputs hold the worst setup path (+10.1 ps at sign-off),
  between a capture register clocked 37 ps early at SS and hold delay cells
  sized for FF. The routed repair's own extraction reads these paths about
  7 ps high, which the grade's 14 ps margin covers.
- The flow's 12 ps hold pad on the clock inputs (kept from release 1.0)
  leaves the capture mode's FF hold at +1.3 ps in the routed repair's own
  figures; sign-off reads +8.1 ps of hold.
- The enable stage repairs with ``scan_en`` free and times the modes again
  with it held, but no mode's own timing carries the enable's slew; only
  that stage and sign-off judge it.
- ``make signoff`` now judges five configurations in two lanes, three of
  them in one lane (1.0, 1.3 and the grade, which share the release 1.3
  copy). In r27 the layouts took 14 min and each release about 56 min, so
  the whole run takes about three hours.
- The grade's spare check is seen to fail with cluster 3 removed, not cluster
  0 as at release 1.2, because cluster 0's neighbours reach every cell in the
  grade's plan.

Closed up to release 2.0
------------------------

- Specification, review table, integration notes and IR hot-spot record,
  and a reference model with 42 tests. Murphi models of the configuration
  protocol and the counter lane (``make model``, outside CI).
- RTL of every unit. A testbench of twelve runs, plus a meter lane bench,
  the ``saturation`` run and the lane clock gating bench, with coverage of
  99.7% of lines and 99.4% of branches by the twelve runs alone. The memory
  models take stuck-at faults by plusarg (``tb/README.rst``, Memory faults),
  and the ``mbist`` run judges the memory test's failure flags with them.
- Constraints for ``func``, ``shift`` and ``capture``. Floorplan with a fixed
  outline, power grid to M9 with bumps, placement, scan stitching, clock tree
  with the memory clock cells beside their leaf drivers, routing, a routed
  ECO stage that repairs ``func`` and ``capture``, and GDS at full size.
- Every check of the sign-off command, in the whole run (``SIGNOFF PASS``)
  and at the release bars, on one layout from a clean checkout, with the
  record judged. This is r13 on ``710341f`` (release 1.0), r16 on
  ``5ff6fcd`` (release 1.1 and release 1.0 again), r19 on ``66da08c``
  (release 1.2 and both earlier releases again) and r22 on ``951ec1a``
  (release 1.3 and the three earlier releases again). The release procedure
  is given above.
- Release 1.3's specification (``IDCODE`` version 2 and the status revision
  in the interface page, each from 1.3), plan (the plan, Revision 2 as a
  metal-only change), review rows 21 to 24 and integration notes (how to
  tell every release apart, the masks that change). The RTL and bench
  patches in ``eco/eco2/`` with the reason shown on release 1.2
  (``make eco2-reason``). The metal stage on the routed release 1.2 database
  after its digest check (``make eco2``), with the table of edits, seven
  spares and no cell added, removed, moved or resized. Its sign-off
  configuration with ``[frozen]`` (base layers, clock tree, M8, M9, V7, V8)
  and zero goals. The mask check, the spare check at 1.3 and their failures
  on bad inputs, the proof of its netlist, every own check of release 1.2 on
  its layout, and the 1.3 hand-off compared with release 1.2's (runs r20 to
  r22). Release 1.3 was named as ``951ec1a`` (run r22).
- The hand-off test views' header line no longer names the router.
- Release 1.2's plan (the plan, Spare cells), review rows 18 to 20 and
  integration notes. The spare plan, the spare stage on the routed release
  1.1 database (``make spare``), its sign-off configuration with
  ``[frozen]`` and exact goals, the own spare check with its failure on a
  cluster removed, the equivalence of its netlist with the patched RTL,
  every own check of release 1.1 on its layout and the 1.2 hand-off with the
  cluster table (runs r17 to r19). Release 1.2 was named as ``66da08c`` (run
  r19).
- Release 1.1's specification (opcode 8 in the interface page, marked as
  from 1.1), model and review rows (the design review, rows 14 to 17). The
  RTL and testbench patches in ``eco/eco1/``. The ECO as scripted stages on
  the routed release 1.0 database (``make eco1``), its sign-off
  configuration with ``[frozen]`` and its goals, the equivalence of its
  netlist with the patched RTL, every own check on its layout and the 1.1
  hand-off views (runs r14 and r16). Release 1.1 was named as ``5ff6fcd``
  (run r16).
- Own checks: shift simulation of every chain, four-state start, outline,
  threshold mix, clock skew and insertion at every register and memory clock
  pin, lane clock gating, IR map at 1.25 times the virus power, virus
  against workload power at TT and FF, stage-log constraint check, route
  summary, equivalence of the routed netlist with the RTL, and the hand-off
  view checks.
- Hand-off views in three modes, IR maps and tables, and virus activity, all
  built by ``make``.
- Up to release 2.0, CI ran the unit tests, the function checks, the gating
  bench, the flow at full size through detailed routing and the ECO, the
  goals on the routed layout and the equivalence check. It then ran release
  1.1's ECO through detailed routing, its logs and route check, the sign-off
  command's lock, design and bench checks on the patched copy and the proof
  of the ECO netlist against the patched RTL, and the later releases' stages
  and checks as they came.

CI passed on these clean clones:

.. list-table::
   :header-rows: 1

   * - Commit
     - What CI covered
     - Time
   * - ``edd1a60``
     - releases 1.0 and 1.1
     - 1,177 s
   * - ``fab5e98``
     - releases 1.0 and 1.1
     - 956 s
   * - ``87c29ae``
     - releases 1.0 and 1.1, with the gating bench on the patched copy
     - 899 s
   * - ``21e4b64``
     - with release 1.2's spare stage, own spare check and proof added
     - 1,306 s
   * - ``5679e52``
     - the same
     - 951 s
   * - ``5499304``
     - with release 1.3's reason, metal stage, mask, spare and proof checks
       and the sign-off lock, design and bench checks on its copy added
       (beside the r21 run)
     - 1,610 s
   * - ``c45bd7d``, the commit that names release 1.3
     - the same
     - 1,428 s
   * - ``ef90fc2``
     - with the 1.5 GHz grade built beside the release chain and its checks
       added (beside the r26 run, which took 8 of the 15 cores)
     - 1,944 s

The CI run before the one on ``5499304``, on ``daa26db``, failed at the
release 1.3 sign-off checks because nothing had written the 1.3 copy yet.
Commit ``5499304`` fixed that. The first run with the grade, on ``06bd145``,
failed after 275 s because the release 1.3 reason ran before anything had
written the release 1.1 copy that it reads; ``ef90fc2`` writes it first.

Make targets
------------

The README lists the main targets. This table gives every target and what it
runs. ``RELEASE=1.4`` (the default) or ``RELEASE=2.1`` chooses the grade.

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make ci``
     - The test command. It runs the unit tests, validates both sign-off
       configurations, writes the patched copy and runs the gating bench,
       then sign-off's lock, design and bench checks on both grades (with
       coverage and mutants on the 1.41 GHz one). It builds both layouts side
       by side (``CI_THREADS`` threads each, 7 by default) and runs, for
       each, the stage-log checks, the route checks of the enable and spare
       stages with the unconstrained endpoints, the floorplan check with the
       pins against the slot, the scan shift through every chain, the early
       sign-off check on the placed DEF, the spare check and its failure with
       a cluster removed, and the proof of the routed netlist against the
       patched RTL.
   * - ``make signoff``
     - Both layouts to GDS side by side, then for each grade in turn
       (``LANE_THREADS`` threads, 7 by default) every own check, the whole
       sign-off command, then the IR map and the power ratio, each into
       ``build/signoff_logs/``. It fails at the end if any failed, and names
       each sign-off verdict. ``SIGNOFF_FLAGS=--record`` writes
       ``runs/signoff.csv``.
   * - ``make signoff-release RELEASE=2.1``
     - The same for one grade. For the 1.5 GHz grade it builds the 1.41 GHz
       layout too, whose routed DEF its ``[frozen]`` table reads.
   * - ``make eco2-src``
     - The patched copy in ``build/eco2/src/``: the RTL, bench, constraints
       and tools with the release 1.1 and revision 2 patches, each applied
       exactly.
   * - ``make grade-synth``, ``make grade-place``, ``make grade-route``,
       ``make grade``
     - The grade's synthesis, placement, routing with its repair, and the
       whole layout with the enable and spare stages and timing in every
       mode, into ``build/g1410/`` or ``build/g1500/``.
   * - ``make timing``, ``make check-scan``, ``make check-clock``,
       ``make check-gating``
     - Extracted timing in the three modes with the memory paths, the shift
       simulation through every chain, the clock check and the lane clock
       gating check.
   * - ``make four-state``, ``make equivalence-grade``, ``make check-vt``,
       ``make check-logs``, ``make check-route``, ``make check-spare``,
       ``make check-spare-dropped``
     - The own checks that ``make signoff`` runs.
   * - ``make ir-map``, ``make power-ratio``
     - The IR map at 1.25 times the virus power from the last sign-off run,
       and the virus/workload power ratio.
   * - ``make early``, ``make check-floorplan``
     - The early sign-off check and the floorplan check with the slot's pins
       on the placed DEF.
   * - ``make handoff``
     - The hand-off views, IR maps, spare cluster table and virus activity
       into ``build/handoff_1410/`` or ``build/handoff_1500/``, each view
       checked against the layout. For the 1.5 GHz grade it also checks that
       the abstract's outline and pins are the 1.41 GHz grade's.
   * - ``make bench``
     - Every testbench run in Verilator (``tb/run_bench.sh simulator`` for
       the team's simulator). The test access port bench runs in the patched
       copy (``build/eco2/src/tb/run_bench.sh tap``).
   * - ``make model``
     - The Murphi models.
