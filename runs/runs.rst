Runs
====

Each row is one run of the flow. Slack is in ps at the slow corner (setup) and
the fast corner (hold), for the worst clock. Records of the runs that decided
something are beside this table.

===== ========== ============ ========= ========== ========= ========== ========= ============ ======================
run   stage      commit       WNS       TNS        hold WNS  overflow   DRC       area (um2)   record
===== ========== ============ ========= ========== ========= ========== ========= ============ ======================
1a    synthesis  e9aebc4+     \-        \-         \-        \-         \-        20,298       r01_first_synthesis
1b    synthesis  e9aebc4+     \-        \-         \-        \-         \-        21,574       r01_first_synthesis
2a    global pl. 5feb3c7      stopped   \-         \-        0.83       \-        \-           r02_first_placed
2b    placement  5feb3c7      +6.4      0          -3.1      \-         \-        20,857       r02_first_placed
3     placement  ddcc3c0      -18.4     -55.5      -7.0      \-         \-        \-           r03_reference_placed
4a    clock tree b9824ba-     \-        \-         \-        \-         \-        \-           r04_clock_trees
4b    clock tree b9824ba-     \-        \-         \-        \-         \-        \-           r04_clock_trees
4c    clock tree b9824ba      +9.5      0          repaired  \-         \-        \-           r04_clock_trees
5     routing    b9824ba      -29.9     -234       -16.5     0          2 left    \-           r05_first_routed
6     sign-off   fada3de      -44.1     -393.9     -4.0      0          2 left    \-           r06_signoff_pass
7     routing    07b1aa0      -11.5     \-         \-        0          stopped   \-           r07_second_signoff
8     sign-off   fa3347a      +3.9      0          +0.7      0          42,724    18,541       r08_third_signoff
9     sign-off   b2c5433      -17.0     -52.2      +7.0      0          0         18,503       r09_routed_clean
10    final      28a3407      -15.8     -54.6      +28.6     0          0         \-           r12_half_pitch_grid
11    global rt. 28a3407+     stopped   \-         \-        \-         \-        \-           r12_half_pitch_grid
12a   sign-off   28a3407      -15.8     -54.6      +5.4      0          0         18,498       r12_half_pitch_grid
12b   global rt. 28a3407+     failed    \-         \-        \-         \-        \-           r12_half_pitch_grid
13    clock tree 234a10d      -93.3     -2,141     \-        \-         \-        \-           r14_divider_clear
14    sign-off   110e2f6      +10.1     0          -0.9      0          0         18,488       r14_divider_clear
14e   ECO        6ef8586      +10.1     0          +0.2      \-         0         \-           r14e_cell_eco
15a   clock tree 0a3b562      +10.1     0          repaired  \-         \-        \-           r15_clock_rework
15    global rt. 04492a5      +10.3     0          repaired  0          stopped   \-           r15_clock_rework
16    global rt. bf04e08      -12.3     \-         repaired  0          \-        \-           r15_clock_rework
17    global rt. ace3b23      +20.0     \-         repaired  0          stopped   \-           r15_clock_rework
18    det. route 83a8f99      +20.0     \-         repaired  0          stopped   \-           r18_closing_attempt
19    det. route 284b9f6      +19.9     \-         repaired  0          stopped   \-           r18_closing_attempt
20    sign-off   284b9f6      +40.8     0          +4.7      0          0         18,160       r20_closing
20b   sign-off   aee3819      +40.8     0          +4.7      0          22        18,161       r20_closing
20c   sign-off   3418551      +40.8     0          +4.7      0          0         \-           r20c_eco_spacing
21    sign-off   d4ff79a      +40.8     0          +4.7      0          0         18,161       r21_release
22a   routing    d4ff79a      -25.1     \-         -0.3      0          0         \-           r22_macro_hold_derate
22    routing    e2cdb05      \-        \-         \-        0          0         \-           r22_macro_hold_derate
22b   sign-off   b3b9b7f      +27.7     0          +5.8      0          0         18,157       r22b_eco_held_pins
===== ========== ============ ========= ========== ========= ========== ========= ============ ======================

