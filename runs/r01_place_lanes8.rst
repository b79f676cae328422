r01: first placement at full size, LANES = 8
============================================

The first synthesis at LANES = 8 counted 46,052 standard cells and 24
macros (6,240 um2 of cells). The floorplan gave a 190.08 x 118.80 um die at
62.5% starting utilization, and placement reached 49,448 cells at 67.3%. The
trial global route had no overflow; its tightest spot was 102% at the mouth of
lane 0's channel.

.. image:: r01_place.png

Timing at SS was WNS -149.2 ps and TNS -16.8 ns, from two causes::

   tb_clk group  -149.2 ps  u_time_base.tick_toggle (clocked by clk -> tb_clk)
   clk group     -136.6 ps  m4_elapsed -> u_peak.product_sum, seven FAx1 in series
   meter M6/M7    -56.7 / -55.1 ps
   counter lanes   +8.3 ps; crossbar +72.4; resolver +73.3; packet input +46.6
   meter decision path (design review finding 9): +49.7 ps into u_state write pins

The test clock mux was written as a plain ``?:``. Synthesis built it as an
OA222 with a ``clk | tb_clk`` term, so ``clk`` still reached the time-base
register with ``scan_mode`` held low. The mux is now two kit cells kept as
written. The multiplier path was logic depth, not wire (loads under 3 fF), so
it went back to the RTL: the rates are recoded into radix-4 digits at e4,
which cuts the carry-save tree from seven levels to five, and M6 and M7 were
shortened (see r02).

The first synthesis also set the lane count. Synthesized cells were 39,559 at
LANES = 4, 48,614 at 8 and 52,829 at 10 (about 2,200 a lane), and placement
added about 7%. With the hold delay cells and the clock tree still to come,
even LANES = 10 stays below the planned 82,000 placed cells, so LANES = 10,
the top of its range, comes nearest; doc/plan.rst gives the derivation.

Not checked in this run: hold, clock tree, routing, scan stitching.
