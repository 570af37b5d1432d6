Run 7: the flow's mends of run 6, routed again and signed off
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
                        buffers in mode func; every macro's clock pins behind a
                        buffer of their own.
shift hold, first       971 hold buffers against the shift SDC (worst -79.7 ps
                        before), scan_en freed
pads                    441 s. 154 clk_core registers that launch into clk_half
                        or clk_qtr, on 38 leaves, took 123 pads; their gap to
                        the divided clock's mean is 10.8 to 48.5 ps (clk_half)
                        and 40.2 to 77.9 ps (clk_qtr). 353 hold buffers after.
shift hold, second      9 hold buffers (worst +7.6 ps before, margin 10); a port
                        buffer on scan_in[2]; the tied outputs left alone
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
                        6,643, 747, 331, 150, 77, 70, 70, 27, 5, 22, 4: still
                        running at 3 h 45 min when this was written, 8 threads,
                        up to 40 GB
======================= ============================================================

The ECO, fill and GDS stages and the whole ``signoff run`` follow the
detailed route; their figures go here when they have run.
