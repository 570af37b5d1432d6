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

![Final layout of run 21, cells coloured by unit](runs/r21_final.png)

The final layout of run 21, the release run, 279 by 141 um. The real-time
CORDIC (red) and datapath (orange) fill the west, and the region tables
(purple) sit between them and the capture macros. The correlation engine
(blue) lies between the capture macros and the banks on the east edge, and
the solver (green) and `u_coef` sit in the north-east.

The specification, the interface (ports and registers), the design review, the
verification document, the open items, the integration note and the
deliverable results (worst slack between the clocks, divider phases) are in
`doc/`. The runs and their records are in `runs/`.

## Targets and results

Run 21 is the release run: one `make signoff` from a clean checkout of commit
d4ff79a with an empty `build/`, then `make handoff` on its database. Sign-off
times one corner a session, on parasitics extracted from the final layout.
The macros' views are typical only.

| target | specification | measured | run |
|---|---|---|---|
| sign-off | `SIGNOFF PASS` | `SIGNOFF PASS` at `abalone_dpd` under the SDCs of d4ff79a, whose macro hold checks carried no derate. With the derate (e2cdb05), sign-off's slack check fails hold at FF on the release's routed database: not signed off | run 21, signoff; run 22a, signoff slack |
| period, clk_core | 889 ps at SS | setup +40.8 ps in func at SS, +189.0 at TT, +233.9 at FF, and +783.4, +789.4 and +791.9 in shift: met | run 21, signoff slack |
| hold, both modes | 0 ps at SS and FF | -0.3 ps at FF in func and in shift at u_bank1/u_macro/wen_in, with the macros' 10% hold derate: missed. Without it, +32.2, +16.2 and +4.7 ps at SS, TT and FF in func, and +21.2, +16.2 and +4.7 in shift | run 22a, signoff slack; run 21, signoff slack |
| electrical limits | Liberty's slew and capacitance | 0 pins over their slew or capacitance limit in either mode at SS, TT and FF, the worst slew 318.4 ps at SS against 320: met | run 21, signoff electrical |
| insertion delay | 350 ps for clk_core and clk_rx, 420 ps for clk_half and clk_qtr, at SS and FF | maximum 338.3, 362.6, 364.1 and 224.0 ps at SS in func (clk_core, clk_half, clk_qtr, clk_rx), 228.6, 232.1, 237.9 and 159.4 at FF: met | run 21, clock report |
| skew within a clock | 80 ps | 48.6, 59.8, 52.5 and 8.9 ps at SS, 43.3, 36.9, 40.9 and 8.4 at FF, the same in shift: met | run 21, clock report |
| crossing pairs | 80 ps, aim 40 | at SS in func, core to half 44.5 ps, half to core 33.1, core to qtr 19.6, qtr to core 56.3 (61.3 at worst in shift), at FF at most 42.1: met. 50 core to half and 176 qtr to core pairs stand over the 40 ps aim at SS in func | run 21, clock report |
| clock-pin slew | 60 ps at TT | 37.3 ps at the worst pin (u_table/shadow_b[4]): met | run 21, signoff clocks |
| gate-level simulation | | both netlists pass every test from all four initial states (16 of 16) | run 21, signoff gatesim |
| scan flush, divider phases | | the scan flush passes on all eight chains of the final netlist and fails, as it must, with a link cut. The divider phases pass on the RTL and the final netlist over 64 starts, with every release on a clk_qtr rising edge 14 clk_core edges after rst_n, after reset and after shift (ABALONE-DPD deliverable results), and their self-tests fail as they must | run 21, make gatesim |
| worst slack between clk_core, clk_half, clk_qtr | met | every direction met at SS and FF. The least are qtr to core hold at FF, +22.2 ps at u_table/table_b[189], and core to half setup at SS, +70.0 ps (ABALONE-DPD deliverable results) | run 21, slack table |
| latency | at most 22 clk_core cycles | 18, equal for the envelope | run 21, signoff bench |
| correlation throughput | corr_cycles_per_sample x mac_lanes / 2 at most 210 | 377 x 1 / 2 = 188.5 | run 21, signoff bench |
| cells | about 52,000 placed (estimate). The limit is 104,000, and synthesis may hold 1.5 times that | 133,866 synthesized (signoff size passes), 140,080 placed after routing | run 21, signoff |
| starting utilization | 53% | 53.9% as the flow counts it (50.2% of the core free of macros and halos), 55.9% placed | run 21, design statistics |
| SLVT share | at most 35% of cells | 25.9% after routing (36,217 of 140,080) | run 21, design statistics |
| die | 38,600 to 39,400 um2 (goal) | 279.157 x 140.579 um, 39,244 um2: met | run 21, signoff goals |
| power | | 99.0 mW at SS on the workload, 49.1 mW of it the macros' | run 21, signoff power |
| IR drop | 2% a rail | 1.62% on VDD (10.2 mV), 1.49% on VSS (9.41 mV), worst at u_bank1: met | run 21, signoff ir |
| coverage | 90% of lines and branches | 99.3% and 98.8% | run 21, signoff coverage |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 16 of 20 | run 21, signoff mutants |
| routing | no overflow, no DRC violation | global route overflow 0, and 0 violations from the detailed router after passes 0 to 7 and from the ECO's router. Sign-off's routing check finds 0 violations, shorts and opens: met | run 21, signoff routing |
| DRC, LVS | clean | drc passes on its 258 rules in the 84 of 420 windows that the deck ran on, and LVS passes | run 21, signoff |
| antenna | | not judged, since the kit has no antenna rules (signoff antenna N/A) | run 21 |
| detailed-routing memory | under 36 GB (aim) | 43.1 GB at 12 threads by the router's count (44.1 GB resident): missed | run 21 |

