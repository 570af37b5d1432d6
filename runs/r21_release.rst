Run 21: release 1.0
===================

Run 21 is ``make signoff`` in a clean clone of commit d4ff79a, with ``build/``
a link to an empty cache folder, at the Makefile's 8 flow threads, 12 for the
detailed router and 8 sign-off jobs. Once the final stage's stamp was
written, a small wrapper started ``make handoff`` and then ``make
handoff-check`` in the same clone, beside the sign-off run. ``make signoff``
ended ``signoff steps all passed`` after 3 h 57 min by ``/usr/bin/time``, and
the sign-off run's last line was::

    SIGNOFF PASS abalone_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff/pending`` was empty. Its last five rows, run 20b's corner-spacing
misses, went in d4ff79a with their cause (the record of run 20c).

Stages
------

========== ========== ===========================================================
stage      time (s)   note
========== ========== ===========================================================
synth      306
floorplan  72
place      695
cts        794
pads       270
grt        1,242      overflow 0 on every layer
route      4,633      0 violations after passes 0 to 7
eco        1,755      23 SLVT swaps, then run 20b's 6 cell edits
final      455
========== ========== ===========================================================

Hold repair added 6,592 buffers after the tree (5,680 in func, 899 in shift
and 13 in the crossing-pads stage) and 146 at global route, as in runs 18 and
19.

The first stages ran beside run 20c's ECO and sign-off and a CI check, so
their times are not a quiet machine's. Run 20c's sign-off run was stopped when
this run's detailed router started, to leave it the memory.

The detailed router repeated run 20's violation counts pass by pass:

====== ============ ============ ================
pass   violations   time (min)   peak memory (GB)
====== ============ ============ ================
0      32,760       17.0         39.1
1      4,727        23.7         43.1
2      3,376        15.2         43.1
3      237          8.5          43.1
4      28           3.6          43.1
5, 6   1            1.0          43.1
7      0            1.9          43.1
====== ============ ============ ================

Its peak is 43.1 GB by its own count and 44.1 GB resident, against the 36 GB
aimed at. The passes ran faster than run 20's, which shared the machine.

The ECO's vt step swapped 23 cells to SLVT, and its cells step made run 20b's
edits byte for byte: five split buffers and one wider NOR2. The cut-down
route left 0 violations, and the router's checker on the spliced database
found no marker at the ECO's nets or cells::

    eco_cells_drc: 0 markers at the ECO's nets and cells, 118 markers in the window in the three checks
    eco_cells_drc: passed

Sign-off
--------

Every check passed or had nothing to judge. Against run 20b, the same build
with the ECO's old held wires, only the ECO's routes and what rests on them
moved:

============================== ==================== ====================
figure                         run 20b              run 21
============================== ==================== ====================
verdict                        ``SIGNOFF FAIL``     ``SIGNOFF PASS``
drc markers                    8                    0
routing violations             22                   0
setup, func, SS / TT / FF      +40.8 / +189.0 /     +40.8 / +189.0 /
                               +234.1 ps            +233.9 ps
hold, func, SS / TT / FF       +32.2 / +16.2 /      the same
                               +4.7 ps
hold, shift, SS                +21.1 ps             +21.2 ps
worst slew, SS                 318.4 ps             318.4 ps
wire                           771,234.7 um         771,234.8 um
power, SS                      99.0 mW              99.0 mW
IR drop, VDD                   1.62%                1.62%
============================== ==================== ====================

The record check held 19 figures to ``runs/signoff.csv`` (run 20b's) and
passed. The drc deck ran on 84 of the die's 420 windows.

Our own steps
-------------

All passed beside the sign-off run:

- the clock report in func and shift at SS and FF, with every row met. At SS
  in func the maxima are 338.3, 362.6, 364.1 and 224.0 ps (clk_core,
  clk_half, clk_qtr, clk_rx), the skews 48.6, 59.8, 52.5 and 8.9 ps and the
  worst pairs 44.5 ps (core to half), 33.1, 19.6 and 56.3 ps (qtr to core).
  50 and 176 pairs stand over the 40 ps aim;
- the slack table, every crossing direction met, the least qtr to core hold
  at FF, +22.2 ps;
- the design statistics, 53.9% starting utilization and 25.9% SLVT;
- the scan flush on all eight chains, and the divider phases on the RTL and
  the final netlist, 0 of 64 starts failed on each, with their self-tests
  failing as they must;
- the four-state check, the divider proof and coverage (99.3% of lines and
  98.8% of branches).

Pictures
--------

``runs/r21_final.png`` is the final layout, cells coloured by unit, and
``runs/r21_clock_tree.png`` the clock trees, from the final database (1,657
clock buffers and gates, with a flight line from each clock driver to each
load, clk_core red, clk_half blue, clk_qtr green and clk_rx yellow). Both come
from ``scripts/layout_boxes.tcl`` and ``scripts/clock_boxes.tcl`` with the
KLayout scripts beside them.

Hand-off
--------

``make handoff`` took 22 minutes: 79 s for the views, 105 to 153 s for each of
the six models, and 269 s and 183 s for the two SDCs. ``make handoff-check``
passed its 15 steps in 3 min 16 s. The manifest names d4ff79a and run
``base-71e6f51f37a8``. The files and their sizes are in the README's Release
1.0 section and in the record of the hand-off views.

Not run: a drc of the 336 windows that the deck's sampling left out, and any
check of the macros' layout, which the kit gives as black boxes.
