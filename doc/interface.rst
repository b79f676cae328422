hogfish-CMR interface
=====================

hogfish-CMR takes one packet a cycle from the match stage, adds it into up to
four counters and runs up to two two-rate, three-color meters for it. This page
gives what you see at the ports: the signals, the timing of each transfer, the
configuration messages, the registers behind them, and the outcome wherever two
requests meet on one address or resource. Cycle counts are in periods of
``clk`` and count edges of ``clk``.

Sizes and encodings
-------------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - ``LANES``, counter lanes
     - parameter, 4 to 10, default 10
   * - Counters a lane
     - 256 rows of ``{packets[27:0], bytes[35:0]}``, both wrap
   * - Logical tables
     - 16 entries ``{enable, lane[3:0], shift[3:0], base[7:0]}``
   * - Meter lanes
     - 2, one for each meter slot, 128 meters each
   * - Rates ``CIR``, ``PIR``
     - 24 bits, bytes a tick in 12.12 fixed point
   * - Bursts ``CBS``, ``PBS``
     - 20 bits, bytes
   * - Buckets ``Tc``, ``Tp``
     - 32 bits, bytes in 20.12 fixed point
   * - Tick
     - one rising edge of ``tb_clk`` (4 ns at 250 MHz)
   * - ``now``
     - 48-bit tick count in the ``clk`` domain
   * - Colors
     - 0 green, 1 yellow, 2 red, 3 treated as red

Slot ``i`` of a packed field occupies bits ``[W*i +: W]``.

Ports
-----

Every input goes straight into a register next to its pin and every output
comes straight from one, except ``cfg_out_ready``, which enables the response
output registers directly (see `Configuration response stream`_). Budgets count
from the mean clock arrival at the port registers.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     - south
     - core clock, 709 ps
   * - ``rst_n``
     - in
     - 1
     - south
     - core reset, active low, asserted asynchronously
   * - ``pkt_valid``
     - in
     - 1
     - west
     - a packet is present; there is no backpressure
   * - ``pkt_hit_valid``
     - in
     - 4
     - west
     - hit slot valid
   * - ``pkt_hit_table``
     - in
     - 16
     - west
     - 4-bit logical table of each hit slot
   * - ``pkt_hit_index``
     - in
     - 64
     - west
     - 16-bit index of each hit slot
   * - ``pkt_meter_valid``
     - in
     - 2
     - west
     - meter slot valid
   * - ``pkt_meter_index``
     - in
     - 14
     - west
     - 7-bit meter index of each slot; slot ``m`` uses meter lane ``m``
   * - ``pkt_length``
     - in
     - 14
     - west
     - packet length in bytes
   * - ``pkt_color``
     - in
     - 2
     - west
     - input color
   * - ``pkt_tag``
     - in
     - 10
     - west
     - returned with the colors
   * - ``cfg_in_valid``, ``cfg_in_data[63:0]``, ``cfg_in_last``
     - in
     - 66
     - west
     - configuration request stream
   * - ``cfg_in_ready``
     - out
     - 1
     - west
     - request stream ready
   * - ``cfg_out_valid``, ``cfg_out_data[63:0]``, ``cfg_out_last``
     - out
     - 66
     - east
     - configuration response stream
   * - ``cfg_out_ready``
     - in
     - 1
     - east
     - response stream ready
   * - ``color_valid``
     - out
     - 1
     - east
     - colors of one packet are present
   * - ``color_value``
     - out
     - 4
     - east
     - 2-bit color of each meter slot
   * - ``color_tag``
     - out
     - 10
     - east
     - the packet's ``pkt_tag``
   * - ``tb_clk``
     - in
     - 1
     - north
     - time base clock, 250 MHz, asynchronous
   * - ``tb_rst_n``
     - in
     - 1
     - north
     - time base reset, active low, asserted asynchronously
   * - ``tck``, ``tap_tms``, ``tap_tdi``, ``tap_trst_n``
     - in
     - 4
     - south
     - IEEE 1149.1 test access port, ``tck`` at 50 MHz at most
   * - ``tap_tdo``
     - out
     - 1
     - south
     - test data out, changes on the falling edge of ``tck``
   * - ``scan_en``, ``scan_mode``
     - in
     - 2
     - south
     - scan shift enable and scan mode; tie low in functional use
   * - ``scan_in``
     - in
     - 16
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - south
     - scan chain outputs, low in the RTL until the chains are stitched