Run 1a is LANES 1 and run 1b LANES 2, on the RTL of the working tree after
e9aebc4. Run 2a used placement regions and did not converge. Run 2b's area is
the placed design area from the flow's report. Run 3 is the CI sequence from
a clean checkout. Runs 4a and 4b are working trees on the way to b9824ba,
stopped after the tree was measured. Run 4c's slack is the flow's after its
repair. Run 5's slack is signoff's on the routed database before fill (setup
in func at SS, the hold figure is rx_out in shift at SS), and its DRC count is
the detailed router's own.

Run 6's slack is the whole ``signoff run``'s on the final database (setup in
func at SS, the hold figure is rx_out in shift at SS), with the ECO stage
empty. Its DRC count is the detailed router's own.

Run 7's slack is the flow's at global route (setup margin 20 ps). Its
detailed route was stopped in its 18th pass with 4 violations left, so it
has no sign-off figures.

Run 8 is the first with the synthesis that keeps equal registers apart
(cea4b27), built with the stages of fa3347a. Its slack is the whole
``signoff run``'s on the final database: setup in func at SS, and the hold
figure at FF is rx_out in shift (registers +5.6 ps). Its DRC count is the
violations that sign-off's routing check finds in the final database (the
router itself ended with 2), and its area the cell area that sign-off reports.

Run 9 takes run 8's synthesis through the stages of b2c5433: the upper
capture macros 48 nm higher, the port buffers free at global route, the
SLVT-swap ECO on an unextracted database and the lost wire ends drawn again
in the GDS. Its global route had no overflow (M2 47.0%, M3 43.7% used) and
-28.1 ps of setup at the flow's 20 ps margin on 47 endpoints. Its slack is
the whole ``signoff run``'s (setup in func at SS, hold at FF on registers in
both modes), its DRC count sign-off's routing check (0) and its area the cell
area that sign-off reports.

Run 10 takes run 9's synthesis through the stages of 28a3407: the M8 and M9
straps at half their pitch, registers moved off the tree's trunk nets, and
buffer removal back on in the global-route repair. Its slack is the ECO's own
extraction at SS (hold at SS), and the machine was shut down before its
sign-off finished. Runs 11 and 12b are working trees on top of 28a3407 that
tried a step moving late-launching registers to earlier leaves at global
route. Run 11 was stopped by the machine's shutdown and run 12b by EST-0104
in repair_timing. Run 12a repeats run 10 on a new machine from a clean
build, to the same global route, routing and ECO figures. Its slack is the
whole ``signoff run``'s (setup in func at SS, hold at FF on registers in both
modes), its DRC count sign-off's routing check (0) and its area the cell
area that sign-off reports.

Run 13 synthesized commit 234a10d (the divider clear, and a second register
for each phasor direction) and was stopped in its clock-tree stage. Its
slack is the flow's after the stage's setup repair, with ideal clocks
replaced by the tree and estimated wires.

