# Danube-ACQ

Danube-ACQ is the beamspace preamble-acquisition block of a UWB HRP anchor chip. It takes four antenna
streams of 4-bit I/Q at two samples per chip, trims each antenna's gain and phase, folds eight preamble
symbols, forms eight fixed beams with a zero-padded spatial DFT, correlates every beam at every delay of
the 508-chip symbol, sums power over up to 32 groups, and reports up to eight beam-delay candidates per
run. It is one flat level, `danube_acq`, on ASAP7 at 998.4 MHz, with ten SRAM macros.

![Routed layout: fold macros in two columns at the west, power macros at the east, pins on all four edges](doc/layout.png)
![Standard-cell density of the routed layout, macros in grey: the array at the west of its stripes, an empty strip before the west power macro](doc/density.png)

**Release 1.7 is commit 4c35650.** It mends three faults of release 1.6's function: the trim's Q part
overflowed for a sample of -8 - 8j at a gain of -2 - 2j, a CTRL write performed at the edge at which the block
takes SINGLE was undone, and a read in flight at a clk_smp reset could change its data under the register
port's capture. Each has a test in the testbench that failed on the 1.6 RTL, and the block is laid out afresh
in the frozen outline with the full spare grid. `make signoff`, run from a clean checkout of commit 4c35650
with an empty build folder and no HOME, built the block to GDS and the hand-off package and ran the sign-off
command at the release bars: `SIGNOFF PASS danube_acq: 31 passed; not applicable: antenna, levels, faults`
(3,844 s), with every script of the project's own passing (`sign-off failures: none`, 4,232 s for the whole
`make signoff`; `runs.csv` row `release_1_7`). Its final DEF is the working build's byte for byte. Power on the
workload is 62.50 mW against the goal of 63.0 mW (1.6: 62.62 mW). The abstract is byte for byte 1.4's. CI on a
clean checkout of that commit with an empty HOME passed all 23 steps in 1,009 s, run beside the release run.
Later commits change this README and the run records, which cite this run; none changes a source of the layout,
the bench or the sign-off.

Release 1.6 is commit d5d1fa2: release 1.5's function in the RTL and the array's accumulators and drain
registers clock-gated, laid out afresh. Release 1.5 is commit cb4fe8a: SMP_GAP and ID revision 0x02 made in
metal alone on the release 1.4 database, signed off at two levels. Release 1.4 is commit 93fa33a: the spare
cells, laid out again in the frozen outline.

## Releases

The repository holds no tags, so releases are named by commit. `make release RELEASE=N RELEASE_TARGET=T`
checks release N's commit out into `build/releases/N` as a worktree and runs its own `make T` there.

