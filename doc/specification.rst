ABALONE-DPD specification
=========================

ABALONE-DPD predistorts the transmit samples of one chain ahead of an
envelope-tracking power amplifier. A real-time path at clk_core takes one
complex sample and its tracker envelope per cycle and returns the predistorted
sample and the matching envelope 18 cycles later. Beside it, an adaptation path
captures a block of reference and feedback samples, accumulates the correlation
matrix of the model's basis at clk_half, solves for new coefficients at clk_qtr
and loads them into the real-time path as a region table. A 129-bit receive bus
crosses the block on clk_rx and touches nothing else.

The block is one flat level, ``abalone_dpd``, in ASAP7. Its ports and
registers are given in the ABALONE-DPD interface. The function below is
bit-true, and the implementation plan follows it.

Model
-----

For tap m (0, 1, 2) the sample is s(n-m), with magnitude r_m and unit phasor
u_m = s/r_m. Seven thresholds T1 < ... < T7 split the magnitude into eight
regions, and the region j of a tap is the number of thresholds at or below r_m.
The basis has 26 terms:

======== ============================== ========================
term     value                          active when
======== ============================== ========================
8m       s(n-m)                          always
8m+k     max(0, r_m - Tk) u_m, k = 1..7  region of tap m >= k
24       e(n) u_0                        always
25       e(n) s(n)                       always
======== ============================== ========================

A ramp term is exactly zero below its threshold, so a sample in region j
activates the linear term and j ramps of each tap, plus both supply terms.

With coefficients c, tap m in region j has the slope
b = c(8m) + c(8m+1) + ... + c(8m+j) and the intercept
a = -(c(8m+1) T1 + ... + c(8m+j) Tj). The output is the sum over the taps of
a u_m + b s(n-m), plus c24 e u_0 + c25 e s(n). Each tap's gain is therefore an
intercept plus a slope times the magnitude, and only the intercept needs the
phasor. The region table holds the seven thresholds it was built with,
3 taps x 8 regions x (a, b), and c24 and c25. Thresholds and table always
change together.

The unit phasor of a zero sample is defined as zero (u = 0 when I = Q = 0).
Without this rule a vectoring CORDIC returns a phasor at an arbitrary angle for
s = 0, and the supply term c24 e u_0 would put a constant on the DAC during
silence. The rule holds in the real-time path, in the term builder and in the
model.

Adaptation uses the indirect learning structure. The basis is built from the
feedback y (the observation receiver's copy of the amplifier output, scaled to
the transmit level) and the target is the reference x, which is the
predistorter output that went to the DAC. The correlation matrix R (26 x 26,
Hermitian) and the cross-correlation vector p (26) are summed over the block.
Only the upper triangle of R is stored: 351 + 26 = 377 complex entries. Each
sample updates only the entries whose two terms are both active.

The solver runs Gauss-Seidel sweeps on (R + lambda I) c = p + lambda c_prev,
warm-started from c_prev. The diagonal load lambda is never zero, so a term that
was never active keeps its previous coefficient exactly, and a term that a few
samples barely reach stays close to it. The solver keeps the threshold set that
the stored coefficients were solved for. A solve starts from the identity
(c0 = 1, all others 0) whenever the adaptation's threshold snapshot differs
from that set, and after rst_n. A threshold write alone changes nothing until
an adaptation snapshots it.

The reference model (``model/``) implements exactly the arithmetic below and
writes the testbench's expected values into ``tests/cases/``.

Number formats
--------------

All arithmetic is two's complement. ``>>>`` is an arithmetic shift right
(floor). A complex product ``a (x) b`` is computed exactly:
re = a.re b.re - a.im b.im, im = a.re b.im + a.im b.re. The conjugate product
``conj(a) (x) b`` is re = a.re b.re + a.im b.im, im = a.re b.im - a.im b.re.
``sat_N`` clamps to the N-bit signed range.

============== ======== =================================================
quantity       bits     format
============== ======== =================================================
tx, dac I, Q   16       signed integer, the sample unit
envelope e     10       unsigned
r              16       unsigned, sample units
u I, Q         16       signed, 1.0 = 16384
threshold Tk   16       unsigned, sample units
a I, Q         18       signed, sample units
b I, Q         18       signed, 1.0 = 4096
coefficient    14       signed, 1.0 = 4096 (range +-8191)
feedback I, Q  12       signed, y = fb << 4 in sample units
R, p entry     32 + 32  signed, real and imaginary
lambda         24       unsigned, in R units, never zero
============== ======== =================================================

