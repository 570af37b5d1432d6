Run 22: the macros' hold checks with their derate
=================================================

The macros' views are typical only, so the specification gives their timing a
10% derate (Memories, and Sizes and margins, Period). Both SDCs derated the
macros' cell delays early and late and their setup checks late, but not their
hold checks. OpenSTA takes a hold check's margin with the early check derate,
which was 1.0, so every macro hold requirement stood at the kit's flat 50 ps.
Commit e2cdb05 adds ``set_timing_derate -early -cell_check 1.10`` on the same
macro cells in both SDCs, and the requirement becomes 55 ps.

Run 22a: the release's database against the corrected SDC
---------------------------------------------------------

Run 22a rebuilt release 1.0 in a clean clone of d4ff79a with an empty
``build/``, through detailed routing, at 8 flow threads and 12 for the
router. Its synthesis netlist equals run 22's apart from file paths, and the
router's counts repeat run 21's pass by pass (32,760, 4,727, 3,376, 237, 28,
1, 1 and 0), so its routed database is the release's before its ECO. The
ECO and the final stage were not rerun. The release's ECO made 23 SLVT swaps
and six cell edits, none of them a delay cell.

Sign-off's slack check (``signoff run --only slack``) read that database with
the SDCs of e2cdb05, from a configuration outside the repository that changes
only the database and the SDC paths. It failed hold at FF in both modes::

    fail hold/func/FF: -0.000273 ns (at least 0), u_corr/g_lane[0].u_lane/wr_valid$_SDFF_PN0_/QN to u_bank1/u_macro/wen_in; 1 of 24044 endpoints miss
    fail hold/shift/FF: -0.000273 ns (at least 0), u_corr/g_lane[0].u_lane/wr_valid$_SDFF_PN0_/QN to u_bank1/u_macro/wen_in; 1 of 24115 endpoints miss

Its path report gives the derated check (``0.0550 library hold time``). The
same check also failed setup in func at SS by 25.1 ps, which is the routed
database's figure before the ECO's SLVT swaps, as in run 20.

An OpenSTA session on the same database and extraction listed the hold paths
into the 921 macro input pins at FF, with the early check derate at 1.0 and
at 1.10 (the same in func and in shift):

=================================== =============== ===============
figure                              derate 1.00     derate 1.10
=================================== =============== ===============
worst macro-pin hold slack, FF      +4.7 ps         -0.3 ps
endpoints under 0 ps                0               1
endpoints under 5 ps                1               9
=================================== =============== ===============

With the derate, the worst endpoints are ``u_bank1/u_macro/wen_in`` at -0.27
ps, ``u_bank2/u_macro/wdata_in[42]`` and ``[49]`` at +3.22 ps,
``u_coef/u_macro/addr_in[5]`` at +2.36 ps, four more ``u_bank2`` inputs
between +4.58 and +4.77 ps, and ``u_coef/u_macro/addr_in[2]`` at +4.72 ps. Without it, the first is the release's +4.7 ps.

Run 22: the flow with the derate
--------------------------------

Run 22 is ``make signoff`` in a clean clone of e2cdb05 with an empty
``build/``, at the same thread counts, with ``SIGNOFF_RUN_ARGS=--record``
since the change moves the main figures. The func SDC is an input of
synthesis, so every stage ran again. Its router waited for run 22a's.

========== ========== ===================================================
stage      time (s)   note
========== ========== ===================================================
synth      393        the netlist of run 21
floorplan  103
place      869
cts        968        5,785 hold buffers in func (run 21: 5,680), 898 in shift
pads       298        10 hold buffers (13)
grt        1,523      85 hold buffers (146)
route      6,762      33,184, 4,620, 3,147, 209, 50, 12, 12 and 0 violations
                      after passes 0 to 7, peak 43.3 GB by the router's count
========== ========== ===================================================

The stages ran on a machine slower than run 21's (run 22a's router took 104
minutes against 77 for the same passes), and the first six beside run 22a.

The ECO's vt step swapped 19 cells to SLVT and its guard took none back. Its
cells step listed 11 edits: one delay cell ahead of
``u_solver/operand_a_re[25]`` SI, nine slew splits and one wider NOR2. The
cut-down route left 2 shorts (one on M2, one on M3), and the stage routed
again with the nets that cross the edited cells on M2 released, 38 nets in
all, as it is written to. That route took 1,306 s and left 20 violations (18 shorts on M2,
2 spacing on M3)::

    eco_cells_route: the router leaves 20 violations
    make: *** [flow/flow.mk:164: eco] Error 1

So the ECO stage failed, and the run ended there, with no final stage and no
sign-off. Where the shorts lie, and why releasing the crossing nets made
more of them, was not looked at. Run 22 therefore has no sign-off figure, and
the block is not signed off under the corrected SDC: the two hold rows of
``signoff/pending`` carry run 22a's figure.
