ABALONE-DPD open items
======================

State
-----

The block is not signed off. The flow runs from the RTL to GDS: synthesis,
floorplan, placement with scan stitched by location, clock trees with our own
root, balance and crossing-pad stages, hold repair in both modes before and
after the pads, routing, an ECO and fill. The ECO swaps cells on failing setup
paths to SLVT and, where none is left, makes clock-tree buffers above the
capture slower. It then puts delay cells ahead of the pins that miss hold and
sizes up cells on paths that miss setup, routing only their nets.

Run 14 builds the RTL of 22ada66 through the stages of 110e2f6. Its final
database routes clean and passes DRC, LVS, the netlist checks (rtl, equiv,
structure), gatesim (the bench on both netlists from all four initial states),
electrical limits, power, IR drop, clock-pin slew and setup in every mode and
corner (+10.1 ps in func at SS). One item of the whole sign-off run missed,
hold at FF, by 0.9 ps in func and in shift on one scan link. Against run 12a,
the mended divider clear passes gatesim, and run 14 met setup without the ECO
having to act. Its clock-tree step, which closed run 12a's setup miss when
tried on that database, found nothing to do. In run 14e the ECO's cell step
put one delay cell on that link. On the result ``signoff run --only
slack,routing`` passes both checks (hold +0.2 ps at FF), with the hold row
taken out of ``signoff/pending``. The other checks have not been run on run
14e's database. Our own clock report missed insertion, skew and the crossing
pairs at SS in run 14, and those rows stand in ``signoff/pending``.

