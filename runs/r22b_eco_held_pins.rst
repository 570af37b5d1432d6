Run 22b: the ECO's route among the held nets' pins
==================================================

Run 22's ECO stage failed in its cut-down route. This record gives the
cause, the fix in b3b9b7f, and run 22b, which takes run 22 on from its ECO
stage with that fix.

Cause
-----

The cells step routes its nets in a cut-down copy of the block, where every
other net with wires in the window is held as a special net. The held nets
give up their pins, since a special net with signal pins crashed the router
(the record of run 14e), so those pins belong to no net in the copy.

The first route of run 22's eleven edits was made again outside the flow on
run 22's database, at the stage's 8 threads, and repeated its 2 violations.
Its routes, spliced into the database and checked by ``eco_cells_drc.tcl``
among their real neighbours, gave the same two markers::

    eco_cells_drc: Short on M3 at (93.1680, 82.0630) - (93.1710, 82.0970), net:VSS net:u_table/eco_split_net_228242, in the 13, 17, 21 um checks
    eco_cells_drc: Short on M2 at (104.5030, 82.5660) - (104.7110, 82.5840), net:net20692 net:u_datapath/net17430, in the 13, 17, 21 um checks

The M2 short is a jog of ``u_datapath/net17430``, the net that keeps the
other half of a split, laid across the SE pin of ``u_table/table_a[247]``.
That flop is flipped (MX), and its SE pin has an M2 shape 1.018 um long
at y = 82.566 to 82.584 um, which is the marker's row. Its net, net20692,
was held in the copy, so the pin had no net there. The router named the pin
as the other party of the short in each of its last eight passes and never
moved the wire, which says that its search does not treat a pin of no net
as an obstacle, while its checker does. The scan flops of the region tables
stand in rows, each with such an M2 pin.

Attempts that did not help
--------------------------

Releasing the held nets near the markers, so that the router may move them,
was tried first, outside the flow, without the fix below:

- With the 2 markers of the first route and every signal net with a wire on
  the marker's layer within 0.5 um (clock nets held), 62 nets were released.
  The route took 1,811 s and left 39 violations, all on M2 and M3 among the
  same flops (x = 102 to 115 um, y = 80 to 90 um).
- With run 22's 20 markers and a reach of 1 um on every layer, 672 nets were
  released, most of them long table nets passing above; with 0.5 um on the
  marker's layer, 273. That route was stopped in its third pass with 1,231
  violations.

Fix
---

Commit b3b9b7f draws every shape of a pin of no net on a routing layer as a
blockage in the cut-down copy: 445,201 shapes in run 22's window. The router
keeps its spacing to a blockage as it would to another net's pin. On run
22's database, outside the flow, the first route then left 0 violations
after 9 passes (309, 118, 61, 19, 17, 17, 1, 1, 0) in 476 s, against 2 after
20 passes in 944 s, and the window check on its spliced routes passed::

    eco_cells_drc: 0 markers at the ECO's nets and cells, 449 markers in the window in the three checks
    eco_cells_drc: passed

