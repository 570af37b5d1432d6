ABALONE-DPD verification
========================

The block is checked at three levels. The self-checking bench runs the RTL
against the specification and the bit-true model. Signoff's function checks
run that bench on the RTL, on mutants and on both netlists. Our own scripts
cover what signoff does not measure.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - check
     - what it shows
     - command
   * - bench
     - eight runs from the specification: workload, extra, review, collide,
       three reset runs and a scan capture run
     - ``make bench``
   * - coverage
     - lines and branches of the RTL reached by the eight runs, at least 90%
       of each
     - ``make coverage``
   * - mutants
     - signoff's draw of 30 mutants over all modules and 20 in control logic
     - ``make mutants``
   * - four-state reset
     - no control output is unknown after the minimum reset (Icarus, from X)
     - ``make xcheck``
   * - scan flush
     - a pattern flushed through all eight chains of the final netlist comes
       out of each after exactly its length, and a cut chain fails it
     - ``make gatesim``
   * - divider range proof
     - no numerator that the solver forms sets the divider's remainder_re[48],
       and the divider with that bit stuck at 0 gives the same outputs for
       every numerator in range (k-induction on smtbmc with z3)
     - ``make divider-proof``
   * - divider phases
     - on the RTL and on the final netlist, from 64 random starts
       (``tests/cases/divider_phase_seeds.txt``), every clk_half and clk_qtr
       edge falls on the clk_core edge that the SDC assumes, and half_phase
       marks it from 12 clk_core edges into the power-up reset on, while rst_n
       is still low, through resets, and from 12 edges into the reset after a
       shift. At least one start must have a divider out of step with its
       copy and no change at the flops that see rst_n
     - ``make gatesim``

Each of our own scripts has a self-test that breaks its input and must see
the check fail. The scan flush cuts chain 3. The divider-phase simulation
removes the clk_half divider's clear, and on the RTL it also runs a copy
with the clear of RTL freeze (a clear only on a change of rst_n, which
leaves a divider that powered up out of step as it is until rst_n's
release) and a copy with the clk_qtr divider's output inverted. The coverage
script fails on a threshold over 100% and on a missing tool or coverage
file. The divider range proof runs its bound again with coefficients of up
to 16,383, which must pass the limit, and its proof with the limit one higher
and the invariant left out, which must find a quotient that differs.

Coverage
--------

Lines count where Verilator places a line or branch point, and branches are
the arms of each decision (both arms of an if and of ``?:``, and each case
item). A module's instances count once. The macro models, the bench and the
kit cell models are not counted, nor are 31 points that Verilator removes as
constant in the LANES functions.

The bench reaches 99.3% of lines (1,343 of 1,352) and 98.8% of branches
(563 of 570), from ``scripts/coverage.sh`` at commit fdac790, and the same
at commit 22ada66, whose RTL differs in the divider clear, and at commit
4529874. Signoff's coverage check on fdac790 gives the same figures. At
commit eeb710c it reaches 1,341 of 1,350 lines and the same branches, from
``scripts/coverage.sh`` and from signoff's coverage check. The two lines
that went are in pd_datapath's carry-save function, which no longer holds
the final sum, and ``prefix_adder`` has no line or branch point. Seven
points are not reached, and none can be reached in functional mode.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - point
     - why it is not reached
   * - ``axi_regs.v:234`` else
     - the configuration bank's clock gate opens only on a write or a reset,
       so the arm needs scan_en high
   * - ``corr_engine.v:287``
     - the capture unit raises armed at least one clk_half edge before it can
       raise abort
   * - ``corr_engine.v:336``, ``solver.v:429``
     - default arms for unused state codes
   * - ``solver.v:423`` else
     - solve_req always falls before the clk_qtr edge after solve_ack
   * - ``entry_scheduler.v:112`` else
     - every slot activates terms 0, 8, 16, 24 and 25
   * - ``entry_map.v:39`` else
     - at LANES 1 every row is in lane 0

Mutants
-------

