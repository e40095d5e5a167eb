# Danube-ACQ

Danube-ACQ is the beamspace preamble-acquisition block of a UWB HRP anchor chip. It takes four antenna
streams of 4-bit I/Q at two samples per chip, trims each antenna's gain and phase, folds eight preamble
symbols, forms eight fixed beams with a zero-padded spatial DFT, correlates every beam at every delay of
the 508-chip symbol, sums power over up to 32 groups, and reports up to eight beam-delay candidates per
run. It is one flat level, `danube_acq`, on ASAP7 at 998.4 MHz, with ten SRAM macros.

![Routed layout: fold macros in two columns at the west, power macros at the east, pins on all four edges](doc/layout.png)
![Standard-cell density of the routed layout, macros in grey: the array at the west of its stripes, an empty strip before the west power macro](doc/density.png)

**Release 1.2 is commit 4ce448e.** It takes the CFAR_FLOOR register of release 1.1 into the RTL and lays the
block out afresh in the frozen outline, with the function of release 1.1. `make signoff`, run from a clean
checkout of that commit with an empty build folder, rebuilt the block to GDS with its hand-off package and
ran the sign-off command at the release bars: `SIGNOFF PASS danube_acq: 31 passed; not applicable: antenna,
levels, faults` (4,209 s; 4,660 s for the whole `make signoff`), with every script of the project's own
passing (run record "Sign-off from a clean checkout", `runs.csv` row `release_1_2`). CI on a clean checkout
with an empty HOME passed all 14 steps in 732 s. Later commits change only this README, the integration
notes, wording in the plan and the review, and the run records, which cite these runs.

## Releases

The repository holds no tags, so releases are named by commit. `make release RELEASE=N RELEASE_TARGET=T`
checks release N's commit out into `build/releases/N` as a worktree and runs its own `make T` there.

| release | commit | what it is | rebuilt by |
|---|---|---|---|
| 1.0 | 09c20be | the first release, signed off at the release bars | `make release RELEASE=1.0 RELEASE_TARGET=gds` |
| 1.1 | d2e5607 | CFAR_FLOOR added as an ECO on the 1.0 routed database, signed off at two levels | `make release RELEASE=1.1 RELEASE_TARGET=eco-floor` |
| 1.2 | 4ce448e | 1.1's function in the RTL, laid out afresh in the frozen outline | `make signoff` at that commit |

`make release RELEASE=1.1` was tried as far as synthesis and placement: its synthesized netlist is the 1.0
netlist, md5 4bb3105a50a267661190a3f7c015bc24, and its placed layout gives the pins that release 1.2 keeps
and the start of the sign-off's frozen table. The whole `signoff` target of the earlier releases was not run
through it.

## Release notes

Release 1.2 has the function, ports, registers, pins and abstract of release 1.1.

- The RTL, model, testbench and cases hold the CFAR floor, as release 1.1's patches made them, and the plan
  and "Danube-ACQ ports and registers" describe CFAR_FLOOR as part of the design. The RTL freeze was lifted
  for this change alone and holds again.
- The testbench runs each test in a process of its own, so that the simulator builds it in about a minute
  (`--only design,bench` 957 s before, 48 s after; largest generated file 32.0 MB before, 1.4 MB after). A
  new test `floor_beams` puts a candidate at exactly the floor at every beam with the other floor tests,
  `reset_reg` cuts CFAR_FLOOR writes off, and the start-state runs cover every floor test. The twelve runs
  and every check of 1.1 are kept (testbench notes).
- The floor ECO stage, its patches, scripts, sign-off configuration and views are retired from the head.
  `make release` rebuilds an earlier release from its commit.
