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

![Routed layout, run r08](runs/layout_small.png)

The specification is [doc/interface.rst](doc/interface.rst) (ports,
messages, resets, where requests meet) and [doc/plan.rst](doc/plan.rst)
(pipeline, memories, clocks, floorplan, sizes and budgets). The design review
table is [doc/design_review.rst](doc/design_review.rst), and the run records
are in [runs/](runs/README.rst).

## Status

The block is **signed off**. `make signoff` passes: on a clean clone of
commit `50afce7` (run r08,
[runs/r08_clock_tree.rst](runs/r08_clock_tree.rst)) it rebuilt the block to
GDS, the sign-off command gave `SIGNOFF PASS hogfish_cmr: 29 passed` on the
routed layout in both modes, and every own check passed (`make signoff: every
check passed`, 1,751 s on eight threads). [signoff/pending](signoff/pending)
is empty. RTL is frozen (below).

Figures below come from run r08 (layout of `50afce7`; report excerpts in
[runs/signoff/](runs/signoff/), figures in [runs/signoff.csv](runs/signoff.csv))
unless the row says otherwise.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock at SS | 709 ps | setup slack +23.3 ps over all modes and corners, extracted | r08, sign-off |
| Hold | met at every corner | +7.2 ps worst over all modes and corners | r08, sign-off |
| Throughput | 1 packet a cycle | 1.000 packets a cycle | bench `workload` |
| Outline | 1.6:1, 63% starting utilization | 1.600, 62.36% | `make check-floorplan` |
| Placed cells | about 82,000 (estimate) | 59,750 at `LANES` = 10, the top of the range | r08, sign-off |
| Memories | 2 x `LANES` + 8 | 28 | r08 |
| SLVT share | at most 25% | 5.3% of the routed cells | `make check-vt` |
| Signal layers | M1 to M7 | M2 to M7; M8 and M9 power only | r08, sign-off routing check |
| Static IR drop | 2.4% at the virus power | 1.10% VDD, 1.42% VSS at 122.3 mW | r08, sign-off |
| IR at 1.25 x virus power, own map | 3% per rail | 1.37% VDD, 1.78% VSS | `make ir-map`, r08 |
| Virus vs workload cell power | at least 1.3 | 1.301 (57.45 mW against 44.15 mW over the traffic windows, TT) | `make power-ratio`, r08 |
| Coverage | 90% of lines and branches | 99.7% and 99.4%, no exclusion | r08, sign-off |
| Scan | 16 balanced chains | 16 chains of 581 and 582; the shift simulation passes 16 of 16 | `make check-scan` |
| Four-state start | no control output unknown after reset | none unknown | `make four-state` |
| Clock skew and insertion (limits of doc/plan.rst) | 30 ps skew, memories within 15 ps, 300 ps latest | 28.9 ps, +13.6 ps, 238.3 ps at SS | `make check-clock`, r08 |

`LANES` is 10 because every lane count falls short of the planned 82,000
placed cells and ten comes nearest; doc/plan.rst gives the derivation.
Memory power for sign-off is the specification's analysis figure (2.5 mW a
1R1W memory, 1.5 mW a single-port one): the configuration reads run-time
copies of the kit's memory views without their placeholder internal power
(`make views`). Figures that rest on the memories are estimates, because their
views are typical only.

### RTL freeze

The RTL was frozen with commit `afe0408`; it has not changed since commit
`2207bf6`. The freeze run is r07 (`make signoff` on commit `0c12169`, whose
RTL the freeze keeps); r08 has the same outline. The starting utilization of
63% and the 1.6:1 aspect give this outline (62.36% measured at the
floorplan):

| Outline | Width (um) | Height (um) | Area (um2) |
|---|---|---|---|
| Die | 203.904 | 127.440 | 25,985.5 |
| Core | 199.584 | 123.120 | 24,572.8 |

After freeze, an RTL change needs a reason from a report, a review or a
failing test, named in its commit.

### Closed

- Specification, review table (first and second review), integration notes,
  and a reference model with 42 tests; Murphi models of the configuration
  protocol and the counter lane (`make model`, outside CI).
- RTL of every unit. Testbench of 12 runs plus a meter lane bench and the
  `saturation` and `four_state` runs; mutants 26 of 30 (18 of 20 in control
  logic); coverage 99.7% of lines and 99.4% of branches. The two points left
  cannot be reached (tb/README.rst).
- Constraints for `func` and `shift`; floorplan, power grid, placement, scan
  stitching, clock tree, routing, a routed ECO stage and GDS at full size.
- The sign-off command passes every check on the routed layout (r07, r08).
- Own checks: shift simulation of every chain, four-state start, outline,
  threshold mix, clock skew and insertion at every register and memory clock
  pin, IR map at 1.25 times the virus power, virus against workload power,
  stage-log constraint check, route summary, equivalence of the routed netlist
  with the RTL.
- CI runs the flow at full size through detailed routing and the ECO, and the
  equivalence check, in about ten minutes on a clean clone.

### Open, and why

No check is open. Weaknesses, listed for the record:

- The virus/workload power ratio passes by 0.1% (1.301), measured at the
  typical corner without glitch power; a later layout can tip it.
- The twelve bench runs still fail in a four-state simulation on memory data
  after the first reset, because the memory-clear row counter has no reset and
  a four-state simulator cannot step an unknown count. Silicon clears every
  row from any start; after a second reset the data is known, and no control
  output is ever unknown (`make four-state`).
- The clock check's skew and insertion limits are the project's own (doc/plan.rst,
  Clock tree); skew over all sinks at SS is 28.9 ps against 30 ps.
- The SDC sets no clock-path slew limit, so the own clock-slew measurement
  that such a limit would call for is not made; sign-off's clock check holds
  clock-pin slew (35 ps).

## Use

Required tools: the installed `signoff` command (the project's sign-off),
Verilator, Python 3 with pytest, rumur (for `make model`), KLayout and
OpenROAD, and the team's synthesis, layout, simulation and equivalence tools
described in [tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make ci` | the test command: unit tests, sign-off's lock, design, bench, coverage, mutant and goal checks, synthesis and the flow at full size through detailed routing and the ECO stage, the early sign-off check on the placed DEF, the floorplan, stage-log and route checks, and the equivalence of the routed netlist with the RTL |
| `make signoff` | the flow to GDS, every own check, the whole sign-off command, then the IR map and the power ratio; fails at the end if any failed (`SIGNOFF_FLAGS=--record` writes runs/signoff.csv) |
| `make bench` | every testbench run in Verilator (`tb/run_bench.sh simulator` for the team's simulator) |
| `make model` | the Murphi models |
| `make synth`, `make floorplan`, `make place`, `make scan`, `make cts`, `make groute`, `make route`, `make eco`, `make finish` | the flow stages, into `build/` |
| `make timing`, `make check-scan`, `make check-clock` | extracted timing in both modes, the shift simulation through every chain, and the clock check |
| `make four-state`, `make equivalence`, `make check-vt`, `make check-logs`, `make check-route` | the own checks that `make signoff` runs |
| `make ir-map`, `make power-ratio` | the IR map at 1.25 times the virus power from the last sign-off run, and the virus/workload power ratio |
| `make early`, `make check-floorplan` | the early sign-off check and the floorplan check on the placed DEF |

`build/` is a link to a folder outside the checkout on the team's machines;
in a fresh clone it is an ordinary folder. Every result is rebuilt from the
committed files.
