hogfish-CMR plan
================

hogfish-CMR is the counter and meter address resolver of one match-action
stage of a 6.4 Tb/s switch. It is one flat block, ``hogfish_cmr``, in ASAP7,
clocked at 709 ps (1.41 GHz) at the slow corner. Each cycle it takes one packet,
resolves up to four table hits to counter rows, adds the packet and its length
into those counters, and runs up to two two-rate, three-color meters whose
colors it returns. The ports and the behaviour at them are in the interface
page; this page is the design: pipeline, memories, clocks, resets, floorplan,
power and the sizes and margins derived from them. A faster grade of the same
function at 666 ps (1.5 GHz) is described at the end (The 1.5 GHz grade).
Both grades are laid out afresh from the same RTL in the same outline and
pins (Layout of both grades).

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - Packet input
     - ``cmr_packet_in``
     - S0 register of all 127 packet bits, at the west pins
   * - Resolver
     - ``cmr_resolver``
     - 16-entry table. S1 reads the entry for each slot and shifts the index
   * - Crossbar
     - ``cmr_crossbar``
     - S2 forms each row, coalesces a packet's hits by lane and counts
       conflicts; S3 registers each lane's update at that lane
   * - Counter lane (x ``LANES``)
     - ``cmr_counter_lane``
     - 256 counters in two 1R1W memories, the H, R, A read-modify-write
       pipeline with its window, and the lane clock gate
   * - Meter lane (x 2)
     - ``cmr_meter_lane``
     - 128 meters, M1 to M8, four memories
   * - Time base
     - ``cmr_time_base``, ``cmr_time_sync``
     - tick toggle in ``tb_clk``, synchronized into ``clk``, and ``now``
   * - Configuration
     - ``cmr_config_request``, ``cmr_config_response``
     - request parser and sequencer (west), response words (east)
   * - Memory test
     - ``cmr_mbist``
     - March C- sequencer for every memory; comparators in the wrappers
   * - Test access port
     - ``cmr_tap``
     - IEEE 1149.1 controller on ``tck``
   * - Wrappers
     - ``cmr_ram_1r1w_128x64``, ``cmr_ram_1rw_128x64``, ``cmr_clock_gate``,
       ``cmr_clock_mux``, ``cmr_sync``, ``cmr_reset_sync``
     - the only modules that instantiate memories or kit cells

Counter lane pipeline
---------------------

A lane has two banks, one for each memory; row bit 7 selects the bank and bits
6:0 the memory row. Each bank has two window entries, R and A, each holding
``{valid, row[6:0], pending packets[3:0], pending bytes[16:0], access kind}``.
Entries move from R to A at every edge. The update in the S3 register is in
stage H.

For the update ``u`` in H, in bank ``b = u.row[7]``:

* if R of bank ``b`` holds ``u.row``, ``u`` is added into that entry's pending
  deltas;
* else if A of bank ``b`` holds ``u.row``, ``u`` is the late delta of A's sum;
* else ``u`` allocates the next R entry of bank ``b``, and the memory samples
  its read address at the end of H.

In A, ``sum = (clear ? 0 : read data) + pending + late delta`` drives the write
pins directly, so the write lands at the end of A. The packet field (bits 63:36)
and the byte field (bits 35:0) each wrap on their own.

A configuration access ``a`` to bank ``c = a.row[7]`` is taken in H when
neither entry of bank ``c`` holds ``a.row`` and either ``u`` does not allocate
in bank ``c`` (so the read port is free, also when ``u`` merges) or ``u``
allocates exactly ``a.row``, in which case the access shares that entry and its
read. Its response is the read data, and a clear writes zero plus the entry's
deltas. Updates behind it merge into its entry as usual. An access is ordered
at the start of the cycle in which it is taken: its read data holds every
update that entered H before that cycle and none from that cycle on. An access
is also blocked while an earlier access to its row is in the window. The
memories never read a row at the edge that writes it, because an allocation
never matches an entry in the window.

Each A entry holds the 64-bit read data, registered from the memory as the
entry moves from R to A, because the next read changes the memory's output. An
R entry holds one update (pending packets[2:0], bytes[15:0]); A holds at most
two. An A entry writes whenever it is valid, also for a plain read.

The lane clock gate is enabled while any table entry maps to the lane, while an
update for the lane is in S1, S2 or S3, while either window entry of either bank
is valid, while an access to the lane is offered, and during reset, the memory
test and one cycle after it (the wrappers register the test bus on the gated
clock and must see it fall). No access is taken during the memory test or in
the cycle after it. ``scan_en`` drives the gate's test enable. The offered access is held in the
configuration unit, on the free clock.

Meter lane pipeline
-------------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Work
   * - e0
     - S0
     - packet register at the west pins
   * - e1
     - M1
     - repeater register at the meter band
   * - e2
     - M2
     - the four memories sample the meter index
   * - e3
     - M3
     - read data registered; ``t = now`` registered
   * - e4
     - M4
     - ``elapsed``: ``t - t_j`` for the youngest older packet ``j`` of the
       same meter still in the window, else ``min(t - last, 2**32 - 1)``;
       the rates recoded into radix-4 digits
   * - e5, e6
     - M5, M6
     - ``CIR * elapsed`` and ``PIR * elapsed`` in carry-save form at e5; M5
       also adds the previous packet's length to the bursts and to ``B``; M6
       forms the thresholds ``CBS - refill`` and ``B - refill``, and the same
       with the previous packet's length taken from the refill
   * - e7
     - M7
     - refilled buckets for each of the previous packet's three outcomes,
       each already compared with this packet's length
   * - e8
     - M8
     - select by the previous packet's color, decide, subtract, write the
       state memories, and register the result in the history
   * - e9
     - M9
     - color output register at the east pins

A packet's read at e2 misses the writes of the six packets ahead of it (the
sixth writes at the same edge). Those results are forwarded. M4 takes the
elapsed time from the youngest of them with the same meter, so the multiplier
serves forwarded and stored bases alike. When the index in M2 equals the index
that M8 writes at that edge, the reads of both state memories are not enabled.
M4 uses the low three bits of ``t`` for a forwarded base, which is exact while
``now`` advances by at most 7 in six cycles.

M8 is a one-cycle recurrence on the previous packet's color. M7 therefore
takes its base as registered values only (the history entries, the stored
state, or the previous packet's three candidate states selected by the color
registered one cycle earlier), and forms each candidate with one addition and
two comparisons against thresholds that M6 computed, followed by one
multiplexer. M8 selects one of three candidates by the color that the previous
packet has just registered, decides the color from two comparison bits and the
input color, and subtracts the length.

Profiles are read from the single-port memories at e2. A profile write is made
at an edge at which no packet of that lane is in M1.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Mode
     - Domain
   * - ``clk``
     - 709 ps
     - ``func``
     - everything but the time base and the test access port
   * - ``clk``
     - 5 ns
     - ``shift``
     - every scanned register
   * - ``clk``
     - 5 ns
     - ``capture``
     - every register, the time base included
   * - ``tb_clk``
     - 4 ns
     - ``func``
     - ``cmr_time_base``
   * - ``tck``
     - 20 ns
     - ``func``, ``shift``, ``capture``
     - ``cmr_tap``