Magnitude and phasor
~~~~~~~~~~~~~~~~~~~~

The real-time path and the term builder compute r and u with the same
function, bit for bit.

1. Fold: f = (I < 0). x0 = (f ? -I : I) << 3, y0 = (f ? -Q : Q) << 3, as
   21-bit signed values (three guard bits).
2. Vectoring, i = 0 to 15: d_i = (y_i >= 0). If d_i,
   x_{i+1} = x_i + (y_i >>> i) and y_{i+1} = y_i - (x_i >>> i); otherwise
   x_{i+1} = x_i - (y_i >>> i) and y_{i+1} = y_i + (x_i >>> i). Both use the
   old x_i and y_i.
3. Magnitude: r = (x_16 * 39797) >> 19, where 39797 = round(2^16 / K) and
   K = 1.6467602 is the gain of 16 micro-rotations.
4. Phasor: (px, py) starts at (39797, 0), 18-bit signed with 16 fractional
   bits. For i = 0 to 15 in this order: if d_i, px' = px - (py >>> i) and
   py' = py + (px >>> i); otherwise px' = px + (py >>> i) and
   py' = py - (px >>> i). Then u' = (px >>> 2, py >>> 2), and u = -u' if f.
5. Zero: if I = Q = 0, then u = 0 (r is 0 in any case).

The widths hold every value: x_16 is at most 32768 x 8 x sqrt(2) x K = 610,500
(21-bit signed), and r is at most 46,341.

Region
~~~~~~

j_m = number of k in 1..7 with Tk <= r_m. With strictly increasing thresholds
this is a thermometer code.

Real-time output
~~~~~~~~~~~~~~~~

For output sample n, tap m uses s_m = s(n-m), u_m, r_m and the region table
entry (a_m, b_m) of region j_m. A sample with tx_valid low enters as I = Q = 0.
With e the 10-bit envelope of tap 0:

- phi24 = (e * u_0) >>> 9, per component (17 bits);
- phi25 = (e * s_0) >>> 10, per component (16 bits);
- acc = sum over m of [ a_m (x) u_m + (b_m (x) s_m) << 2 ]
  + (c24 (x) phi24) << 2 + (c25 (x) phi25) << 2;
- dac = sat_16((acc + 2^13) >>> 14), per component.

acc is exact, so the order of the additions does not matter. With the identity
table (b = 4096 in every region of tap 0, everything else 0) dac equals tx.
The envelope passes unchanged: dac_env(n) = tx_env(n), and dac_valid(n) =
tx_valid(n). An output sample whose dac_valid is low is forced to zero, so the
DAC sees no tail of the previous valid samples' taps 1 and 2.

Table build
~~~~~~~~~~~

From the coefficients c and the snapshot thresholds T, for each tap m:

- b_m0 = c(8m), A_m0 = 0;
- for j = 1 to 7: b_mj = b_m(j-1) + c(8m+j) and
  A_mj = A_m(j-1) + c(8m+j) * Tj (exact, complex times unsigned);
- a_mj = sat_18((2048 - A_mj) >>> 12), per component, so a_m0 = 0.

b needs no saturation: eight coefficients of at most 8191 sum to less than
2^17. The table also takes c24, c25 and the seven thresholds.

Capture
~~~~~~~

The reference stream is the predistorter output (dac_i, dac_q) and the
feedback stream is fb_i, fb_q. Slot k (0 to 1023) pairs:

- reference sample x_k = (dac_i, dac_q) as the receiver samples it at
  clk_core edge c0 + k;
- envelope e8_k = dac_env[9:2] as the receiver samples it at edge c0 + k;
- feedback y_k = fb as the block samples it at edge c0 + D + k, where D is the
  loop delay (0 to 31).

c0 is the first edge after the capture unit is armed at which dac_valid is
high. dac_valid must then be high at 1024 consecutive edges and fb_valid at
each of the 1024 feedback edges, or the adaptation aborts (result code 4) and
leaves the table and coefficients as they were.

========= ========================== ===========================================
macro     slot k is in               32-bit slot
========= ========================== ===========================================
cap_ref   macro k >> 9 (ref0, ref1)  [15:0] I, [31:16] Q
cap_fb    macro k >> 9 (fb0, fb1)    [11:0] fb I, [23:12] fb Q, [31:24] e8
========= ========================== ===========================================

Within a macro, slot k is at address (k >> 1) & 255, in bits [31:0] for even
k and [63:32] for odd k.

Correlation
~~~~~~~~~~~