Port timing
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget at 709 ps
   * - ``pkt_*``
     - input delay up to 461 ps (65%)
   * - ``cfg_in_*``, ``cfg_out_ready``
     - input delay up to 284 ps (40%)
   * - ``cfg_out_*``, ``cfg_in_ready``
     - output delay up to 284 ps (40%)
   * - ``color_*``
     - output delay up to 320 ps (45%, rounded up)
   * - ``tb_rst_n``, ``tap_*``, ``scan_*``
     - asynchronous or static in ``func``

Packet path
-----------

A packet is taken at every rising edge of ``clk`` at which ``pkt_valid`` is
high and the core is out of reset and not running the memory test. That edge is
called e0 below; the packet's register stages are named after the edge that
loads them.

Hit resolution
~~~~~~~~~~~~~~

For each hit slot ``i`` with ``pkt_hit_valid[i]`` set, the table entry
``T = table[pkt_hit_table[4*i +: 4]]`` is read at e1. The hit resolves when
``T.enable`` is set and ``T.lane < LANES``, to lane ``T.lane`` and row::

   row = (T.base + (index >> T.shift)) mod 256

Row bit 7 selects which of the lane's two memories holds the counter. A hit
that does not resolve has no effect.

Hits of one packet that resolve to one lane are combined:

* Hits to the same lane and the same row make one update that adds ``n``
  packets and ``n * pkt_length`` bytes, where ``n`` is their number.
* When hits resolve to the same lane but different rows, the row of the lowest
  resolving slot is updated (with every hit of that slot's row counted as
  above), and each other hit to that lane is dropped and adds one to the lane's
  16-bit conflict counter, which saturates at 65535.

The throughput of one packet a cycle holds for every traffic pattern, and the
counts are exact when every packet's hits go to distinct lanes.

Counter update timing
~~~~~~~~~~~~~~~~~~~~~

A packet taken at e0 updates its counters in the memory at e6. Back-to-back
updates to the same counter, from one table or several, all count: each packet
adds exactly its deltas, in packet order.

Meters
~~~~~~

Meter slot ``m`` (0 or 1) with ``pkt_meter_valid[m]`` set runs meter
``pkt_meter_index[7*m +: 7]`` of meter lane ``m``, a two-rate, three-color
marker with the profile ``{CIR, PIR, CBS, PBS, aware}`` of that meter. Each
meter holds ``Tc``, ``Tp`` and the tick ``last`` of its previous packet.

The packet's time ``t`` is the value that ``now`` holds in the cycle that ends
at the packet's edge e3 (the value that the M3 register loads). For a packet of
``B = pkt_length`` bytes, with every quantity in 20.12 fixed point::

   elapsed = min(t - last, 2**32 - 1)             (t - last taken mod 2**48)
   Tc = min(CBS << 12, Tc + CIR * elapsed)
   Tp = min(PBS << 12, Tp + PIR * elapsed)
   if aware and pkt_color >= 2:            color = red
   elif Tp < B << 12:                      color = red
   elif (aware and pkt_color == 1)
        or Tc < B << 12:                   color = yellow;  Tp -= B << 12
   else:                                   color = green;   Tp -= B << 12;  Tc -= B << 12
   last = t

Every packet of a meter, red ones included, stores the refilled buckets and
``last``. The result is exactly that of handling the packets of one meter one
after the other in packet order, also for packets of one meter in consecutive
cycles. A meter returns 0, 1 or 2; only a slot that is not valid can return 3.
Because a burst is at most ``2**32 - 4096`` in 20.12, the clamp of ``elapsed``
never changes a color. It bounds the multiplier.
A meter slot that is not valid returns the packet's ``pkt_color`` unchanged in
its part of ``color_value`` and changes no meter.

Colors
~~~~~~

For every packet taken at e0, ``color_valid`` is high in the cycle after e9,
with ``color_value[2*m +: 2]`` the color of slot ``m`` and ``color_tag`` the
packet's tag. Colors leave in packet order, one packet a cycle.

Time base
~~~~~~~~~

A toggle in the ``tb_clk`` domain changes at every rising edge of ``tb_clk``
while ``tb_rst_n`` is high. The first two rising edges of ``tb_clk`` after
``tb_rst_n`` rises do not toggle. The first rising edge after ``tb_rst_n``
falls returns the toggle to zero, which adds one tick when it was one. It passes two synchronizer registers in ``clk`` and
``now`` then increases by one, so ``now`` changes at the third rising edge of
``clk`` after the edge of ``tb_clk`` (one edge later in silicon when the first
stage resolves late), and holds its new value from the cycle after that edge.
``now`` is zero after a core reset. ``tb_clk`` must run
at most at 250 MHz, so that ``now`` increases at most once in every two cycles.