Run 14 builds the RTL of 22ada66 (run 12a's with the divider clear mended)
through the stages of 110e2f6. Its slack is the whole ``signoff run``'s
(setup in func at SS, hold at FF, -0.9 ps in func and in shift on one scan
link), its DRC count sign-off's routing check (0) and its area the cell
area that sign-off reports.

Run 14e is the ECO stage of 6ef8586 on copies of run 14's routed databases,
with the final stage after it. The stages before the ECO were not run again.
Its slack is ``signoff run --only slack,routing`` on the final database
(setup in func at SS, hold at FF, in func and in shift), its DRC count that
run's routing check (0), and it has no area figure.

Run 15a builds the RTL of eeb710c (pd_datapath's prefix adders) with the
divided trees of 0a3b562 (clk_half with three mids) and was stopped after
its pads stage, when its clock report after the tree read a clk_half skew of
105.7 ps. Its slack is the flow's after the tree stage's setup repair, with
estimated wires.

Run 15 builds the same RTL with the tree stages of 4a6f084 and ca5c151. Its
slack is the flow's after the tree stage's repair. Its first global route,
with 0.7 and 0.6 on M2 and M3, was stopped when 54 extra iterations had not
cleared the overflow in the region tables. With 0.6 and 0.5 (04492a5) the
first route ended with no overflow, but the incremental route after the
stage's repair_design took clock rules off two nets there and had not ended
after 25 minutes, so it was stopped too. The region tables held 96% of their
cell area, 753 more hold buffers than in run 14, which bf04e08 avoids.

Run 16 repeats run 15 from its tree stage with the stages of bf04e08 (the
shadow table's lead). Its slack is the flow's during its global-route
repair, with the repair's 20 ps margin still to reach, when it was stopped
so that the tree stage could be built again with ace3b23's pads. Its global
route had no overflow.

Run 17 repeats run 16 from its tree stage with the stages of ace3b23 (the
shadow leaves' pads ahead of their buffers). Its slack is the flow's at the
end of its global-route repair (setup against the repair's 20 ps margin, with 45
hold buffers, none left short of the 10 ps hold margin), and its overflow the
first global route's. Its detailed route was stopped in pin access twice:
once by the end of a session, then to start run 18, which builds the same
stage inputs from a clean checkout.

The record of CI time (``ci_time``) gives the time of CI's steps on clean
clones, before and after the function checks ran beside the flow.

Run 18 is ``make signoff`` from a clean clone of 83a8f99, the stages of run
17. Its slack and overflow are its global route's, equal to run 17's. Its
detailed route was stopped in its seventh pass with about 1,100 violations
left, most of them Rect Only on the clock trunks' double-width wires.

Run 19 takes run 18's tree stage through global and detailed routing with
the trunk rule of 284b9f6 (single width, double spacing). Its slack and
overflow are its global route's. Its detailed route left 32,760 violations
after the first pass and 4,727 after the second (run 18: 8,146), and was
stopped in the third.

Run 20 takes run 19's global route, in the same build folder, through
detailed routing, the ECO, the final stage, the whole ``signoff run`` and our
own scripts, at commit 284b9f6. Its slack is sign-off's (setup in func at SS,
hold at FF in both modes), and its DRC count the router's and sign-off's. It
ended ``SIGNOFF FAIL`` on electrical alone, with 103 pins over the 320 ps
slew limit at SS. Run 20b repeats it from its ECO stage with the ECO of
aee3819, whose cells step splits those nets, and its figures are sign-off's
in the same way. It cleared electrical and ended ``SIGNOFF FAIL`` on drc and
routing: its DRC count is the 22 corner-spacing violations of sign-off's
routing check (and 8 drc markers), all at nets that the ECO routed.

Run 20c repeats run 20b from its ECO stage with the ECO files of 9ebde95,
whose held wires keep their real ends. Its slack is sign-off's, and its DRC
count is the ECO router's and sign-off's drc and routing checks, which
passed. The sign-off run was stopped before its rtl and summary checks, so
the run has no verdict and no area figure.

Run 21 is the release run, ``make signoff`` from a clean clone of d4ff79a with
an empty ``build/``, then ``make handoff``. Its slack is sign-off's, its DRC
count the router's and sign-off's drc and routing checks, and its area
sign-off's cell area. It ended ``SIGNOFF PASS``.

Run 22a rebuilds release 1.0 from a clean clone of d4ff79a through detailed
routing. Its slack is sign-off's slack check on that routed database, before
the ECO, with the SDCs of e2cdb05, whose macro hold checks carry the 10%
derate, and its DRC count the router's. Run 22 is ``make signoff`` from a
clean clone of e2cdb05. Its ECO stage failed, on 20 violations left by the
cut-down route of its edits, so its only figures are the router's (0
violations after passes 0 to 7) and global route's overflow.

Run 22b takes run 22 on from its ECO stage at b3b9b7f, whose ECO draws the
held nets' pins as blockages in its cut-down copy, then ``make handoff``. Its
slack is sign-off's, its DRC count the ECO router's and sign-off's drc and
routing checks, and its area sign-off's cell area. It ended ``SIGNOFF PASS``
with the macros' hold derate, after a first sign-off run that failed only the
two stale pending rows of the slack check.
