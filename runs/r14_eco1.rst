r14: release 1.1, the meter profile read as a functional ECO
=============================================================

Release 1.1 adds the meter profile read (opcode 8) to the routed release 1.0
layout as a functional ECO (``eco/eco1/README.rst``). This record covers the
ECO runs in the working tree that decided its shape, on commits ``5651f9f``
and ``edd1a60``, and the sign-off of the last one.

Patch size
----------

The patched RTL synthesizes with the release's script to 51,730 standard
cells, against release 1.0's 51,039: the patch's synthesized size is 691
cells, so the goal on ``cells_added`` is at most 1,382. The patch that the
ECO applies holds 157 logic cells copied from the patched netlist for ten
endpoints (``state``, ``status_q``, ``has_data_q`` and the four profile
memories' ``ce_in``) and the 43 new registers, with 117 start nets reused,
and 235 cells of ``eco/eco1/datapath_patch.py`` for ``result_q[47:0]``,
``out_data_q[40:0]`` and ``out_data_q[63]``.

Runs that decided
-----------------

The first ECO copied every changed endpoint's whole cone (1,621 cells) and
read -1,029.7 ps of setup at SS after placement and routing. The copied
cones came from synthesis without buffer trees::

   eco12574/Y (INVx1_ASAP7_75t_R)   fanout 44   slew 1037.5   delay 584.7
   slack (VIOLATED) -1029.7   cfg_out_ready -> u_config_response.out_data_q[63]

Reusing the start nets that the matcher proves equal cut the copy to 662
cells but left -898.9 ps. Buffering and sizing the new logic before placement,
with the start cells kept, took it to -71.8 ps. The netlist update places a
new cell beside one of its pins; placing every new cell at the centre of its
nets took it to -38.5 ps. The remaining paths ran through new gates in the
middle of the release's two tightest paths, the lane data into ``result_q``
and ``cfg_out_ready`` into the response header, each costing 45 to 87 ps.
The datapath patch writes those endpoints' new terms at the register's D pin
instead (``D = D_old | accept & header_result`` and ``D = read_load ?
read_data : D_old``), which gave -29.6 ps. Folding the inverter that drove
``D_old`` into a NAND2 where it had no other load, and weighting the nets that
reach start cells four times in the placement, so that those gates sit at the
registers, gave +1.0 ps at SS after routing.

Two faults were found on the way and fixed:

- Start cells were locked only after the repair of the new logic, and the
  repair's legalization moved 40 of them by up to 0.16 um (frozen placement
  failed, ``cells_moved`` 40). They are now locked before it, and the repair
  moves no cell.
- The RTL patch used the new ``offer_ended`` in the OFFER load of
  ``result_q``, which changed the next state of all 64 bits in states that no
  run reaches. Sign-off's equivalence with the patched synthesis failed on
  them, and the own proof ended with no answer at 900 s. The patch keeps the
  release's offer test there; the own proof then passed in 18 s.

The last layout first failed sign-off's slew limit on the scan enable of two
new registers (0.356 ns against 0.32), whose chain elements lay up to 100 um
away on enable nets of 22 loads. New registers now take the enable of their
nearest start register with under 20 loads, at most 9.8 um away.

Before and after
----------------

Worst slack of the routed ECO layout in the flow's own timing, before and
after its repair in every mode (``eco1_3_repair.log``), and at sign-off:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup before (ps)
     - Setup after (ps)
     - Hold after (ps)
     - Sign-off setup, hold (ps)
   * - ``func`` SS
     - -9.5
     - +2.7
     - +20.4
     - +9.0, +20.7
   * - ``func`` FF
     - +117.4
     - +112.5
     - +9.3
     - +123.7, +9.2
   * - ``shift`` SS
     - +2,329.5
     - +2,329.6
     - +20.4
     - +2,345.7, +20.7
   * - ``shift`` FF
     - +2,652.2
     - +2,652.3
     - +9.3
     - +2,668.1, +9.2
   * - ``capture`` SS
     - +512.6
     - +511.5
     - +20.4
     - +554.1, +20.7
   * - ``capture`` FF
     - +745.9
     - +745.5
     - +9.3
     - +768.1, +9.2

Release 1.0 signed off at +24.9 ps setup (``pkt_hit_index[37]``) and +8.8 ps
hold; the ECO's worst setup path is ``cfg_out_ready`` into the response
header, whose new NAND2 or AO21 sits in front of the register.

