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

The ABALONE-DPD specification, the interface (ports and registers), the
design review with its tests and the verification document with its figures
are in `doc/`.

## Targets and results

Figures come from the runs in `runs/`, each with its record there. Run 3
is the CI sequence from a clean checkout of commit ddcc3c0, placed at LANES 1.
Run 6 builds the clock trees on it and routes it with the stages of commit
fada3de (ECO stage empty), and is the first with a whole `signoff run` in
both modes. Sign-off times one corner a session, on parasitics extracted from
the final layout; the macros' views are typical only.

| target | specification | measured | source |
|---|---|---|---|
| period, clk_core, SS | 889 ps | setup -44.1 ps in func, u_datapath supply_product to supply_term_re (10 paths listed under 0); -20.1 ps on 9 endpoints after the SLVT-swap ECO, which sign-off has not read | run 6, signoff slack; ECO: run 6, `flow/eco_vt.tcl` |
| hold, SS and FF, both modes | 0 ps | func met at SS, TT and FF (+23.6, +2.0 ps at SS and FF); shift misses by 4.0 ps at SS on rx_out, met at TT and FF | run 6, signoff slack |
| insertion delay, SS | 350 ps clk_core and clk_rx, 420 ps clk_half and clk_qtr | maximum 417.1, 571.4, 518.2 and 221.6 ps (clk_core, clk_half, clk_qtr, clk_rx), mean 297.1, 388.6, 431.0 and 218.7 | run 6, `scripts/clock_report.tcl`, func |
| skew within a clock | 80 ps | 143.5, 198.9, 102.2 and 6.0 ps at SS | run 6, clock report |
| crossing pairs | within 80 ps, aim 40 | core to half 56.6 ps, half to core 89.2, core to qtr 99.7, qtr to core 160.7 (1,897 of 1,898 pairs over 80) at SS in func | run 6, clock report |
| latency | at most 22 clk_core cycles | 18, equal for the envelope | signoff bench |
| correlation throughput | corr_cycles_per_sample x mac_lanes / 2 at most 210 | 377 x 1 / 2 = 188.5 | signoff bench |
| cells | about 52,000 placed (estimate); the limit is 104,000 and synthesis may hold 1.5 times that | 129,258 synthesized (signoff size passes), 145,230 after routing | runs 1 and 6 |
| starting utilization | 53% | 53.0% | run 6, `scripts/design_stats.tcl` |
| SLVT share | at most 35% of cells | 18.3% after routing | run 6, design statistics |
| coverage | 90% of lines and branches | 99.3% and 98.8% | `scripts/coverage.sh`, fdac790; signoff coverage passes in run 6 |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 16 of 20 | signoff mutants, cca014a |
| routing | no overflow, no DRC violation | global route overflow 0; the detailed router ends with 2 M4 spacing violations at two capture-macro pins | run 6 |
| DRC, LVS | clean | signoff drc and lvs pass | run 6 |

## State

The block is not signed off. The flow runs from the RTL to GDS: synthesis,
floorplan, placement with scan stitched by location, clock trees with our own
root, balance and crossing-pad stages, hold repair in both modes before and
after the pads, routing, an ECO stage and fill. The RTL is frozen (below).

Run 6 was the first whole `signoff run` in both modes (func and shift), on
the final database of the stages of commit fada3de; its record lists what it
found, and the figures above are its. Run 7 took the same placed database
through the mended tree, pad and routing stages (commits 86de11c to 07b1aa0,
record in `runs/`). Its global route had no overflow and -11.5 ps of setup
at the flow's margin, but its detailed route held 4 violations from its 12th
pass on and, at 1.5 to 9 minutes a pass, could not reach the stock limit of
64 passes in the time left, so it was stopped in its 18th pass without an
ECO, GDS or sign-off. What run 6 left open stands in `signoff/pending`, a
row for each miss with its figure: setup in func at SS, rx_out hold in shift
at SS, slew on the scan_clk and test_mode wires to the clk_rx mux, supply
pins of late cells on no net, loops from port buffers on two tied outputs,
clock slew at the bank macros, IR drop, the RTL comparison, and the checks
that had not finished (DRC, gatesim, the record). The flow carries a mend
for each but setup, which the SLVT-swap ECO took to -20.1 ps on run 6's
database, and none of the mends has been through a sign-off run yet.

The check of the final netlist against the RTL (signoff rtl) failed in
run 6 on 228 registers and 3 outputs. Synthesis had merged registers with
equal next states, such as the sign bit of the CORDIC's input register with
its fold flag and the duplicated sign bits of the term registers, and 76 RTL
registers were left without a partner; the registers behind them then
compared as different. Synthesis keeps such registers apart since commit
cea4b27, for 162 more flops and 0.8% more area. On a scratch variant placed
from that synthesis, signoff's rtl check passes (7 of 7 items, 221 of 36,278
points on random cycles), as do equivalence, the floorplan check and the
early run. Run 7 predates the change, so its netlist still fails rtl; run 8
starts from the new synthesis.