- The layout is new: the same die, core, macro places and orientations and floorplan scripts, the pins of
  release 1.1 (now fixed by `flow/frozen_pins.tcl`), and a new clock tree. Each memory is hung on the tree
  net that brings its clock pin nearest the registers' mean arrival, setup is repaired with 70 ps in hand
  after routing, and a trunk net with a long lower-layer pin access is routed again (run record "Release 1.2
  layout").
- The 1.2 abstract is byte for byte the 1.1 abstract. The timing models, clock arrivals at the port
  registers and the reset pins' chip constraints change (integration notes, section "Release 1.2").

Release 1.1 added CFAR_FLOOR at word address 0x007 (RW, [15:0] floor F, reset 1): a cell is a candidate only
when its power reaches F, as well as every rule of 1.0, so F = 0 and F = 1 give release 1.0's reports. A
write while BUSY is refused with WRITE_ERR, and a clk_smp reset returns F to 1. Release 1.0 has no register
at 0x007, reads 0 there and ignores writes without an error. Release 1.1 made the change as an ECO on the 1.0
routed database (run record "Release 1.1 ECO").

`make handoff` builds the package that chip integration receives, `build/handoff/1.2/`: the GDS, the final
netlist, its SPEF, the abstract LEF, timing models at SS and FF, the SDC of each mode, the clock arrivals at
the port registers at SS and FF, and the rules report, with a `MANIFEST` of each file's SHA-256 and size. The
abstract and the models are also committed under `views/`, and the sign-off holds them equal to the built
ones.

What the integrator must know first (integration notes):

- Each reset pin needs a constraint at the chip that no Liberty arc can carry: `set_max_delay
  -ignore_clock_latency` of 784.1 ps (`rst_smp_n`) and 950.1 ps (`rst_reg_n`) at SS to the pin, and
  `set_false_path -hold`. Each reset must stay low for at least four cycles of its running clock.
- The models' delays are nominal: derate them by 0.95 and 1.05 as any cell's, and leave their checks
  without a derate.
- Every third M7 track, pitch 0.192 um from x = 0.032 um at the west edge, is free for the chip's routing
  over the block; M8 and M9 are free between the block's supply straps, which are its supply pins.
- The port budgets count from the clocks' arrival at the port registers: clk_smp 262.6 ps at SS and
  167.1 ps at FF, clk_reg 101.7 and 60.7 ps, nominal means (section "Clocks").
- The block uses 2.10% of its 2.5% static IR budget with its top straps fed ideally.
- Timing into and out of the memories rests on their typical-only views and is an estimate.
- The 18 scan chains invert at every flop.

## Targets and results

"Release run" is `make signoff` at the release bars from a clean checkout of commit 4ce448e (run record
"Sign-off from a clean checkout"). The `make` targets named in the last column ran within it, on the same
database. The 1.1 figures are those of the 1.1 release run at commit d2e5607 on its ECO database.

| target (specification) | limit | 1.1 (ECO) | 1.2 | run |
|---|---|---|---|---|
| clk_smp period, setup at SS 0.63 V 100 C with 5% OCV, 30 ps uncertainty | slack >= 0 | +25.8 ps (func), +768.9 ps (shift) | +95.8 ps (func), +664.7 ps (shift) | release run |
| hold at SS and FF, 8 ps uncertainty | slack >= 0 | +10.8 ps (shift, FF); +15.4 ps func FF | +15.8 ps (func and shift, FF) | release run |
| port budgets (smp 420 ps in, rpt 500 ps out, reg 3.6 ns); port registers near the mean arrival (50.1 ps func, 500 ps shift) | met | met; within 15.7 ps (func) and 48.9 ps (shift) at SS | met; within 15.4 ps (func) and 23.5 ps (shift) at SS | release run |
| clk_smp skew | 80 ps | 65.5 ps (sign-off), 74.7 ps (own clock report, SS) | 32.8 ps (sign-off), 33.4 ps (own clock report, SS; 46.6 ps margin) | release run; `make clock-report` |
| clk_smp insertion delay | 350 ps | 333.5 ps latest at SS (own clock report); 256.5 ps mean | 301.1 ps latest at SS (own clock report; 48.9 ps margin); 253.7 ps mean (sign-off) | `make clock-report`; release run |
| SLVT share of cells | 35% | 9.9% (6,369 of 64,613) | 10.4% (6,484 of 62,095) | `make slvt-share` |
| static IR drop per rail | 2.5% | 2.11% (VDD), 1.20% (VSS) | 2.10% (VDD), 1.19% (VSS) | release run |
| rules report: shapes on reserved M7 tracks; trunk length off M6/M7; missing padding | 0 | 0; 0 um; 0 | 0; 0 um (163 trunk nets); 0 | `make rules-report` |
| abstract LEF: reserved M7 tracks open, pins as in the DEF | met | 1,183 reserved tracks open, 222 pins; byte for byte the 1.0 abstract | the same, byte for byte the 1.1 abstract | `make check-abstract` |
| frozen ports, pins, pin order and outline against release 1.1's placed layout | unchanged | | 0 changes on each | release run (frozen) |
| timing models against the routed block, SS and FF | met | every figure within 1 ps (looser) or 2 ps (stricter) | the same | `make check-models` |
| surface period (`FIGURE surface_cycles`) | 8,128 cycles | 8,128 | 8,128 | release run (bench `+test=workload`) |
| die area, fixed at RTL freeze | 34,711 um2 | 34,710.9 um2 (227.136 x 152.820 um) | the same | release run; `make check-floorplan` |
| starting utilization, aspect | 48%, about 1.5:1 | 48.0%, 1.500 | 47.9% on the new netlist, 1.500 | `make check-floorplan` |
| cells (planned about 50,000; ceiling 100,000) | 150,000 synthesized | 53,077 synthesized (patched RTL), 64,613 placed | 53,077 synthesized, 62,095 placed | release run |
| DRC, LVS, router violations | 0, pass, 0 | 0, pass, 0 | 0, pass, 0 | release run |
| coverage, mutants | 90%; 26 of 30 and 14 of 20 | 100% lines and branches; 29 of 30 and 20 of 20 | 100% lines and branches; 29 of 30 and 20 of 20 | release run |
| floor compare made > in every beam, and in each beam alone | fails a run | fails `floor_tied` (every beam) | fails `floor_tied`; each beam alone fails a floor run | `make floor-mutant`, `make floor-beam-mutant` |
| equivalence of the netlist with the RTL | proved | in two steps | in one job (placed netlist, 25 s) | `make equiv` |
| testbench build (`--only design,bench`) | a few minutes | 821 s to 957 s | 48 s | testbench notes |
| CI on a clean checkout | 20 min | 2,237 s | 732 s | CI trial at 4ce448e |
| power on the sustained workload | none | 82.4 mW, of which 58.4 mW in the macros | 82.3 mW, of which 58.3 mW in the macros | release run |

The run is repeatable, since every stage pins its thread count. Timing through the SRAM macros rests on
their typical-only Liberty views with a 10% derate, so those figures are estimates. The memories have no
layout in the kit and are black boxes in the GDS. The block is one flat level, so flat timing across a
hierarchy does not apply. What bounds each margin is in the run record "Release 1.2 layout".

## Open items and known weaknesses

Release 1.2:

- The frozen table holds ports, pins, pin order and outline to release 1.1's placed layout. The macro places
  and orientations, rows and tracks were compared once with release 1.1's floorplan DEF and found equal (run
  record "Release 1.2 layout"), but no check holds them.
