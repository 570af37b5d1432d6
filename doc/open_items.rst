ABALONE-DPD open items
======================

State
-----

The flow runs from the RTL to GDS: synthesis, floorplan, placement with scan
stitched by location, clock trees with our own divided trees, balance and
crossing-pad stages, hold repair in both modes before and after the pads,
routing, an ECO and fill. The ECO swaps cells on failing setup paths to SLVT
and, where none is left, makes clock-tree buffers above the capture slower.
It then puts delay cells ahead of the pins that miss hold, sizes up cells on
paths that miss setup and splits nets whose pins are over their slew or
capacitance limit, routing only the changed nets.

Run 22b, the release run of release 1.1, is ``make signoff`` at b3b9b7f. Its
stages up to detailed routing are run 22's, a clean checkout of e2cdb05 with
an empty ``build/``, kept by their stamps, and its ECO and final stages ran
again with the ECO's route fix. It ended ``SIGNOFF PASS`` at ``abalone_dpd``
and every script of ``make signoff`` passed, under SDCs whose macro hold
checks carry the 10% derate of the macros' typical-only views. Setup in func
at SS met by +27.7 ps and hold at FF by +5.8 ps in both modes, and every row
of our clock report was met after routing at SS and FF in both modes. The
runs before it closed the classes one by one. Run 20 failed electrical alone,
on 103 pins of two routed nets in ``u_table`` over the 320 ps slew limit at
SS. Run 20b's ECO split those nets and cleared electrical, but its routes
broke corner spacing against the neighbours that it held. Run 20c's ECO held
them with their real ends and passed drc and routing, and run 21 (release
1.0) signed off without the macros' hold derate. With the derate, release
1.0's layout missed hold at FF by 0.3 ps (run 22a), and run 22's ECO failed
in its cut-down route, which run 22b mends. The records of runs 20, 20c, 21,
22 and 22b give the figures.

The RTL was frozen at commit 5feb3c7, where coverage reached 99.3% of lines
and 98.8% of branches. A later change to the RTL needs a reason from a report,
a review finding or a failing test, and two have been made since. The first
was for a failing test. Signoff gatesim on run 12a's final netlist failed with
one of its initial states, because the divider clear missed a power-up with
rst_n already low. Commit 234a10d mends the clear in ``rtl/clock_reset.v``.
The same commit also gave the phasor's directions a second register for a
setup miss in run 12a's sign-off report, and 22ada66 takes that part back,
since it moved the synthesis of an unchanged unit (run 13). The second answers
run 13's report. Commit eeb710c makes pd_datapath's carry-propagate sums
instances of a Sklansky adder in a module of its own (``rtl/prefix_adder.v``),
proven equivalent to 22ada66's pd_datapath. The RTL now differs from 5feb3c7
in ``rtl/clock_reset.v``, ``rtl/pd_datapath.v`` and ``rtl/prefix_adder.v``.
Coverage on it is 99.3% of lines (1,341 of 1,350) and 98.8% of branches (563
of 570), from ``make coverage`` at eeb710c. The records of runs 12 to 14 tell
both changes in full.

Open items
----------

Size
~~~~

The block has 2.7 times the plan's 52,000 cells (140,075 placed in run 20).
The real-time datapath alone is about 49,000 cells for its 36 multipliers, and
the term builder and the solver about 12,000 each (the record of run 1). LANES
is 1, the count nearest the estimate. The RTL was frozen without an area
rework.

Clock trees
~~~~~~~~~~~

Run 14's divided trees, built by the tree builder, were as deep as clk_core's
and ended 98 and 132 ps after it, so insertion, skew and the crossing pairs
missed at SS. Since 0a3b562 the flow builds clk_half and clk_qtr itself, in
four stages under their roots, with large clock gates cloned and every macro
on a leaf buffer of its own, and balances clk_core against clk_qtr
(ABALONE-DPD specification, Clock trees). After routing in run 20b, at SS in
func, the maxima are 338.5, 362.6 and 364.1 ps and the skews 48.9, 59.8 and
52.5 ps (clk_core, clk_half, clk_qtr), and the worst pairs are 44.5, 33.0,
19.6 and 56.3 ps. All are inside their targets at SS and FF in both modes.
Against the tree stage's estimate of run 17 the routed maxima are 4.6 ps
lower for clk_core, 34.9 for clk_half and 3.9 for clk_qtr.

In run 22b, the release, the maxima at SS in func are 328.0, 363.0 and 367.3
ps, the skews 39.9, 61.0 and 56.0 ps, and the worst pairs 43.2, 37.2, 20.3
and 57.9 ps.

What is left is the 40 ps aim on the pairs: 42 core to half pairs and 261 qtr
to core pairs stand over it at SS in func in run 22b (491 qtr to core in
shift), since
the pads stage rounds a need under 11 ps to no pad and the active table's
capturing registers are not padded, so as not to cut the real-time path's
setup.

Setup margin
~~~~~~~~~~~~

Setup in func at SS met by +40.8 ps in run 20, against the 20 ps aimed at. The
ECO's vt step had to act for it: on its extraction the routed database missed
by 25.1 ps, and 23 SLVT swaps took it to +40.8 ps with 25.9% of the cells
SLVT. The step's other half, a slower clock-tree buffer above a capture where
no cell is left to swap, has acted only on run 12a's database in a scratch
configuration (the record of runs 13 and 14).

Hold at FF
~~~~~~~~~~

