# hogfish-CMR

hogfish-CMR is the counter and meter address resolver of one match-action
stage of a 6.4 Tb/s switch pipeline. Each cycle it takes one packet from the
match stage, resolves up to four table hits to counter rows in `LANES` counter
lanes, adds the packet and its length into those counters with a hazard-merging
read-modify-write pipeline, and runs up to two two-rate, three-color meters
whose colors it returns nine cycles later. Configuration (tables, meter
profiles, counter read and clear) travels in-band on 64-bit valid/ready
streams. It is one flat block, `hogfish_cmr`, in ASAP7 at 709 ps (1.41 GHz) at
the slow corner, with `LANES` = 10 and 28 memory macros.

![Placed layout, run r02](runs/layout_small.png)

The specification is [doc/interface.rst](doc/interface.rst) (ports,
messages, resets, where requests meet) and [doc/plan.rst](doc/plan.rst)
(pipeline, memories, clocks, floorplan, sizes and budgets). The design review
table is [doc/design_review.rst](doc/design_review.rst), and the run records
are in [runs/](runs/README.rst).

## Status

The block is **not signed off**. The RTL, testbench, reference model,
protocol models, constraints and the flow to detailed placement are in place
at full size; clock tree, routing, GDS and a whole sign-off run are not done
yet. Every open item stands in [signoff/pending](signoff/pending).

Figures below come from commit `8aecbf8` (RTL and testbench) and from run r02
(placement, commit `91403c7`, same RTL and synthesis as `8aecbf8` at
`LANES` = 10).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock at SS | 709 ps | placed WNS +18.8 ps, TNS 0, ideal clocks | r02 |
| Hold at FF | met | not run (no clock tree yet) | |
| Throughput | 1 packet a cycle | 1.000 packets a cycle | bench `workload`, signoff bench check |
| Outline | 1.6:1, 63% starting utilization | 1.600, 62.2% | r02, floorplan check |
| Placed cells | about 82,000 (estimate) | 54,478 after placement at `LANES` = 10 | r02 |
| Memories | 2 x `LANES` + 8 | 28 at `LANES` = 10 | r02 |
| SLVT share | at most 25% | 15.0% after placement | r02 |
| Signal layers | M1 to M7 | not routed yet | |
| Static IR drop | 3% at 1.25 x virus power | not run | |
| Virus vs workload cell power | at least 1.3 | not run | |

`LANES` is 10, the top of its range, because every lane count falls short of
the planned 82,000 placed cells and ten comes nearest; doc/plan.rst gives the
derivation.

What is closed:

- Specification, review table and reference model with 42 tests.
- Murphi models of the configuration protocol and the counter lane
  (`make model`, outside CI), both passing, with the two design-review
  failures shown by negative runs.
- RTL of every unit; testbench of 12 runs plus a meter lane unit bench, all
  passing in Verilator and in sign-off's bench check.
- Constraints for `func` and `shift`; `signoff validate` and the early check
  on the placed DEF pass.
- Floorplan, power grid, pins and placement at full size, within the period
  at SS after placement.

What is open, and why:

- Clock tree, scan stitching, routing, GDS and the whole sign-off run: the next
  stages of the flow.
- Four-state simulation from an unknown start: the memory-clear row counter
  has no reset, so the first core reset after power-up clears no row in a
  four-state simulator; the 12 runs fail there, and pass from zero or random
  starts (tb/README.rst). Silicon starts from some value and is not affected.
- Mutant and coverage results: see signoff/pending for the current figures.

## Use

Required tools: the installed `signoff` command (the project's sign-off),
Verilator, Python 3 with pytest, rumur (for `make model`), KLayout and
OpenROAD, and the team's synthesis, layout, simulation and equivalence tools
described in [tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make ci` | the test command: unit tests, sign-off's lock, design and bench checks, synthesis, floorplan and placement at full size, the early sign-off check on the placed DEF, and the floorplan check |
| `make bench` | every testbench run in Verilator (`tb/run_bench.sh simulator` for the team's simulator) |
| `make model` | the Murphi models |
| `make synth`, `make floorplan`, `make place` | the flow stages, into `build/` |
| `make early`, `make check-floorplan` | the early sign-off check and the floorplan check on the placed DEF |

`build/` is a link to a folder outside the checkout on the team's machines;
in a fresh clone it is an ordinary folder. Every result is rebuilt from the
committed files.
