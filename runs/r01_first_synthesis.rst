Run 1: first synthesis at LANES 1 and 2
=======================================

The first full synthesis was run at LANES 1 and LANES 2 on the same RTL and the
same script (ORFS Yosys flow with our ``flow/synth.tcl``, slow corner, LVT, RVT
and SLVT allowed, ripple adders restructured by ABC). The counts are of the
synthesized netlist, before scan, tree and repair.

======== ========= ============ ==========
LANES    cells     area (um2)   flops
======== ========= ============ ==========
1        132,149   20,298       11,632
2        143,408   21,574       11,927
======== ========= ============ ==========

One MAC lane costs about 11,300 cells (12,044 cells in the lane module at two
lanes). Both counts are far above the plan's 52,000 placed cells. The
real-time datapath alone came to 51,529 cells against the plan's 27,000 for the
whole real-time path, the term builder to 12,242 and the solver to 11,602.

Decision: LANES = 1, the count nearest 52,000. At one lane a slot costs 377
clk_half cycles with every term active (bench run test=workload), so
corr_cycles_per_sample x mac_lanes / 2 = 188.5 against the goal of 210.

The synthesis that followed added Kogge-Stone carry trees in the clk_core
units and Booth multipliers in the others: 129,258 cells and 20,032 um2 at
LANES 1, with 11,632 flops.

Not checked here: timing, which the placed run measures, and the count at
LANES 3, which is taken as the LANES 2 count plus one lane (about 154,700).
