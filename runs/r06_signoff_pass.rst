Run 6: second pass to GDS and the first whole sign-off run
==========================================================

Run 6 takes run 3's placed database through the stages of commit fada3de
(the ECO stage with ``ECO_STEPS = vt``), at LANES 1 and 8 threads: the clock
trees with the mux-group buffers on scan_clk and test_mode, hold repair in
mode shift before and after the crossing pads, buffers on bare ports, global
route with the repair margins of ``flow/route_grt.tcl``, detailed route, the
SLVT-swap ECO with its hold guard, fill and GDS. Slack figures in the stage
table are the flow's own, from estimated or global-route parasitics with both
corners loaded, unless they say otherwise.

Stages
------

======================= ============================================================
clock tree (cts)        1,185 s. Means at SS with estimated wires: clk_core
                        313.8, clk_half 409.5, clk_qtr 438.6 ps. Setup repaired
                        to +9.5 ps (margin 10), 7,521 hold buffers in mode func.
shift hold, first       1,081 hold buffers against the shift SDC (worst -91.9 ps
                        before), scan_en freed
pads                    315 s. 154 clk_core registers that launch into clk_half
                        or clk_qtr, on 38 leaves, took 123 pads: their gap to
                        the divided clock's mean is 11.3 to 49.2 ps (clk_half)
                        and 40.3 to 78.3 ps (clk_qtr). 353 hold buffers after.
shift hold, second      11 hold buffers (worst +5.3 ps before, margin 10). Port
                        buffers on s_axi_bresp[0], s_axi_rresp[0] and scan_in[2]
global route            overflow 0 on every layer (M2 47.9%, M3 44.3%, M4 20.4%,
                        M5 9.9%, M6 10.1%, M7 2.4% used). Repair at margins of
                        20 ps setup and 20% slew: 85 slew buffers, setup -10.6
                        ps on 22 endpoints after 1,632 s, 215 hold buffers.
detailed route          44,786 violations after the first pass, 8,561, 6,757,
                        1,006, then 38, 21, 20 and 12 in the guide and stubborn
                        tile passes, and 2 from the 15th pass on: the same two M4
                        spacing violations as run 5, at the pins cap_rdata[64]
                        and cap_rdata[192] of the capture macros u_cap_ref0 and
                        u_cap_fb0. 3 h 40 min at 8 threads, 42.9 GB peak.
ECO                     none in the database that sign-off read (``ECO_STEPS``
                        empty), for lack of time. See below.
======================= ============================================================

Global routing kept to the lower layers: M2 and M3 carry two thirds of the
wire (200,411 and 319,169 um of 780,942 um after detailed routing), while M5
to M7 stay under 11% of their tracks. The first pass of the detailed router
left 44,786 violations, as in run 5, and each of its first three passes took
20 to 31 minutes. Layer adjustments that move wire off M2 and M3 are the
next thing to try.

SLVT-swap ECO, measured but not signed off
------------------------------------------

``flow/eco_vt.tcl`` and ``flow/eco_vt_guard.tcl`` ran on run 6's routed
database in a separate variant, after the database that sign-off read had
been finished without them. With its extraction (sign-off's rules and via
resistances, the slow corner alone) setup in mode func at SS read -44.1 ps
and TNS -393.9 ps before the swaps. 317 cells went to SLVT in six rounds,
which left -20.1 ps and TNS -79.7 ps on 9 endpoints whose paths have no
further cell to swap. SLVT then stands at 18.5% of 145,230 logic cells.

.. image:: r06_final.png

Final cells coloured by unit, from ``scripts/layout_boxes.tcl`` and
``scripts/layout_picture.py`` on 6_final.odb.

Sign-off
--------

``make signoff-run`` with ``SIGNOFF_RUN_ARGS = --record``, which wrote
``runs/signoff.csv``: the whole ``signoff run signoff/abalone_dpd.toml`` in
modes func and shift, -j 8. Timing is one corner a session on the final
layout's extraction.

