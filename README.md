# Danube-ACQ

Danube-ACQ is the beamspace preamble-acquisition block of a UWB HRP anchor chip. It takes four antenna
streams of 4-bit I/Q at two samples per chip, trims each antenna's gain and phase, folds eight preamble
symbols, forms eight fixed beams with a zero-padded spatial DFT, correlates every beam at every delay of
the 508-chip symbol, sums power over up to 32 groups, and reports up to eight beam-delay candidates per
run. It is one flat level, `danube_acq`, on ASAP7 at 998.4 MHz, with ten SRAM macros.

![Routed layout: fold macros in two columns at the west, power macros at the east, pins on all four edges](doc/layout.png)
![Standard-cell density of the routed layout, macros in grey: the array at the west of its stripes, an empty strip before the west power macro](doc/density.png)

**Release 1.1 is commit d2e5607**, which adds the CFAR_FLOOR register as an ECO on the release 1.0 routed
database. `make signoff`, run from a clean checkout of that commit with an empty build folder, rebuilt both
levels to GDS with their hand-off packages and ran the sign-off command at the release bars on each:
`SIGNOFF PASS danube_acq: 30 passed; not applicable: frozen, antenna, levels, faults` (1,848 s) and
`SIGNOFF PASS danube_acq_floor: 31 passed; not applicable: antenna, levels, faults` (6,182 s), with every script of the project's own passing on each database (run record
"Sign-off from a clean checkout", `runs.csv` row `release_1_1`). Release 1.0 is commit 09c20be, signed off
by the same kind of run (`runs.csv` row `release_1_0`); the repository holds no tags, so releases are named
by commit. The RTL froze at commit be2b6df with LANES = 10, 18 scan chains and a die of 227.136 x 152.820 um
(the plan's section "RTL freeze"). The 1.0 sources have not changed since, and `make` rebuilds the 1.0
database with the same synthesized netlist (md5 4bb3105a50a267661190a3f7c015bc24) and the same final DEF.
Later commits change only this README and the run records.

![The ECO's cells on the routed block: the new register (yellow) in the empty strip, the compares and joins (red) between the CFAR's power memories, the decode beside the register file](doc/eco_cells.png)

## Release notes

Release 1.1 adds CFAR_FLOOR at word address 0x007 (RW, [15:0] floor F, reset 1): a cell is a candidate
only when its power reaches F, as well as every rule of 1.0, so F = 0 and F = 1 give release 1.0's reports
(plan, sections "Detection" and "Release 1.1"; "Danube-ACQ ports and registers", section "Registers"). A
write while BUSY is refused with WRITE_ERR, and a clk_smp reset returns F to 1. The change is made as an ECO
on the 1.0 routed database: the RTL, bench, model and cases patches are in `eco/` and `make eco-src` applies
them to a copy; `make eco-floor` adds the ECO logic to the 1.0 database as a netlist edit, places it around
the locked 1.0 cells, stitches its 16 scan flops into chain 11 and routes it incrementally. Ports, pins,
outline, every 1.0 cell's place, the clock tree and the M6/M7 wiring of every unchanged net are those of
1.0, which the floor level's sign-off configuration (`signoff/danube_acq_floor.toml`) holds in its
`[frozen]` table. The 1.1 abstract is byte for byte the 1.0 abstract.

`make handoff` builds the package of each release that chip integration receives, `build/handoff/1.1/`
from the ECO database and `build/handoff/1.0/`: the GDS, the final netlist, its SPEF, the abstract LEF,
timing models at SS and FF, the SDC of each mode, the clock arrivals at the port registers at SS and FF,
and the rules report, with a `MANIFEST` of each file's SHA-256 and size. The abstracts and the models are
also committed under `views/floor/` (1.1) and `views/` (1.0), and each level's sign-off holds them equal to
the built ones.

What the integrator must know first (integration notes):

- Each reset pin needs a constraint at the chip that no Liberty arc can carry: `set_max_delay
  -ignore_clock_latency` of 785.1 ps (`rst_smp_n`) and 938.4 ps (`rst_reg_n`) at SS to the pin, and
  `set_false_path -hold`. Each reset must stay low for at least four cycles of its running clock.
- The models' delays are nominal: derate them by 0.95 and 1.05 as any cell's, and leave their checks
  without a derate.
- Every third M7 track, pitch 0.192 um from x = 0.032 um at the west edge, is free for the chip's routing
  over the block; M8 and M9 are free between the block's supply straps, which are its supply pins.
- The port budgets count from the clocks' arrival at the port registers: clk_smp 262.8 ps at SS and
  169.6 ps at FF, clk_reg 111.4 and 66.9 ps, nominal means (section "Clocks").
- The block uses 2.11% of its 2.5% static IR budget with its top straps fed ideally.
- Timing into and out of the memories rests on their typical-only views and is an estimate.
- The 18 scan chains invert at every flop.

## Targets and results

"Release run" is `make signoff` at the release bars from a clean checkout of commit d2e5607 (run record
"Sign-off from a clean checkout"), which signed off both levels: 1.0 on the 1.0 database and 1.1 on the ECO
database. The `make` targets named in the last column ran within it, on the same databases (for 1.1 as
`make floor-TARGET`). The 1.0 figures equal those of the 1.0 release run at commit 09c20be.

| target (specification) | limit | 1.0 | 1.1 | run |
|---|---|---|---|---|
| clk_smp period, setup at SS 0.63 V 100 C with 5% OCV, 30 ps uncertainty | slack >= 0 | +79.7 ps (func), +768.9 ps (shift) | +25.8 ps (func), +768.9 ps (shift) | release run |
| hold at SS and FF, 8 ps uncertainty | slack >= 0 | +10.6 ps (shift, FF); +15.4 ps func FF | +10.8 ps (shift, FF); +15.4 ps func FF | release run |
| port budgets (smp 420 ps in, rpt 500 ps out, reg 3.6 ns); port registers near the mean arrival (50.1 ps func, 500 ps shift) | met | met; within 16.1 ps (func) and 24.4 ps (shift) at SS | met; within 15.7 ps (func) and 48.9 ps (shift, the new flops) | release run |
| clk_smp skew | 80 ps | 41.4 ps (sign-off), 47.9 ps (own clock report, SS) | 65.5 ps (sign-off), 74.7 ps (own clock report) | release run; `make clock-report` |
| clk_smp insertion delay | 350 ps | 306.6 ps latest at SS (own clock report); 256.4 ps mean (sign-off) | 333.5 ps latest; 256.5 ps mean | `make clock-report`; release run |
| SLVT share of cells | 35% | 9.6% (6,189 of 64,290) | 9.9% (6,369 of 64,613) | `make slvt-share` |
| static IR drop per rail | 2.5% | 2.11% (VDD), 1.20% (VSS) | 2.11%, 1.20% | release run |
| rules report: shapes on reserved M7 tracks; trunk length off M6/M7; missing padding | 0 | 0; 0 um (190 trunk nets); 0 | 0; 0 um; 0 | `make rules-report` |
| abstract LEF: reserved M7 tracks open, pins as in the DEF | met | 1,183 reserved tracks open, 222 pins equal | the same, byte for byte the 1.0 abstract | `make check-abstract` |
| timing models against the routed block, SS and FF | met | every figure within 1 ps (looser) or 2 ps (stricter) | the same | `make check-models` |
| surface period (`FIGURE surface_cycles`) | 8,128 cycles | 8,128 | 8,128 | release run (bench `+test=workload`) |
| die area, fixed at RTL freeze | 34,711 um2 | 34,710.9 um2 (227.136 x 152.820 um) | the same | release run; `make check-floorplan` |
| starting utilization, aspect | 48%, about 1.5:1 | 48.0%, 1.500 | the same outline | `make check-floorplan` |
| cells (planned about 50,000; ceiling 100,000) | 150,000 synthesized | 54,075 synthesized, 64,290 placed with buffers | 53,077 synthesized (patched RTL), 64,613 placed | release run |
| ECO: cells added (twice the ECO logic's 320 synthesized cells) | 640 | | 323 | release run (goal) |
| ECO: 1.0 cells moved, removed; frozen ports, pins, outline, placement, clock tree, M6/M7 wiring | 0; unchanged | | 0, 0; unchanged but for the 17 new sinks and gate, the changed trunk net and 96 rewired nets | release run (frozen, goal) |
| DRC, LVS, router violations | 0, pass, 0 | 0, pass, 0 | 0, pass, 0 | release run |
| coverage, mutants | 90%; 26 of 30 and 14 of 20 | 100% lines and branches; 29 of 30 and 20 of 20 | 100% lines and branches of the patched RTL; 29 of 30 and 20 of 20 | release run |
| floor compare made > (`make eco-floor-mutant`) | fails `floor_tied` | | fails `floor_tied` | release run |
| equivalence of the ECO netlist with the patched RTL | proved | | proved in two steps | `make equiv-floor` |
| power on the sustained workload | none | 82.4 mW, of which 58.4 mW in the macros | 82.4 mW | release run |

The run is repeatable, since every stage pins its thread count. Timing through the SRAM macros rests on
their typical-only Liberty views with a 10% derate, so those figures are estimates. The memories have no
layout in the kit and are black boxes in the GDS. The block is one flat level, so flat timing across a
hierarchy does not apply. What bounds each margin is in the run record "Worst paths": the lane
accumulator's ripple carry for setup, and port-register skew against the reset and register-port budgets
for hold.

## Open items and known weaknesses

Release 1.1:

- The floor level's setup margin is +25.8 ps (1.0: +79.7 ps). The worst path is 1.0's read multiplexer into
  the held read data, which now passes through the ECO's join at its flop; the join sits between the
  multiplexer and the new register and both wires grew (run record "Release 1.1 ECO"). Seeding the joins at
  their flops gave less, since it moved other cells (taken back).
- The new register's clock comes through a 108 um branch of `clknet_leaf_26_clk_smp` and its own gate, so
  the own clock report reads 74.7 ps of skew and 333.5 ps of insertion on the ECO database (1.0: 47.9 and
  306.6 ps), against its limits of 80 and 350 ps. The sign-off's clock check, which judges the port
  registers, passes.
- The router's moves of neighbouring wires are held off the frozen M6/M7 wiring by routing layers, which
  took six trials to find (run record). A later ECO must check the frozen layers again.
- One proof of the ECO netlist against the patched RTL ended without an answer; two proofs (patched
  synthesis against the patched RTL, ECO netlist against that synthesis) pass.
- The sign-off's bench takes at most twelve runs, so the six floor runs are appended to six 1.0 runs
  (`+test=` takes a list). The patched bench's Verilator builds in `make eco-floor-mutant` and
  `make eco-sim-start` are unoptimised, to keep their compile short. The start-state runs cover basic,
  reset_smp and reset_reg, not the floor runs. 0x007 is not among the reset_reg run's cut-off writes.
- A candidate at exactly the floor exists only at beams 1, 3 and 7, so a > fault in another beam's
  comparator would pass the bench; the equivalence proofs cover the netlist's comparators.

Release 1.0:

- The timing models cannot hold the reset pins' 1,000 ps bound, which counts from no clock, so the chip
  must add it (release notes). `make check-models` found that only the reset pins' figures depend on the
  exceptions that the models leave out; their hold arcs, which the block waives, are now kept out. Late
  clock-to-output delays of long output wires read up to 1 ps above the block's, for a reason not
  traced. Both models rest on one extraction with the kit's typical RC rules, and only the layout tool
  has read them.
- The clock arrivals in the hand-off package come from the layout tool's extraction and read up to 6.4 ps
  above the sign-off's mean at the port registers (clk_smp at SS).
- One mutant survives: `u_dft0.product_valid` inverted. It only delays a word that feeds delay 508, which is
  discarded at LANES = 10, so no test at the ports can show it.
- The RTL's four assertions now wait for the first clk_smp reset (they used to fire from an all-ones
  start). `make sim-start` (in CI) runs the testbench from all-ones and all-zeros starts of both domains,
  and `make sim-start-selftest` sees each assertion fire when its condition is forced after reset and stay
  silent before. Synthesis warns of the flags' start value and removes them. Random starts run on the
  netlists in the sign-off, not on the RTL.
- Hold has +10.6 ps of margin at the fast corner in shift, bound by port-register skew on `rst_smp_n`
  (run record "Worst paths"). Paths through the memories rest on typical-only views.
- The placer leaves a strip of about 36 x 148 um empty between the array and the west power macro (the
  density picture; the plan's section "Floorplan" says why). The outline is frozen, so this area stays.
- Placed cells stand 14% above the planned 50,000, because the kit's scan flop has only an inverted output
  and about 12,400 inverters restore the polarity.
- The clock pins stand on M4 (`clk_smp`) and M5 (`clk_reg`) like the other pins of their edges, and each
  trunk rises to M6 or M7 by a via stack at the pin. The plan once had the clk_smp trunk enter on M6 at its
  pin; the trunk rule (pin access and via stacks aside) holds.
- The hand-off GDS carries its time of writing, so its checksum changes from build to build; every other
  file of the package repeats byte for byte.
- The locked crossing bound is 1.0 ns, while the plan's text says one clk_smp period (1.0016 ns). The
  constraints use 1000 ps, which meets both.
- The sign-off's antenna check is not applicable, since the kit has no antenna rules.

## Contents

| folder | contents |
|---|---|
| `doc/` | the specification (`plan.rst`, `interface.rst`), the review table, integration notes, the layout, density and ECO pictures |
| `rtl/` | the RTL, one module per file; `sram/` holds the simulation models of the macros and the clock gate |
| `model/` | the bit-exact reference model, its schedule check and the case generator |
| `tb/`, `tests/` | the self-checking testbench; the cases it reads; the project's own small benches |
| `constraints/` | the SDC of each mode (`func`, `shift`) |
| `flow/` | the layout scripts, in OpenROAD commands, the ECO stage and the generator of the product rules |
| `checks/` | the project's own checks: floorplan and scan targets, rules report, clock and cell-mix figures, the hand-off abstract and timing models |
| `signoff/` | the sign-off configurations of both levels and the locked limits |
| `eco/` | release 1.1: the patches to the RTL, bench, model and cases, the ECO logic and its synthesis budgets, and the floor level's design description |
| `views/` | the committed hand-off abstract and timing models, of 1.0 and under `floor/` of 1.1 (generated by `make handoff`, copied by `make views` and `make floor-views`) |
| `runs/` | the table of runs (its columns in `runs/README.rst`) and a record of each run that decided something |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools, with their versions |

## Building

The tools the project needs are listed in `tools/README.rst`, with the open tools that do the rest. The
installed `signoff` command is the project's sign-off; only its `SIGNOFF PASS` is a sign-off.

| command | what it does |
|---|---|
| `bash .ci/run` | the CI: model checks, the function checks of the sign-off at both levels, the flow through global placement, equivalence, the early sign-off, the floorplan check, the RTL runs at an odd lane count and from all-ones and all-zeros starts, and the floor model and mutant check |
| `make place` | synthesis, floorplan, grid, scan and placement, with their checks |
| `make eco` | the scripted repair stage on the 1.0 routed database (nothing to repair on it) |
| `make eco-src` | the patches in `eco/` applied to a copy of the 1.0 sources in `build/eco/src` |
| `make eco-floor` | the release 1.1 ECO on the 1.0 routed database, to `build/eco/final.gds` |
| `make equiv-floor` | the ECO netlist proved equal to the patched RTL, in two proofs |
| `make eco-floor-mutant`, `make eco-sim-start` | the floor compare made > must fail `floor_tied`; the start-state runs on the patched copy |
| `make floor-TARGET` | any of the project's own checks on the ECO database, such as `make floor-rules-report` |
| `make handoff` | both releases' hand-off packages in `build/handoff/1.1/` and `1.0/` with their manifests, and the abstracts' checks |
| `make check-models` | the hand-off timing models against the routed block's own timing at SS and FF |
| `make worst-paths` | the worst path of each group, timed with a sign-off run's extraction and constraints |
| `make picture` | the layout and density pictures in `doc/` |
| `make signoff` | both levels to GDS, both packages, the whole sign-off at the release bars on each level and the project's own checks on each database; passes only on `SIGNOFF PASS` at both |

`build/` holds every generated file and is never committed.