Configuration request stream
----------------------------

The request stream transfers a 64-bit word at every rising edge of ``clk`` at
which ``cfg_in_valid`` and ``cfg_in_ready`` are both high. ``cfg_in_last``
marks the last word of a message. ``cfg_in_ready`` comes from a register and
stays high while the block has room, so you can send a message at one word a
cycle. ``cfg_in_ready`` is low only during the core reset and the memory test
and while words that the block has taken wait to be parsed. Requests are executed one at a time, in order, and each gives exactly one
response message.

Release 1.1 adds one request, the meter profile read (opcode 8). It is built as
a functional ECO on the routed layout of release 1.0 and changes no other
behaviour. Release 1.2 changes nothing at the ports. Release 1.3 sets the
block's revision to 2, which the status result carries (see
`Configuration response stream`_) and ``IDCODE`` reads as its version (see
`Test access port`_). It is made in the metal layers alone and changes no
other behaviour. Releases 1.4 and 2.1 take the test access port's instruction
and ``start`` on the falling edge of ``tck`` (see `Test access port`_). Where
a rule holds only from release 1.1, 1.3 or 1.4 and 2.1, the page says so, and
everything else holds for every release.

Every request starts with a header word:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:60
     - opcode
   * - 59:52
     - tag, returned in the response
   * - 51:0
     - fields of the opcode

.. list-table::
   :header-rows: 1

   * - Opcode
     - Request
     - Words
     - Fields
   * - 1
     - table write
     - 1
     - [51:48] table, [16] enable, [15:12] lane, [11:8] shift, [7:0] base
   * - 2
     - table read
     - 1
     - [51:48] table
   * - 3
     - meter profile write
     - 2
     - word 0: [51] aware, [48] meter lane, [46:40] meter, [39:20] ``CBS``,
       [19:0] ``PBS``; word 1: [47:24] ``CIR``, [23:0] ``PIR``
   * - 4
     - counter read
     - 1
     - [51:48] lane, [7:0] row
   * - 5
     - counter clear
     - 1
     - [51:48] lane, [7:0] row
   * - 6
     - counter read and clear
     - 1
     - [51:48] lane, [7:0] row
   * - 7
     - status
     - 1
     - [51:48] lane, [0] clear that lane's conflict counter
   * - 8
     - meter profile read, from release 1.1
     - 1
     - [48] meter lane, [46:40] meter

