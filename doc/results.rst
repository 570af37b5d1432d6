ABALONE-DPD deliverable results
===============================

The two results that the block is handed over with, from run 21, the release
run of release 1.0 (the record of run 21). Both are measured on its final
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
clk_core to clk_half       153    +70.0      +141.6    +448.7     +60.1     ``u_corr/armed_seen`` (FF hold)
clk_half to clk_core       7      +305.9     +145.2    +547.6     +60.9     ``u_capture/rd_select`` (FF hold)
clk_core to clk_qtr        2      +511.8     +146.6    +692.1     +62.4     ``u_solver/load_ack_sync`` (FF hold)
clk_qtr to clk_core        1,897  +324.3     +65.5     +591.1     +22.2     ``u_table/table_b[189]`` (FF hold)
clk_half to clk_qtr        151    +1,016.7   +134.0    +1,252.1   +58.5     ``u_solver/stored_threshold[103]`` (FF hold)
clk_qtr to clk_half        43     +819.8     +179.6    +1,232.6   +68.9     ``u_bank3/u_macro/raddr_in[4]`` (FF hold)
clk_core to clk_core       6,370  +40.8      +32.2     +370.1     +9.8      ``u_datapath/supply_product[1].re_pair[27]`` SI
clk_half to clk_half       2,174  +65.0      +32.2     +787.4     +4.7      ``u_bank1/u_macro/wen_in``
clk_qtr to clk_qtr         2,907  +2,127.1   +37.6     +2,718.5   +7.4      ``u_coef/u_macro/addr_in[5]``
========================== ====== ========== ========= ========== ========= ================================================

These figures take the macros' hold checks without the 10% derate that the
SDCs carry since e2cdb05. With it, the clk_half to clk_half row's FF hold is
-0.3 ps at the same pin, and clk_qtr to clk_qtr's +2.4 ps (the record of run
22).

``starts`` counts the launching clock's registers with a path into the
capturing clock. Every crossing direction is met at both corners
(``slack_table: every crossing direction met``). The least margin between
clocks is qtr to core hold at FF, +22.2 ps, on the transfer from the shadow
table to the active table, and the least setup margin between clocks is core
to half at SS, +70.0 ps.

Divider phases
--------------

``make gatesim`` runs the divider-phase simulation (``scripts/divider_phase.sh``
and ``tb/divider_phase_tb.sv``) on the RTL and on run 21's final netlist,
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
