Integration notes
=================

hogfish-CMR is a hardened block, ``hogfish_cmr``, that the chip places 160
times. All instances are the same layout, and the figures on this page are for
one instance. The behaviour at the ports is given in the interface page, and
the pipeline, floorplan and budgets in the plan page.

Two grades are handed over, release 1.4 at 709 ps (1.41 GHz) and release 2.1
at 666 ps (1.5 GHz). Take them as `Releases 1.4 and 2.1`_ describes. The
sections after it describe releases 1.0 to 2.0, which stay signed off at
their commits, for a chip that already carries one of them.

Releases 1.4 and 2.1
--------------------

Both grades are new layouts of the release 1.3 function with one change at
the ports: the test access port takes the instruction on the falling edge of
``tck`` in Update-IR and ``start`` on the falling edge in Update-DR, so a
tester may stop ``tck`` low in either state (interface page, Test access
port). ``IDCODE`` (``32'h20C3_A001``) and the status revision (4'h2) are those
of release 1.3, so a test program tells 1.4 from 1.3, or 2.1 from 2.0, only by
that edge: with ``tck`` held low after the falling edge in Update-DR and
``start`` = 1 shifted, release 1.4 or 2.1 starts the memory test and
``cfg_in_ready`` falls, while the earlier releases wait for the next rising
edge. Tell the grades and releases apart by the chip's part number.

