ABALONE-DPD design review
=========================

Before design work the plan was checked by working concrete cases through
it, from ordinary operation, resets and mode changes to the area, timing, clock
and power budgets. Each row gives a case that failed, its severity (high for a
wrong output, a hang or a sign-off miss, medium for a broken budget), how the
ABALONE-DPD specification now settles it, and the test or run that must show
the fix. Sections in parentheses are the specification's unless the
ABALONE-DPD interface is named, and a row stays open until its run has passed
and is recorded in ``runs/``.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 30 20 5

   * - id
     - failing case
     - severity
     - fix, or why none
     - test or run
     - state
   * - R1
     - After an adaptation with T1 = 1000 and c1 = 0.1, a write of T1 = 1200
       with no adaptation running reached the region unit at once, while the
       table kept its intercepts for 1000. The output then jumped by
       c1 x 200 = 20 LSB at r = 1200 and stayed wrong until the next table.
       rst_n alone cleared the clk_core thresholds but not the registers, and
       the next table was built for thresholds that the region unit no longer
       held.
     - high
     - Thresholds belong to the region table. START snapshots them and is
       refused unless they strictly increase. The region unit's thresholds
       change only with a table load, and all three taps' regions are
       recomputed every cycle (Model, Region table load).
     - bench run test=review (case review: adapt, rewrite T1 with adaptation
       stopped, sweep the magnitude over old and new T1, then rst_n alone and
       adapt with the registers unchanged)
     - passed (bench, 5feb3c7)
   * - R2
     - rst_n stopped the divided clocks at any instant. A clk_half pulse of
       30 ps, against a minimum pulse width of 40 to 56 ps at SS, could corrupt
       AXI registers that rst_n does not reset. half_phase could announce a
       clk_half edge that never came, which lost an AXI handshake and hung the
       master, and a pending table load was sampled stale after release.
     - high
     - The dividers are cleared once, in the clk_core cycle after the
       synchronizer asserts, and half_phase comes from their next state. The
       divided clocks run through the reset, and all domains leave it on one
       clk_qtr edge. rst_n does not reset the AXI slave (Clocks and resets).
       While rst_n is asserted the dividers are also cleared in each cycle in
       which their copies end a clk_qtr period, which changes nothing for
       dividers in step and brings dividers that powered up out of step into
       step, since a power-up with rst_n already low gives the synchronizer
       no change to clear on. Signoff gatesim on run 12a's final netlist
       found this, and commit 234a10d mends it.
     - bench run test=reset_core (each clk_core phase of a clk_qtr period,
       during AXI traffic, with a load pending, access in the first cycle
       after release), the divider-phase simulation (64 random starts,
       half_phase judged from 12 clk_core edges into the power-up reset),
       signoff gatesim, signoff slack (pulse width)
     - The bench and the divider-phase simulation pass on the RTL of
       22ada66, and the simulation's copy with the clear of 5feb3c7 fails. Pulse width passes at every corner and mode (runs 12a and 14).
       Signoff gatesim passes on run 14's synthesized and final netlists
       from all four initial states (16 items), where run 12a's final
       netlist failed with seed2
   * - R3
     - The solver warm-started from ``u_coef``, which has no reset. At gate
       level it starts random, four sweeps from there give a table unlike the
       model's, and a term that is never active keeps a random coefficient.
     - high
     - After rst_n the solver writes the identity into both buffers before
       READY rises. A solve starts from the identity after rst_n and whenever
       its snapshot differs from the stored threshold set (Solver, Clocks and
       resets).
     - signoff gatesim (three random starts and all ones), with the first
       table of bench run test=extra equal to the model's
     - passed: signoff gatesim on run 8's synthesized and final netlists,
       every test from three random starts and all ones (16 items)
   * - R4
     - With no regularization, one sample that crosses T7 by 4 LSB with a
       residual of 20 LSB gives c7 = 5 against gains of a few tenths, and the
       next block saturates above T7. At 0.9 of peak about 0.6% of OFDM
       samples reach T7.
     - high
     - Diagonal load, (R + lambda I) c = p + lambda c_prev, with lambda set
       over AXI4-Lite and a START with lambda = 0 refused. A term that is not
       active keeps its previous coefficient (Model, Solver).
     - model tests test_r4_single_crossing_bounded (1 to 64 LSB) and
       test_r4_needs_the_diagonal_load, bench run test=review (closed loop
       through a PA model)
     - passed (bench and model)
   * - R5
     - The whole 210-cycle slot went to the lanes (189 entries at two lanes),
       leaving no room for a serial term build of about 25 cycles. A slot took
       214 cycles at two lanes and 151 against 140 at three.
     - medium
     - Two term buffers overlap the build for slot k+1 with the lanes on
       slot k. A slot costs the larger plus a fixed overhead of at most 21
       cycles at two lanes and 13 at three (Correlation schedule, Sizes and
       margins).
     - bench run test=workload with a full-scale block, built at LANES 1, 2
       and 3, printing cycles a slot, model test test_full_scale_block_fits
     - measured at LANES 1 only (377 a slot)
   * - R6
     - A register behind a clock gate sees its synchronous reset only while
       the gate is open. The active table's gate enable came from the solver
       alone, so after reset the table was X in four-state simulation and
       random at gate level.
     - high
     - Every clock gate's enable includes its domain's synchronized reset
       (Clocks and resets).
     - own script reset_xcheck (Icarus, four-state from X): identity table, AXI
       reset values and no unknown control output after the minimum reset
     - passed (reset_xcheck)
   * - R7
     - The divider flop's clock-to-output (60 to 120 ps at SS) and the cell
       after it exceed the 80 ps allowed at a crossing pair. Even on the
       350 ps and 420 ps targets a pair lands 70 ps apart, and 108 ps with
       the 5% derate.
     - high
     - Divider flops are clocked from the clk_core root ahead of its tree. The
       divided trees end at clk_core's latency, and every crossing pair is
       balanced to within 40 ps at SS and FF in both modes, with leaf padding
       after clock tree synthesis. 350 ps and 420 ps are ceilings (Sizes and
       margins).
     - own script clock_report after CTS and after routing (both arrivals of
       every crossing pair, SS and FF, both modes), signoff slack
     - closed by run 20b: after routing, the clock report's worst pairs at
       SS in func are 44.5 ps (core to half), 33.0 (half to core), 19.6
       (core to qtr) and 56.3 (qtr to core), 61.3 ps at worst in shift, and
       at most 42.1 ps at FF, none over 80. Run 14, with the trees of the
       flow's builder, had 108.3, 99.1 and 149.6 ps at SS
   * - R8
     - In shift mode the half and qtr muxes took scan_clk with no divider
       delay, and the offset between the trees reversed. The shadow to active
       table path (about 1,900 bits) then needed 9 to 39 ps more hold delay at
       SS, which hold repair with the functional SDC alone never adds.
     - high
     - scan_clk reaches the half and qtr muxes through a delay matched to the
       divider stage, and hold is repaired with both modes' SDCs (Sizes and
       margins).
     - signoff slack in mode shift at SS and FF, with the min-delay paths into
       the active table listed after CTS
     - closed by run 20: signoff slack in mode shift meets hold by 21.2 ps
       at SS, 16.2 at TT and 4.7 at FF, on the trees of the clock rework
       (runs 8, 9 and 12a met it on the earlier trees)
   * - R9
     - The real-time path holds about 60% of the cells but had a 74 um column,
       about 66% dense before repair and before scan, which adds 11 to 13%.
       The rest of the die was at 46%, and the column has the hardest timing.
     - medium
     - Regions are sized from each group's synthesized area, which makes the
       column about 100 um wide. The capture pairs share one channel, the term
       builder sits between capture macros and banks, and the solver and AXI
       slave lie in the north-east (Floorplan).
     - own script check_floorplan in CI (utilization per region after global
       placement), first placed run (displacement, real-time path slack)
     - passed (run 2b, 49 to 59% per region)
   * - R10
     - The plan's count at two lanes, 56,500 before the tree and repair, is
       already above 52,000, so the sizing rule picks LANES 1 while the banks
       and floorplan were drawn for two.
     - medium
     - The entry split is given for 1, 2 and 3 lanes, the bank group leaves
       room for a third, and the first synthesis runs at LANES 1 and 2 before
       the choice (Correlation schedule, Sizes and margins).
     - first synthesis at LANES 1 and 2, cell counts recorded in ``runs/``
     - passed (run 1)
   * - R11
     - A threshold write during adaptation 1 made its own solve drop the warm
       start, although its snapshot matched the stored coefficients.
       Adaptation 2, on the new thresholds, then warm-started from
       coefficients solved for the old ones.
     - high
     - The solver keeps the threshold set that its coefficients were solved
       for, and starts from the identity whenever the snapshot differs. This
       also covers s_axi_aresetn changing the thresholds without a write
       (Solver).
     - bench run test=extra (a threshold write during adaptation 1,
       IDENTITY_START low for it and high for adaptation 2), bench run
       test=reset_axi, model test test_threshold_change_restarts_from_identity
     - passed (bench)
   * - R12
     - A COEF read or a START write that meets rst_n waits on adaptation logic
       that is in reset. The master hangs, or the access is lost.
     - high
     - AWREADY and ARREADY stay low for those addresses until READY rises, an
       accepted access still open when the reset reaches the slave completes
       with SLVERR, and the slave's own registers keep serving (ABALONE-DPD
       interface, Where requests meet).
     - bench run test=reset_core with COEF reads and START writes in flight,
       AXI protocol checks on the master side
     - passed (bench)
   * - R13
     - Thresholds and table loaded on one edge gave a sample in flight a
       region from one table and gains from the other. With old T1 = 1000,
       new T1 = 3000, c1 going from 0.1 to 0.2 and the identity otherwise,
       tap 0 at magnitude 2000 must give 2100 (old) or 2000 (new), but it gave
       1800.
     - high
     - Staggered load. The thresholds load at edge E and a, b, c24 and c25 at
       E + 1, with c24 and c25 selected with a and b (Region table load).
     - bench runs test=workload and test=extra (every output across each
       table load equals the old or the new table as a whole, switching
       once). The worked example itself is not a case
     - passed (bench)
   * - R14
     - Only the thresholds were snapshotted. s_axi_aresetn or a write during
       an adaptation changed lambda, the loop delay or the sweep count of the
       block in flight.
     - medium
     - START snapshots the thresholds, LAMBDA, LOOP_DELAY and SWEEPS together
       (ABALONE-DPD interface, An adaptation).
     - bench run test=extra (LAMBDA and SWEEPS visible in the result), bench
       run test=reset_axi (reset and writes of all four in each phase, table
       equal to the model's for the snapshot)
     - passed (bench)
   * - R15
     - The unit phasor of s = 0 is undefined, and the CORDIC returns some
       angle. In silence c24 e u_0 put a constant on the DAC, and the term
       builder could add a phase that is not there.
     - medium
     - u = 0 when I = Q = 0, in the real-time path, the term builder and the
       model (Model, Magnitude and phasor).
     - bench run test=extra (zero samples with an envelope and c24 set give
       zero on the DAC), model tests test_zero_rule and
       test_zero_samples_with_supply_terms
     - passed (bench and model)

Clock structure
---------------

After run 14 the divided trees were rebuilt by script (Clock trees). The
changed plan was worked through once more, in both modes, through reset and
scan shift, at SS, TT and FF, on two trials of the tree stage with estimated
wires (the record of run 15). These rows are the cases that failed.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 30 20 5

   * - id
     - failing case
     - severity
     - fix, or why none
     - test or run
     - state
   * - R22
     - The tree builder was told to skip the divided trees' nets, but its
       clock net repair still put a buffer on clk_half's root net, ahead of
       two of its three mids, 169 um from the root. The mids' outputs then
       arrived at 219.2, 263.3 and 283.3 ps at SS, and clk_half's skew was
       98.0 ps at SS and 82.9 at TT, against 80.
     - high
     - One mid at the centre of clk_half's sinks, so that every branch
       starts equally far from it. The divided trees' nets are held from the
       tree builder's repair, and the tree stage fails on any buffer on them
       that the tree script did not place.
     - own check in post_cts.tcl, seen to fail on the trial's database
       (max_length31410 on half_clk); clock report after the tree and after
       routing, skew at most 80 at SS and FF
     - closed by run 20b: after routing, clk_half's skew is 59.8 ps at SS
       and 36.9 at FF, and the tree stage's check passed
   * - R23
     - The crossing pads compared each clk_core register with the divided
       clock's mean. With the trees aligned they placed none, while 148
       pairs from u_capture's writers to the capture macros stood 57.2 ps
       apart at SS, over the 40 ps that the Period budget counts on.
     - medium
     - A register's need comes from the latest clock pin among its partners,
       macros included.
     - clock report's pair section after routing, SS and FF in both modes
     - closed by run 20b: after routing, no pair is over 80 ps. 50 core to
       half pairs stand over 40 ps at SS in func (44.5 ps at worst) and 174
       qtr to core pairs (56.3), since the pads stage rounds a need under 11
       ps to no pad, which the 40 ps aim allows
   * - R24
     - Balancing pads clk_core up to the divided means, and a pad of 32 ps
       took clk_core's maximum to 362.0 ps at SS with estimated wires on run
       14's placement, over its 350 ps ceiling.
     - medium
     - clk_core is balanced against clk_qtr only, whose 1,898 pairs matter
       most, and clk_half's one-mid tree may end up to about 20 ps later.
       The ceiling is checked after routing.
     - clock report after routing, clk_core's maximum at SS
     - closed by run 20b: clk_core's maximum after routing is 338.5 ps at
       SS in func (350 allowed), and 228.8 at FF
   * - R25
     - Leaf groups were bounded by register count alone. 23 registers over
       57 x 43 um behind a BUFx12 gave 59.3 ps of clock-pin slew at TT with
       estimated wires, against sign-off's 60, and run 14's slew rose about
       6 ps from the estimate to routing.
     - medium
     - A leaf group is split while it spans more than 30 um, half perimeter.
     - signoff clocks (clock-pin slew at TT) on run 15
     - closed by run 20: signoff clocks gives 37.3 ps at the worst clock
       pin at TT (u_table/shadow_b[4]), against 60

Interface
---------

This case was found while the integration note was written, by timing the
AXI4-Lite ports of run 14e's final database against the interface.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 30 20 5

   * - id
     - failing case
     - severity
     - fix, or why none
     - test or run
     - state
   * - R26
     - The interface had the AXI4-Lite master change its signals on the
       clk_core edge that starts a half_phase cycle, one clk_core period
       before the clk_half edge that takes them. The constraints give the
       outside 890 ps from the clk_half edge before, so such a master would
       have had the inputs' setup slack plus 1 ps: 276.7 ps at SS in func in
       run 14e, at s_axi_wvalid into u_axi_regs/w_data[16], against 890.
     - medium
     - The master changes its signals on the clk_core edge that ends a
       half_phase cycle, a clk_half rising edge, as the constraints and the
       requirements' 890 ps each way assume (ABALONE-DPD interface, Ports).
       The block and its constraints are unchanged. The bench's zero-delay
       master still drives inside the marked cycle, which presents the same
       values to each clk_half edge.
     - signoff slack and port budgets on the closing build (AXI4-Lite inputs
       and outputs at 890 ps)
     - closed by run 20: signoff slack and constrained pass in both modes,
       with the AXI4-Lite ports timed against their 890 ps budgets

Settled without a failing case
------------------------------

These points were not worked through as cases. The specification now settles
them as follows.

.. list-table::
   :header-rows: 1
   :widths: 5 20 45 25 5

   * - id
     - point
     - how it is settled
     - test or run
     - state
   * - R16
     - s_axi_aresetn alone during an adaptation
     - The adaptation goes on with its snapshot of all four settings (R14),
       and the next one starts from the identity if the reset thresholds
       differ from the stored set (ABALONE-DPD interface, Where requests meet).
     - bench run test=reset_axi
     - passed (bench)
   * - R17
     - feedback packing with odd D
     - A slot's word and half follow from its index alone (Capture). The
       capture macros have no write mask, so each writer fills both halves of
       a word at once, whatever the parity of D and the phase of c0.
     - bench runs test=workload (D = 5) and test=reset_axi (D = 3), model
       test test_packing_round_trip
     - passed for odd D (bench)
   * - R18
     - coefficient readback against the solver
     - A COEF read returns the last completed solution and waits at most 64
       clk_qtr cycles for a free ``u_coef`` cycle (ABALONE-DPD interface,
       Where requests meet).
     - bench run test=extra (COEF reads during every solve)
     - passed (bench)
   * - R19
     - range of the product shift
     - The shift of 11 is the smallest that cannot wrap, and a full block uses
       about half of each 32-bit field (Correlation, Sizes and margins).
     - model test test_full_scale_block_fits, bench run test=workload
     - passed (model, bench)
   * - R20
     - IR-drop estimate
     - The macros draw about 46 mA at 0.63 V, and the logic's share and the
       strap pitch come from the first drop analysis (Power grid).
     - signoff ir on the first routed run
     - passed: signoff ir gives 1.42% on VSS and 1.57% on VDD in run 12a,
       worst at u_bank1, with the M8 and M9 straps 10.8 um apart (run 9,
       with them 21.6 um apart: 2.90% and 2.76%)
   * - R21
     - SLVT share
     - At most 35% of placed cells, counted on the synthesized, placed and
       routed netlists (Sizes and margins).
     - own script check_floorplan (SLVT share)
     - passed at placement (16.3%, run 2b)

The bottom-up count of the real-time path has no row, because the
specification does not settle it. The first synthesis at LANES 1 and 2 gives
the count.