| release | commit | what it is | rebuilt by |
|---|---|---|---|
| 1.0 | 09c20be | the first release, signed off at the release bars | `make release RELEASE=1.0 RELEASE_TARGET=gds` |
| 1.1 | d2e5607 | CFAR_FLOOR added as an ECO on the 1.0 routed database, signed off at two levels | `make release RELEASE=1.1 RELEASE_TARGET=eco-floor` |
| 1.2 | 4ce448e | 1.1's function in the RTL, laid out afresh in the frozen outline | `make release RELEASE=1.2 RELEASE_TARGET=signoff` |
| 1.3 | 95106be | the memory clocks gated by access, laid out again in the frozen outline | `make release RELEASE=1.3 RELEASE_TARGET=signoff` |
| 1.4 | 93fa33a | spare cells for metal-only changes, laid out again in the frozen outline | `make signoff` at that commit |
| 1.5 | cb4fe8a | SMP_GAP and ID revision 0x02 in metal alone on the 1.4 database, signed off at two levels | `make release RELEASE=1.5` (the change's layout, `make metal` at that commit); `make release-1.5-compare` |
| 1.6 | d5d1fa2 | 1.5's function in the RTL, the array's accumulators and drain registers gated, laid out afresh in the frozen outline | `make release RELEASE=1.6 RELEASE_TARGET=signoff` |
| 1.7 | 4c35650 | three faults of 1.6's function mended, laid out afresh in the frozen outline | `make signoff` at that commit |

`make release RELEASE=1.3` was tried as far as synthesis: its netlist, md5 612bd3f4e38e4ca78e1df27dae54ee88
(53,126 cells in the synthesis log, 53,116 as the sign-off counts them), is the netlist of release 1.4, whose
synthesis inputs are byte for byte 1.3's. The 1.3 release run's netlist checksum was not recorded and its build
folder is gone, so the comparison with that run rests on its recorded cell count, 53,116 synthesized cells,
which this netlist equals. `make release RELEASE=1.2` was tried as far as synthesis: its netlist is the one of
the 1.2 release run, md5 204347c28daff976dedb20fcd84394e1. `make release RELEASE=1.1` was tried as far as placement, which gives the
start of the sign-off's frozen table (its netlist is the 1.0 netlist, md5 4bb3105a50a267661190a3f7c015bc24).
The whole `signoff` target of the earlier releases was not run through it. `make release-1.5-compare` rebuilt
release 1.5's metal stage from its commit on the working build, and its final DEF equalled the 1.5 release
run's byte for byte (md5 260e98bb3aa0aaab8c90dae86a5cf3ff; it fails with another checksum given). `make release
RELEASE=1.6` was not run; release 1.6's figures come from its release run (run record "Release 1.6").

## Release notes

Release 1.7 mends three faults of release 1.6's function (run record "Release 1.7"). Nothing else at the ports
changes, and ID still reads revision 0x02.

- Trim. `acq_input` summed the cross products in 12 bits, so Q = 2,048 for x = -8 - 8j at gain -2 - 2j
  (TRIM 0x8080) wrapped and saturated to -8 instead of +7. The sums and the rounding's argument are 13 bits.
- SINGLE. The register file cleared RUN at the fourth edge after a SINGLE run's last sample on a decision
  the sequencer took at the third from SINGLE's old value, so a CTRL write performed at the third edge was
  undone. The clear now gives way to a CTRL write performed at the edge before it too. The interface
  specification states when the block takes SINGLE ("Run control").
- Register port. After a clk_smp reset, a request that had been acknowledged was executed again and its read
  data reloaded while the clk_reg side could be taking them. A request now counts as answered until its
  level falls, through a clk_smp reset too, and after the reset is acknowledged again with the data it had. The
  sign-off's reason for the held-data crossing and the plan's section "Clocks, resets and test" say so.
- Tests. `trim_extreme` (a new model case), `single_stop_write` and `reset_read` are appended to three of the
  twelve runs, each after the tests already there, since the sign-off takes no more runs. Each failed on the
  1.6 RTL, and `make fault-mutants` (in CI) plants each fault again and requires its run to fail.
- Layout. Laid out afresh with the same scripts but one change: scan_en's tree is sized again after each
  repair, since the first layout left a BUFx2 of the repair driving 26 scan-enable pins 36 ps over the slew
  limit, which the layout tool's timer cannot see under case analysis. The floorplan check follows a scan
  chain through clock inverters too. Power 62.50 mW, setup +88.8 ps, hold +14.3 ps. The abstract is byte for
  byte 1.4's; the timing models, clock arrivals and reset constraints moved (integration notes, section
  "Release 1.7").
- The interface specification also closes five outcomes that a reader could not find: when a CFAR ends
  after a run's last sample, acknowledges around a clk_reg reset, a RUN = 1 write as a run could start,
  stopped clocks, and an abort as a CFAR ends.

Release 1.6 takes release 1.5's function into the sources and gates the array's idle registers (plan,
section "Release 1.6"; run record "Release 1.6").

- Sources. The locked bench and run list are 1.5's patched bench and runs (`tb/danube_acq_tb.sv`,
  `design.json`); release 1.5's patches to the RTL, model and interface specification are applied and `eco/`
  is gone. The level `danube_acq_metal` is retired with its configuration, limits copy, stages, bench, CI
  steps and sign-off inputs. The spare report, the layer comparison (`make gds-layers`) and the scan and
  floorplan checks' acceptance of a chained spare stay for a metal-only change on 1.6. The SMP_GAP planted
  faults run as `make gap-mutant`.
- Gating. In `acq_beam`, each lane quad has an accumulator gate, open at `pass_start` and on a nonzero chip,
  and a drain gate, open for the load at `pass_end` and the LANES shifts after it, both beside the tile gate
  on the ungated clock, with the tile's enable in both and `scan_en` as test enable. `acq_seq` hands its
  `draining` term to the tiles, which copy it like the chip terms. The drain registers hold stale values
  between drains, which the next load overwrites before the power unit reads them, so the ports are bit for
  bit 1.5's. Assertions in `acq_beam` check on every bench run that each leg opens its gate while the tile
  runs and that no new gate opens while the tile is shut.
- Checks. `make sim-zero-chip` runs ten tests on the model's cases rotated so that chip 0 is zero, the only
  runs in which the accumulator gate opens at `pass_start` alone (review row K1); its self-test fails a copy
  without that leg. `make gate-activity` holds each new gate's rate in the sign-off's workload activity to its
  share of its tile gate's (87/129 and 11/129, within 5%), and `make sim-gate-mask` counts every gate's edges
  in the RTL's `mask` and `workload` runs (review row K2); both fail planted open enables.
- Layout. The same scripts in the frozen outline with the 46 spare clusters. Power 62.62 mW (1.5: 65.55 mW):
  the array's registers take 2.71 mW less and the tree's buffers 0.78 mW less, while the gates' logic and
  more hold buffers add about 0.49 mW. Own clock report 44.3 / 312.1 ps. The abstract is byte for byte 1.4's;
  the timing models moved and are renewed in `views/`.
- Hand-off. At its commit, `make handoff` builds `build/handoff/1.6/`, with the files of the 1.4 package
  (integration notes, section "Release 1.6").

Release 1.5 kept release 1.4's flow, RTL, netlist, layout, testbench, cases, design description and pending
list unchanged; at its commit the change's RTL, specification, model and bench are patches in `eco/` that
`make metal-src` applies to a copy in `build/metal/src` (plan, section "Release 1.5"; run record "Release 1.5").

- Function. STATUS[5] SMP_GAP (W1C, reset 0) is set one clk_smp cycle after an edge that samples `smp_valid`
  at 0 while RUN is 1, RUN and not BUSY, so gaps after a single run's last sample (from the fourth edge on,
  when RUN has fallen) leave it 0. A set wins over a clear at the same edge; the clk_smp reset clears it and the
  clk_reg reset does not. ID reads 0xDA0A02xx. The rules are in the interface specification as the patch
  amends it.
- Budget. 1.4's slack into the joined registers was read first (`make metal-budget`): +252.2, +280.0 and
  +277.5 ps at SS into `held_rdata[5]`, `[8]` and `[9]`. Bit 5 joins through the surface-load leg of its load
  gate, off the read multiplexer's path (+252.3 ps after the change); bits 8 and 9 take two x1 gates at their
  load gates' outputs (+215.5 and +224.5 ps), since cutting bit 8's address-0 leg would have routed nets with
  M6/M7 wiring anew.
- Layout. `make metal` (`flow/stage_metal.tcl`, `flow/metal_change.tcl`) takes 21 spares in three clusters, puts
  the flag's spare flop on scan chain 2 (970 to 971 flops) with an inverter pair for hold, and routes only the
  40 changed nets on M2 to M5 while every other net is held as fixed shapes, so no unchanged wire moves. The
  stage fails unless every component, every unchanged net and all M6/M7 wiring equal the 1.4 DEF's. It runs
  in about 70 s and repeats byte for byte. `runs/metal_change.png` shows the spares taken and the new wires
  (`make runs/metal_change.png`).
- Masks to remake: V1, M2, V2, M3, V3, M4, V4 and M5 (`make gds-layers`, which fails if any layer below M1
  differs; its self-test moves one spare by a site).
- Checks. The level `danube_acq_metal` keeps base layers, clock tree, ports, pins, pin order, outline and
  V5 to V7, M6 and M7 against the 1.4 routed DEF. Its own scripts are the 1.4 level's run on the changed
  database, and the equivalence proof with the patched RTL, the reset simulation of the changed netlist, the
  abstract compared byte for byte with 1.4's and the patched bench's runs. The scan and floorplan checks accept
  a spare flop on a chain only where the change's chain report lists it; the spare report lists the spares
  taken and the reach over the free ones.
- Sign-off time. A sign-off run is bound by its work over its pool of jobs, most of it gate-level simulation
  of the final netlist and DRC. The 1.3 layout needs as much of both as 1.4's under the same command, so the
  rise from 3,293 s to 5,135 s did not come from the design; the same 1.4 layout's run took 3,022 s in the 1.5
  release run, its final-netlist simulations 4,003 s of wall time against 6,093 s, so the time follows the
  machine that runs the command (run record "Sign-off from a clean checkout"). The two levels now run side by
  side, 4 jobs each: 4,125 s for the whole `make signoff`.
- Hand-off. At its commit, `make handoff` (or `make metal-handoff` alone) builds `build/handoff/1.5/`: the 1.4 package's files from the changed layout,
  with the change's chain report and the layer comparison. The abstract is byte for byte 1.4's and the models
  moved by 0.90 ps at most (integration notes, section "Release 1.5").


Release 1.4 has the function, RTL, synthesized netlist, ports, pins, abstract and macro places of release 1.3,
and its testbench, cases, design description and pending list are locked as 1.3 left them.

- Spare cells. `flow/spares.tcl` places 46 clusters FIXED after the floorplan and before global placement, on
  a grid 25.002 by 25.110 um apart centred on the core, each of two SDFHx1 flops, three NAND2, three NOR2,
  three inverters, two AOI22, two OAI22, two XOR2, a BUFx4, a TIELO and a TIEHI, on LVT (plan, section
  "Release 1.4"). Their inputs are tied low from the cluster's TIELO, their outputs are open, and the flops'
  clocks are sinks of the ungated clk_smp tree. Clusters keep off halos, taps, end cells, the rows beside the
  M6 strap pairs where the tree stage moves trunk cells, and a 10 um band inside each edge's pin span; a point
  whose place is taken moves to the nearest free place, and the eight points inside macros have none.
- The scan stitching leaves the spare flops out of the 18 chains, whose lengths stay 1.3's, and removes only
  the tie cells that drove the scan outputs. Repair, hold fixing and the ECO stage leave the spares as they are.
- `make spare-report` (in the sign-off's own scripts, and on the placed layout in CI) holds the clusters to
  their table, grid, ties, clocks and the port bands, and the largest distance from a placed cell to a cluster
  to 35 um (32.8 um here); it fails with one cluster left out. The scan checks count the spare flops apart.
- The plan's section "Metal-only changes" says how a later change uses them: inputs taken off their tie net,
  outputs joined, no cell inserted, M2 to M7, judged by a level of its own with a [frozen] table that keeps
  the base layers, ports, pins, pin order and outline.
- Power on the workload is 65.6 mW (65.1 mW in 1.3), 0.12 mW of it the spares. The own clock report reads
  49.0 ps of skew and 306.9 ps of insertion, inside 1.3's 50.1 and 319.1 ps.
- The 1.4 abstract is byte for byte the 1.3 abstract. The timing models, the clock arrivals at the port
  registers and the reset pins' chip constraints change (integration notes, section "Release 1.4"), and the
  package holds the spare report.

Release 1.3 has the function, ports, registers, pins and abstract of release 1.2, and its testbench, cases
and bench runs are locked as 1.2 left them.

- Each memory wrapper clocks its macro through its own `acq_clock_gate`, enabled by the term that drives the
  macro's `ce_in`, with `scan_en` as test enable and the domain's reset opening it like every other gate. The
  RTL freeze was lifted for this change alone, with the power figure as its reason, and holds again. The
  netlist is proved equal to the RTL in one job.
- The tree script hangs each gate, in the macro pin's place, on the tree net that brings the pin nearest the
  registers' mean arrival, with the gate and the BUFx12f behind it counted. Every tree net is now a candidate,
  a net feeds two memory gates at most, and a candidate is charged for what it delays its own loads. A trunk
  cell whose pin lies under the middle of an M6 strap pair is moved two rows, since no routing reaches it
  within the rules report's 0.5 um (run record "Release 1.3").
- Power on the workload is 65.1 mW (82.3 mW in 1.2): the macros' clock-pin energy fell from 26.9 to 10.1 mW.
  `make power-table` gives the power by unit and kind and holds it to the sign-off's figures.
- The floorplan check holds each macro's place and orientation, the rows and the tracks to the plan's
  values, and fails with one macro moved by one site.
- A stand-in bench outside the locked one (`make regport-cut`) sweeps a clk_reg reset over a CFAR_FLOOR write
  and sees both outcomes of "whole or not at all", which the locked `reset_reg` run sees only whole.
- The 1.3 abstract is byte for byte the 1.2 abstract. The timing models, clock arrivals at the port registers
  and the reset pins' chip constraints change (integration notes, section "Release 1.3").

Release 1.2 took the CFAR_FLOOR register of release 1.1 into the RTL, restructured the testbench so that it
builds in about a minute, retired the floor ECO stage, and laid the block out afresh with release 1.1's pins
(run record "Release 1.2 layout").

Release 1.1 added CFAR_FLOOR at word address 0x007 (RW, [15:0] floor F, reset 1): a cell is a candidate only
when its power reaches F, as well as every rule of 1.0, so F = 0 and F = 1 give release 1.0's reports. A
write while BUSY is refused with WRITE_ERR, and a clk_smp reset returns F to 1. Release 1.0 has no register
at 0x007, reads 0 there and ignores writes without an error. Release 1.1 made the change as an ECO on the 1.0
routed database (run record "Release 1.1 ECO").

`make handoff` builds the package that chip integration receives, release 1.7's `build/handoff/1.7/`: the
GDS, the final netlist, its SPEF, the abstract LEF, timing models at SS and FF, the SDC of each mode, the clock
arrivals at the port registers at SS and FF, the rules report and the spare report, with a `MANIFEST` of each
file's SHA-256 and size. Earlier releases' packages come from their commits (`make release RELEASE=1.6
RELEASE_TARGET=handoff`, not run this time). The
abstract and the models are also committed under `views/`, and the sign-off holds them equal to the built
ones.

What the integrator must know first (integration notes):

- Each reset pin needs a constraint at the chip that no Liberty arc can carry: `set_max_delay
  -ignore_clock_latency` of 786.2 ps (`rst_smp_n`) and 960.8 ps (`rst_reg_n`) at SS to the pin, and
  `set_false_path -hold`. Each reset must stay low for at least four cycles of its running clock.
- The models' delays are nominal: derate them by 0.95 and 1.05 as any cell's, and leave their checks
  without a derate.
- Every third M7 track, pitch 0.192 um from x = 0.032 um at the west edge, is free for the chip's routing
  over the block; M8 and M9 are free between the block's supply straps, which are its supply pins.
- The port budgets count from the clocks' arrival at the port registers: clk_smp 268.4 ps at SS and
  172.3 ps at FF, clk_reg 84.2 and 49.1 ps, nominal means (section "Clocks").
- The block uses 1.55% of its 2.5% static IR budget with its top straps fed ideally.
- Timing into and out of the memories rests on their typical-only views and is an estimate.
- The 18 scan chains invert at every flop.
- The block holds 46 clusters of spare cells for a later metal-only change; the package's spare report gives
  their places.

## Targets and results

"Release run" is `make signoff` at the release bars from a clean checkout: commit d5d1fa2 for 1.6 (run record
"Release 1.6") and commit 4c35650 for 1.7 (run record "Release 1.7"). The `make` targets named in the last
column ran in the 1.7 release run, or on its working build, whose final DEF it repeated byte for byte (md5
528facb1bc19fe2eb5122286cf0ea615).

| target (specification) | limit | 1.6 | 1.7 | run |
|---|---|---|---|---|
| power on the sustained workload (release goal) | 63.0 mW | 62.6 mW (62.620), of which 41.6 mW in the macros and 0.12 mW in the spares | 62.5 mW (62.500), the same macros and spares | release run; `make power-table` |
| clk_smp period, setup at SS 0.63 V 100 C with 5% OCV, 30 ps uncertainty | slack >= 0 | +97.9 ps (func, in the CFAR), +731.2 ps (shift) | +88.8 ps (func, in the transform), +777.9 ps (shift) | release run |
| hold at SS and FF, 8 ps uncertainty | slack >= 0 | +14.6 ps (func), +14.4 ps (shift), FF | +14.3 ps (func and shift), FF | release run |
| gate enables, setup at SS / hold at FF | slack >= 0 | tile +423.7 / +106.2; accumulator +391.3 / +93.2; drain +392.8 / +101.2; fold +228.2 / +161.7; power +515.9 / +146.0 | tile +438.3 / +113.4; accumulator +402.4 / +103.0; drain +331.5 / +99.1; fold +234.5 / +140.1; power +384.2 / +139.1 | `make worst-paths` |
| new gates' activity against their tile gates' on the workload | share within 5% | accumulator 0.67305 (87/129: 0.67442), drain 0.08607 (11/129: 0.08527); no quad gate edge in a shut tile (RTL `mask` run) | the same | `make gate-activity`, `make sim-gate-mask` |
| port budgets (smp 420 ps in, rpt 500 ps out, reg 3.6 ns); port registers near the mean arrival (50.1 ps func, 500 ps shift) | met | met; within 10.5 ps (func) and 21.5 ps (shift) at SS | met; within 10.3 ps (func) and 20.7 ps (shift) at SS | release run |
| clk_smp skew | 80 ps | 40.0 ps (sign-off), 44.3 ps (own clock report, SS) | 39.4 ps (sign-off), 44.6 ps (own clock report, SS) | release run; `make clock-report` |
| clk_smp insertion delay | 350 ps | 312.1 ps latest (own clock report); 262.2 ps mean (sign-off) | 311.0 ps latest (own clock report); 262.8 ps mean (sign-off) | `make clock-report`; release run |
| spare clusters: cells by master, grid points, ties, clocks on ungated clk_smp, port bands; reach | table; 35 um | 46 clusters of 20 cells, none taken; 32.8 um | the same; 32.8 um | `make spare-report` |
| SLVT share of cells | 35% | 10.09% (6,632 of 65,742) | 9.29% (6,180 of 66,554) | `make slvt-share` |
| static IR drop per rail | 2.5% | 1.55% (VDD), 0.86% (VSS) | 1.55% (VDD), 1.27% (VSS) | release run |
| rules report: shapes on reserved M7 tracks; trunk length off M6/M7; missing padding | 0 | 0; 0 um; 0 | 0; 0 um; 0 | `make rules-report` |
| abstract LEF: reserved M7 tracks open, pins as in the DEF | met | byte for byte the 1.4 abstract; 222 pins | byte for byte the 1.4 abstract; 222 pins | `make check-abstract`; release run (rebuilt) |
| frozen ports, pins, pin order and outline against release 1.1's placed layout | unchanged | 0 changes on each | 0 changes on each | release run (frozen) |
| timing models against the routed block, SS and FF | met | every figure within 1 ps (looser) or 2 ps (stricter), no miss | the same, 882 figures a corner as Liberty and 872 in a top, no miss | `make check-models` |
| scan: 18 chains, lengths, spare flops on no chain | met | 17 clk_smp chains of 972 or 973 flops and 131 on clk_reg; 92 spare flops on no chain | the same | `make check-floorplan`, `make scan-shift` |
| surface period (`FIGURE surface_cycles`) | 8,128 cycles | 8,128 | 8,128 | release run |
| die area, fixed at RTL freeze; starting utilization, aspect | 34,711 um2; 48%, about 1.5:1 | 34,710.9 um2; 1.500 | 34,710.9 um2; 48.7%, 1.500 | release run; `make check-floorplan` |
| cells (planned about 50,000) | 150,000 synthesized | 54,154 synthesized, 65,742 placed | 54,103 synthesized, 66,554 placed | release run |
| DRC, LVS, router violations | 0, pass, 0 | 0, pass, 0 | 0, pass, 0 | release run |
| coverage, mutants | 90%; 26 of 30 and 14 of 20 | 100% lines and branches; 28 of 30 and 20 of 20 | 100% of 1,004 lines and 356 branches; 28 of 30 and 20 of 20 (the same survivors: `u_dft0.product_valid`, one accumulator gate's latch input stuck at 1, which `make sim-gate-mask-selftest` catches) | release run |
| planted faults of the project's own: floor compare, register-port cut, SMP_GAP, the gates' enables, the three faults that 1.7 mends | fail a run | all but the last three fail their runs | all fail their runs | CI (`make fault-mutants` for the last three) |
| equivalence of the netlist with the RTL | proved | placed netlist in one job (19 s); the sign-off's equiv and rtl checks | placed netlist in one job (20 s); the sign-off's equiv and rtl checks | `make equiv`; release run |
| CI on a clean checkout | 20 min | 818 s (22 steps, commit d5d1fa2) | 1,009 s (23 steps, commit 4c35650, beside the release run) | CI trials |

Power by kind, from the sign-off's own figures (`make power-table` reads the same run's instances and equals
each figure to 0.0001 mW):

| kind | 1.6 (mW) | 1.7 (mW) |
|---|---|---|
| clock (gates and tree buffers) | 3.82 | 3.71 |
| sequential | 10.41 | 10.42 |
| combinational | 6.80 | 6.78 |
| macros: Liberty (nearly all clock-pin energy) | 11.59 | 11.60 |
| macros: the specification's IR figure, 2.5 and 5 mW a macro | 30.00 | 30.00 |
| total | 62.62 | 62.50 |

The run is repeatable, since every stage pins its thread count: the working build's flow, run twice, gave the
same final DEF byte for byte. Timing through the SRAM macros rests on their typical-only Liberty views with a
10% derate, so those figures, and the power of the macros, are estimates. The memories have no layout in the
kit and are black boxes in the GDS. The block is one flat level, so flat timing across a hierarchy does not
apply. What bounds each margin is in the run records "Release 1.4", "Release 1.6" and "Release 1.7".

## Open items and known weaknesses

Release 1.7:

- `reset_read` holds a read that returns the reset value to an acknowledge from the third clk_reg edge after
  `rst_smp_n` rises, and the mended RTL answers exactly at that edge in 35 of its 62 such reads, so the test
  has no margin in edge count. A port that reloaded the read data later than that would pass it: the bench
  may not look inside the block, and the crossing's steadiness is argued from the RTL, not measured.
- `single_stop_write` takes a run's first report as the moment every unit is idle, within 64 cycles, which
  the specification does not state; a wrong guess fails the test rather than passing it.
- The trim case keeps CFAR_FLOOR at its reset value, since the model's tests fix the set of floor files.
- Other sums and registered decisions of the same kind were looked for by reading `acq_input` and `acq_regs`
  only; no sweep was run for them.
- The sign-off takes twelve bench runs, so the new tests are appended to three runs rather than given runs
  of their own.
- No test patterns are generated for the changed logic.

Carried from release 1.6:

- The new gates' masked-tile rule is judged in RTL simulation only (`make sim-gate-mask`): the sign-off's
  workload masks no tile, and its gate-level activity opens every gate in reset.
- The zero-chip runs take the first zero chip's rotation and ten tests; a case whose chip 126 is zero and the
  floor, `reset_reg`, `drop` and SMP_GAP tests on the rotated code are not run.
- A copy whose accumulator enable lacks the tile's enable passes the share check and the `mask` run; only the
  assertion that each new enable implies the tile's, in the locked `busy` and `drop` runs, stops it.
- Synthesis maps about 180 of the accumulators' full adders as XOR and MAJ cells, part of 936 more cells in
  `u_beam`; the reason was not traced. Repair adds 2,687 more hold and repair buffers than in 1.5 (0.21 mW),
  since the window-to-accumulator paths now cross between gate branches.
- The plan's accumulator share of about 88/129 is one cycle high for the workload, whose chip 0 is nonzero;
  the check takes 87/129 from the code.
- The polarity inverters stay: at most about 3,200 of 12,071 could go by complement storage (review rows J1
  to J3), and none lies on the two near-critical groups.
- The SMP_GAP bench's self-test against the 1.4 RTL was retired with the metal level; its planted faults run
  as `make gap-mutant`.
- No test patterns are generated for the new gates and their enables.
- The 1.6 release run's memory use was not logged. In the 1.7 release run the machine's used memory peaked
  at 21.6 GB while CI ran beside it and at 15.2 GB after CI had ended (`free`, sampled every 20 s).

Release 1.5 (at its commit; the metal level is retired):

- Review row G3 asked for bit 8's address-0 leg to be cut rather than a gate added in series. The leg's net
  and bit 9's term net carry M6/M7 wiring, so both ID joins are two x1 gates at the load gates' outputs
  instead (plan, section "Release 1.5"); they spend 65 and 53 ps of 280 and 277 ps of budget.
- The project's own equivalence proof pairs the flag's spare flop with the RTL's register only under the
  register's name, which a copy of the netlist gives it (`make metal-equiv`); under its spare name the proof
  gave no answer in 876 s. The sign-off's equiv and rtl checks pair it unaided.
- The spare report's 35 um bar holds the reach over clusters with a free gate or flop (32.751 um). The reach of
  each kind is a figure only: BUFx4 48.654 um and NAND2, INVx1 and OAI22 36.180 um after this change.
- The hop into the flop after the flag's on chain 2 has 15.9 ps of hold at FF, with a spare inverter pair;
  the block's worst hold is 15.1 ps.
- No test patterns are generated for the new logic; the scan shift simulation shows that chain 2 shifts with
  971 flops, now inverting end to end.
- Nothing compares the 1.4 layout as make rebuilds it with the 1.4 hand-off package's GDS; the layer
  comparison and the [frozen] table take the rebuild. In the release run the rebuilt 1.4 abstract and SS and
  FF models equalled the committed views byte for byte, but its DEF was compared with no earlier build.
- The patched bench sees a gap while BUSY is 1 after an abort only at the abort's own edge, since BUSY has
  fallen by the first read after it. Gate-level simulation of the metal level runs in its sign-off only.
- The own clock figures are 1.4's (49.0 / 306.9 ps), since no clock net changed; the carried note on their
  sensitivity to placement stands.
- The metal level's record figures come from a run at -j 8 on the working build; the release run at -j 4
  passed the record check against them. With 7 jobs each the two levels' commands ran out of the machine's
  47 GB once (run record "Sign-off from a clean checkout"); at 4 each the machine's used memory peaked at
  32 GB in the release run.
- The layer comparison's report holds its run time, so its checksum in the package changes from run to run.

Release 1.4:

- The change of release 1.5 is the first metal-only change on this database (above).
- The own clock report's figures move with small changes of placement: the first spare layout, which differed
  in one cluster's place, read 35.4 / 304.9 ps against this layout's 49.0 / 306.9 ps. The early end is one
  leaf of `u_power.magnitude` registers (257.9 ps) and the late end `u_fold.write_data` (306.9 ps); nothing
  was done about either, since both margins are inside 1.3's.
- The memories' clock rules (a gate's load charged to its net, two gates a net, 40 um) were kept; on this
  placement the two-gate bound decided three choices and the 40 um weight one (`u_fold_ram5`, 6.8 ps). The
  rules are still set from two placements only.
- The SLVT share rose from 6.75% to 9.76% with the new placement's repair (10.44% in 1.2), against 35%.
- `spare_c8_r5` stands 0.044 um outside the east port band; the band's 10 um depth is the plan's choice, not a
  measured need, and the port registers it keeps room for were placed after it.
- The layout tool's repair warns on each of the 46 spare tie nets, which hold 43 pins on one TIELO. The
  sign-off's electrical check passes them, since a tie net carries no transition; a second TIELO a cluster,
  which the plan allows, was not needed.
- CI took 635 s on its own. A trial before its bench checks were split into two lanes took 1,082 s, the
  single bench lane being the whole of it, so the bench checks are the part of CI to watch.
- The release run's sign-off command took 5,135 s against 3,293 s in 1.3. Traced in release 1.5: the run is
  bound by its work over 4 jobs, most of it gate-level simulation of the final netlist and DRC, and the 1.3
  layout needs as much of both under the command installed now (run record "Sign-off from a clean checkout").
- The 1.3 release run's netlist checksum was not recorded; `make release RELEASE=1.3` is compared with it by
  its recorded cell count.

Carried from release 1.3:

- The path out of a fold memory rests on the typical-only view (+207.5 ps setup in 1.4, +156.1 ps in 1.3).
- The locked `reset_reg` run still sees only the whole side of "whole or not at all" for CFAR_FLOOR. The
  stand-in bench shows both sides. A port that cleared its held write data on a clk_reg reset cannot be told
  apart at these clocks: the clk_smp side takes the data within about three of its cycles, before a clk_reg
  reset can act, so that change survives the stand-in too.
- The timing models changed at every port again (integration notes, section "Release 1.4"), so the chip must
  be timed again with the 1.4 views; clk_smp arrives about 8 ps earlier and clk_reg about 15 ps earlier.
- A trunk cell whose pin lies under the middle of an M6 strap pair is moved two rows by the tree stage (28
  cells here). A repair or legalization after the tree could move one back; only the rules report would
  show it.

Carried from releases 1.0 to 1.2:

- The timing models cannot hold the reset pins' 1,000 ps bound, which counts from no clock, so the chip
  must add it (release notes). Late clock-to-output delays of long output wires read up to 1 ps above the
  block's, for a reason not traced. Both models rest on one extraction with the kit's typical RC rules, and
  only the layout tool has read them.
- The clock arrivals in the hand-off package come from the layout tool's extraction and read up to 1.3 ps
  from the sign-off's mean at the port registers (clk_reg at SS).
- Two mutants survive the sign-off's draw: `u_dft0.product_valid` inverted, which only delays a word that feeds
  delay 508, discarded at LANES = 10, so no test at the ports can show it; and, from 1.6, one accumulator
  gate's latch input stuck at 1, which no port shows and `make sim-gate-mask-selftest` catches.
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
| `flow/` | the layout scripts, in OpenROAD commands, the spare-cell stage, the frozen pins, the ECO stage and the generator of the product rules (release 1.5's metal-only stage lives at its commit) |
| `checks/` | the project's own checks: floorplan and scan targets, rules report, clock and cell-mix figures, the power table, the spare report, the layer comparison, the lane quad gates' activity, the hand-off abstract and timing models |
| `signoff/` | the sign-off configuration and the locked limits |
| `views/` | the committed hand-off abstract and timing models (generated by `make handoff`, copied by `make views`) |
| `runs/` | the table of runs (its columns in `runs/README.rst`) and a record of each run that decided something |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools, with their versions |

## Building

The tools the project needs are listed in `tools/README.rst`, with the open tools that do the rest. The
installed `signoff` command is the project's sign-off; only its `SIGNOFF PASS` is a sign-off.

| command | what it does |
|---|---|
| `bash .ci/run` | the CI: the lock and function checks of the sign-off, model checks, the flow through global placement, the spare report on it, equivalence, the early sign-off, the floorplan check and its self-tests, the RTL runs at an odd lane count and from all-ones and all-zeros starts, the zero-chip runs, the lane quad gates' edge counts, and the bench's own checks with their planted faults, those of the three faults that 1.7 mends among them |
| `make place` | synthesis, floorplan, grid, scan and placement, with their checks |
| `make eco` | the scripted repair stage on the routed database; on the 1.4 database it found nothing to repair (flow timing +84.1 ps setup, +15.9 ps hold), so the sign-off reads the final database |
| `make floor-mutant`, `make floor-beam-mutant`, `make bench-model` | the floor compare made > in every beam and in each beam alone must fail a bench run; the model, the cases and their second generation agree |
| `make handoff` | the hand-off package in `build/handoff/1.7/` with its manifest and the abstract's check |
| `make check-models` | the hand-off timing models against the routed block's own timing at SS and FF |
| `make worst-paths` | the worst path of each group, the enables of the memory, tile, accumulator and drain gates among them, timed with a sign-off run's extraction and constraints |
| `make power-table` | the sign-off run's power by unit and kind, held to its own figures (`POWER_BASELINE=DIR` prints another run beside it) |
| `make spare-report`, `make spare-report-placed`, `make spare-report-selftest` | the spare clusters of the routed or placed layout against their table, grid, ties, clocks, port bands and 35 um reach; the self-test leaves one cluster out |
| `make clock-report` | the clk_smp skew and insertion delay at SS on extracted wires, with each memory pin's arrival and edge |
| `make regport-cut`, `make regport-cut-mutant` | the stand-in bench of CFAR_FLOOR writes cut off by a clk_reg reset, and its mutant that must fail it |
| `make picture` | the layout and density pictures in `doc/` |
| `make release RELEASE=N` | release N rebuilt from its commit in `build/releases/N` (`RELEASE_TARGET`, default `synth`, for 1.5 `metal`) |
| `make release-1.5-compare` | release 1.5's metal stage rebuilt from its commit and its final DEF held to the 1.5 release run's checksum |
| `make sim-zero-chip`, `make sim-zero-chip-selftest` | ten bench tests on the model's cases rotated so that chip 0 is zero; the self-test fails an accumulator enable without its `pass_start` leg |
| `make gate-activity`, `make sim-gate-mask` (and their `-selftest`) | each lane quad gate's activity against its tile gate's, on a sign-off run's workload and in the RTL's `mask` and `workload` runs |
| `make gap-mutant` | two planted faults of the SMP_GAP register must fail their bench runs |
| `make fault-mutants` | the three faults that release 1.7 mends, each planted again as one changed line, must fail the runs that hold their tests |
| `make frozen-pins` | the pins of release 1.1's placed layout written to `flow/frozen_pins.tcl` |
| `make signoff` | the flow to GDS, the package, release 1.1's placed layout for the frozen table, the whole sign-off at the release bars and the project's own checks; passes only on `SIGNOFF PASS` |

`build/` holds every generated file and is never committed.
