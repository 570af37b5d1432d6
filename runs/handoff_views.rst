Hand-off views from run 14e's database
======================================

The transceiver top takes ``abalone_dpd`` as a hardened block. ``make
handoff`` writes every view that it needs from the final database into
``build/handoff/``, with a ``MANIFEST`` that gives each file's commit, run,
size in bytes and sha256. ``make handoff-check`` then loads each view in the
tool that consumes it and holds the files to the manifest. Neither the views
nor the manifest are committed.

The closing run's database was not ready, so both targets were run on a copy
of run 14e's final database (``6_final.odb``, ``.def``, ``.gds``, ``.v``, the
ECO stage of 6ef8586 on run 14's routed database), placed where the flow
leaves it. The flow's stages were not run again::

    make -o final handoff HANDOFF_RUN=14e HANDOFF_FLOW_COMMIT=6ef8586
    make handoff-check

The views were made by bce825d, one session after another at 2 threads, in
1,980 s. The later commits change only the check, the session times in the
log and comments. A second ``make handoff`` at 8c060ed, into another folder,
was stopped in its fifth session when the machine's memory was needed
elsewhere. Its abstract and its three functional models have the first run's
sha256, and its SPEF differs only in the ``*DATE`` line.

The views
---------

Sizes are run 14e's. The sessions' times and peak memory are from the same
run, except the first session's memory, which is from a run of the same script
just before it.

=============================== ============= ===================================== ========== ========
file                            bytes         made by                               time (s)   memory
=============================== ============= ===================================== ========== ========
``abalone_dpd.gds``             192,521,206   the final stage, copied               \-         \-
``abalone_dpd.def``             162,017,566   the final stage, copied               \-         \-
``abalone_dpd.odb``             244,758,981   the final stage, copied               \-         \-
``abalone_dpd.v``               25,384,812    the final stage, copied               \-         \-
``abalone_dpd.lef``             80,128        ``write_abstract_lef``, obstructions  104, with  0.9 GB
                                              kept on M1 to M7                      the SPEF
``abalone_dpd_SS.spef``         224,057,107   one OpenRCX extraction with the
                                              ECO's settings
``abalone_dpd_TT.spef``         224,057,107   a copy of the SS file
``abalone_dpd_FF.spef``         224,057,107   a copy of the SS file
``abalone_dpd_func_SS.lib``     323,666       ``write_timing_model``, one corner    205        2.1 GB
``abalone_dpd_func_TT.lib``     323,373                                             206        2.1 GB
``abalone_dpd_func_FF.lib``     323,296                                             211        2.1 GB
``abalone_dpd_shift_SS.lib``    396,346       ``write_timing_model``, one corner    159        2.4 GB
``abalone_dpd_shift_TT.lib``    395,797                                             173        2.4 GB
``abalone_dpd_shift_FF.lib``    395,527                                             177        2.4 GB
``abalone_dpd.func.sdc``        214,132       ``write_sdc``, three corners loaded   411        5.2 GB
``abalone_dpd.shift.sdc``       1,070,324                                           323        5.3 GB
=============================== ============= ===================================== ========== ========

The abstract is ``write_abstract_lef -bloat_occupied_layers`` with its
obstructions cut back to M1 to M7. That command blocks every layer in use over
the whole die, which would cover the M8 and M9 straps that are the supply
pins, and the implant layers. The 499 signal pins stand on M4, M5 and M6 at
the die's edges, and VDD and VSS are pins on the M8 and M9 straps. The die is
278.272 by 140.136 um.

What differs between corners
----------------------------

Nothing differs between the three SPEF files. The kit has one set of
extraction rules, so one extraction with the ECO's via resistances (the
settings of ``flow/eco_extract.tcl``) serves every corner, and the files are
copies with one sha256 (``3557d6d5...``). Sign-off treats the kit the same
way. The Liberty models differ by the cell library of their corner only, and
each mode has one SDC for all three corners.

Liberty models
--------------

Each model is written in a session with one corner loaded, since with
several the fast model gets the slow clock-to-output. The mode's SDC is read
without its ``set_driving_cell``, because ``write_timing_model`` counts the
clock port's driving cell into every arc. The database's VDD and VSS ports
come out of ``write_timing_model`` as inputs of no capacitance and are left
out, so that the pins are the netlist's 499 ports.

