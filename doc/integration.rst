Integration notes
=================

hogfish-CMR is placed once in each match-action stage. This page tells you
what the stage around it must provide. The behaviour at the ports is in the
interface page; the floorplan and budgets are in the plan.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Pin
     - Notes
   * - ``clk``
     - 1.41 GHz (709 ps)
     - south edge, middle
     - 200 MHz during scan shift
   * - ``tb_clk``
     - 250 MHz at most
     - north edge
     - asynchronous; every rising edge is one tick of ``now``
   * - ``tck``
     - 50 MHz at most
     - south edge
     - asynchronous

The block's port budgets count from the mean clock arrival at its port
registers. The packet bus must arrive within 461 ps of the clock edge at the
block (the match stage sends its result unregistered), the configuration
streams within 284 ps, and the colors are valid 319 ps after it.

Bring-up
--------

1. Hold ``rst_n`` low for at least 160 cycles of a running ``clk``, and
   ``tb_rst_n`` for at least 4 cycles of a running ``tb_clk``. Tie
   ``scan_mode`` and ``scan_en`` low.
2. Release the resets. ``cfg_in_ready`` rises in the first cycle after the
   core's synchronizer releases.
3. Write the tables and the meter profiles that you use. Until then, tables are
   disabled and every meter marks packets red (zero-length packets green).
4. Send traffic. Colors return nine cycles after each packet.

Memory test
-----------

Run the memory test only without traffic. Through the test access port, write
``MBIST_CTRL`` with ``start`` = 1, poll ``MBIST_STATUS`` until done, read the
failure flags, and write ``start`` = 0. A full test takes 1,282 cycles of
``clk`` and leaves every memory at zero. After an abort, apply a core reset.

Power
-----

The block has one supply pair, VDD and VSS, on M9 straps. Connect it from the
bump array over the block: VDD and VSS bumps alternating at 50 um pitch in a
checkerboard, centered on the block, 16 um pads. The static drop limit of the
block level is 3% at 1.25 times the power of the virus workload; the drop in
the levels above adds to it, so share the budget when you plan the chip's grid.

Views
-----

``make`` builds every view from the committed files into ``build/``. The
abstract, Liberty and SPEF views and the hand-off set are not built yet; the
routed DEF, GDS and netlist are (``build/flow/final.*``). Figures that rest on
the memories' timing are estimates, because the memories have only a typical
Liberty view.

Scan
----

Sixteen chains, ``scan_in[i]`` to ``scan_out[i]``, of 581 or 582 registers,
run in ``shift`` mode with ``scan_mode`` and ``scan_en`` high and ``clk`` at
200 MHz. The scan flops have only an inverting output, so a chain of odd
length returns the pattern inverted. The reset synchronizers and the test
access port are not scanned.
