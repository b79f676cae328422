r06: port buffers beside their pins, a routed ECO stage, and the clock check
==========================================================================

The last ``make signoff`` of r05 failed sign-off's electrical check by 0.4 ps:
``port_buffer67`` drove ``cfg_out_last`` at 320.4 ps of slew against the
320 ps limit. The buffer stood at x = 39 um, beside the logic behind it, while
its pin is on the east edge at x = 204 um, so it drove about 165 um of wire.
The port buffers are kept from repair (repair had removed some of them before,
r05), so nothing could split that wire.

Each run below is the flow from the floorplan to the GDS at full size on eight
threads (about four minutes), in a build folder of its own, with the commit's
synthesis netlist. Slack is the flow's extracted timing in the ``func`` mode.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - SS setup (ps)
     - FF hold (ps)
     - Slew over 320 ps
   * - A
     - output buffers drive only their pin; the pin's inner loads moved back
       to the driver side
     - -0.6
     - +2.2
     - 7 pins, up to 358.7 ps (``cfg_out_data`` buffers at x = 32 um)
   * - B
     - A, and every port buffer moved beside its pin after the timing-driven
       placement (``place_port_buffers``)
     - -9.6 (one path)
     - +8.6
     - none
   * - C
     - B, and a new stage after routing (``flow/eco.tcl``) that repairs the
       last misses on the extracted routes and routes the changes
     - +5.5
     - +5.0
     - none

Run B left one path short: the adder of counter lane 5 onto a memory's write
data, whose last buffer (``rebuffer2967``, BUFx2) drove 24 fF at 199 ps of
slew after routing. The ECO stage resized it in one round, with 0 router
violations and the hold margin kept (SS hold +21.0 ps, FF +8.3 ps in the
stage summary). Run C is the flow of commit b309956; CI on a clean clone of
that flow repeated its figures exactly (5.5 ps, 21.0 ps, 109.2 ps, 8.3 ps).
SLVT is 5.5% of the routed cells.

Clock check
-----------

``make check-clock`` (new) reads the arrival of ``clk`` at every register and
memory clock pin. On run C, at SS:

.. list-table::
   :header-rows: 1

   * - Sinks
     - Count
     - Arrival min / mean / max (ps)
     - Skew (ps)
   * - registers
     - 9,310
     - 305.8 / 321.4 / 341.8
     - 36.0
   * - memory clock pins
     - 52 (28 memories)
     - 321.1 / 363.5 / 380.9
     - 59.8
   * - all
     - 9,362
     - 305.8 / 321.6 / 380.9
     - 75.1

The memories arrive 42.1 ps after the registers on average (18.2 ps at FF),
against the 15 ps that doc/plan.rst (Clock tree) allows. Each memory's clock
cell (BUFx6f) is fed from the input net of the nearest register leaf and
drives the memory's two 25 fF clock pins. The bank 1 memories lie 30 to 42 um
from that leaf, and the latest pin is lane 9 bank 1's ``rclk``. Three trials
from run C's stitched placement did not mend it, and none was kept:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result at SS
   * - D
     - memory clock cells fed one level higher, beside the memory pins
     - skew 310 ps, setup -70.5 ps: the long wires on the higher nets slowed
       whole gated branches
   * - E
     - clock cells at the leaf, not beside the memory
     - register skew 26.6 ps, memories +46.6 ps, all sinks 77.7 ps
   * - F
     - D and E together
     - memories +18.4 ps, but register skew 165 ps (slew 192 ps on the
       higher net), setup -1.1 ps after the ECO

The miss stands in signoff/pending as ``clock_skew``. A tree that takes the
memories' pins as sinks of its own, with their pin load, is the likely next
step; the tree builder here took them off and hung them after.

Not checked in these runs: the sign-off command itself, which ran on the
final flow (r07).
