Run 2: first placed run at full size
====================================

The first run of the whole block through placement, at LANES 1: synthesis with
Kogge-Stone adders in the clk_core units and Booth multipliers elsewhere, the
floorplan from the plan (2:1 die, macros placed by query, pins by edge, the
power grid), scan flop swap and stitching by clock domain, timing-driven global
placement, resizing, detailed placement and a bounded setup repair, with the
slow and fast corners loaded. Flow variant ``lanes1``, flow files as committed
in 5feb3c7, RTL of 5feb3c7. Clocks are ideal. Parasitics are the placement
estimate.

The picture of run 3 (``r03_placed.png``), drawn by
``scripts/layout_boxes.tcl`` and ``scripts/layout_picture.py``, colours the
placed cells by unit, as the later layout pictures do: CORDIC red,
datapath orange, region tables purple, region unit yellow, capture teal,
correlation blue, solver green, AXI slave light green, receive pipe grey and
macros dark.

What went wrong first
---------------------

With placement regions for the real-time column, the tables and the receive
stages, global placement did not converge. The real-time region's overflow
stayed at 0.83 after 10,460 Nesterov iterations::

    10460 |   0.8344 |  1.440943e+07 |   -0.32% |  7.71e+29 |  (realtime)

The run was stopped and the regions were made optional (``FLOW_REGIONS``,
off by default). Without them global placement took 314 s. The unit areas still
follow the plan: the real-time path fills the west, the tables lie between it
and the capture macros, and the solver sits under the north-east corner.

Figures
-------

========================== ===========================================
die                        277.6 x 139.8 um (2:1, 38,810 um2)
synthesized cells          129,258 (20,032 um2)
placed cells               124,469 without taps and fill
placed utilization         52.0% of the free core
SLVT share                 16.3% of the placed cells (limit 35%)
registers on chains        11,624, with 4 synchronizer and 2 divider flops off
========================== ===========================================

Slack from ``scripts/clock_slack.tcl`` on ``3_place.odb`` (ps):

========= ====== ============ ============ ============ ============
clock     corner setup WNS    setup TNS    hold WNS     hold TNS
========= ====== ============ ============ ============ ============
clk_core  SS     6.4          0            28.3         0
clk_half  SS     8.2          0            25.6         0
clk_qtr   SS     634.9        0            40.9         0
clk_rx    SS     248.0        0            46.6         0
clk_core  FF     186.1        0            9.3          0
clk_half  FF     553.6        0            -3.1         -17.5
clk_qtr   FF     751.9        0            -2.9         -27.1
clk_rx    FF     340.7        0            19.2         0
========= ====== ============ ============ ============ ============

Before the repair in ``flow/place_repair.tcl`` the flow's own report gave
``wns max -49.03`` and ``tns max -951.76`` at the slow corner, with
``clk_core period_min = 938.03``. The repair resized 665 cells, 654 of them by
threshold type, and inserted 3 buffers. The hold misses at FF are on the write
data pins of the capture macros (``u_cap_ref0/u_macro/wd_in[*]``) and will be
repaired after the clock tree with both modes' SDCs.

Not checked
-----------

Clock trees, routing and extraction are not built, so these slacks rest on
ideal clocks and estimated wires. The macros' timing views are typical only,
so every figure that rests on them is an estimate. The floorplan check on this
database missed the starting utilization (50.6% against 53%), the receive
stages (the regions were off), and two chains, which were stitched by the
earlier chain split that the check no longer expects.