Three signals cross between the asynchronous domains, each through a
two-register ``cmr_sync``: the tick toggle from ``tb_clk`` into ``clk``, the
memory-test start level from ``tck`` into ``clk``, and the done level back. The
failure flags are static once done is set and are sampled in ``tck`` after
done has passed its synchronizer.

Each domain has a ``cmr_reset_sync`` with asynchronous assertion and a
two-register release. Core registers use the released reset synchronously,
because scan flip-flops have no asynchronous reset. ``cfg_in_ready``,
``cfg_out_valid`` and ``color_valid`` are each the AND of their register and a
copy of the synchronizer's output, so they are low from the moment ``rst_n``
falls. The ready register itself has no reset: the empty skid buffer sets it
during the reset, so ready is high in the first cycle after the release. An
earlier form released the ready register from the synchronizer's first stage,
which the crossing check rejects, because a first stage must feed only the
second.
With ``scan_mode`` high the synchronizers are bypassed, ``cmr_clock_mux`` gives
the time base ``clk``, and ``scan_en`` enables every clock gate.

The memory clear follows the synchronizer's release. A 7-bit row counter and
a ``clearing`` flag are reset asynchronously by the synchronizer's output, to
row 0 and 1; from the release they step one row a cycle, every memory writes
zero at that row, and the flag falls at the edge that writes row 127. ``rst``
is the synchronizer's reset OR ``clearing``, so the core stays in reset for the
128 cycles of the clear, and the port gates (``cfg_in_ready``,
``cfg_out_valid``, ``color_valid``) take the synchronizer's port copy AND NOT
``clearing``. These eight registers have an asynchronous reset and so are not
scanned.

An earlier form stepped the counter while the reset was asserted, without a
reset of its own, modulo 128 from any start. The silicon cleared every row, but
in a four-state simulation the counter stayed unknown through the first core
reset, so that reset cleared no row there and the bench's runs failed on memory
data (tb/README.rst, Four-state run). No counter without a reset can step from
a known row while the reset holds every reset register, so the clear moved
after the release; the reset's minimum length fell from 160 cycles to 4, and
the core leaves reset 128 cycles later than before.

Unit ports
----------

Internal signals are active high and ``rst`` is the core reset as released by
the synchronizer, used synchronously. Vectors over lanes or slots are packed
with slot ``i`` at ``[W*i +: W]``.

``cmr_packet_in``
   ``clk``, ``rst``, ``accept`` (low during the memory test); the packet ports;
   out ``s0_valid``, ``s0_hit_valid[3:0]``, ``s0_hit_table[15:0]``,
   ``s0_hit_index[63:0]``, ``s0_meter_valid[1:0]``, ``s0_meter_index[13:0]``,
   ``s0_length[13:0]``, ``s0_color[1:0]``, ``s0_tag[9:0]``. Only ``s0_valid``
   is reset; it is ``pkt_valid & accept``. The slot valids are not qualified by
   ``s0_valid``; consumers qualify them.

``cmr_resolver #(LANES)``
   ``clk``, ``rst``; ``s0_valid``, ``s0_hit_valid``, ``s0_hit_table``,
   ``s0_hit_index``, ``s0_length``; ``table_write``, ``table_address[3:0]``,
   ``table_write_data[16:0]`` in, ``table_read_data[16:0]`` out
   (combinational read of ``table_address``); out ``lane_mapped[LANES-1:0]``
   and the S1 registers ``s1_hit[3:0]`` (resolved), ``s1_lane[15:0]``,
   ``s1_base[31:0]``, ``s1_offset[31:0]`` (low 8 bits of the shifted index),
   ``s1_length[13:0]``.

``cmr_crossbar #(LANES)``
   ``clk``, ``rst``; the S1 signals; out ``lane_busy[LANES-1:0]`` (an update
   for the lane in S1 or S2), and the S3 registers ``upd_valid[LANES-1:0]``,
   ``upd_row[8*LANES-1:0]``, ``upd_packets[3*LANES-1:0]`` (1 to 4),
   ``upd_bytes[16*LANES-1:0]``; ``status_lane[3:0]``, ``status_clear`` in,
   ``status_conflicts[15:0]`` out (combinational, before the clear). A clear
   sets the counter to the increments of that same cycle.

``cmr_counter_lane``
   ``clk`` (free), ``rst``, ``scan_enable``; ``lane_mapped``, ``lane_busy``;
   ``upd_valid``, ``upd_row[7:0]``, ``upd_packets[2:0]``, ``upd_bytes[15:0]``;
   ``access_valid`` (offered to this lane), ``access_kind[1:0]`` (1 read, 2
   clear, 3 read and clear), ``access_row[7:0]``; out ``access_take`` (taken in
   H this cycle), ``access_done`` (the access is in A this cycle) and
   ``access_data[63:0]`` (its read data, valid with ``access_done``);
   ``clear_row[6:0]``; the memory-test bus; out ``test_fail[1:0]`` (bank 0,
   bank 1).

``cmr_meter_lane``
   ``clk``, ``rst``; ``s0_valid``, ``s0_meter_valid``, ``s0_meter_index[6:0]``,
   ``s0_length[13:0]``, ``s0_color[1:0]``; ``now[47:0]``; ``profile_valid``
   (offered), ``profile_index[6:0]``, ``profile_aware``, ``profile_cir[23:0]``,
   ``profile_pir[23:0]``, ``profile_cbs[19:0]``, ``profile_pbs[19:0]``; out
   ``profile_take``; out ``m8_color[1:0]`` (registered at e8: the meter's color,
   or the input color for a slot that is not valid); ``clear_row[6:0]``; the
   memory-test bus; out ``test_fail[3:0]`` (token state, last, rates, bursts).

``cmr_sync #(WIDTH)``
   ``clk``, ``d[WIDTH-1:0]``, ``q[WIDTH-1:0]``; no reset.

``cmr_time_base``
   ``tb_clk`` (after the test clock mux), ``rst`` (time-base reset, released
   in that domain); out ``tick_toggle``.

``cmr_time_sync``
   ``clk``, ``rst``, ``tick_toggle``; out ``now[47:0]``. The synchronizer and
   the edge register are not reset; ``now`` is.

``cmr_mbist``
   ``clk``, ``rst``, ``start`` (synchronized level); out ``done`` (level),
   ``active`` and the memory-test bus.

``cmr_tap #(IDCODE, MEMORIES)``
   ``tck``, ``rst`` (released in ``tck``), ``tms``, ``tdi``; out ``tdo``
   (falling-edge register); out ``mbist_start``; in ``mbist_done``
   (synchronized into ``tck``) and ``mbist_fail[MEMORIES-1:0]``.

