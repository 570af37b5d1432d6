Run 3: placement of the committed flow from a clean checkout
============================================================

This is the CI sequence (``.ci/run``, that is ``make ci``) run on a fresh
clone of commit ddcc3c0 with an empty HOME, at LANES 1 and 8 threads, and then
``make check_floorplan early`` again after the stale pending row was dropped
(448f44d). The placement stages were kept, since their inputs were unchanged.
Compared with run 2 the floorplan is sized from the measured netlist area, the
receive stages keep their regions, the other regions are dropped after global
placement, the chains are split 3/2/2/1 and the idle legs of the clock muxes are
cut in the SDCs. Clocks are ideal. Parasitics are the placement estimate.

.. image:: r03_placed.png

============================ ===============================================
stage times                  synth 389 s, floorplan 121 s, place about 1,200 s
die                          277.6 x 139.8 um
starting utilization         53.0% (floorplan check)
placed cells                 132,105 without taps and fill
placed utilization           53.8% of the free core, 50 to 59% per region
SLVT share                   16.1%
scan                         11,624 flops on 8 chains, each in one domain
floorplan check              64 items, 0 missed, 2 not held (regions off)
signoff --early              lock N/A (no lock beside a clone), placement,
                             sdc, constrained and exceptions pass
============================ ===============================================

Slack from ``scripts/clock_slack.tcl`` on ``3_place.odb`` (ps):

========= ====== ============ ============ ============ ============
clock     corner setup WNS    setup TNS    hold WNS     hold TNS
========= ====== ============ ============ ============ ============
clk_core  SS     -9.8         -34.7        33.3         0
clk_half  SS     -18.4        -20.8        26.6         0
clk_qtr   SS     577.5        0            41.0         0
clk_rx    SS     118.1        0            11.9         0
clk_core  FF     158.1        0            11.7         0
clk_half  FF     385.1        0            -6.2         -39.9
clk_qtr   FF     725.1        0            -7.0         -96.9
clk_rx    FF     220.6        0            0.2          0
========= ====== ============ ============ ============ ============

Setup misses at SS are 8 clk_core and 2 clk_half endpoints, within the target
of -45 ps for the placed design. The hold misses at FF (15 clk_half and 27
clk_qtr endpoints) are left to hold repair after the clock tree, which is not
built yet.

Not checked: clock trees, routing, extraction and everything after them.
OpenROAD crashed (segmentation fault) when one session asked for more than a
dozen of these path sets, so ``clock_slack.tcl`` runs one corner and check a
session.
