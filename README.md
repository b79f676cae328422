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

The block is **not signed off**. The sign-off command passed every check
(`SIGNOFF PASS hogfish_cmr: 29 passed`) on the layout of commit `ce5a65f`
(run r05), but that layout's routed netlist had 25.3% SLVT cells, over the
specification's 25%, which sign-off does not judge. The flow now keeps the
repairs after placement off SLVT (4.9% on the routed netlist, `make signoff`
at the last commit), and that layout misses the 320 ps slew limit by 0.4 ps
on two pins behind one port buffer. Four of the own scripts are not written.
`make signoff` rebuilds the level and runs the command and the own checks.
Every open item stands in [signoff/pending](signoff/pending).

Figures below come from run r05 (layout of `ce5a65f`, whole sign-off run;
report excerpts in [runs/signoff/](runs/signoff/), figures in
[runs/signoff.csv](runs/signoff.csv)) unless the row says otherwise.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock at SS | 709 ps | setup slack +27.3 ps over all modes and corners, extracted | r05, sign-off |
| Hold at FF | met | +0.8 ps worst over all modes and corners | r05, sign-off |
| Throughput | 1 packet a cycle | 1.000 packets a cycle | bench `workload` |
| Outline | 1.6:1, 63% starting utilization | 1.600, 62.2% | floorplan check |
| Placed cells | about 82,000 (estimate) | 59,251 at `LANES` = 10, the top of the range | r05, sign-off |
| Memories | 2 x `LANES` + 8 | 28 | r05 |
| SLVT share | at most 25% | 25.3% on the routed netlist of r05; 4.9% with the repairs kept off SLVT (last `make signoff`, which misses slew by 0.4 ps on 2 pins) | `scripts/cell_summary.py` on the routed netlist |
| Signal layers | M1 to M7 | M2 to M7; M8 and M9 power only | r05, sign-off routing check |
| Static IR drop | 2.4% at the virus power | 1.01% VDD, 1.30% VSS at 105.9 mW | r05, sign-off |
| IR at 1.25 x virus power, own map | 3% | not written | |
| Virus vs workload cell power | at least 1.3 | not measured | |
| Scan | 16 balanced chains | 16 chains of 581 and 582; shift check passes 16 of 16 | `make check-scan` |

`LANES` is 10 because every lane count falls short of the planned 82,000
placed cells and ten comes nearest; doc/plan.rst gives the derivation.
Memory power for sign-off is the specification's analysis figure (2.5 mW a
1R1W memory, 1.5 mW a single-port one): the configuration reads run-time
copies of the kit's memory views without their placeholder internal power
(`make views`). With that placeholder power counted, the virus run reads
302 mW. Figures that rest on the memories are estimates, because their views
are typical only.

What is closed:

- Specification, review table (first review and second review), integration
  notes, and a reference model with 42 tests.
- Murphi models of the configuration protocol and the counter lane
  (`make model`, outside CI).
- RTL of every unit; testbench of 12 runs plus a meter lane unit bench, all
  passing in Verilator; mutants 26 of 30 (18 of 20 in control logic);
  coverage 98.8% of lines and 94.4% of branches.
- Constraints for `func` and `shift`; floorplan, power grid, placement, scan
  stitching, clock tree, routing and GDS at full size; the whole sign-off run
  passes every check.

What is open, and why:

- `make signoff` and RTL freeze: not done in this pass.
- Own scripts not written yet: the IR map at 1.25 times the virus power, the
  virus against workload power ratio, clock slew at every tree pin, and skew
  over every register and memory clock pin.
- Four-state simulation from an unknown start: the memory-clear row counter
  has no reset, so the first core reset after power-up clears no row in a
  four-state simulator; the 12 runs fail there, and pass from zero or random
  starts (tb/README.rst). Silicon starts from some value and is not affected.
- CI does not yet run the equivalence tool on the routed netlist; sign-off's
  own equivalence check passes on it.
- Hold margin is thin (+0.8 ps at sign-off in r05).
- SLVT and slew: see the status above; the slew row is in signoff/pending.

## Use

Required tools: the installed `signoff` command (the project's sign-off),
Verilator, Python 3 with pytest, rumur (for `make model`), KLayout and
OpenROAD, and the team's synthesis, layout, simulation and equivalence tools
described in [tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make ci` | the test command: unit tests, sign-off's lock, design, bench, mutant and goal checks, synthesis and the flow at full size through detailed routing, the early sign-off check on the placed DEF, the floorplan check and the route check |
| `make bench` | every testbench run in Verilator (`tb/run_bench.sh simulator` for the team's simulator) |
| `make model` | the Murphi models |
| `make synth`, `make floorplan`, `make place`, `make scan`, `make cts`, `make groute`, `make route`, `make finish` | the flow stages, into `build/` |
| `make timing`, `make check-scan` | extracted timing in both modes, and the shift simulation through every chain |
| `make views`, then `signoff run signoff/hogfish_cmr.toml` | the whole sign-off on the routed layout |
| `make early`, `make check-floorplan` | the early sign-off check and the floorplan check on the placed DEF |

`build/` is a link to a folder outside the checkout on the team's machines;
in a fresh clone it is an ordinary folder. Every result is rebuilt from the
committed files.
