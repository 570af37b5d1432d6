Run 12: the half-pitch upper grid and the trunk registers, setup still short
============================================================================

Runs 10 to 12 build the stages of commit 28a3407 at LANES 1, 8 threads, and
12 for the detailed router. Synthesis gives run 8's and run 9's netlist
(130,569 cells). What changed from run 9: the M8 and M9 straps at half their pitch (10.8 um), the clock-tree step that
moves registers off trunk nets onto the nearest leaf of their own tree, and
the global-route repair with buffer removal on again (the port buffers are
released for repair_design and held by dont_touch for repair_timing).

Run 10 and run 11
-----------------

Run 10 went from the RTL to the final database, and the machine was shut
down before its sign-off finished. Its placement was run 9's, cell for cell:
the grid change moved no cell. Its stages took 67 s (floorplan), 776 s
(placement), 1,051 s (clock tree), 316 s (pads), 1,537 s (global route),
4,537 s (detailed route, 36,143 violations after the first pass and 0 after
its last), 335 s (ECO) and 381 s (final). Global route: repair_design passed
with no RSZ-3006, repair_timing removed one buffer, and setup after repair
read about -28 ps at the 20 ps margin on px_out[15]. The ECO's own extraction at
SS read setup -15.8 ps (TNS -54.6 ps) and hold +28.6 ps. Its clock report
after the tree (SS, func, estimated wires) gave clk_half a worst clock-pin
slew of 44.1 ps, where run 9 had 85 to 90 ps: the register on the trunk,
u_corr/g_lane[0].u_sched/addr[4], had moved to clknet_leaf_130.

Run 11 tried, in a working tree on top of 28a3407, a step before global
routing that moves a register which launches a short path, clocked at least
15 ps after its capture, to the earliest leaf of its own tree within 40 um,
judged on placement estimates. It moved 9 registers (the phasor's stage-3
py_out[1] from -41.6 to -5.3 ps, px_out[10] from -33.4 to -1.3 ps, and
u_datapath digit and tap registers) and kept 33 whose hold would have gone
negative. It left u_cordic/directions[8] where it was. The machine was shut
down during its global route.

Run 12b ran the same step after repair_design, on the global route's
parasitics, inside an incremental global route, with a hold guard of
-10 ps (a working tree on top of 28a3407). From 438 endpoints under the
20 ps margin it moved 10 registers, all u_datapath phi24 and phi25 bits
(phi25[31] from -26.7 to -1.9 ps at its worst path), and again not
directions[8]. repair_timing then stopped with EST-0104 (inconsistent
parasitics state): the reconnections left nets marked invalid that
estimate_parasitics -global_routing did not clear. The step is not in the
flow.

Run 12a
-------

Run 12a is run 10 again from an empty build folder on a new machine:
``make signoff`` from the RTL to the final database, then ``make
signoff-run SIGNOFF_RUN_ARGS=--record`` (signoff 1.6d, -j 8), which wrote
``runs/signoff.csv``, with the clock report, slack table, design statistics,
gate-level runs, four-state reset check and coverage run beside it as
separate make targets. Every slack and violation count below equals run
10's. The stage times are longer on the new machine.

======================= ============================================================
synthesis, floorplan    503 s and 107 s.
placement               1,161 s.
clock tree, pads        1,512 s and 541 s.
global route            2,523 s. Overflow 0 (M2 47.0%, M3 43.7%, M4 20.3% used).
                        repair_design passed. repair_timing stayed at -28.1 ps on
                        px_out[15] from its first pass to its last.
detailed route          5,092 s at 12 threads, 44.4 GB peak. 36,143 violations
                        after the first pass, then 4,856, 3,243, 87, 15, 12, 12
                        and 0.
ECO (vt)                365 s. Own extraction at SS: setup -15.8 ps (TNS -54.6),
                        hold +28.6 ps. 8 endpoints under the 10 ps aim, every cell
                        on them SLVT already or a register, so no swap.
final                   438 s.
======================= ============================================================

.. image:: r12_final.png

Final cells coloured by unit, from ``scripts/layout_boxes.tcl`` and
``scripts/layout_picture.py`` on 6_final.odb.

Sign-off
--------

SIGNOFF FAIL after 3,086 s, with 24 checks passed, gatesim, ir and clocks
failed and slack open. Slack (signoff slack, worst per mode and corner, ps):

====== ====== ========= ========
mode   corner setup     hold
====== ====== ========= ========
func   SS     -15.8     +28.6
func   TT     +140.3    +15.2
func   FF     +183.5    +5.4
shift  SS     +771.3    +13.6
shift  TT     +782.4    +10.5
shift  FF     +783.4    +5.4
====== ====== ========= ========

