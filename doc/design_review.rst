Design review
=============

The plan was reviewed twice before the RTL. Each review worked concrete cases
through the plan and reported only faults it could show. The tables keep each
fault that held, its severity, the fix now in the plan and the interface, and
the test or run that covers it. The test names are runs of the top-level
testbench (``+test=NAME``) unless another bench or run is named.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The lane clock gate followed only the tables and the window. A table
       moved from lane 3 to lane 5 while an update for lane 3 was in S1 to S3
       lost it at a gated edge, and a read and clear of an unmapped lane got no
       clock, so the response stream hung.
     - high
     - The gate is also enabled by any update for the lane in S1 to S3, by
       the window, and by an offered access. The offered access is held on the
       free clock.
     - ``remap``: a remap at every cycle offset of a packet in flight, then a
       read and clear of the old lane
   * - 2
     - An access waited for an idle lane cycle without bound. With one table
       hitting lane 0 in every packet, a read of lane 0 never entered, and the
       request behind it waited for ever. Profile writes hung the same way.
     - high
     - An access to the lane's other memory co-issues with the update, and an
       access that finds no slot in 256 cycles is answered busy.
     - ``busy``; the counter-lane protocol model
   * - 3
     - A meter read at M2 sampled the row that M8 wrote at the same edge when
       two packets of one meter were six cycles apart. The real memory leaves
       that read undefined.
     - high
     - M2 does not enable the token-state read when its index equals the one
       written at that edge; the result is forwarded from the history.
     - ``meter_same`` with the wrapper's same-edge assertion
   * - 4
     - Ready and valid outputs came from synchronously reset registers. A beat
       was taken at the first edge after ``rst_n`` fell, the outputs were
       unknown at power-up, and ready was still low in the first cycle after
       the release.
     - high
     - ``cfg_in_ready``, ``cfg_out_valid`` and ``color_valid`` are gated by
       the reset synchronizer's level, and the ready register is released one
       stage early.
     - ``reset_core``, ``config``, and the four-state reset simulation
   * - 5
     - Clamping the elapsed time at 28 bits refilled a meter of CIR 2 (about
       1 Mb/s) with a 500,000-byte burst to only 131,072 bytes after 10 s idle.
     - medium
     - The clamp is 32 bits and the products 24 x 32 bits, exact for every
       rate and burst.
     - meter lane unit bench (``cmr_meter_lane_tb``) and the model's own test
   * - 6
     - Clocking the macros 50 ps late to ease hold raised the hold target at
       the macro pins to 108 ps at FF, about 4,000 more delay cells.
     - high
     - The macros are clocked with the lane registers, with no intended skew,
       and the hold cells (about two a live input) are in the size estimate.
     - hold at FF after the clock tree, with the delay-cell count in runs/
   * - 7
     - The IR split of 6 + 5 + 6 mV exceeded the 16.8 mV allowance, and a sheet
       estimate of the checkerboard bumps gave 9 mV in M8 and M9 alone.
     - high
     - The split is 9 + 3.5 + 4 mV, with M8 and M9 each about 90% covered by
       alternating straps and power straps on M7. The bump pitch stays 50 um.
     - sign-off IR at the virus power with the bump model, and the project's
       own map at 1.25 times that power
   * - 8
     - Four meter macros along a 55 um band edge left 4.8 um for three
       pin-side channels that each need room for hold cells.
     - medium
     - The meter band is about 64 um wide and each counter slice about 13 um.
     - the floorplan check in CI (halos and channel widths)
   * - 9
     - For back-to-back packets on one meter, M8 held the refill, the burst
       minimum, both comparisons and the subtraction, about 900 ps at SS.
     - medium
     - M7 forms the refill for each of the previous packet's outcomes, already
       compared with this length, and M8 selects and subtracts.
     - placed timing at SS of the meter decision path, in runs/

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 10
     - A registered ``cfg_out_ready`` cannot drive a valid/ready stream. The
       word shown while ready was low is taken twice once ready rises, because
       the output advances a cycle late, and a word is lost when ready falls.
       Tests that hold ready high pass.
     - high
     - ``cfg_out_ready`` is the one input that does not go straight into a
       register. It enables the response output registers at the east pins
       directly, within the 60% of the cycle that its budget leaves.
     - ``config`` with ``cfg_out_ready`` random every cycle; the configuration
       protocol model
   * - 11
     - A read of a busy row could starve below line rate. With two packets to
       row X and one idle cycle, repeated (0.94 Gpps), the idle cycle always
       found X in the A entry, and the next cycle's update allocated X again,
       so every try ended busy.
     - high
     - An access whose row is allocated by the update in H shares that read.
       It returns the read data, and a clear writes only the entry's deltas.
     - ``busy`` (the two-on, one-off pattern); the counter-lane protocol model
   * - 12
     - With one meter in three consecutive packets, M7 had to select the
       previous packet's bucket, subtract its length, add the refill, clamp to
       the burst and compare, in one cycle: four dependent 32-bit operations.
     - medium
     - M6 forms the thresholds (burst less refill, length less refill, and
       both less the previous length), so M7 takes one selection of registered
       values, parallel additions and comparisons, and one multiplexer.
     - placed timing at SS of the M7 and M8 paths, in runs/; ``meter_same``
   * - 13
     - The core reset cleared the token state but not the profiles, so a meter
       used before its profile was written marked packets by random memory
       contents, and a later core reset kept the old profiles although a core
       reset clears the core.
     - medium
     - The reset clear writes all 24 memories, profiles too. An all-zero
       profile marks every packet of one byte or more red and a zero-length
       packet green.
     - ``config`` and ``reset_core`` (fresh meter after reset); the model's
       test of the all-zero profile

