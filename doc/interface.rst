ABALONE-DPD interface
=====================

The transceiver top sees ``abalone_dpd`` through the ports below and programs
it through AXI4-Lite registers. Wherever two requests can meet on one register
or resource, the outcome is given.

Ports
-----

=================== ===== ====== =========== ======== ==================================================
port                width dir    clock       edge     description
=================== ===== ====== =========== ======== ==================================================
clk_core            1     in     \-          north    1.125 GHz sample clock
tx_i, tx_q          16    in     clk_core    north    transmit sample, signed
tx_env              10    in     clk_core    north    tracker envelope, unsigned
tx_valid            1     in     clk_core    north    sample valid
half_phase          1     out    clk_core    north    high in the clk_core cycle that ends on a clk_half rising edge
s_axi_*             \-    \-     clk_half    north    AXI4-Lite slave, 12-bit address, 32-bit data, no AxPROT
s_axi_aresetn       1     in     async       north    resets the slave and its registers
dac_i, dac_q        16    out    clk_core    south    predistorted sample
dac_env             10    out    clk_core    south    envelope, delayed with the sample
dac_valid           1     out    clk_core    south    output valid
fb_i, fb_q          12    in     clk_core    south    observation receiver, scaled to the transmit level
fb_valid            1     in     clk_core    south    feedback valid
rst_n               1     in     async       south    resets everything but the AXI4-Lite slave and rx_pipe
scan_clk            1     in     \-          south    100 MHz shift clock
test_mode           1     in     static      south    1 selects scan_clk on every tree root
scan_en             1     in     scan_clk    south    1 shifts the chains
scan_in, scan_out   8     in/out scan_clk    south    one bit per chain
clk_rx              1     in     \-          west     983.04 MHz receive clock
rx_in               129   in     clk_rx      west     receive bus in
rx_out              129   out    clk_rx      east     receive bus out, exactly two clk_rx stages later
=================== ===== ====== =========== ======== ==================================================

The AXI4-Lite signals are s_axi_awaddr[11:0], s_axi_awvalid, s_axi_awready,
s_axi_wdata[31:0], s_axi_wstrb[3:0], s_axi_wvalid, s_axi_wready,
s_axi_bresp[1:0], s_axi_bvalid, s_axi_bready, s_axi_araddr[11:0],
s_axi_arvalid, s_axi_arready, s_axi_rdata[31:0], s_axi_rresp[1:0],
s_axi_rvalid and s_axi_rready. They are sampled and driven on clk_half rising
edges. The master outside runs on clk_core. It changes its signals on the
clk_core edge that ends a cycle marked by half_phase, which is a clk_half
rising edge, and samples the slave's on the next such edge. Each side then
has 890 ps of the clk_half period outside the block, as the port budgets
below give. The testbench's master is a zero-delay model that drives its
signals at the falling clk_core edge inside the marked cycle, so each
clk_half edge takes the same values as from a master that launched on the
edge before.

Port timing, counted from the mean clock arrival at the port registers:

=================== ========================= ==========
ports               budget                    clock
=================== ========================= ==========
tx_*                input 400 ps              clk_core
fb_*                input 445 ps              clk_core
dac_*               output 490 ps             clk_core
s_axi_*             input and output 890 ps   clk_half
rx_in               input 460 ps              clk_rx
rx_out              output 460 ps             clk_rx
=================== ========================= ==========

Inputs are driven by BUFx2_ASAP7_75t_R and outputs carry 4 fF.

Sample stream
-------------

A sample on tx_i, tx_q, tx_env and tx_valid at clk_core edge t appears on
dac_i, dac_q, dac_env and dac_valid at edge t + 18. A sample with tx_valid low
is processed as zero, so dac_i and dac_q are zero and dac_valid is low. Its
envelope passes unchanged. The stream never stalls, and no register write
changes the output except through a table load. After rst_n falls, up to five
more samples leave the dac ports. From the sixth clk_core edge on, dac_valid is
low and dac_i and dac_q are zero until the stream restarts with the sample
taken at the 15th clk_core edge after rst_n rises.

Registers
---------

Addresses are byte addresses, and bits 1:0 are ignored. Unlisted addresses answer
SLVERR and read zero. Writes to read-only registers are ignored with OKAY.
s_axi_wstrb selects the bytes written. Bits outside the fields read 0 and
ignore writes.

======= ========== ======= ========== ====================================================
address name       access  reset      fields
======= ========== ======= ========== ====================================================
0x000   ID         RO      0xAB0D01nn [31:16] 0xAB0D, [15:8] version 1, [7:0] LANES
0x004   CONTROL    WO      0          [0] START, write 1 to start an adaptation, reads 0
0x008   STATUS     RO, W1C 0x00000000 see below
0x010   THRESHOLD1 RW      0x1000     [15:0] T1
0x014   THRESHOLD2 RW      0x2000     [15:0] T2
...     ...        ...     ...        Tk at 0x00C + 4k, reset 4096 k
0x028   THRESHOLD7 RW      0x7000     [15:0] T7
0x030   LAMBDA     RW      0x000400   [23:0] diagonal load
0x034   LOOP_DELAY RW      0          [4:0] D, clk_core cycles
0x038   SWEEPS     RW      4          [3:0] Gauss-Seidel sweeps
0x03C   ACC_CYCLES RO      0          [23:0] clk_half cycles of the last accumulation,
                                      reads 0 from the start of PHASE 2 and counts up
                                      during the block
