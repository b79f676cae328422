# hogfish-CMR

hogfish-CMR is the counter and meter address resolver of one match-action
stage of a 6.4 Tb/s switch pipeline. Each cycle it takes one packet from the
match stage, resolves up to four table hits to counter rows in `LANES` counter
lanes, adds the packet and its length into those counters with a hazard-merging
read-modify-write pipeline, and runs up to two two-rate, three-color meters
whose colors it returns nine cycles later. Configuration (tables, meter
profiles, counter read and clear) travels in-band on 64-bit valid/ready
streams. It is one flat block, `hogfish_cmr`, in ASAP7 at 709 ps (1.41 GHz) at
the slow corner, with `LANES` = 10 and 28 memory macros. Release 1.0 is
signed off, and release 1.1, which adds a read-back of the meter profiles as
a functional ECO on release 1.0's routed layout, is signed off on top of it.
Release 1.2, which adds 79 clusters of spare cells to release 1.1's routed
layout so that a later fix can be made in the metal layers alone, is signed
off on top of both. Release 1.3 sets the block's revision to 2 (`IDCODE`
version and a status result field) as a metal-only change with seven of those
spares, and is signed off on top of all three.

![Routed layout, run r11 (r12 and r13 rebuilt it byte for byte)](runs/layout_small.png)

The specification is [doc/interface.rst](doc/interface.rst) (ports,
messages, resets, where requests meet) and [doc/plan.rst](doc/plan.rst)
(pipeline, memories, clocks, floorplan, sizes and budgets). The chip team's
guide is [doc/integration.rst](doc/integration.rst), the IR hot-spot record is
[doc/hotspots.rst](doc/hotspots.rst), the design review table is
[doc/design_review.rst](doc/design_review.rst), and the run records are in
[runs/](runs/README.rst).

## Release 1.0

Release 1.0 is commit `710341f` and the layout that it builds (runs r12 and
r13, [runs/r13_release.rst](runs/r13_release.rst)). Its layout is byte for
byte that of run r11. What changed since r11 is the verification around it:
the memory test is now seen to fail on a stuck cell, the scan capture cycle is
a timed mode, and power and IR are judged over the virus run's traffic window.

- A plain `make signoff` (no flags) on a clean clone of `710341f` rebuilt the
  block to GDS, passed every own check and gave `SIGNOFF PASS` with the record
  check judged (45 min 2 s, run r13,
  [runs/signoff/make_signoff_r13.txt](runs/signoff/make_signoff_r13.txt)).
- `signoff run --release` on that clone's layout passed every release bar
  (21 min 0 s, r13, [runs/signoff/release_r13.txt](runs/signoff/release_r13.txt)).
- `make handoff` built and checked every hand-off view, the capture mode's
  included, in 3 min 0 s (r12, on the same layout).

Run r12 first named commit `922ff8a` as release 1.0. That run used
`SIGNOFF_FLAGS=--record`, and the record it wrote was committed afterwards,
in `710341f`, so a plain `make signoff` on `922ff8a` fails the record check
on four figures. Its runs stand in [runs/r12_release.rst](runs/r12_release.rst)
as what they were.

### Release procedure

Every release follows these steps, in this order:

1. Run `make signoff SIGNOFF_FLAGS=--record` on a clean clone of the candidate
   commit, so that `runs/signoff.csv` holds the candidate's figures. Where
   the candidate leaves the earlier releases' layouts and configurations as
   they are, `make signoff-release RELEASE=X SIGNOFF_FLAGS=--record` for the
   new release X records it alone, and the earlier records stand.
2. Commit that record, with the run's excerpts, on top of the candidate.
3. Run a plain `make signoff` (no flags) on a clean clone of that new commit.
   The record check is then judged against the committed record, and the run
   must give `SIGNOFF PASS` for every configuration with every own check
   passing. Run `signoff run --release` on that clone's layout as well.
4. Only then name that commit as the release, in this README, with the run
   that showed it.

A commit made after the named one may change documents only. If the layout or
the record changes, the release starts again at step 1.

