r18: release 1.2, the record run
================================

Run r18 is step 1 of the release procedure for release 1.2:
``make signoff-release RELEASE=1.2 THREADS=8 SIGNOFF_FLAGS=--record`` on a
clean clone of ``b4ea178``. The candidate leaves releases 1.0 and 1.1 as they
are, so only the new configuration was recorded; the clone still built both
from its committed files on the way.

Layouts
-------

The clone rebuilt ``build/flow/final.def`` and ``build/eco1/flow/final.def``
byte for byte those of run r16, and its spare plan and spare layout byte for
byte those of run r17 (compared with ``cmp``). The whole run took 55 min 26 s: about 20 minutes of builds and own checks,
18 minutes of the sign-off command and about 20 of the four power runs.

Own checks on the spare layout
------------------------------

Every own check passed::

   check_logs: PASS, every constraint matched
   check_route: ss setup WNS 3.6 ps, hold WNS 20.2 ps
   check_scan: 16 chains of 583 to 584 registers ... 16 of 16 pass
   check_clock: PASS func ss clk all skew: 26.3 ps (limit 30.0)
   GATING CHECK PASS
   FOUR-STATE PASS
   equivalence: PASS
   check_spare: worst reach 14.451 um at _40766_
   check_spare: PASS
   check_spare: worst reach 15.898 um at rebuffer4819   (cluster 0 removed)
   check-spare-dropped: PASS, the check finds a reach miss with cluster 0 removed
   VDD: worst at 1.25x 12.172 mV (1.739 %, at most 3 % = 21.0 mV) at (173.286, 100.170) clkbuf_leaf_106_clk: pass
   VSS: worst at 1.25x 10.351 mV (1.479 %, at most 3 % = 21.0 mV) at (35.640, 99.360) macro_clock4515: pass
   power_ratio: TT, standard cells 58.494 mW against 43.739 mW, ratio 1.337 (at least 1.3): PASS
   power_ratio: FF, standard cells 76.195 mW against 56.840 mW, ratio 1.341 (figure only, not judged)
   make signoff: release 1.2: every check passed, SIGNOFF PASS

Sign-off
--------

``signoff run signoff/hogfish_cmr_spare.toml --record`` gave
``SIGNOFF PASS hogfish_cmr_spare: 31 passed; not applicable: antenna, levels,
record``, and wrote the 16 figures that commit ``66da08c`` holds in
``runs/signoff.csv``. Excerpts are in ``signoff/make_signoff_r18.txt``.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (r14, r16)
     - Release 1.2 (r18)
   * - setup / hold, sign-off, all modes and corners
     - +9.0 / +9.2 ps
     - +9.4 / +9.1 ps
   * - ``func`` setup / hold at SS, ``make timing``
     - +8.9 / +20.4 ps
     - +9.8 / +20.2 ps
   * - ``shift`` setup / hold at SS
     - +2,335.4 / +20.4 ps
     - +2,336.5 / +20.2 ps
   * - ``capture`` setup / hold at SS
     - +510.2 / +20.4 ps
     - +511.0 / +20.2 ps
   * - hold at FF, every mode
     - +9.3 ps
     - +9.3 ps
   * - IR drop at the virus power, VDD / VSS
     - 1.31 / 1.18%
     - 1.39 / 1.18%
   * - IR at 1.25 x the virus power, VDD / VSS
     - 1.64 / 1.48%
     - 1.74 / 1.48%
   * - virus / workload cell power at TT, and at FF
     - 1.340, 1.343
     - 1.337, 1.341
   * - clock skew, memory offset, latest at SS
     - 26.3 ps, +8.9 ps, 228.8 ps
     - 26.3 ps, +8.7 ps, 228.8 ps
   * - SLVT share
     - 7.6%
     - 7.4%
   * - spare cells planned / placed / ``cells_added``
     - none
     - 1,343 / 1,343 / 1,343
   * - nets rerouted against the start layout
     - 1,827 (against 1.0)
     - 458 (against 1.1)

The spares add leakage and clock pin power to both power runs, and the
ratio fell by 0.003. The worst VDD drop is now at ``clkbuf_leaf_106_clk``,
one of the leaves that took spare flops.
