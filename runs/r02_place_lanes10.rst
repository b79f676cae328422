r02: placement at LANES = 10 on a floorplan that fits
=====================================================

At LANES = 10 the die from 63% starting utilization at 1.6:1 is about 200 x
125 um, and ten slices at the first plan's 12.96 um pitch plus a 64 um meter
band left no room for a west band. The pin-side channel was derived from what
it must hold: two delay cells a live input (80 a 1R1W memory, 73 a
single-port one) at about 60% fill, an end-cap tap at each end of a row and a
0.54 um halo. That gave 1.89 um beside a 1R1W memory and 2.16 um beside a
single-port one, so a counter slice is 10.26 um, the meter band 58.32 um, and
the west band 38.66 um. Every memory still faces west, flush with a core edge.

.. image:: r02_place.png

Three runs decided the result. The first used a netlist that synthesis had
relaxed: the meter lane, flattened into the whole, got ripple carry chains in
M7 and the clock went out of reach (FLOW-042), which gave WNS -320 ps with
every unit slow. Synthesizing the meter lane apart, at its own ports, and
aiming at 85% of the period fixed that (51,472 cells, SLVT 10.5%, aim missed
by 1 ps). The second run showed 1,974 cells legalized into the channels,
1,536 of them tie cells that repair gave each write-mask pin. One tie a
memory, hard channel blockages during legalization and repair, and setup
repair after legalization took the run from WNS -81.0 ps to +18.8 ps.

.. list-table::
   :header-rows: 1

   * - Placement script
     - before (91403c7's parent)
     - after (91403c7)
   * - placed cells without taps
     - 55,791
     - 54,478
   * - WNS / TNS at SS (ps)
     - -81.0 / -967.5
     - +18.8 / 0
   * - cells in the channels
     - 1,952
     - 24 (the mask ties)
   * - SLVT share
     - 15.1%
     - 15.0%

Worst paths by unit after the fix (slack, logic depth without buffers)::

   counter lane     +18.8  15  a_bytes -> bank 0 wdata_in (A sum onto the write pins)
   meter lane       +23.8  15  u_committed.product_carry -> m6_tc_room_keep
   meter lane       +26.2   9  u_peak.digit_one -> u_peak.product_sum
   time sync        +55.6  16  now, 48-bit increment
   config request   +64.2   8  lane a_valid -> result_q
   config response  +71.3   4  cfg_out_ready -> out_data_q
   crossbar         +73.1  16  s1_base -> s2_bytes
   resolver         +78.9   9  s0_hit_table -> s1_offset

The meter decision path of design review finding 9 (M7 registers through the
decision and subtraction onto the state memory's write pins) has +76.7 ps,
and the M7 candidates (finding 12) are not among the worst paths. The trial
global route was 1,856 tracks over at its first pass and clean after the
extra passes; its tightest spot is 117% over lane 0's south memory, where its
read data climbs to the central band. The early sign-off check passes every
item it judges (SIGNOFF PARTIAL) and the floorplan check passes 14 of 14.

Not checked: hold (the channels are sized for the delay cells, but hold is
repaired only after the clock tree), scan stitching, routing, and IR drop.