Figures below come from runs r12 and r13, which built the same layout
(report excerpts in [runs/signoff/](runs/signoff/), figures in
[runs/signoff.csv](runs/signoff.csv)).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock at SS | 709 ps | setup slack +24.9 ps over all modes and corners, extracted (input `pkt_hit_index[37]`) | r12 and r13, sign-off |
| Hold | met at every corner | +8.8 ps worst (FF, an internal path); +6.6 ps (`func`), +6.8 ps (`shift` and `capture`) at FF with ideal port drivers | r13 sign-off, r12 `make handoff` |
| Scan capture (`scan_mode` 1, `scan_en` 0, `clk` at 5 ns) | met at every corner | setup +554.0 ps (SS, `rst_n` to `cfg_in_ready`), hold +8.8 ps (FF); worst capture-only check `rst_n` removal at the core reset synchronizer, +18.9 ps (FF) | r12 and r13, sign-off |
| Throughput | 1 packet a cycle | 1.000 packets a cycle | r12 and r13, bench `workload` |
| Outline | fixed at freeze, 203.904 x 127.440 um | 25,985.5 um2, 62.21% starting utilization | r12 and r13, sign-off goals and `make check-floorplan` |
| Placed cells | about 82,000 (estimate) | 58,416 at `LANES` = 10, the top of the range | r12 and r13, sign-off placement |
| Memories | 2 x `LANES` + 8 | 28 | r12 and r13 |
| SLVT share | at most 25% | 7.7% of the routed cells | r12 and r13, `make check-vt` |
| Signal layers | M1 to M7 | M7 and below; M8 and M9 power only | r12 and r13, sign-off routing check |
| Static IR drop at the virus power | 2.4% | 1.31% VDD, 1.18% VSS at 127.7 mW (the virus run's traffic window, 194.9 to 1,196.0 ns) | r12 and r13, sign-off |
| IR at 1.25 x virus power, own map | 3% per rail | 1.63% VDD, 1.47% VSS | r12 and r13, `make ir-map` |
| Virus vs workload cell power | at least 1.3 | 1.331 at TT (57.106 mW against 42.914 mW over the traffic windows), a margin of 2.4%; 1.334 at FF | r12 and r13, `make power-ratio` |
| Coverage | 90% of lines and branches | 99.7% and 99.4% by the top-level bench alone, no exclusion | r12 and r13, sign-off |
| Mutants | 26 of 30, and 14 of 20 in control logic | 26 of 30, 18 of 20 | r12 and r13, sign-off |
| Memory test failure path | a fault is reported in its memory's flag, and cleared at a new test | stuck cells in memories 13, 21, 22, 24 and 27 one at a time, then in all 28 (`MBIST_STATUS` `3fffffff`), then a clean test (`00000001`) | r12 and r13, bench `mbist`, RTL and both netlists |
| Scan | 16 balanced chains | 16 chains of 581 and 582; the shift simulation passes 16 of 16 | r12 and r13, `make check-scan` |
| Four-state start | the bench passes from an unknown start | every run passes | r12 and r13, `make four-state` |
| Clock skew and insertion (limits of doc/plan.rst) | 30 ps skew, memories within 15 ps, 300 ps latest | 25.6 ps, +9.0 ps, 227.7 ps at SS | r12 and r13, `make check-clock` |

`LANES` is 10 because every lane count falls short of the planned 82,000
placed cells and ten comes nearest; doc/plan.rst gives the derivation.
Memory power for sign-off is the specification's analysis figure (2.5 mW a
1R1W memory, 1.5 mW a single-port one): the configuration reads run-time
copies of the kit's memory views without their placeholder internal power
(`make views`). Figures that rest on the memories are estimates, because their
views are typical only.

### Hand-off views

`make handoff` builds, from the routed layout, into `build/handoff/`:

| View | Files |
|---|---|
| Layout | `hogfish_cmr.gds` |
| Abstract | `hogfish_cmr.lef` (pins on their layers and edges, obstructions on M1 to M7, the M8 and M9 power) |
| Timing | `hogfish_cmr_{func,shift,capture}_{ss,tt,ff}.lib`, one router session a corner, from an SDC without driving cells |
| Netlists | `hogfish_cmr.v`, and `hogfish_cmr_physical.v` with the physical-only cells |
| Parasitics | `hogfish_cmr_{ss,tt,ff}.spef` |
| Constraints | `hogfish_cmr_func.sdc`, `hogfish_cmr_shift.sdc` and `hogfish_cmr_capture.sdc`, with the port budgets |
| IR | `ir/VDD_ir_1.25x.png`, `ir/VSS_ir_1.25x.png`, node tables, and the worst drop of each lane row |
| Activity | `activity/`, the virus run's activity over the power check's traffic window, with a note of its power at TT |

Each view is checked against the layout: the abstract's pins and size against
the DEF, each Liberty view's pins against the netlist, and the setup and hold
slack of the port paths against the block's own timing at the same corner
(within 3 ps of optimism and 10 ps of pessimism). The target needs a finished
`make signoff` in the same checkout. On r12 it passed in 3 min 0 s.

### RTL freeze

The RTL was frozen with commit `afe0408`. It changed once after freeze, in
commit `258a8f1`: the memory clear now runs in the 128 cycles after the
synchronizer releases the core reset, from row 0, because the twelve bench
runs failed in a four-state start while the row counter had no reset. The
outline of the freeze run stands in the settings and in the locked limits:

| Outline | Width (um) | Height (um) | Area (um2) |
|---|---|---|---|
| Die | 203.904 | 127.440 | 25,985.5 |
| Core | 199.584 | 123.120 | 24,572.8 |

An RTL change needs a reason from a report, a review or a failing test, named
in its commit.

## Release 1.1

Release 1.1 adds the meter profile read (opcode 8; doc/interface.rst) to
release 1.0 as a functional ECO on its routed layout. The frozen RTL,
testbench, constraints and layout scripts are unchanged, so `make` still
rebuilds release 1.0 byte for byte; the RTL and testbench changes are patches
in [eco/eco1/](eco/eco1/README.rst), and `make eco1` applies them to a copy,
synthesizes it with the release's settings and edits the routed release 1.0
database in scripted stages. Its sign-off configuration is
`signoff/hogfish_cmr_eco1.toml`, with the same locked limits, a `[frozen]`
table on the release's routed DEF and its own goals. How the ECO came to its
shape is in [runs/r14_eco1.rst](runs/r14_eco1.rst), and its layout picture,
with the added cells marked, is [runs/r14_eco1.png](runs/r14_eco1.png).

Release 1.1 is commit `5ff6fcd`. Its record was made by run r14 (a
`--record` run on a clean clone of `edd1a60`) and committed; run r16, a plain
`make THREADS=8 signoff` (no flags) on a clean clone of `5ff6fcd`, rebuilt
both releases byte for byte and gave `SIGNOFF PASS` on both configurations
with the record judged and every own check passing on both layouts (74 min
28 s), then `signoff run signoff/hogfish_cmr_eco1.toml --release` passed every
bar on the ECO layout (14 min 47 s), and `make handoff RELEASE=1.1` built and
checked every view (1 min 56 s). See [runs/r16_release.rst](runs/r16_release.rst),
[runs/signoff/make_signoff_r16.txt](runs/signoff/make_signoff_r16.txt) and
[runs/signoff/release_r16.txt](runs/signoff/release_r16.txt). The commits
after `5ff6fcd` add the gating bench's read checks (below) and documents; they
change no RTL, layout script or record.