============ ====== ================================ =================================
model        arcs   clock tree path, min and max     ports without an arc
                    (ps)
============ ====== ================================ =================================
func, SS     584    clk_core 25.4, 359.9;            106 AXI4-Lite and s_axi_aresetn,
                    clk_rx 181.8, 195.5              scan_in and scan_out 3 to 6,
                                                     scan_clk, scan_en, test_mode
func, TT     584    clk_core 19.4, 275.5;            the same
                    clk_rx 147.2, 158.4
func, FF     584    clk_core 16.1, 229.3;            the same
                    clk_rx 128.5, 138.3
shift, SS    740    scan_clk 179.6, 648.6            clk_core, clk_rx, test_mode and
                                                     the 15 unread or constant AXI bits
shift, TT    740    scan_clk 144.6, 508.3            the same
shift, FF    740    scan_clk 124.0, 427.6            the same
============ ====== ================================ =================================

The shortest clk_core path (25.4 ps at SS) was not traced. The divider
flops, which are clocked from the root ahead of the tree, are its likely end.

The functional models hold no arc at any port of clk_half or clk_qtr: the 106
AXI4-Lite ports with s_axi_aresetn, and the scan ports of chains 3 to 6 in
that mode. ``write_timing_model`` ties each check and clock-to-output arc to
the pins of its clock, and a clock generated inside the block has no port.
The top must time those ports from the SDC's budgets (890 ps each way against
the mean clk_half arrival), or flat with the netlist and SPEF. The models
also carry no derate, since ``write_timing_model`` sets the SDC's derates
aside while it measures, so the macros' 10% for their typical-only views is
not in them. The figures that rest on these models are estimates.

Constraints
-----------

``abalone_dpd.func.sdc`` and ``abalone_dpd.shift.sdc`` are the mode SDCs as
OpenSTA read them on the final database, written out by ``write_sdc`` in ps
and fF. They need neither the sign-off helper nor the layout: every port
budget counts from a named register clock pin of the netlist, the one nearest
the mean arrival of its clock at each of SS, TT and FF, with all three loaded.
In func these are ``u_table/table_b[797]`` (clk_core),
``u_corr/g_lane[0].u_lane/a_im[6]`` (clk_half), ``u_table/shadow_b[139]``
(clk_qtr) and ``u_rx_pipe/stage1[117]`` (clk_rx), and in shift
``u_capture/fb_we``. The scan selects are held in both, as sign-off holds them.

Load check
----------

``make handoff-check`` took 279 s and passed every step:

=============== ========== ==================================================
step            tool       what was loaded, run 14e
=============== ========== ==================================================
manifest        sha256sum  16 files, each matching its size and sha256
layout          OpenROAD   the kit's LEFs, the abstract, then the DEF:
                           304,892 instances, 143,697 nets (143,682 with
                           wires), 501 ports; every port has a pin of the
                           same use and layers in the abstract, each signal
                           pin reaches the die's edge, the supplies are on M8
                           and M9, obstructions are on M1 to M7 only
database        OpenROAD   ``abalone_dpd.odb``: the same counts
gds             KLayout    one top cell, ``abalone_dpd``, 259 cells, 46
                           layers, 278.272 x 140.136 um as in the abstract
timing, SS,     OpenSTA    the kit's Liberty of the corner, the netlist
TT, FF                     (143,849 instances, 499 ports) and the corner's
                           SPEF, one session each; 975 drivers have no
                           parasitics and none of them has a load (962 of
                           the tree builder's dummy loads and the 13 unread
                           AXI4-Lite inputs)
model, six      OpenSTA    each model alone: its pins are the netlist's ports
                           and every port of its mode's port clocks has an arc
sdc, func and   OpenSTA    the SDC on the netlist with the SS Liberty;
shift                      ``check_setup -verbose`` is clean
=============== ========== ==================================================

A step fails on a tool error, a missing last line, a fault that the step
finds, or any warning but one: the kit's SIMPLE Liberty puts a timing group on
an output pin of a few cells (1212), which the platform suppresses in OpenROAD
and the ``sta`` binary cannot.

