Run 5: first pass through routing
=================================

Run 5 takes run 3's placed database through the stages of commit b9824ba:
the clock trees of run 4c, the functional repair, hold repair in mode shift,
the crossing pads, global and detailed routing with antenna repair and fill,
at LANES 1 and 8 threads. Slack figures here are the flow's own, from
estimated or global-route parasitics with both corners loaded. Sign-off's
figures, from extracted parasitics one corner at a time, are in the runs
table.

.. image:: r05_routed.png

Routed cells coloured by unit, from ``scripts/layout_boxes.tcl`` and
``scripts/layout_picture.py`` on the detailed-routed database.

Stages
------

======================= ============================================================
clock tree (cts)        1,388 s. Means at SS: clk_core 320.5, clk_half 420.9,
                        clk_qtr 450.7 ps. Setup repaired to +9.5 ps (margin 10),
                        7,934 hold buffers in mode func.
shift hold (cts)        2,060 hold buffers against the shift SDC, scan_en freed
pads                    302 s. 154 clk_core registers that launch into clk_half
                        or clk_qtr, on 38 leaves, took 126 pads. Their gap to
                        the divided clock's mean went to 16 to 54 ps (clk_half)
                        and 46 to 84 ps (clk_qtr). 337 hold buffers after.
global route            overflow 0 on every layer (M2 48%, M3 45% used). Setup
                        after repair -12.4 ps on 11 endpoints, hold repaired
                        with 118 buffers, no antenna violation. 30 min.
detailed route          44,059 violations after the first pass, 8,055, 6,153,
                        720, 265, 83, 46, 16, then 2 after the guide and stubborn
                        tile passes. No antenna violation after it. 3 h 14 min
                        at 8 threads, 43.6 GB peak.
======================= ============================================================

Detailed routing converged slowly: each of its first three passes took 25 to
35 minutes. The first pass left 44,059 violations, so the next run should look
at pin access on M2 and M3 and at the macro pin edges before it is started.
