Runs 20 and 20b: the closing build
==================================

Run 20 is ``make signoff SIGNOFF_RUN_ARGS=--record`` in the clean clone of
runs 18 and 19, at commit 284b9f6, at the pinned 8 flow threads and 12 for
the detailed router. Its stages from synthesis to global route are run 19's:
synthesis to the pads stage were built in run 18 from an empty ``build/`` at
83a8f99, and global route in run 19 with 284b9f6's trunk rule, the one change
between the two commits. Each stage's stamp is the hash of its inputs'
content, and every one of them matched, so ``make`` kept them and started at
detailed routing. From 284b9f6 to the commit before bb442b5, the flow's files
differ in comments only (3e8ebae).

Run 20b repeats run 20 from its ECO stage, in a copy of its build folder, with
the ECO of commit aee3819: 284b9f6 with the cells step's slew and capacitance
repair, which bb442b5 brings to the main line with the same commands. On
the main line f0aa60d later shares one search for wider cells between the
setup sizing and the slew step. Its slow func session on run 20's ECO
database gave run 20b's 6 edits byte for byte. With the setup trigger raised
to 60 ps it also made the same 189 sizes as the code before. In that trial,
both versions then stopped in the slew step with EST-0104 (inconsistent
parasitics state), after the 189 resizes.

Detailed routing
----------------

Detailed routing at 12 threads took 7,638 s (``5_2_route.log``), and its
first two passes repeated run 19's exactly:

====== ============ ============ ================
pass   violations   time (min)   peak memory (GB)
====== ============ ============ ================
pins   \-           5.9          2.1
0      32,760       30.0         39.8
1      4,727        39.8         43.9
2      3,376        25.8         43.9
3      237          14.1         43.9
4      28           4.8          43.9
5      1            1.5          43.9
6, 7   0            3.0          43.9
====== ============ ============ ================

The router ended with 0 violations after 1 h 59 min. Its peak of 43.9 GB is
the router's own figure (run 14: 44.0), and the machine's sampled use peaked
at 44.6 GB, against the 36 GB aimed at. Run 18, with double-width trunks, had
1,202 violations left after pass 5, 1,096 of them Rect Only.

ECO and final stage
-------------------

The ECO stage took 1,006 s. Before it, at SS on its own extraction, setup
missed by 25.1 ps (TNS -70.6 ps), and 6 endpoints were under the vt step's 10
ps aim. The vt step swapped 23 cells to SLVT, in ``u_table``,
``u_clock_reset``, ``u_datapath`` and ``u_region`` and on buffers between
them (25.9% of 140,075 cells are SLVT), and setup went to +40.8 ps. The guard took back none, since hold stayed at +4.7
ps in func and +3.2 ps in shift at FF. The cells step found no hold or setup
miss and made no edit. The final stage took 600 s.

Run 20's sign-off
-----------------

