CI time
=======

CI (``.ci/run``, which runs ``make ci``) starts the function checks in the
background and runs the flow beside them, in the variant ``ci``, so that its
database never stands in for the full flow's. The flow ends with
``place_gp``. That is ORFS's placement steps through ``3_3_place_gp``, where
the scan chains are stitched, then the supply hookup of the later stages,
which fails on a supply pin left on no net. Resizing, detailed placement and
repair are left out. The floorplan check and ``signoff run --early`` then read
``3_place_gp.odb`` side by side. Before legalization the floorplan check holds
the macro halos by their rows and lists the cells in them as not held, while
``make check_floorplan`` on the placed database still holds the cells.
``build/ci/times.log`` gets each step's time, and CI fails at the end if any
step failed.

Before and after
----------------

The times below come from clean clones with an empty HOME, at 3 flow threads
and 3 signoff jobs (``FLOW_THREADS=3 SIGNOFF_JOBS=3``), on a machine of 15
cores shared with other work. Before is ``make ci`` at b29f930, one step after
another, at a load average of 11 to 17. After are two runs of ``bash
.ci/run``, at 2df5504 (load average 8 to 17) and at 2eea1f8 (5 to 8). These
keep up to 6 threads busy at once (3 in the flow, 3 in the function checks),
and 3.3 on average.

================================================ ============== ============== ==============
step                                             before (s)     after,         after,
                                                                2df5504 (s)    2eea1f8 (s)
================================================ ============== ============== ==============
model-test, xcheck                               13, 2          10, 3          11, 3
coverage                                         216            251            187
mutants (with design and bench)                  995            1,041          773
synth                                            476            535            380
floorplan                                        94             130            74
placement to ``3_3_place_gp`` (3_1, 3_2, 3_3)    15, 16, 830    18, 21, 798    12, 12, 606
resizing, detailed placement, repair (3_4, 3_5)  96, 361        not run        not run
check_floorplan                                  90             79             60
signoff --early                                  340            314            273
whole                                            3,548 (59 min) 1,832 (30.5    1,373 (22.9
                                                                min)           min)
================================================ ============== ============== ==============

After the change the function checks took 1,305 and 974 s in all, and the
flow 1,832 and 1,373 s, so the flow alone sets CI's time. A clean clone of
c67b7e0, with the divider range proof among the function checks, passed in
1,731 s at 4 flow threads and 3 signoff jobs, beside run 15's global route
(synth 482, floorplan 102, placement 785, check_floorplan 86, signoff --early
362 and mutants 1,007 s).

Still over 20 minutes
---------------------

CI takes 23 to 31 minutes, over the 20 aimed at. Clean clones of 2df5504 and
2eea1f8 took 30.5 and 22.9 minutes at 3 flow threads and 3 signoff jobs, on a
shared machine. Synthesis takes 6 to 9 minutes, 4.5 to 6 of them in ABC on one
thread. Global placement takes 10 to 13 minutes, since it is timing- and
routability-driven with 18 routability passes. ``signoff run --early`` takes
4.5 to 5 minutes, because its two audits at SS run one after the other. More
threads shorten only global placement, and by little (642 s at 8 threads in run
14, 606 to 798 s at 3). 20 minutes therefore needs a cheaper synthesis or
placement in CI, which would then no longer be the flow's.

Since 704e05d CI's global placement is neither timing- nor routability-driven,
because its checks (unconstrained endpoints, constraints that match nothing,
macros, supplies, and ``signoff run --early``'s constraints and taps) do not
read the placement's quality. On c67b7e0's clean clone those two modes took
674 of the flow's 1,731 s.

A clean clone of 704e05d, run by ``bash .ci/run`` with an empty HOME at
``FLOW_THREADS=4 SIGNOFF_JOBS=3``, beside run 18's synthesis and placement
(load average 5 to 9), passed in 1,414 s (23.6 minutes):

=================================== ==========
step                                704e05d (s)
=================================== ==========
model-test, xcheck, divider-proof   12, 11, 22
coverage                            249
mutants (with design and bench)     1,120
synth                               548
floorplan                           127
placement to ``3_place_gp``         242
check_floorplan                     97
signoff --early                     379
flow, in all                        1,296
whole                               1,414
=================================== ==========

Global placement fell from 785 to 242 s, and the function checks now set
CI's time, mutants above all, at 3 signoff jobs.

Within 20 minutes
-----------------

CI itself runs at the Makefile's 8 flow threads and 8 signoff jobs. A clean
clone of 3e8ebae, run by ``bash .ci/run`` with an empty HOME and no other
work on the machine, passed in 917 s (15.3 minutes):

=================================== ==========
step                                3e8ebae (s)
=================================== ==========
model-test, xcheck, divider-proof   10, 7, 24
coverage                            218
mutants (with design and bench)     511
synth                               476
floorplan                           104
placement to ``3_place_gp``         177
check_floorplan                     71
signoff --early                     160
function checks, in all             770
flow, in all                        917
=================================== ==========

The flow sets the time again, and synthesis is half of it.

A clean clone of bb442b5, which changes the ECO's scripts only, passed
``bash .ci/run`` in 903 s with an empty HOME, at CI's own 8 flow threads and 8
signoff jobs. It ran at nice 19 beside run 20b's sign-off run and the
hand-off views, so its step times are not a quiet machine's: synth 402 s,
floorplan 97, place_gp 274, check_floorplan 55, signoff --early 130, and
mutants 509 beside them.

A clean clone of d4ff79a, the release commit, passed ``bash .ci/run`` in
658 s with an empty HOME, at nice 19 beside run 20c's ECO stage and run 21's
synthesis: synth 315 s, floorplan 66, place_gp 166, check_floorplan 52,
signoff --early 111, and coverage 151 and mutants 373 beside them.

A clean clone of 958d760, the release's records on top of d4ff79a, passed in
670 s on an otherwise idle machine.