The macro hold checks carry the 10% derate of the macros' typical-only views
since e2cdb05. Sign-off's slack check on release 1.0's routed database with
it fails hold at FF by 0.3 ps in both modes, at ``u_bank1/u_macro/wen_in``,
and nine macro inputs stand under 5 ps (the record of run 22). Run 22
repairs hold against the derate from the tree stage on, and in run 22b hold
at FF met by +5.8 ps in both modes, at ``u_bank2/u_macro/wdata_in[62]``, with
one delay cell from the ECO (ahead of ``u_solver/operand_a_re[25]`` SI, for
shift). That is the least hold margin of the block, and it rests on the
macros' typical-only views with the 10% derate.

Run 14 missed hold at FF by 0.9 ps on a scan link between two gated
branches, which run 14e mended with one delay cell. Since 0a3b562 the chains are stitched
again after the tree, by clock gate, leaf and location, so that such links are
few.

The flow repairs hold with the slow and the fast corner loaded in one session.
The installed sign-off's closing notes say that a divided clock then takes the
slow corner's latency up to its divider at the fast corner too, so that the
flow repairs hold misses that sign-off, one corner at a time, does not see.
How many of run 18's 6,592 hold buffers after the tree that accounts for was
not measured.

The ECO's cell step (``flow/eco_cells*.tcl``) decides on the vt step's
extraction and edits the database without extracting it. It routes the open
nets in a cut-down copy of the block, a window around them with every other
wire held as a fixed shape, and writes the routes back (the record of run
14e). Since bb442b5 it also splits nets with a pin over its slew or
capacitance limit. Since 9ebde95 the held wires keep their real ends, and the
router's checker looks at the spliced routes among their real neighbours
(the record of run 20c). Since b3b9b7f the held nets' pins, which belong to no
net in the copy, are drawn as blockages there, because the router does not
route around a pin of no net (the record of run 22b). Each split buffer goes into the nearest run of fill,
since the legalizer holds every other cell, so in a full region it can stand
away from its loads' centre (the distance was not measured). When setup
sizing and the slew step act in the same session, the slew step stops with
EST-0104 (inconsistent parasitics state). It did so after 189 sizes in a
trial on run 20's ECO database with the setup trigger raised to 60 ps. In
runs 20 to 22b sizing had nothing to do. Sizing for setup has only run on a
scratch copy. A failed route is made again with the nets at its markers
released, then with the nets that cross an edited cell as well. Neither has
been needed since the blockages went in, and without them both made more
violations than they mended (the records of runs 22 and 22b).

Detailed routing
~~~~~~~~~~~~~~~~

The detailed router at 12 threads needs up to 44 GB, near the machine's 47 GB:
44.0 GB in runs 8 and 14, 44.4 GB in run 12a, 43.9 GB in run 20, 43.1 GB in
run 21 and 43.3 GB in run 22, against the 36 GB aimed at. Adjustments of 0.6
on M2 and 0.5 on M3 and
a double-spacing rule on the clock trunks (04492a5, 284b9f6) took the first
pass from 35,387 violations in run 14 to 32,760 in run 20, and run 20 ended
with 0 after passes 0 to 7 in 1 h 59 min. Run 21 repeated its counts pass by
pass in 1 h 11 min on a quieter machine. Its wire is 19% on M2, 34% on M3, 27%
on M4, 12% on M5 and 8% on M6 and M7. Run 18, with double-width trunks, could
not clear 1,096 Rect Only violations, since M4 and M5 allow only the widths of
their width tables (the record of runs 18 and 19).

Correlation budget
~~~~~~~~~~~~~~~~~~

The correlation budget is measured at LANES 1 only. The bench cannot set the
parameter, so LANES 2 and 3 rest on the engine's own unit test.

Divider remainder mutant
~~~~~~~~~~~~~~~~~~~~~~~~

Signoff's mutants check keeps the divider's remainder bit 48 as a survivor,
since its own proof takes free inputs. No input reaches it. The solver's
numerators stay below 2^47.68, and ``make divider-proof`` proves the divider
and the mutant equal up to 2^48 - 2^31 (ABALONE-DPD verification, Divider
numerator range).

Placement regions
~~~~~~~~~~~~~~~~~

With regions for the real-time column and the tables, global placement did not
converge (run 2a). The regions are therefore off (``FLOW_REGIONS = 0``), and
the floorplan check does not hold their members to their boxes.

Workarounds
-----------

Shift-mode clocks
~~~~~~~~~~~~~~~~~

Shift mode holds the scan flops' SE pins at 1 rather than scan_en, because
OpenSTA passes no rising edge through a clock gate whose SE is held at 1. On
run 14's final database, an OpenSTA session with the kit's Liberty and scan_en
held left 5,830 of 11,695 register clock pins unclocked, every register behind
the 64 clock gates. With the shift SDC of commit ecd4540 it leaves none at SS
or FF, and check_setup is clean. Sign-off's own shift-mode timing already
clocked them, so its figures are unchanged (``signoff run --only timing`` on
that database at ecd4540). Its shift hold at FF is the scan link of Hold at FF
above.

GDS stream
~~~~~~~~~~

KLayout's DEF reader drops the end extension of a routed path whose last
segment is shorter than half its width. ``flow/gds_wire_ends.py`` draws those
segments again from the DEF. In run 8 the pattern came from the wires that the
ECO's extraction had reordered (22 reader warnings). On run 9's DEF, written as
the router left it, the reader warns of none and the step adds nothing. The
step reads routed paths with points, vias, TAPER and RECT patches, and stops
the flow on VIRTUAL, MASK, STYLE or TAPERRULE.