The outline, the pins with their order and places and the supply bumps are
the slot's, which releases 1.0 to 2.0 had, so your floorplan and pin routes
serve every release. Every mask is new, and so are the netlists, the scan
chains (16, stitched on each layout's own placement), the spare clusters and
every timing view. Take every view of an instance from its own grade's
hand-off:

.. list-table::
   :header-rows: 1

   * - Grade
     - Command
     - Folder
   * - 1.41 GHz, release 1.4
     - ``make handoff RELEASE=1.4``
     - ``build/handoff_1410/``
   * - 1.5 GHz, release 2.1
     - ``make handoff RELEASE=2.1``
     - ``build/handoff_1500/``

The views are timed with the memories derated from the kit (plan, Memory
derates), so paths into and out of the memories rest on the memories'
typical view and their figures are estimates. ``scan_en`` now has a budget in
``shift`` (see `Port timing`_): change it between a ``clk`` edge and
2,000 ps after it, counted from the mean clock arrival at the registers that
the views' SDC names, like every other ``shift`` input. The other budgets are unchanged.

Measured figures name their run. Release 1.0 is commit ``710341f``: run r13
is a plain ``make signoff`` on a clean clone of it, with the record judged,
and it gave ``SIGNOFF PASS`` (run record r13). Run r12 built the same layout
from ``922ff8a``, the commit that first carried the release's name. Both
layouts are byte for byte that of run r11 (commit ``70e2720``), so the layout,
pin, timing and clock figures of r11 on this page hold for release 1.0 as
they stand. Run r11's layout is that of run r09 with one change in the routed
ECO stage, which repairs the hold of every ``clk`` input as if its minimum
input delay were 12 ps earlier. The ECO added 158 hold buffers, 128 of them
between the west input pins and their registers. Run r12 changed what is
judged around the layout: the scan capture cycle is a timed mode, and power
and drop are taken over the virus run's traffic window. The figures will move
with each new layout, so they are kept in the tables below.

Release 1.1
-----------

Release 1.1 adds one configuration request, the meter profile read (opcode
8, in the interface page), and changes nothing else at the ports: the pins,
their order and places, the outline, the abstract's obstructions and the
supply straps are those of release 1.0. It is a functional ECO on the routed
release 1.0 layout (``make eco1``, ``eco/eco1/README.rst``), so every start
cell keeps its place and the clock tree keeps its cells. The ECO adds 43
registers in the request parser, on free-running ``clk`` leaves, and spreads
them over the 16 scan chains, which then hold 583 or 584 registers. Update
any scan pattern set and any chain length that your test flow holds.

``make handoff RELEASE=1.1`` builds the release 1.1 views into
``build/handoff_eco1/`` with the same checks, from the ECO's layout and its
sign-off run (``make signoff``, or ``make signoff-release RELEASE=1.1``). Use
them in place of the release 1.0 views; the port budgets, drivers and loads
are the same. Release 1.1 is commit ``5ff6fcd``, and its figures stand in
the release notes (Release 1.1) and in the run records r14 and r16 (r16
built and checked these views on a clean clone of that commit). A done profile read answers with two words, the header and the
rates, like a counter read.

Release 1.2
-----------

Release 1.2 adds 79 clusters of spare cells to the routed release 1.1
layout, so that a fix found after tapeout can be made in the metal layers
alone on every instance. It changes no function and nothing at the ports.
The pins, their order and places, the outline, the abstract's obstructions
and the supply straps are those of release 1.1, so the LEF abstract has the
same pins and size, and the spares add no blockage. Every cell of release
1.1 keeps its place and size, and only fill was replaced.

.. list-table::
   :header-rows: 1

   * - Item (r17)
     - Release 1.2
   * - spare cells
     - 1,343 named ``spare_<cluster>_<role>``, in clusters 00 to 78 of 17
       cells each, all of the regular threshold
   * - tie nets
     - ``spare_<cluster>_low`` and ``spare_<cluster>_high``, each driven by
       the cluster's own ``TIELOx1`` or ``TIEHIx1``
   * - spare outputs
     - left open
   * - spare flops
     - 158, on 64 of the 142 leaves of the free-running ``clk``, in no scan
       chain
   * - scan chains
     - those of release 1.1, 16 chains of 583 and 584 registers

If your flow reads the block's netlist, expect the spares' open outputs and
keep the cells, because they drive nothing by design.

The spares drive nothing, so the paths that they touch are those of the 64
clock leaves that the spare flops load. A leaf that took spare flops drives
more wire: the leaf of ``u_config_response.out_data_q`` went from 36.9 to
46.0 fF at TT, and its registers' clock came 5.0 ps later. The port paths'
slack in the views therefore differs from release 1.1's by up to 18.9 ps
(``cfg_out_data[60]``, ``func`` at TT, run r17), the reference register of
the port delays (the one at the mean ``clk`` arrival) being another one as
well. The mean ``clk`` arrival at the port registers is 209.5 ps at SS in
sign-off's clock check of run r17, and their spread 10.7 ps against the
35.5 ps allowed. The LEF abstract is byte for byte release 1.1's.

``make handoff RELEASE=1.2`` builds the views into ``build/handoff_spare/``
with the same checks, and adds the cluster table
``hogfish_cmr_spare_clusters.tsv``, which the own spare check measures on
the layout. It has one line a cluster:

.. list-table::
   :header-rows: 1

   * - Column
     - Contents
   * - ``cluster``
     - the cluster number, 00 to 78
   * - ``centre_x_um``, ``centre_y_um``
     - the mean of the cluster's cell centres, from the die origin
   * - ``cells``
     - the number of cells, 17
   * - ``masters``
     - each role with its cell, such as ``nand2_0=NAND2x1_ASAP7_75t_R``
   * - ``clock_leaves``
     - each spare flop with its leaf buffer and the distance in um between
       them

Release 1.2 is commit ``66da08c``. Run r19 built and checked these views on
a clean clone of that commit, with the cluster table. Use them in place of
release 1.1's. The port budgets, drivers and loads are the same.

A metal-only change, such as release 1.3 below, takes a spare from a
cluster near the logic to change. The spare's inputs are moved from the tie
net to the logic nets, its output is connected, and only the changed nets are
routed again. No cell moves and nothing is refilled, so the base layers stay
those of release 1.2 and only the signal metal and via layers change. The
abstract stays the same, and you take the new GDS, netlist, parasitics and
timing views of that release in place of these.

Release 1.3
-----------

Release 1.3 sets the block's revision to 2, so that a test program and a
driver can tell the releases apart. ``IDCODE`` reads ``32'h20C3_A001``
(version 2), and the status response carries the revision in result bits
[27:24] (interface page, Configuration response stream). Every other result
bit and every other response are those of release 1.2. It is the block's
first metal-only change, made with spare cells of release 1.2 on its routed
layout (``make eco2``, ``eco/eco2/README.rst``). The change adds, removes,
moves and resizes no cell and touches no fill, and its sign-off holds it to
that.

Telling the releases apart
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Release
     - ``IDCODE``
     - Status result [27:24]
     - Meter profile read (opcode 8)
   * - 1.0
     - ``32'h10C3_A001``, version 1
     - zero
     - error, with an opcode field of 0
   * - 1.1 and 1.2
     - ``32'h10C3_A001``, version 1
     - zero
     - done
   * - 1.3
     - ``32'h20C3_A001``, version 2
     - 4'h2
     - done

A test program reads the version in ``IDCODE`` bits [31:28]. A driver sends
a status request to lane 0, which every part has, and reads bits [27:24] of
the result. Where these read version 1 or zero, send a profile read of any
meter. It changes no meter, and release 1.1 or 1.2 answers it done and
release 1.0 error. It is answered busy only while a packet of its meter lane
arrives in every cycle, so retry it then. Releases 1.1 and 1.2 have the same
function, so the ports cannot tell them apart.

Layout and views
~~~~~~~~~~~~~~~~

The pins, their order and places, the outline, the abstract's obstructions
and the supply straps are those of release 1.2. The abstract obstructs M1 to
M7 over the whole die, so a change inside those layers leaves it as it was.
``make handoff RELEASE=1.3`` builds the views with the same checks and
checks that the LEF is byte for byte release 1.2's. Take the GDS, netlists,
parasitics and timing views of release 1.3 in place of release 1.2's. The
port budgets, drivers and loads are the same.

The revision enters the request parser's result register, not the response
output register that ``cfg_out_ready`` enables, and the ``IDCODE`` bits
enter the test access port's shift register on ``tck``. No port path gains a
gate. The hand-off compares each timing view, arc by arc, and the port
slack with that of release 1.2's view of the same mode and corner. In run
r20 the largest change of any arc was 0.21 ps (``cfg_in_valid`` setup at
SS). At SS and TT the register nearest the mean clock arrival, which the
hand-off SDC names as the budgets' reference pin, is another one at 1.3, so
take the SDC of release 1.3 with its views.

The scan chains are those of release 1.2, because the change adds no
register and uses no spare flop. The next state of the parser's result
register bit 25, which is on a chain, now depends on the status request, so
generate the expected responses of your scan patterns again from the release
1.3 netlist. In the netlist the spares that release 1.3 uses drive logic,
and the other spares keep their ties and open outputs.

The hand-off gives the cluster table again, with the spares that release 1.3
uses marked, so that a later change can see which cells are left in each
cluster.

Release 1.3 is commit ``951ec1a``. Run r22 built and checked these views on
a clean clone of that commit, with the LEF byte for byte release 1.2's and
every view compared with release 1.2's.

Masks
~~~~~

The masks that change from release 1.2 to release 1.3 are the signal metals
and vias M1 to M7 and V1 to V6, all thirteen of them in run r20. The well,
implant, active, gate, contact (V0), threshold, M8, M9 and V7 to V9 masks
are those of release 1.2, and ``make check-masks`` fails if any of them
differs from the digests recorded for the release 1.2 layout. ``make
handoff RELEASE=1.3`` writes the list as ``hogfish_cmr_masks.txt``.

The 1.5 GHz grade
-----------------

The 1.5 GHz grade is the function of the 1.41 GHz grade laid out for a
``clk`` of 666 ps (1.5 GHz) at SS, first as release 2.0 and now as release
2.1. It has the slot's outline and pins, so you can place either grade in the
same slot of the chip, and a mask set of its own. This section gives what the
grades are built to. Their measured figures are in the README and the release
notes (Releases 1.4 and 2.1, run r29).

Same and different
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.4, 1.41 GHz
     - Release 2.1, 1.5 GHz
   * - function, ``IDCODE`` and status revision
     - release 1.3's with the port's falling-edge update,
       ``32'h20C3_A001``, 4'h2
     - the same
   * - outline, pins with their order and places, abstract pins
     - the slot's, as releases 1.0 to 2.0
     - the same
   * - port budgets in percent of the period
     - 65% ``pkt_*``, 40% ``cfg_*`` and ``scan_*``, 45% ``color_*``, 25%
       of ``tck`` for ``tap_*``
     - the same
   * - ``clk`` in ``func``
     - 709 ps
     - 666 ps
   * - ``func`` budgets outside the block
     - 461 ps ``pkt_*``, 284 ps ``cfg_*`` and ``scan_*``, 320 ps
       ``color_*``
     - 433 ps ``pkt_*``, 267 ps ``cfg_*`` and ``scan_*``, 300 ps
       ``color_*``
   * - ``rst_n`` bound from the pin
     - 709 ps
     - 666 ps
   * - ``shift``, ``capture``, ``tb_clk``, ``tck``
     - 5 ns, 5 ns, 4 ns, 20 ns
     - the same
   * - memory analysis power, 1R1W and single-port
     - 2.5 mW and 1.5 mW
     - 2.67 mW and 1.60 mW
   * - standard-cell power, virus window at TT
     - 58.6 mW (r29)
     - 62.8 mW (r29)
   * - masks
     - every mask new
     - every mask new
   * - scan chains
     - 16, stitched on the grade's own placement
     - the same
   * - spare clusters
     - 76, the release 1.2 mix on the grade's own layout (r29)
     - 81 (r29)

The port budgets count from the mean ``clk`` arrival at the port registers
(see `Port timing`_). Take that arrival from each grade's own views, because
each clock tree is built afresh. The plan page derives the 1.5 GHz grade's
budgets and expected power (plan, The 1.5 GHz grade).

Telling the grades apart
~~~~~~~~~~~~~~~~~~~~~~~~

Both grades read ``IDCODE`` ``32'h20C3_A001`` and carry 4'h2 in status
result bits [27:24], so neither a test program nor a driver can tell them
apart at the block's ports. Tell them apart by the chip's own part number.

Views of each grade
~~~~~~~~~~~~~~~~~~~

Take every view of an instance from the hand-off of its own grade (see
`Releases 1.4 and 2.1`_). Each hand-off holds the GDS, the abstract, the
Liberty views at SS, TT and FF for ``func``, ``shift`` and ``capture``, the
netlists, the SPEF and the SDC of each mode. The 1.5 GHz grade's checks that
its abstract's outline and pins are the 1.41 GHz grade's, so your floorplan
and pin routes serve both. The netlists, parasitics, timing views and scan
chains differ, so never mix the views of the two grades in one run. Generate
scan patterns for each grade from its own netlist and chain order.

A metal-only fix is made on one layout with that layout's spares. A fix of
one grade therefore does not carry over to the other, and each grade needs
its own.

Clocks
------

The three clocks are asynchronous to each other, so the chip needs no phase
relation between them.

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - ``func``
     - ``shift``
     - ``capture``
   * - ``clk``
     - south edge, M5, x = 101.964 um
     - 709 ps (1.41 GHz)
     - 5 ns (200 MHz)
     - 5 ns (200 MHz)
   * - ``tb_clk``
     - north edge, M5, x = 143.772 um
     - 4 ns or slower (250 MHz at most)
     - held low
     - held low
   * - ``tck``
     - south edge, M5, x = 33.852 um
     - 20 ns or slower (50 MHz at most)
     - 20 ns or slower
     - 20 ns or slower

Pin positions are those of r11, the same as in r09. The constraints carry
21 ps of setup and 8 ps of hold uncertainty on each clock.

Port budgets count from the mean arrival of the clock at the block's port
registers, so the block's insertion delay is part of your clock plan. Balance
the chip's tree so that the edge reaches the ``clk`` pin earlier than the
chip's registers by the mean arrival below. The port budgets then count from
the chip's clock edge.

.. list-table::
   :header-rows: 1

   * - Figure (r11)
     - SS
     - TT
     - FF
     - Source
   * - ``clk``, mean arrival at the 293 port registers
     - 208.2 ps
     - 155.2 ps
     - 126.9 ps
     - sign-off clock check
   * - ``tck``, mean arrival at the 8 port registers
     - 72.1 ps
     - 51.9 ps
     - 41.2 ps
     - sign-off clock check
   * - ``clk``, latest arrival at any register or memory
     - 227.7 ps
     - not measured
     - 138.7 ps
     - ``make check-clock``
   * - ``clk``, skew over all 9,360 sinks
     - 25.6 ps
     - not measured
     - 23.0 ps
     - ``make check-clock``

Crossings
---------

All crossings are inside the block. Each port is timed against one clock or is
asynchronous (see `Port timing`_).

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Scheme
   * - tick toggle of the time base
     - ``tb_clk``
     - ``clk``
     - two-register synchronizer
   * - memory-test start level
     - ``tck``
     - ``clk``
     - two-register synchronizer
   * - memory-test done level
     - ``clk``
     - ``tck``
     - two-register synchronizer
   * - memory failure flags
     - ``clk``
     - ``tck``
     - static once done is set, sampled in ``tck`` only after done has passed
       its synchronizer
   * - ``rst_n``, ``tb_rst_n``, ``tap_trst_n``
     - port
     - its domain
     - asserted asynchronously, released through a two-register reset
       synchronizer in its domain (``func``)
   * - ``tap_trst_n``
     - port
     - ``tck``
     - in ``shift`` and ``capture`` the synchronizer is bypassed and the port
       drives the test access port's registers directly

The constraints bound each synchronized signal to one period of ``clk``
(709 ps in ``func``, 5 ns in ``shift`` and ``capture``), and each reset from
its pin to one period of its clock. They drop the hold check of both.

Resets
------

Each clock domain has an active-low reset. A reset of one domain leaves
the other two running.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n``
     - 4 cycles of ``clk``, with ``clk`` running
     - clears the core and starts the memory clear. Stops the memory test
       while it is in force. If ``start`` is still 1, the test runs again from
       the beginning when the core leaves reset, so write ``start`` = 0 or
       reset the port first.
   * - ``tb_rst_n``
     - 4 cycles of ``tb_clk``, with ``tb_clk`` running
     - stops the tick toggle, so ``now`` stops counting
   * - ``tap_trst_n``
     - 1 cycle of ``tck``, with or without ``tck`` running
     - returns the test access port to Test-Logic-Reset with ``IDCODE``
       selected, and stops a memory test

The core reset ends in three steps after ``rst_n`` rises:

.. list-table::
   :header-rows: 1

   * - ``clk`` edge after ``rst_n`` rises
     - Event
   * - 2
     - the synchronizer releases
   * - 3 to 130
     - the memory clear writes zero at rows 0 to 127 of every memory
   * - 130
     - the core leaves reset, and ``cfg_in_ready`` is high in the cycle
       after this edge

While the core reset is in force, ``cfg_in_ready``, ``cfg_out_valid`` and
``color_valid`` are low, packets are ignored and ``now`` is zero. The ports go
low at the assertion of ``rst_n`` and also at power-up before ``clk`` runs. A
packet or request word present in the first cycle after the core leaves reset
is taken. A reset longer than the minimum only writes row 0 again.

Bring-up
~~~~~~~~

1. Tie ``scan_mode`` and ``scan_en`` low.
2. Assert all three resets at power-up. Assert ``tap_trst_n`` even when you do
   not use the test access port, because from its power-up state the port
   can hold a memory-test start that runs as soon as the core leaves reset.
3. Start ``clk`` and ``tb_clk`` and hold ``rst_n`` and ``tb_rst_n`` for their
   minimum lengths. The three resets can be released in any order.
4. Wait for ``cfg_in_ready``. Write the tables and the meter profiles that you
   use. Until then, tables are disabled and every meter marks packets red
   (packets of zero bytes green).
5. Send traffic. Colors return nine cycles after each packet.

Port timing
-----------

An input budget is the latest arrival at the pin. An output budget is the time
that the chip may spend from the pin to the register that captures it. Both
count from the mean clock arrival at the port registers (see `Clocks`_). The
minimum delay is 0 ps at all ports, so an input must not change before the
clock reaches the port registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Clock
     - ``func``
     - ``shift``
   * - ``pkt_*``
     - in
     - ``clk``
     - 461 ps (65%)
     - 2,000 ps (40%)
   * - ``cfg_in_valid``, ``cfg_in_data``, ``cfg_in_last``, ``cfg_out_ready``
     - in
     - ``clk``
     - 284 ps (40%)
     - 2,000 ps (40%)
   * - ``cfg_in_ready``, ``cfg_out_valid``, ``cfg_out_data``,
       ``cfg_out_last``
     - out
     - ``clk``
     - 284 ps (40%)
     - 2,000 ps (40%)
   * - ``color_*``
     - out
     - ``clk``
     - 320 ps (45%)
     - 2,000 ps (40%)
   * - ``scan_in``
     - in
     - ``clk``
     - 284 ps (40%), hold checked only
     - 2,000 ps (40%)
   * - ``scan_out``
     - out
     - ``clk``
     - 284 ps (40%)
     - 2,000 ps (40%)
   * - ``tap_tms``, ``tap_tdi``
     - in
     - ``tck``
     - 5,000 ps (25%)
     - 5,000 ps (25%)
   * - ``tap_tdo``
     - out
     - ``tck``
     - 5,000 ps (25%)
     - 5,000 ps (25%)
   * - ``rst_n``
     - in
     - asynchronous
     - 709 ps from the pin
     - held high
   * - ``tb_rst_n``
     - in
     - asynchronous
     - 4,000 ps from the pin
     - held high
   * - ``tap_trst_n``
     - in
     - asynchronous
     - 20,000 ps from the pin
     - 20,000 ps from the pin
   * - ``scan_mode``
     - in
     - static
     - held low
     - held high
   * - ``scan_en``
     - in
     - ``clk``
     - held low
     - 2,000 ps (40%), hold checked from 0

The budgets assume that a ``BUFx2_ASAP7_75t_R`` drives each input, clocks
included, and that each output drives 5 fF. Inside the block each signal port
meets a buffer or a register first (sign-off electrical check, r11). Put your
first gate near each output pin, or time the port again with your real load in
the block's Liberty view.

The block meets these budgets in r11 with the margins below (sign-off slack
check, all modes and corners). The packet bus has the least input margin, for
setup and for hold, and in r11 it sets the block's setup figure. The worst
setup path of the block (+24.9 ps) runs from ``pkt_hit_index[37]`` into its S0
register. The worst internal setup path, from a lane 4 counter register to the
write data of its bank 0 memory, has +27.7 ps. The hold buffers that the
routed ECO adds on the ``clk`` inputs moved the packet bus's setup slack from
+45.8 to +24.9 ps against r09, and its hold slack at FF from +3.6 to +9.9 ps.
The block's worst hold, +8.8 ps at FF, is an internal path of meter lane 1.
The sign-off slack check names only the worst path of each kind, so the input
hold row comes from the sign-off timing table of ``func`` at FF
(``build/signoff/hogfish_cmr/timing/func/FF/sta.tsv``).

.. list-table::
   :header-rows: 1

   * - Check (r11)
     - Worst slack
     - Path
     - Mode, corner
   * - setup from an input
     - +24.9 ps
     - ``pkt_hit_index[37]`` into its S0 register
     - ``func``, SS
   * - setup to an output
     - +79.6 ps
     - ``color_valid``, from the core reset synchronizer
     - ``func``, SS
   * - hold from an input
     - +9.9 ps
     - ``pkt_hit_index[54]`` into its S0 register
     - ``func``, FF (+10.0 ps in ``shift``)
   * - hold to an output
     - +59.1 ps
     - ``scan_out[0]``
     - ``shift``, FF (+59.2 ps in ``func``)
   * - setup from an input
     - +2,345.4 ps
     - ``scan_in[12]``
     - ``shift``, SS

Input hold at FF
~~~~~~~~~~~~~~~~

The input hold margin of the packet bus depends on the driver at each pin.
Sign-off drives every input through a ``BUFx2_ASAP7_75t_R`` and reads the
figures above. The hand-off timing sessions of ``make handoff`` read the same
SDC without ``set_driving_cell``, as the views must be written, so each input
switches with an ideal edge at its pin. On the r11 layout the FF sessions read
a hold WNS of +6.6 ps in ``func`` and +6.8 ps in ``shift``, both at
``pkt_hit_table[5]``. The table gives the worst inputs of r09 and r11 in
``func`` at FF, with the ``BUFx2_ASAP7_75t_R`` driver at sign-off and an ideal
edge in the hand-off session.

.. list-table::
   :header-rows: 1

   * - Input, into its S0 register
     - r09, sign-off
     - r09, hand-off
     - r11, sign-off
     - r11, hand-off
   * - ``pkt_hit_table[5]``
     - +8.0 ps
     - +1.9 ps
     - +12.3 ps
     - +6.6 ps
   * - ``pkt_hit_index[54]``
     - +10.3 ps
     - +8.8 ps
     - +9.9 ps
     - +8.8 ps
   * - ``pkt_hit_index[53]``
     - +4.9 ps
     - -1.4 ps
     - +16.0 ps
     - +10.2 ps
   * - ``pkt_hit_table[9]``
     - +4.1 ps
     - -1.4 ps
     - +16.3 ps
     - +11.6 ps
   * - ``pkt_hit_index[9]``
     - +3.6 ps
     - -1.1 ps
     - +19.9 ps
     - +15.6 ps

The figures moved because the flow changed, not the constraints. From commit
``70e2720`` the routed ECO repairs the hold of every ``clk`` input
(``pkt_*``, ``cfg_in_*``, ``cfg_out_ready``) as if its minimum input delay
were 12 ps earlier. It added a third hold buffer to ``pkt_hit_index[53]``
(``hold12367``) and to ``pkt_hit_table[9]``, upsized the last hold buffer of
``pkt_hit_table[5]`` to ``BUFx4_ASAP7_75t_R``, and left ``pkt_hit_index[54]``
as it was.

The gap between sign-off and the hand-off session depends on the input net.
Each session counts from its own reference pin, the register nearest its mean
clock arrival, and the driver of sign-off slows with the load on the net.
``pkt_hit_index[54]`` drives 1.0 fF to its first hold buffer, 5 um from the
pin. Its data takes 43.3 ps from the reference pin in the hand-off session and
46.1 ps at sign-off, where the driver adds 1.4 ps at the pin and its slower
edge 1.5 ps in the first buffer. The required time is 34.5 ps against
36.2 ps, so the slack falls by 1.1 ps. ``pkt_hit_table[5]`` drives 3.3 fF to
its first hold buffer, 25 um from the pin, and loses 5.7 ps. The hand-off port
timing check passes, because it compares the view with the routed block read
in the same way, and it does not judge the slack itself.

For the chip, this means that every ``clk`` input of r11 has positive hold
slack at FF both with the specified driver and with an ideal edge, after the
8 ps of hold uncertainty in the constraints. With the specified ``BUFx2_ASAP7_75t_R`` the packet bus keeps
+9.9 ps, and with an ideal edge, which is what the block's Liberty views
assume, +6.6 ps. Both figures hold only while no input changes before the
clock reaches the port registers (see `Port timing`_). Time the packet bus for
hold at FF with your real drivers, your clock tree and the block's Liberty
view, and add delay on the chip's side of any input that falls short.

Outline and pins
----------------

The outline was fixed at RTL freeze. The origin is the south-west corner of
the die.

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
   * - Core, 2.16 um inside the die on each side
     - 199.584
     - 123.120
     - 24,572.8

Signal pins stand on the die edge, at least 0.48 um apart and at least 2.16 um
from a corner. The flow fixes ``clk`` and ``rst_n`` at the middle of the
south edge. The pin placer sets the others along their edge, so they can move
between layouts. Take the exact positions from the LEF abstract of each
layout.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Pins
     - Span in r11 (um)
   * - West
     - M4
     - ``pkt_*``, ``cfg_in_*``, ``cfg_in_ready``
     - 194
     - y = 11.772 to 104.412
   * - East
     - M4
     - ``cfg_out_*``, ``cfg_out_ready``, ``color_*``
     - 82
     - y = 36.732 to 90.972
   * - North
     - M5
     - ``tb_clk``, ``tb_rst_n``
     - 2
     - x = 143.772 to 144.252
   * - South
     - M5
     - ``clk``, ``rst_n``, ``tck``, ``tap_*``, ``scan_*``
     - 41
     - x = 2.172 to 102.444

On the south edge in r11, ``scan_in`` spans x = 2.172 to 9.372 um and the
test access port (``tap_tdi``, ``tck``, ``tap_tms``, ``tap_tdo``,
``tap_trst_n``) x = 33.372 to 35.292 um. ``scan_out`` spans x = 60.732 to
67.932 um, ``scan_en`` stands at x = 70.332 um and ``scan_mode`` at
x = 91.932 um, and ``clk`` and ``rst_n`` stand at x = 101.964 and
102.444 um.

Layers and keep-outs
--------------------

The block uses all metal layers from M1 to M9, so the chip can place no cell
and route no wire inside the die outline on those layers. Route your wires to
the pins from outside the die edge on M4 (west and east) and M5 (north and
south), and keep room for them there. The flow sets no keep-out
outside the die.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use in the block
     - Signal wire in r11 (um)
   * - M1
     - standard-cell rails
     - 0
   * - M2
     - rails and signals
     - 60,744
   * - M3, M4
     - signals, memory pins on M4
     - 98,995 and 107,295
   * - M5 to M7
     - signals and power straps
     - 102,222, 68,141 and 34,015
   * - M8
     - VDD and VSS straps, east to west, about 90% covered
     - 0
   * - M9
     - VDD and VSS straps, north to south, about 90% covered, which are the
       block's supply pins
     - 0

Wire lengths come from the sign-off routing check of r11, which also found no
net above M7 and no supply net above M9.

Power
-----

The block has one supply pair, VDD and VSS, at 0.7 V. Its supply pins are the
M9 straps, 0.432 um wide and 0.048 um apart with VDD and VSS alternating, so
each net has a strap every 0.96 um (208 straps a net in r11).

Bumps
~~~~~

The block was analyzed with a bump array at 50 um pitch, 16 um pads, VDD and
VSS in a checkerboard, centered on the die. Only bumps whose pad lies wholly on
the die are kept, which gives 12. Each bump feeds the M9 straps of its net
under its pad, at points 0.96 um apart over the pad's height.

.. list-table::
   :header-rows: 1

   * - Bump center y (um)
     - x = 26.952
     - x = 76.952
     - x = 126.952
     - x = 176.952
   * - 113.72
     - VDD
     - VSS
     - VDD
     - VSS
   * - 63.72
     - VSS
     - VDD
     - VSS
     - VDD
   * - 13.72
     - VDD
     - VSS
     - VDD
     - VSS

The block's drop figures hold when a bump of the right net stands over each of
these positions. If the chip's bump grid falls elsewhere over an instance, run
the drop analysis again with the chip's feed points.

Power drawn
~~~~~~~~~~~

All figures are at TT in ``func`` with the extracted layout of r11 and r12.
The power ratio check (``make power-ratio``) and, from r12 on, the sign-off
power check count each bench run over its traffic window only, and the
sign-off figure is the one that the drop analysis scales.

.. list-table::
   :header-rows: 1

   * - Figure (r12)
     - Workload
     - Virus
     - Source
   * - Standard cells, traffic window
     - 42.91 mW
     - 57.11 mW
     - ``make power-ratio``
   * - Memories, traffic window
     - 70.11 mW
     - 70.60 mW
     - ``make power-ratio``
   * - Total, traffic window
     - 113.02 mW
     - 127.71 mW
     - ``make power-ratio``
   * - Leakage, traffic window
     - 3.69 mW
     - 3.69 mW
     - ``make power-ratio``
   * - Total, traffic window
     - not measured
     - 127.71 mW
     - sign-off power check
   * - Total, whole run (r11)
     - not measured
     - 122.33 mW
     - sign-off power check

The traffic windows are 280.0 to 1,705.1 ns of the workload run and 194.9 to
1,196.0 ns of the virus run, whose whole run is 1,390.3 ns. Up to r11 the
sign-off power check averaged the whole virus run, reset and the memory clear
included. The virus draws 1.331 times the standard-cell power of the workload
(r12, ``make power-ratio``), and 1.334 times at FF, where the check only
reports the figure. Of the memory power, 66.0 mW is the
specification's analysis figure (2.5 mW for each of the 24
``fakeregfile_128x64``, 1.5 mW for each of the 4 ``fakeram7_128x64``), and the
rest comes from their Liberty views.