Release 1.1
-----------

The plan of the release 1.1 ECO, which adds the meter profile read, was
reviewed in the same way. The plan counted at least 89 new registers. The
implementation reuses the meter lane's M3 profile registers as the read data
registers, so the read adds only the 41-bit header result register, about 41
registers or two to three a scan chain. The findings keep the severity they
were given against the plan. The coverage named in a row is what must cover
the finding, and the runs that show it are recorded in runs/. The rows are
numbered on from the second review; in the plan's own review of release 1.1
they are findings 10 to 13.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 14
     - Copying only the cones of changed registers and outputs left release
       1.0's logic at the single-port memories' enable and write enable. A
       read that reused the profile write's take would write the row. Write
       meter 3 with CBS = PBS = 40,000, then meter 7, then read meter 3, and
       meter 3 would hold meter 7's rates and zero bursts and mark every
       packet red. With no take of its own the read would read nothing and
       return the previous packet's profile.
     - high
     - The ECO copies the cones of every endpoint whose function changed,
       memory input pins included. The read has its own take, which raises
       the memories' enable and never their write enable.
     - the testbench case "write, write another meter, read the first, then
       packets on it"; sign-off equivalence of the ECO netlist with the
       patched RTL; the ``vectors`` run on ``tests/cases/vectors_eco1``,
       whose reads of earlier meters come before traffic on them
   * - 15
     - The response unit's data registers are placed in the west half (x
       about 30 to 95 um), where most clock leaves are behind counter lane
       clock gates. After a core reset no lane is mapped, so a read data
       register on a gated leaf would never load.
     - high
     - New registers are clocked only from leaves of the free-running
       ``clk``.
     - the testbench case "read after reset with every table disabled"; the
       four-state run; the ECO's clock check
   * - 16
     - A ``[frozen]`` exception for new registers on the clock tree matched no
       change, because the clock tree was not kept.
     - medium
     - The clock tree is kept, and its exceptions list the added registers
       and the changed leaf buffers.
     - the sign-off frozen check on the ECO layout
   * - 17
     - At least 89 new registers joined to their nearest chains would give
       chains of about 596 registers against 581.
     - medium
     - New registers are spread over all 16 chains, each at the chain's
       nearest point, so that chain lengths stay within one register of each
       other.
     - the shift simulation through every chain on the ECO layout; chain
       lengths within one; shift hold at FF

Release 1.2
-----------

The plan of release 1.2, which adds spare cell clusters to the routed
release 1.1 layout for later metal-only changes, was reviewed in the same
way. The rows are numbered on from release 1.1. In the plan's own review of
release 1.2 they are findings 14 to 16.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 18
     - A spare flop with its clock pin tied low is an unclocked register, so
       its D, SI and SE pins become unconstrained endpoints. At 70 clusters
       that is about 140 flops and 420 endpoints, which fail the stage-log
       constraint check in CI and sign-off's timing check.
     - high
     - Each spare flop's clock pin is on the nearest leaf of the
       free-running ``clk``, within 10 um, and D, SI and SE are tied low. The
       spare flops are exceptions of the frozen clock tree, with their reason.
     - the spare stage's count of unconstrained endpoints (0 on the release
       1.2 layout); sign-off timing on that layout (constrained endpoints,
       clocks); clock skew and insertion measured again (``make check-clock
       RELEASE=1.2``)
   * - 19
     - A 15 um reach over every standard cell cannot be met. The 1R1W
       pin-side channels are 1.89 um wide and run 33.5 um from the core edge,
       so about 90 of the 160 hold cells that the plan puts beside each such
       memory lie about 34 um from the nearest legal cluster, and no cluster
       fits in a channel.
     - high
     - Reach is measured over the cells outside the channels, and the open
       end of every channel must lie within 15 um of a cluster. The placement
       by gated clock leaves is dropped.
     - the own spare check (``make check-spare``) on the release 1.2 layout;
       ``make check-spare-dropped``, which removes cluster 00 from the layout
       and must see that check fail
   * - 20
     - The plan took the decap cells out and put them back near the hot
       spots, but the layout has none, because their M1 came too close to
       routed wires. An exception for decaps would match nothing and fail the
       frozen check.
     - medium
     - Spares replace only fillers of the release's fill list, and the rows
       are refilled from that list. Fill is excepted only if the frozen
       report names it.
     - the sign-off frozen check, and the router's and the kit's DRC, on the
       release 1.2 layout