Figures below come from run r14 on a clean clone of commit `edd1a60` (CI, then
`make signoff-release RELEASE=1.1 SIGNOFF_FLAGS=--record`,
[runs/signoff/make_signoff_r14.txt](runs/signoff/make_signoff_r14.txt)), and
run r16 on a clean clone of `5ff6fcd` built the same ECO layout and gave the
same figures.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock at SS | 709 ps | setup slack +9.0 ps over all modes and corners (`cfg_out_ready` into the response header) | r14, sign-off |
| Hold | met at every corner | +9.2 ps (FF) | r14, sign-off |
| Scan capture | met at every corner | setup +554.1 ps (SS), hold +9.2 ps (FF) | r14, sign-off |
| `cells_added` (ECO goal) | at most 1,382, twice the patch's 691 synthesized cells | 645 | r14, sign-off goals |
| `cells_moved` (ECO goal) | 0 | 0; 32 cells removed, 0 resized, 1,827 nets rerouted | r14, sign-off goals |
| Frozen ports, pins, pin order, outline, placement, clock tree | unchanged but for the listed exceptions | 7 of 7 items pass; the 43 new registers and 32 removed cells are excepted with their reason | r14, sign-off frozen |
| Equivalence of the ECO netlist with the patched RTL | proved | EQUIVALENT, 3,913 points, 9,414 state elements, 14 s | r14, `make equivalence-eco1` in CI |
| Bench on the patched RTL | every run passes, within 40 s | 17 of 17 items; the runs take 2.9 s in Verilator | r14, sign-off bench |
| Scan | 16 balanced chains | 16 chains of 583 and 584; the shift simulation passes 16 of 16 | r14, `make check-scan RELEASE=1.1` |
| Clock skew and insertion | 30 ps, memories within 15 ps, 300 ps latest | 26.3 ps, +8.9 ps, 228.8 ps at SS | r14, `make check-clock RELEASE=1.1` |
| SLVT share | at most 25% | 7.6% | r14, `make check-vt RELEASE=1.1` |
| Static IR drop at the virus power | 2.4% | 1.31% VDD, 1.18% VSS at 128.8 mW (traffic window) | r14, sign-off |
| IR at 1.25 x virus power, own map | 3% per rail | 1.64% VDD, 1.48% VSS | r14, `make ir-map RELEASE=1.1` |
| Virus vs workload cell power | at least 1.3 | 1.340 at TT (58.142 mW against 43.390 mW over the traffic windows), a margin of 3.1%; 1.343 at FF | r14, `make power-ratio RELEASE=1.1` |
| Coverage | 90% of lines and branches | 99.7% and 99.4% by the patched bench alone | r14, sign-off |
| Mutants | 26 of 30, and 14 of 20 in control logic | 26 of 30, 20 of 20 | r14, sign-off |
| Four-state start | the bench passes from an unknown start | every run passes (patched copy) | r16, `make four-state RELEASE=1.1` |

The sign-off command on the ECO layout (`make signoff-release RELEASE=1.1
SIGNOFF_FLAGS=--record` on the clean clone of `edd1a60`) passed 30 checks and
failed one: the faults check's `flag_never_clears` was planted in `rtl/` but
not seen by the bench, which reads the patched copy that the fault's build
did not make again. The configuration now rebuilds the copy for the two
bench faults (`build = "... make eco1-src"`); with it, a whole `signoff run signoff/hogfish_cmr_eco1.toml` (no flags) in the working tree at `fab5e98`, on the r14 layout, gave `SIGNOFF PASS`, 32 checks with faults 7 of 7 and the record judged 18 of 18 (run r15, [runs/signoff/signoff_eco1_r15.txt](runs/signoff/signoff_eco1_r15.txt)). Every own check on the
ECO layout passed in that run, and CI passed on the same clean clone in
1,177 s. The four-state run of that clone read the release 1.0 RTL, a fault
of the make target mended in `b2c9090`; the patched copy's four-state run
passed in r16. Run r16 is the clean-clone run that the release procedure
asks for, and it passed every check, faults and record included.

## Release 1.2

Release 1.2 adds spare cell clusters to the routed release 1.1 layout, as a
scripted stage that moves, resizes and removes no cell of release 1.1 but
fill (doc/plan.rst, Spare cells). `make spare-plan` covers every standard
cell outside the pin-side channels, and every channel's open end, within
15 um of a cluster: 79 clusters of 17 cells (4 NAND2, 2 NOR2, 3 inverters,
AOI22, OAI22, XOR2, BUFx4, 2 scan flops, and the cluster's own TIELO and
TIEHI), 1,343 cells, all of the regular threshold. `make spare` places them
on fillers only, ties every input, hangs each spare flop on its nearest
free-running `clk` leaf, routes the tie nets and clock stubs incrementally
and refills. Its configuration is `signoff/hogfish_cmr_spare.toml`, with the
same locked limits, the patched design of release 1.1, a `[frozen]` table on
the release 1.1 layout and goals of exactly 1,343 cells added, none moved or
resized. The first run is [runs/r17_spare.rst](runs/r17_spare.rst), and its
picture, with every spare marked, is [runs/r17_spare.png](runs/r17_spare.png).

