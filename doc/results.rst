ABALONE-DPD deliverable results
===============================

The two results that the block is handed over with, from run 22b, the release
run of release 1.1 (the record of run 22b). Both are measured on its final
database and netlist.

Worst slack between the clocks
------------------------------

``make slack-table`` (``scripts/slack_table.tcl``) times the final database in
functional mode, one corner and one check a session, on parasitics extracted
from the final layout. For each direction among clk_core, clk_half and
clk_qtr it gives the worst slack over the paths from the launching clock's
registers into the capturing clock's registers and macro pins. Slack is in
ps, and every figure must be at least 0. The last three rows are the paths
inside each clock, for reference.

========================== ====== ========== ========= ========== ========= ================================================
direction                  starts SS setup   SS hold   FF setup   FF hold   worst endpoint (its check)
========================== ====== ========== ========= ========== ========= ================================================
clk_core to clk_half       153    +77.1      +145.4    +450.4     +62.8     ``u_corr/armed_seen`` (FF hold)
clk_half to clk_core       7      +293.8     +141.7    +538.2     +58.7     ``u_capture/rd_select`` (FF hold)
clk_core to clk_qtr        2      +508.6     +149.0    +690.7     +62.7     ``u_solver/load_ack_sync`` (FF hold)
clk_qtr to clk_core        1,897  +388.6     +66.9     +623.2     +24.1     ``u_table/table_b[206]`` (FF hold)
clk_half to clk_qtr        151    +1,015.1   +134.0    +1,245.2   +59.2     ``u_solver/coef_addr[0]`` (FF hold)
clk_qtr to clk_half        43     +771.1     +176.8    +1,213.8   +72.4     ``u_bank3/u_macro/raddr_in[5]`` (FF hold)
clk_core to clk_core       6,370  +27.7      +31.6     +359.8     +9.6      ``u_datapath/supply_product[1].re_pair[27]`` SI
clk_half to clk_half       2,174  +65.4      +36.3     +778.0     +5.8      ``u_bank2/u_macro/wdata_in[62]``
clk_qtr to clk_qtr         2,907  +2,137.8   +37.5     +2,713.9   +8.3      ``u_table/shadow_a[430]`` SI
========================== ====== ========== ========= ========== ========= ================================================

The macros' hold checks carry the 10% derate of their typical-only views
(55 ps for the kit's 50), so the clk_half to clk_half row's FF hold of +5.8
ps at a correlation bank's write data is held against the derated check.

``starts`` counts the launching clock's registers with a path into the
capturing clock. Every crossing direction is met at both corners
(``slack_table: every crossing direction met``). The least margin between
clocks is qtr to core hold at FF, +24.1 ps, on the transfer from the shadow
table to the active table, and the least setup margin between clocks is core
to half at SS, +77.1 ps.

Divider phases
--------------

``make gatesim`` runs the divider-phase simulation (``scripts/divider_phase.sh``
and ``tb/divider_phase_tb.sv``) on the RTL and on run 22b's final netlist,
``6_final.v`` with the cells' Verilog models, from the 64 starts of
``tests/cases/divider_phase_seeds.txt``. Each start puts the two dividers and
their copies in a random state at power-up. The run holds rst_n low from
power-up, then releases and asserts it again at each of the four phases of
clk_qtr, shifts 200 scan_clk cycles in shift mode, and releases rst_n twice
more. On every clk_core edge it checks that:

- clk_half and clk_qtr change only on clk_core rising edges (on scan_clk edges
  in shift mode), and every clk_qtr rising edge is a clk_half rising edge;
- half_phase is high in exactly the cycles that end on a clk_half rising
  edge, from 12 clk_core edges into the power-up reset on;
- out of reset, clk_half rises on every second clk_core rising edge and
  clk_qtr on every fourth;
- the three domain resets leave reset together, on a clk_qtr rising edge, at
  the same number of clk_core edges after rst_n rises in every release.

================ ======= ================ ====== ==========================================
level            starts  out of step      failed releases
================ ======= ================ ====== ==========================================
RTL              64      25 (2 with no    0      448 of 448 on a clk_qtr rising edge, 14
                         clear on rst_n)         clk_core edges after rst_n rises
final netlist    64      28 (2 with no    0      448 of 448 on a clk_qtr rising edge, 14
                         clear on rst_n)         clk_core edges after rst_n rises
================ ======= ================ ====== ==========================================

So after every reset, and after scan shift, the domains leave reset on the
clk_core rising edge 14 edges after rst_n rises, which is a clk_qtr rising
edge and so a clk_half rising edge. From there clk_half rises on that edge
and every second clk_core rising edge after it, and clk_qtr on that edge and
every fourth. In the netlist's first start, for example, rst_n rises after
clk_core edge 48 and the domains leave reset on edge 62. After the shift the
same holds: rst_n rises after edge 550 and the domains leave reset on edge
564. Each netlist run checked 672 half_phase cycles, 174 clk_half and 84
clk_qtr periods and 7 releases. A start is out of step when a divider and its
copy power up in different states, which the divider clear in reset mends.

The simulation's self-tests fail, as they must, on copies without the
clk_half divider's clear (RTL and netlist), without the divider clears in
reset and with the clk_qtr divider's output inverted (RTL).
