Run 8: the first ``make signoff`` end to end, timing met, routing lost its patches
==================================================================================

Run 8 starts from the synthesis that keeps equal registers apart (cea4b27)
and runs every stage of commit fa3347a at LANES 1, 8 threads, and 12 threads
for the detailed router: floorplan, placement with scan stitched by location,
the clock trees, hold repair in mode shift before and after the crossing pads,
the slow-corner shift pass, global route with its repair, detailed route, the
SLVT-swap ECO with its hold guard (``ECO_STEPS = vt``), fill and GDS. Then
``make signoff SIGNOFF_RUN_ARGS=--record`` ran in one command: the whole
``signoff run`` in modes func and shift, the clock report, the slack table,
the design statistics, the gate-level runs, the four-state reset check and
coverage. Slack figures in the stage table are the flow's own unless they say
otherwise.

Stages
------

======================= ============================================================
clock tree (cts)        1,011 s. Means at SS with estimated wires: clk_core 311.8,
                        clk_half 408.9, clk_qtr 453.0 ps.
pads                    304 s. A port buffer on scan_out[3]. The slow-corner shift
                        pass took 116 hold buffers, to +10.2 ps.
global route            1,576 s. Overflow 0 (M2 47.8%, M3 43.8% used). Setup after
                        repair -12.7 ps at the 20 ps margin, on 20 endpoints.
detailed route          4,216 s at 12 threads, 44.0 GB peak. 37,947 violations after
                        the first pass (12,141 of them M2 end-of-line keep-out),
                        6,062 after the second, and 2 at the end of its 20 passes:
                        the M4 spacings at the pins cap_rdata[64] and
                        cap_rdata[192] of the upper capture macros.
ECO (vt)                322 s. With its own extraction at SS, setup +3.9 ps and hold
                        +27.1 ps before the swaps, so no cell was swapped. The hold
                        guard took nothing back (+5.6 ps in func, +7.2 in shift at
                        FF).
final                   324 s, GDS with the fakerams as empty cells.
======================= ============================================================

.. image:: r08_final.png

Final cells coloured by unit, from ``scripts/layout_boxes.tcl`` and
``scripts/layout_picture.py`` on 6_final.odb.

Sign-off
--------

``signoff run signoff/abalone_dpd.toml`` (signoff 1.6d, -j 8, with
``--record``, which wrote ``runs/signoff.csv``): SIGNOFF FAIL after 3,427 s.

Slack (signoff slack, worst per mode and corner, ps):

====== ====== ========= ======== ============
mode   corner setup     hold     output hold
====== ====== ========= ======== ============
func   SS     +3.9      +27.1    +93.3
func   TT     +233.4    +14.8    +63.1
func   FF     +270.6    +5.6     +45.5
shift  SS     +5336.4   +27.1    +0.6
shift  TT     +5543.6   +14.8    +0.2
shift  FF     +5657.8   +5.6     +0.7
====== ====== ========= ======== ============

Every timing, clock and electrical item passes: setup in func at SS is met
(u_cordic vector_stage[1], +3.9 ps), rx_out meets hold in shift by 0.2 to
0.7 ps, no pin is over the slew or capacitance limit, clock-pin slew at TT is
41.5 ps against 60, and the port skews are within their limits. The checks
rtl, equiv, structure, grid and gatesim pass too (7 of 7 rtl items, the
synthesized and final netlists equal, every supply pin on its net). Power is
98.4 mW at SS on the workload (49.1 mW of it the macros'), the die 278.27 x
140.135 um (38,995 um2), 144,522 placed cells.

What failed:

- routing: 42,724 violations: 13,443 corner spacings (M2 to M6), 29,250 minimum areas (26,785 on
  M2), and 31 end-of-line and spacing violations, among them the two at the
  capture macros' pins.
- drc (84 of 420 windows): 29,968 V1 enclosures by M2 under 5 nm
  (V1.M2.EN.2), 2,150 M3 and 304 M2 corner spacings, one V1 corner spacing,
  and gds/wires, as under lvs.
- lvs: gds/wires, 20 M2 wire ends of the database missing from the GDS.
  Every other LVS item (opens, shorts, ports, wells, devices) passes.
- ir: 2.89% on VSS and 2.75% on VDD against 2%, worst at the east bank
  macros u_bank1 and u_bank3.

Causes, found in the databases and the DEF:

- The router's own result (5_2_route.odb) holds 236,717 patch rectangles, the
  M2 end caps over stacked V1 and V2 among them. ``flow/eco_vt.tcl`` wrote its
  database after extract_parasitics, which reorders every routed wire into
  paths, and the patches did not survive: 125,200 V1 cuts of the final DEF lie
  on no M2 wire, where run 6's final DEF, with no ECO, had none. The missing
  end caps give V1.M2.EN.2 and the M2 minimum areas, and the reordered wires
  the corner spacings.
- KLayout 0.30.8's DEF reader joins a path whose last segment is shorter than
  half the wire width (the router writes 3 nm stubs with no extension) and
  drops the extension of the point before it: 22 reader warnings, 20 wire ends
  short in the GDS.
- The capture macros stand flush in pairs. The upper macro's rd_out[0] is 48
  nm above the lower macro's M4 obstruction, and the technology LEF wants 72
  nm beside wide metal on M4.
- The bank macros' drop: the macro node reads 8 mV below the cells beside it
  (0.6126 V against 0.6206 V on VDD), the rest comes from the M9 straps 21.6
  um apart, the nearest one 7 to 11 um west of the east banks.

Our own scripts (``make signoff``):

- Clock report at SS in func: maximum insertion 388.8 ps (clk_core), 469.4
  (clk_half), 505.5 (clk_qtr), 232.0 (clk_rx). Skew 111.3, 99.3, 94.1, 11.4
  ps. Crossing pairs core to half 90.5 ps, half to core 109.6, core to qtr
  87.1, qtr to core 185.2 (1,897 of 1,898 pairs over 80). The tree targets
  are missed, as in run 6.
- Slack table (mode func, extracted): every crossing direction meets setup
  and hold at SS and FF. The least is core to half setup at SS, +18.7 ps at
  u_cap_fb0's wd_in[14], and qtr to core hold at FF, +64.3 ps.
- Design statistics: starting utilization 53.2% (flow's measure), 144,522
  placed standard cells (2.78 times the estimate), SLVT share 18.1%.
- Gate level: the scan flush passes on all eight chains of 6_final.v and its
  self-test with chain 3 cut fails as it must. The divider-phase simulation
  passes on the RTL and on 6_final.v, and fails without the divider's clear.
- The four-state reset check and coverage pass (99.3% of lines, 98.8% of
  branches).

Mends, in commit b2c5433 and routed in run 9: the upper capture macros stand
one M4 pitch (48 nm) higher, and the floorplan check holds every macro pin to
the 72 nm. The vt ECO decides its swaps on an extraction but makes them on the
unextracted database (``flow/eco_vt_apply.tcl``, on run 8's routed database
every patch was kept). The final stage draws the lost wire ends again from
the DEF (``flow/gds_wire_ends.py``: 38 runs, 78 rectangles on run 8, after
which signoff lvs passed on run 8's GDS, 7 of 7 items). The drop at the banks
is not mended.
