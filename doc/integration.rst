ABALONE-DPD integration notes
=============================

``abalone_dpd`` is one flat ASAP7 block of 279.157 um by 140.579 um (run 22b),
with nine SRAM macros, one VDD and VSS pair, two functional clock inputs and a
scan clock. Samples enter on the north edge and leave on the south edge, and
a 129-bit receive bus crosses it from the west edge to the east edge along the
north side. This note gives the transceiver top what it needs to place,
connect, clock, power and test the block. The ports, registers and their
behaviour are specified in the ABALONE-DPD interface, and the reasons behind
the floorplan and the clocks in the ABALONE-DPD specification.

The block is signed off: run 22b, the release run of release 1.1, ended
``SIGNOFF PASS``. Figures come from run 22b unless another run is named, and
the runs are recorded in ``runs/``.

Placement
---------

The pins are placed for the block in R0, with the transmit source to the
north, the DAC and the observation receiver to the south, and the receive
chain's two neighbours to the west and the east. Positions below are in um
from the die's south-west corner, in run 22b's final database.

The real-time path fills the west of the die, and the nine macros stand east
of it with a 2 um halo each. In each pair below the first instance is the
lower one.

============================== ================== ============= ==================== ===================
instances                      macro              orientation   x (um)               y (um)
============================== ================== ============= ==================== ===================
``u_cap_ref0``, ``u_cap_ref1`` fakeram_256x64     MY            164.157 to 180.877   1.104 to 85.152
``u_cap_fb0``, ``u_cap_fb1``   fakeram_256x64     R0            198.877 to 215.597   1.104 to 85.152
``u_bank0``, ``u_bank2``       fakeregfile_128x64 MY            243.434 to 251.794   1.104 to 68.304
``u_bank1``, ``u_bank3``       fakeregfile_128x64 R0            269.794 to 278.154   1.104 to 68.304
``u_coef``                     fakeram7_64x28     R0            263.524 to 278.154   119.328 to 125.328
============================== ================== ============= ==================== ===================

Ports
-----

Every signal pin is on the die edge. North and south pins are on M5 at a
0.144 um pitch, west and east pins on M4 and M6. The groups on the north and
south edges are in bit order. The receive pins are not in order, because 130
pins do not fit in order in the 12 um band on one layer. The placer spread
them over M4 and M6, so each pin's position must be taken from the abstract.

.. list-table::
   :header-rows: 1
   :widths: 8 30 6 8 18 10 20

   * - edge
     - ports
     - dir
     - layer
     - position (um, run 22b)
     - clock
     - budget outside
   * - north
     - ``tx_env[9:0]``, ``tx_i[15:0]``, ``tx_q[15:0]``, ``tx_valid``
     - in
     - M5
     - x 137.5 to 143.5
     - clk_core
     - input 400 ps
   * - north
     - ``clk_core``
     - in
     - M5
     - x 162.3
     - \-
     - \-
   * - north
     - ``half_phase``
     - out
     - M5
     - x 162.4
     - clk_core
     - output 490 ps
   * - north
     - ``s_axi_*`` (AXI4-Lite, 106 pins)
     - in, out
     - M5
     - x 234.0 to 249.2
     - clk_half
     - 890 ps each way
   * - north
     - ``s_axi_aresetn``
     - in
     - M5
     - among the AXI pins, x 235.7
     - async
     - \-
   * - south
     - ``dac_env[9:0]``, ``dac_i[15:0]``, ``dac_q[15:0]``, ``dac_valid``
     - out
     - M5
     - x 134.9 to 140.9
     - clk_core
     - output 490 ps
   * - south
     - ``fb_i[11:0]``, ``fb_q[11:0]``, ``fb_valid``
     - in
     - M5
     - x 181.0 to 184.4
     - clk_core
     - input 445 ps
   * - south
     - ``rst_n``, ``scan_clk``, ``scan_en``, ``scan_in[7:0]``,
       ``scan_out[7:0]``, ``test_mode``
     - in, out
     - M5
     - x 217.7 to 220.4
     - see Scan
     - see Scan
   * - west
     - ``rx_in[128:0]``, ``clk_rx``
     - in
     - M4, M6
     - y 127.4 to 139.2
     - clk_rx
     - input 460 ps
   * - east
     - ``rx_out[128:0]``
     - out
     - M4, M6
     - y 127.4 to 139.3
     - clk_rx
     - output 460 ps