``cmr_config_request #(LANES)``, ``cmr_config_response``
   The sequencer registers ``access_data`` in the cycle ``access_done`` is
   high and answers from that register, and offers the next access only after
   that cycle. It hands each response to ``cmr_config_response`` on
   ``record_valid``, ``record_ready``, ``record_header[63:0]``,
   ``record_data[63:0]`` and ``record_has_data``, and takes ``rst_early`` (the
   first synchronizer stage) for the ready register. Further ports:
   the configuration ports, the table and status signals above, ``access_*``
   to the lanes (``access_valid[LANES-1:0]``, shared kind and row,
   ``access_take[LANES-1:0]``, ``access_done[LANES-1:0]``, ``access_data``
   packed), ``profile_*`` to the meter lanes, ``test_active``.

Memory-test bus
   ``test_active``, ``test_read``, ``test_write``, ``test_address[6:0]``,
   ``test_pattern`` (the data bit, 1 bit, replicated in each wrapper),
   ``test_compare``, ``test_expect`` (the expected bit, likewise),
   ``test_clear``. Each wrapper registers
   the bus once at its input, then drives its memory from those registers. A
   read issued in cycle ``n`` at the sequencer is compared when the sequencer
   asserts ``test_compare`` in cycle ``n + 1``; the comparison sets a sticky
   failure flag, which ``test_clear`` resets (a mismatch in the same cycle
   sets it again).

Memory wrappers
   ``cmr_ram_1r1w_128x64``: ``clk``, ``read_enable``, ``read_address[6:0]``,
   ``read_data[63:0]``, ``write_enable``, ``write_address[6:0]``,
   ``write_data[63:0]``, the memory-test bus, ``test_fail``.
   ``cmr_ram_1rw_128x64``: ``clk``, ``enable``, ``write_enable``,
   ``address[6:0]``, ``write_data[63:0]``, ``read_data[63:0]``, the bus and
   ``test_fail``. Read data is valid in the cycle after the read and holds
   until the next read. The 1R1W wrapper asserts that no edge both reads and
   writes one row.

Size and lane count
-------------------

``LANES`` was set from the first synthesis at full size, to come nearest the
planned 82,000 placed cells within its range of 4 to 10.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Synthesized cells
     - Source
   * - 4
     - 39,559
     - first synthesis, r01
   * - 8
     - 48,614
     - first synthesis, r01
   * - 10
     - 52,829
     - first synthesis, r01
   * - 10
     - 51,472
     - synthesis with the meter lane built apart, r02

A lane costs about 2,200 synthesized cells. Placement adds 6 to 7% in
buffers and repair (49,448 placed for 46,052 synthesized in r01, 54,478 for
51,472 in r02). Still to come are the hold delay cells, about two for each live
input of a memory (2 x 2,212 at LANES = 10), and the clock tree, about 1,500
cells. That gives about 60,000 placed cells at LANES = 10 and 57,000 at
LANES = 8, so every lane count in the range misses 82,000 at its low side,
and ``LANES`` = 10, the top of the range, comes nearest. Nothing was added to
reach a size. At LANES = 10 the block has ``2 * LANES + 8`` = 28 memories.

Floorplan
---------

The die is a 1.6:1 rectangle, long from west to east, sized for 63%
utilization of standard cells and memories over the core. For the r02 netlist
(7,109 um2 of cells, 7,981 um2 of memories) that gives a core of 199.58 x
123.12 um inside a 203.90 x 127.44 um die, with a 2.16 um margin.

.. list-table::
   :header-rows: 1

   * - Band
     - Width
     - Contents
   * - West
     - 38.66 um, no memories
     - packet and request pins and their registers, resolver, request parser,
       crossbar drivers
   * - Counter
     - 10 slices of 10.26 um
     - each an 8.36 um memory and a 1.90 um pin-side channel, the lane's two
       memories flush with the north and south core edges, pins facing west;
       lane logic and the crossbar in the central band
   * - Meter
     - 58.32 um
     - lane 0's four memories along the north edge and lane 1's along the
       south edge, each with a channel at its pin side (1.89 um beside a 1R1W
       memory, 2.16 um beside a single-port one); multipliers and decision in
       the middle; color and response registers at the east pins

The channel holds the hold delay cells: two for each live input (80 inputs of
a 1R1W memory over its 124 rows, 73 of a single-port one over 80 rows), at
about 60% fill, an end-cap tap at each end of a row and a 0.54 um halo on
each side. The channels are soft blockages, so the placer leaves them to the
hold repair after the clock tree.

Pins stand on M4 (west and east edges) and M5 (north and south), at least
0.48 um apart.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Count
   * - West
     - ``pkt_*``, ``cfg_in_*``, ``cfg_in_ready``
     - 194
   * - East
     - ``cfg_out_*``, ``cfg_out_ready``, ``color_*``
     - 82
   * - North
     - ``tb_clk``, ``tb_rst_n``, above the meter band
     - 2
   * - South
     - ``clk`` and ``rst_n`` in the middle, ``tck``, ``tap_*``, ``scan_*``
     - 41

Timing budgets
--------------

The period is 709 ps at SS, less 21 ps of setup uncertainty, with 5% derates
on cells and wires. The memories' Liberty is typical only, so their delays and
checks are scaled to each corner as `Memory derates`_ derives, and every figure
that rests on the memories is an estimate.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
     - Spent on
   * - ``pkt_*`` into S0
     - 709 - 461 - 21 = 227 ps
     - input buffer, a short wire and setup; S0 stands at the west pins
   * - ``cfg_out_ready`` into the response registers
     - 709 - 284 - 21 = 404 ps
     - a buffer tree to 66 register enables and their muxes
   * - response and ready registers to their pins
     - 709 - 284 - 21 = 404 ps
     - clock-to-output, the reset gate and the wire
   * - color registers to ``color_*``
     - 709 - 320 - 21 = 368 ps
     - clock-to-output, the reset gate and the wire
   * - counter lane A stage
     - 688 ps less 79 ps of memory setup (50 ps at 1.58)
     - a three-operand 36-bit sum onto the write pins
   * - counter lane R stage
     - 688 ps
     - the memory's 340 ps clock-to-data (218 ps at 1.56) into the A register
   * - meter M7 and M8
     - 688 ps each
     - M7: one select, parallel add and compares, one mux; M8: select,
       decide, subtract onto the write pins

The memory test compares each memory's read data with the expected word in the
cycle after the read, so the memory's 340 ps clock-to-data and a 64-bit
compare share one period. That path and the A stage's write data set the
internal setup margin.

Hold at the ``clk`` inputs is repaired with 12 ps more than the flow's margin
of 4 ps. Sign-off times the port budgets from the register nearest the mean
clock arrival at one corner, and at FF it reads the packet bus 4.4 ps below the
flow's two-corner session. A driver sharper than the specified BUFx2 takes
about 5 ps more. The routed ECO stage therefore repairs those inputs as if they
arrived 12 ps early (run r11: +9.9 ps at sign-off, +6.6 ps with ideal drive).

Memory derates
~~~~~~~~~~~~~~

