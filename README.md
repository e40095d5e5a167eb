# Danube-ACQ

Danube-ACQ is the beamspace preamble-acquisition block of a UWB HRP anchor chip. It takes four antenna
streams of 4-bit I/Q at two samples per chip, trims each antenna's gain and phase, folds eight preamble
symbols, forms eight fixed beams with a zero-padded spatial DFT, correlates every beam at every delay of
the 508-chip symbol, sums power over up to 32 groups, and reports up to eight beam-delay candidates per
run. It is one flat level, `danube_acq`, on ASAP7 at 998.4 MHz, with ten SRAM macros.

LAYOUT_PICTURE

The design is **not signed off**. STATUS_LINE

## Targets and results

RESULTS_TABLE

## Contents

| folder | contents |
|---|---|
| `doc/` | the specification (`plan.rst`, `interface.rst`), the review table, integration notes |
| `rtl/` | the RTL, one module per file; `sram/` holds the simulation models of the macros and the clock gate |
| `model/` | the bit-exact reference model, its schedule check and the case generator |
| `tb/`, `tests/` | the self-checking testbench; the cases it reads; the project's own small benches |
| `constraints/` | the SDC of each mode (`func`, `shift`) |
| `flow/` | the layout scripts, in OpenROAD commands, and the generator of the product rules |
| `checks/` | the project's own checks: floorplan and scan targets, rules report, clock and cell-mix figures |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools, with their versions |

## Building

The tools the project needs are listed in `tools/README.rst`, with the open tools that do the rest. The
installed `signoff` command is the project's sign-off; only its `SIGNOFF PASS` is a sign-off.

| command | what it does |
|---|---|
| `bash .ci/run` | the CI: model checks, the function checks of the sign-off, the flow through global placement, equivalence, the early sign-off and the floorplan check |
| `make place` | synthesis, floorplan, grid, scan and placement, with their checks |
| `make signoff` | every stage to GDS, the whole sign-off and the project's own checks |

`build/` holds every generated file and is never committed.