Supply drop
~~~~~~~~~~~

The requirement is a static drop of 3% of VDD (21.0 mV) from the bump to any
cell at 1.25 times the virus power. The block measures its part, from the
M9 feed points under the pads to the cells, with an ideal supply at those
points. The rest of the 3% is left to the chip's bumps and its grid above M9.
The chip's part was not analyzed with the block.

.. list-table::
   :header-rows: 1

   * - Part of the 3% (r12, 1.25 times 127.71 mW)
     - VDD
     - VSS
     - Source
   * - Block, M9 feed points to the cells
     - 1.63% (11.4 mV)
     - 1.47% (10.3 mV)
     - ``make ir-map``
   * - Left to the chip, bump and grid above M9
     - 1.37% (9.6 mV)
     - 1.53% (10.7 mV)
     - 3% less the block's part
   * - Worst point in the block
     - ``clkbuf_leaf_106_clk`` at (173.286, 100.170)
     - ``macro_clock4515`` at (35.640, 99.360)
     - ``make ir-map``

The block's checks allow it the whole 3% (2.4% at the virus power), so the
chip's part above is what r12 leaves over, and a later layout can take more of
it. At the virus power itself, the sign-off drop check measured 1.31% on VDD
and 1.18% on VSS in r12 (1.28% and 1.12% in r11, over the whole virus run). The block's worst points are listed on the IR hot
spot page.