``signoff run signoff/abalone_dpd.toml -j 8 --record`` took 4,504 s and ended
``SIGNOFF FAIL``, on electrical alone::

    FAIL  electrical   7 of 13 items passed, 831 s
            fail slew/func/SS: 103 pins over; worst u_table/_08465_/A 0.4185 ns (at most 0.32), u_table/_08505_/A 0.4184 ns (at most 0.32)
            fail slew/func/TT: 68 pins over; worst u_table/_08465_/A 0.416 ns (at most 0.32), u_table/_08505_/A 0.416 ns (at most 0.32)
            fail slew/func/FF: 78 pins over; worst u_table/_08465_/A 0.4361 ns (at most 0.32), u_table/_08505_/A 0.4361 ns (at most 0.32)
    PASS  slack        42 of 42 items passed, 838 s
    SIGNOFF FAIL abalone_dpd (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Shift mode gave the same three counts. Every other check passed: slack,
clocks, constrained, exceptions, sdc, corners, parasitics, drc, lvs, routing,
grid, ir, power, macros, gatesim, mutants, bench, coverage, equiv, crossings,
rtl, design, structure, size, placement and the lock, with the die-area goal.

============================== ========================================
slack, func (ps)               setup +40.8 SS, +188.3 TT, +233.7 FF;
                               hold +32.2 SS, +16.2 TT, +4.7 FF
slack, shift (ps)              setup +783.4 SS, +789.4 TT, +791.9 FF;
                               hold +21.2 SS, +16.2 TT, +4.7 FF
IR drop                        1.62% (10.2 mV)
power                          99.0 mW on the workload, 49.1 mW of it the
                               macros'
cells, area                    140,075 placed, 18,160 um2 of cells, die
                               279.157 x 140.579 um (39,244 um2)
wire                           771,127 um: M2 147,435, M3 264,225, M4
                               206,921, M5 94,478, M6 46,833, M7 11,236
============================== ========================================

Our own scripts ran after it in the same ``make signoff`` and passed:

- Clock report after routing, in ps, at SS in func (the same skews in
  shift): insertion min / mean / max and skew 289.6 / 305.8 / 337.0 and
  47.4 for clk_core, 302.8 / 325.2 / 362.6 and 59.8 for clk_half, 311.7 /
  336.3 / 364.1 and 52.5 for clk_qtr, 215.1 / 219.6 / 224.0 and 8.9 for
  clk_rx. The worst crossing pairs are 44.5 (core to half), 33.0 (half to
  core), 19.6 (core to qtr) and 57.5 ps (qtr to core), and in shift 47.3,
  35.9, 24.6 and 62.5. At FF the maxima are 227.9, 232.1, 237.8 and 159.4,
  the skews 42.5, 36.9, 40.8 and 8.4, and the pairs at most 42.8 ps (qtr to
  core in shift). Every row is met (``clock_report: all targets met`` in
  each of the four sessions).
- Against the tree stage's estimate of run 17 at SS in func, the routed
  maxima are 6.1 ps lower for clk_core (343.1), 34.9 for clk_half (397.5)
  and 3.9 for clk_qtr (368.0), and the skews 12.2 ps higher for clk_core,
  13.0 lower for clk_half and 11.2 higher for clk_qtr. The estimate put
  clock wires on M5 (``set_wire_rc -clock -layer M5``), and the routed
  trunks carry 284b9f6's rule. The layers that the routed clock nets took
  were not counted.
- Slack table: every crossing direction met. The least are qtr to core hold
  at FF, +22.8 ps at ``u_table/table_b[189]``, and core to half setup at SS,
  +70.0 ps.
- Design statistics: starting utilization 53.9% (flow) and 50.2% of the free
  core, 55.9% placed, 140,075 placed standard cells (2.69 times the
  estimate), SLVT share 25.9% (36,217).
- Gate level: the scan flush passed on all eight chains of ``6_final.v`` and
  failed, as it must, with a link of chain 3 cut. The divider-phase
  simulation passed on the RTL over its 64 starts, and its three self-tests
  failed as they must.

The slew misses
---------------

The 103 pins at SS lie on two nets and a third that follows from one of them.
An ECO session on the routed database (``report_net``, ``report_checks
-fields {slew cap}``) gave the cause:

- ``u_table/net16426``: a BUFx10 drives 82 NOR2 inputs of the table's
  reset fan-out over about 20 by 14 um, 96.5 fF in all. The driver's own
  slew is 126 ps, and the wire to ``u_table/_10145_``, 9 um away, adds
  100 ps of delay and takes the slew to 326 ps. On this kit's lower metals a
  routed net's resistance sets the slew, which placement's estimate did not
  show.
- ``net20725``: a BUFx6f drives 64 scan-enable pins and one buffer, 85.5 fF,
  with up to 355 ps at the far pins.
- ``u_table/_05695_``: a NOR2x1 on the first net, whose one load sees 326 ps.

Run 14 had none of these: its ECO sessions found 0 slew or capacitance
violations. The electrical report of each ECO session had listed all 103, but
the ECO stage did not act on them.

Commit bb442b5 makes the cells step act on them at the slow corner. A net
with a pin over its slew or capacitance limit gets a BUFx4 ahead of each group
of about 24 loads, grouped by halving along the longer side, with the group
nearest the driver left on it. Each buffer goes into the run of fill nearest
its loads' centre, since the legalizer holds every other cell. A net with 24
loads or fewer takes a wider driver instead. The check now fails on any pin
over its limit.

A trial in a scratch folder on run 20's ECO output, with the code of
bb442b5 but for the skip of nets already split, found:

- At the centre of their loads, five buffers found no gap in ``u_table``
  (DPL-0036). Placed in the nearest run of fill, they legalized.
- The splice stopped on route points with an extension, which the router
  wrote for the first time, and which the reader took as two coordinates.
  bb442b5 reads the extension.
- 5 split buffers and 2 wider drivers routed with 0 violations in the
  cut-down block in 615 s. The check passed in both modes at SS and FF, with
  0 slew or capacitance violations, setup +40.5 ps at SS and hold +4.7 ps at
  FF in func.
- On the database before the edits, the check failed as it should: ``func
  slow failed: 103 slew and capacitance violations``.

Run 20b
-------

Run 20b is ``make signoff SIGNOFF_RUN_ARGS=--record`` at aee3819, in a clean
clone whose ``build/`` is a copy of run 20's. The stamps from synthesis to
detailed routing matched and were kept, and the ECO stage ran again, since
its scripts had changed. aee3819 is 284b9f6 with bb442b5's changes to the
ECO's scripts, which apply to 284b9f6's files with the same code. Three
earlier starts of run 20b were stopped in the ECO stage as the scratch trial
above found a fault: the buffers' placement at their loads' centre, the name
match that skips a net split already (the buffers' names carry their
module's prefix), and the splice's reader.

The ECO stage took 2,376 s. The vt step made the same 23 swaps as in run 20.
The cells step's slow func session listed 5 split buffers (``u_table/net16426``
into 4 groups, ``net20725`` into 3) and NOR2x1 to NOR2x2 on
``u_table/_10190_``, and left 0 slew or capacitance violations on its
estimate. The slow shift session took ``u_table/net16426`` as a net split
already and left it to the check. 134 fill cells came out around the 6
edited cells and 129 went back. The 10 changed nets routed with 0 violations
in a window of 67.8 x 39.1 um in 406 s, and the check passed in both modes at
SS and FF, with 0 slew or capacitance violations and no endpoint missing
setup or hold (on its own extraction, setup +40.8 ps at SS and hold +4.7 ps at
FF in func). The final stage took 655 s.

Run 20b's sign-off
~~~~~~~~~~~~~~~~~~

``signoff run signoff/abalone_dpd.toml -j 8 --record`` ended ``SIGNOFF FAIL``
on drc and routing, for one cause::

    PASS  electrical   13 of 13 items passed, 1423 s
    PASS  slack        42 of 42 items passed, 1427 s
    FAIL  drc          3 of 5 items passed, 3213 s
            fail rule/M2.S.6: 2 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (93.23, 68.52) in abalone_dpd, (96.65, 68.52) in abalone_dpd; stock blocks have none
            fail rule/M3.S.6: 6 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (110.66, 82.46) in abalone_dpd, (115.80, 84.03) in abalone_dpd, (106.88, 72.99) in abalone_dpd and 3 more; stock blocks have none
    FAIL  routing      4 of 7 items passed, 3508 s
            fail rules/Corner_Spacing/M2: 3 in .../routing/violations.txt: net25125 and u_table/eco_split_net_128285 at 93.228 68.517 um, ...
            fail rules/Corner_Spacing/M3: 18 in .../routing/violations.txt: clknet_leaf_12_u_table/table_clk and u_table/eco_split_net_328287 at 99.315 77.893 um, ...
            fail rules/Corner_Spacing/M6: 1 in .../routing/violations.txt: u_table/_05248_ and u_table/_05695_ at 115.437 94.640 um
    SIGNOFF FAIL abalone_dpd (not signed off): 26 passed; failed: routing, drc; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every one of the 22 routing violations names a net that the ECO routed, and
so does each of the 8 drc markers, found by the two nets' wires at each
marker in the final DEF. The ECO's router, in its cut-down copy with the
neighbours held as special nets, reported 0 violations. Run 20, before the
ECO edits, passed the routing check, and drc on the same windows. The ABALONE-DPD open
items (ECO routes) give what a fix must do. The five rules stand in
``signoff/pending``.

Every other check passed: electrical (0 pins over at every corner in both
modes), slack, clocks, constrained, exceptions, sdc, corners, parasitics,
lvs, grid, ir, power, macros, gatesim, mutants, bench, coverage, equiv,
crossings, rtl, design, structure, size, placement and the lock with the
die-area goal.

============================== ========================================
slack, func (ps)               setup +40.8 SS, +189.0 TT, +234.1 FF;
                               hold +32.2 SS, +16.2 TT, +4.7 FF
slack, shift (ps)              setup +783.4 SS, +789.4 TT, +791.9 FF;
                               hold +21.1 SS, +16.2 TT, +4.7 FF
IR drop                        1.62% on VDD (10.2 mV), 1.49% on VSS
                               (9.41 mV), worst at u_bank1
power                          99.0 mW on the workload, 49.1 mW of it the
                               macros'
cells, area                    140,080 placed, 18,161 um2 of cells, die
                               39,244 um2
clock-pin slew                 37.3 ps at TT (u_table/shadow_b[4])
============================== ========================================

Our own scripts on run 20b's final database ran beside its sign-off run
(``make clock-report slack-table design-stats gatesim`` in the same clone,
at lower priority) and passed. The clock report moved by up to 1.5 ps
against run 20's, at clk_core registers of ``u_table`` near the ECO's nets:
at SS in func the maxima are 338.5, 362.6, 364.1 and 224.0 ps, the skews
48.9, 59.8, 52.5 and 8.9, and the pairs 44.5, 33.0, 19.6 and 56.3 ps (61.3
at worst in shift, 42.1 at FF). The slack table's least are qtr to core hold
at FF, +22.1 ps, and core to half setup at SS, +70.0 ps. The design
statistics give 140,080 placed standard cells and an SLVT share of 25.9%.
The scan flush and the divider phases passed on the RTL and on run 20b's
netlist, and their self-tests failed as they must. ``make handoff`` and
``make handoff-check`` ran on the same database (the record of the hand-off
views).

.. image:: r20_final.png

Run 20b's final layout, cells coloured by unit, from ``6_final.odb`` by
``scripts/layout_boxes.tcl`` and ``scripts/layout_picture.py``.

.. image:: r20_clock_tree.png

Run 20b's clock trees: clock buffers and gates, with a line from each driver
to every load (clk_core red, clk_half blue, clk_qtr green, clk_rx yellow),
from ``6_final.odb`` by ``scripts/clock_boxes.tcl`` and
``scripts/clock_picture.py``.

Before and after
----------------

============================== ====================== ======================
figure                         run 14                 run 20b
============================== ====================== ======================
verdict                        FAIL: hold at FF       FAIL: drc, routing
                               (-0.9 ps)              (ECO corner spacing)
setup, func SS                 +10.1 ps               +40.8 ps
hold, FF                       -0.9 ps (+0.2 in 14e)  +4.7 ps
clk_core max / skew, SS        382.5 / 111.6 ps       338.5 / 48.9 ps
clk_half max / skew, SS        457.9 / 84.5 ps        362.6 / 59.8 ps
clk_qtr max / skew, SS         513.6 / 107.3 ps       364.1 / 52.5 ps
worst pair, SS func            149.6 ps (qtr to core) 56.3 ps (qtr to core)
detailed route, first pass     35,387 violations      32,760 violations
router's peak memory           44.0 GB                43.9 GB
placed standard cells          143,839                140,080
SLVT share                     19.1%                  25.9%
IR drop, worst rail            1.57%                  1.62%
die                            38,996 um2             39,244 um2
============================== ====================== ======================

``make signoff`` itself then ran every step after the sign-off run in turn,
and ended ``signoff steps failed: signoff-run``: the clock report, slack
table, design statistics, gatesim, the four-state check, the divider proof
and coverage passed, as they did in run 20's ``make signoff``. Run 20's
``make signoff`` took 4 h 43 min from detailed routing on, and run 20b's
2 h 36 min from the ECO on, by ``/usr/bin/time``.

Not run: one ``make signoff`` from a clean checkout of one commit on these
stages, and a DRC of the windows that the deck's sampling left out.