Sign-off figures of the ECO (``signoff run --only
electrical,slack,frozen,goals,clocks,bench`` in the working tree on the layout
of ``edd1a60``, the same in the clean run below):
``cells_added`` 645 (goal at most 1,382), ``cells_removed`` 32,
``cells_resized`` 0, ``cells_moved`` 0 (goal 0), ``nets_rerouted`` 1,827;
frozen 7 of 7 with the 43 new registers and the 32 removed cells excepted;
electrical 19 of 19, clocks 24 of 24, bench 17 of 17. Own checks on the same
layout: shift simulation 16 of 16 chains of 583 and 584 registers, clock skew
26.6 ps (all sinks, SS) with the memories +8.9 ps and the latest arrival
229.1 ps, SLVT 7.6%, floorplan, stage logs, route summary (+3.1 ps at SS in
the flow), lane clock gating and four-state start all pass, and the
equivalence of the ECO netlist with the patched RTL is proved.

``r14_eco1.png`` shows the layout's memories and the 358 cells that the
netlist update and the register step added, each marked by a 2 um box (the
buffers of the later repairs, which bring ``cells_added`` to 645, are not
marked): the parser's new registers and their
gates in the west band, the response header's gates, and the read-data
gates between the two meter lanes.

Clean run
---------

On a clean clone of ``edd1a60``, CI (``.ci/run`` with an empty home folder)
passed in 1,177 s and rebuilt both layouts byte for byte as the working tree
had them. ``make signoff-release RELEASE=1.1 SIGNOFF_FLAGS=--record`` then
ran every own check on the ECO layout and the whole sign-off command on its
configuration (``signoff/make_signoff_r14.txt``)::

   PASS  frozen       7 of 7 items passed, 289 s
   PASS  rtl          6 of 6 items passed, 412 s
   PASS  gatesim      24 of 24 items passed, 598 s
   PASS  mutants      2 of 2 items passed, 699 s
   PASS  goals        5 of 5 items passed, 0 s
   FAIL  faults       6 of 7 items passed, 100 s
           fail flag_never_clears: no item of bench went from pass to fail
   SIGNOFF FAIL hogfish_cmr_eco1 (not signed off): 30 passed; failed: faults; not applicable: antenna, levels, record

The faults check plants ``tests/faults/flag_never_clears.patch`` in ``rtl/``,
but the release 1.1 bench reads the patched copy under ``build/eco1/src``,
which the fault's copy did not make again, so the bench never saw the fault.
The configuration now gives the two bench faults ``build = "rm -f
build/eco1/src/.patched && make eco1-src"``, and ``signoff run --only
faults`` on the ECO configuration then passed 7 of 7 in the working tree
(255 s); no whole run has followed. Mutants caught 26 of 30 (all)
and 20 of 20 (control logic), with the same four survivors as release 1.0;
coverage 99.7% of lines and 99.4% of branches. Power over the virus run's
traffic window is 128.75 mW (release 1.0: 127.71 mW); the virus run's
standard-cell power is 1.340 times the workload's at TT (58.142 mW against
43.390 mW). The drop 1.31% (VDD) and 1.18% (VSS), 1.64%
and 1.48% at 1.25 times (``r14_ir_VDD_1.25x.png``, ``r14_ir_VSS_1.25x.png``).
The sign-off command counts 51,802 cells in the patched synthesis, 763 over
release 1.0's 51,039; the goal on ``cells_added`` takes the smaller count of
the project's cell summary (691).

The run's four-state check read the release 1.0 RTL, because the make target
ran the checkout's script rather than the patched copy's; ``b2c9090`` mends
that, and the patched copy's four-state run passes (5,932 cycles, 0 cycles
with an unknown control output).

``make handoff RELEASE=1.1`` then built the release 1.1 views in the same
clone and passed every view check (2 min 24 s). ``signoff run --release`` was
not run on the ECO's configuration.

Run r15 is the whole sign-off command on the ECO configuration as committed in
``fab5e98`` (bench faults rebuilding the patched copy), in the working tree on
this layout: ``SIGNOFF PASS hogfish_cmr_eco1: 32 passed``, faults 7 of 7 and
record 18 of 18 against the r14 record (``signoff/signoff_eco1_r15.txt``).