RTL freeze: the RTL (`rtl/`) is frozen at commit 5feb3c7, unchanged since.
Coverage reached 99.3% of lines and 98.8% of branches on it. A later change
to the RTL needs a reason from a report, a review finding or a failing test.

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only `SIGNOFF PASS` from `signoff run signoff/abalone_dpd.toml` is signed off.
It also needs OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with
read_slang, Verilator, Icarus Verilog and Python 3.

## Running

| command | what it does |
|---|---|
| `make ci` | the test command: model self-checks, four-state reset check, coverage, `signoff run --only lock,design,bench,mutants`, the flow through placement, the floorplan check and `signoff run --early` on the placed database |
| `make signoff` | every result from the RTL to GDS, then the whole `signoff run` and our own checks, each of which runs even when one before it fails |
| `make synth` ... `make final` | flow stages (`synth`, `floorplan`, `place`, `cts`, `pads`, `grt`, `route`, `eco`, `final`); each reruns only when its inputs' content changes |
| `make bench`, `make coverage`, `make mutants` | the bench, its line and branch coverage, and signoff's mutants |
| `make gatesim` | scan flush and divider phases on the final netlist, divider phases on the RTL |
| `make check_floorplan` | holds the placed design to the floorplan and scan targets |
| `make cases` | rebuilds `tests/cases/` from the model |

`build/` holds every result and may be a link to a cache folder. The flow runs
at 8 threads and the detailed router at 12 (`ROUTE_THREADS`); a run is
repeatable only at the same counts. The detailed router needs up to 42 GB,
so nothing else of size should run beside it.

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
  estimate. The RTL was frozen without an area rework.
- Divided trees. The divider flops sit on the clk_core root ahead of its
  tree (34.7 ps at SS), but clk_half and clk_qtr then get trees as deep as
  clk_core's, so their means end 93 and 123 ps after clk_core's (316.4,
  409.6 and 439.1 ps at SS after the tree in run 7, estimated wires), and
  clk_qtr's mean is 19 ps over its 420 ps ceiling. Meeting the 80 ps pair
  target and the ceilings together needs divided trees about 90 ps
  shallower than clk_core's, or a faster clk_core tree with a delay at its
  root; neither has been built.
- Crossing pairs. The pads cover only clk_core registers that launch into a
  divided clock. The registers that capture from one, the active table above
  all, keep the whole gap, since a pad there would cut the real-time path's
  setup.
- Detailed routing took 3 h 40 min at 8 threads and 42.9 GB in run 6, near
  the machine's 47 GB, and its first pass left 44,786 violations; the same 2
  M4 spacing violations at the pins cap_rdata[64] and cap_rdata[192] of two
  capture macros remain after it in runs 5 and 6. Run 7's router was down to
  4 violations by its 12th pass (those two, and an M4 and a V4 spacing
  violation on a clock net of the table's shadow entries) and then spent 1.5
  to 9 minutes on each further pass without clearing them, with the stock
  limit of 64 ahead, and was stopped in its 18th. The router now stops after
  20 passes, and what it leaves needs the routing ECO. M2 and M3 carry two
  thirds of the wire while M5 to M7 stay under 11% used: global-route layer
  adjustments that lift wire off M2 and M3 have not been tried.
- The routing ECO (`flow/eco.tcl`: macro clock buffers, slew, setup and hold
  repair with new wires, routed again) has not finished in a test: its
  detailed route needs about 37 GB alone and ran out of room beside other
  work. The ECO stage runs only the SLVT swaps until it has.
- Run 8, on the synthesis that keeps equal registers apart, has been through
  global route (overflow 0, setup -12.7 ps at the flow's 20 ps margin). Its
  detailed route of at most 20 passes at 12 threads, about 2 to 2.5 hours if
  the first pass's speed-up holds, the ECO, GDS and a whole `signoff run` of
  about an hour are next.
- Placement regions. With regions for the real-time column and the tables,
  global placement did not converge (run 2a), so they are off
  (`FLOW_REGIONS = 0`) and the floorplan check does not hold the members to
  their boxes.
- The correlation budget is measured at LANES 1 only: the bench cannot set
  the parameter, so LANES 2 and 3 rest on the engine's own unit test.
- One surviving mutant (the divider's remainder bit 48) is neither killed nor
  shown equivalent (ABALONE-DPD verification, Mutants).
- CI takes about 50 minutes, over the 20 aimed at, since it runs the flow
  through placement.
- `make signoff` has not been run end to end in one command. Run 6 ran its
  steps one by one on the final database: the whole `signoff run`, the clock
  report, the slack table, the design statistics and the gate-level runs.
  At SS in mode func the clock report gives maximum insertion 417.1, 571.4,
  518.2 and 221.6 ps and skew 143.5, 198.9, 102.2 and 6.0 ps for clk_core,
  clk_half, clk_qtr and clk_rx; the latest and slowest sinks are the bank
  and coefficient macros' clock pins (365.8 ps of slew at u_bank1's rclk).
  The design statistics give 145,230 standard cells after routing, over the
  104,000 limit that signoff holds the synthesized netlist to, and an SLVT
  share of 18.3%.
- In mode shift, with scan_en held at 1, OpenSTA passes no rising edge
  through the clock gates, so 5,828 gated registers go untimed in a session
  that holds it.