The kit gives ``fakeregfile_128x64`` and ``fakeram7_128x64`` one typical view
(218 ps clock to data, 50 ps setup and hold). Their delays and checks are scaled
by the ratios that the kit's flip-flop ``DFFHQNx1`` shows between TT and each
corner, at the middle entry of its tables, over the R, L, SL and SRAM
thresholds. ``scripts/memory_derates.py`` reads the kit's Liberty, prints the
ratios and checks that every mode's constraints carry the result.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS / TT
     - FF / TT
     - Derate
     - Applied as
   * - clock to output
     - 1.39 to 1.56
     - 0.69 to 0.77
     - 1.56 late, 0.69 early
     - ``-cell_delay``
   * - setup (R and SRAM, the values of 10 ps or more)
     - 1.51 to 1.57
     - 0.62 to 0.68
     - 1.58 late
     - ``-cell_check``
   * - hold (the falling input of each threshold)
     - 1.37 to 1.52
     - 0.79 to 0.94
     - 1.52 early at SS
     - ``-cell_check``

Each delay derate takes the largest late and the smallest early ratio, and
serves both corners, since a late delay binds only at SS and an early one only
at FF. Hold is the exception, because it is checked at both corners. It takes
the SS ratio in a session of the slow corner alone, as sign-off runs it, and
keeps the typical 50 ps everywhere else, because no check is taken below its
typical value. The flow loads both corners in one session, so it repairs hold
into the memories at 50 ps at both, and sign-off checks SS hold there at 76 ps.
Each ratio is rounded up, the early delay's down.

Clock tree
~~~~~~~~~~