A budget is the time left to the logic outside. It counts from the mean
arrival of the port's clock at the block's port registers (Clock latency,
below), and every minimum delay is 0 ps. The block was timed with every input
driven by a BUFx2_ASAP7_75t_R and every output loaded with 4 fF. A port that
the top drives more weakly or loads more heavily must be timed with the
Liberty models and the top's own wires.

rst_n and s_axi_aresetn are asynchronous. Each reaches only its own two-flop
synchronizer, within 800 ps for rst_n and 1,600 ps for s_axi_aresetn inside
the block, so the top need not time them to a clock.

Clocks
------

================ =========== ============ ================================================
clock port       frequency   period       use
================ =========== ============ ================================================
``clk_core``     1.125 GHz   889 ps       samples, and the source of clk_half and clk_qtr
``clk_rx``       983.04 MHz  1,017.25 ps  receive bus only, asynchronous to clk_core
``scan_clk``     100 MHz     10 ns        scan shift and capture, held low in functional
                                          mode
================ =========== ============ ================================================

clk_half (562.5 MHz) and clk_qtr (281.25 MHz) are made inside the block by two
divider flops on the clk_core root. Of the two, only clk_half times a
functional port, the AXI4-Lite slave's. Every clock was timed with 27 ps of
setup uncertainty and 8 ps of hold uncertainty, and with 5% on-chip
variation. No path joins clk_rx to the other clocks.

Clock latency
~~~~~~~~~~~~~

The table gives the late arrival at the register and macro clock pins,
counted from the clock's own port, for each clock that a port is timed
against. Arrivals are min / mean / max in ps, from the block's clock report on
run 22b's routed and extracted database. No TT figure was measured, because
the clock report runs at SS and FF only.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24

   * - clock, from its port
     - run 22b, SS
     - run 22b, FF
   * - clk_core, from ``clk_core``
     - 288.1 / 304.5 / 328.0
     - 184.1 / 198.6 / 219.2
   * - clk_half, from ``clk_core``
     - 302.1 / 326.1 / 363.0
     - 195.9 / 207.7 / 232.4
   * - clk_qtr, from ``clk_core``
     - 311.3 / 336.8 / 367.3
     - 197.1 / 217.7 / 241.5
   * - clk_rx, from ``clk_rx``
     - 209.1 / 212.9 / 217.0
     - 146.3 / 150.0 / 154.0
   * - all registers, from ``scan_clk`` (shift)
     - 412.0 / 489.7 / 545.1
     - 292.9 / 325.2 / 363.9

The mean is the figure that the top must balance. The logic outside that
exchanges data with a port must be clocked at the moment the port's clock
reaches the block's pin plus the block's mean latency for that clock, at
every corner. For example, at SS in run 22b, a register outside that drives
``tx_i`` is clocked 304.5 ps after clk_core reaches the block's pin, and it
then has 400 ps for its clock-to-output and its wire. The same register at FF
is clocked 198.6 ps after the pin, so the top's own tree must track the
block's latency from one corner to the other, not only match it at one.

Note that the AXI4-Lite master is clocked by clk_core but balanced against
clk_half, whose registers stand 21.6 ps later than clk_core's at SS in run
22b (326.1 against 304.5 ps) and 9.1 ps later at FF (207.7 against
198.6 ps). The receive neighbours balance against clk_rx alone.

Insertion delay, skew and the crossing pairs meet their targets at SS and FF
in both modes in run 22b (ABALONE-DPD specification, Clock trees). They are
the block's own targets and do not change the budgets above.

half_phase and the AXI4-Lite master
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top has no clk_half. The master runs on clk_core and uses half_phase to
find the clk_core edges that are clk_half rising edges. half_phase is high in
each clk_core cycle that ends on a clk_half rising edge, and the slave samples
and drives its AXI4-Lite signals on those edges only. The master changes its
signals on the clk_core edge that ends a half_phase cycle, which is a clk_half
rising edge, and samples the slave's on the next such edge (ABALONE-DPD
interface, Ports). In RTL that is a register update enabled by half_phase.
The testbench's master is a zero-delay model that drives in the marked cycle
itself, which presents the same values to each clk_half edge.