Release 1.2 is commit `66da08c`. Its record was made by run r18,
`make signoff-release RELEASE=1.2 SIGNOFF_FLAGS=--record` on a clean clone of
`b4ea178`, which rebuilt releases 1.0 and 1.1 byte for byte, built the spare
layout (byte for byte r17's), passed every own check on it and gave
`SIGNOFF PASS` in 55 min 26 s ([runs/r18_record.rst](runs/r18_record.rst),
[runs/signoff/make_signoff_r18.txt](runs/signoff/make_signoff_r18.txt)).
Run r19, a plain `make THREADS=8 signoff` (no flags) on a clean clone of
`66da08c`, rebuilt all three releases byte for byte and gave `SIGNOFF PASS`
on all three configurations with the record judged and every own check
passing on every layout (131 min 26 s); then `signoff run
signoff/hogfish_cmr_spare.toml --release` passed every bar on the spare
layout (19 min 35 s), and `make handoff RELEASE=1.2` built and checked every
view with the cluster table (2 min 18 s). See
[runs/r19_release.rst](runs/r19_release.rst),
[runs/signoff/make_signoff_r19.txt](runs/signoff/make_signoff_r19.txt) and
[runs/signoff/release_r19.txt](runs/signoff/release_r19.txt). The commits
after `66da08c` change documents only.

Figures below come from run r18 on a clean clone of `b4ea178`, on the same
layout as r17; run r19 built the same layout and held them within 2% (record
check).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock at SS | 709 ps | setup slack +9.4 ps over all modes and corners | r18, sign-off |
| Hold | met at every corner | +9.1 ps (FF) | r18, sign-off |
| `cells_added` (goal) | exactly the planned 1,343 | 1,343 | r18, sign-off goals |
| `cells_moved`, `cells_resized` (goals) | 0 | 0 and 0; 0 cells removed but fill, 458 nets rerouted | r18, sign-off goals and frozen |
| Frozen ports, pins, pin order, outline, placement, clock tree, netlist | unchanged but `spare_*` | 8 of 8 items pass; 158 clock tree and 1,343 netlist changes allowed, fill not named | r18, sign-off frozen |
| Reach | every standard cell outside the pin-side channels, and every channel's open end, within 15 um of a cluster | 14.45 um to cells, 14.30 um to open ends; fails with cluster 0 removed (15.90 um) | r18, `make check-spare`, `make check-spare-dropped` |
| Mix, ties, threshold | the cluster of doc/plan.rst in every cluster, RVT | 79 of 79 clusters; 0 misses | r18, `make check-spare` |
| Spare flop to its leaf | at most 10 um, free-running `clk` | 8.99 um; 158 flops on 64 leaves | r18, `make check-spare` |
| Unconstrained endpoints | none | 0 | r18, spare stage and sign-off `constrained` |
| Equivalence with the patched RTL | proved | EQUIVALENT; 9,414 state elements against 9,572 (the 158 spare flops) | r18, `make equivalence-spare` |
| Scan | 16 balanced chains, no spare on one | 16 chains of 583 and 584; the shift simulation passes 16 of 16 | r18, `make check-scan RELEASE=1.2` |
| Clock skew and insertion | 30 ps, memories within 15 ps, 300 ps latest | 26.3 ps, +8.7 ps, 228.8 ps at SS | r18, `make check-clock RELEASE=1.2` |
| SLVT share | at most 25% | 7.4% | r18, `make check-vt RELEASE=1.2` |
| Static IR drop at the virus power | 2.4% | 1.39% VDD, 1.18% VSS at 129.1 mW | r18, sign-off |
| IR at 1.25 x virus power, own map | 3% per rail | 1.74% VDD, 1.48% VSS | r18, `make ir-map RELEASE=1.2` |
| Virus vs workload cell power | at least 1.3 | 1.337 at TT (58.494 mW against 43.739 mW over the traffic windows), a margin of 2.8%; 1.341 at FF | r18, `make power-ratio RELEASE=1.2` |
| Four-state start, gating bench | pass | pass (patched copy) | r18, r19 |
| Hand-off views with the cluster table | built and checked | LEF 15, Liberty 27 and port slack 559 to 622 paths a view passed; LEF byte for byte release 1.1's; port slack within 18.9 ps of release 1.1's views | r19 `make handoff RELEASE=1.2`; r17 comparison |

Worst slack of the flow's own extracted timing, release 1.1 (r16 layout)
against release 1.2 (r18), `make timing`:

| Mode | Setup SS | Hold SS | Setup FF | Hold FF |
|---|---|---|---|---|
| `func` | +8.9 / +9.8 ps | +20.4 / +20.2 ps | +122.8 / +122.7 ps | +9.3 / +9.3 ps |
| `shift` | +2,335.4 / +2,336.5 ps | +20.4 / +20.2 ps | +2,662.5 / +2,662.6 ps | +9.3 / +9.3 ps |
| `capture` | +510.2 / +511.0 ps | +20.4 / +20.2 ps | +745.1 / +745.5 ps | +9.3 / +9.3 ps |

## Release 1.3

Release 1.3 sets the block's revision to 2: `IDCODE` reads `32'h20C3_A001`
and the status result carries 2 in bits [27:24], so that a test program and
a driver can tell the releases apart (doc/interface.rst, doc/integration.rst,
Release 1.3). It is the block's first metal-only change (doc/plan.rst,
Revision 2 as a metal-only change). The RTL and bench changes are patches in
`eco/eco2/` on top of release 1.1's, and `make eco2-reason` shows the reason:
the patched bench's two new checks fail on the release 1.2 RTL and routed
netlist. `make eco2` checks that the rebuilt release 1.2 DEF and every GDS
layer match the digests recorded in `eco/eco2/base_digests.tsv`, then wires
seven spares of clusters 33 and 14 from the table `eco/eco2/edits.tsv`
(23 pin edits, 7 new nets), routes the changed nets on M2 to M7 with no
repair, and writes the views without refill. Its configuration is
`signoff/hogfish_cmr_eco2.toml`: the same locked limits, the 1.3 patched
copy, `[frozen]` on the release 1.2 layout (ports, pins, pin order, outline,
base layers, clock tree, and the power layers M8, M9, V7 and V8 held equal)
and goals of no cell added, removed, moved or resized. The first layout is
run r20 ([runs/r20_metal.rst](runs/r20_metal.rst)); its picture, with the
used spares in red, is [runs/r20_metal.png](runs/r20_metal.png).

Release 1.3 is commit `951ec1a`. Its record was made by run r21,
`make signoff-release RELEASE=1.3 SIGNOFF_FLAGS=--record` on a clean clone of
`daa26db`, which rebuilt all four layouts byte for byte those of r20 (the
base check passing on the rebuilt release 1.2), passed every own check and
gave `SIGNOFF PASS` in 63 min 50 s ([runs/r21_record.rst](runs/r21_record.rst),
[runs/signoff/make_signoff_r21.txt](runs/signoff/make_signoff_r21.txt)).
Run r22, a plain `make THREADS=8 signoff` (no flags) on a clean clone of
`951ec1a`, rebuilt all four releases byte for byte and gave `SIGNOFF PASS` on
all four configurations with the record judged and every own check passing
on every layout (130 min 3 s, the layouts first and then two lanes); then
`signoff run signoff/hogfish_cmr_eco2.toml --release` passed every bar on the
release 1.3 layout (26 min 12 s), and `make handoff RELEASE=1.3` built and
checked every view, with the LEF byte for byte release 1.2's, every view
compared with release 1.2's, the list of changed masks and the cluster table
with the used spares (4 min 48 s). See
[runs/r22_release.rst](runs/r22_release.rst),
[runs/signoff/make_signoff_r22.txt](runs/signoff/make_signoff_r22.txt) and
[runs/signoff/release_r22.txt](runs/signoff/release_r22.txt). The commits
after `951ec1a` change documents only.

Figures below come from run r20, in the working tree at `c67c887`, where
`signoff run signoff/hogfish_cmr_eco2.toml` passed 31 checks and failed only
`record`, which had no row for the new configuration
([runs/signoff/eco2_r20.txt](runs/signoff/eco2_r20.txt)); runs r21 and r22
built the same layout and held them (record check).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock at SS | 709 ps | setup slack +9.5 ps over all modes and corners | r20, sign-off |
| Hold | met at every corner | +9.1 ps (FF) | r20, sign-off |
| `cells_added`, `cells_removed`, `cells_moved`, `cells_resized` (goals) | 0 | 0, 0, 0 and 0; 20 nets rerouted | r20, sign-off goals and frozen |
| Frozen ports, pins, pin order, outline, base layers, clock tree, M8, M9, V7, V8 | unchanged | 10 of 10 items pass, no exception | r20, sign-off frozen |
| Masks | only M1 to M7 and V1 to V6 change | M1 to M7 and V1 to V6 changed, 30 layers unchanged; fails on the release 1.1 GDS (16 base layers) and the base check on a cell moved one site | r20, `make check-masks`, `check-masks-bad`, `check-base-moved` |
| Revision at the ports | `IDCODE` `32'h20C3_A001`, status [27:24] = 2 | bench passes on the 1.3 RTL and routed netlist; both checks fail on release 1.2 | r20, sign-off bench; `make eco2-reason` |
| Equivalence with the 1.3 RTL | proved | PASS, own proof and sign-off `equiv` and `rtl` | r20, `make equivalence-eco2` |
| Spares at 1.3 | mix and reach over used and unused cells, used as the table lists, unused still tied | 79 clusters, reach 14.45 um, 7 used in 2 clusters, 0 misses; fails with a row taken out | r20, `make check-spare RELEASE=1.3`, `check-spare-unlisted` |
| Scan | 16 balanced chains | 16 chains of 583 and 584; the shift simulation passes 16 of 16 | r20, `make check-scan RELEASE=1.3` |
| Clock skew and insertion | 30 ps, memories within 15 ps, 300 ps latest | 26.3 ps, +8.7 ps, 228.8 ps at SS | r20, `make check-clock RELEASE=1.3` |
| SLVT share | at most 25% | 7.4% | r20, `make check-vt RELEASE=1.3` |
| Static IR drop at the virus power | 2.4% | 1.39% VDD, 1.18% VSS at 129.1 mW | r20, sign-off |
| IR at 1.25 x virus power, own map | 3% per rail | 1.74% VDD, 1.48% VSS | r20, `make ir-map RELEASE=1.3` |
| Virus vs workload cell power | at least 1.3 | 1.337 at TT (58.495 mW against 43.739 mW), 1.341 at FF | r20, `make power-ratio RELEASE=1.3` |
| Mutants, coverage | 26 of 30; lines and branches | 26 of 30 (the four survivors of release 1.0); 99.7% and 99.4% | r20, sign-off |
| Hand-off | LEF byte for byte 1.2's, port slack compared | LEF identical; largest arc change 0.21 ps; port slack without the reconvergence credit within 0.3 ps (1.0 ps in reports of four digits) | r20 working tree, `check_handoff.py compare`; r22 `make handoff RELEASE=1.3` (LEF 15, Liberty 27, port slack 552 to 617 paths a view passed) |

In the flow's own extracted timing (`make timing`), the worst slack of every
mode and corner is the same at 1.2 and 1.3 (r20). In the stage's own timing,
`result_q[25]`, the changed `clk` register, went from +54.8 to +16.1 ps of
setup at SS.

## Closed

- Specification, review table, integration notes and IR hot-spot record, and
  a reference model with 42 tests; Murphi models of the configuration
  protocol and the counter lane (`make model`, outside CI).
- RTL of every unit. A testbench of twelve runs, plus a meter lane bench, the
  `saturation` run and the lane clock gating bench; coverage 99.7% of lines
  and 99.4% of branches by the twelve runs alone. The memory models take
  stuck-at faults by plusarg (tb/README.rst, Memory faults), and the `mbist`
  run judges the memory test's failure flags with them.
- Constraints for `func`, `shift` and `capture`; floorplan with a fixed
  outline, power grid to M9 with bumps, placement, scan stitching, clock tree
  with the memory clock cells beside their leaf drivers, routing, a routed
  ECO stage that repairs `func` and `capture`, and GDS at full size.
- Every check of the sign-off command, in the whole run (`SIGNOFF PASS`) and
  at the release bars, on one layout from a clean checkout, with the record
  judged (r13 on `710341f`, release 1.0; r16 on `5ff6fcd`, release 1.1 and
  release 1.0 again; r19 on `66da08c`, release 1.2 and both earlier releases
  again; r22 on `951ec1a`, release 1.3 and the three earlier releases again).
  The release procedure is written above.
- Release 1.3's specification (`IDCODE` version 2 and the status revision in
  doc/interface.rst, each from 1.3), plan (doc/plan.rst, Revision 2 as a
  metal-only change), review rows 21 to 24 and integration notes (how to
  tell every release apart, the masks that change); the RTL and bench patches
  in `eco/eco2/` with the reason shown on release 1.2 (`make eco2-reason`);
  the metal stage on the routed release 1.2 database after its digest check
  (`make eco2`), with the table of edits, seven spares and no cell added,
  removed, moved or resized; its sign-off configuration with `[frozen]`
  (base layers, clock tree, M8, M9, V7, V8) and zero goals; the mask check,
  the spare check at 1.3 and their failures on bad inputs; the proof of its
  netlist; every own check of release 1.2 on its layout; and the 1.3 hand-off
  compared with release 1.2's (runs r20 to r22); release 1.3 named as
  `951ec1a` (run r22).
