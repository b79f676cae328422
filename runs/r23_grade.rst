r23: the 1.5 GHz grade's first layout
=====================================

The grade's first layout, made in the working tree on the files of commit
``0b800db`` with the grade's build target (``make grade``), which runs the
release 1.0 stages on the release 1.3 patched copy synthesized against
``constraints/g1500/func.sdc``, with the pins copied from the placed release
1.0 layout. Floorplan to routing ran with 6 threads, the routed repair stage
with 8.

Synthesis and placement
-----------------------

Synthesis gave 54,036 standard cells (51,403 at release 1.3) with 13.9% SLVT,
and its estimate, which aims at 85% of the period, was 24 ps short of that aim
at worst (lane write data). The floorplan took the release 1.0 outline, bands
and macro rows unchanged at 63.24% starting utilization, and the 319 signal
pins came from ``build/flow/2_place.def``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS
     - Hold WNS
     - Other
   * - placement, ideal clocks
     - +19.6 ps
     - not timed
     - SLVT 16.9%, 57,166 placed cells
   * - placement, trial global routes
     - -2.0 ps
     - not timed
     - 0 overflowing places
   * - clock tree and repair
     - +4.8 ps
     - +10.0 (SS), +5.3 (FF)
     -
   * - global route and repair
     - +21.0 ps
     - +15.3 (SS), +7.4 (FF)
     -
   * - detailed route
     - +9.8 ps
     - +12.7 (SS), +4.6 (FF)
     - 0 router violations

No path was 33 ps short at the first placement, so the RTL was left as it
is. The worst units after placement were the meter's product sums (+19.6 and
+20.8 ps) and a counter lane's write data (+23.8 ps).

The routed repair stage
-----------------------

The first run of the routed repair stage stopped with an error of its own::

   eco: func after the capture repair, ff setup WNS 111.5 ps, hold WNS 3.0 ps
   Error: eco.tcl, 121 eco: the capture repair was undone, because func lost slack: ff setup 111.5 ps from 111.8 ps

Capture's hold at FF read 3.0 ps against the 4 ps margin, on the same packet
input paths that limit ``func`` hold. The capture round changed no cell (its
first round was undone by the repair itself, the second changed nothing),
and the 0.3 ps came from extracting again. The stage now takes
``CAPTURE_LOSS_PS``, 0 unless set, and the grade sets 0.5 ps. The released
layouts keep the strict rule.

With that, the stage repaired ``func`` hold at FF from -7.4 to +3.0 ps (with
the flow's 12 ps pad on the clock inputs) and ended at +5.7 ps of setup on
its own routes. The final timing (``make timing RELEASE=2.0``, full
extraction with fill) read otherwise::

   func ss: setup WNS -0.9 ps, TNS -2.8 ps; hold WNS 17.2 ps, TNS 0.0 ps
   func ff: setup WNS 108.9 ps, TNS 0.0 ps; hold WNS 8.4 ps, TNS 0.0 ps

All ten worst endpoints were packet input registers::

   u_packet_in.s0_hit_index[52]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  830.9  831.8   -0.9 (VIOLATED)
   u_packet_in.s0_hit_index[15]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  829.9  830.5   -0.6 (VIOLATED)
   u_packet_in.s0_hit_index[38]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  830.9  831.4   -0.5 (VIOLATED)

Each runs from its pin through hold delay cells alone::

   433.0  673.8 v input external delay
     3.2  677.0 v pkt_hit_index[52] (in)
    40.1  717.1 v hold8483/Y (BUFx4_ASAP7_75t_R)
    41.1  758.2 v hold8484/Y (BUFx4_ASAP7_75t_R)
    41.8  800.0 v hold8485/Y (BUFx4_ASAP7_75t_R)
    31.7  831.7 v hold15424/Y (BUFx2_ASAP7_75t_R)

Cause
-----

The register's clock arrives 37 ps before the reference register's at SS
(204.1 against 240.8 ps, 10 points of it the derates) and 19 ps after it at
FF (146.2 against 127.3 ps), so setup and hold pull the same path both ways.
The delay cells that hold needs at FF cost about 2.5 times their FF delay at
SS. At 709 ps the port kept 15 ps more inside, which covered this. The
repair stage met its 5 ps margin on its own extraction, and the final
extraction read these paths about 7 ps lower.

Fix
---

The grade's routed repair aims at 14 ps of setup (``SETUP_MARGIN_ECO``, the
settings' 5 ps unless set), run r24.

Not checked in this run: sign-off, the own checks other than the stage
summaries, and the spare check.
