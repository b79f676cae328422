# hogfish-CMR

hogfish-CMR is the counter and meter address resolver of one match-action
stage of a 6.4 Tb/s switch pipeline. Each cycle it takes one packet from the
match stage, resolves up to four table hits to counter rows in `LANES` counter
lanes, adds the packet and its length into those counters with a hazard-merging
read-modify-write pipeline, and runs up to two two-rate, three-color meters
whose colors it returns nine cycles later. Configuration (tables, meter
profiles, counter read and clear) travels in-band on 64-bit valid/ready
streams.

It is one flat block, `hogfish_cmr`, in ASAP7, with `LANES` = 10 and 28
memory macros. It is handed over in two grades that fit one slot (outline and
pins): release 1.4 at 709 ps (1.41 GHz) and release 2.1 at 666 ps (1.5 GHz)
at the slow corner. Both are laid out afresh from the same RTL.

![Routed 1.41 GHz layout, release 1.4, run r29](runs/layout_small.png)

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

The 1.41 GHz grade is release 1.4, and the 1.5 GHz grade release 2.1. Their
figures come from run r29, clean clones of `49fd449` (1.4) and `2de3d94` (2.1)
signed off with the record written; run r30 rebuilt both layouts byte for byte
from clean clones of `d28c13d` and held the figures (record check)
([runs/r29_record.rst](runs/r29_record.rst), [runs/r30_release.rst](runs/r30_release.rst)).
A figure marked *estimate* rests on the memories' typical-only timing view or
on their specified power.

