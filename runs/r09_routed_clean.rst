Run 9: the router's patches kept, routing and LVS clean, setup short by 17 ps
==============================================================================

Run 9 takes run 8's synthesis (cea4b27) through the stages of commit b2c5433
(final stage from 104e3d4) at LANES 1, 8 threads, and 12 for the detailed
router. What changed from run 8: the upper capture macros stand 48 nm higher
(one M4 pitch), the buffers on the ports are released before the
global-route repair, which then removes no buffer, the SLVT-swap ECO makes
its swaps on the unextracted database, and the final stage draws the wire
ends that the stream loses. Slack figures in the stage table are the flow's
own unless they say otherwise.

Stages
------

======================= ============================================================
floorplan, placement    65 s and 820 s. The floorplan check: 65 items, none missed.
                        The new macro pin spacing item reads u_bank2's pin 0.090
                        um from u_bank0 (0.018 um to spare), where run 8's
                        placement missed it by 0.024 um at the capture stack.
clock tree (cts)        1,103 s. Means at SS with estimated wires: clk_core 302.9,
                        clk_half 406.5, clk_qtr 437.4 ps. 309 setup buffers, 6,930
                        hold buffers in mode func.
pads                    380 s. 154 registers on 38 leaves took 110 pads. A port
                        buffer on scan_out[0]. The slow-corner shift pass took
                        129 hold buffers.
global route            First try stopped in repair_design with RSZ-3006: it
                        wanted to buffer the net into the dont_touch buffer on
                        scan_out[0]. With the 482 port buffers released and
                        buffer removal off: 1,363 s, overflow 0 (M2 47.0%, M3
                        43.7%, M4 20.3% used), setup -28.1 ps at the 20 ps margin
                        on 47 endpoints.
detailed route          3,788 s at 12 threads, 41.7 GB peak. 36,646 violations
                        after the first pass, then 4,812, 3,008, 95, 8, 8 and 0
                        after the seventh.
ECO (vt)                373 s. With its own extraction at SS, setup -17.0 ps (TNS
                        -52.2 ps) and hold +26.8 ps. 9 endpoints under the 10 ps
                        aim, but every cell on their paths is SLVT already or a
                        register, so nothing was swapped.
final                   413 s. The stream warned of no short end segment, and the
                        wire-end step added nothing.
======================= ============================================================

.. image:: r09_final.png

Final cells coloured by unit, from ``scripts/layout_boxes.tcl`` and
``scripts/layout_picture.py`` on 6_final.odb.

Sign-off
--------

``make signoff-run SIGNOFF_RUN_ARGS=--record`` (signoff 1.6d, -j 8), which
wrote ``runs/signoff.csv``. The slack table, design statistics, clock report
and gate-level runs ran beside it as separate make targets.

SIGNOFF FAIL after 3,342 s. Slack (signoff slack, worst per mode and corner,
ps):

====== ====== ========= ======== ============
mode   corner setup     hold     output hold
====== ====== ========= ======== ============
func   SS     -17.0     +26.8    +100.6
func   TT     +198.2    +15.1    +68.2
func   FF     +267.6    +7.0     +47.7
shift  SS     +5324.7   +26.8    +13.8
shift  TT     +5532.9   +15.1    +10.3
shift  FF     +5646.9   +7.0     +7.4
====== ====== ========= ======== ============

Routing passes (no rule violation, no open, no short in the final database),
DRC passes in 84 of 420 windows (43,576 markers in the 18 rules that stock
blocks break too, none elsewhere), and LVS passes (opens, shorts, ports,
wells, devices, and every wire of the database in the GDS). rtl, equiv,
structure, grid, electrical, gatesim, crossings, placement, macros, power,
corners, parasitics, constrained, exceptions, sdc, size, coverage, bench,
design and mutants pass. Power is 98.9 mW at SS on the workload (49.1 mW of
it the macros'), the die 278.27 x 140.135 um (38,995 um2), 143,849 placed
cells, 739,450 um of wire.

What failed:

- slack: setup in func at SS, -17.0 ps (below).
- clocks: clock-pin slew at TT 78.1 ps against 60 on one pin,
  u_corr/g_lane[0].u_sched/addr[4] (run 8: 41.5 ps).
- ir: 2.90% on VSS and 2.76% on VDD against 2%, at the east bank macros, as
  in run 8. The grid is unchanged.
- routing, drc and lvs failed only on their pending rows of run 8, under
  which nothing fails any more.


Setup in func at SS misses by 17.0 ps on 5 of 24,005 endpoints (52.2 ps in
all): u_cordic/directions[8] to the phasor's stage-4 outputs px_out[13] to
[17]. The launching register's clock arrives 39 ps after the capturing
registers' (265.8 against 226.5 ps), every cell on the path is SLVT, and the
direction bit reaches its loads through six buffers in a row (140 ps). Run
8's repair at global route could remove buffers and met this group. Run 9's,
with buffer removal off, left the chain.

Our own scripts:

- Slack table (mode func, extracted): every crossing direction meets setup
  and hold at SS and FF. The least are core to half setup at SS, +62.9 ps at
  u_cap_ref1's wd_in[21], and qtr to core hold at FF, +53.3 ps.
- Clock report, SS in func: maximum insertion 362.5 ps (clk_core), 462.9
  (clk_half), 513.7 (clk_qtr), 221.7 (clk_rx). Skew 103.6, 98.3, 103.7 and
  5.1 ps. Crossing pairs core to half 96.1 ps, half to core 115.3, core to qtr
  95.9, qtr to core 161.3 (1,897 of 1,898 over 80). At FF in func clk_core
  and clk_qtr meet insertion and skew, core to half, half to core and core to
  qtr meet 80 ps (56.4, 64.6 and 56.4), and qtr to core reaches 97.2 ps.
  clk_half's worst clock-pin slew is 90.5 ps at SS.
- Design statistics: starting utilization 53.2%, placed 57.3% of the free
  core, 143,849 placed standard cells (2.77 times the estimate), SLVT share
  18.8%.
- Gate level (``make gatesim``): the scan flush passes on all eight chains of
  6_final.v (2,117, 2,117, 2,116, 1,082, 1,082, 1,454, 1,454 and 258 flops),
  and its self-test with a link of chain 3 cut fails as it must. The
  divider-phase simulation passes on the RTL and on 6_final.v, and fails
  without the divider's clear on both.
