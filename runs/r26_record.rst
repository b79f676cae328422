r26: the grade's first whole sign-off, with its record
=====================================================

``make signoff-release RELEASE=2.0 SIGNOFF_FLAGS=--record THREADS=8`` on a
clean clone of ``06bd145`` (50 min 48 s). The clone built the release 1.0
layout, whose placement gives the grade its pins and whose routed DEF starts
the grade's ``[frozen]`` table, and the grade from synthesis to GDS. The
grade's routed DEF was byte for byte that of r25 in the working tree.

.. image:: r26_grade.png
   :width: 600
   :alt: The 1.5 GHz grade routed, with the release 1.0 outline, pins and macro rows

Sign-off
--------

``SIGNOFF PASS hogfish_cmr_1500: 31 passed; not applicable: antenna, levels,
record``, with 16 figures written to ``runs/signoff.csv`` (excerpt in
``signoff/record_r26.txt``). Every own check before the sign-off run passed.
The power ratio after it failed, for a fault of its own invocation, not of
the layout::

   power_ratio: memories fakeram7_128x64, fakeregfile_128x64 from signoff/hogfish_cmr.toml
   power_ratio: ERROR build/g1500/checks/power_virus: the instances and the analysis power of the memories give 135.848 mW, the report 140.328 mW

The script read the memories' analysis power from the release 1.0
configuration (2.5 and 1.5 mW), while the grade's runs use 2.67 and 1.60 mW.
``make power-ratio`` now passes each layout's own configuration (commit
``2ed6bab``; the releases' configurations give the same figures as before).
Run on r26's two TT reports with the grade's configuration, the check
passed::

   workload: total 123.312 mW, memories 74.672 mW (4 fakeram7_128x64 at 1.6 mW, 24 fakeregfile_128x64 at 2.67 mW, 70.480 mW, and 4.192 mW from their Liberty views)
   power_ratio: TT, standard cells 65.060 mW against 48.640 mW, ratio 1.338 (at least 1.3): PASS

The FF runs of the power ratio did not run in r26, since make stopped at the
TT failure; run r27 makes them.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - r26
   * - ``clk`` at SS in ``func``
     - 666 ps
     - setup +10.1 ps over every mode and corner
   * - hold
     - met at every corner
     - +8.1 ps
   * - static IR drop at the virus power
     - 2.4%
     - 1.46% VDD, 1.22% VSS at 140.3 mW
   * - IR at 1.25 times the virus power, own map
     - 3% a rail
     - 1.83% VDD, 1.52% VSS
   * - virus against workload cell power
     - at least 1.3 at TT
     - 1.338 (65.06 against 48.64 mW), after the fix above
   * - clock skew, memory offset, latest arrival (SS)
     - 30 ps, 15 ps, 300 ps
     - 26.9 ps, +10.2 ps, 245.2 ps, in ``func``, ``shift`` and ``capture``
   * - SLVT share, routed
     - at most 25%
     - 8.8%
   * - outline, ports, pins, pin order
     - release 1.0's
     - frozen 4 of 4
   * - scan
     - 16 chains balanced to one register
     - 16 chains of 583 and 584 registers, every chain shifted
   * - spares
     - release 1.2 mix, 15 um reach, clocked spare flops
     - 78 clusters, 1,326 cells, worst reach 14.27 um, spare flops within
       8.99 um of a clock leaf
   * - coverage, mutants
     - 90%, 26 of 30 and 14 of 20
     - 99.71% lines, 99.44% branches; 26 of 30 and 20 of 20
   * - bench at 0.666 ns
     - passes on the RTL and the routed netlist
     - 17 of 17, gate-level 24 of 24
   * - equivalence with the release 1.3 RTL
     - proved
     - sign-off equiv 6 of 6, own proof EQUIVALENT (3,913 points)

The virus power, 140.3 mW, is 3.2 mW over the 137 mW that scaling release
1.3's 129.1 mW by 709/666 gives (doc/plan.rst, Power of the grade). The
standard cells take 65.1 mW in the virus window, against the 62 mW expected.
The grade placed 57,166 cells against release 1.0's 53,815, and its routed
netlist holds 63,838 standard cells with the spares, 41.4% of them LVT, after
the repairs at 666 ps.

Not in this run: ``signoff run --release``, ``make handoff RELEASE=2.0`` and
the plain ``make signoff`` of every release, which run r27 makes.
