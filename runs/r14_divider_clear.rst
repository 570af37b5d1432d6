Runs 13 and 14: the divider clear in reset, and later capture clocks by threshold voltage
=========================================================================================

Runs 13 and 14 build the RTL after RTL freeze's one change at LANES 1, with 8
threads and 12 for the detailed router. They answer run 12a's two misses:
signoff gatesim on the final netlist with one initial state, and setup in
func at SS on directions[8] into the phasor's stage 4.

Run 13: a second register for each direction, stopped
------------------------------------------------------

Run 13 synthesized commit 234a10d: the divider clear in each clk_qtr period
of a reset, and a second register for each of the phasor's directions, so
that each half of a phasor stage has its own (in run 12a's sign-off report,
the chain of six buffers behind directions[8] took 144 ps of the 889 ps
path). Synthesis gave 130,788 cells (run 12a: 130,569). pd_datapath, whose
RTL had not changed, came out different, 49,716 cells against 50,359.
Placement repair started at -147.3 ps on 1,129 endpoints and ended at
-61.6 ps on 749 (TNS -13,578 ps), the worst u_datapath/pair_re0[37]: a
38-bit add of two registers, mapped as a chain of 12 MAJ cells, 900 ps
with ideal clocks and estimated wires at SS. Run 12a's placement repair had
ended at -26.3 ps on 62 endpoints. The clock-tree stage's setup repair
ended at -93.3 ps on 145 endpoints (run 12a: -39.5 ps on 10), and the run
was stopped in its hold repair.

Three scratch syntheses (the flow's synthesis stage in a folder of their
own) and a timing run of each synthesized netlist at SS, with ideal clocks
and no wires, showed where it came from:

=================================== ============== ============================
RTL                                 pd_datapath    u_datapath, zero wires, SS
=================================== ============== ============================
run 12a (5feb3c7)                   50,359 cells   equal to the next row
5feb3c7 with 234a10d's clock_reset  50,359 cells   +72.6 ps, none under 60 ps
234a10d (run 13)                    49,716 cells   -40.0 ps, 457 under 60 ps
234a10d, ABC delay target 700 ps    49,716 cells   -40.0 ps, 457 under 60 ps
=================================== ============== ============================

The first two give pd_datapath's module text identical, but for source
paths, and identical to run 12a's final netlist cell for cell (the names
and masters of the add behind pair_re0). The direction registers alone move
it, and a tighter ABC target does not. Commit 22ada66 takes the direction
registers back. Run 14 synthesizes the RTL of the second row.

The divider clear
-----------------

Commit 234a10d also fires the divider clear in each reset cycle in which the
copies end a clk_qtr period, which changes nothing for dividers in step. In run
12a the clk_half divider and its copy had powered up out of step, and
reset_seen started low under rst_n, so no clear came before rst_n's release.
The AXI slave, released first by s_axi_aresetn, then ran against the wrong
half_phase. The divider-phase simulation now judges half_phase from 12 clk_core
edges into the power-up reset, over 64 random starts. On the RTL 25 of them
start a divider out of step, 2 of them with no change at the flops that see
rst_n, and its copy with the old clear fails (seed 40, at edge 13). Run 14's
figures on the netlist are under Sign-off below.

The ECO's clock-tree step, on run 12a's database
------------------------------------------------

Commit 110e2f6 adds to the ECO's vt step a later capture clock where no
cell is left to swap. Tried on a scratch copy of run 12a's routed database
(the step, the swaps applied to the unextracted database, and the guard in
both modes):

- Leaf buffers (BUFx12, SLVT): clkbuf_leaf_244, 272, 270, 271 and 12 went to
  RVT. For leaf 244, the captures of directions[8], the worst setup over its
  registers went from -15.8 to -11.3 ps as LVT and to -3.1 ps as RVT, with
  their hold at SS from 30.7 to 20.4 ps.
- One level up: clkbuf_5_20__f (111 registers and gates below it) went to
  LVT, from -3.3 to +3.5 ps. As RVT its registers' hold at SS fell to
  -0.7 ps, so RVT was not kept. clkbuf_5_17__f (187) went to LVT.
- The step's extraction: setup -15.8 ps (TNS -54.6) before, +3.6 ps after.
  Hold at SS +28.6 before, +19.6 after.
- Guard at FF: at its 2 ps margin it kept all 7 swaps in func and in shift
  (hold +5.4 ps and +5.8 ps). Run again with a 25 ps margin it took all 7
  back.
- ``signoff run --only slack`` with a copy of the configuration pointing at
  that database: PASS, 42 of 42 items, setup +3.6 ps and hold +5.4 ps.

A first form of the step, which read its endpoints' paths after a swap,
stopped on an assertion in the timer's edge tables. The step and the guard
now read every path before they swap.

Run 14
------

Run 14 is commit 110e2f6's flow on the RTL of 22ada66 (run 12a's RTL with
the divider clear of 234a10d), from the RTL to the final database in one
``make final``, then ``make signoff-run SIGNOFF_RUN_ARGS=--record`` (signoff
1.6d, -j 8), which wrote ``runs/signoff.csv``, with the clock report, slack
table, design statistics, gate-level runs, four-state reset check and
coverage run beside it as separate make targets. Synthesis gave 130,572
cells by sign-off's count (the netlist of the second row above).

======================= ============================================================
synthesis, floorplan    440 s and 92 s.
placement               1,012 s. Repair ended at -1.6 ps on 27 endpoints with
                        ideal clocks and estimated wires (run 12a: -26.3 ps
                        on 62).