Slack (signoff slack, worst per mode and corner, ps):

====== ====== ========= ========
mode   corner setup     hold
====== ====== ========= ========
func   SS     -44.1     +23.6
func   TT     +180.1    +13.0
func   FF     +217.2    +2.0
shift  SS     +781.1    -4.0
shift  TT     +788.4    +2.5
shift  FF     +790.5    +2.0
====== ====== ========= ========

Setup in func at SS misses on 26 of 23,888 endpoints (393.9 ps in all), all
in the real-time datapath's supply terms: a 24-cell arithmetic path, mostly
SLVT already, whose launching register's clock arrives 47 ps after the
capturing one's. The hold miss in shift is rx_out against the port budget
at the mean scan_clk arrival, on 42 of 220 outputs (67.9 ps in all).

Electrical: 10 pins over the slew limit at SS, 4 at TT and FF, all on the
scan_clk and test_mode wires to the clk_rx mux group (552 ps at the end of
340 um). The port buffers are all there (scan_in[2] has one), and every
loaded net has parasitics: two rows of run 5 are closed.

Slack table (``scripts/slack_table.tcl``, mode func, extracted, ps): clk_core
to clk_half setup at SS is -6.0 ps at u_cap_fb0's wd_in[17]. The other five
directions between clk_core, clk_half and clk_qtr meet setup and hold at SS
and FF, the least being qtr to core hold at FF (+49.2 ps). Within clk_core
setup at SS is -44.1 ps, as sign-off found.

Clock report (``scripts/clock_report.tcl``, extracted): at SS in func the
maximum insertion is 417.1 ps (clk_core), 571.4 (clk_half), 518.2 (clk_qtr)
and 221.6 (clk_rx), skew 143.5, 198.9, 102.2 and 6.0 ps. The latest sinks of
clk_half and clk_qtr are macro clock pins with 365.8 and 177.3 ps of slew.
Crossing pairs at SS: core to half 56.6 ps, half to core 89.2, core to qtr
99.7, qtr to core 160.7 (1,897 of 1,898 pairs over 80). In shift 61.3, 93.9,
105.6 and 166.6. At FF in func clk_core meets its targets (251.9 ps maximum,
78.4 skew). clk_half and clk_qtr miss on their macro pins.

Design statistics (``scripts/design_stats.tcl``): starting utilization 53.0%,
placed 57.8% of the free core, 145,230 standard cells after routing (2.79
times the estimate), SLVT share 18.3%.

Gate level (``make gatesim``, own scripts): the scan flush passes on all
eight chains of 6_final.v (2,358 bits a chain, 256 past the longest), and its
self-test with chain 3 cut fails as it must. The divider-phase simulation
passes on the RTL and on 6_final.v, and its self-test without the divider's
clear fails on both.

Other checks of the whole run, as far as it had come when this was written:
lock, design, bench, coverage, size, placement, macros, LVS, corners, power,
constrained, exceptions, SDC and crossings pass (crossings and parasitics
only failed on pending rows of run 5 under which nothing failed any more).
Still open were grid, ir, clocks, structure, equiv and rtl. The clock-tree and
pad stages had added 144 cells whose 288 supply pins were on no net, so grid
failed and ir could not be measured. clocks found 117.0 ps of clock slew at TT
on 9 of 11,630 register clock pins, on the leaf that the bank macros share.
Port buffers on the tied outputs s_axi_bresp[0] and s_axi_rresp[0] made loops
and fighting drivers, which failed structure and equiv. In rtl, 3 outputs and
228 registers' next states differ from the RTL, and 76 RTL registers have no
partner. Equivalence of the final and synthesized netlists holds apart from
the two tied outputs, so the differences lie between the RTL and synthesis,
which has not been analysed. DRC, routing, gatesim,
mutants, goals and the record had not finished, so ``runs/signoff.csv`` was
not written.