Scan
----

The block has 16 chains, from ``scan_in[i]`` to ``scan_out[i]``. Shift them
with the pins set as below.

.. list-table::
   :header-rows: 1

   * - Pin
     - In shift
   * - ``scan_mode``
     - high: the synchronizers are bypassed and ``clk`` clocks the time base
   * - ``scan_en``
     - high: the scan registers load their scan inputs and the lane clock
       gates are open
   * - ``clk``
     - 200 MHz at most
   * - ``rst_n``, ``tb_rst_n``
     - high, because ``scan_mode`` routes them straight to the registers
   * - ``tb_clk``
     - low

The scan registers have only an inverting output, and each one drives the
scan input of the next. A chain therefore inverts once for each register, and
``scan_out`` returns the pattern of ``scan_in`` delayed by the chain length and
inverted when the length is odd. The test access port, the reset
synchronizers, the memory-test done synchronizer (on ``tck``) and the memory
clear's row counter and flag (reset asynchronously) are not in any chain.

.. list-table::
   :header-rows: 1

   * - Chains (r11)
     - Registers each
     - ``scan_out`` against ``scan_in``
   * - 0 to 2
     - 582
     - not inverted
   * - 3 to 15
     - 581
     - inverted

In r11, 9,299 registers were chained, and ``make check-scan`` shifted a
pattern through all 16 chains of the routed netlist with no mismatch. The flow
writes the order of each chain to ``build/flow/scan_chains.txt``. After a
comment line, each chain has a line ``chain N scan_in[N] scan_out[N] LENGTH``
followed by its register instance names, one a line, from ``scan_in`` to
``scan_out``.

