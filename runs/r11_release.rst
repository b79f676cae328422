r11: input hold padded in the routed ECO, release 1.0
=====================================================

Run r10 signed off with +3.6 ps of hold at FF, on the input
``pkt_hit_index[9]`` into its S0 register. That margin rests on the BUFx2
driver that the specification puts on every port. The hand-off view sessions,
which drive the ports ideally, read the packet bus at -1.4 ps
(``pkt_hit_index[53]``, ``pkt_hit_table[9]``), and a chip that times the
block flat reads hold inside a block some picoseconds worse than the block
alone. The flow did not repair the path because its two-corner session reads
it 4.4 ps higher than sign-off: the port budgets count from the register whose
clock arrives nearest the mean, and sign-off, which times one corner at a
time, picks another register at FF than the flow.

Fix
---

The routed ECO stage now sees every ``clk`` input (``pkt_*``, ``cfg_in_*``,
``cfg_out_ready``) 12 ps early for hold (commit ``70e2720``): 4.4 ps for the
reference register and about 5 ps for a sharper driver, with the flow's own
hold margin of 4 ps on top. Sign-off's constraints are unchanged. The trial
below ran the new ECO stage on the routed database of r10, with six threads,
and timed it with the sign-off command's slack, electrical, clocks and routing
checks (all passed).

.. list-table::
   :header-rows: 1

   * - Figure
     - r10
     - Trial on the r10 routes
   * - ECO hold buffers added
     - 0
     - 158
   * - Setup, worst, sign-off (ps)
     - +27.7 (internal, lane 4 memory write data)
     - +24.9 (``pkt_hit_index[37]`` into S0)
   * - Hold, worst, sign-off (ps)
     - +3.6 (``pkt_hit_index[9]`` into S0)
     - +8.8 (internal, meter lane 1, shift input of a register)

The hold buffers on the inputs take the setup slack of those paths from
+45.8 ps to +24.9 ps, which is still above the block's internal worst.

make signoff, release bars and hand-off
---------------------------------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean clone of
``70e2720`` took 37 min 17 s (``runs/signoff/make_signoff_r11.txt``). The
routed ECO gave the trial's layout again, and every own check passed::

   check_route: ss setup WNS 18.5 ps, hold WNS 20.4 ps
   check_route: ff setup WNS 117.8 ps, hold WNS 8.9 ps
   SIGNOFF OPEN hogfish_cmr (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, levels, record
   power_ratio: TT, standard cells 57.106 mW against 42.914 mW, ratio 1.331 (at least 1.3): PASS
   make signoff: every own check passed; sign-off verdict OPEN (what is open stands in signoff/pending)

``signoff run --release`` on the same layout took 16 min 14 s
(``runs/signoff/release_r11.txt``). It passed 30 checks, record among them
against the figures that ``make signoff`` had just written, and failed the
mutant bar (25 of 30 against 26) as r09 and r10 did. ``make handoff`` then
built and checked every view in 2 min 36 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - r10
     - r11
   * - Setup, worst, sign-off (ps)
     - +27.7
     - +24.9
   * - Hold, worst, sign-off (ps)
     - +3.6
     - +8.8
   * - Hold at FF in the hand-off view sessions, ideal drive (ps)
     - -1.4
     - +6.6 (``func``), +6.8 (``shift``)
   * - Placed cells
     - 58,258
     - 58,416
   * - Cell area (um2)
     - 8,462.5
     - 8,475.7
   * - Power, virus run, TT (mW)
     - 122.19
     - 122.33
   * - IR at 1.25 times the virus power, VDD and VSS
     - 1.596%, 1.397%
     - 1.596%, 1.399%
   * - Virus against workload, cells, TT and FF
     - 1.329, 1.333
     - 1.331, 1.334
   * - Clock skew over all sinks, memory offset, latest arrival, SS (ps)
     - 25.6, +9.0, 227.7
     - 25.6, +9.0, 227.7

The worst hold path is now internal, and the input with the least hold margin
keeps it with an ideal driver too. ``r11_route.png`` is the routed layout,
and ``r11_ir_VDD_1.25x.png`` and ``r11_ir_VSS_1.25x.png`` are the own IR maps.

Still open
----------

The mutant bar is the only open item, a ``tool:`` row in ``signoff/pending``
(runs/r09_release.rst gives the survivors). The block is therefore not signed
off, and release 1.0 is recorded with that item open. The power ratio and the
IR figures rest on the typical-only memory views and on activity without
glitches, and the scan capture cycle is not timed.
