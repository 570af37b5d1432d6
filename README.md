# ABALONE-DPD

ABALONE-DPD is a decomposed vector-rotation digital predistorter for one
transmit chain ahead of an envelope-tracking power amplifier, in ASAP7 at a
1.125 GHz sample clock. A real-time path takes one complex sample and its
tracker envelope per clk_core cycle and returns the predistorted sample 18
cycles later. An adaptation path captures 1,024 reference and feedback samples,
accumulates the correlation matrix of a 26-term basis at clk_half, solves for
new coefficients at clk_qtr and loads them as a region table. A 129-bit receive
bus crosses the block on clk_rx. The block is one flat level, `abalone_dpd`,
with nine SRAM macros and scan.

LAYOUT_PICTURE

The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, and the plan's review with its tests in
`doc/design_review.rst`.

## Targets and results

RESULTS_TABLE

## State

STATE_TEXT

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only `SIGNOFF PASS` from `signoff run signoff/abalone_dpd.toml` is signed off.
It also needs OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with
read_slang, Verilator, Icarus Verilog and Python 3.

## Running

| command | what it does |
|---|---|
| `make ci` | the test command: model self-checks, four-state reset check, `signoff run --only lock,design,bench,mutants`, the flow through placement, the floorplan check and `signoff run --early` on the placed database |
| `make cases` | rebuilds `tests/cases/` from the model |
| `make bench` | signoff's design and bench checks only |
| `make synth`, `make floorplan`, `make place` | flow stages; each reruns only when its inputs' content changes |
| `make check_floorplan` | holds the placed design to the floorplan and scan targets |

`build/` holds every result and may be a link to a cache folder.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | the RTL, one module per file |
| `sim/` | simulation models of the three SRAM macros |
| `tb/` | the top-level testbench, its AXI4-Lite checker and the four-state reset check |
| `model/` | the bit-true reference model and the case generator |
| `tests/cases/` | inputs and expected values written by the model |
| `constraints/` | one SDC for each mode, `func` and `shift` |
| `flow/` | the ORFS configuration and the Tcl flow library |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `runs/` | the table of runs and the records of the runs that decided something |

## Open items

OPEN_LIST