- The memories' clock choice counts each um beyond 40 um as a ps of arrival. That weight was set from one
  case (the west fold memory) and serves this layout; another placement may need it read again.
- The route stage routes a trunk net again when a lower-layer pin access exceeds 0.5 um, up to three rounds.
  One net needed it here. If one were left, only the rules report would show it.
- The timing models changed at every port (integration notes, section "Release 1.2"), so the chip must be
  timed again with the 1.2 views, and its clk_reg balance follows an arrival 9.7 ps earlier.
- In the idle sweep of `reset_reg` every CFAR_FLOOR write cut off by the reset was still performed, so the
  sweep sees only the whole side of "whole or not at all" for this register.
- The testbench's build times were measured on a machine shared with layout runs.
- `make release` was tried on release 1.1 as far as synthesis and placement only.

Carried from release 1.0 and 1.1:

- The timing models cannot hold the reset pins' 1,000 ps bound, which counts from no clock, so the chip
  must add it (release notes). Late clock-to-output delays of long output wires read up to 1 ps above the
  block's, for a reason not traced. Both models rest on one extraction with the kit's typical RC rules, and
  only the layout tool has read them.
- The clock arrivals in the hand-off package come from the layout tool's extraction and read up to 8.9 ps
  above the sign-off's mean at the port registers (clk_smp at SS).