Release 1.3
-----------

The plan of release 1.3, which sets the block's revision to 2 as a
metal-only change with the spares of release 1.2, was reviewed in the same
way. The rows are numbered on from release 1.2. In the plan's own review of
release 1.3 they are findings 17 to 20.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 21
     - Releases 1.0 to 1.2 all read ``IDCODE`` ``32'h10C3_A001``, and no
       response carries a revision. A test program cannot tell a release 1.0
       part from a release 1.1 part, and a driver finds the profile read
       (opcode 8) only by sending it and reading error or done.
     - medium
     - From release 1.3 ``IDCODE`` reads ``32'h20C3_A001`` (version 2) and
       the status result carries the revision, 4'h2, in bits [27:24]. The
       change is made in the metal layers alone, with spares of release 1.2.
     - ``make eco2-reason`` (``tests/eco2_reason.sh rtl`` and ``netlist``):
       the patched bench fails both new checks on the release 1.2 RTL and
       routed netlist (runs r20 and r21), and the sign-off bench check
       passes on the release 1.3 RTL and routed netlist (r20, r21)
   * - 22
     - The ``layers`` key of ``[frozen]`` names the layers held equal to the
       start. Listing the signal layers there fails the frozen check at the
       first rerouted net, and leaves M8, M9, V7 and V8 unchecked.
     - high
     - ``layers`` lists M8, M9, V7 and V8 only.
     - the sign-off frozen check on the release 1.3 layout: 10 of 10 items
       pass with 20 nets rerouted and no exception (r20, r21)
   * - 23
     - The stage, ``[frozen]`` and the mask check all start from a rebuild of
       release 1.2. A later tool version that moves one cell in the rebuild
       would pass every check, while the metal masks of release 1.3 no
       longer fit the release 1.2 base that was made.
     - high
     - The digests of the released 1.2 DEF and of each GDS layer are
       recorded in ``eco/eco2/base_digests.tsv``. The stage starts only when
       the rebuild matches them, and the mask check compares with them.
     - ``make check-masks`` on the release 1.3 GDS, and ``make
       check-masks-bad`` on the release 1.1 GDS, which must fail; ``make
       check-base-moved``, which must fail on a release 1.2 DEF with one
       cell a site away; the base check passed on the rebuild of a clean
       clone (r21)
   * - 24
     - Using a cluster's only AOI22 (with an inverter) for the status term
       leaves that cluster without an unused AOI22, so the release 1.2 spare
       check fails on the mix when it runs on the release 1.3 layout. A
       cluster's only OAI22, XOR2, x4 buffer or x4 inverter does the same.
     - medium
     - At release 1.3 the spare check judges mix and reach over used and
       unused cells together, checks every used spare against
       ``eco/eco2/edits.tsv`` and every unused one for its ties, and reports
       each cluster's unused cells.
     - ``make check-spare RELEASE=1.3``; ``make check-spare-unlisted``, which
       removes a row of the table and must see that check fail (r20, r21).
       Release 1.3 uses cluster 33's only AOI22, and the check passes

Release 2.0
-----------

