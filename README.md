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

Figures come from the runs in `runs/`, each with its record there. Run 12a is
the latest: run 8's synthesis (the one that keeps equal registers apart)
through the stages of commit 28a3407, with a whole `signoff run` in both modes
and our own scripts. Run 8, the stages of fa3347a, was the first with
`make signoff` run end to end in one command. Sign-off times one corner a
session, on parasitics extracted from the final layout; the macros' views are
typical only.

| target | specification | measured | source |
|---|---|---|---|
| period, clk_core, SS | 889 ps | setup -15.8 ps in func at SS on 5 of 24,005 endpoints (u_cordic directions[8] to the phasor's stage 4), +140.3 at TT, +183.5 at FF; run 8 met it at +3.9 ps | run 12a, signoff slack |
| hold, SS and FF, both modes | 0 ps | met: +28.6, +15.2 and +5.4 ps at SS, TT and FF in func; +13.6, +10.5 and +5.4 ps in shift | run 12a, signoff slack |
| insertion delay, SS | 350 ps clk_core and clk_rx, 420 ps clk_half and clk_qtr | maximum 362.2, 453.9, 512.2 and 220.7 ps (clk_core, clk_half, clk_qtr, clk_rx), mean 279.6, 386.7, 427.0 and 218.3: missed but for clk_rx; at FF all met (229.4, 287.8, 330.5, 153.6) | run 12a, `scripts/clock_report.tcl`, func |
| skew within a clock | 80 ps | 102.9, 81.4, 101.2 and 4.8 ps at SS (59.9, 55.8, 74.1 and 5.9 at FF): missed at SS but for clk_rx | run 12a, clock report |
| crossing pairs | within 80 ps, aim 40 | at SS in func: core to half 95.4 ps, half to core 116.6, core to qtr 97.2, qtr to core 161.9 (1,897 of 1,898 over 80); at FF the first three meet 80 ps (56.2, 65.1, 57.5) and qtr to core reaches 96.3: missed | run 12a, clock report |
| clock-pin slew, TT | 60 ps | 39.1 ps at the worst pin: met (run 9: 78.1 ps at a register left on a trunk net) | run 12a, signoff clocks |
| gate-level simulation | | the synthesized netlist passes with all four initial states; the final netlist fails every test with one of them (seed2) at 31 ns: missed | run 12a, signoff gatesim |
| worst slack between clk_core, clk_half, clk_qtr | met | every direction met at SS and FF; least core to half setup at SS, +63.4 ps at u_cap_fb1's wd_in[12], and qtr to core hold at FF, +52.9 ps | run 12a, `scripts/slack_table.tcl` |
| latency | at most 22 clk_core cycles | 18, equal for the envelope | signoff bench |
| correlation throughput | corr_cycles_per_sample x mac_lanes / 2 at most 210 | 377 x 1 / 2 = 188.5 | signoff bench |
| cells | about 52,000 placed (estimate); the limit is 104,000 and synthesis may hold 1.5 times that | 130,569 synthesized (signoff size passes), 143,772 placed after routing | run 12a |
| starting utilization | 53% | 53.2% | run 12a, `scripts/design_stats.tcl` |
| SLVT share | at most 35% of cells | 18.8% after routing (27,069 of 143,772) | run 12a, design statistics |
| die | | 278.27 x 140.135 um, 38,995 um2 | run 12a, signoff |
| power | | 98.9 mW at SS on the workload, 49.1 mW of it the macros' | run 12a, signoff power |
| IR drop | 2% a rail | 1.42% VSS (8.96 mV), 1.57% VDD (9.89 mV), worst at u_bank1: met (run 9, with the M8 and M9 straps twice as far apart: 2.90% and 2.76%) | run 12a, signoff ir |
| coverage | 90% of lines and branches | 99.3% and 98.8% | signoff coverage, run 12a |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 16 of 20 | signoff mutants, run 12a |
| routing | no overflow, no DRC violation | global route overflow 0; the detailed router ends with 0 violations, and sign-off's routing check finds none | run 12a |
| DRC, LVS | clean | signoff drc passes (84 of 420 windows) and signoff lvs passes | run 12a |
| antenna | | not judged: the kit has no antenna rules (signoff antenna N/A) | run 12a |

## State

The block is not signed off. The flow runs from the RTL to GDS: synthesis,
floorplan, placement with scan stitched by location, clock trees with our own
root, balance and crossing-pad stages, hold repair in both modes before and
after the pads, routing, an SLVT-swap ECO and fill.

Run 12a's final database routes clean and passes DRC, LVS, the netlist
checks (rtl, equiv, structure), electrical limits, power, IR drop (1.57% at
worst), clock-pin slew (39.1 ps) and hold in every mode and corner. Two
items miss, each a row in `signoff/pending` with its figure: setup in func
at SS by 15.8 ps on five endpoints, and the bench on the final netlist with
one of gatesim's four initial states. Against run 9, the M8 and M9 straps at
half their pitch brought the drop under 2%, and moving registers off the
trunk nets of the tree brought the clock-pin slew under 60 ps; turning
buffer removal back on at global route did not recover the setup that run 8
had. What is to be tried next is in the open items.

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
  tree (34.2 ps at SS in run 12a), but clk_half and clk_qtr then get trees
  as deep as clk_core's, so their means end 107 and 147 ps after clk_core's
  (279.6, 386.7 and 427.0 ps at SS after routing in run 12a), and the
  insertion, skew and crossing-pair targets are missed. On run 9's tree at
  SS with estimated wires, the divided roots stand near 188 ps (the
  divider's CLK to QN 70 ps, the inverter, the BUFx4 after it, the AO22 mux
  and the BUFx16f root buffer), and the trees below them take 200 to 225 ps.
  The latest sinks are the macros: each macro's own clock buffer (a BUFx12
  into 25 to 50 fF) adds about 50 ps, so u_coef's clk (512.2 ps) and
  u_bank3's rclk (453.9 ps) set clk_qtr's and clk_half's insertion. Moving
  those buffers one level up by hand on run 9's tree, timed on estimated
  wires, took clk_half's skew from 96.3 to 71.9 ps and clk_qtr's from 106.8
  to 70.5; it was not built into the flow. Meeting the 80 ps pair target and
  the ceilings together needs divided trees about 70 to 90 ps shallower than
  clk_core's, or a faster clk_core tree with a delay at its root; neither
  has been built. Sign-off's port-skew items and every crossing's slack pass
  (run 12a).
