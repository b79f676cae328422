r24: the grade's routed repair at a 14 ps margin
================================================

Run r23's layout rebuilt with ``SETUP_MARGIN_ECO=14`` for the grade, in the
working tree (8 threads). A tools commit made in between rebuilt the release
1.3 copy, so the grade went through synthesis again, to the same netlist, and
every stage up to detailed routing gave r23's figures.

Routed repair and final timing
------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r23
     - r24
   * - setup WNS at SS, repair stage's routes
     - +5.7 ps
     - +14.5 ps
   * - hold WNS at FF, repair stage's routes (12 ps pad on clock inputs)
     - +3.0 ps
     - +1.3 ps
   * - setup WNS at SS, final timing
     - -0.9 ps
     - +7.8 ps
   * - hold WNS at FF, final timing
     - +8.4 ps
     - +8.4 ps
   * - spare cells, clusters, reach
     - 1,326, 78, 14.31 um
     - 1,326, 78, 14.31 um

The worst ``func`` path at SS is now ``pkt_valid`` into
``u_packet_in.s0_valid``, at +7.8 ps, and the ``pkt_hit_index`` paths follow
at +8.4 ps and up::

   u_packet_in.s0_valid$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)  820.7  812.9    7.8 (MET)
   u_packet_in.s0_hit_index[3]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  830.5  822.1    8.4 (MET)
   u_packet_in.s0_hit_index[51]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  830.6  821.9    8.7 (MET)

Sign-off's slack and electrical checks
--------------------------------------

``signoff run signoff/hogfish_cmr_1500.toml --only slack,electrical`` (5 min
18 s, 8 threads)::

   FAIL  electrical   16 of 19 items passed, 315 s
           fail slew/func/SS: 4 pins over; worst g_lane[9].u_counter_lane.u_clock_gate.u_icg/SE 0.3346 ns (at most 0.32), g_lane[7].u_counter_lane.u_clock_gate.u_icg/SE 0.3336 ns (at most 0.32)
   PASS  slack        69 of 69 items passed, 316 s
   figures: period_ns=0.666 setup_slack_ns=0.00696 hold_slack_ns=0.008133

Slack passes at +7.0 ps of setup and +8.1 ps of hold. The four pins over
their slew limit are the ``SE`` inputs of the clock gates of lanes 6 to 9,
the same in every mode. They hang on ``net196``, which an INVx2 made by a
repair drives to 16 scan enable pins across the counter band (27 fF of wire).
Every mode holds ``scan_en`` constant, so the layout timer carries no slew
down the enable's tree, and no repair after placement sees it.

Fix
---

A stage of the grade's own, ``flow/grade_enable.tcl`` (``5_3_enable``, after
the routed repair), frees ``scan_en``, repairs the design's limits and routes
the edits. Run on r24's routes it counted 17 pins over their limit and none
after the repair, with setup at SS +8.0 ps and hold at FF +8.1 ps in the
stage's own summary (run r25).