half_phase is driven from a copy of the dividers on the clk_core tree and is
timed like the DAC outputs (490 ps on clk_core). It is correct from 12 clk_core
edges into the power-up reset on, while rst_n is still low, in the gate-level
divider-phase simulation of run 22b's final netlist. rst_n does not stop the
divided clocks, and its divider clear never cancels an edge that half_phase
has announced (ABALONE-DPD specification, Clocks and resets). The master
therefore stays in step through rst_n and needs no reset from it.

Both directions are then timed as the constraints give them, launched on a
clk_half rising edge with 890 ps of the 1,778 ps period outside the block.
The minimum delay of 0 ps on the inputs covers a master whose clock-to-output
is shorter than the clock skew between it and the block.

Resets
------

================= ============================ ============ =================================
reset             minimum length               synchronizer clears
================= ============================ ============ =================================
``rst_n``         32 clk_core cycles (28.4 ns) clk_core     real-time path, capture,
                                                            correlation, solver, the
                                                            dividers' phase
``s_axi_aresetn`` 4 clk_half cycles (7.1 ns)   clk_half     AXI4-Lite slave and its registers
================= ============================ ============ =================================

Both are active low, asserted asynchronously and released through a two-flop
synchronizer. Either may be asserted at any time, alone or with the other.
The receive stages have no reset, so ``rx_out`` shows whatever the two stages
hold until two clk_rx edges after clk_rx starts.

rst_n alone does the following (ABALONE-DPD interface, Where requests meet
and Resets):

- Up to five more samples leave the dac ports after rst_n falls. From the
  sixth clk_core edge on, dac_valid is low and dac_i and dac_q are zero until
  the stream restarts after the release.
- The divided clocks keep running, so every clk_half and clk_qtr register
  sees the reset on its own edges. All three domains leave reset together on
  the 14th clk_core rising edge after rst_n rises, a clk_qtr rising edge.
- The region table returns to the identity. An adaptation in flight ends and
  STATUS.RESULT reads 0.
- The solver then writes the identity into both coefficient buffers, which
  takes 64 clk_qtr cycles (228 ns), and STATUS.READY rises.
- The AXI4-Lite slave keeps serving its own registers, which keep their
  values, and COEF writes. A COEF read or START write that the master sees
  answered by the sixth clk_core edge after rst_n falls completes with OKAY,
  and one still open after that edge completes with SLVERR. A new one waits
  with AWREADY or ARREADY low until READY rises.

s_axi_aresetn alone returns the thresholds, LAMBDA, LOOP_DELAY, SWEEPS and
STATUS.START_IGNORED to their reset values and drops any access in flight.
AWREADY and ARREADY stay low while it is held. They rise in the first
clk_half cycle after the synchronizer releases, or, while READY is low, in the
clk_half cycle after a request appears. An adaptation in flight goes on with
its own snapshot, and the next one starts from the identity if the reset
thresholds differ from those the coefficients were solved for.

At power-up the top should hold both resets low with clk_core and clk_rx
running, test_mode and scan_en low and scan_clk low, for at least the
minimum lengths above, and may release them in either order. The divider-phase
simulation releases s_axi_aresetn 16 clk_core edges into the reset and rst_n
after 48, and the master may act on half_phase from the release of
s_axi_aresetn on. The first access after either reset is served normally.

After a scan session every register holds shifted data, the AXI4-Lite
registers and the divider copies included. Both resets must then be applied
for their minimum lengths, with test_mode low and clk_core running, before
functional use.

Scan
----

There are eight chains, from ``scan_in[7:0]`` to ``scan_out[7:0]`` on the
south edge, each inside one clock domain, so no lockup latch is needed. Every
register is on a chain except the two reset synchronizers and the two
divider flops (ABALONE-DPD specification, Scan). Run 22b, on later RTL than
run 14, has 16 more clk_core registers.

