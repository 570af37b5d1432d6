Run 20c: the ECO's routes against their real neighbours
=======================================================

Run 20b ended ``SIGNOFF FAIL`` on drc (2 markers of M2.S.6, 6 of M3.S.6) and
routing (22 corner-spacing violations on M2, M3 and M6). Every one of them lay
between a net that the ECO's cells step had routed and a neighbour that it
held, while the ECO's router had reported 0 violations.

Cause
-----

The cells step routes its nets in a cut-down copy of the block, where each
other net with wires in the window is held as a special net with the same
shapes. The router reads a special wire whose shape type is NONE as a path
along the box, and gives both ends the default extension of half the width.
Each held wire therefore reached 9 nm past its real end on M2 and M3. The
router kept its spacing rules against those longer ends, and at a real end
the gap that it left was a corner-to-corner gap under the LEF's 20 nm corner
spacing. The router's reader gives any other shape type ends cut at the box.

Fix
---

Commit 9ebde95 writes the held wires with shape COREWIRE, so the router sees
each one exactly as it is. The same commit adds ``flow/eco_cells_drc.tcl``,
which runs the detailed router's checker on the spliced database over the
routed nets' wires widened by 2 um, among their real neighbours. It fails on
any marker that names an ECO net or an edited cell. The checker leaves false
markers where a wire crosses the edge of one of its work areas, so the window
is checked three times, with areas of 13, 17 and 21 um, and a marker counts
when two of the three find it alike. Where the check fails, the stage routes
again with the nets that cross an edited cell released, as it already did on
a router violation.

The check was seen to fail on run 20b's spliced database, where it finds the
same 22 violations as sign-off's routing check::

    eco_cells_drc: 22 markers at the ECO's nets and cells, 184 markers in the window in the three checks

On run 20b's ECO routed again with the fix, in a scratch folder and then in
run 20c, the router left 0 violations and the check passed::

    eco_cells_route: detailed routing took 299 s
    eco_cells_route: the router leaves 0 violations
    eco_cells_drc: taken as an edge of the checker's area: Lef58EolKeepOut on M4 at (99.9650, 73.9680) - (99.9970, 73.9920), net:u_table/eco_split_net_328287, in the 13 um check only
    eco_cells_drc: 0 markers at the ECO's nets and cells, 118 markers in the window in the three checks
    eco_cells_drc: passed

Run 20c
-------

Run 20c is ``make signoff`` at commit 3418551, in a copy of run 20b's build
folder. That commit is aee3819 with the ECO's files, the ECO section of
``flow/flow.mk`` and the ``Makefile`` of 9ebde95, so every stage to detailed
routing kept run 20's database by its stamp and the ECO stage ran again. The
ECO made run 20b's 6 edits byte for byte (5 split buffers and one wider
NOR2), and its four checks passed. The ECO stage took 1,572 s and the final
stage 368 s.

The sign-off run was stopped after 2,814 s, to leave the machine's memory to
the release run's detailed router. By then 26 of its checks had passed, 3
had nothing to judge, and none had failed. Among those passed were drc (3 of
3 items), routing (5 of 5), electrical, slack, clocks, lvs, ir and gatesim.
The rtl, goals, levels, faults and record checks had not reported, so run
20c has no verdict. Our own steps of
``make signoff``, run beside the sign-off run, all passed: the clock report
in both modes at SS and FF, the slack table, the design statistics (SLVT
25.9%), the scan flush, the divider phases on the RTL and the netlist, the
four-state check, the divider proof and coverage.

========================== ==================== ====================
check                      run 20b              run 20c
========================== ==================== ====================
ECO router's violations    0                    0
ECO window check           22 markers           0 markers
signoff drc                fail, 8 markers      pass
signoff routing            fail, 22 violations  pass
signoff electrical         pass                 pass
verdict                    ``SIGNOFF FAIL``     stopped before rtl
========================== ==================== ====================

Not run: the rest of run 20c's sign-off. The release run repeats these
stages from a clean checkout.