The specification sets no skew or insertion figure, so the project holds
``clk`` to the tree's own target at every register and memory clock pin, at
SS and FF in both modes (``make check-clock``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Reason
   * - skew over the registers, over the memories and over all sinks
     - 30 ps
     - the target that the tree is built and balanced to (``clock_max_skew``)
   * - mean arrival at the memories less that at the registers
     - within 15 ps
     - the memories are clocked with the lane registers with no intended
       skew, so their offset must stay within half the skew target
   * - latest arrival
     - 300 ps
     - the early and late derates differ by 10%, so 300 ps of insertion
       costs up to 30 ps where two paths part near the root, one skew target

Scan capture
~~~~~~~~~~~~

In a capture cycle ``scan_mode`` is high and ``scan_en`` low. Every scanned
register loads its functional input, the lane clock gates follow their
enables, and the tester clocks ``clk`` at 5 ns, the shift period. Two things
differ from ``func``. ``cmr_clock_mux`` gives the time base ``clk``, so the tick
toggle and its synchronizer are on one clock, and the reset synchronizers are
bypassed, so ``rst_n`` and ``tb_rst_n`` reach their registers directly.

``constraints/capture.sdc`` times this mode. It holds ``scan_mode`` at 1,
``scan_en`` at 0 and ``tb_clk`` at 0, because the tester does not run
``tb_clk`` in scan mode and the mux passes none of it. The resets are not held,
because a pattern may pulse them in a capture cycle. They are timed as tester
inputs like the other ``clk`` ports instead, with hold and removal checked.
Every ``clk`` port has 40% of the period in and out (2,000 ps), and the test
access port keeps 25% of ``tck``. ``tap_trst_n`` and the two ``tck``
crossings keep the bounds of ``shift``.

Hold does not depend on the period, so every path between registers that
``func`` also times reads the same hold slack in capture. The paths that only
capture times with hold are listed below, at FF from the flow's routed timing
of run r12 (``make timing``):

.. list-table::
   :header-rows: 1

   * - Path
     - Check
     - Slack at FF
   * - ``rst_n`` to the core reset synchronizer
     - removal
     - +20.8 ps (+18.9 ps at sign-off)
   * - ``rst_n`` to the memory inputs, through the bypass
     - hold
     - +99.9 ps
   * - ``tb_rst_n`` to the time base reset synchronizer
     - removal
     - +81.3 ps
   * - tick toggle to the first synchronizer register
     - hold
     - +49.1 ps
   * - tick toggle to the next register of its chain
     - hold (scan input)
     - +41.5 ps
   * - previous register of the chain to the tick toggle
     - hold (scan input)
     - +138.2 ps

The worst capture setup path runs from ``rst_n`` through the port gate to
``cfg_in_ready``, with +511.8 ps at SS in the flow and +554.0 ps at sign-off
(r12).

The routed ECO stage repairs capture as well. After the ``func`` repair it
adds capture as a second mode with scenes of its own, and times the hold of
the ``clk`` inputs against the reference register of ``func``, with the same
12 ps pad on the resets. You must keep that common reference. With the
register that the capture constraints pick for themselves, the packet bus read
a hold miss of up to 2.4 ps that sign-off does not see, and its repair took
12.2 ps of ``func`` setup at SS. A capture repair runs only where capture
misses its margins, and it is undone, failing the stage, if any ``func``
figure falls. In the first full run with this stage capture missed nothing,
so the stage added no cell and wrote the same layout as before.

Scan enable
~~~~~~~~~~~

The tester raises ``scan_en`` after a capture pulse and lowers it before the
next one, between two edges of the 5 ns shift clock. ``constraints/shift.sdc``
therefore leaves ``scan_en`` free and gives it the input budget of the other
shift ports, 2,000 ps (40%) after the mean clock arrival at the registers,
with hold checked from zero. Every scan enable pin and the test enable of every
lane clock gate then has setup and hold in ``shift``, and ``func`` and
``capture`` hold ``scan_en`` at 0.

Power grid
----------

Standard cells use M1 and M2 rails, with straps on M5, M6 and M7. M8 and M9
carry power only, each about 90% covered by alternating VDD and VSS straps.
Signals use M1 to M7. The grid is fed from a bump array at 50 um pitch with
VDD and VSS in a checkerboard, each bump modeled as feed points on the M9
straps under a 16 um pad, the array centered on the die. Static drop is linear
in current, so the limit of 3% at 1.25 times the virus power is 2.4% at the
virus power, or 16.8 mV at 0.7 V. It is split as 9 mV in M9 and M8, 3.5 mV in
M7 to M5 and 4 mV in M4 to M1 and the memory stripes.

Power workloads
---------------

Two bench runs give the activity for power. The ``workload`` run is the
sustained traffic that the throughput figure is measured on, and it must never
be made lighter. It sends one packet in every cycle for 2,000 cycles. Every
packet carries four valid hits and both meter slots. The sixteen tables are
spread over the ten lanes, each with its own shift and base, and each table's
hits fall in 16 rows of its lane, so consecutive packets rarely update the same
counter. The hits of a packet name tables of four different lanes, but the
tables that lanes 6 to 9 would need wrap onto tables 0 to 3, so in about one
packet in four two hits resolve to one lane and one is dropped as a conflict:
3.74 counter updates a packet on average. Each meter slot names one of 16
meters of its meter lane, with committed rates of 125 to 375 bytes a tick, peak
rates of twice that, bursts of 1,500 to 40,000 bytes and one meter in four
color-aware. Seven lengths in ten lie between 64 and 1,500 bytes and the rest
are 64 bytes, shorter, or up to 16,383 bytes. The configuration streams are
idle during the traffic. A deployed stage sustains this load, because the match
stage presents a packet in every cycle while the pipeline runs at its packet
rate: at 1.41 GHz that is 1.41 billion packets a second, which a 6.4 Tb/s
pipeline reaches whenever its packets average 567 bytes or less on the wire.

The ``virus`` run is the upper bound of activity that the interface allows. It
fills every hit and meter slot with distinct rows and alternating indexes,
lengths, colors and tags, keeps every lane and both meter lanes mapped with
complementary rates and bursts, and keeps a counter or table read in progress
beside the packets in every cycle, with the unnamed request bits toggling. The
sign-off power and IR checks use it. Its standard-cell power over the traffic
window must be at least 1.3 times the workload's at TT. The clock tree and the
register clock pins, which draw the same in both runs, bound the ratio: no
interface-legal traffic was found that takes it near 1.4. ``make power-ratio``
judges it at TT and reports it at FF as a figure.

Spare cells
-----------

The block is placed 160 times in the switch, so a fix found after tapeout
must be made in the metal layers alone, with cells that are already there.
Release 1.2 adds clusters of spare cells to the routed and filled layout of
release 1.1 for that purpose. The spare stage places spares on fill only. It
moves, resizes and removes no cell of release 1.1 but fill, and it changes no
port, pin, blockage or scan chain.

Cluster
~~~~~~~

A cluster holds 17 cells, all of the regular threshold (the ``_R`` cells,
54% of the release's standard cells). No spare is SLVT.

.. list-table::
   :header-rows: 1

   * - Role
     - Cell
     - Inputs tied
     - Use in a change
   * - ``tielo``, ``tiehi``
     - ``TIELOx1_ASAP7_75t_R``, ``TIEHIx1_ASAP7_75t_R``
     - none
     - the cluster's own tie cells
   * - ``nand2_0`` to ``nand2_3``
     - ``NAND2x1_ASAP7_75t_R``
     - low
     - enables, decodes and valid qualifiers
   * - ``nor2_0``, ``nor2_1``
     - ``NOR2x1_ASAP7_75t_R``
     - high
     - the same terms in the other polarity
   * - ``inv_0``, ``inv_1``
     - ``INVx1_ASAP7_75t_R``
     - low
     - a polarity fix
   * - ``inv4_0``
     - ``INVx4_ASAP7_75t_R``
     - low
     - a changed net with a long wire or many loads
   * - ``aoi22_0``
     - ``AOI22x1_ASAP7_75t_R``
     - low
     - a 4-input term in one cell
   * - ``oai22_0``
     - ``OAI22x1_ASAP7_75t_R``
     - high
     - a 4-input term in the other polarity
   * - ``xor2_0``
     - ``XOR2x2_ASAP7_75t_R``
     - low
     - a datapath bit: a compare, a counter or sum bit, a parity
   * - ``buf4_0``
     - ``BUFx4_ASAP7_75t_R``
     - low
     - a strong driver
   * - ``flop_0``, ``flop_1``
     - ``SDFHx1_ASAP7_75t_R``
     - low (D, SI, SE)
     - a cycle of delay on a valid, or an added state bit

The control of this RTL is enables, decodes and valid qualifiers, and the
NAND2, NOR2, AOI22, OAI22 and inverters build any 2- to 4-input term of
either polarity. ``SDFHx1`` is the scan flop that the design uses most
(7,851 of its registers are ``SDFHx1_ASAP7_75t_R``), and ``XOR2x2`` is its
most used XOR size. A cluster takes 142 sites of a row. The mix is in
``flow/spare_mix.tsv``.

Reach and count
~~~~~~~~~~~~~~~

The number of clusters follows from their reach. Distances are Manhattan,
between cell centres, and a cluster's centre is the mean of its cells'
centres. Fillers, taps and memories are not judged.

.. list-table::
   :header-rows: 1

   * - Rule
     - Limit
   * - every standard cell outside the pin-side channels to the nearest
       cluster
     - 15 um
   * - the open end of every pin-side channel to the nearest cluster
     - 15 um
   * - a spare flop to the leaf buffer that clocks it
     - 10 um

The cells in the channels cannot meet a reach rule (design review, row 19),
so each channel is judged at its open end instead, the end that opens onto
the core rather than onto the core edge or another memory's halo.

``make spare-plan`` reads the release 1.1 DEF and writes the plan. It takes
the 59,029 standard cells, leaves out the 665 that stand in the 28 pin-side
channels, and finds the channels' 28 open ends. It chooses cluster targets by
a greedy cover on 0.54 um bins. Each step takes the bin that reaches the most
cells not yet reached, with the open ends taken first, and a bin can be a
target only if three clusters' sites are free within 3 um of it. The cover
uses a reach of 14 um, which the bins round down to 13.5 um, because a packed
cluster's centre lands up to about a micron from its target. The planner then
packs each cluster into free sites, widest cells first, and adds targets by
the same cover, at a shorter reach, for the cells that a packed centre has
left beyond 14.9 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r17
     - Source
   * - standard cells judged
     - 58,364
     - ``make spare-plan``
   * - clusters from the cover
     - 77, reaching 15.59 um to cells and 14.74 um to open ends once packed
     - ``make spare-plan``
   * - clusters after packing
     - 79
     - ``make spare-plan``
   * - spare cells
     - 1,343 (79 x 17), 2.3% of the standard cells
     - ``make spare-plan``
   * - reach to cells, and to open ends, the planner's own measure
     - 14.45 um and 14.30 um
     - ``make spare-plan``
   * - reach to cells, and to open ends, on the layout
     - 14.45 um and 14.30 um
     - ``make check-spare``

The planned count of 1,343 was set as the sign-off goal ``cells_added``
(minimum and maximum) before the first sign-off run of release 1.2. The
clusters are denser where the logic is, because the cover follows the cells.
The layout picture of run r17 marks every spare.

Where a spare stands
~~~~~~~~~~~~~~~~~~~~

A spare takes only sites that hold fillers of the release's fill list
(``FILLERxp5`` and ``FILLER`` of each threshold), in a row of the cell's
orientation. It never stands in a macro halo (0.54 um) or in a pin-side
channel, that is in the hold strip under its soft blockage or the pin access
strip beside the memory, so no cluster is in a channel. The 1R1W channels are
1.89 um wide and run 33.5 um from the core edge, and a hold cell deep in one
lies about 34 um from the nearest legal cluster. In run r17 the stage removed
5,988 fillers, and the finish stage refilled the rows from the same list. The
layout has no decap cells (design review, row 20).

Ties
~~~~

Every logic input of a spare is tied to its own cluster's ``TIELOx1`` or
``TIEHIx1``, as the table above gives. Inputs of NAND2 and AOI22 go low and
those of NOR2 and OAI22 high, so that each gate's series stack is off, which
gives the lowest leakage and a constant output. The inverters, ``BUFx4``,
``XOR2`` and the flops' D, SI and SE go low. Outputs are left open. In run
r17 that is 2,528 inputs on 158 tie nets, named ``spare_<cluster>_low`` and
``spare_<cluster>_high``. Because each cluster has its own ties, a change
takes a spare off its tie net without touching another cluster.

Clock of the spare flops
~~~~~~~~~~~~~~~~~~~~~~~~

Each spare flop's ``CLK`` is connected to the nearest leaf buffer of the
free-running ``clk``, within 10 um. The leaves are traced from the port
through buffers and inverters only, at an even number of inversions, so no
spare flop is behind a lane clock gate or the time base clock mux. A spare
flop with its clock pin tied low would be an unclocked register whose D, SI
and SE are unconstrained endpoints (design review, row 18).

The planner keeps each flop within 9 um of a leaf. In the sparse corners of
the west band, where the scan head delay cells at the south edge lie 34 um
from the nearest leaf, a cluster's two flops therefore stand apart from its
gates, beside a leaf. No spare is clocked by ``tb_clk`` or ``tck``, and no
spare is on a scan chain, so the 16 chains are those of release 1.1.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r17
     - Source
   * - spare flops
     - 158, on 64 of the 142 free-running leaves, at most 8 on one leaf
     - spare stage
   * - farthest spare flop from its leaf
     - 9.0 um
     - spare stage
   * - clock skew, memory offset and latest arrival at SS (``func``)
     - 26.3 ps, +8.7 ps, 228.8 ps (release 1.1: 26.3 ps)
     - ``make check-clock RELEASE=1.2``

Names
~~~~~

A spare is named ``spare_<cluster>_<role>``, with the roles of the table
above and the cluster in two digits. Clusters 00 to 76 are the cover's
targets from west to east, and 77 and 78 are the two added after packing.

Spare stage
~~~~~~~~~~~

``make spare`` runs the stage on the routed release 1.1 database, from the
plan that ``make spare-plan`` writes (``build/spare/spare_plan.tsv``). It
takes these steps:

1. Check each planned spot against the rows, the fill, the macro halos and
   the blockages, and stop at the first spot that fails.
2. Remove the fillers under each spot, then create the spare there and lock
   it.
3. Tie the inputs and connect each spare flop to its leaf.
4. Write ``spare_1_place.odb``.
5. Route the tie nets and clock stubs incrementally, with no timing repair.
6. Check that no start cell moved or changed, and write ``spare_2_route.odb``
   with the route summary.

The finish stage then refills the rows, extracts, and writes the DEF,
netlist, GDS and the picture ``spare.png`` with every spare marked. In run
r17 the whole stage took 1 min 37 s on 8 threads, and the route summary read
0 router violations, 0 unrouted nets and 0 unconstrained endpoints. The
flow's own extracted timing of ``func`` at its two corners moved as below.
These are not sign-off's figures.

.. list-table::
   :header-rows: 1

   * - Worst slack
     - Release 1.1, r16
     - Release 1.2, r17
   * - setup at SS
     - +2.7 ps
     - +3.6 ps
   * - hold at SS
     - +20.4 ps
     - +20.2 ps
   * - setup at FF
     - +112.5 ps
     - +112.5 ps
   * - hold at FF
     - +9.3 ps
     - +9.3 ps

Sign-off of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~

``signoff/hogfish_cmr_spare.toml`` takes the locked limits and release 1.1's
patched design. Its ``[frozen]`` table starts from the release 1.1 DEF and
keeps the ports, pins, pin order, outline, placement, clock tree and netlist,
with the ``spare_*`` cells excepted and the reason given. Its goals are
``cells_added`` of exactly 1,343, and ``cells_moved`` and ``cells_resized``
of 0. Every own check of release 1.1 runs on release 1.2 as well, with
``make check-spare`` and ``make check-spare-dropped`` added, and
``make signoff`` runs releases 1.0, 1.1 and 1.2 in turn.

``make check-spare`` measures the spares on the layout: the names, the mix
and threshold of every cluster, every tie and open output, that no spare is
on a scan chain, each spare flop's leaf, the reach and the open ends. It
fails on any miss. ``make check-spare-dropped`` removes cluster 00 from the
layout and must see that check fail on reach.

Change with a spare
~~~~~~~~~~~~~~~~~~~

A metal-only change uses a spare as follows (release 1.3 in
`Revision 2 as a metal-only change`_):

1. Choose a cluster near the logic to change, from the cluster table of the
   hand-off.
2. Move each input pin that the new function uses from the tie net to its
   logic net, and an input that the function holds constant to the
   cluster's own ``TIELOx1`` or ``TIEHIx1``, then connect the output.
3. Reroute only the changed nets on M1 to M7: remove their wires, then run
   an incremental global route and a detailed route, with no repair.
4. Refill nothing and move no cell, so the base layers stay as they are.

A spare flop already has its clock, and only its D, SI and SE are moved off
the tie. A change in the gated lane logic must accept that its new register
runs on the free clock. The ``[frozen]`` table of such a change keeps
``base_layers`` against the release 1.2 layout.

Revision 2 as a metal-only change
---------------------------------

Releases 1.0 to 1.2 read the same ``IDCODE``, ``32'h10C3_A001``, and no
response carries a revision. A test program therefore cannot tell a release
1.0 part from a release 1.1 part, and a driver finds the profile read only by
sending it and reading error or done. Release 1.3 sets the block's revision
to 2, with the spares of release 1.2 on its routed layout. ``IDCODE`` reads
``32'h20C3_A001`` (version 2, bits 28 and 29 change), and the status result
carries 4'h2 in bits [27:24] (bit 25 changes). Nothing else changes at the
ports.

The RTL and bench changes are patches in ``eco/eco2/`` on top of release
1.1's patched copy, and ``make eco2-src`` writes the copy. The sources and
benches of releases 1.0 to 1.2 stay as they are and still expect version 1.
``tests/eco2_reason.sh`` runs the patched bench on the release 1.2 RTL
(``rtl``) or routed netlist (``netlist``), where both new checks must fail,
and then on the release 1.3 copy, where they must pass. The record of that
run stands in runs/.

Where the terms enter
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Term
     - Enters at
     - Clock
     - Reason
   * - status revision
     - the next state of ``result_q[25]``, the parser's result register,
       which the decode step clears and the execute step loads with the
       status
     - ``clk``
     - the response output register ``out_data_q`` is left alone, because
       its ``cfg_out_ready`` path carries the block's worst setup margin
   * - ``IDCODE`` version
     - the capture logic of ``data_shift[28]`` and ``data_shift[29]`` in
       the test access port
     - ``tck``
     - at a 20 ns period the delay of an added gate is negligible

Choosing the spares
~~~~~~~~~~~~~~~~~~~

``make eco2-synth`` synthesizes the patched copy with the release's script
and settings. Its netlist gives the new next state of each changed register,
and the routed layout gives the nets that already carry its terms. For each
changed function a spare is taken in the nearest cluster that reaches the
register, a gate whose function of existing nets gives the new next state.
Where synthesis folded a constant of release 1.2 into a gate, the change is
made at that gate's inputs where possible. Every input of a used spare
leaves its tie net, and an input that the new function holds constant goes
to its own cluster's ``TIELOx1`` or ``TIEHIx1``. Where a changed net does
not route or its path misses timing, another spare or another existing net
is taken. Each edit is a row of ``eco/eco2/edits.tsv`` with its reason.

Metal stage
~~~~~~~~~~~

``make eco2`` runs ``flow/metal.tcl`` on the routed release 1.2 database and
writes the database after each step:

1. Compare the rebuilt release 1.2 DEF and each GDS layer with the digests
   in ``eco/eco2/base_digests.tsv`` (``scripts/check_masks.py base``), and
   stop where one differs.
2. Make the edits of ``eco/eco2/edits.tsv``, with ``spare_*`` cells and
   their clusters' ties only. No cell is created, removed, moved or
   resized, and no filler is touched.
3. Route the changed nets only, incrementally, on M1 to M7 with vias V1 to
   V6. No repair that adds or sizes a cell is run.
4. Extract, and read timing in ``func``, ``shift`` and ``capture`` at SS
   and FF, with clock skew and insertion.
5. Write the DEF, netlist, GDS and a layout picture with the used spares
   marked.

The digests are those of the released layout, because the metal masks of
release 1.3 must fit the base layers that release 1.2 made. A rebuild with
a later tool could move one cell and still pass every check that compares
with the rebuild.

Masks
~~~~~

Only the signal metals and vias, M1 to M7 and V1 to V6, may change from
release 1.2 to 1.3. The well, implant, active, gate, contact (V0), M8, M9
and V7 to V9 masks must stay those of release 1.2. ``make check-masks``
compares the release 1.3 GDS layer by layer with the recorded digests and
fails where any other layer differs. It is seen to fail on the release 1.1
GDS (``make check-masks-bad``), whose base layers differ from release 1.2's,
and the stage's digest check on a release 1.2 DEF with one cell a site away
(``make check-base-moved``).

Sign-off of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~

``signoff/hogfish_cmr_eco2.toml`` takes the locked limits and the design
``eco/eco2/design.json``. Its ``[frozen]`` table starts from the release 1.2
layout and keeps the ports, pins, pin order, outline, base layers and clock
tree. Its ``layers`` key names the layers held equal to the start, M8, M9,
V7 and V8. It never names the signal layers, because the change is routed
on them, and the first rerouted net would fail the check. The goals
``cells_added``, ``cells_removed``, ``cells_moved`` and ``cells_resized``
are all 0. The routed netlist is proved equal to the patched RTL by
``make equivalence-eco2`` and by sign-off's equivalence and RTL checks.

Every own check of release 1.2 runs on the release 1.3 layout, and of
these only the spare check changes. A change that takes a cluster's only AOI22, OAI22,
XOR2, ``BUFx4`` or ``INVx4`` leaves that cluster without an unused cell of
its kind, so the release 1.2 check would fail on the mix. ``make check-spare
RELEASE=1.3`` (``scripts/check_spare.py --edits``) therefore judges mix and
reach over used and unused cells together, checks every used spare's
connections against the table and every unused spare's ties, and reports
each cluster's unused cells. ``make check-spare-unlisted`` removes a row
from the table and must see the check fail.

The 1.5 GHz grade
-----------------

The 1.5 GHz grade, release 2.1, is a faster grade of the same block. It is
the 1.41 GHz grade's function laid out at 666 ps (1.5 GHz) at SS, in the same
outline and with the same pins, so that a chip can take either grade into the
same slot, and it is a mask set of its own. It was first release 2.0, from
the release 1.3 RTL, and took the three mends of release 1.4 as release 2.1
(Layout of both grades).

Timing of the grade
~~~~~~~~~~~~~~~~~~~

In ``func``, ``clk`` runs at 666 ps. Setup is timed at SS (0.63 V, 100 C) and
hold at SS and FF, with 21 ps of setup and 8 ps of hold uncertainty and 5%
derates, as at 709 ps. ``clk`` keeps 5 ns in ``shift`` and ``capture``, and
``tb_clk`` (4 ns) and ``tck`` (20 ns) stay asynchronous and unchanged. Every
bound that counts one ``clk`` period, such as the core reset and the
crossings into ``clk``, becomes 666 ps.

The port budgets keep their percentages, because the neighbouring stages of
the chip run on the same faster clock. The block's side of each port therefore
loses its own share of the 43 ps by which the period shrinks, and the
constraints (``constraints/g1500/func.sdc``) round each outside figure up to
the picosecond.

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside
     - In the constraints
     - Inside
     - Less than at 709 ps
   * - ``pkt_*``, input, west
     - 65%, 432.9 ps
     - 433 ps
     - 233.1 ps
     - 15.1 ps
   * - ``color_*``, output, east
     - 45%, 299.7 ps
     - 300 ps
     - 366.3 ps
     - 23.7 ps
   * - ``cfg_*``, input west and output east, and ``scan_in``, ``scan_out``
     - 40%, 266.4 ps
     - 267 ps
     - 399.6 ps
     - 25.8 ps
   * - ``tap_*``
     - 25% of ``tck``, 5,000 ps
     - 5,000 ps
     - 15,000 ps
     - 0
   * - paths between registers
     - none
     - none
     - 666 ps
     - 43 ps

Each inside figure is the period times the inside share, for the packet bus
666 x 0.35 = 233.1 ps against 709 x 0.35 = 248.2 ps, and the uncertainty comes
off it as before, which leaves 666 - 433 - 21 = 212 ps into S0 (227 ps at
709 ps).

Implementation of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The source is the release 1.3 patched copy (``make eco2-src``) with
``LANES`` = 10 and the same 28 memories. ``make grade-synth`` synthesizes it
afresh against ``constraints/g1500/func.sdc``. The synthesis script takes the
functional constraints from a variable whose default is the release
constraints, so the netlists of releases 1.0 to 1.3 do not change. Synthesis
aims at 85% of the period, as at 709 ps. ``make grade`` runs the release 1.0
stages with the grade's netlist and constraints into ``build/g1500/``, then
the spare stage, then routed timing in every mode.

The RTL is release 1.3's until a timing report calls for a change. A path more
than 33 ps short (5% of the period) at the first placement goes to the RTL at
once. Any path that still fails after the implementation round goes there as
well (design review, row 26). Each change is a cycle-exact patch on the
release 1.3 copy and names the report that called for it.

Run r23, in the working tree, made the grade's first layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r23
     - Target
   * - setup WNS at SS after placement, ideal clocks
     - +19.6 ps
     - no path 33 ps short
   * - setup WNS at SS after placement, trial global routes
     - -2.0 ps, 0 overflow
     - no path 33 ps short
   * - SLVT share after placement
     - 16.9%
     - at most 25%
   * - starting utilization
     - 63.24%
     - 63% within 1%
   * - setup and hold after the clock tree
     - +4.8 ps, hold met
     - met

No path was 33 ps short, so no RTL change was made at the first placement.

The layout scripts are shared with the releases. They change only by variables
whose defaults give the released result, and a step that only the grade takes
stands in a stage file of its own (design review, row 27). The digest check of
the rebuilt release 1.2 base guards this, and ``make ci`` runs it on every
landing.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Grade
     - Reason
   * - ``PINS_DEF``
     - unset, the pins are placed
     - the placed release 1.0 DEF
     - the pins are copied (see `Layout of the grade`_)
   * - ``CAPTURE_LOSS_PS``
     - 0 ps
     - 0.5 ps
     - The routed repair keeps a capture repair whose ``func`` figures moved
       by up to this much. In r23 the capture repair changed no cell, and a
       new extraction alone moved the FF setup figure from 111.8 to
       111.5 ps, which the default counts as a loss.
   * - ``SETUP_MARGIN_ECO``
     - 5 ps
     - 14 ps
     - In r23 the packet inputs read +5.7 ps on the repair's own routes and
       -0.9 ps at SS in the final timing, all ten worst endpoints from
       ``pkt_hit_index`` to ``u_packet_in.s0_hit_index``. Their hold delay
       cells fill the 15 ps that the packet port lost, and the final
       extraction reads about 7 ps less than the repair's routes.

One stage follows the routed repair. ``flow/grade_enable.tcl``
(``5_3_enable``) frees ``scan_en`` from its case analysis, repairs the
design's limits and routes the edits. The flow repairs against the ``func``
constraints, which hold the scan enable constant, so the timer carries no
slew down its tree and no earlier repair sees it, while sign-off judges the
slew at every enable pin and times the enable in ``shift``.
In r24 four lane clock gates' ``SE`` pins read 334 ps against their 320 ps
limit behind one inverter that drove 16 enable pins across the counter band;
in r25 the stage found 17 pins over their limit and left none.

With these, the grade signed off in r26 at +10.1 ps of setup and +8.1 ps of
hold, with no RTL change.

Power of the grade
~~~~~~~~~~~~~~~~~~

The specification's memory figures, 2.5 mW for a 1R1W memory and 1.5 mW for
a single-port one, are estimates at 1.41 GHz. A memory's power follows its
access rate, so the grade scales them by 709/666 and rounds up:
2.5 x 709/666 = 2.661, taken as 2.67 mW, and 1.5 x 709/666 = 1.597, taken as
1.60 mW (design review, row 29). The 28 memories then count 70.5 mW against
66.0 mW.

Standard-cell power rises by about the same factor, because the same activity
switches 6.5% more often, and static drop is linear in current.

.. list-table::
   :header-rows: 1

   * - Virus run
     - Release 1.3, r20
     - Grade, expected
   * - standard-cell power
     - 58.5 mW
     - about 62 mW
   * - whole power
     - 129.1 mW
     - about 137 mW
   * - drop at 1.25 times the virus power
     - 1.74%
     - near 1.85%, against 3%

The limits keep 2.4% at the virus power. The virus run must still draw at
least 1.3 times the workload's standard-cell power at TT.

Layout of the grade
~~~~~~~~~~~~~~~~~~~

The grade keeps the release 1.0 floorplan: the outline of 203.904 x
127.440 um, the bands, the memory rows, the power grid and the 50 um bump
array. No memory moved. The floorplan writes the grade's own bump feed
points, and sign-off compares them with
``signoff/hogfish_cmr_1500.power.toml``.

The pins are copied, not placed. ``flow/grade_pins.tcl``, a stage file of the
grade alone, gives each signal port the layer, shape and place that it has in
the placed release 1.0 layout, whose pins releases 1.1 to 1.3 kept. The
floorplan and placement stages source it when ``PINS_DEF`` is set. The
floorplan check then compares every signal pin with that layout
(``flow/check_floorplan.py --pins``).

The 16 scan chains are stitched again on the grade's placement and balanced
to within one register, so their order is not release 1.3's.

The release 1.2 spare plan and spare stage run unchanged on the grade's own
routed and filled layout, which gives about 78 clusters. In r23 the stage
placed 1,326 spare cells in place of 5,921 fillers, with the spare flops on
69 clock leaves, at most 9.0 um from a leaf. The grade can therefore take a
metal-only fix in the way that release 1.3 did.

Sign-off of the grade
~~~~~~~~~~~~~~~~~~~~~

``signoff/hogfish_cmr_1500.toml`` includes the grade's locked limits and its
own power sources file. Its ``[frozen]`` table starts from the routed
1.41 GHz layout and keeps the ports, pins, pin order and outline alone
(design review, row 28).

The bench is the locked one, with the test access port bench beside it. The
sign-off command runs it at
``+period_ns=0.666``, which it takes from the period in ``g1500/design.json``.
The memory-test fault windows there are release 1.3's scaled by 666/709, each
start rounded down and each end rounded up to the nanosecond (design review,
row 25):

.. list-table::
   :header-rows: 1

   * - Fault
     - Window (ns)
   * - 0
     - 7,514 to 9,394
   * - 1
     - 10,896 to 12,776
   * - 2
     - 14,278 to 16,157
   * - 3
     - 17,659 to 19,539
   * - 4
     - 21,041 to 22,921
   * - 5
     - 24,423 to 26,302

``make equivalence-grade RELEASE=2.1`` proves the grade's routed netlist
against the patched RTL. ``make handoff RELEASE=2.1`` builds the views at
666 ps into ``build/handoff_1500/``: the GDS, the abstract, the Liberty
views at SS, TT and FF for ``func``, ``shift`` and ``capture``, the netlists,
the SPEF and the SDC of each mode. It compares the abstract's outline and
pins with the 1.41 GHz grade's (``scripts/check_handoff.py abstract``).

Layout of both grades
---------------------

The test access port's update edge changes the RTL, and the memory derates
and the timed scan enable change every mode's constraints, so both grades are
laid out afresh from the patched copy (``make eco2-src``: the RTL with the
release 1.1 and revision 2 patches), as release 2.0 was. Release 1.4 is the
1.41 GHz grade at 709 ps (``constraints/func.sdc``, ``build/g1410/``) and
release 2.1 the 1.5 GHz grade at 666 ps (``constraints/g1500/func.sdc``,
``build/g1500/``). ``make grade RELEASE=1.4`` or ``RELEASE=2.1`` runs the
same stages for either: synthesis, the release 1.0 floorplan, placement, scan,
clock tree and routing with the pins of ``flow/slot.def``, the routed repair
with a 14 ps setup margin, the enable stage, the fill, the spare stage with
the release 1.2 mix, and routed timing in every mode with the memory paths.

``flow/slot.def`` holds the outline and the pins of the placed release 1.0
layout (``scripts/slot_def.py``), which releases 1.0 to 2.0 all had, so a chip
can take any release into the same slot. ``make check-floorplan`` holds each
grade's pins to it, and the 1.5 GHz grade's ``[frozen]`` table holds its pins
to the routed 1.41 GHz layout. The 1.41 GHz grade's configuration
(``signoff/hogfish_cmr_1410.toml``) has the locked 709 ps limits and no
``[frozen]`` table, since its layout is new.