For each slot k the term builder computes, from y16 = fb << 4 (per
component) and e10 = e8 << 2:

- r_k and u_k of y16_k with the magnitude and phasor function above;
- tap m uses slot k - m; slots before 0 are zero (y = 0, r = 0, u = 0);
- region j_m against the snapshot thresholds;
- phi[8m] = y16 of slot k - m;
- phi[8m+t] = ((r_m - Tt) * u_m) >>> 14, per component, for 1 <= t <= j_m;
- phi[24] = (e10_k * u_0) >>> 9 and phi[25] = (e10_k * y16_k) >>> 10.

Every term fits 17-bit signed. For every pair of active terms i <= j, and for
every active i:

- R[i][j] += (conj(phi_i) (x) phi_j) >>> 11, per component;
- p[i] += (conj(phi_i) (x) x_k) >>> 11, per component.

The shift of 11 is the smallest that cannot overflow: every term and x_k has a
magnitude of at most 46,400, so one product component is below 2^31.02, and
1024 of them, shifted, stay below 2^30.02. The fields therefore never wrap.

Solver
~~~~~~

Inputs are R and p from the banks and the adaptation's snapshot of the
thresholds, lambda and the sweep count S (0 to 15).

1. Start. If the stored coefficients are valid and their threshold set equals
   the snapshot, c_prev is the current buffer. Otherwise c_prev is the
   identity. The working iterate c starts equal to c_prev.
2. For each of S sweeps, for i = 0 to 25 in order:

   - N = (p_i << 12) + lambda c_prev_i - sum over j != i of R_ij (x) c_j, exact,
     where R_ij for j < i is conj(R[j][i]) and c_j is the newest value;
   - D = R[i][i].re + lambda (R[i][i].im is exactly zero);
   - c_i.re = divround(N.re, D) and c_i.im = divround(N.im, D), where
     divround(n, d) = sign(n) floor((abs(n) + floor(d/2)) / d), clamped to
     +-8191. The new c_i is used at once by the following rows.

3. The working buffer becomes the current buffer, the stored threshold set
   becomes the snapshot, and the coefficients are marked valid.
4. The table is built and loaded.

With S = 0 the table is rebuilt from c_prev.

Latency
-------

The latency is 18 clk_core cycles: a sample on the tx ports sampled at rising
edge t is on the dac ports, for the receiver to sample, at rising edge t + 18.
The envelope and dac_valid take the same path length.

================================================== ======
stage                                              cycles
================================================== ======
input register                                     1
fold and vectoring, 16 micro-rotations, 2 a cycle  8
magnitude scaling and last phasor stage            1
region compare                                     1
table select (a, b, c24, c25)                      1
products a u, b s and supply, carry-save pairs     2
tap sum                                            2
rounding and saturation                            1
output register                                    1
total, against a limit of 22                       18
================================================== ======

Taps 1 and 2 reuse the magnitude and phasor computed one and two samples
earlier, so they add no latency. All three taps' regions are recomputed every
cycle against the active thresholds.

Region table load
-----------------

The solver writes the shadow table (clk_qtr) over a narrow bus and then asks
for a load. The load is staggered along the pipeline so that every output
sample uses one whole table: the region unit's thresholds load on clk_core edge
E and the active table (a, b, c24, c25) on edge E + 1. A sample compared
against the new thresholds is therefore the first to select from the new
table, and the sample before it still selects from the old one. c24 and c25
are selected with a and b and travel with the sample. The shadow holds its
value until the load is acknowledged.

After rst_n the active table is the identity, with the thresholds at their
register reset values.

Correlation schedule
--------------------

The term builder fills one term buffer for slot k+1 while the lanes work from
the other for slot k. Each lane owns whole rows of R (the entries (i, j >= i)
and p_i) in banks that no other lane uses. Within a lane the entries are
numbered q = 0, 1, ... over its rows in ascending order, each row as
(i, i), (i, i+1), ..., (i, 25), then p_i.

====== ===================================================== ======= =========
LANES  rows of lane 0 / 1 / 2                                entries banks
====== ===================================================== ======= =========
1      all                                                   377     q >> 7
2      0 3 4 7 8 11 12 15 16 19 20 23 24 /                   189/188 2l + (q >> 7)
       1 2 5 6 9 10 13 14 17 18 21 22 25
3      0 5 6 11 12 17 18 23 24 / 1 4 7 10 13 16 19 22 25 /   127/126 l
       2 3 8 9 14 15 20 21                                   /124
====== ===================================================== ======= =========