clock tree, pads        1,209 s and 350 s. The clock-tree stage's setup repair
                        ended at -11.2 ps on 5 endpoints (run 12a: -39.5 on 10).
global route            2,099 s. Overflow 0 (M2 47.2%, M3 43.6%, M4 19.2% used).
                        repair_timing at its 20 ps margin ended at -19.4 ps on
                        phasor_i[14].
detailed route          4,836 s at 12 threads, 44.0 GB peak. 35,387 violations
                        after the first pass, then 4,772, 3,125, 74, 13, 13 and 0.
ECO (vt)                420 s. Own extraction at SS: setup +10.1 ps, hold
                        +15.4 ps. No endpoint under the 10 ps aim, so no swap
                        and no tree buffer made slower.
final                   470 s.
======================= ============================================================

.. image:: r14_final.png

Final cells coloured by unit, from ``scripts/layout_boxes.tcl`` and
``scripts/layout_picture.py`` on 6_final.odb.

Sign-off
--------

SIGNOFF FAIL after 3,947 s: 27 checks passed, slack failed, and frozen,
antenna, rebuilt, levels, faults and record were not applicable (record
wrote ``runs/signoff.csv``). ``signoff/pending`` was empty when the run
started. Slack (signoff slack, worst per mode and corner, ps):

====== ====== ========= ========
mode   corner setup     hold
====== ====== ========= ========
func   SS     +10.1     +15.4
func   TT     +181.1    +4.8
func   FF     +214.1    -0.9
shift  SS     +789.5    +9.2
shift  TT     +793.6    +4.8
shift  FF     +795.7    -0.9
====== ====== ========= ========

- slack: hold at FF, -0.9 ps in func and in shift on 1 of 24,005 endpoints,
  the scan link from u_table/table_b[755]'s QN to u_table/thresholds[79]'s
  SI. The path has no cell: the table register's clock arrives at 166.3 ps
  through the table bank's gate and the threshold register's at 193.8 ps
  through the threshold bank's gate and four delay buffers on its branch
  (a scratch timing session at FF in func on the ECO's extraction). Setup
  meets in every mode and corner. The row for it is now in
  ``signoff/pending``. ``signoff run --only slack`` on the same final
  database with that row gives slack OPEN (40 of 42 items, 497 s), so all
  that fails of the whole run is on the pending list.
- gatesim: the synthesized and the final netlist pass all eight tests from
  seed1, seed2, seed3 and all ones (16 items).
- ir: VSS 1.42% (8.96 mV) and VDD 1.57% (9.88 mV), both at u_bank1.
- clocks: the worst clock-pin slew at TT is 40.6 ps (u_capture/fb0_wdata[11])
  against 60, and every port-skew item passes.
- routing passes (0 violations, 0 opens, 0 shorts), DRC passes in 84 of 420
  windows (53,940 markers in the 19 rules that stock blocks break too, none
  elsewhere), LVS passes. rtl, equiv, structure, grid, electrical,
  crossings, placement, macros, power, corners, parasitics, constrained,
  exceptions, sdc, size, coverage, bench, design, mutants and goals pass.
- Power is 98.5 mW at SS on the workload (49.1 mW of it the macros'). The
  die is 278.272 x 140.136 um (38,996 um2), with 143,839 placed cells and
  729,521 um of wire.

Our own scripts (make targets, beside the sign-off run):

- Slack table (mode func, extracted): every crossing direction meets setup
  and hold at SS and FF. The least are core to half setup at SS, +45.0 ps at
  u_cap_fb1's wd_in[37], and qtr to core hold at FF, +56.3 ps. Its
  reference row for clk_core to clk_core shows the same -0.9 ps hold at FF.
- Clock report, SS in func: maximum insertion 382.5 ps (clk_core), 457.9
  (clk_half), 513.6 (clk_qtr), 220.1 (clk_rx). Skew 111.6, 84.5, 107.3 and
  6.4 ps. Crossing pairs core to half 75.5 ps, half to core 108.3, core to
  qtr 99.1, qtr to core 149.6 (1,897 of 1,898 over 80). At FF in func every
  clock meets insertion and skew, core to half, half to core and core to
  qtr meet 80 ps (55.1, 62.0 and 57.1), and qtr to core reaches 88.3 ps (758
  pairs over 80). The report fails, as it must with these misses.
- Design statistics: starting utilization 53.2%, placed 57.3% of the free
  core, 143,839 placed standard cells (2.77 times the estimate), SLVT share
  19.1%.
- Gate level (``make gatesim``): the scan flush passes on all eight chains of
  6_final.v and fails, as it must, with a link of chain 3 cut. The
  divider-phase simulation passes on the RTL and on 6_final.v over its 64
  starts (28 out of step on the netlist, 2 of them with no change at the
  flops that see rst_n), and its self-tests fail as they must.
- Four-state reset check and coverage (99.3% of lines, 98.8% of branches)
  pass.

The prefix adders
-----------------

Commit eeb710c, after run 14, makes pd_datapath's 18 carry-propagate sums
instances of a Sklansky adder in a module of its own (``prefix_adder``), which
synthesis keeps and maps on their own. u_datapath then reads +253.2 ps, and
with 234a10d's direction registers in a scratch copy pd_datapath comes out
cell for cell the same, so its synthesis no longer depends on the other
units. The adders cost 3,294 cells and 365 um2. Run 15 is the first build of
this RTL.
