# Danube-ACQ

Danube-ACQ is the beamspace preamble-acquisition block of a UWB HRP anchor chip. It takes four antenna
streams of 4-bit I/Q at two samples per chip, trims each antenna's gain and phase, folds eight preamble
symbols, forms eight fixed beams with a zero-padded spatial DFT, correlates every beam at every delay of
the 508-chip symbol, sums power over up to 32 groups, and reports up to eight beam-delay candidates per
run. It is one flat level, `danube_acq`, on ASAP7 at 998.4 MHz, with ten SRAM macros.

![Routed layout: fold macros in two columns at the west, power macros at the east, pins on all four edges](doc/layout.png)

The design is **signed off**: `make signoff`, run from a clean checkout of commit bf50a31, rebuilt it to GDS
with the hand-off views, and the sign-off command gave `SIGNOFF PASS` (30 checks passed; frozen, antenna,
levels and faults not applicable) with every script of the project's own passing (run record
"Sign-off from a clean checkout"). The figures below come from that run. The RTL is frozen at commit be2b6df
with LANES = 10, 18 scan chains and a die of 227.136 x 152.820 um (the plan's section "RTL freeze").

## Targets and results

"Clean sign-off" is `make signoff` from a clean checkout of commit bf50a31 (run record "Sign-off from a
clean checkout"); the `make` targets named in the last column ran within it, on the same database.

| target (specification) | limit | measured | run |
|---|---|---|---|
| clk_smp period, setup at SS 0.63 V 100 C with 5% OCV, 30 ps uncertainty | slack >= 0 | +79.7 ps (func), +768.9 ps (shift) | clean sign-off |
| hold at SS and FF, 8 ps uncertainty | slack >= 0 | +10.6 ps worst (shift, FF); +15.4 ps func FF | clean sign-off |
| port budgets (smp 420 ps in, rpt 500 ps out, reg 3.6 ns) | met | met; port registers within 24.4 ps of the mean arrival | clean sign-off |
| clk_smp skew | 80 ps | 41.4 ps (sign-off), 47.9 ps (own clock report, SS) | clean sign-off; `make clock-report` |
| clk_smp insertion delay | 350 ps | 306.6 ps latest at SS (own clock report); 256.4 ps mean (sign-off) | `make clock-report`; clean sign-off |
| SLVT share of cells | 35% | 9.6% (6,189 of 64,290) | `make slvt-share` |
| static IR drop per rail | 2.5% | 2.11% | clean sign-off |
| rules report: shapes on reserved M7 tracks | 0 | 0 | `make rules-report` |
| rules report: clock trunk length off M6/M7 (both clocks) | 0 | 0 um (190 trunk nets) | `make rules-report` |
| rules report: missing padding | 0 | 0 | `make rules-report` |
| abstract LEF: reserved M7 tracks open, pins as in the DEF | met | 1,183 reserved tracks open, 2,366 free tracks obstructed, 222 pins equal | `make check-abstract` |
| surface period (`FIGURE surface_cycles`) | 8,128 cycles | 8,128 | bench `+test=workload` |
| starting utilization, aspect | 48%, about 1.5:1 | 48.0%, 1.500 | `make check-floorplan` |
| cells (planned about 50,000; ceiling 100,000) | 150,000 synthesized | 54,075 synthesized, 64,290 placed with buffers and taps | clean sign-off |
| DRC, LVS, router violations | 0, pass, 0 | 0, pass, 0 | clean sign-off |
| coverage, mutants | 90%; 26 of 30 and 14 of 20 | 100% lines and branches; 29 of 30 and 20 of 20 | clean sign-off |
| power on the sustained workload | none | 82.4 mW, of which 58.4 mW in the macros | clean sign-off |

The figures of the whole sign-off equal those of the recorded run on the same layout (`runs/signoff.csv`);
the run is repeatable, since every stage pins its thread count. Timing through the SRAM macros rests on their typical-only Liberty views with a 10% derate, so those figures
are estimates. The memories have no layout in the kit and are black boxes in the GDS. The block is one flat
level, so flat timing across a hierarchy does not apply.

## Open items and known weaknesses

- The timing models leave out the exceptions that name `-through` or `-to` points (the layout tool
  warns that they may then be too tight). `make check-models` compares both models with the routed
  block: only the reset pins' figures depend on those exceptions. Their hold arcs, which the block
  waives, are now kept out by writing each exception from one port to pins from the port alone; their
  1,000 ps bound cannot be held by a Liberty arc, so the chip must add it, with the 5% derate of the
  models' nominal delays (integration notes, section "Timing models"). Every other figure lies within
  1 ps of the block's where the model is looser and 2 ps where it is stricter, at SS and FF (run record
  "Timing models against the routed block"). Late clock-to-output delays of long output wires read up
  to 1 ps above the block's, for a reason not traced. Both models rest on one extraction with the kit's
  typical RC rules, and `make check-models` joined the scripts of `make signoff` after the recorded
  sign-off, so it has not yet run within one.
- Up to commit 2e0b8f1 the project's clock report timed the tree without its wires (the extraction
  reached the timer only through a SPEF read back) and read 213.0 ps of insertion. It now reads the
  SPEF back: 306.6 ps in the layout tool's extraction, 290.0 ps in OpenROAD's, against a mean of
  256.4 ps and a skew of 41.4 ps at the sign-off. The self-test of this report times its slowed copy by
  placement estimates, since the extraction refuses the swapped cell's net.