The constraints time shift (``scan_mode`` and ``scan_en`` high), capture
(``scan_mode`` high, ``scan_en`` low, ``clk`` at 5 ns) and functional use (both
low). In capture the time base runs on ``clk`` and the reset synchronizers are
bypassed, so ``rst_n`` and ``tb_rst_n`` are timed as ``clk`` inputs with 40% of
the period, like the other ports. Hold their changes to that budget when a
pattern pulses a reset. In r12 capture met setup by +554.0 ps (SS, ``rst_n``
to ``cfg_in_ready``) and hold by +8.8 ps (FF), and the worst check that only
capture makes, the removal of ``rst_n`` at the core reset synchronizer, by
+18.9 ps (FF).

Test access port and memory test
--------------------------------

The test access port follows IEEE 1149.1, with a 4-bit instruction register
that captures ``0001``. ``tap_tdo`` changes on the falling edge of ``tck``.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - ``IDCODE``
     - 0001
     - 32 bits, ``32'h20C3_A001`` from release 1.3, ``32'h10C3_A001`` in
       releases 1.0 to 1.2
   * - ``MBIST_CTRL``
     - 0100
     - 1 bit, ``start``, updated on the falling edge of ``tck`` in Update-DR
   * - ``MBIST_STATUS``
     - 0101
     - 32 bits, captured at Capture-DR
   * - ``BYPASS``
     - 1111 and any other code
     - 1 bit