Run 15 takes the RTL of eeb710c (the prefix adders) through the stages of the
clock rework (divided trees by script, gate clones, the chains stitched again
after the tree and crossing pads by partner, 0a3b562 to ca5c151) and the
global-route layers of 04492a5. Its global route was stopped. The region
tables, filled to 96% of their cell area by the hold buffers of the
shadow-to-active table transfer, kept an overflow that the router did not
clear. Since bf04e08 the tree stage gives that transfer about 30 ps of clock
lead in place of the buffers. In run 16 this took the hold buffers after the
tree from 8,055 to 5,124, and global route cleared its overflow in 2 extra
iterations. Its pads drove the shadow registers themselves (63.9 ps of clock
slew at SS), and since ace3b23 they go ahead of the leaf buffers. In run 17
every row of the clock report after the tree is met at SS and FF in func
(clk_qtr's slew 27.2 ps), with 6,590 hold buffers, since the sharper edge
leaves about 29 ps of lead. Global route cleared its overflow in 4 extra
iterations, and its repair ended at +20.0 ps of setup against its 20 ps
margin. Run 17's detailed route was stopped in pin access. No build of these stages has been routed and signed off yet. The
record of run 15 covers runs 15 to 17.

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

The block has 2.5 times the plan's 52,000 cells. The real-time datapath alone
is about 49,000 cells for its 36 multipliers, and the term builder and the
solver about 12,000 each (the record of run 1). LANES is 1, the count nearest
the estimate. The RTL was frozen without an area rework.

Clock trees
~~~~~~~~~~~

Run 14's divided trees, built by the tree builder, were as deep as clk_core's
and ended 98 and 132 ps after it, so insertion, skew and the crossing pairs
missed at SS. Since 0a3b562 the flow builds clk_half and clk_qtr itself, in
four stages under their roots, with large clock gates cloned and every macro
on a leaf buffer of its own. It balances clk_core against clk_qtr
(ABALONE-DPD specification, Clock trees). After run 15's tree, with estimated
wires, every row of the clock report is met at SS and FF in both modes. At SS
in func the maxima are 343.1, 397.5 and 348.5 ps and the skews 34.9, 72.8 and
36.7 ps (clk_core, clk_half, clk_qtr), and the worst pairs are 48.9, 32.6,
10.6 and 28.3 ps. The pending rows stay until a routed database is measured.
clk_half's skew is the closest to its limit, because its one mid buffer at
the centre of its sinks drives taps up to 100 um away.

The crossing pads cover only clk_core registers that launch into a divided
clock, each padded toward its latest partner (ca5c151). The registers that
capture from one, the active table above all, are not padded, since a pad
there would cut the real-time path's setup. With the trees aligned, run 15's
pads stage found no register more than 11 ps over the 40 ps aim and placed no
pad. Aligning clk_qtr with clk_core took away the 150 ps by which the
shadow-to-active table transfer used to clear hold, and hold repair after the
tree put in 7,392 buffers in func and 660 in shift (6,935 and 770 in run 14).
The shadow table's lead of runs 16 and 17 answers that.

Setup margin
~~~~~~~~~~~~

Setup in func at SS met in run 14 with +10.1 ps, at the ECO's 10 ps aim, so
the margin is thin. Run 12a missed it by 15.8 ps on 5 endpoints. There
u_cordic/directions[8] is clocked about 40 ps after its captures (px_out[13]
to [17] of the phasor's stage 4). The two clocks part right below
clkbuf_0_core_clk_regs, every stage of the launch's branch is the slower, and
all 29 cells on the path are SLVT (the record of run 12).

The ECO's vt step (``flow/eco_vt.tcl``) now also makes the capture clock later
where no cell is left to swap. A buffer of the tree above the capturing
register takes a slower threshold voltage, with the same footprint and pins and
no wire change. The leaf goes first and then the buffer one level up, and a
swap is kept only if the worst setup over every register below it rises and
their hold at SS keeps 5 ps. ``flow/eco_vt_guard.tcl`` takes back a swap whose
registers miss hold at FF in either mode. On run 12a's routed database the step
made 5 leaf buffers RVT and 2 level-5 buffers LVT, none taken back, and
``signoff run --only slack`` on that database passed with setup +3.6 ps and
hold +5.4 ps, through a scratch configuration pointing at it (the record of
runs 13 and 14). In run 14 it had nothing to do, since the ECO's extraction
read +10.1 ps and sign-off reads the same, so the step has not yet acted in a
run of the flow. A clk_core tree whose quarters agree would make it unneeded,
but clk_core's skew is over 100 ps at SS. A step that moved late-launching
registers to earlier leaves was tried in runs 11 and 12b and is not in the
flow (the record of run 12).

Hold at FF
~~~~~~~~~~

Hold at FF is met by +0.2 ps in run 14e only through the ECO. Run 14 missed it
by 0.9 ps in func and in shift on the scan link from u_table/table_b[755]'s QN
to u_table/thresholds[79]'s SI. That link is a register-to-register connection
with no cell on it, between two gated branches of clk_core. The ECO's cell step
puts an HB1xp67 ahead of the SI pin (+12.1 ps there after extraction), and
since a95ee55 it acts on every endpoint under 2 ps. Since 0a3b562 the chains
are also stitched again after the tree, by clock gate, leaf and location, so
that such links are few. In run 15 about 9% of the links in each clk_core
chain join two leaves, and the shift repair after the tree inserted 660 hold
buffers against 770 in run 14.

The ECO's cell step (``flow/eco_cells*.tcl``) decides on the vt step's
extraction and edits the database without extracting it. The detailed router
cannot work on part of a block. On run 14's database with two nets open, its
first pass went over the whole die and held 28 GB a tenth of the way through.
The step therefore routes the open nets in a cut-down copy of the block, a
window around them with every other wire held as a fixed shape, and writes the
routes back (the record of run 14e). Sizing for setup has only run on a
scratch copy, and the second route, with the nets that cross an edited cell
opened too, has not been needed yet.

Detailed routing
~~~~~~~~~~~~~~~~

The detailed router at 12 threads needs up to 44 GB, near the machine's
47 GB. It took 44.0 GB in run 8, 41.7 GB in run 9, 44.4 GB in run 12a and
44.0 GB in run 14. Its first pass leaves about 37,000 violations, most of them
M2 end-of-line keep-outs. M2 and M3 carried three quarters of run 14's
global-route wire while M5 to M7 stayed under 10% used. Adjustments of 0.7 on
M2 and 0.6 on M3, with a double width and spacing rule on the clock trunks,
took 53% and 31% of the wire off M2 and M3 on run 14's tree (the record of the
global-route layers). On run 15's placement they left an overflow that 54
extra iterations did not remove, so the flow now uses 0.6 and 0.5 (04492a5,
the record of run 15).

Run 18, the first detailed route with these adjustments and the trunk rule,
left 39,851 violations after its first pass (31 minutes) and peaked at
42.9 GB, against the 36 GB aimed at. After its fifth pass 1,096 of its 1,202
violations were Rect Only on the trunks' double-width wires, since M4 and M5
allow only the widths of their width tables, and the run was stopped. Since
284b9f6 the trunk rule doubles the spacing alone. With it run 19's first two
passes left 32,760 and 4,727 violations, at a peak of 44.2 GB in the second,
and it was stopped in its third pass (the record of runs 18 and 19).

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