Worst slack between the clocks in functional mode, in ps, from `make
slack-table` on run 21's final database (ABALONE-DPD deliverable results):

| direction | SS setup | SS hold | FF setup | FF hold |
|---|---|---|---|---|
| clk_core to clk_half | +70.0 | +141.6 | +448.7 | +60.1 |
| clk_half to clk_core | +305.9 | +145.2 | +547.6 | +60.9 |
| clk_core to clk_qtr | +511.8 | +146.6 | +692.1 | +62.4 |
| clk_qtr to clk_core | +324.3 | +65.5 | +591.1 | +22.2 |
| clk_half to clk_qtr | +1,016.7 | +134.0 | +1,252.1 | +58.5 |
| clk_qtr to clk_half | +819.8 | +179.6 | +1,232.6 | +68.9 |

Divider phases, from `make gatesim` on the RTL and on run 21's final
netlist over 64 power-up states each: in all 448 releases on each, the
domains leave reset on the clk_core rising edge 14 edges after rst_n rises,
which is a clk_qtr rising edge, after reset and after scan shift. From there
clk_half rises on every second clk_core rising edge and clk_qtr on every
fourth.

## State

The block is not signed off. The specification gives the macros' timing a
10% derate, since their views are typical only, and until e2cdb05 the SDCs
left it off the macros' hold checks. With it, each macro hold requirement is
55 ps instead of the kit's 50, and sign-off's slack check on the release's
routed database (run 22a) fails hold at FF by 0.3 ps in both modes, at
u_bank1/u_macro/wen_in. `signoff/pending` holds the two rows. Run 22, the
flow of e2cdb05 from a clean checkout, repairs hold against the derate from
the tree stage on. Its detailed router left 0 violations, but its ECO stage
failed: the cut-down route of its eleven edits left 20 violations, so the
run has no final stage and no sign-off (the record of run 22).

Release 1.0, run 21, ended `SIGNOFF PASS` at `abalone_dpd` under the SDCs
of d4ff79a, and every script of `make signoff` passed beside it. It took 3 h
57 min at 8 flow threads, 12 for the detailed router and 8 sign-off jobs.
The other figures above are its own, and come from d4ff79a's RTL and flow.

Since run 14, the clock rework of runs 15 to 17 met insertion, skew and the
crossing pairs after routing (run 20), the trunk rule of 284b9f6 let the
detailed router converge (0 violations after passes 0 to 7), setup at SS rose
from +10.1 to +40.8 ps, and the ECO's slew split (bb442b5) and its held wires
with their real ends (9ebde95, the record of run 20c) cleared electrical, drc
and routing. The record of run 21 gives the release run, and the ABALONE-DPD
open items the state in full.

Open items, each with the place of its detail:

- Detailed routing needs 43.1 GB at 12 threads by the router's count,
  against the 36 GB aimed at (open items, Detailed routing).
- 50 core to half and 176 qtr to core crossing pairs stand over the 40 ps aim
  at SS, inside the 80 ps target (open items, Clock trees).
- Hold at FF misses by 0.3 ps on the release's layout with the macros' hold
  derate. Run 22, which repairs against it, failed in its ECO stage on 20
  violations left by the cut-down route (the record of run 22).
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

## Release 1.0

Release 1.0 predates the macros' hold derate, and misses hold at FF by 0.3
ps with it (run 22a). It is commit d4ff79a, built by run 21: `make signoff`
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
8 flow threads and 8 signoff jobs, and one of d4ff79a in 11.0 minutes beside
runs 20c and 21, at low priority with an empty HOME. How CI is arranged and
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