The layout carries the ``IDCODE`` of its release with a manufacturer field of
zero, so all 160 instances return the same code. The code is a constant of the
layout, so a new code needs a new layout. Release 1.3 changed the version
field in the metal layers alone.

.. list-table::
   :header-rows: 1

   * - ``MBIST_STATUS`` bit
     - Meaning
   * - 0
     - done
   * - 1
     - any failure
   * - ``2 + k``, k = 0 to 19
     - memory k, bank ``k mod 2`` of counter lane ``k / 2``
   * - ``22 + 4m`` to ``25 + 4m``, m = 0 or 1
     - meter lane m, in order token state, ``last``, rates, bursts
   * - 30, 31
     - zero

Run the memory test only without traffic. It tests all 28 memories in
parallel with March C-.

1. Let the configuration streams go idle and stop sending packets. While the
   test runs, packets are ignored and ``cfg_in_ready`` is low.
2. Load ``MBIST_CTRL`` and shift in ``start`` = 1.
3. Load ``MBIST_STATUS`` and read it until done is set.
4. Read the any-failure bit and the failure flags.
5. Load ``MBIST_CTRL`` and shift in ``start`` = 0, which clears done.
6. Write the meter profiles again before traffic. A completed test leaves
   every memory at zero, and the profiles, counters and meter state are held
   in memories.