===== ========= ================================ ============== ===============
chain domain    ports                            flops, run 14  flops, run 22b
===== ========= ================================ ============== ===============
0     clk_core  ``scan_in[0]``, ``scan_out[0]``  2,117          2,122
1     clk_core  ``scan_in[1]``, ``scan_out[1]``  2,117          2,122
2     clk_core  ``scan_in[2]``, ``scan_out[2]``  2,116          2,122
3     clk_half  ``scan_in[3]``, ``scan_out[3]``  1,082          1,082
4     clk_half  ``scan_in[4]``, ``scan_out[4]``  1,082          1,082
5     clk_qtr   ``scan_in[5]``, ``scan_out[5]``  1,454          1,454
6     clk_qtr   ``scan_in[6]``, ``scan_out[6]``  1,454          1,454
7     clk_rx    ``scan_in[7]``, ``scan_out[7]``  258            258
===== ========= ================================ ============== ===============

A full load takes as many scan_clk cycles as the longest chain, 2,122 in run
22b (21.2 us at 100 MHz). The scan flush on run 22b's final netlist passed a
pattern through all eight chains, each in exactly its length.

================= =========== ================================================================
control           functional  test
================= =========== ================================================================
``test_mode``     0           1 puts scan_clk on all four tree roots. It is static and may
                              change only while every clock is low.
``scan_en``       0           1 shifts the chains and opens every clock gate, 0 captures on
                              scan_clk.
``scan_clk``      held low    100 MHz shift and capture clock.
``clk_core``      running     held low.
``clk_rx``        running     held low.
``rst_n``         as needed   held high.
``s_axi_aresetn`` as needed   held high.
================= =========== ================================================================

In shift mode every port, scan_in and scan_out among them, is timed against
scan_clk with 4 ns of its 10 ns outside on each side, counted from the mean
scan_clk arrival at the registers (489.7 ps at SS in run 22b). In functional
mode each scan port has half of its chain's clock period, a path that no
functional transfer uses while scan_en is low.

Power
-----

The grid is one VDD and VSS pair over the whole block. M1 and M2 carry the
rows' followpins, and M5, M6 and M7 straps cover the core and the macros.
The block's supply pins are its M8 and M9 straps, which the top connects to.

===== ======= ========================= ======= ======== =========================================
net   layer   direction                 straps  width    centre lines (run 22b)
===== ======= ========================= ======= ======== =========================================
VSS   M8      west to east, full width  13      1.6 um   y = 3.080 + 10.8 k, k = 0 to 12
VDD   M8      west to east, full width  13      1.6 um   y = 6.280 + 10.8 k, k = 0 to 12
VSS   M9      south to north, full      26      1.6 um   x = 3.026 + 10.8 k, k = 0 to 25
              height
VDD   M9      south to north, full      26      1.6 um   x = 6.226 + 10.8 k, k = 0 to 25
              height
===== ======= ========================= ======= ======== =========================================

The M8 straps run from x = 1.026 to 278.154 um and the M9 straps from
y = 1.071 to 139.329 um, over the core. A VDD and VSS pair takes 4.8 um of
each 10.8 um pitch. The top's grid lands on these straps, at their pitch and
offset or a multiple of it, so that its own straps overlap the block's on the
same net.

The macros' supply pins are M4 rails inside each macro, which the block's M5
straps, running over the macros, reach from above. The top makes no
connection to a macro.

============================== ===== ========== ==================================
macro                          count each       place
============================== ===== ========== ==================================
fakeram_256x64 (capture)       4     3 mW       south, east of the real-time column
fakeregfile_128x64 (bank)      4     4 mW       south-east corner
fakeram7_64x28 (coefficients)  1     1 mW       north-east, under the receive band
============================== ===== ========== ==================================

The specification gives the macros these draws, 29 mW in all, for the drop
analysis. The banks draw the most for their area, and the worst drop is at
``u_bank1`` in the south-east corner. On the testbench's sustained workload
the block drew 99.1 mW at SS in run 22b (about 157 mA at 0.63 V), 49.1 mW of
it in the macros.

The static drop is measured from the block's M8 and M9 pins, so it is the
block's own share. The top's drop up to those pins adds to it at every cell.

===== ================ ====================== ==============================
rail  limit            run 22b                left under the limit
===== ================ ====================== ==============================
VDD   2% (12.6 mV)     1.62% (10.2 mV)        0.38% (2.4 mV)
VSS   2% (12.6 mV)     1.49% (9.41 mV)        0.51% (3.2 mV)
===== ================ ====================== ==============================