| Target | Specification | 1.4, 709 ps | 2.1, 666 ps | Run |
|---|---|---|---|---|
| Core clock at SS | 709 ps and 666 ps | setup slack +17.5 ps over all modes and corners, *estimate* (a memory's write data) | +5.2 ps (the packet inputs) | r29, sign-off |
| Paths into and out of the memories, `func` | met | into +16.5 ps, out +36.3 ps setup; +15.2 and +127.1 ps hold, *estimate* | into +14.4 ps, out +20.4 ps; +15.6 and +123.8 ps, *estimate* | r29, `make timing` |
| Hold | met at every corner | +8.4 ps (FF) | +7.9 ps (FF) | r29, sign-off |
| Scan enable, `shift` | 2,000 ps in, hold from 0 | met: `shift` setup +1,802.6 ps, hold +8.4 ps over all paths | met: setup +1,878.3 ps (read in r30), hold +7.9 ps | r29, sign-off |
| Test access port update | at the falling edge of `tck` in Update-DR | `cmr_tap_tb` passes (it fails on the RTL before the mend) | the same | r29, sign-off bench |
| Static IR drop at the virus power | 2.4% | 1.16% VDD, 1.14% VSS at 129.2 mW, *estimate* | 1.31%, 1.11% at 138.0 mW, *estimate* | r29, sign-off |
| IR at 1.25 x virus power, own map | 3% per rail | 1.45% VDD, 1.43% VSS, *estimate* | 1.64%, 1.39%, *estimate* | r29, `make ir-map` |
| Virus vs workload cell power | at least 1.3 | 1.334 at TT (58.561 against 43.905 mW), 1.338 at FF | 1.342 at TT (62.849 against 46.832 mW), 1.346 at FF | r29, `make power-ratio` |
| Clock skew and insertion | 30 ps, memories within 15 ps, 300 ps latest | 19.6 ps, +6.4 ps, 233.6 ps at SS | 29.8 ps, +5.2 ps, 239.8 ps | r29, `make check-clock` |
| SLVT share | at most 25% | 11.5% | 11.9% | r29, `make check-vt` |
| Outline, ports, pins, pin order | the slot's (releases 1.0 to 2.0) | 319 of 319 pins as `flow/slot.def` | the same, and 4 of 4 frozen items against 1.4 | r29, `make check-floorplan`, sign-off frozen |
| Spares | release 1.2 mix, 15 um reach, clocked spare flops | 76 clusters, reach 14.65 um | 81 clusters, reach 14.51 um | r29, `make check-spare` |
| Scan | 16 balanced chains | 16 chains of 583 and 584 | the same | r29, `make check-scan` |
| Equivalence with the patched RTL | proved | PASS | PASS | r29, `make equivalence-grade` and sign-off |
| Coverage | 90% of lines and branches | 99.7% and 99.4% | the same | r29, sign-off |
| Mutants | 26 of 30 | 26 of 30, control 20 of 20 | the same | r29, sign-off |
| Hand-off views | built and checked | every view built (LEF 15, Liberty 27, port slack 558 to 621 items a view); fails on `tck`'s minimum period, +47.3 to +52.2 ps pessimistic, in each view | the same, and the abstract has the 1.41 GHz grade's outline and pins; fails on `tck`'s minimum period likewise | r30, `make handoff` |

The `make` targets of this table take `RELEASE=1.4` or `RELEASE=2.1`.

## Releases

| Release | Commit | Sign-off runs | Verdict |
|---|---|---|---|
| 1.0 | `710341f` | r12 record, r13 `make signoff` and `--release` | SIGNOFF PASS |
| 1.1 | `5ff6fcd` | r14 record, r16 `make signoff` and `--release` | SIGNOFF PASS |
| 1.2 | `66da08c` | r18 record, r19 `make signoff` and `--release` | SIGNOFF PASS |
| 1.3 | `951ec1a` | r21 record, r22 `make signoff` and `--release` | SIGNOFF PASS |
| 2.0 | `2ed6bab` | r26 record, r27 `make signoff` and `--release` | SIGNOFF PASS |
| 1.4 | `d28c13d` | r29 record, r30 `make signoff-release` and `--release` | SIGNOFF PASS |
| 2.1 | `d28c13d` | r29 record, r30 `make signoff-release` and `--release` | SIGNOFF PASS |

Releases 1.0 to 2.0 carry three faults that 1.4 and 2.1 mend: the test access
port updated `start` and the instruction a half `tck` cycle late, the
memories were timed without derated checks, and no mode timed `scan_en`
([release notes](doc/releases.rst), Releases 1.4 and 2.1). Their layout
scripts and patches stay in the tree, and the Makefile at commit `b41bf06`
builds each of them.

## Open

No sign-off item is open, and `signoff/pending` is empty. `make handoff`
fails on one item of each view: `tck`'s minimum period is 47 to 52 ps longer
in the view than in the block, because the falling-edge registers make it a
half-cycle path that the view charges twice its clock uncertainty, so the
view is the pessimistic one ([runs/r30_release.rst](runs/r30_release.rst)).
The weaknesses of releases 1.4 and 2.1, listed in the
[release notes](doc/releases.rst) under "Open, and why (releases 1.4 and
2.1)", are chiefly these: the 1.5 GHz
grade's packet inputs hold its worst setup path at +5.2 ps, about half release
2.0's margin, and its clock skew is 29.8 ps against the 30 ps target; every
memory figure rests on derates taken from the kit's flip-flop; the 1.41 GHz
grade's slot is checked by the own floorplan check, because sign-off's
`[frozen]` table needs a layout with cells; and the ports tell release 1.4
from 1.3 (and 2.1 from 2.0) only by the update edge of `start`.

## Use

Required tools: the installed `signoff` command (the project's sign-off),
Verilator, Python 3 with pytest, rumur (for `make model`), KLayout and
OpenROAD, and the team's synthesis, layout, simulation and equivalence tools
described in [tools/README.rst](tools/README.rst).

The test command is `make ci`. It runs the unit tests, the benches and
sign-off's source checks on both grades, both layouts at full size side by
side, and each layout's own checks and proof.

| Command | What it does |
|---|---|
| `make ci` | the test command |
| `make signoff` | both grades to GDS, every own check and the sign-off command on each |
| `make signoff-release RELEASE=2.1` | the same for one grade |
| `make handoff` | the hand-off views, checked against the layout |
| `make bench` | every testbench run |
| `make model` | the Murphi models |
| `make grade` | the grade's layout and timing, into `build/g1410/` or `build/g1500/` |
| `RELEASE=1.4` or `2.1` | chooses the grade (1.4 by default) |

The [release notes](doc/releases.rst) list every target under "Make targets".

`build/` is a link to a folder outside the checkout on the team's machines.
In a fresh clone it is an ordinary folder. Every result is rebuilt from the
committed files.