Signoff's mutants check on the bench of commit cca014a caught 27 of 30 over
all modules and 16 of 20 in control logic, against 26 and 14. On the RTL of
commits 234a10d, 22ada66 and eeb710c it gives the same counts and the same
seven survivors, and so does ``make mutants SIGNOFF_JOBS=2`` at commit 4529874
(1,329 s for the mutants at two jobs, after 43 s of bench runs). Six of them
change nothing that the ports show, for the reasons below. For the seventh,
the divider's remainder bit 48, we prove that no input reaches it (Divider
numerator range, below). Signoff's own proof starts from zeros with free
inputs, so it still counts that one as a survivor.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - mutant
     - why no test at the ports can see it
   * - ``corr_engine.v:208``, clear_addr[2] inverted
     - The clear still writes zero to all 128 words of every bank in the same
       128 clk_half cycles, in another order, and ends in the state that reset
       leaves. No bank is read during a clear.
   * - ``corr_bank_ram.v:13``, bank 0 read enable stuck at 1
     - The bank only makes extra reads, which change nothing. The lane and the
       solver each sample the word of their own read.
   * - ``term_builder.v:170``, capture read enable stuck at 1
     - The capture macros make extra reads, and the term builder samples the
       macro output only one clk_half edge after its own read, while the
       address holds.
   * - ``solver.v:374``, bank request not cleared in ST_FLIP
     - The request stays high and only adds bank reads outside the sweeps. The
       solver samples bank data only in sweep operations, which raise the
       request in both designs.
   * - ``region_table.v:80``, one shadow word's gate enable without reset
     - The shadow reaches the active table only through a table load, which
       the solver raises only after rewriting the whole shadow. rst_n resets the
       active table directly.
   * - ``clock_reset.v:106``, qtr_divider inverted
     - clk_qtr then rises one clk_core cycle earlier in its period. Every
       crossing is a level handshake, so in zero-delay simulation only the
       READY, ARREADY and AWREADY rise after rst_n moves, and it stays within
       the bound that the interface gives. The bench cannot see it, but the
       divider-phase simulation can. Its self-test on a copy of the RTL with
       this mutant fails in all 64 runs, the first error at clk_core edge 1
       (clk_qtr rose on an edge where clk_half did not), at commits 234a10d
       and 22ada66.
   * - ``solver_divider.v:52``, bit 48 of the remainder stuck at 0
     - The bit is set only when a row's rounded numerator abs(N) + floor(D/2)
       reaches 2^48. abs(N) stays below 2^47.68 in every row, and with
       numerators up to 2^48 - 2^31 the divider and its copy with the bit
       stuck at 0 give the same outputs in every cycle (``make
       divider-proof``).

Divider numerator range
~~~~~~~~~~~~~~~~~~~~~~~

The solver hands the divider N = (p_i << 12) + lambda c_prev_i - sum over
j != i of R_ij (x) c_j for each row, real and imaginary parts alike, with
D = R[i][i].re + lambda below 2^31. The divider loads abs(N) + floor(D/2)
into its 52-bit remainder and only subtracts from it, so bit 48 is set only if
that sum reaches 2^48. We bound abs(N) from the ranges of its parts.

Each slot adds (conj(phi_i) (x) phi_j) >>> 11 to R_ij, so the real part of
R_ij (x) c_j is a sum over the 1,024 slots of Re(conj(phi_i) phi_j c_j) / 2048,
and the floor of each slot's product moves that by less than 2 x 8191. That
real part is linear in each component of phi_i, phi_j and c_j, so over their
ranges it is largest at corners, where all three have phases at odd multiples
of 45 degrees. Their phases then cannot line up, and the largest value is
2 A B C for components of at most A, B and C, not 2 sqrt(2) A B C. The
imaginary part is bounded the same way, and p_i likewise with x_k in place of
phi_j.

``scripts/divider_bound.py`` enumerates all 2^24 feedback samples to find
the largest term component. It takes a threshold of 0 and the largest
envelope (1,020), since both give the largest terms, and its phasor matches
the model's at 4,128 of the samples.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - quantity
     - largest component
   * - phi[8m] (y16)
     - 32,768
   * - phi[8m+t], region terms
     - 32,774
   * - phi[24]
     - 32,642
   * - phi[25]
     - 32,640
   * - x_k
     - 32,768
   * - c_j, c_prev_i
     - 8,191
   * - lambda
     - 2^24 - 1

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - part of abs(N.re) or abs(N.im)
     - bound
   * - 25 products R_ij (x) c_j
     - 25 x 1024 x (2 x 32,774^2 x 8191 / 2048 + 2 x 8191) = 2.1996e14
   * - p_i << 12
     - 4096 x 1024 x (2 x 32,774 x 32,768 / 2048 + 1) = 4.399e12
   * - lambda c_prev_i
     - (2^24 - 1) x 8191 = 1.374e11
   * - N
     - 224,492,707,746,941 (2^47.674)

The proof assumes abs(N.re) at most 2^48 - 2^31 = 281,472,829,227,008, the
largest value that keeps the remainder below 2^48 for any 32-bit D. The bound
is 0.798 of it. The argument holds in functional operation, where each block
accumulates from banks that its clear pass has zeroed and every coefficient
comes from the divider or the identity. For scale, the largest rounded
numerator in the solves of the model's cases is 2^38.2 (workload), from a
scratch run of the case generator with the model's divround instrumented,
which is not in the repository.

``tb/solver_divider_range.sv`` holds the divider and a copy that Yosys makes
from it (``mutate`` on the 52-bit multiplexer that loads remainder_re on
start, output bit 48 tied to 0), on the same inputs. It assumes a reset
first and the limit above whenever start is high, and asserts that busy,
done and both quotients agree. Both copies' registers are exposed as ports,
so that the invariant (every register equal, remainder_re below 2^48) closes
the induction. k-induction at depth 2 on smtbmc with z3 passes in about one
second. With the limit one higher and the invariant left out, bounded model
checking finds a counterexample at step 3: N.re = 2^48 - 2^31 + 1 and
D = 2^32 - 2 give a remainder of exactly 2^48, and the first division step
sets a quotient bit in the divider and not in the copy. A scratch Icarus run
of that division to its end, not in the repository, gives 8191 (the clamp)
and 0. ``make divider-proof``
at commit 4529874 passed in 22 s, bound, proof and both self-tests included.