Bits not named are ignored, bit 51 of a profile read (the write's aware bit)
among them.

Configuration response stream
-----------------------------

The response stream transfers a word at every rising edge at which
``cfg_out_valid`` and ``cfg_out_ready`` are both high. ``cfg_out_ready`` acts in
the cycle it is given: it enables the output registers directly, so each word is
transferred exactly once whatever the pattern of ``cfg_out_ready``.
``cfg_out_last`` marks the last word of a message.

Every response starts with a header word, which is also the last word unless a
counter value or a meter's rates follow:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:60
     - opcode of the request (0 for an unknown opcode)
   * - 59:52
     - tag of the request
   * - 51:48
     - status: 0 done, 1 busy, 2 error
   * - 47:0
     - result

.. list-table::
   :header-rows: 1

   * - Request
     - Result in the header
     - Second word
   * - table write
     - none (zero)
     - none
   * - table read
     - [16:0] the entry as written
     - none
   * - meter profile write
     - none
     - none
   * - counter read, read and clear
     - none
     - ``{packets[27:0], bytes[35:0]}`` when the status is done
   * - counter clear
     - none
     - none
   * - status
     - [27:24] the revision (4'h2 from release 1.3, zero before it),
       [23:20] ``LANES`` (lane count, 10 as 4'hA), [15:0] the lane's conflict
       counter before any clear
     - none
   * - meter profile read, from release 1.1
     - [40] aware, [39:20] ``CBS``, [19:0] ``PBS``
     - ``{16'd0, CIR[23:0], PIR[23:0]}`` when the status is done

Result bits not named are zero. An error or busy answer has a result of zero
and no second word, so a status request to a lane at or above ``LANES``
carries no revision. A table entry is stored and read back as written, whatever
its lane. A profile read returns ``CBS`` and ``PBS`` where word 0 of the
profile write carries them and the rates where word 1 carries them, but the
aware bit at result bit 40, not at bit 51.

Errors
~~~~~~

A request gets status error, and changes nothing, when:

* its opcode is unknown, which is 0 or 8 to 15 in release 1.0 and 0 or 9 to 15
  from release 1.1 (the response's opcode field is then 0);
* it has the wrong number of words: a message that ends early is answered when
  its last word arrives, and the words of a message that is too long are taken
  up to its last word before the answer;
* a counter access or status request names a lane at or above ``LANES``.

The answer to a message of the wrong length carries the request's opcode, and
every answer carries the tag of the message's first word. A message with an
unknown opcode is taken up to its last word and answered once.

Busy
~~~~

A counter access, a meter profile write or, from release 1.1, a meter profile
read waits for a free slot in its lane (see `Where requests meet`_). It is
offered to the lane for 256 consecutive cycles, starting no earlier than the
second and no later than the third cycle after the edge that transfers its last
word, or, behind an earlier request, no later than the third cycle after the
edge that transfers that request's first response word (the fourth for a
profile write) where that is later. If the lane takes it
in none of them, the response has status busy, and nothing was read or
changed. The next request then proceeds, so the response stream never stops
behind a busy lane. Retry the request later.

Updates to the requested row alone delay an access by at most two cycles. A
counter access is answered busy only when updates that read at least three
other rows of the same memory arrive in every cycle, and a profile write or read
only when a packet of its meter lane arrives in every cycle.

Where requests meet
-------------------

Same row in consecutive cycles
   Every update counts, in packet order. The counter pipeline merges updates to
   a row that is still in flight, so no cycle is lost.

Same lane in one packet
   Hits to the same row are combined. Hits to different rows keep the lowest
   slot's row; the others are dropped and counted (see `Hit resolution`_).

Counter access against traffic
   An access takes a slot in its lane when the lane's memory that holds its row
   has no new read in that cycle and no update or earlier access to its row is
   in flight, or when
   the update that reads its row in that cycle is the only one in flight for it
   (the access then shares that read). A read returns the counter after exactly
   the updates of the packets taken before some edge T, and a clear removes
   exactly those; later updates are kept. T lies between the edge two cycles
   before the one that transfers the request's last word and the edge that
   transfers the response's first word. A read and clear is atomic: no update is
   lost or counted twice between its read and its clear.

Status request against packets in flight
   A status request reads the lane's conflict counter at one edge T, with the
   bounds of a counter access, and its clear removes exactly what it read.

Meter profile write against a packet in flight
   The write is applied at one edge at which no packet reads the profiles of
   that meter lane. Each packet uses the old or the new profile in whole: the old
   one if it was taken before the edge that transfers the request's first word,
   the new one if it was taken after the edge that transfers the response's
   first word. The write does not change ``Tc``, ``Tp`` or ``last``.

Meter profile read against packets and writes (release 1.1)
   The read is taken at the first edge of its offer at which no packet reads
   the profiles of its meter lane. A packet with that meter slot valid reads
   them at its edge e2. The read returns the profile that the memories hold at
   that edge, which is that of the last earlier profile write to the meter, or
   zero if there was none since the core reset. The read changes no profile,
   ``Tc``, ``Tp`` or ``last``, so every packet gets the color it would get
   without the read. It needs no table or counter lane, and works also while
   every table is disabled.

Table change against a packet in flight
   A table write is applied at one edge. Each hit uses the old or the new entry
   in whole, with the same bounds as for a profile write. Updates that were
   resolved to a lane before the change are applied to that lane even when the
   table no longer maps to it.

Configuration against configuration
   Requests run one at a time in order. A request sees every earlier request's
   effect.

Reset against a transfer
   See `Resets`_: no port takes a transfer while the logic behind it is in
   reset. A request in progress when ``rst_n`` asserts, a profile read
   included, is dropped as a whole and gets no response. A response whose first
   word has transferred is cut short, so discard a partial response at a core
   reset.

Resets
------

Each of the three clock domains has its own active-low reset, asserted
asynchronously and released through a synchronizer in its domain. A reset of one
domain alone leaves the others running.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it does
   * - ``rst_n``
     - 4 cycles of ``clk``, with ``clk`` running
     - Clears the whole core: pipelines, counters, meters, profiles, tables,
       conflict counters, ``now`` and the configuration units. Every row of
       every memory is written with zero in the 128 cycles after the
       synchronizer releases it (the memory clear). A request or response in
       progress is dropped. Stops the memory test while it is in force. If
       ``start`` is still 1, the test runs again from the beginning when the
       core leaves reset, so write ``start`` = 0 or reset the port first.
   * - ``tb_rst_n``
     - 4 cycles of ``tb_clk``, with ``tb_clk`` running
     - Stops the tick toggle, so ``now`` stops counting. The first rising edge
       of ``tb_clk`` after ``tb_rst_n`` falls returns the toggle to zero, which
       adds one tick when it was one, and the first two rising edges after
       ``tb_rst_n`` rises do not toggle. The core goes on.
   * - ``tap_trst_n``
     - 1 cycle of ``tck`` (none needs to run)
     - Returns the test access port to Test-Logic-Reset with ``IDCODE``
       selected, and stops a memory test in progress. The port moves from the
       third rising edge of ``tck`` after ``tap_trst_n`` rises. Hold TMS high for
       the first two.

The core reset is in force from the assertion of ``rst_n`` to the end of the
memory clear. The synchronizer releases two edges after ``rst_n`` rises; the
memory clear then writes rows 0 to 127 at the next 128 edges, from row 0 in
every start, and the core leaves reset at the last of them, the 130th edge
after ``rst_n`` rises. While the core reset is in force, ``cfg_in_ready``,
``cfg_out_valid`` and ``color_valid`` are low, from the moment of assertion
and also at power-up before ``clk`` runs, packets are ignored and ``now`` is
zero. A packet or a request word present in the first cycle after the core
leaves reset is taken, because the ready register is already set when the
port gate opens. The minimum length of 4 cycles covers the synchronizer and
the lane clock gates, which are enabled while the core reset is in force; a
longer reset only writes row 0 again.

All-zero state after reset
   Counters read zero. Tables are disabled. A meter has ``CIR = PIR = 0``,
   ``CBS = PBS = 0``, color-blind, ``Tc = Tp = 0`` and ``last = 0``, so it
   marks every packet of one byte or more red and a packet of zero bytes green,
   until its profile is written. From release 1.1 a profile read of such a
   meter returns done, a header result of zero and a second word of zero.

Memory test
-----------

The memory test runs March C- (ten operations a row: up write 0; up read 0 write
1; up read 1 write 0; down read 0 write 1; down read 1 write 0; up read 0) on
all ``2*LANES + 8`` memories in parallel, from the test access port. While it
runs, packets are ignored and ``cfg_in_ready`` is low. It leaves every memory
at zero, and the tables and conflict counters as they were. After an abort by
``start`` = 0 or by the port's reset, apply a core reset before traffic.

Test access port
~~~~~~~~~~~~~~~~

The port follows IEEE 1149.1 with a 4-bit instruction register, which captures
``0001``. The instruction takes its new value on the falling edge of ``tck``
in Update-IR, and ``start`` on the falling edge in Update-DR, so ``tck`` may
stop low in either state. Releases before 1.4 and 2.1 take both at the rising
edge that leaves the state.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - ``IDCODE``
     - 0001
     - 32 bits, ``32'h20C3_A001`` from release 1.3: version [31:28] 2,
       part [27:12] ``0x0C3A``, manufacturer field [11:1] zero, bit 0 one.
       Releases 1.0 to 1.2 read ``32'h10C3_A001``, version 1. A constant of
       the RTL, the same in every instance
   * - ``MBIST_CTRL``
     - 0100
     - 1 bit, ``start``; updated on the falling edge of ``tck`` in Update-DR.
       Capture-DR loads the current ``start``.
   * - ``MBIST_STATUS``
     - 0101
     - 32 bits, captured at Capture-DR
   * - ``BYPASS``
     - 1111, and every other code
     - 1 bit

``MBIST_STATUS``: bit 0 done, bit 1 any failure, bits ``2 + k`` the failure
flag of memory ``k``, other bits zero. Memory ``k`` is, for ``k < 2*LANES``,
bank ``k mod 2`` of counter lane ``k / 2``, and above that, for meter lane
``m``, ``2*LANES + 4*m`` + 0 token state ``{Tc, Tp}``, + 1 ``{last}``, + 2
rates, + 3 bursts.

Write ``start`` = 1 to run the test. ``start`` passes a two-register
synchronizer into ``clk``; done passes one back into ``tck``, and the failure
flags are read in ``tck`` only once done has passed. The flags are cleared when
a test starts. Write ``start`` = 0, or reset the port, to stop the test and to
clear done.
