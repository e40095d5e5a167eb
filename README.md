# Danube-ACQ

Danube-ACQ is the beamspace preamble-acquisition block of a UWB HRP anchor chip. It takes four antenna
streams of 4-bit I/Q at two samples per chip, trims each antenna's gain and phase, folds eight preamble
symbols, forms eight fixed beams with a zero-padded spatial DFT, correlates every beam at every delay of
the 508-chip symbol, sums power over up to 32 groups, and reports up to eight beam-delay candidates per
run. It is one flat level, `danube_acq`, on ASAP7 at 998.4 MHz, with ten SRAM macros.

![Routed layout: fold macros in two columns at the west, power macros at the east, pins on all four edges](doc/layout.png)

The design is **not signed off**. The figures below come from the whole sign-off run on the fourth route, at commit 9aebd4e (run record
"Sign-off of the routed block"). That run passed every check but `record`, which needs the run table that only
a run with `--record` writes. The RTL is frozen at commit be2b6df with LANES = 10, 18 scan chains and a die of 227.136 x 152.820 um
(the plan's section "RTL freeze").

## Targets and results

| target (specification) | limit | measured | run |
|---|---|---|---|
| clk_smp period, setup at SS 0.63 V 100 C with 5% OCV, 30 ps uncertainty | slack >= 0 | +79.7 ps (func), +768.9 ps (shift) | whole sign-off, route 4 |
| hold at SS and FF, 8 ps uncertainty | slack >= 0 | +10.6 ps worst (shift, FF); +15.4 ps func FF | whole sign-off, route 4 |
| port budgets (smp 420 ps in, rpt 500 ps out, reg 3.6 ns) | met | met; port registers within 24.4 ps of the mean arrival | whole sign-off, route 4 |
| clk_smp skew | 80 ps | 41.4 ps (sign-off), 52.3 ps (own clock report, SS) | whole sign-off; `make clock-report` |
| clk_smp insertion delay | 350 ps | 256 ps mean at SS (sign-off), so at most about 298 ps with the 41.4 ps skew; 213.0 ps latest (own clock report, which reads lower than the sign-off for a reason not yet found) | whole sign-off; `make clock-report` |
| SLVT share of cells | 35% | 9.6% (6,189 of 64,290) | `make slvt-share` |
| static IR drop per rail | 2.5% | 2.11% | whole sign-off, route 4 |
| rules report: shapes on reserved M7 tracks | 0 | 0 | `make rules-report` |
| rules report: clock trunk length off M6/M7 (both clocks) | 0 | 0 um (190 trunk nets) | `make rules-report` |
| rules report: missing padding | 0 | 0 | `make rules-report` |
| surface period (`FIGURE surface_cycles`) | 8,128 cycles | 8,128 | bench `+test=workload` |
| starting utilization, aspect | 48%, about 1.5:1 | 48.0%, 1.500 | `make check-floorplan` |
| cells (planned about 50,000; ceiling 100,000) | 150,000 synthesized | 54,075 synthesized, 64,290 placed with buffers and taps | whole sign-off, route 4 |
| DRC, LVS, router violations | 0, pass, 0 | 0, pass, 0 | whole sign-off, route 4 |
| coverage, mutants | 90%; 26 of 30 and 14 of 20 | 100% lines and branches; 29 of 30 and 20 of 20 | whole sign-off, route 4 |
| power on the sustained workload | none | 82.4 mW, of which 58.4 mW in the macros | whole sign-off, route 4 |

Timing through the SRAM macros rests on their typical-only Liberty views with a 10% derate, so those figures
are estimates. The memories have no layout in the kit and are black boxes in the GDS. The block is one flat
level, so flat timing across a hierarchy does not apply.

## Open items and known weaknesses

- The hand-off views (abstract LEF with the reserved tracks open, Liberty at SS and FF, SPEF, the SDC of
  each mode) are not built yet; the routed GDS, DEF and netlist are.
- `make signoff` has not yet been run as one command from a clean checkout. Its stages, the whole sign-off
  and each own check were run one by one on the same database.
- The own clock report reads a latest arrival of 213 ps, below the sign-off's mean latency of 256 ps. The
  cause is not found, so the insertion target is judged on the sign-off's figure.
- One mutant survives: `u_dft0.product_valid` inverted. It only delays a word that feeds delay 508, which is
  discarded at LANES = 10, so no test at the ports can show it.
- The RTL's assertions are checked before reset has acted, so an RTL simulation from an all-ones start
  stops at time 0. Netlists carry no assertions, and the gate-level runs pass.
- Hold has +10.6 ps of margin at the fast corner in shift. Paths through the memories rest on typical-only
  views.
- The placer leaves about 30 x 90 um of the core empty between the array and the power unit (see the
  picture); the outline is fixed by the 48% rule, so this is area the block does not need.
- Placed cells stand 14% above the planned 50,000, because the kit's scan flop has only an inverted output
  and about 12,400 inverters restore the polarity.
- The locked crossing bound is 1.0 ns, while the plan's text says one clk_smp period (1.0016 ns). The
  constraints use 1000 ps, which meets both.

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