The address within the bank is q & 127. A bank word holds one entry, [31:0]
real and [63:32] imaginary. A lane reads an entry, adds its product and writes
it back. The scheduler never reads an entry again before its write has landed.
A slot costs the larger of the term build and the busiest lane, plus a fixed
overhead that the implementation documents. With every term active, the
busiest lane at two lanes has 189 entries, against a budget of 210 clk_half
cycles a slot. Each block begins with a clear pass over all four banks
(128 clk_half cycles).

Clocks and resets
-----------------

clk_core enters on the north edge. Two divider flops clocked from the clk_core
tree root generate clk_half and clk_qtr. With h and q the two flops:

- h' = 0 and q' = 0 in a clear cycle; otherwise h' = not h, and q' = not q
  when h = 0, else q;
- half_phase' = (h' = 0), so half_phase is high in the clk_core cycle that ends
  on a clk_half rising edge;
- qtr_phase' = (h' = 0 and q' = 0), high in the clk_core cycle that ends on a
  clk_qtr rising edge;
- both phase signals are held low in a clear cycle, since the clear may cancel
  the edge that they would otherwise announce.

The phase signals come from two copies of the divider on the clk_core tree,
cleared together with the dividers, so that no data path starts at the flops
clocked ahead of the tree.

Every clk_qtr rising edge is a clk_half rising edge, and both are clk_core
rising edges. In shift mode a test clock mux in front of each tree root (core,
half, qtr, rx) selects scan_clk under test_mode.

rst_n is asserted asynchronously and released synchronously by a two-flop
synchronizer on clk_core. The dividers are cleared in the clk_core cycle after
the synchronizer's output changes, once when it asserts and once when it
releases. The second clear brings the dividers to a known phase even when rst_n
has been low since power-up. A clear can lengthen a clk_half phase but never
shortens one below a clk_core period, and every clk_half edge that half_phase
announces happens. clk_qtr can have one short period of two or three clk_core
cycles after each clear. After the first clear it ends on the edge where the
divided domains enter reset, and after the second while they are still in
reset. The divided clocks keep running through the reset, so every clk_half
and clk_qtr register sees it on its own edges, at least twice. The three
domains leave reset together on the 14th clk_core rising edge after rst_n
rises, which is a clk_qtr rising edge. The domains enter reset on their own
edges, clk_core on the fourth edge after rst_n falls at the latest, so up to
five more output samples leave the dac ports after rst_n falls. From then on
dac_valid is low and the dac outputs are zero. rst_n must be held low for at
least 8 clk_qtr periods (32 clk_core cycles), which leaves margin over the
synchronizer's own pulse-width limit.

After rst_n the solver writes the identity into both coefficient buffers
(64 clk_qtr cycles) before it reports ready.

s_axi_aresetn resets only the AXI4-Lite slave and its registers. It is
asserted asynchronously and released through a two-flop synchronizer on
clk_half, and must be held low for at least 4 clk_half cycles. rst_n does not
reset the slave, which keeps serving its own registers during rst_n.

Every register other than the synchronizers and the divider flops resets
synchronously from its domain's synchronized reset, because ASAP7 has no scan
flop with an asynchronous reset. The clk_rx stages have no reset.

Clock gates (ICG with the test enable on scan_en) gate the MAC lanes, the bank
clear, the solver, the capture writers, the shadow and active region tables and
the AXI registers. Each gate's enable includes its domain's synchronized reset,
so the registers behind it see their reset.

Crossings
---------

clk_core, clk_half and clk_qtr are synchronous, and their crossings are timed
single-cycle by STA with no exception. Every transfer launches from a register
that holds its value for the whole slower period:

- from a faster to a slower domain, the launching register updates only on a
  clk_core edge that is not a rising edge of the slower clock (while half_phase
  or qtr_phase is low), and the slower clock takes it one clk_core period
  later; or it holds a level until it is acknowledged;
- from a slower to a faster domain, the receiving side treats the signal as a
  level and makes its own one-cycle event from it.

The first rule also keeps zero-delay simulation true to the silicon. There the
divided clocks rise a step after the clk_core registers have updated, so a
clk_half register would take the new value of a clk_core register that changed
on the same edge, where the gates take the old one.

The crossings are the capture writes (clk_core registers into the clk_half
macros), the table load (clk_qtr shadow into clk_core active table), the
adaptation handshakes, the solver's reads of the banks and the coefficient
readback. clk_rx is asynchronous and crosses to nothing.

Unit boundaries
---------------