0x100   COEF0      RO      0x00001000 [15:0] I, [31:16] Q, each sign-extended from 14 bits
...     ...        ...     ...        COEFk at 0x100 + 4k
0x164   COEF25     RO      0          coefficient 25
======= ========== ======= ========== ====================================================

STATUS fields:

===== ============== ====== =====================================================
bits  name           acc    meaning
===== ============== ====== =====================================================
0     BUSY           RO     an adaptation is in progress
1     READY          RO     the adaptation logic is out of reset and filled
4:2   PHASE          RO     0 idle, 1 capture, 2 accumulate, 3 solve and load
10:8  RESULT         RO     last adaptation: 0 none, 1 done, 2 thresholds refused,
                            3 lambda refused, 4 capture aborted, reads 0 while
                            BUSY is set
12    START_IGNORED  W1C    a START came while BUSY was set
13    IDENTITY_START RO     the last solve started from the identity
===== ============== ====== =====================================================

BUSY, READY, PHASE, RESULT and IDENTITY_START belong to the adaptation logic
and read 0 after rst_n. READY rises once the identity fill is done.
START_IGNORED belongs to the slave and is reset by s_axi_aresetn. ACC_CYCLES is
reset by rst_n.

An adaptation
-------------

Firmware writes the thresholds, LAMBDA, LOOP_DELAY and SWEEPS, then writes
START. The adaptation snapshots all four at once and refuses to start, with
RESULT 2, unless T1 < T2 < ... < T7, or with RESULT 3 if LAMBDA is zero
(RESULT 2 where both apply). A refused START leaves BUSY low. Otherwise BUSY
rises and PHASE steps through:

1. capture: PHASE reads 1 once the capture unit is armed. The block starts at
   the first clk_core cycle after that in which dac_valid is high and takes
   1024 consecutive valid samples, with the feedback D cycles later. A gap in
   either stream ends the adaptation with RESULT 4.
2. accumulate: a clear pass of 128 clk_half cycles, then the block. ACC_CYCLES
   gives the cycles of the block without the clear. With every term active and
   two lanes it is at most 210 x 1024.
3. solve and load: the sweeps, the table build and the load.

BUSY then falls with RESULT 1. A STATUS read accepted after a START's write
response shows that START's outcome. The capture unit, the solver and the
shadow table use only the snapshot.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - A write and a read of one register in one clk_half cycle
     - The read returns the value before the write.
   * - START while BUSY
     - Ignored, and START_IGNORED is set.
   * - START while READY is low
     - AWREADY stays low until READY rises, and the START is then taken.
   * - Threshold, LAMBDA, LOOP_DELAY or SWEEPS write during an adaptation
     - The register changes at once. The adaptation in flight keeps its snapshot. The next one starts from the identity if its thresholds differ from the stored set.
   * - COEF read during a solve
     - Returns the last completed solution. The read waits for a free coefficient RAM cycle, at most 64 clk_qtr cycles.
   * - Table load against the sample stream
     - Each output sample uses one whole table, old or new.
   * - Capture gap
     - RESULT 4. The table and coefficients are unchanged.
   * - rst_n during an adaptation
     - The adaptation ends. RESULT reads 0, the table is the identity again, and the registers keep their values.
   * - rst_n during a COEF read or a START write
     - An accepted access that the master sees answered by the sixth clk_core edge after rst_n falls completes with OKAY. Such a COEF read returns the coefficient from before the reset, and the reset ends any adaptation that such a START began. An access still open after that edge completes with SLVERR. A new one waits, with AWREADY or ARREADY low, until READY rises.
   * - rst_n alone
     - The slave keeps serving every other access, COEF writes included.
   * - s_axi_aresetn during an adaptation
     - The registers return to their reset values and the slave drops any access in flight. The adaptation goes on with its snapshot.
   * - s_axi_aresetn alone
     - AWREADY and ARREADY stay low while it is held. They rise in the first clk_half cycle after the synchronizer releases, or, while READY is low, in the clk_half cycle after a request appears (a START or a COEF read still waits for READY).
   * - The first access after either reset
     - Served normally.

The order of an AW and a W that arrive apart is free: the write takes place
when both have been accepted, and BVALID follows. Reads and writes have one
transfer outstanding each.

Resets
------

=============== ==================================== ==================================
reset           minimum length                       clears
=============== ==================================== ==================================
rst_n           32 clk_core cycles (8 clk_qtr)       real-time path, capture,
                                                     correlation, solver, dividers' phase
s_axi_aresetn   4 clk_half cycles                    AXI4-Lite slave and its registers
=============== ==================================== ==================================

Both may be asserted at any time, alone or together. No port accepts a
transfer while the logic behind it is in reset. The receive pipe has no reset.