- The hand-off test views' header line no longer names the router.
- Release 1.2's plan (doc/plan.rst, Spare cells), review rows 18 to 20 and
  integration notes; the spare plan, the spare stage on the routed release
  1.1 database (`make spare`), its sign-off configuration with `[frozen]` and
  exact goals, the own spare check with its failure on a cluster removed,
  the equivalence of its netlist with the patched RTL, every own check of
  release 1.1 on its layout and the 1.2 hand-off with the cluster table (runs
  r17 to r19); release 1.2 named as `66da08c` (run r19).
- Release 1.1's specification (opcode 8 in doc/interface.rst, marked as from
  1.1), model and review rows (doc/design_review.rst, rows 14 to 17); the RTL
  and testbench patches in `eco/eco1/`; the ECO as scripted stages on the
  routed release 1.0 database (`make eco1`), its sign-off configuration with
  `[frozen]` and its goals, the equivalence of its netlist with the patched
  RTL, every own check on its layout and the 1.1 hand-off views (runs r14
  and r16); release 1.1 named as `5ff6fcd` (run r16).
- Own checks: shift simulation of every chain, four-state start, outline,
  threshold mix, clock skew and insertion at every register and memory clock
  pin, lane clock gating, IR map at 1.25 times the virus power, virus against
  workload power at TT and FF, stage-log constraint check, route summary,
  equivalence of the routed netlist with the RTL, and the hand-off view
  checks.