Routing over the block
----------------------

The block's signals use M1 to M7, and its abstract obstructs M1 to M7 over
the whole outline. The top may route over the block on M8 and M9 only, in the
6.0 um between strap pairs and parallel to them, west to east on M8 and south
to north on M9.

The receive band is the top 12 um of the core, from y = 127.32 to 139.32 um,
along the whole north edge. The block carries the receive bus through it on
M4 and M6, with the first stage within 10.4 um of the west pins, the
second within 10.4 um of the east pins and the repeaters in the rows under
the band. No macro lies under it. For the top this means that the west
neighbour's receive bus must reach the block at that height, and the east
neighbour takes ``rx_out`` at the same height on the other side. The north
pins stand on the die edge above the band, and the block takes their signals
across it.

Hand-off files
--------------

``make handoff`` writes the hand-off views into ``build/handoff/``, and
``make handoff-check`` loads each in the tool that reads it (the record of
the hand-off views).

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - file
     - use
   * - ``abalone_dpd.gds``
     - Layout for the top's stream-out. The kit has no layout for the
       fakeram and fakeregfile macros, so the stream references the three
       macro names with no structure for them (run 22b's stream).
   * - ``abalone_dpd.lef``
     - Abstract for the top's placement and routing: the outline, every pin
       on its layer and edge, obstructions on M1 to M7, and the M8 and M9
       straps as the supply pins.
   * - ``abalone_dpd_func_SS.lib``, ``abalone_dpd_func_TT.lib``,
       ``abalone_dpd_func_FF.lib``
     - Port timing in functional mode at SS, TT and FF, for the top's STA.
       The models have no arcs at the ports timed against clk_half and
       clk_qtr (the AXI4-Lite slave, s_axi_aresetn and scan chains 3 to 6),
       since those clocks are generated inside the block, and they carry no
       derate. The top times those ports from the SDC's budgets, or flat.
   * - ``abalone_dpd_shift_SS.lib``, ``abalone_dpd_shift_TT.lib``,
       ``abalone_dpd_shift_FF.lib``
     - Port timing in shift mode, against scan_clk.
   * - ``abalone_dpd.v``
     - Final netlist, for the top's netlist, LVS and gate-level simulation.
   * - ``abalone_dpd_SS.spef``, ``abalone_dpd_TT.spef``,
       ``abalone_dpd_FF.spef``
     - Parasitics of the routed block, for flat STA at the top. The kit has
       one set of extraction rules, so the three files are one extraction.
   * - ``abalone_dpd.func.sdc``, ``abalone_dpd.shift.sdc``
     - The block's constraints in each mode, for flat STA and as the source
       of the budgets above.
   * - ``abalone_dpd.odb``, ``abalone_dpd.def``
     - The routed database and its DEF.
   * - ``MANIFEST``
     - The commit and the run that made the files, with the size and
       sha256 of each.

What was not checked
--------------------

- The macros' views are typical only. Their timing carries a 10% derate at
  every corner, so every figure that passes through a macro is an estimate:
  the latency to the macro clock pins, the paths to and from the macros,
  their power and the Liberty models' figures that rest on them.
- The kit has no antenna rules, so antennas were not checked on the block or
  on its ports, and sign-off's antenna check does not apply.
- No TT clock latency was measured.
- Sign-off's drc ran on 84 of the die's 420 windows, which it draws, and
  took the macros as their LEF pins in drc and LVS.
- Top-level wires on M8 and M9 over the block were not modelled. The block
  was extracted and timed with no wire over it but its own straps.
- The hand-off views were written and loaded once (the record of the
  hand-off views). The Liberty models were not compared with flat timing of
  the block at the top.

Open items
----------

- Hold at FF has 5.8 ps of margin in run 22b, in func and in shift, with the
  macros' hold checks carrying their 10% derate. In both modes the worst path
  is the clk_half path into ``u_bank2/u_macro/wdata_in[62]``. The top's flat
  STA may see this margin move with its own parasitics and clock arrivals.
- The GDS holds no layout for the nine macros. The top must merge its own
  views of fakeram_256x64, fakeregfile_128x64 and fakeram7_64x28, or treat
  them as black boxes in its DRC and LVS.
