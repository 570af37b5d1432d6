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

![Final layout of run 14, cells coloured by unit](runs/r14_final.png)

The final layout of run 14, 278 by 140 um. The real-time CORDIC (red) and
datapath (orange) fill the west, and the region tables (purple) sit between
them and the capture macros. The correlation engine (blue) lies between the
capture macros and the banks on the east edge, and the solver (green) and
`u_coef` sit in the north-east.

The specification, the interface (ports and registers), the design review, the
verification document, the open items and the integration note are in `doc/`.
The runs and their records are in `runs/`.

## Targets and results

Run 14 is the latest whole build: the RTL of commit 22ada66 through the stages
of commit 110e2f6, with a whole `signoff run` in both modes and our own
scripts. Run 14e is the ECO stage's cell step of commit 6ef8586 on run 14's
routed database, judged by `signoff run --only slack,routing`. Sign-off times
one corner a session, on parasitics extracted from the final layout. The
macros' views are typical only.

| target | specification | measured | run |
|---|---|---|---|
| period, clk_core | 889 ps at SS | setup +10.1 ps in func at SS, +181.1 at TT, +214.1 at FF, and +789.5, +793.6 and +795.7 in shift: met | run 14, signoff slack |
| hold, both modes | 0 ps at SS and FF | +15.7, +5.2 and +0.2 ps at SS, TT and FF in func, and +9.2, +5.2 and +0.2 in shift: met, with a delay cell on the scan link to thresholds[79]'s SI, which missed by 0.9 ps at FF in run 14 | run 14e, signoff slack |
| insertion delay | 350 ps for clk_core and clk_rx, 420 ps for clk_half and clk_qtr, at SS | maximum 382.5, 457.9, 513.6 and 220.1 ps (clk_core, clk_half, clk_qtr, clk_rx), mean 293.0, 390.5, 424.9 and 217.0: missed but for clk_rx. At FF all met (242.8, 294.6, 331.9, 151.4) | run 14, clock report, func |
| skew within a clock | 80 ps | 111.6, 84.5, 107.3 and 6.4 ps at SS: missed but for clk_rx. 70.5, 63.1, 76.7 and 5.6 at FF | run 14, clock report |
| crossing pairs | 80 ps, aim 40 | at SS in func, core to half 75.5 ps, half to core 108.3, core to qtr 99.1, qtr to core 149.6 (1,897 of 1,898 over 80): missed. At FF the first three meet 80 ps (55.1, 62.0, 57.1) and qtr to core reaches 88.3 (758 over 80) | run 14, clock report |
| clock-pin slew | 60 ps at TT | 40.6 ps at the worst pin (u_capture/fb0_wdata[11]): met | run 14, signoff clocks |
| gate-level simulation | | both netlists pass every test from all four initial states (16 of 16) | run 14, signoff gatesim |
| worst slack between clk_core, clk_half, clk_qtr | met | every direction met at SS and FF. The least are core to half setup at SS, +45.0 ps at u_cap_fb1's wd_in[37], and qtr to core hold at FF, +56.3 ps | run 14, slack table |
| latency | at most 22 clk_core cycles | 18, equal for the envelope | signoff bench |
| correlation throughput | corr_cycles_per_sample x mac_lanes / 2 at most 210 | 377 x 1 / 2 = 188.5 | signoff bench |
| cells | about 52,000 placed (estimate). The limit is 104,000, and synthesis may hold 1.5 times that | 130,572 synthesized (signoff size passes), 143,839 placed after routing | run 14 |
| starting utilization | 53% | 53.2% | run 14, design statistics |
| SLVT share | at most 35% of cells | 19.1% after routing (27,446 of 143,839) | run 14, design statistics |
| die | | 278.272 x 140.136 um, 38,996 um2 | run 14, signoff |
| power | | 98.5 mW at SS on the workload, 49.1 mW of it the macros' | run 14, signoff power |
| IR drop | 2% a rail | 1.42% on VSS (8.96 mV), 1.57% on VDD (9.88 mV), worst at u_bank1: met | run 14, signoff ir |
| coverage | 90% of lines and branches | 99.3% and 98.8% | run 14, signoff coverage |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 16 of 20 | run 14, signoff mutants |
| routing | no overflow, no DRC violation | global route overflow 0, and 0 violations from the detailed router and from sign-off's routing check | run 14 |
| DRC, LVS | clean | signoff drc passes (84 of 420 windows), signoff lvs passes | run 14 |
| antenna | | not judged, since the kit has no antenna rules (signoff antenna N/A) | run 14 |

## State

The block is not signed off. The figures above come from run 14 (commit
110e2f6) and run 14e (commit 6ef8586). The drop at the banks and clock-pin
slew have been met since run 12a, setup in func at SS and the divider clear
at power-up since run 14, and hold at FF since run 14e, through the ECO. On
run 14e's database only slack and routing were run. Our own clock report misses
insertion, skew and the crossing pairs at SS in run 14, and its four rows stand
in `signoff/pending`.

Runs 15 to 17 build the clock rework and the prefix adders, and run 17 meets
every row of the clock report after the tree, with estimated wires. Run 18,
the closing build from a clean clone of 83a8f99, reproduced run 17 to global
route, and its detailed route was stopped with about 1,100 violations left,
1,096 of them Rect Only on the clock trunks' double-width wires, which M4 and
M5 do not allow (the record of run 18). Since 284b9f6 the trunk rule doubles
only the spacing. Run 19 routed run 18's tree with it, and its first two
detailed passes left 32,760 and 4,727 violations (run 18: 39,851 and 8,146)
before it was stopped in the third. None of these builds has been signed off, and the next closing build
from a clean clone decides routing, the clock report and sign-off. The whole state, with the RTL's changes since
RTL freeze, is in the ABALONE-DPD open items (State).

Open items, each with the place of its detail:

- Insertion, skew and the crossing pairs missed at SS in run 14. The divided
  trees by script are still to be judged after routing (open items, Clock
  trees, and the record of run 15).
- Hold at FF is met by +0.2 ps only through the ECO's cell step (the record of
  run 14e).
- Setup in func at SS has +10.1 ps, at the ECO's 10 ps aim, and the vt step's
  tree-buffer swaps have not acted in a run of the flow (open items, Setup
  margin).
- The block has 2.5 times the plan's cell count (open items, Size).
- Detailed routing needs up to 44 GB of the machine's 47 GB, 42.9 GB in run
  18 and 44.2 GB in run 19, against the 36 aimed at (open items, Detailed
  routing).
- The AXI4-Lite master's launch edge was corrected in the interface to the
  clk_half edge that the 890 ps budgets assume (design review, R26).
- The ECO's cell step routes in a cut-down copy of the block, and its sizing
  has run on a scratch copy only (the record of run 14e).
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
| `make signoff` | every result from the RTL to GDS, then the whole `signoff run` and our own checks, each of which runs even when one before it fails |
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
step's time. A clean clone of 3e8ebae passed in 15.3 minutes at the
Makefile's 8 flow threads and 8 signoff jobs. How CI is arranged and what it
takes are in the record of CI time.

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