The plan of release 2.0, the 1.5 GHz grade that lays out the release 1.3
function afresh at 666 ps in the same outline and pins, was reviewed in the
same way. The rows are numbered on from release 1.3. In the plan's own review
of release 2.0 they are findings 21 to 25. Finding 21 did not hold, and its
row stays with the check that covers the case.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 25
     - The locked expected results might depend on the period. A meter's
       color depends on the ticks between two packets, and a tick of
       ``tb_clk`` is 5.64 core cycles at 709 ps and 6.01 at 666 ps.
     - high as reported, did not hold
     - None needed. The ``vectors`` run drives the ticks by cycle, and the
       other runs follow the bench's own ``tb_clk``. The locked bench, run at
       0.666 ns on the release 1.3 RTL with the memory-test windows scaled by
       666/709, passed 17 of 17 items.
     - the sign-off bench check of the grade
       (``signoff/hogfish_cmr_1500.toml``) on its RTL and routed netlist at
       0.666 ns: 17 of 17, and 24 of 24 at gate level, in r26
   * - 26
     - The rule that sent a path more than 5% of the period (33 ps) short to
       the RTL left no remedy for a path that misses by less.
     - medium
     - A path over 33 ps short at the first placement goes to the RTL at
       once, and any path still failing after the implementation round goes
       there too, each as a cycle-exact patch on the release 1.3 copy.
     - the grade's placed and routed timing in its run records, from r23
       on; each RTL change with the report that called for it; the sign-off
       bench check of the grade on the changed RTL. In r23 no path was 33 ps
       short at placement, and none failed after the implementation round
       (r26), so no RTL change was made.
   * - 27
     - Steps of the grade alone, written into the shared layout scripts,
       could move a released layout.
     - medium
     - The shared scripts change only by variables whose defaults give the
       released result (``PINS_DEF``, ``CAPTURE_LOSS_PS``,
       ``SETUP_MARGIN_ECO``), and the grade's own steps go into stage files
       of their own (``flow/grade_pins.tcl``, ``flow/grade_enable.tcl``).
     - the digest check of the rebuilt release 1.2 base
       (``scripts/check_masks.py base``), which passed in CI on ``ef90fc2``,
       and the four released DEFs, byte for byte the same in every rebuild of
       release 2.0's job. CI runs neither since releases 1.4 and 2.1 (the
       released layouts build at ``b41bf06``).
   * - 28
     - A ``[frozen]`` table starting from the release 1.3 DEF makes the grade
       depend on the release 1.3 metal stage.
     - low
     - ``[frozen]`` started from the routed release 1.0 DEF and kept the
       ports, pins, pin order and outline. From release 2.1 it starts from
       the routed 1.41 GHz layout of release 1.4, whose pins both grades copy
       from ``flow/slot.def``.
     - the sign-off frozen check of the grade
       (``signoff/hogfish_cmr_1500.toml``): 4 of 4 in r26
   * - 29
     - The 1R1W memory figure scaled by 709/666 was written 2.66 mW, below
       2.5 x 709/666 = 2.661 mW.
     - low
     - The grade uses 2.67 mW and 1.60 mW, and the expected total is r20's
       129.1 mW scaled.
     - the sign-off power and IR checks of the grade
       (``signoff/hogfish_cmr_1500.toml``), and the own IR map at 1.25 times
       the virus power (``make ir-map RELEASE=2.0``): 140.3 mW, 1.46% and
       1.22% at sign-off, 1.83% and 1.52% at 1.25 times, in r26

After release 2.0
-----------------

Three faults were found in the released design and its constraints. They
changed the RTL and every mode's constraints, so both grades were laid out
afresh as releases 1.4 and 2.1.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 30
     - ``MBIST_CTRL`` and the instruction were loaded at the rising edge of
       ``tck`` that leaves Update-DR and Update-IR. With ``tck`` held low
       after the falling edge in Update-DR, ``start`` = 1 was never taken and
       the memory test did not start; with ``tck`` running it started half a
       period late.
     - medium
     - Both registers are clocked on the falling edge of ``tck``, as IEEE
       1149.1 asks, with their asynchronous reset kept.
     - ``cmr_tap_tb`` (``tb/run_bench.sh tap``), an extra bench of both
       sign-off configurations: it fails on the RTL before the change and
       passes after it, at 0.709 and 0.666 ns
   * - 31
     - The memories were derated on their delays by 10%, derived nowhere,
       and not on their checks, so their 50 ps setup and hold stayed typical
       at SS and FF, against the plan's 55 ps.
     - medium
     - The derates come from the kit's flip-flop between TT and each corner
       (the plan, Memory derates): 1.56 late and 0.69 early on delays, 1.58
       on setup, 1.52 on hold at SS, in every mode. The memory test's compare
       paths, 39 ps short on the old layout, were closed by the new layouts.
     - ``scripts/memory_derates.py --sdc`` (its test fails on the old 10%),
       sign-off slack of both grades, and the memory paths that ``make
       timing`` reports
   * - 32
     - Every mode held ``scan_en`` by case analysis, so no mode timed its
       paths to about 9,300 scan enable pins and the ten lane clock gates'
       test enables.
     - medium
     - ``shift`` leaves ``scan_en`` free with 2,000 ps in and hold from zero;
       the integration notes give the budget.
     - sign-off slack, constrained and sdc checks of both grades in
       ``shift``