In r11 the bench's ``mbist`` run saw the test hold ``cfg_in_ready`` low for
1,282 cycles of ``clk``. From r12 on the same run also plants stuck cells in
the memory models and sees each failing memory's flag, and only that flag, at
its bit ``2 + k`` with the any-failure bit, every flag at once with all 28
memories failing, and every flag cleared by the next test. Writing ``start`` = 0 before done, or asserting
``tap_trst_n``, stops the test. After an abort by ``start`` = 0 or by the
port's reset, apply a core reset before traffic.

Estimates
---------

The kit's memories (``fakeram7_128x64``, ``fakeregfile_128x64``) have a
typical timing view only, and their power is the specification's analysis
figure. The following figures are therefore estimates:

* The timing of the paths to and from the memory pins. The constraints
  derate the memories by 10% early and late in place of slow and fast views,
  and the block's Liberty views at SS and FF inherit those arcs.
* The memory power, and with it the block's total power and the drop
  figures.

Glitch power is left out of all power figures, because the activity comes
from bench runs without cell delays.

The block's GDS holds no layout inside the memory cells, because the kit has
none for them.

Views
-----

``make handoff`` builds the views of the routed block into ``build/handoff/``
(``HANDOFF_DIR``) and checks each against the layout it came from. Nothing
there is committed, and the same command rebuilds it from a clean checkout once
``make signoff`` has run, because the IR maps and the activity note read the
sign-off run.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``hogfish_cmr.gds``
     - the routed layout, merged with the layouts of the cells; the 28
       memories are empty cells
   * - ``hogfish_cmr.lef``
     - the abstract: signal pins on M4 (west, east) and M5 (north, south), M1
       to M7 obstructed over the whole die except the pin shapes, and the VDD
       and VSS straps of M8 and M9 as pin shapes, with no obstruction on those
       two layers
   * - ``hogfish_cmr_MODE_CORNER.lib``
     - the timing view of ``func``, ``shift`` or ``capture`` at ``ss``, ``tt``
       or ``ff``, one cell ``hogfish_cmr``
   * - ``hogfish_cmr_CORNER.spef``
     - the extracted parasitics
   * - ``hogfish_cmr.v``
     - the routed netlist without taps and fillers (the layout has no decap
       cells)
   * - ``hogfish_cmr_physical.v``
     - the routed netlist with taps, fillers and the supply connections
   * - ``hogfish_cmr_MODE.sdc``
     - the mode's constraints as read on the routed block at SS, with the port
       budgets, drivers and loads, and the register nearest the mean clock
       arrival named as each budget's reference pin (prefix it with the
       instance name at the top)
   * - ``ir/``
     - the static drop of VDD and VSS at 1.25 times the virus power, as a
       picture and as a table of node drops, and each lane row's worst drop
   * - ``activity/``
     - the virus run's activity on the routed netlist over the power check's
       traffic window (VCD and SAIF), with a note of the run, the window, the
       clock and the power it gives at TT