- Crossing pairs. The pads cover only clk_core registers that launch into a
  divided clock. The registers that capture from one, the active table above
  all, keep the whole gap, since a pad there would cut the real-time path's
  setup.
- Setup in func at SS, -15.8 ps on 5 endpoints in run 12a: the launching
  register u_cordic/directions[8] is clocked about 40 ps after its captures
  (px_out[13] to [17] of the phasor's stage 4), every cell on the path is
  SLVT, and the path has 29 cells. The two clocks part right below
  clkbuf_0_core_clk_regs, and every stage of the launch's branch is the
  slower of its pair (the record of run 12). Buffer removal at global route,
  back on since 28a3407, removed one buffer and did not move this path; the
  repair there stayed at -28.1 ps on it for its whole run. A step that moves
  late-launching registers to an earlier leaf of their own tree within 40 um
  was tried twice (runs 11 and 12b): it moved 9 and 10 other registers and
  left directions[8] where it was (in run 12b, by the step's own tests, for
  want of a leaf 10 ps earlier within 40 um), and run 12b's form, after
  repair_design, stopped repair_timing with EST-0104. It is not in the flow.
  What is left: balance clk_core's quarters (its skew is over 100 ps at SS),
  or a useful-skew move that reaches further up the tree.
- Gate-level simulation on the final netlist. Signoff's gatesim runs the
  bench on each netlist with four initial states. In run 12a the synthesized
  netlist passes with all four and the final netlist with three; with seed2
  every test fails at 31 ns, when arready rises on a clk_core edge that is
  no clk_half edge. Run 9's final netlist passed with all four. Our own
  divider-phase simulation and scan flush pass on run 12a's final netlist. A
  copy of signoff's seed2 simulation with a print of the clock and reset
  flops added (a scratch build, not kept) shows the cause: the power-up
  state has the clk_half divider and its copy out of step, so half_phase is
  high in the cycles that end on clk_half's falling edge, and reset_seen
  starts at 0 under rst_n, so no clear comes until rst_n is released (29
  ns). The bench releases s_axi_aresetn first (11 ns), and the AXI slave,
  which rst_n does not reset, runs against the wrong half_phase until then.
  This is a fault of the RTL's power-up (`rtl/clock_reset.v`, the divider
  clear), not of the layout; the netlists differ only in the initial values
  that their flops draw under one seed. A mend to weigh, not yet made or
  simulated: a clear in each reset cycle in which the copy is about to go
  low, which would leave a divider in step unchanged and hold one out of
  step low for one more cycle, with no short pulse. It changes the RTL after
  freeze, for the reason above, and needs the whole flow again.
- Hold margins. Registers meet hold at FF by 5.4 ps in both modes in run 12a
  (7.0 ps in run 9), and rx_out met it in mode shift by 7.4 ps at FF in run
  9, after the slow-corner pass that asks the outputs for 40 ps more.
- The routing ECO (`flow/eco.tcl`) is not in use: it extracts and then writes
  the database, which drops the router's patches, and its detailed route
  needs about 37 GB. It needs the split that the SLVT-swap step now has.
- Detailed routing needs up to 44 GB (run 8, 12 threads; 41.7 GB in run 9,
  44.4 GB in run 12a), near the machine's 47 GB, and its first pass leaves
  about 37,000 violations, most of them M2 end-of-line keep-outs; run 9
  converged to 0 in seven passes (63 minutes). M2 and M3 carry two thirds of
  the wire while M5 to M7 stay under 10% used: global-route layer
  adjustments that lift wire off M2 and M3 have not been tried.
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
  through placement; a clean clone of 28a3407 took 48 minutes on the
  machine of run 12a.
- In mode shift, with scan_en held at 1, OpenSTA passes no rising edge
  through the clock gates, so 5,828 gated registers go untimed in a session
  that holds it.
