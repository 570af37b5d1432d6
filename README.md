# ABALONE-DPD

ABALONE-DPD is a decomposed vector-rotation digital predistorter for one
transmit chain ahead of an envelope-tracking power amplifier, in ASAP7 at a
1.125 GHz sample clock. A real-time path takes one complex sample and its
tracker envelope per clk_core cycle and returns the predistorted sample 18
cycles later. An adaptation path captures 1,024 reference and feedback samples,
accumulates the correlation matrix of a 26-term basis at clk_half, solves for
new coefficients at clk_qtr and loads them as a region table. A 129-bit receive
bus crosses the block on clk_rx. The block is one flat level, `abalone_dpd`,
with nine SRAM macros and scan.

![Placed cells by unit, run 3](runs/r03_placed.png)

Placed cells coloured by unit (run 3): the real-time CORDIC (red) and datapath
(orange) fill the west, the region tables (purple) sit between them and the
capture macros, the correlation engine (blue) lies between the capture macros
and the banks on the east edge, and the solver (green) and `u_coef` sit in the
north-east.

The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, and the plan's review with its tests in
`doc/design_review.rst`.

## Targets and results

Figures come from the runs in `runs/`. Run 3 (`runs/r03_reference_placed.rst`)
is the CI sequence from a clean checkout of commit ddcc3c0, placed at LANES 1.
The function figures come from `signoff run --only lock,design,bench,mutants`
in that same run. Slack after placement rests on ideal clocks and estimated
wires, and the macros' views are typical only, so the timing figures are
estimates.

| target | specification | measured | source |
|---|---|---|---|
| period, clk_core, SS | 889 ps | setup WNS -9.8 ps after placement (8 endpoints), aim -45 ps | run 3, `scripts/clock_slack.tcl` |
| clk_half and clk_qtr, SS | 1,778 and 3,556 ps | -18.4 ps (2 endpoints) and +577.5 ps | run 3 |
| clk_rx, SS | 1,017.25 ps | +118.1 ps | run 3 |
| hold, SS and FF | 0 ps | SS all met; FF -6.2 ps clk_half, -7.0 ps clk_qtr (42 endpoints), for repair after the clock tree | run 3 |
| latency | at most 22 clk_core cycles | 18, equal for the envelope | signoff bench, figure latency_cycles |
| correlation throughput | corr_cycles_per_sample x mac_lanes / 2 at most 210 | 377 x 1 / 2 = 188.5 | signoff bench |
| cells | about 52,000 placed (estimate) | 129,258 synthesized, 132,105 placed, at LANES 1 | runs 1 and 3 |
| starting utilization | 53% | 53.0%; 53.8% of the free core after placement | run 3, `scripts/check_floorplan.tcl` |
| SLVT share | at most 35% of cells | 16.1% | run 3 |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 15 of 20 | signoff mutants |
| insertion delay, skew, crossing pairs | 350/420 ps, 80 ps, 40 ps aimed | not built yet | |
| static IR drop | 2% per rail | not analysed yet | |
| DRC, LVS, antenna | clean | not routed yet | |

## State

The block is not signed off: `signoff run` has been run only with
`--only lock,design,bench,mutants` and `--early` on the placed database. The
RTL, the bench, the model and the constraints of both modes exist at full
size, and the flow runs through placement with scan chains stitched. The clock
trees, routing, GDS and the whole `signoff run` in both modes come next, and
the RTL is not frozen. No whole run has been made yet, so `signoff/pending`
holds no rows; the open list below names what is known to be missing.

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only `SIGNOFF PASS` from `signoff run signoff/abalone_dpd.toml` is signed off.
It also needs OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with
read_slang, Verilator, Icarus Verilog and Python 3.

## Running

| command | what it does |
|---|---|
| `make ci` | the test command: model self-checks, four-state reset check, `signoff run --only lock,design,bench,mutants`, the flow through placement, the floorplan check and `signoff run --early` on the placed database |
| `make cases` | rebuilds `tests/cases/` from the model |
| `make bench` | signoff's design and bench checks only |
| `make synth`, `make floorplan`, `make place` | flow stages; each reruns only when its inputs' content changes |
| `make check_floorplan` | holds the placed design to the floorplan and scan targets |

`build/` holds every result and may be a link to a cache folder.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | the RTL, one module per file |
| `sim/` | simulation models of the three SRAM macros |
| `tb/` | the top-level testbench, its AXI4-Lite checker and the four-state reset check |
| `model/` | the bit-true reference model and the case generator |
| `tests/cases/` | inputs and expected values written by the model |
| `constraints/` | one SDC for each mode, `func` and `shift` |
| `flow/` | the ORFS configuration and the Tcl flow library |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration and the locked limits |
| `runs/` | the table of runs and the records of the runs that decided something |

## Open items

- Size. The block has 2.5 times the plan's 52,000 cells. The real-time
  datapath alone is about 49,000 cells for its 36 multipliers, and the term
  builder and the solver about 12,000 each. LANES is 1, the count nearest the
  estimate; the RTL has not yet been reworked for area.
- Placement regions. With regions for the real-time column and the tables,
  global placement did not converge (run 2a), so they are off
  (`FLOW_REGIONS = 0`) and the floorplan check does not hold the members to
  their boxes.
- The correlation budget is measured at LANES 1 only: the bench cannot set
  the parameter, so LANES 2 and 3 rest on the engine's own unit test.
- The bench's runs take 25 to 40 s together, depending on the machine's load,
  against an aim of 40 s.
- Hold at FF after placement misses by up to 7 ps on 42 endpoints, and setup
  at SS by up to 18.4 ps on 10; both wait for the clock tree and its repair.
- The scan-shift flush of the chains, the divider-phase simulation on the
  netlist, the clock-tree report and the slack table between the three related
  clocks are not written yet.
- Gate-level simulation, coverage, equivalence and crossings have not been
  run.
- CI runs the flow through detailed placement, which takes longer than the
  20 minutes aimed at.