=================== ============= ====================================================
signal              domain        meaning
=================== ============= ====================================================
core_rst_n          clk_core      synchronized rst_n
half_rst_n          clk_half      synchronized rst_n
qtr_rst_n           clk_qtr       synchronized rst_n
axi_rst_n           clk_half      synchronized s_axi_aresetn
half_phase          clk_core      cycle ends on a clk_half rising edge (also a port)
qtr_phase           clk_core      cycle ends on a clk_qtr rising edge
qtr_phase_half      clk_half      clk_half cycle ends on a clk_qtr rising edge
cfg_threshold       clk_half      T1..T7, 7 x 16 bits, T1 in the low bits
cfg_lambda          clk_half      24 bits
cfg_loop_delay      clk_half      5 bits
cfg_sweeps          clk_half      4 bits
start_pulse         clk_half      one cycle, an accepted START
adapt_busy          clk_half      an adaptation is in progress
adapt_phase         clk_half      3 bits, STATUS.PHASE
adapt_result        clk_half      3 bits, STATUS.RESULT
acc_cycles          clk_half      24 bits, ACC_CYCLES
solver_ready        clk_qtr       identity fill done
identity_start      clk_qtr       the last solve started from the identity
coef_rd_req         clk_half      level, held until coef_rd_ack
coef_rd_index       clk_half      5 bits, held with the request
coef_rd_ack         clk_qtr       level, with coef_rd_data (28 bits)
solve_req           clk_half      level, with the snapshot held
solve_ack           clk_qtr       level, the solve and the table load are done
sol_bank_req        clk_qtr       the solver owns the bank read ports
sol_row, sol_col    clk_qtr       entry (row, col), col = 26 is p, data a clk_qtr edge later
sol_bank_data       clk_half      64 bits
tbl_wr_en/addr/data clk_qtr       shadow write, 6-bit address, 36-bit data
tbl_load_req        clk_qtr       level, held until tbl_load_ack
tbl_load_ack        clk_core      level, the load is done
cap_arm             clk_half      level, with the snapshot loop delay
cap_armed           clk_core      level, the capture unit waits for dac_valid
cap_done, cap_abort clk_core      levels, held until cap_arm falls
cap_rd_en/addr      clk_half      read word 0..511, both streams, data a cycle later
=================== ============= ====================================================

