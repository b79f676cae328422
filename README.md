# hogfish-CMR

hogfish-CMR is the counter and meter address resolver of one match-action
stage of a 6.4 Tb/s switch pipeline. Each cycle it takes one packet from the
match stage, resolves up to four table hits to counter rows in `LANES` counter
lanes, adds the packet and its length into those counters with a hazard-merging
read-modify-write pipeline, and runs up to two two-rate, three-color meters
whose colors it returns nine cycles later. Configuration (tables, meter
profiles, counter read and clear) travels in-band on 64-bit valid/ready
streams.

It is one flat block, `hogfish_cmr`, in ASAP7 at 709 ps (1.41 GHz) at the
slow corner, with `LANES` = 10 and 28 memory macros. Four releases are signed
off, each on the routed layout of the one before. Release 1.3, the current
one, sets the block's revision to 2 as a metal-only change. Release 2.0 is a
faster grade of the same function, laid out afresh at 666 ps (1.5 GHz) in the
same outline with the same pins, so that a chip can take either grade into
the same slot.

![Routed layout, run r11 (r12 and r13 rebuilt it byte for byte)](runs/layout_small.png)

The specification is [doc/interface.rst](doc/interface.rst) (ports,
messages, resets, where requests meet) and [doc/plan.rst](doc/plan.rst)
(pipeline, memories, clocks, floorplan, sizes and budgets). The chip team's
guide is [doc/integration.rst](doc/integration.rst). Each release's runs,
figures, hand-off views and weaknesses, and the release procedure, are in the
[release notes](doc/releases.rst). The IR hot-spot record is
[doc/hotspots.rst](doc/hotspots.rst), the design review table is
[doc/design_review.rst](doc/design_review.rst), and the run records are in
[runs/](runs/README.rst).

## Targets and results

The 1.41 GHz grade is release 1.3. Its figures come from run r20, in the
working tree at `c67c887`. Runs r21 and r22 rebuilt the same layout byte for
byte from clean clones of `daa26db` and `951ec1a` and held the figures
(record check).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS | 709 ps | setup slack +9.5 ps over all modes and corners | r20, sign-off |
| Hold | met at every corner | +9.1 ps (FF) | r20, sign-off |
| Static IR drop at the virus power | 2.4% | 1.39% VDD, 1.18% VSS at 129.1 mW | r20, sign-off |
| IR at 1.25 x virus power, own map | 3% per rail | 1.74% VDD, 1.48% VSS | r20, `make ir-map` |
| Virus vs workload cell power | at least 1.3 | 1.337 at TT (58.495 mW against 43.739 mW), 1.341 at FF | r20, `make power-ratio` |
| Clock skew and insertion | 30 ps, memories within 15 ps, 300 ps latest | 26.3 ps, +8.7 ps, 228.8 ps at SS | r20, `make check-clock` |
| SLVT share | at most 25% | 7.4% | r20, `make check-vt` |
| Cells added, removed, moved, resized | 0 | 0, 0, 0 and 0, with 20 nets rerouted | r20, sign-off goals |
| Outline, ports, pins, base layers, clock tree, M8, M9, V7, V8 | unchanged from release 1.2 | 10 of 10 frozen items pass, no exception | r20, sign-off frozen |
| Masks | only M1 to M7 and V1 to V6 change | as specified, 30 layers unchanged | r20, `make check-masks` |
| Revision at the ports | `IDCODE` `32'h20C3_A001`, status [27:24] = 2 | bench passes on the RTL and routed netlist | r20, sign-off bench |
| Equivalence with the RTL | proved | PASS | r20, `make equivalence-eco2` |
| Spares | mix and reach over used and unused cells, unused still tied | 79 clusters, reach 14.45 um, 7 used in 2 clusters, 0 misses | r20, `make check-spare` |
| Scan | 16 balanced chains | 16 chains of 583 and 584 | r20, `make check-scan` |
| Coverage | 90% of lines and branches | 99.7% and 99.4% | r20, sign-off |
| Mutants | 26 of 30 | 26 of 30 | r20, sign-off |
| Hand-off views | built and checked | LEF 15, Liberty 27, port slack 552 to 617 paths a view | r22, `make handoff` |

The `make` targets of this table take `RELEASE=1.3`.