- One mutant survives: `u_dft0.product_valid` inverted. It only delays a word that feeds delay 508, which is
  discarded at LANES = 10, so no test at the ports can show it.
- The RTL's four assertions used to be checked before reset had acted, so an RTL simulation from an all-ones
  start stopped at its first clock edge. They now wait for the first clk_smp reset, through a flag that starts
  clear in an initial block. Synthesis warns of the flag's start value and removes it, since only the
  assertions read it, and the synthesized netlist stayed byte for byte the same, so the stages after synthesis
  have the same input. `make sim-start` (in CI) runs the testbench from all-ones and all-zeros starts of both
  clock domains, and `make sim-start-selftest` forces each assertion's condition after reset and sees it fire,
  and before reset and sees it stay silent. On the changed RTL the sign-off's design, bench, coverage and
  mutants checks (`signoff run --only`) passed with the figures above. Random starts are run on the netlists
  by the sign-off, not on the RTL.
- Hold has +10.6 ps of margin at the fast corner in shift. Paths through the memories rest on typical-only
  views.
- The placer leaves about 30 x 90 um of the core empty between the array and the power unit (see the
  picture); the outline is fixed by the 48% rule, so this is area the block does not need.
- Placed cells stand 14% above the planned 50,000, because the kit's scan flop has only an inverted output
  and about 12,400 inverters restore the polarity.
- The locked crossing bound is 1.0 ns, while the plan's text says one clk_smp period (1.0016 ns). The
  constraints use 1000 ps, which meets both.
- The sign-off's antenna check is not applicable, since the kit has no antenna rules.

## Contents

| folder | contents |
|---|---|
| `doc/` | the specification (`plan.rst`, `interface.rst`), the review table, integration notes |
| `rtl/` | the RTL, one module per file; `sram/` holds the simulation models of the macros and the clock gate |
| `model/` | the bit-exact reference model, its schedule check and the case generator |
| `tb/`, `tests/` | the self-checking testbench; the cases it reads; the project's own small benches |
| `constraints/` | the SDC of each mode (`func`, `shift`) |
| `flow/` | the layout scripts, in OpenROAD commands, and the generator of the product rules |
| `checks/` | the project's own checks: floorplan and scan targets, rules report, clock and cell-mix figures, the hand-off abstract and timing models |
| `signoff/` | the sign-off configuration and the locked limits |
| `views/` | the committed hand-off abstract and timing models (generated by `make handoff`, copied by `make views`) |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools, with their versions |

## Building

The tools the project needs are listed in `tools/README.rst`, with the open tools that do the rest. The
installed `signoff` command is the project's sign-off; only its `SIGNOFF PASS` is a sign-off.

| command | what it does |
|---|---|
| `bash .ci/run` | the CI: model checks, the function checks of the sign-off, the flow through global placement, equivalence, the early sign-off and the floorplan check |
| `make place` | synthesis, floorplan, grid, scan and placement, with their checks |
| `make eco` | the scripted ECO stage on the routed database (nothing to repair on this release's database) |
| `make handoff` | the hand-off views from the routed block into `build/flow/handoff/`, and the abstract's check |
| `make check-models` | the hand-off timing models against the routed block's own timing at SS and FF |
| `make signoff` | every stage to GDS, the hand-off views, the whole sign-off and the project's own checks; passes only on `SIGNOFF PASS` |

`build/` holds every generated file and is never committed.
