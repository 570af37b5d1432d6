Run 14e: the cell ECO on run 14's routed database
=================================================

Run 14e is the ECO stage of commit 6ef8586, with its new cells step
(``ECO_STEPS = vt cells``), on copies of run 14's routed databases, then the
final stage and ``signoff run --only slack,routing`` on the result. It
answers run 14's one miss, hold at FF by 0.9 ps in func and in shift on the scan link from
u_table/table_b[755]'s QN to u_table/thresholds[79]'s SI, which has no cell on
it. The stages before the ECO were not run again (``make -o route eco`` and
then ``make -o eco final``, at 4 threads).

The step decides on the vt step's extraction, once in each mode at each
corner, and lists its edits. A session that has not extracted makes them on
the routed database, legalizes only the new cell, fills around it and routes
its nets globally. The detailed route is made in a cut-down copy of the block
and written back as DEF. Four sessions then extract the result and check it.

The detailed router on the whole block
--------------------------------------

The first form of the step ran the flow's detailed route on the whole
database after global_route -end_incremental, with two nets open. Pin access
took 16 minutes at 4 threads (4.3 GB), and the first pass then went over the
whole die::

    [INFO DRT-0194] Start detail routing.
    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 10% with 0 violations.

At that point the router held 28 GB, against 15.4 GB at the same point of
run 14's full route, and the machine had none left free, so the run was
stopped. The router has no way to work on part of a block: its first pass
builds workers over every tile whether or not a net there is open.

The cut-down copy
-----------------

``flow/eco_cells_route.tcl`` now keeps a window around the open nets (their
pins and guides, widened by 3 um). Each net whose wires reach the window
becomes a special net with the same shapes and no pins, every other net and
every cell outside the window is removed, and blockages outside the window
keep the new routes in it. ``flow/eco_cells_splice.tcl`` writes the routed
nets from that session's DEF into the database as routed, after checking
that each joins the same pins. Two faults of the tools came up on the way:

- With the held nets special but still on their pins, the router crashed at
  the end of its run (``corrupted double-linked list``). Without their pins
  it ends cleanly.
- repair_timing, tried for the sizing part, stopped with SIGSEGV in
  ``grt::GlobalRouter::addDirtyNet`` on the routed database. The sizing is
  now a loop of replace_cell over the cells of each failing path.

DRT-1231 on untouched nets cannot come up in this form, since the router
holds every untouched wire as a fixed shape. If the route leaves violations,
the stage routes again with the nets that cross an edited cell on M1 or M2
opened too. In run 14e the first route was clean.

What the step did
-----------------

==================== =====================================================
decision             one edit: HB1xp67_ASAP7_75t_L ahead of
                     u_table/thresholds[79]'s SI. Hold there at FF in func
                     with each delay cell, on placement estimates for the
                     new net, HB1 to HB4 L 6.6, 14.0, 22.0 and 30.8 ps, R 8.9,
                     17.9, 27.7 and 38.4 ps. The least that reaches the 5 ps aim
                     was kept. Setup at the pin behind it: +720.3 ps in func
                     and +9,831.3 ps in shift, at SS
legalization         32 fill cells out, the buffer 0.2 um from its start,
                     31 fill cells back. No other cell moved
nets routed again    2: u_table/_00909_ (QN to the buffer and _06836_) and
                     the buffer's output net
detailed route       window 8.3 x 11.7 um, 679 nets held, 876 cells kept.
                     18 s, peak 1.97 GB (the router's own figure), 0
                     violations
whole stage          1,570 s for vt and cells together. Final 467 s
==================== =====================================================

Slack, ps, worst over each mode and corner. Before is run 14 (sign-off, and
the ECO's own extraction for the pin), after is run 14e.

========================== ========== ========== ==========
item                       before     after,     after,
                                      ECO check  sign-off
========================== ========== ========== ==========
setup func SS              +10.1      +10.1      +10.1
hold func SS               +15.4      +15.7      +15.7
hold func FF               -0.9       +0.2       +0.2
hold shift FF              -0.9       +0.2       +0.2
setup shift SS             +789.5     +789.5     +789.5
hold at thresholds[79] SI  -0.9       +12.1      met
========================== ========== ========== ==========

Sign-off (signoff 1.6d, ``--only slack,routing -j 4``, 922 s): slack
passes 42 of 42 items (516 s), routing 5 of 5 (918 s: 0 violations, 0 of
143,695 nets open, 0 shorts). Its hold figure at FF, +0.159 ps in both modes, is the
link from u_table/table_b[514] to thresholds[111]'s SI, which the ECO did not
touch and which read +0.2 ps before it too. The hold row was taken out of
``signoff/pending`` for this run, since that item now passes.

The route of u_table/_00909_ came out longer than the estimate, up to M5
along its guide, so the pin reads +12.1 ps at FF after extraction where the
decision expected +6.6.

Sizing, on a scratch copy
-------------------------

Run 14 has no setup miss, so the sizing path was run on a scratch copy with
``ABALONE_ECO_SETUP_TRIGGER=12`` in the slow func session: the one endpoint
under 12 ps, u_cordic/u_phasor/phasor_i[14], went from +10.1 to +19.4 ps with
three cells made wider (AND2x2 to AND2x4, two XNOR2x2 to XNOR2x1, all SLVT).
The apply, route and splice sessions legalized them and routed 8 nets in a
23.5 x 30.5 um window (46 s, 2.7 GB, 0 violations), and the check at SS in
func read setup +16.5 ps. That copy is not run 14e's database.

The check, on bad inputs
------------------------

``flow/eco_cells_check.tcl`` was run at FF in func on run 14's unedited
database with run 14e's list of edits and the router's report from pass 5 of
run 14's route. It failed, as it must::

    eco_cells_check: func fast failed: 13 routing violations;
    u_table/thresholds\[79\]$_SDFF_PN0_/SI has SDFHx1_ASAP7_75t_L where the list has HB1xp67_ASAP7_75t_L

With a list that names the flop as the pin's driver and a clean report, it
failed on the slack instead: ``hold -0.9 ps at u_table/thresholds\[79\]...``.

Not run
-------

On run 14e's database only slack and routing were judged: not the DRC deck,
LVS, gatesim, equivalence, electrical limits or the rest, which passed on
run 14's. Antennas are not judged, since the kit has no antenna rules. The
second route, with crossing nets opened, was not needed and has not run.