The check was seen to fail on two bad inputs, each in a copy of the views
with ``HANDOFF_DIR=build/handoff_bad``. With the abstract cut at 40,000 of its
80,128 bytes::

    manifest: failed (exit 1, ...)
    handoff_check: abalone_dpd.lef has 40000 bytes, the manifest 80128
    handoff_check: abalone_dpd.lef does not match its sha256
    layout: failed (exit 1, ...)
    [WARNING ODB-0219] Error: ERROR (LEFPARS-1): Lef parser has encountered an error in file .../abalone_dpd.lef at line 2173, on token rx_out[46].
    [ERROR ODB-0292] LEF data from .../abalone_dpd.lef is discarded due to errors

With the abstract whole but for the pin of rx_out[45]::

    handoff_check: port rx_out[45] has no pin in the abstract
    handoff_check: the DEF has 501 ports and the abstract 500 pins

What was not checked
--------------------

- The GDS was loaded for its top cell and outline only. DRC and LVS belong
  to sign-off and were not run on run 14e's GDS here.
- The SDCs were read on the netlist without parasitics, and not timed.
- No model was compared with flat timing of the block, so their arcs are
  not held to sign-off's figures.
- The abstract was not placed or routed in a top.

Run 20b's views
---------------

``make handoff`` and ``make handoff-check`` ran on run 20b's final database,
at the default 2 threads, beside its sign-off run. The manifest names commit
aee3819 and run ``base-c8089a2e1073`` (the variant and the start of the final
stage's stamp). The sessions took 102 s for the views, 137 to 199 s for each
of the six models and 328 s and 198 s for the two SDCs, 27 minutes in all.
handoff-check passed all 15 of its steps in about 3 minutes.

======================================== ===========
file                                     bytes
======================================== ===========
``abalone_dpd.gds``                      189,694,532
``abalone_dpd.def``                      160,237,685
``abalone_dpd.odb``                      246,775,574
``abalone_dpd.v``                        25,258,627
``abalone_dpd.lef``                      80,117
``abalone_dpd_SS.spef`` (TT, FF alike)   215,592,736
``abalone_dpd_func_SS.lib``              323,766
``abalone_dpd_func_TT.lib``              323,099
``abalone_dpd_func_FF.lib``              323,186
``abalone_dpd_shift_SS.lib``             396,338
``abalone_dpd_shift_TT.lib``             395,789
``abalone_dpd_shift_FF.lib``             395,519
``abalone_dpd.func.sdc``                 214,100
``abalone_dpd.shift.sdc``                1,074,566
======================================== ===========

The three SPEF files are one extraction and have the same sha256. What was
not checked is as above, for run 20b's views. The GDS holds the three macro
cells with no shapes, as read in KLayout.

Run 21's views
--------------

Release 1.0's views come from run 21, the release run. ``make handoff`` and
``make handoff-check`` ran in its clean clone at the default 2 threads,
beside its sign-off run, as soon as the final stage was stamped. The manifest
names commit d4ff79a and run ``base-71e6f51f37a8``. The sessions took 79 s
for the views, 105 to 153 s for each of the six models and 269 s and 183 s
for the two SDCs, 22 minutes in all. handoff-check passed all 15 of its steps
in 3 min 16 s.

======================================== ===========
file                                     bytes
======================================== ===========
``abalone_dpd.gds``                      189,694,192
``abalone_dpd.def``                      160,237,280
``abalone_dpd.odb``                      246,775,294
``abalone_dpd.v``                        25,258,627
``abalone_dpd.lef``                      80,117
``abalone_dpd_SS.spef`` (TT, FF alike)   215,588,460
``abalone_dpd_func_SS.lib``              323,766
``abalone_dpd_func_TT.lib``              323,099
``abalone_dpd_func_FF.lib``              323,186
``abalone_dpd_shift_SS.lib``             396,338
``abalone_dpd_shift_TT.lib``             395,789
``abalone_dpd_shift_FF.lib``             395,519
``abalone_dpd.func.sdc``                 216,696
``abalone_dpd.shift.sdc``                1,074,566
``MANIFEST``                             2,016
======================================== ===========

The netlist is run 20b's byte for byte, since the two runs made the same
edits. What was not checked is as above.