Each timing view is made with only its own corner loaded, from the routed
block, its SPEF and the mode's SDC without the ``set_driving_cell`` line, so
every arc starts from an ideal edge at the port. Time the views with propagated
clocks and with the block's 5% early and late derates. With an ideal clock the
timer takes the view's clock insertion (165 to 202 ps at SS in r11, the
view's clock tree paths from a sharp edge) off the capture edge, and input
setup then looks that much worse. The kit has one set of
extraction rules, so the three SPEF files hold the same parasitics.

.. list-table::
   :header-rows: 1

   * - Check
     - What is compared
     - Passes when
   * - abstract
     - the LEF against the routed DEF: name and size against the die, each
       pin's name, direction, layer, shapes and edge, the supply shapes against
       the DEF's M8 and M9 straps, and the M1 to M7 obstructions
     - all are equal, no signal pin is obstructed and no area of M1 to M7 is
       open
   * - pins
     - each timing view against the routed netlist's ports
     - names, directions and bus widths are equal
   * - port timing
     - setup and hold slack of every ``pkt_*``, ``cfg_*`` and ``color_*`` port
       (with ``scan_in`` and ``scan_out`` in ``shift``; in ``capture`` with
       ``scan_out`` and without ``cfg_in_ready``, ``cfg_out_valid`` and
       ``color_valid``, which ``rst_n`` reaches port to port there, with no
       clocked arc to compare) from the view against
       the routed block's own at the same corner and mode, and the least
       period of each clock
     - a view's slack is at most 3 ps above the block's and at most 10 ps
       below it; periods agree within 3 ps

A view that reads a port faster than the block would hide a miss at the top,
so optimism is held to 3 ps, about twice the rounding of the path reports. A
slower view only costs you margin. In r11 the views read ``cfg_out_ready``'s
setup slack up to 6.4 ps below the block's at SS (3.4 ps at TT), through a
twelve-stage path from the ideal port edge. Every other port path lay between
1.4 ps below and 0.9 ps above the block's.

The views have these limits:

- Exceptions that name ``-to`` or ``-through`` points are left out. In
  ``func``, ``scan_in`` then carries a setup check against ``clk`` that the
  block does not time, and ``rst_n`` and ``tb_rst_n`` carry their one-period
  bound as a setup check against their clock.
- ``scan_en`` and ``scan_mode`` are held by case analysis in both modes, so no
  view times them.
- Input hold at FF is smaller from an ideal edge at the port than with the
  specified driver. In r11 the FF view of ``func`` reads +6.6 ps at
  ``pkt_hit_table[5]``, against +12.3 ps at sign-off with the
  ``BUFx2_ASAP7_75t_R`` driver (see `Input hold at FF`_).
- The ``tb_clk`` and ``tck`` port paths are not compared, only the least
  periods of those clocks.
