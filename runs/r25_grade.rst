r25: the grade's scan enable repaired on the routes
===================================================

Run r24's layout with the grade's own stage ``flow/grade_enable.tcl``
(``5_3_enable``) between the routed repair and the fill, in the working tree
on the files of commit ``6f5f703`` (8 threads). Everything up to the routed
repair is r24's.

The stage frees ``scan_en``, which every mode holds constant, so that the
timer carries slew down the enable's tree as sign-off does. With the quick
extraction it counted 17 pins over their limit at SS, the worst four the
lane clock gates that r24's sign-off named::

   g_lane[9].u_counter_lane.u_clock_gate.u_icg/SE  320.0  358.6  -38.6 (VIOLATED)
   g_lane[7].u_counter_lane.u_clock_gate.u_icg/SE  320.0  357.6  -37.6 (VIOLATED)
   g_lane[2].u_counter_lane.u_clock_gate.u_icg/SE  320.0  333.5  -13.5 (VIOLATED)
   u_config_request.lane_select_q[0]$_DFFE_PP_/SE  320.0  324.1   -4.1 (VIOLATED)

One round of the design repair with the 10% slew margin, routed as edits,
left none::

   grade_enable: 17 pins over their slew limit
   grade_enable: edits routed: overflow 0.0 edges 0 violations 0 setup 14.4613037109375 hold 8.105712890625 tns 0.0
   grade_enable: 0 pins over their slew limit after the repair
   5_3_enable: 0 router violations

.. list-table::
   :header-rows: 1

   * - Figure
     - r24
     - r25
   * - final timing, setup WNS at SS
     - +7.8 ps
     - +7.8 ps
   * - final timing, hold WNS at FF
     - +8.4 ps
     - +8.4 ps
   * - sign-off slack: setup, hold
     - +7.0 ps, +8.1 ps
     - +10.1 ps, +8.1 ps
   * - sign-off electrical
     - 16 of 19, four ``SE`` slews over
     - 19 of 19
   * - SLVT share, routed netlist
     - not counted
     - 8.8%

``signoff run signoff/hogfish_cmr_1500.toml --only slack,electrical``::

   PASS  electrical   19 of 19 items passed, 308 s
   PASS  slack        69 of 69 items passed, 309 s
   figures: period_ns=0.666 setup_slack_ns=0.010062 hold_slack_ns=0.008133

The own checks of the grade then ran on this layout in the working tree and
passed: floorplan with the pins against release 1.0's placed layout (319 of
319), threshold mix (8.8% SLVT), stage logs (14 logs), route check, spare
check (78 clusters, worst open end 14.27 um, worst spare flop 8.99 um from
its leaf), clock check in ``func``, ``shift`` and ``capture`` (all skew 26.9 ps
at SS and 24.6 ps at FF against 30, memories +10.2 ps, latest 245.2 ps), scan
shift through 16 chains, the four-state run at 0.666 ns, the lane clock gating
bench and the proof of the routed netlist against the release 1.3 RTL. The
spare check's failure case needed another cluster than release 1.2's: without
cluster 0 its neighbours still reach every cell in the grade's plan, so the
grade drops cluster 3, which leaves cells out of reach (24.3 um at worst).

The whole sign-off of this layout is the next run, on a clean clone.
