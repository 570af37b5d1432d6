Runs 18 and 19: the closing build, stopped in detailed routing
===============================================================

Run 18 is ``make signoff SIGNOFF_RUN_ARGS=--record`` from a clean clone of
commit 83a8f99 with an empty ``build/``, at the pinned 8 flow threads and 12
for the detailed router. Its stages are those of run 17 (the RTL of eeb710c,
the tree stages of ace3b23, the global-route layers of 04492a5 and the ECO
of ddd84b8).

Every stage stamp from synthesis to global route equals run 17's, and the
synthesized netlist is run 17's but for its source paths. Placement repair,
the tree stage and the global-route repair gave the same figures as run 17.

===================== ==================================================================
synthesis, floorplan  538 s and 124 s.
placement             1,284 s, beside a clean CI clone. Repair as in run 15.
clock tree, pads      1,257 s and 467 s. Setup repair ended at +10.3 ps. Hold repair
                      put 5,680 buffers in func and 899 in shift, and the crossing-pads
                      stage 13 more, 6,592 in all.
global route          1,829 s. Overflow 0 after 4 extra iterations. Of the adjusted
                      resources, M2 60.8%, M3 54.5%, M4 33.8%, M5 16.5%, M6 10.9% and
                      M7 2.0% were used, 993,079 um of wire. The repair ended at +20.0
                      ps setup against its 20 ps margin, with 45 hold buffers.
detailed route        stopped at 06:44 in its seventh pass, 161 minutes in.
===================== ==================================================================

Detailed routing, at 12 threads (``5_2_route.log``):

====== ============ ============ ================
pass   violations   time (min)   peak memory (GB)
====== ============ ============ ================
pins   \-           5.9          2.1
0      39,851       30.9         39.6
1      8,146        41.3         42.7
2      6,461        30.4         42.9
3      2,074        18.3         42.9
4      1,438        16.0         42.9
5      1,202        12.9         42.9
====== ============ ============ ================

Run 14, with no rule on the clock trunks, left 35,387 violations after its
first pass and 4,772 after its second, and peaked at 44.0 GB. Run 18's
first-pass count is no lower and its peak is 1.1 GB lower, against the
36 GB aimed at.

The router's report after pass 5 (``5_route_drc.rpt-5.rpt``) gives 1,096 of
the 1,202 violations as Rect Only, 624 on M4, 466 on M5 and 6 on M6, all on
clock trunk nets, for example::

    violation type: Rect Only
        srcs: net:clknet_4_2__leaf_u_table\/table_clk
        bbox = (122.7690, 70.1160) - (122.7930, 70.1520) on Layer M4

    36 net:half_mid_net_151
    33 net:half_tap_net_144
    33 net:clknet_5_13__leaf_core_clk_regs
    24 net:u_table/shadow_entry\[2\].b_clk

The trunk rule of 04492a5 doubled the width on M4 to M7. The technology LEF
gives M4 and M5 ``LEF58_RECTONLY`` and a width table of 0.024, 0.12, 0.216
um and up, so a 0.048 um wire is not a legal width, and where it meets a via
or a single-width stub the union is no rectangle. The router cannot clear
these by rerouting, so the run was stopped. The other 106 violations were
spacing, end-of-line and cut rules, as in run 14's later passes.

Commit 284b9f6 keeps the trunk rule's width single and doubles only its
spacing on M4 to M7, as the tree builder's own rule does.

Not run: the ECO, the final stage, ``signoff run`` and our own scripts, so
run 18 has no sign-off figure.

Run 19: single-width trunks
---------------------------

Run 19 takes run 18's tree stage, in the same build folder, through global
and detailed routing with 284b9f6's trunk rule. The rule went on 319 trunk
nets. Global route cleared its overflow in 4 extra iterations, with the same
demand on every layer as run 18. Its repair ended at +19.9 ps setup against
the 20 ps margin, with 146 hold buffers (run 18: +20.0 ps and 45).

The detailed router's first pass took 29.1 minutes and left 32,760
violations, against run 18's 39,851 and run 14's 35,387, at a peak of
39.5 GB (run 18: 39.6). The run was stopped in the second pass, 44 minutes
in, so that CI could be run on the machine alone. Started again from the same
global route, with the machine otherwise idle, the router repeated the first
pass exactly (32,760 violations, 24.7 minutes), and its second pass left
4,727 violations in 38.4 minutes, against run 18's 8,146 and run 14's 4,772.
That pass peaked at 44.2 GB. The run was stopped at the end of the session in
its third pass. The next closing build, from a clean clone, decides whether
the later passes clear every violation.
