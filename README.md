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

Figures come from the runs in `runs/`, each with its record there. Run 9 is
the latest: run 8's synthesis (the one that keeps equal registers apart)
through the stages of commit b2c5433, with a whole `signoff run` in both modes
and our own scripts. Run 8, the stages of fa3347a, was the first with
`make signoff` run end to end in one command. Sign-off times one corner a
session, on parasitics extracted from the final layout; the macros' views are
typical only.

| target | specification | measured | source |
|---|---|---|---|
| period, clk_core, SS | 889 ps | setup -17.0 ps in func at SS on 5 of 24,005 endpoints (u_cordic directions[8] to the phasor's stage 4), +198.2 at TT, +267.6 at FF; run 8 met it at +3.9 ps | run 9, signoff slack |
| hold, SS and FF, both modes | 0 ps | met: registers +26.8 ps at SS and +7.0 at FF in both modes; rx_out in shift +13.8 and +7.4 ps at SS and FF | run 9, signoff slack |
| insertion delay, SS | 350 ps clk_core and clk_rx, 420 ps clk_half and clk_qtr | maximum 362.5, 462.9, 513.7 and 221.7 ps (clk_core, clk_half, clk_qtr, clk_rx), mean 279.3, 386.6, 426.8 and 219.6: missed but for clk_rx | run 9, `scripts/clock_report.tcl`, func |
| skew within a clock | 80 ps | 103.6, 98.3, 103.7 and 5.1 ps at SS (60.3, 65.4, 76.0 and 5.8 at FF): missed at SS but for clk_rx | run 9, clock report |
| crossing pairs | within 80 ps, aim 40 | at SS in func: core to half 96.1 ps, half to core 115.3, core to qtr 95.9, qtr to core 161.3 (1,897 of 1,898 over 80); at FF the first three meet 80 ps and qtr to core reaches 97.2: missed | run 9, clock report |
| worst slack between clk_core, clk_half, clk_qtr | met | every direction met at SS and FF; least core to half setup at SS, +62.9 ps, and qtr to core hold at FF, +53.3 ps | run 9, `scripts/slack_table.tcl` |
| latency | at most 22 clk_core cycles | 18, equal for the envelope | signoff bench |
| correlation throughput | corr_cycles_per_sample x mac_lanes / 2 at most 210 | 377 x 1 / 2 = 188.5 | signoff bench |
| cells | about 52,000 placed (estimate); the limit is 104,000 and synthesis may hold 1.5 times that | 130,569 synthesized (signoff size passes), 143,849 placed after routing | run 9 |
| starting utilization | 53% | 53.2% | run 9, `scripts/design_stats.tcl` |
| SLVT share | at most 35% of cells | 18.8% after routing | run 9, design statistics |
| die | | 278.27 x 140.135 um, 38,995 um2 | run 9, signoff |
| power | | 98.9 mW at SS on the workload, 49.1 mW of it the macros' | run 9, signoff power |
| IR drop | 2% a rail | 2.90% VSS, 2.76% VDD at the east bank macros: missed | run 9, signoff ir |
| coverage | 90% of lines and branches | 99.3% and 98.8% | signoff coverage, run 9 |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 16 of 20 | signoff mutants, run 9 |
| routing | no overflow, no DRC violation | global route overflow 0; the detailed router ends with 0 violations, and sign-off's routing check finds none | run 9 |
| DRC, LVS | clean | signoff drc passes (84 of 420 windows) and signoff lvs passes | run 9 |
| antenna | | not judged: the kit has no antenna rules (signoff antenna N/A) | run 9 |

## State

The block is not signed off. The flow runs from the RTL to GDS: synthesis,
floorplan, placement with scan stitched by location, clock trees with our own
root, balance and crossing-pad stages, hold repair in both modes before and
after the pads, routing, an SLVT-swap ECO and fill.

Run 9's final database routes clean and passes DRC, LVS, the netlist checks
(rtl, equiv, structure), gate-level simulation, electrical limits, power and
hold in every mode and corner. Three items miss, each a row in
`signoff/pending` with its figure: setup in func at SS by 17.0 ps on five
endpoints, one clock pin at 78.1 ps of slew at TT, and the static drop of
2.90% at the bank macros against 2%. Run 8, with the stages before commit
b2c5433, met setup (+3.9 ps) and clock slew but lost the router's patches in
its ECO and so failed routing and DRC; run 9's change to the global-route
repair (buffer removal off, so that the port buffers survive without
dont_touch) cost the setup margin on a buffer chain that run 8's repair had
removed. What is to be tried next is in the open items.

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
repeatable only at the same counts. The detailed router needs up to 44 GB,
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
  tree (33.5 ps at SS in run 8), but clk_half and clk_qtr then get trees as
  deep as clk_core's, so their means end 100 and 155 ps after clk_core's
  (288.9, 389.3 and 443.8 ps at SS after routing in run 8), and the
  insertion, skew and crossing-pair targets are missed. Meeting the 80 ps
  pair target and the ceilings together needs divided trees about 90 ps
  shallower than clk_core's, or a faster clk_core tree with a delay at its
  root; neither has been built. Sign-off's port-skew items and every
  crossing's slack pass (run 9).
- Crossing pairs. The pads cover only clk_core registers that launch into a
  divided clock. The registers that capture from one, the active table above
  all, keep the whole gap, since a pad there would cut the real-time path's
  setup.
- Setup in func at SS, -17.0 ps on 5 endpoints in run 9: the launching
  register u_cordic/directions[8] is clocked 39 ps after its captures, every
  cell on the path is SLVT, and its fan-out passes six buffers in a row.
  Run 9's global-route repair ran with buffer removal off, since with the
  port buffers held by dont_touch repair_design stopped (RSZ-3006) on the net
  into the buffer on scan_out[0]; run 8's repair could remove buffers and met
  setup. To try: hold the port buffers by dont_touch on their nets, and let
  the repair remove buffers again.
- Clock-pin slew at TT: 78.1 ps against 60 on one pin in run 9,
  u_corr/g_lane[0].u_sched/addr[4] (run 8: 41.5 ps at the worst pin). Not
  yet analysed.
- IR drop. 2.90% on VSS and 2.76% on VDD against 2% in run 9 (2.89% and
  2.75% in run 8), at the bank macros on the east edge. The macro node
  reads 8 mV below the cells beside it, which points at the macros' feed: their M4 rails meet only the core
  grid's M5 straps, 5.4 um apart, one or two over each 8.36 um wide bank. The
  cells beside them drop 1.5%, with the M9 straps 21.6 um apart and the last
  one 7 to 11 um west of the east banks. Denser M5 straps over the macros
  and M8 and M9 straps at half the pitch (no signal uses M8 or M9) are the
  mends to try; neither has been run.
- Hold margins. rx_out meets hold in mode shift by 7.4 ps at FF in run 9
  (0.2 ps at TT in run 8), after the slow-corner pass that asks the outputs
  for 40 ps more; registers meet hold at FF by 7.0 ps.
- The routing ECO (`flow/eco.tcl`) is not in use: it extracts and then writes
  the database, which drops the router's patches, and its detailed route
  needs about 37 GB. It needs the split that the SLVT-swap step now has.
- Detailed routing needs up to 44 GB (run 8, 12 threads; 41.7 GB in run 9),
  near the machine's 47 GB, and its first pass leaves about 37,000
  violations, most of them M2 end-of-line keep-outs; run 9 converged to 0 in
  seven passes (63 minutes). M2 and M3 carry two thirds of the wire while
  M5 to M7 stay under 10% used: global-route layer adjustments that lift
  wire off M2 and M3 have not been tried.
- GDS stream. KLayout's DEF reader drops the end extension of a routed path
  whose last segment is shorter than half its width; `flow/gds_wire_ends.py`
  draws those segments again from the DEF. In run 8 the pattern came from
  the wires that the ECO's extraction had reordered (22 reader warnings); on
  run 9's DEF, written as the router left it, the reader warns of none and
  the step adds nothing. It reads routed paths with points, vias, TAPER and
  RECT patches, and stops the flow on VIRTUAL, MASK, STYLE or TAPERRULE.
- Placement regions. With regions for the real-time column and the tables,
  global placement did not converge (run 2a), so they are off
  (`FLOW_REGIONS = 0`) and the floorplan check does not hold the members to
  their boxes.
- The correlation budget is measured at LANES 1 only: the bench cannot set
  the parameter, so LANES 2 and 3 rest on the engine's own unit test.
- One surviving mutant (the divider's remainder bit 48) is neither killed nor
  shown equivalent (ABALONE-DPD verification, Mutants).
- CI takes about 30 minutes, over the 20 aimed at, since it runs the flow
  through placement.
- In mode shift, with scan_en held at 1, OpenSTA passes no rising edge
  through the clock gates, so 5,828 gated registers go untimed in a session
  that holds it.