In the shadow table, addresses 0 to 6 hold T1 to T7 in [15:0]. Address
8 + 2(8m + j) holds a_mj and the next address b_mj, each as {I[17:0], Q[17:0]}.
Addresses 56 and 57 hold c24 and c25 as {8'b0, I[13:0], Q[13:0]}.

Memories
--------

================================ ================== ========= =====================================
instance                         macro              clocks    contents
================================ ================== ========= =====================================
``u_cap_ref0``, ``u_cap_ref1``   fakeram_256x64     clk_half  reference slots
``u_cap_fb0``, ``u_cap_fb1``     fakeram_256x64     clk_half  feedback slots
``u_bank0`` to ``u_bank3``       fakeregfile_128x64 clk_half  one R or p entry a word
``u_coef``                       fakeram7_64x28     clk_qtr   coefficient k of buffer B at 32B + k
================================ ================== ========= =====================================

A coefficient word is {I[13:0], Q[13:0]}. The kit's views of these macros are
typical only, so their timing carries a 10% derate. The kit ships no usable
model of fakeregfile_128x64 or fakeram7_64x28, so the project has its own.

Floorplan
---------

The data flows west to east. Samples enter on the north edge over the
real-time column and leave on the south edge below it. The adaptation path lies
east of the column in the order of its work: capture, correlation, then the
solver in the north-east. The receive bus crosses along the north edge from the
west pins to the east pins.

Outline
~~~~~~~

The block is a 2:1 rectangle, long axis west to east, at 53% utilization when
placement starts. Cells and macros together set its size::

    W = sqrt(2 (A_cells + A_macros) / 0.53)
    H = W / 2

The nine macros take A_macros = 4,020 um². On the estimate of 56,500 cells
(Sizes and margins) at about 0.16 um² a cell, A_cells is 9,040 um². The core
is then about 24,640 um², or 222 um by 111 um. The outline that is built
follows the first synthesis instead. The floorplan script takes A_cells from
the synthesized netlist at the chosen LANES, after the scan swap, and rounds W
and H up to the row and track grid.

The macro sizes are those of the kit's LEF views:

==================== ===== ============== ===============
macro                count size (um)      area each (um²)
==================== ===== ============== ===============
fakeram_256x64       4     16.72 x 42.0   702.2
fakeregfile_128x64   4     8.36 x 33.6    280.9
fakeram7_64x28       1     14.63 x 6.0    87.8
==================== ===== ============== ===============

In R0 every signal pin of these macros is on M4 along the west edge. They
block M1 to M4 only, and M5 and above pass over them.

Regions
~~~~~~~

Each group of units gets a region whose area is its own cell and macro area
divided by 0.53, so that no region starts far above the core's average. On the
estimate:

============================================= ====== ============ ===========================
group                                         cells  region (um²) place
============================================= ====== ============ ===========================
real-time path and region tables              34,000 10,260       west column
capture unit and the four capture macros      2,000  5,900        east of the column, south
term builder and scheduler                    5,000  1,510        between capture and banks
MAC lanes and the four banks                  7,000  4,230        south-east
solver, u_coef, AXI4-Lite slave, the rest     8,500  2,730        north-east
============================================= ====== ============ ===========================

Over the full height of 111 um the real-time column would be 92 um wide. We
widen it to about 100 um because the receive band takes most of the M4 and M6
tracks over its top 12 um.

Placement
~~~~~~~~~

- The real-time path fills the west column from the tx pins on the north edge
  to the dac pins on the south edge. The shadow and active region tables sit in
  the middle of the column beside the multipliers, where the table select and
  the wide load stay short.
- The four capture macros stand east of the column, flush with the south edge,
  as two facing pairs. In each pair the MY macro is west of the R0 one, and both
  pin edges face the channel between them. The two pairs are stacked north to
  south on one shared channel, which holds the capture writers and their hold
  buffers. The feedback pins are on the south edge beside this
  group.
- The four banks stand in the south-east, flush with the east edge, as two
  facing pairs (MY beside R0), one pair for each lane at LANES 2. The MAC lanes
  lie in and beside the pairs' channels. The group leaves room on its west side
  for a third lane. A change of LANES then moves the term builder's region and
  not the macros.
- The term builder and scheduler lie between the capture macros and the banks,
  to keep the capture reads and the bank ports short.
- The solver, ``u_coef`` and the AXI4-Lite slave lie in the north-east under
  the AXI pins. The solver's narrow clk_qtr bus runs west from there to the
  shadow table.
- The receive bus runs in a band of 12 um along the north edge on M4 and M6.
  Stage one is within 10 um of the west pins, stage two within 10 um of the
  east pins, and the repeaters stand in the rows under the band. No macro lies
  under the band, and the banks' read-modify-write loops are as far from it as
  the die allows. Split over M4 and M6, the 129 wires take about 6 um and 8 um
  of band at every second track, which leaves room for the M6 straps and for
  the repeaters' pin access.

Every macro has a halo of 2 um. A channel between macros keeps rows of at least
14 um between the halos (18 um from macro to macro), long enough for each row
to hold its end caps, taps and logic. Pins stand on the edges given in the
interface specification (ABALONE-DPD interface, Ports), opposite the logic that
they serve. They are on M5 on the north and south edges and on M4 and M6 on
the west and east edges. The scripts place macros and pins by query from
these rules, not by fixed coordinates.

Power grid
----------

The grid is one VDD and VSS pair over the whole block.

========== ==================================== ===================================
layers     use                                  note
========== ==================================== ===================================
M1, M2     followpins on every row
M5, M6     straps over the core and the macros  M5 reaches the macros' M4 supply rails
M8, M9     supply straps                        the block's supply pins
========== ==================================== ===================================

Signals stay on M1 to M7. The transceiver top connects to the M8 and M9 straps.

The static drop limit is 2% on each rail, which is 12.6 mV of the 0.63 V supply
at SS, on VDD and on VSS alike, measured from the block's pins. The block is
one level and the whole 2% is its own. The drop in the transceiver top's grid
comes on top and belongs to the top's budget.

The macros draw 3 mW for each capture macro, 4 mW for each bank and 1 mW for
``u_coef``. Together that is 4 x 3 + 4 x 4 + 1 = 29 mW, or about 46 mA at
0.63 V, before the logic. The banks draw the most for their area (4 mW on
281 um², against 3 mW on 702 um² for a capture macro). We expect the drop to
show first over the bank group. The logic's share comes from the power of
the testbench's sustained workload on the final netlist. The pitch of the M5
and M6 straps is set from the first drop analysis and given in that run's
record.

Scan
----

Every register is on a scan chain except these:

========================= ================================================================
registers                 reason
========================= ================================================================
reset synchronizers       The two-flop synchronizers of rst_n and s_axi_aresetn need
                          their asynchronous reset, and the kit has no scan flop with one.
divider flops (h, q)      Their outputs are the clk_half and clk_qtr roots. A scan mux
                          there would add to the root offset that the crossings are
                          balanced against, and in shift mode the divided trees take
                          scan_clk through their test muxes and need no divider state.
========================= ================================================================

The clk_rx stages are on a chain like every other register.

There are 8 chains, from scan_in[7:0] to scan_out[7:0] on the south edge. Each
chain stays inside one clock domain (clk_core, clk_half, clk_qtr or clk_rx),
so no lockup latch is needed. Every domain gets at least one chain and the rest
are shared out by register count, with the chains of a domain balanced to
within one register. No chain ends on a synchronizer's first stage.

After synthesis the flow swaps each flop for its SDFH twin and stitches the
chains by location. Once the clock trees are built, each chain is stitched
again with the same flops and ports, ordered by clock gate, then by leaf and
then by location, so that almost every link joins two flops on one leaf net
and sees no clock skew in shift. An SDFHx1 takes 0.3645 um² against 0.2916 um² for a
DFFHQNx1, a quarter more a flop, which is why the outline is derived after the
swap. Synthesis is kept off DFFHQx4, which has no scan twin.

Shift runs at 100 MHz on scan_clk with test_mode and scan_en high. test_mode
selects scan_clk on every tree root, and every clock gate passes its clock
through its test enable on scan_en. The shift simulation pushes a pattern
through every chain of the final netlist.

Sizes and margins
-----------------

The figures below are derived from the targets and from the cell estimates.
Measured figures come from named runs in ``runs/`` and replace the estimates
there.

Period
~~~~~~

At SS the 889 ps period less 27 ps of setup uncertainty leaves 862 ps. The
5% derate is late on the data and the launch clock and early on the capture
clock. Where the two clock paths are shared, a path may therefore take
862 / 1.05 = 821 ps at SS for clock-to-output, logic and setup. Every 100 ps of
clock path that launch and capture do not share costs a further 10 ps.

A crossing pair shares only the clk_core root ahead of the divider. With about
350 ps on each side it loses 35 ps to the derate, and up to 40 ps to the pair's
own skew, which leaves 787 ps before the data derate. Each crossing is one
register to the next at 889 ps, and this is ample for setup. For hold the same
75 ps count against the data path, on top of the 8 ps hold uncertainty, so
crossings and macro inputs are expected to need hold buffers. The macros' views
are typical only and carry a 10% derate.

Latency
~~~~~~~

The latency is 18 clk_core cycles against a limit of 22 (Latency), which
leaves 4 cycles spare. They are kept for a stage that the real-time path may
need after the first placed run. Adding one changes the latency in both
documents, in the envelope delay and in the testbench.

Correlation throughput
~~~~~~~~~~~~~~~~~~~~~~

A slot costs the larger of the term build and the busiest lane, plus a fixed
overhead (Correlation schedule). With every term active a slot updates every
entry, and the busiest lane works through all of its own. The budget is
210 x 2 / LANES clk_half cycles a slot:

====== ====================== ====== ================
LANES  busiest lane (entries) budget overhead at most
====== ====================== ====== ================
1      377                    420    43
2      189                    210    21
3      127                    140    13
====== ====================== ====== ================

At the planned two lanes the overhead may therefore be at most 21 cycles. The
overhead is the same at every lane count, and one of 14 to 21 cycles rules out
LANES 3. The serial term build of about 25 cycles stays below the busiest lane
at every count. A full block then takes at most 1,024 x 210 = 215,040
clk_half cycles at two lanes (382 us), plus the clear pass of 128.

Product shift
~~~~~~~~~~~~~

The shift of 11 on every product comes from the bound in Correlation. A
product component is below 2^31.004. After the shift, 1,024 of them sum to at
most about half the range of the 32-bit field. A shift of 10 could wrap,
and 12 would give up a bit of precision for nothing.

Clock trees
~~~~~~~~~~~

============================================= ======== ================================
figure                                        target   how it is met
============================================= ======== ================================
skew within each clock                        80 ps    tree build
clk_core to divided clock, at a crossing pair 80 ps    pairs balanced to within 40 ps
insertion, clk_core and clk_rx                350 ps   ceiling
insertion, clk_half and clk_qtr               420 ps   ceiling, from the clk_core pin
============================================= ======== ================================

The divider flop's clock-to-output alone is 60 to 120 ps at SS in the kit's
Liberty, depending on its threshold type and load, and the cell after it adds
more. If the divided trees were simply built to 420 ps against 350 ps for
clk_core, a crossing pair would be 70 ps apart, and 108 ps once the 5% derate
acts on the 770 ps of unshared clock path. This is more than the 80 ps allowed.
So the divided trees, divider included, are built to end at clk_core's
latency, and every crossing pair is balanced to within 40 ps at SS and at FF
in both modes. That leaves 40 ps for the derate, of which 350 ps on each side
take 35 ps.

The divider stage puts the divided roots about 130 ps behind clk_core's root
buffer at SS. The tree builder gave the divided clocks trees as deep as
clk_core's, six and seven buffer stages under their roots, although they have
a third of its registers, so they ended about 100 and 130 ps later (run 14).
We therefore build clk_half and clk_qtr with a script of our own, in four
stages from the registers up:

========== =====================================================================
stage      content
========== =====================================================================
leaf       a BUFx12 for every group of up to 24 registers within 30 um
           (half perimeter), split by location
tap        a BUFx12 above every group of leaves, up to 10 for clk_half and 8
           for clk_qtr
mid        a BUFx16f above the taps and clock gates: one at the centre of
           clk_half's sinks, which reach from the capture macros to the banks
           on the east edge, and one for every 10 of clk_qtr's
root       the BUFx16f beside the test mux
========== =====================================================================

A clock gate takes the place of a tap, so gated and free registers are equally
deep. A gate with more than 160 registers is cloned, and each copy drives the
leaves of one local group. Every macro gets a BUFx16f of its own at the leaf
level, beside its clock pins, where the tree builder put a buffer one stage
below the registers. clk_core and clk_rx keep the tree builder's trees.

Once the trees are built, clk_core's tree is padded behind the divider taps, or
clk_qtr's root ahead of its tree, until the two mean arrivals at SS agree
within one pad, since these two clocks trade 1,898 crossing pairs. clk_half is
padded to the same mean if it ends earlier. Its single mid makes it one stage
deeper, so it may end up to about 20 ps later, which its 413 pairs can take,
while padding clk_core by as much would bring clk_core near its 350 ps
ceiling. A stage after the tree pads the clk_core leaf nets of crossing
registers where a pair is still further apart than 40 ps. The shadow table's
registers are the exception. Each of the 1,898 bits reaches its active table
register through one gate, so before hold repair their leaves are padded to
stand about 30 ps after their partners, which covers that hold with no buffer
on the path.

In shift mode scan_clk reaches the half and qtr muxes through a delay matched
to the divider stage, so both modes see the same offset between the trees.
Hold is repaired with both modes' SDCs.

Receive pipe
~~~~~~~~~~~~

With 460 ps at each end of a 1,017 ps clk_rx period, 530 ps remain from a pin
to its stage after the uncertainty. The stage-to-stage path has a whole period
(990 ps) for about 200 um of repeated wire.

Cells and LANES
~~~~~~~~~~~~~~~

============================================================ ======= ======= =======
unit (estimated cells, before clock tree and repair)         LANES 1 LANES 2 LANES 3
============================================================ ======= ======= =======
real-time path (CORDIC, phasor, region unit, datapath, env.)  27,000  27,000  27,000
region tables, shadow and active                              7,000   7,000   7,000
capture unit                                                  2,000   2,000   2,000
correlation engine without lanes                              5,000   5,000   5,000
MAC lanes, about 3,500 each                                   3,500   7,000   10,500
solver                                                        6,000   6,000   6,000
AXI4-Lite registers, receive pipe, clocks and resets          2,500   2,500   2,500
total                                                         53,000  56,500  60,000
============================================================ ======= ======= =======

The real-time path's 36 real multipliers may well exceed their share. The first
synthesis is run at LANES 1 and at LANES 2, and both counts are recorded in
``runs/``. The count at LANES 3 is taken as the count at 2 plus the difference
between 1 and 2. The placed count at each LANES is its synthesized count grown
by the ratio that the first placed run shows for the clock tree, repair and
hold buffers. LANES is then set to the count nearest 52,000 placed cells, within
the limit on the overhead above. Only the lane count and the entry split change
with LANES. On the estimate LANES 1 is the nearest.

Threshold voltage
~~~~~~~~~~~~~~~~~

At most 35% of the placed cells may be SLVT. The real-time column holds about
60% of the cells and cannot be SLVT throughout. Synthesis and repair may use
RVT, LVT and SLVT cells, and SLVT goes only to paths that miss at SS without
it. The share is counted on the synthesized, placed and routed netlists, and a
count above 35% fails.
