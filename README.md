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

![Final layout of run 22b, cells coloured by unit](runs/r22b_final.png)

The final layout of run 22b, the release run of release 1.1, 279 by 141 um. The real-time
CORDIC (red) and datapath (orange) fill the west, and the region tables
(purple) sit between them and the capture macros. The correlation engine
(blue) lies between the capture macros and the banks on the east edge, and
the solver (green) and `u_coef` sit in the north-east.

The specification, the interface (ports and registers), the design review, the
verification document, the open items, the integration note and the
deliverable results (worst slack between the clocks, divider phases) are in
`doc/`. The runs and their records are in `runs/`.

## Targets and results

Run 22b is the release run of release 1.1. Its stages up to detailed routing
are run 22's, one `make signoff` from a clean checkout of e2cdb05 with an
empty `build/`, and its ECO and final stages, sign-off and `make handoff` ran
at b3b9b7f (sign-off at 7842aac, which empties `signoff/pending`). Sign-off
times one corner a session, on parasitics extracted from the final layout.
The macros' views are typical only, and their timing carries a 10% derate,
hold checks included.

| target | specification | measured | run |
|---|---|---|---|
| sign-off | `SIGNOFF PASS` | `SIGNOFF PASS` at `abalone_dpd`, 28 checks passed, `signoff/pending` empty | run 22b, signoff |
| period, clk_core | 889 ps at SS | setup +27.7 ps in func at SS, +233.0 at TT, +267.4 at FF, and +3,979.5, +4,516.5 and +4,767.3 in shift: met | run 22b, signoff slack |
| hold, both modes | 0 ps at SS and FF | +31.6, +17.8 and +5.8 ps at SS, TT and FF in func, the same in shift, with the macros' 10% hold derate. The least is `u_bank2/u_macro/wdata_in[62]` at FF in both modes: met | run 22b, signoff slack |
| electrical limits | Liberty's slew and capacitance | 0 pins over their slew or capacitance limit in either mode at SS, TT and FF, the worst slew 302.2 ps at SS against 320: met | run 22b, signoff electrical |
| insertion delay | 350 ps for clk_core and clk_rx, 420 ps for clk_half and clk_qtr, at SS and FF | maximum 328.0, 363.0, 367.3 and 217.0 ps at SS in func (clk_core, clk_half, clk_qtr, clk_rx), 219.2, 232.4, 241.5 and 154.0 at FF: met | run 22b, clock report |
| skew within a clock | 80 ps | 39.9, 61.0, 56.0 and 7.9 ps at SS, 35.0, 36.5, 44.4 and 7.7 at FF, the same in shift: met | run 22b, clock report |
| crossing pairs | 80 ps, aim 40 | at SS in func, core to half 43.2 ps, half to core 37.2, core to qtr 20.3, qtr to core 57.9 (63.0 at worst in shift), at FF at most 39.6 in func and 42.4 in shift: met. 42 core to half and 261 qtr to core pairs stand over the 40 ps aim at SS in func | run 22b, clock report |
| clock-pin slew | 60 ps at TT | 34.5 ps at the worst pin (u_table/shadow_b[187]): met | run 22b, signoff clocks |
| gate-level simulation | | both netlists pass every test from all four initial states (16 of 16) | run 22b, signoff gatesim |
| scan flush, divider phases | | the scan flush passes on all eight chains of the final netlist and fails, as it must, with a link cut. The divider phases pass on the RTL and the final netlist over 64 starts, with every release on a clk_qtr rising edge 14 clk_core edges after rst_n, after reset and after shift (ABALONE-DPD deliverable results), and their self-tests fail as they must | run 22b, make gatesim |
| worst slack between clk_core, clk_half, clk_qtr | met | every direction met at SS and FF. The least are qtr to core hold at FF, +24.1 ps at u_table/table_b[206], and core to half setup at SS, +77.1 ps (ABALONE-DPD deliverable results) | run 22b, slack table |
| latency | at most 22 clk_core cycles | 18, equal for the envelope | run 22b, signoff bench |
| correlation throughput | corr_cycles_per_sample x mac_lanes / 2 at most 210 | 377 x 1 / 2 = 188.5 | run 22b, signoff bench |
| cells | about 52,000 placed (estimate). The limit is 104,000, and synthesis may hold 1.5 times that | 133,866 synthesized (signoff size passes), 140,041 placed after routing | run 22b, signoff; design statistics |
| starting utilization | 53% | 53.9% as the flow counts it (50.2% of the core free of macros and halos), 55.9% placed | run 22b, design statistics |
| SLVT share | at most 35% of cells | 25.9% after routing (36,215 of 140,041) | run 22b, design statistics |
| die | 38,600 to 39,400 um2 (goal) | 279.157 x 140.579 um, 39,244 um2: met | run 22b, signoff goals |
| power | | 99.1 mW at SS on the workload | run 22b, signoff power |
| IR drop | 2% a rail | 1.62% on VDD (10.2 mV), 1.49% on VSS (9.41 mV), worst at u_bank1: met | run 22b, signoff ir |
| coverage | 90% of lines and branches | 99.3% and 98.8% | run 22b, signoff coverage |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 16 of 20 | run 22b, signoff mutants |
| routing | no overflow, no DRC violation | global route overflow 0, and 0 violations from the detailed router after passes 0 to 7 and from the ECO's router. Sign-off's routing check finds 0 violations, shorts and opens: met | run 22 (routing), run 22b, signoff routing |
| DRC, LVS | clean | drc passes on its 258 rules in the 84 of 420 windows that the deck ran on, and LVS passes | run 22b, signoff |
| antenna | | not judged, since the kit has no antenna rules (signoff antenna N/A) | run 22b |
| detailed-routing memory | under 36 GB (aim) | 43.3 GB at 12 threads by the router's count: missed | run 22 |