- slack: setup in func at SS, -15.8 ps on 5 of 24,005 endpoints (54.6 ps in
  all), u_cordic/directions[8] to px_out[13] to [17] of the phasor's stage 4
  (below).
- ir: VSS 1.42% (8.96 mV) and VDD 1.57% (9.89 mV), both at u_bank1, under
  the 2% limit. The check failed only on its pending row from run 9, which
  is now removed.
- clocks: the worst clock-pin slew at TT is 39.1 ps against 60. The check
  failed only on its pending row from run 9, which is now removed.
- gatesim: the synthesized netlist passes every test with each of the four
  initial states (ones, seed1, seed2, seed3). The final netlist fails all
  eight tests with seed2 alone: "slave outputs changed on a clk_core edge
  that is no clk_half edge", arready rising at 31 ns. Run 9's final netlist
  passed with all four. A copy of that simulation, built with a print of
  the clock and reset flops added, shows the clk_half divider and its copy
  out of step from power-up, half_phase high in the cycles that end on
  clk_half's falling edge, and reset_seen at 0 under rst_n, so that no
  clear comes before rst_n rises at 29 ns. s_axi_aresetn rose at 11 ns, and
  the AXI slave ran against the wrong half_phase from then on.
- routing passes (0 violations in the final database), DRC passes in 84 of
  420 windows (54,448 markers in the 18 rules that stock blocks break too,
  none elsewhere), LVS passes. rtl, equiv, structure, grid, electrical,
  crossings, placement, macros, power, corners, parasitics, constrained,
  exceptions, sdc, size, coverage, bench, design, mutants and goals pass.
- Power is 98.9 mW at SS on the workload (49.1 mW of it the macros'). The die
  is 278.27 x 140.135 um (38,995 um2), with 143,772 placed cells and 739,546
  um of wire.

With the slew and drop rows taken out of ``signoff/pending`` and a row for
gatesim added, ``signoff run --only gatesim,ir,clocks`` on the same final
database gives clocks and ir PASS and gatesim OPEN (1,955 s), so slack and
gatesim are the two items left open.

Our own scripts:

- Slack table (mode func, extracted): every crossing direction meets setup
  and hold at SS and FF. The least are core to half setup at SS, +63.4 ps at
  u_cap_fb1's wd_in[12], and qtr to core hold at FF, +52.9 ps.
- Clock report, SS in func: maximum insertion 362.2 ps (clk_core), 453.9
  (clk_half), 512.2 (clk_qtr), 220.7 (clk_rx). Skew 102.9, 81.4, 101.2 and
  4.8 ps. Crossing pairs core to half 95.4 ps, half to core 116.6, core to qtr
  97.2, qtr to core 161.9 (1,897 of 1,898 over 80). At FF in func every
  clock meets insertion and skew, core to half, half to core and core to qtr
  meet 80 ps (56.2, 65.1 and 57.5), and qtr to core reaches 96.3 ps. The
  worst clock-pin slew at SS is 45.0 ps (clk_core), 43.8 (clk_half) and 44.0
  (clk_qtr). The report fails, as it must with these misses.
- Design statistics: starting utilization 53.2%, placed 57.3% of the free
  core, 143,772 placed standard cells (2.76 times the estimate), SLVT share
  18.8%.
- Gate level (``make gatesim``): the scan flush passes on all eight chains of
  6_final.v, and its self-test with a link of chain 3 cut fails as it must.
  The divider-phase simulation passes on the RTL and on 6_final.v, and fails
  without the divider's clear on both.
- Four-state reset check and coverage (99.3% of lines, 98.8% of branches)
  pass.

Why the step leaves directions[8]
---------------------------------

Run 12a's global-route database, timed at SS alone in mode func on the
global route's parasitics (``scripts/sta_session.tcl`` with a report of the
paths through the register), gives -28.3 ps from u_cordic/directions[8] to
px_out[15] and -24.4 ps to px_out[17]. The two clocks part below
clkbuf_0_core_clk_regs: the launch goes through clkbuf_3_4_0 (54.5 ps),
clkbuf_5_16__f (42.3) and clknet_leaf_263 (35.1) to 302.0 ps, the capture
through clkbuf_3_5_0 (48.3), clkbuf_5_20__f (35.8) and clknet_leaf_244 (29.9)
to 262.2 ps, 39.8 ps apart after 22.0 ps of reconvergence credit on the
shared root. Every stage of the launch's branch is the slower of the pair,
so every leaf within 40 um of the register belongs to the same late quarter
of the tree, and the step found none 10 ps earlier to move it to. The data
path has 29 cells, all SLVT, with two placement buffers in a row behind the
register's inverter and 800 ps from its output to px_out[15]. What would
meet it is a tree whose quarters agree (clk_core's skew is 105 ps at SS
after the tree), or a path with fewer levels.
