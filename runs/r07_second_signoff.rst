Run 7: the flow's mends of run 6, stopped in detailed routing
=============================================================

Run 7 takes run 3's placed database (synthesis, floorplan and placement
unchanged) through the clock-tree, pad, routing, ECO and final stages again,
at LANES 1 and 8 threads, with the mends that run 6 called for: supply rules
in every stage that adds cells, macro clock buffers in the tree step, port
buffers kept and tied ports left alone, repeaters on the long scan_clk and
test_mode wires, and the SLVT-swap ECO (``ECO_STEPS = vt``). Slack figures
in the stage table are the flow's own, from estimated or global-route
parasitics, unless they say otherwise.

Three stops on the way were mended and rerun from the stage that failed:

- The tree step stopped with EST-0104 at the first macro clock buffer,
  since the reconnected clock pins had bypassed the estimator (86de11c).
- The pads stage stopped at the VSS port in the port-buffer pass (3ea60f4).
- The tree step's log showed 22 don't-touch cells skipped by
  global_connect (ODB-0383), 44 supply pins on no net: the supply hookup now
  releases them and stops the stage if any supply pin is left open (0e82ce7).

The tree stage's stamp was carried over to the inputs of 3ea60f4 rather
than rerun: of its inputs only the supply hookup and the port-buffer branch
of ``flow/shift_hold.tcl`` had changed, the first of which the later stages
run again over every cell, and the second of which the tree stage does not
run. The stages from the pads on ran from commit 07b1aa0.

Stages
------

======================= ============================================================
clock tree (cts)        1,027 s with the first shift pass. Means at SS with
                        estimated wires: clk_core 313.6, clk_half 408.9,
                        clk_qtr 438.3 ps. 351 setup buffers and 6,629 hold
                        buffers in mode func. Every macro's clock pins behind a
                        buffer of their own.
shift hold, first       971 hold buffers against the shift SDC (worst -79.7 ps
                        before), scan_en freed
pads                    441 s. 154 clk_core registers that launch into clk_half
                        or clk_qtr, on 38 leaves, took 123 pads. Their gap to
                        the divided clock's mean is 10.8 to 48.5 ps (clk_half)
                        and 40.2 to 77.9 ps (clk_qtr). 353 hold buffers after.
shift hold, second      9 hold buffers (worst +7.6 ps before, margin 10). A port
                        buffer on scan_in[2]. The tied outputs left alone
shift hold, slow corner new in this run: the slow corner alone, the output ports
                        asked for 40 ps more hold than the SDC. rx_out[49] read
                        -4.9 ps so, and 127 hold buffers took it to +10.8
global route            overflow 0 on every layer (M2 47.9%, M3 44.4%, M4 20.1%,
                        M5 9.7%, M6 10.1%, M7 2.4% used). Repair at margins of
                        20 ps setup and 20% slew: 84 slew buffers, 1,022 setup
                        buffers and 3,520 resized cells (2,885 by Vt), setup
                        -11.5 ps on 22 endpoints after 2,504 s, 346 hold
                        buffers.
detailed route          44,192 violations after the first pass, then 8,317,
                        6,643, 747, 331, 150, 77, 70, 70, 27, 5, 22 and 4 from
                        the 12th pass on. Stopped in the 18th pass, after
                        4 h 10 min at 8 threads and up to 41.6 GB.
======================= ============================================================

From its 12th pass the router held 4 violations and took 1.5 to 9 minutes a
pass, at the stock limit of 64 passes, so it could not end in the time
left and was stopped. The report of its 15th pass names
them: the two M4 spacing violations at the pins cap_rdata[64] and
cap_rdata[192] of the capture macros u_cap_ref0 and u_cap_fb0 that runs 5
and 6 also left, and an M4 spacing and a V4 cut spacing violation on the
clock net clknet_0_u_table/shadow_entry[18].b_clk at (119.8, 90.0) um. The
ECO, fill, GDS and sign-off did not run, so run 7 gives no sign-off figure
and the pending rows stand as run 6 left them.

What run 7 did show:

- The tree step's supply hookup skipped 22 don't-touch cells, found in its
  log. The hookup now releases them and checks every supply pin (0e82ce7),
  and the later stages of run 7 ran with it.
- With the slow corner alone, the shift SDC's outputs read +35.1 ps at
  rx_out[49] on the pads database, where run 6 missed by 4.0 ps after
  routing: the estimate places the budget's reference register near 503 ps
  and sign-off near 536 ps. The new pass asks the outputs for 40 ps more.
- Global route and its repair gave the same picture as run 6: overflow 0,
  setup -11.5 ps at the flow's 20 ps margin on 22 endpoints.

The flow now stops the detailed router after 20 passes (574664d), and global
route has a stage and a stamp of its own (66e0286).