The same commit and 4810e86 keep two further attempts for a route that still
fails: the second releases the signal nets at the markers of the earlier
attempts (within 0.5 um on the marker's layer, clock nets held), and the
third adds the nets that cross an edited cell on M1 or M2. The window check
now covers the released nets' new wires too. Neither later attempt was
needed in run 22b, so neither has been seen to converge with the blockages
in place. The marker reader stops on a report whose boxes it cannot read,
on a layer that the kit does not have, or on a missing file; each was seen
to fail once.

Run 22b
-------

Run 22b is ``make signoff SIGNOFF_RUN_ARGS=--record`` at b3b9b7f in run 22's
clone and build folder. Every stage to detailed routing kept run 22's
database by its stamp: their inputs are the same in content at e2cdb05 and
b3b9b7f, which change only the ECO's files and the ECO section of
``flow/flow.mk``. So run 22b's layout to detailed routing is that of a clean
checkout of e2cdb05 with an empty ``build/`` (the record of run 22). The ECO
and final stages ran again:

========== ========== ===================================================
stage      time (s)   note
========== ========== ===================================================
eco        2,140      19 SLVT swaps (SLVT 25.9%), then run 22's 11 cell
                      edits; the first route left 0 violations after
                      passes 0 to 8 (309, 118, 61, 19, 17, 17, 1, 1, 0) in
                      432 s, peak 18.6 GB
final      625
========== ========== ===================================================

The vt step found 5 endpoints under its 10 ps trigger at SS and swapped 19
cells, and its guard took none back in either mode. The cells step listed
the same 11 edits as in run 22, byte for byte: a delay cell (HB3xp67) ahead
of ``u_solver/operand_a_re[25]`` SI for hold at FF in shift, nine BUFx4 split
buffers for the pins over their slew or capacitance limit at SS (108
violations in the vt step's report), and
``u_table/_08077_`` from NOR2x1 to NOR2x2. The window check passed on the
spliced routes (0 markers at the ECO's nets and cells, 449 in the window in
the three checks, which are the checker's edge markers), and the stage's
check passed in both modes at both corners, with 0 pins over their limits.
The blockages double the route's memory, from 9.6 GB to 18.6 GB, well under
the detailed router's.

Sign-off
--------

The first sign-off run, at b3b9b7f, failed only the two stale rows of the
slack check, and was stopped after 18 had reported::

    fail pending/hold/func/FF: nothing fails under the pending row abalone_dpd:slack:hold/func/FF: remove the row

Commit 7842aac empties ``signoff/pending``, and ``make signoff-run
SIGNOFF_RUN_ARGS=--record`` then ran the whole sign-off on the same
database. Its last line was::

    SIGNOFF PASS abalone_dpd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check wrote its 17 figures to ``runs/signoff.csv`` and compared
none, since the derate moves the slack figures. Against release 1.0:

============================== ==================== ====================
figure                         run 21               run 22b
============================== ==================== ====================
macro hold checks              50 ps, no derate     55 ps, 10% derate
setup, func, SS / TT / FF      +40.8 / +189.0 /     +27.7 / +233.0 /
                               +233.9 ps            +267.4 ps
hold, func, SS / TT / FF       +32.2 / +16.2 /      +31.6 / +17.8 /
                               +4.7 ps              +5.8 ps
hold, shift, SS / TT / FF      +21.2 / +16.2 /      +31.6 / +17.8 /
                               +4.7 ps              +5.8 ps
worst slew, SS                 318.4 ps             302.2 ps
cell area                      18,161 um2           18,157 um2
wire                           771,235 um           766,241 um
power, SS                      99.0 mW              99.1 mW
IR drop, VDD / VSS             1.62% / 1.49%        1.62% / 1.49%
drc markers, routing           0, 0                 0, 0
verdict                        ``SIGNOFF PASS``     ``SIGNOFF PASS``
============================== ==================== ====================

Run 21's setup at TT and FF and its shift hold at SS counted other path
types than sign-off's items count now, so those rows compare loosely. The
worst setup path at SS is ``u_clock_reset/core_rst_n`` to
``u_table/table_a[176]``, and the worst hold at FF in both modes is
``u_corr/g_lane[0].u_lane/wr_data[62]`` to ``u_bank2/u_macro/wdata_in[62]``::

    slack setup/func/SS | 0.027703 ns (at least 0), u_clock_reset/core_rst_n$_DFF_P_/QN to u_table/table_a[176]$_SDFF_PN0_/D
    slack hold/func/FF | 0.005762 ns (at least 0), u_corr/g_lane[0].u_lane/wr_data[62]$_SDFFE_PN0P_/QN to u_bank2/u_macro/wdata_in[62]
    slack hold/shift/FF | 0.005762 ns (at least 0), u_corr/g_lane[0].u_lane/wr_data[62]$_SDFFE_PN0P_/QN to u_bank2/u_macro/wdata_in[62]

The drc deck ran on 84 of the die's 420 windows.

Our own steps
-------------

All passed, beside the two sign-off runs. ``make signoff`` itself ended on
``signoff steps failed: signoff-run``, which is the stopped first run:

- the clock report in func and shift at SS and FF, with every row met. At SS
  in func the maxima are 328.0, 363.0, 367.3 and 217.0 ps (clk_core,
  clk_half, clk_qtr, clk_rx), the skews 39.9, 61.0, 56.0 and 7.9 ps and the
  worst pairs 43.2 ps (core to half), 37.2, 20.3 and 57.9 ps (qtr to core).
  42 and 261 pairs stand over the 40 ps aim;
- the slack table, every crossing direction met, the least qtr to core hold
  at FF, +24.1 ps, and inside clk_half the FF hold of +5.8 ps at
  ``u_bank2/u_macro/wdata_in[62]``;
- the design statistics, 53.9% starting utilization and 25.9% SLVT (36,215 of
  140,041 cells);
- the scan flush on all eight chains, and the divider phases on the RTL and
  the final netlist, 0 of 64 starts failed on each, with their self-tests
  failing as they must;
- the four-state check, the divider proof and coverage (99.3% of lines and
  98.8% of branches).

Pictures
--------

``runs/r22b_final.png`` is the final layout, cells coloured by unit, and
``runs/r22b_clock_tree.png`` the clock trees (1,657 clock buffers and gates,
with a flight line from each clock driver to each load, clk_core red,
clk_half blue, clk_qtr green and clk_rx yellow), both from the final database
with ``scripts/layout_boxes.tcl``, ``scripts/clock_boxes.tcl`` and the
KLayout scripts beside them.

Hand-off
--------

``make handoff`` ran beside the sign-off run and took 32 minutes: 104 s for
the views, 163 to 215 s for each of the six models, and 412 s and 295 s for
the two SDCs. ``make handoff-check`` passed its 15 steps. The manifest names
b3b9b7f and run ``base-a4dde4f257ce``. The files and their sizes are in the
README's Release 1.1 section.

CI (``.ci/run`` in a clean clone of 7842aac, empty HOME, at low priority
beside the sign-off run) passed in 1,212 s.

Not run: a drc of the 336 windows that the deck's sampling left out, any check
of the macros' layout, which the kit gives as black boxes, and the ECO's
second and third route attempts with the pin blockages in place.