- Hand-off views in three modes, IR maps and tables, virus activity, all
  built by `make`.
- CI runs the unit tests, the function checks, the gating bench, the flow at
  full size through detailed routing and the ECO, the goals on the routed
  layout and the equivalence check, then release 1.1's ECO through detailed
  routing, its logs and route check, the sign-off command's lock, design and
  bench checks on the patched copy and the proof of the ECO netlist against
  the patched RTL, in 1,177 s on a clean clone of `edd1a60`, 956 s on one of
  `fab5e98` and 899 s on one of `87c29ae` (with the gating bench on the
  patched copy); with release 1.2's spare stage, own spare check and proof
  added, 1,306 s on a clean clone of `21e4b64` and 951 s on one of
  `5679e52`; with release 1.3's reason, metal stage, mask, spare and proof
  checks and the sign-off lock, design and bench checks on its copy added,
  1,610 s on a clean clone of `5499304` (beside the r21 run; the run before
  it, on `daa26db`, failed at those sign-off checks because nothing had
  written the 1.3 copy yet, which `5499304` fixed) and 1,428 s on one of
  `c45bd7d`, the commit that names release 1.3.

## Open, and why

No release has a sign-off item open: `signoff/pending` is empty, and run r22
gave `SIGNOFF PASS` on releases 1.0, 1.1, 1.2 and 1.3 from a clean clone of
`951ec1a`. What stays open are the weaknesses below.

Weaknesses of release 1.3, listed for the record:

- The status load and the Capture-DR terms were found with a one-off
  truth-table script over the routed release 1.2 netlist, which is not kept.
  The table names the synthesized nets (`net11272`, `_26540_`, `_26541_` and
  the registers' old next-state nets), which hold only on that layout; the
  digest gate stops the stage on any other base, and the stage checks every
  row's start net.
- `eco1_dp_348`, the AO22 that drove `result_q[25]`, is left on the layout
  driving nothing, because no cell may be removed. Its inputs now load both
  it and the spare AOI22.
- The status load is made 85 um from cluster 33, so its net runs that far.
  `result_q[25]` kept +16.1 ps of setup at SS in the stage's own timing,
  above the block's worst path, against +54.8 ps before.
- The digests were written from the rebuild of release 1.2 in run r20, not
  from run r19's layout, which was not kept. Releases 1.0 to 1.2 rebuilt byte
  for byte twice in r20; the release 1.2 record judges the rebuild in a plain
  `make signoff`.
- The GDS merge writes the DEF's placement blockages on layer 31/0, which the
  kit's layer map does not name; the mask check names it by hand (`--layer
  31/0=PLACEMENT_BLK`). The layer digests are strict about how shapes are
  stored, so a merge that writes the same shapes otherwise fails the check.
- The spare check at 1.3 does not read the release 1.2 DEF, so it cannot
  confirm the start net of a pin of a register; the stage checks that.
- At SS and TT the hand-off views' port budgets count from another register
  at 1.3, because the mean clock arrival moved; the reconvergence credit of
  some port paths changed by up to 15.0 ps while the paths' own delays moved
  by at most 0.3 ps.
- The reason's gate-level runs cover `reset_tap` and `config` from a zero
  start only.
- `make signoff` runs four releases, in two lanes after the layouts are
  built (130 min here in r22). Two whole sign-off runs at once fit this
  machine's 47 GB; a third, started beside them in r22, was stopped by the
  out-of-memory killer, so run `--release` apart from the lanes.

Weaknesses of release 1.2, listed for the record:

- The greedy cover is not the smallest: in r17, 19 of the 79 clusters could
  each be taken out alone with every cell still in reach (open ends not
  counted). `make check-spare-dropped` removes cluster 0, which is needed.
- A spare flop must hang within 10 um of a free-running leaf, and few leaves
  are free-running in the sparse corners of the west band and in the lane
  logic, so 35 of the 158 spare flops stand over 5 um from the centre of their
  cluster's gates, up to 20.2 um (cluster 18; a one-off count from the plan).
  A change that takes such a flop routes that far.
- The spare flops load 64 clock leaves, at most 8 on one. Port slack in the
  hand-off views moved by up to 18.9 ps against release 1.1's (run r17), the
  worst clock pin slew at TT is now a spare flop's (42.1 ps, limit 60), and the
  worst VDD drop moved to a leaf that took spare flops (1.74% at 1.25 times the
  virus power, against 1.64% in release 1.1).
- The planned count is the planner's output. A change of the planner or of
  the release 1.1 layout changes it, and the goal in
  `signoff/hogfish_cmr_spare.toml` must then follow by hand.
- The own check judges a channel's open end by the middle point of its short
  edge, and takes any buffer-driven net of even inversion behind `clk` as a
  leaf. The chains file that it reads for release 1.2 is release 1.1's copy.
- The spare stage's own route summary reads `func` only; `shift` and
  `capture` are read by `make timing RELEASE=1.2` and by sign-off.
- `make signoff` now runs three releases (about 100 minutes here).

Weaknesses of release 1.1, listed for the record:

- The endpoints whose cones are copied are listed by hand from the RTL change
  (`eco/eco1/endpoints.txt`), and the terms of `result_q[47:0]` and the
  response header are written by hand (`eco/eco1/datapath_patch.py`). Both
  rest on the equivalence proof of the ECO netlist with the patched RTL,
  which passes, and on sign-off's equivalence and RTL checks.
- The net matcher of `scripts/eco_cones.py` accepts some nets by simulation
  alone where a proof is too large (126 in the last run); the same proof
  covers every net that the patch reuses.
- The `[frozen]` exceptions name the 32 cells that this ECO removes; a change
  of the ECO's flow that removes others fails the frozen check until the list
  follows.
- The testbench does not check that a read takes no slot while the memory
  test runs. The gating bench (patched after the r14 record; `make
  check-gating RELEASE=1.1`, in CI) checks that 50 reads open no gate of an
  unmapped, idle lane, but only reads taken at once: a read that waits for a
  loaded meter lane or is answered busy, a read beside gated traffic, and a
  profile write are not judged against the gates.
- Some new registers joined chain elements up to about 100 um away; shift
  timing is met (+2,345.7 ps setup, +9.2 ps hold at FF).
- `make signoff` now runs both releases, about twice as long as before.

Weaknesses of release 1.0, which release 1.1 keeps, listed for the record:

- Four of the 30 drawn mutants survive and two of the 20 in control logic,
  which the bars allow. Mutants 1, 7 and 108 turn on memory reads during the
  memory test that nothing compares; 10 and 107 only keep a lane's clock
  gate open where it could close (table 3's enable read in place of table
  2's for lane 4, and lane 9's busy term held high); 27 changes a
  refill only once a meter has been idle for 2^19 ticks. The check's proofs
  stop at 20 s of CPU whatever `patience` is set, so it neither proves nor
  sets aside the first kinds. `make check-gating` catches 10 and 107 as
  planted faults.
- The `mbist` run sees five memories' flags alone at their own bits (13, 21,
  22, 24 and 27) and all 28 together, so two other flags swapped with each
  other would go unseen. Its fault windows are absolute times for the
  0.709 ns period, so a longer preamble or another period makes the run fail
  until the windows move.
- In capture, `rst_n` and `tb_rst_n` are timed as tester inputs with 40% of
  the period, on the assumption that a pattern may pulse them; no pattern set
  exists yet to confirm how the tester drives them. The ECO's capture repair
  has not had to act on a layout yet, and it refuses any `func` loss, however
  small. The clock check reads capture's clock pins only through `shift`,
  whose report is the same.
- The hold margin at the packet bus inputs comes from the routed ECO, which
  repairs them as if they arrived 12 ps early, because the flow's two-corner
  timing reads them 4.4 ps better than sign-off does. The hand-off check
  compares each view with the block read the same way, so it does not judge
  the slack itself (doc/integration.rst).
- The virus/workload ratio passes by 2.4% at TT in release 1.0 and by 3.1% in
  release 1.1. It is measured without glitch
  power, and the workload is one packet a cycle with one conflict in four.
- The clock check's skew and insertion limits are the project's own
  (doc/plan.rst, Clock tree).

## Use

Required tools: the installed `signoff` command (the project's sign-off),
Verilator, Python 3 with pytest, rumur (for `make model`), KLayout and
OpenROAD, and the team's synthesis, layout, simulation and equivalence tools
described in [tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make ci` | the test command: unit tests, sign-off's lock, design, bench, coverage and mutant checks, the gating bench, synthesis and the flow at full size through detailed routing and the ECO stage, the early sign-off check on the placed DEF, the floorplan, stage-log and route checks, the goals on the routed layout, and the equivalence of the routed netlist with the RTL; then release 1.1's ECO, its stage-log and route checks, the lock, design and bench checks on the patched copy, the equivalence of the ECO netlist with the patched RTL, and the gating bench on the patched copy; then release 1.2's spare stage, its stage-log and route checks with the unconstrained endpoints, the own spare check and its failure with a cluster removed, and the proof of its netlist; then release 1.3: the reason on the release 1.2 RTL, the metal stage after its digest check, its stage-log and route checks, the mask check with its two failures, the spare check with the table of edits and its failure with a row taken out, the lock, design and bench checks on the 1.3 copy, and the proof of its netlist |
| `make signoff` | the flow to GDS of every release (with the ECO, the spare stage and the metal stage), then for releases 1.0 to 1.3, in two lanes side by side (1.0 then 1.3, 1.1 then 1.2; `LANE_THREADS` threads each, 7 by default): every own check, the whole sign-off command, then the IR map and the power ratio, each release into `build/signoff_logs/`; fails at the end if any failed, and names each sign-off verdict (`SIGNOFF_FLAGS=--record` writes runs/signoff.csv); `make signoff-release RELEASE=1.3` does one release |
| `make eco1-src`, `make eco1-synth`, `make eco1-patch`, `make eco1` | release 1.1: the patched copy, its synthesis, the patch of the routed netlist, and the ECO on the routed release 1.0 database to GDS, into `build/eco1/` |
| `make equivalence-eco1` | the proof of the ECO netlist against the patched RTL |
| `make spare-plan`, `make spare` | release 1.2: the cluster plan from the release 1.1 layout, and the spare stage on the routed release 1.1 database to GDS, into `build/spare/` |
| `make check-spare`, `make check-spare-dropped`, `make equivalence-spare` | the own spare check (reach, mix, ties, clock leaves) with the cluster table, the same check seen to fail with cluster 0 removed, and the proof of the spare layout's netlist against the patched RTL |
| `make eco2-src`, `make eco2-synth`, `make eco2-reason`, `make eco2` | release 1.3: the patched copy, its synthesis, the patched bench's two checks failing on release 1.2, and the metal stage on the routed release 1.2 database to GDS with timing, into `build/eco2/` |
| `make check-masks`, `make check-masks-bad`, `make check-base-moved`, `make check-spare-unlisted`, `make equivalence-eco2`, `make base-digests` | the 1.3 masks against the recorded release 1.2 digests, the mask check seen to fail on release 1.1 and the base check on a moved cell, the spare check seen to fail with a row of the table taken out, the proof of the 1.3 netlist, and (by name only) the digests written again from the release 1.2 layout |
| `RELEASE=1.1`, `RELEASE=1.2`, `RELEASE=1.3` | point `timing`, the `check-*` targets, `four-state`, `ir-map`, `power-ratio` and `handoff` at the ECO's, the spare or the metal layout and its patched copy |
| `make handoff` | the hand-off views, IR maps and virus activity into `build/handoff/` (`build/handoff_eco1/` with `RELEASE=1.1`, `build/handoff_spare/` with the spare cluster table with `RELEASE=1.2`, `build/handoff_eco2/` with `RELEASE=1.3`, which adds the used spares to the cluster table, the LEF compared byte for byte and the views compared with release 1.2's, and the list of changed masks), each view checked against the layout |
| `make bench` | every testbench run in Verilator (`tb/run_bench.sh simulator` for the team's simulator) |
| `make model` | the Murphi models |
| `make synth`, `make floorplan`, `make place`, `make scan`, `make cts`, `make groute`, `make route`, `make eco`, `make finish` | the flow stages, into `build/` |
| `make timing`, `make check-scan`, `make check-clock`, `make check-gating` | extracted timing in the three modes, the shift simulation through every chain, the clock check and the lane clock gating check |
| `make four-state`, `make equivalence`, `make check-vt`, `make check-logs`, `make check-route` | the own checks that `make signoff` runs |
| `make ir-map`, `make power-ratio` | the IR map at 1.25 times the virus power from the last sign-off run, and the virus/workload power ratio |
| `make early`, `make check-floorplan` | the early sign-off check and the floorplan check on the placed DEF |

`build/` is a link to a folder outside the checkout on the team's machines;
in a fresh clone it is an ordinary folder. Every result is rebuilt from the
committed files.