- One mutant survives: `u_dft0.product_valid` inverted. It only delays a word that feeds delay 508, which is
  discarded at LANES = 10, so no test at the ports can show it.
- Random starts run on the netlists in the sign-off; the RTL runs from all-ones and all-zeros starts only.
- Paths through the memories rest on typical-only views.
- The placer leaves a strip of about 36 x 148 um empty between the array and the west power macro (the
  density picture; the plan's section "Floorplan" says why). The outline is frozen, so this area stays.
- Placed cells stand 24% above the planned 50,000, because the kit's scan flop has only an inverted output
  and about 11,700 inverters restore the polarity.
- The clock pins stand on M4 (`clk_smp`) and M5 (`clk_reg`) like the other pins of their edges, and each
  trunk rises to M6 or M7 by a via stack at the pin.
- The hand-off GDS carries its time of writing, so its checksum changes from build to build; every other
  file of the package repeats byte for byte.
- The locked crossing bound is 1.0 ns, while the plan's text says one clk_smp period (1.0016 ns). The
  constraints use 1000 ps, which meets both.
- The sign-off's antenna check is not applicable, since the kit has no antenna rules.

## Contents

| folder | contents |
|---|---|
| `doc/` | the specification (`plan.rst`, `interface.rst`), the review table, integration notes, the layout and density pictures |
| `rtl/` | the RTL, one module per file; `sram/` holds the simulation models of the macros and the clock gate |
| `model/` | the bit-exact reference model, its schedule check and the case generator |
| `tb/`, `tests/` | the self-checking testbench and its notes; the cases it reads; the project's own small benches and the bench's own checks (`tests/bench.mk`) |
| `constraints/` | the SDC of each mode (`func`, `shift`) |
| `flow/` | the layout scripts, in OpenROAD commands, the frozen pins, the ECO stage and the generator of the product rules |
| `checks/` | the project's own checks: floorplan and scan targets, rules report, clock and cell-mix figures, the hand-off abstract and timing models |
| `signoff/` | the sign-off configuration and the locked limits |
| `views/` | the committed hand-off abstract and timing models (generated by `make handoff`, copied by `make views`) |
| `runs/` | the table of runs (its columns in `runs/README.rst`) and a record of each run that decided something |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools, with their versions |

## Building

The tools the project needs are listed in `tools/README.rst`, with the open tools that do the rest. The
installed `signoff` command is the project's sign-off; only its `SIGNOFF PASS` is a sign-off.

| command | what it does |
|---|---|
| `bash .ci/run` | the CI: model checks, the function checks of the sign-off, the flow through global placement, equivalence, the early sign-off, the floorplan check, the RTL runs at an odd lane count and from all-ones and all-zeros starts, and the bench's own checks |
| `make place` | synthesis, floorplan, grid, scan and placement, with their checks |
| `make eco` | the scripted repair stage on the routed database (nothing to repair on it) |
| `make floor-mutant`, `make floor-beam-mutant`, `make bench-model` | the floor compare made > in every beam and in each beam alone must fail a bench run; the model, the cases and their second generation agree |
| `make handoff` | the hand-off package in `build/handoff/1.2/` with its manifest, and the abstract's check |
| `make check-models` | the hand-off timing models against the routed block's own timing at SS and FF |
| `make worst-paths` | the worst path of each group, timed with a sign-off run's extraction and constraints |
| `make picture` | the layout and density pictures in `doc/` |
| `make release RELEASE=N` | release N rebuilt from its commit in `build/releases/N` (`RELEASE_TARGET`, default `synth`) |
| `make frozen-pins` | the pins of release 1.1's placed layout written to `flow/frozen_pins.tcl` |
| `make signoff` | the flow to GDS, the package, release 1.1's placed layout for the frozen table, the whole sign-off at the release bars and the project's own checks; passes only on `SIGNOFF PASS` |

`build/` holds every generated file and is never committed.