Worst slack between the clocks in functional mode, in ps, from `make
slack-table` on run 22b's final database (ABALONE-DPD deliverable results):

| direction | SS setup | SS hold | FF setup | FF hold |
|---|---|---|---|---|
| clk_core to clk_half | +77.1 | +145.4 | +450.4 | +62.8 |
| clk_half to clk_core | +293.8 | +141.7 | +538.2 | +58.7 |
| clk_core to clk_qtr | +508.6 | +149.0 | +690.7 | +62.7 |
| clk_qtr to clk_core | +388.6 | +66.9 | +623.2 | +24.1 |
| clk_half to clk_qtr | +1,015.1 | +134.0 | +1,245.2 | +59.2 |
| clk_qtr to clk_half | +771.1 | +176.8 | +1,213.8 | +72.4 |

Divider phases, from `make gatesim` on the RTL and on run 22b's final
netlist over 64 power-up states each: in all 448 releases on each, the
domains leave reset on the clk_core rising edge 14 edges after rst_n rises,
which is a clk_qtr rising edge, after reset and after scan shift. From there
clk_half rises on every second clk_core rising edge and clk_qtr on every
fourth.

## State

The block is signed off. Run 22b ended `SIGNOFF PASS` at `abalone_dpd` with
the macros' 10% hold derate in both SDCs (e2cdb05), and every script of `make
signoff` passed beside it. A first sign-off run, which failed only the two
stale rows of `signoff/pending`, was stopped, so `make signoff` itself
reported that step failed (the record of run 22b). Without that derate, release 1.0 (run 21) met hold
at FF by +4.7 ps; with it, its layout missed by 0.3 ps at
`u_bank1/u_macro/wen_in` (run 22a). Run 22 repaired hold against the derate
from the tree stage on, but its ECO stage failed in the cut-down route of its
eleven edits. The router does not keep its wires off a pin with no net, which
every held net's pin is in the cut-down copy, and one ECO net crossed a scan
flop's SE pin on M2. Since b3b9b7f those pins are drawn as blockages there,
and run 22b's ECO routed the same edits with 0 violations (the record of run
22b).

Since run 14, the clock rework of runs 15 to 17 met insertion, skew and the
crossing pairs after routing (run 20), the trunk rule of 284b9f6 let the
detailed router converge (0 violations after passes 0 to 7), and the ECO's
slew split (bb442b5) and its held wires with their real ends (9ebde95, the
record of run 20c) cleared electrical, drc and routing. The ABALONE-DPD open
items give the state in full.

Open items, each with the place of its detail:

- Detailed routing needs 43.3 GB at 12 threads by the router's count,
  against the 36 GB aimed at (open items, Detailed routing).
- 42 core to half and 261 qtr to core crossing pairs stand over the 40 ps aim
  at SS, inside the 80 ps target (open items, Clock trees).
- Hold at FF has 5.8 ps of margin, at a correlation bank's write data, and
  rests on the macros' typical-only views with their 10% derate (open items,
  Hold at FF).
- The ECO's later route attempts, which release the nets at the markers or
  at the edited cells, have not converged in any trial; they were tried only
  without the pin blockages (the record of run 22b).
- The flow's hold repair loads both corners in one session, which may add
  buffers for misses that sign-off does not see (open items, Hold at FF).
- The ECO's slew step stops with EST-0104 when setup sizing has resized
  cells in the same session, seen only in a trial with the setup trigger
  raised (open items, Hold at FF).
- The ECO's split buffers go into the nearest run of fill, which can stand
  away from their loads' centre where the region is full. The distance was
  not measured (the record of runs 20 and 20b).
- The block has 2.7 times the plan's cell count (open items, Size).
- The correlation budget is measured at LANES 1 only (open items, Correlation
  budget).
- Signoff's mutants keep the divider's remainder bit 48, which no input
  reaches (ABALONE-DPD verification, Divider numerator range).
- Placement regions are off, since global placement did not converge with
  them (open items, Placement regions).
- The functional Liberty models have no arcs at the ports timed against
  clk_half and clk_qtr (the AXI4-Lite slave, s_axi_aresetn, scan chains 3 to
  6), which are generated inside the block, and carry no derate (the record
  of the hand-off views).
- Shift mode holds the scan flops' SE pins at 1, and the final stage draws
  lost wire ends into the GDS (open items, Shift-mode clocks and GDS stream).
- The drc deck ran on 84 of the die's 420 windows, as sign-off draws them,
  and the macros are black boxes taken as their LEF pins in drc and LVS.

## Release 1.1

Release 1.1 is signed off with the macros' hold derate. It is built by run
22b: the stages to detailed routing of run 22, `make signoff` from a clean
checkout of e2cdb05 with an empty `build/`, taken on from the ECO stage at
b3b9b7f, whose stage inputs equal e2cdb05's up to routing by their stamps.
Sign-off ran at 7842aac, which only empties `signoff/pending`. Its verdict is
`SIGNOFF PASS` at `abalone_dpd`, with setup +27.7 ps at SS and hold +5.8 ps
at FF in func and in shift, 0 DRC and routing violations, IR drop 1.62% and
the die at 39,244 um2 (the table above). The two deliverable results, the
worst-slack table and the divider phases, are run 22b's, above and in the
ABALONE-DPD deliverable results.

`make handoff` wrote these files into `build/handoff/` in 32 minutes beside
the sign-off run, and `make handoff-check` loaded each in the tool that reads
it and passed all 15 of its steps. The manifest names commit b3b9b7f and run
`base-a4dde4f257ce`.

| file | bytes | view |
|---|---|---|
| `abalone_dpd.gds` | 189,200,212 | layout |
| `abalone_dpd.lef` | 80,117 | abstract, pins on M4 to M6 at the edges, supplies on M8 and M9 |
| `abalone_dpd.def` | 159,885,304 | routed design |
| `abalone_dpd.odb` | 246,445,888 | routed database |
| `abalone_dpd.v` | 25,255,947 | final netlist |
| `abalone_dpd_SS.spef`, `_TT`, `_FF` | 214,674,816 each | parasitics, one extraction |
| `abalone_dpd_func_SS.lib`, `_TT`, `_FF` | 323,852, 323,051 and 323,146 | timing models, func |
| `abalone_dpd_shift_SS.lib`, `_TT`, `_FF` | 396,334, 395,784 and 395,519 | timing models, shift |
| `abalone_dpd.func.sdc`, `abalone_dpd.shift.sdc` | 217,296 and 1,075,418 | constraints as the top sees them |
| `MANIFEST` | 2,016 | commit, run, size and sha256 of each file |

## Release 1.0

Release 1.0 predates the macros' hold derate, and misses hold at FF by 0.3
ps with it (run 22a), so release 1.1 replaces it. It is commit d4ff79a, built by run 21: `make signoff`
from a clean checkout with an empty `build/`, then `make handoff` and `make
handoff-check` on its database. Its verdict is `SIGNOFF PASS` at `abalone_dpd`, with setup
+40.8 ps at SS and hold +4.7 ps at FF in func, 0 DRC and routing violations,
IR drop 1.62% and the die at 39,244 um2 (the table above). The two
deliverable results, the worst-slack table and the divider phases, are run
21's, above and in the ABALONE-DPD deliverable results.

`make handoff` wrote these files into `build/handoff/` in 22 minutes, and
`make handoff-check` loaded each in the tool that reads it and passed all 15
of its steps. The manifest names commit d4ff79a and run
`base-71e6f51f37a8`.

| file | bytes | view |
|---|---|---|
| `abalone_dpd.gds` | 189,694,192 | layout |
| `abalone_dpd.lef` | 80,117 | abstract, pins on M4 to M6 at the edges, supplies on M8 and M9 |
| `abalone_dpd.def` | 160,237,280 | routed design |
| `abalone_dpd.odb` | 246,775,294 | routed database |
| `abalone_dpd.v` | 25,258,627 | final netlist |
| `abalone_dpd_SS.spef`, `_TT`, `_FF` | 215,588,460 each | parasitics, one extraction |
| `abalone_dpd_func_SS.lib`, `_TT`, `_FF` | 323,766, 323,099 and 323,186 | timing models, func |
| `abalone_dpd_shift_SS.lib`, `_TT`, `_FF` | 396,338, 395,789 and 395,519 | timing models, shift |
| `abalone_dpd.func.sdc`, `abalone_dpd.shift.sdc` | 216,696 and 1,074,566 | constraints as the top sees them |
| `MANIFEST` | 2,016 | commit, run, size and sha256 of each file |

## Tools

The project needs the installed `signoff` command, which is its sign-off: only
`SIGNOFF PASS` from `signoff run signoff/abalone_dpd.toml` is signed off. It
also needs OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with
read_slang, SymbiYosys with z3, KLayout, Verilator, Icarus Verilog and
Python 3.

## Running

| command | what it does |
|---|---|
| `make ci` | the test command: model self-checks, four-state reset check, the divider range proof, coverage and `signoff run --only lock,design,bench,mutants`, beside the flow through global placement in its own variant (`ci`), then the floorplan check and `signoff run --early` on the globally placed database |
| `make signoff` | every result from the RTL to GDS, then the whole `signoff run` in the background (its output in `build/signoff-run.log`) beside our own checks, each of which runs even when one before it fails |
| `make synth` ... `make final` | flow stages (`synth`, `floorplan`, `place`, `cts`, `pads`, `grt`, `route`, `eco`, `final`). Each reruns only when its inputs' content changes |
| `make handoff`, `make handoff-check` | the hand-off views in `build/handoff/` (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC, the routed database and DEF, with a manifest), then a load of each in the tool that reads it. The integration note (`doc/integration.rst`) says how the top uses them |
| `make bench`, `make coverage`, `make mutants` | the bench, its line and branch coverage, and signoff's mutants |
| `make divider-proof` | the bound on the solver's divider numerators and the proof that the divider's remainder bit 48 never matters |
| `make gatesim` | scan flush and divider phases on the final netlist, divider phases on the RTL |
| `make check_floorplan` | holds the placed design to the floorplan and scan targets |
| `make place_gp`, `make check_floorplan_gp`, `make early_gp` | global placement alone with the supply hookup, then the floorplan check and `signoff run --early` on its database. CI runs them in the variant `ci` with `CI_FLOW_ARGS`, whose global placement is neither timing- nor routability-driven |
| `make cases` | rebuilds `tests/cases/` from the model |

`build/` holds every result and may be a link to a cache folder. The flow runs
at 8 threads and the detailed router at 12 (`ROUTE_THREADS`). A run is
repeatable only at the same counts. The detailed router needs up to 44 GB, so
nothing else of size should run beside it.

CI (`.ci/run`, which runs `make ci`) starts the function checks in the
background and runs the flow beside them, in its own variant, so that its
database never stands in for the full flow's. `build/ci/times.log` gets each
step's time. A clean clone of 3e8ebae passed in 15.3 minutes at the Makefile's
8 flow threads and 8 signoff jobs, one of d4ff79a in 11.0 minutes beside
runs 20c and 21, and one of 7842aac in 20.2 minutes beside run 22b's
sign-off, the last two at low priority with an empty HOME. How CI is arranged and
what it takes are in the record of CI time.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | the RTL, one module per file |
| `sim/` | simulation models of the three SRAM macros |
| `tb/` | the top-level testbench, its AXI4-Lite checker and the four-state reset check |
| `model/` | the bit-true reference model and the case generator |
| `tests/cases/` | inputs and expected values written by the model, and the divider-phase simulation's seeds, written by hand |
| `constraints/` | one SDC for each mode, `func` and `shift` |
| `flow/` | the ORFS configuration and the Tcl flow library |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration, the locked limits and the pending misses |
| `doc/` | the specification, interface, design review, verification, open items and integration note |
| `runs/` | the table of runs and the records of the runs that decided something |