The 1.5 GHz grade is release 2.0, commit `2ed6bab`. Its figures come from
run r26, a clean clone of `06bd145` signed off with the record written; its
layout is byte for byte that of r25 in the working tree and of r27, which
held the figures (record check)
([runs/r26_record.rst](runs/r26_record.rst)).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS | 666 ps | setup slack +10.1 ps over all modes and corners | r26, sign-off |
| Hold | met at every corner | +8.1 ps | r26, sign-off |
| Static IR drop at the virus power | 2.4% | 1.46% VDD, 1.22% VSS at 140.3 mW | r26, sign-off |
| IR at 1.25 x virus power, own map | 3% per rail | 1.83% VDD, 1.52% VSS | r26, `make ir-map` |
| Virus vs workload cell power | at least 1.3 | 1.338 at TT (65.06 mW against 48.64 mW), 1.341 at FF | r26 reports and r27, `make power-ratio` |
| Clock skew and insertion | 30 ps, memories within 15 ps, 300 ps latest | 26.9 ps, +10.2 ps, 245.2 ps at SS, in every mode | r26, `make check-clock` |
| SLVT share | at most 25% | 8.8% | r26, `make check-vt` |
| Outline, ports, pins, pin order | release 1.0's (the 1.41 GHz slot) | 4 of 4 frozen items pass | r26, sign-off frozen |
| Spares | release 1.2 mix, 15 um reach, clocked spare flops | 78 clusters, reach 14.27 um, spare flops within 8.99 um of a leaf | r26, `make check-spare` |
| Scan | 16 balanced chains | 16 chains of 583 and 584 | r26, `make check-scan` |
| Equivalence with the release 1.3 RTL | proved | PASS | r26, `make equivalence-grade` and sign-off |
| Coverage | 90% of lines and branches | 99.7% and 99.4% | r26, sign-off |
| Mutants | 26 of 30 | 26 of 30, control 20 of 20 | r26, sign-off |

The `make` targets of this table take `RELEASE=2.0`.

## Releases

| Release | Commit | Sign-off runs | Verdict |
|---|---|---|---|
| 1.0 | `710341f` | r12 record, r13 `make signoff` and `--release` | SIGNOFF PASS |
| 1.1 | `5ff6fcd` | r14 record, r16 `make signoff` and `--release` | SIGNOFF PASS |
| 1.2 | `66da08c` | r18 record, r19 `make signoff` and `--release` | SIGNOFF PASS |
| 1.3 | `951ec1a` | r21 record, r22 `make signoff` and `--release` | SIGNOFF PASS |
| 2.0 | `2ed6bab` | r26 record, r27 `make signoff` and `--release` | SIGNOFF PASS |

Run r27 gave `SIGNOFF PASS` on releases 1.0 to 1.3 and on the grade from a
clean clone of `2ed6bab`, and `--release` passed on the grade from a second
clean clone; the grade's lane was run again alone after the disk filled
([runs/r27_release.rst](runs/r27_release.rst)).

## Open

No release has a sign-off item open, and `signoff/pending` is empty. Open
for release 2.0: the hand-off's virus activity was simulated with release
1.0's design description at 0.709 ns, not at the grade's period, so
`build/handoff_g1500/activity` is not the grade's. The weaknesses of each
release are listed in the [release notes](doc/releases.rst) under "Open, and
why".

## Use

Required tools: the installed `signoff` command (the project's sign-off),
Verilator, Python 3 with pytest, rumur (for `make model`), KLayout and
OpenROAD, and the team's synthesis, layout, simulation and equivalence tools
described in [tools/README.rst](tools/README.rst).

The test command is `make ci`. It runs the unit tests, the benches,
synthesis and the flow at full size through detailed routing, the later
stages of releases 1.1 to 1.3 and the 1.5 GHz grade's layout side by side
with them, and each layout's own checks and proofs.

| Command | What it does |
|---|---|
| `make ci` | the test command |
| `make signoff` | every release to GDS, every own check and the sign-off command on each |
| `make signoff-release RELEASE=1.3` | the same for one release |
| `make handoff` | the hand-off views, checked against the layout |
| `make bench` | every testbench run |
| `make model` | the Murphi models |
| `make synth` to `make finish` | the flow stages, into `build/` |
| `make eco1`, `make spare`, `make eco2` | the layouts of releases 1.1, 1.2 and 1.3 |
| `make grade` | the 1.5 GHz grade's layout and timing, into `build/g1500/` |
| `RELEASE=1.1`, `1.2`, `1.3` or `2.0` | points the checks and `handoff` at that release |

The [release notes](doc/releases.rst) list every target under "Make targets".

`build/` is a link to a folder outside the checkout on the team's machines.
In a fresh clone it is an ordinary folder. Every result is rebuilt from the
committed files.
