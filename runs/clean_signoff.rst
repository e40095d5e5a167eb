Sign-off from a clean checkout
==============================

``make signoff`` was run from a fresh clone, each time with an empty build folder: at commit
2e0b8f1 (the fourth route's flow, with ``runs/signoff.csv`` from the recorded run); at commit 6716731,
which adds the hand-off views, the ``rebuilt`` entries for the committed abstract and models, the
abstract's check and the clock report's read-back of the extraction; at commit bf50a31, which adds
the ECO stage (not on the sign-off's path) and documents; at commit 09c20be, release 1.0, at the
release bars; at commit d2e5607, release 1.1, on both levels; at commit 4ce448e, release 1.2; at
commit 95106be, release 1.3; at commit 93fa33a, release 1.4; and at commits 5c97fa1 and cb4fe8a, release
1.5, on both levels.

Release 1.5 run (commit cb4fe8a)
--------------------------------

Commit cb4fe8a is release 1.5: the patches in ``eco/``, the metal stage, the metal level's configuration and
recorded figures, its own checks, and ``make signoff`` over both levels with their sign-off commands side by
side, 4 jobs each (run record "Release 1.5"). The clone lay beside the project's locked files and its build
folder was empty. The run rebuilt the 1.4 block to GDS and its hand-off package in about four minutes, made
the change (about 70 s), built the 1.5 package, ran the layer comparison (90 s) and both commands, and then
each level's own scripts. Excerpts of the run's log::

    gds layers: PASS no layer below M1 differs; 8 of 46 layers changed: 20/0 M2 drawing, 21/0 V1 drawing,
    25/0 V2 drawing, 30/0 M3 drawing, 35/0 V3 drawing, 40/0 M4 drawing, 45/0 V4 drawing, 50/0 M5 drawing
    sign-off command: signoff/danube_acq.toml: exit 0 in 3022 s, SIGNOFF PASS danube_acq: 31 passed;
    not applicable: antenna, levels, faults
    rules report: pass
    clk_smp_skew_ps 49.0 limit 80 pass
    clk_smp_insertion_ps 306.9 limit 350 pass
    slvt_percent 9.76 limit 35 pass
    SCAN PASS 18 chains
    RESET X PASS 322 clk_smp and 36 clk_reg samples, none unknown
    floorplan check: pass
    abstract check: PASS
    model check: PASS at SS and FF, as Liberty and in a top
    power_table: pass                                    (65.5523 mW, equal to the sign-off's)
    spare report: pass
    sign-off command: signoff/danube_acq_metal.toml: exit 0 in 3284 s, SIGNOFF PASS danube_acq_metal:
    30 passed; not applicable: antenna, rebuilt, levels, faults
    (the same scripts on the changed database, each passing; power table 65.553 mW)
    free_reach_um buf 48.654 (_4183_, nearest cluster spare_c3_r5)
    equivalence: exit 0 in 24 s
    RESET X PASS 322 clk_smp and 36 clk_reg samples, none unknown
    metal abstract: byte for byte views/danube_acq.lef
    metal bench: 12 runs in 13410 ms of simulation
    metal bench: every run passes on the patched RTL
    sign-off failures: none
    make signoff exit 0 in 4125 s

From the two commands' own logs::

    danube_acq:        PASS  frozen 4 of 4; PASS  record 16 of 16
    figures: bench_surface_cycles=8128 synth_cells=53116 ... power_mw=65.552 period_ns=1.0016
    setup_slack_ns=0.087964 hold_slack_ns=0.015122 timed_endpoints=68576
    danube_acq_metal:  PASS  frozen 11 of 11; PASS  record 16 of 16
    figures: bench_surface_cycles=8128 synth_cells=53429 ... power_mw=65.553 period_ns=1.0016
    setup_slack_ns=0.087964 hold_slack_ns=0.015122 timed_endpoints=68580

The metal level's final DEF is byte for byte the working build's (md5 260e98bb3aa0aaab8c90dae86a5cf3ff), and
the 1.4 package's abstract and its SS and FF models equal the committed views byte for byte. The working
build of the 1.4 layout was no longer there, so its DEF was not compared. The record checks held each level's
figures to its record run (``runs.csv`` rows ``record_1_4`` and ``record_1_5``). The machine's used memory,
read every 30 s, peaked at 32.0 GB of 47 GB, in the first minutes of the two commands.

Sign-off time. The sign-off command's per-check "seconds" in ``report.json`` are the times into the run at
which each check ended, and the checks share one pool of jobs, so a run lasts its work over its pool. In this
run the checks ended, in seconds into each run:

- ``danube_acq`` (3,022 s): mutants 3,009, drc 2,739, gatesim 2,728, ir 1,986, coverage 1,886, power 1,303,
  bench 1,196, routing 1,144, rtl 1,127, the timing group (sdc, clocks, exceptions, constrained) 876, macros
  875, equiv 611, corners, slack, electrical and parasitics 502 to 505, lvs 359, grid 312, crossings 298,
  placement 232, frozen 176, and design, structure, size and antenna within 85.
- ``danube_acq_metal`` (3,284 s): mutants 3,270, drc 3,029, gatesim 2,973, routing 2,022, macros 1,927, bench
  1,721, ir 1,476, rtl 1,421, the timing group 1,244, power 1,202, coverage and crossings 949, equiv 896,
  corners, slack, electrical and parasitics 868 to 871, lvs 382, placement 349, grid 294, frozen 227, and
  design, structure, size and antenna within 129.

The final-netlist simulations, the largest part of the work, took 4,003 s of wall time over 48 runs on the
first level and 4,253 s on the metal level (the simulator's own walltime lines), against 6,093 s in the 1.4
record run; DRC ran on the same 74 windows of each layout.

The 1.4 release run's command took 5,135 s against 3,293 s in 1.3, and the cause had not been traced. In the
1.4 record run the work was about 21,000 job-seconds at -j 4, most of it gate-level simulation of the final
netlist (48 runs, 6,093 s, at 1.0 to 1.5 us of simulated time a second against 6 to 28 for the synthesized
netlist) and DRC (74 windows, about 6,400 s); the mutants end last because their 106 short jobs each wait for
a slot. The 1.3 layout, rebuilt from commit 95106be, needs as much under the same command (version 1.6d): its
final-netlist simulation took 6,028 s and its DRC 74 windows and 5,485 s. So the rise did not come from the
design. In this run the same 1.4 layout and the same command version took 3,022 s with the metal level's
command running beside it, its simulations in two thirds of the time, so the time follows the machine that runs the
command and the load on it; the 1.3 run's machine and command version were not recorded. Nothing in the
project's configuration sets that work, and the bench's run lengths are in the locked testbench. The
project's part is the pool and the order: ``make signoff`` starts both levels' commands side by side, each
with a pool of 4 jobs, and ran both in 4,125 s.

Run at commit 5c97fa1
~~~~~~~~~~~~~~~~~~~~~

The first whole run of release 1.5, at commit 5c97fa1, gave the two commands 7 jobs each. It took 4,646 s
and ended with three failures::

    sign-off command: signoff/danube_acq.toml: exit 137 in 364 s, Killed
    sign-off command: signoff/danube_acq_metal.toml: exit 0 in 3254 s, SIGNOFF PASS danube_acq_metal:
    30 passed; not applicable: antenna, rebuilt, levels, faults
    sign-off failures:  signoff/danube_acq.toml danube_acq:power-table danube_acq_metal:power-table
    make signoff exit 2 in 4646 s

- The first level's command was killed by the kernel after 364 s. The two commands' early timing jobs (about
  2.9 GB each) and their own processes (about 7 GB each) took the machine's 47 GB. The level's power table
  then found no run. Commit cb4fe8a sets the pools back to 4 jobs.
- The metal level's power table counted the flag's spare flop as a spare (16,623 registers against the
  sign-off's 16,624). Commit cb4fe8a counts it with the registers.
- The metal level's figures and every other script of its own passed in that run as in the run above.

Before it, a first release run at commit 7720166 was stopped after 2,369 s: a trial of the metal level's
record check alone had shown that ``runs/signoff.csv`` held no figures of the level, so its record check could
not pass. The level's record run (``--record``, -j 8, 2,567 s, SIGNOFF PASS 29 passed) wrote them.

Release 1.4 run (commit 93fa33a)
--------------------------------

Commit 93fa33a holds release 1.4: the spare-cell stage, the stitching that leaves the spares out, the spare
report and its self-tests, the scan and power checks that count the spares apart, the views of the spare-cell
layout and ``make release RELEASE=1.3`` (run record "Release 1.4"). The clone lay beside the project's locked
files, so the lock check compared them, and its build folder was empty. The flow to GDS took about four
minutes (synthesis 13 s, floorplan with the spares 3 s, placement 57 s, tree 89 + 11 s, global route 27 s,
detailed route 40 s, GDS 15 s), then the hand-off package and release 1.1's placed layout for the frozen
table. The run took 5,770 s::

    sign-off command: exit 0 in 5135 s, SIGNOFF PASS danube_acq: 31 passed; not applicable: antenna,
    levels, faults
    PASS  frozen       4 of 4 items passed
    PASS  goals        3 of 3 items passed
    PASS  record       16 of 16 items passed
    figures: bench_surface_cycles=8128 synth_cells=53116 die_area_um2=34711 core_area_um2=33086
    cell_area_um2=10941 wire_length_um=4.7178e+05 power_mw=65.552 period_ns=1.0016
    setup_slack_ns=0.087964 hold_slack_ns=0.015122 timed_endpoints=68576 exceptions=20
    rules report: pass
    clk_smp_skew_ps 49.0 limit 80 pass
    clk_smp_insertion_ps 306.9 limit 350 pass
    slvt_percent 9.76 limit 35 pass
    SCAN PASS 18 chains
    RESET X PASS 322 clk_smp and 36 clk_reg samples, none unknown
    floorplan check: pass
    abstract check: PASS
    model check: PASS at SS and FF, as Liberty and in a top
    GROUP array register to register: slack 88.7 ps (setup, func SS)
    power_table: pass
    reach_um 32.751 (output5233, nearest cluster spare_c8_r5)
    spare report: pass
    sign-off failures: none
    make signoff exit 0 in 5770 s

The report's release flag is set and its verdict PASS, with the power goal met (65.552 mW, at most 70). The
final DEF is byte for byte the working build's, and the package's manifest equals the working build's in every
file but the GDS, which carries its time of writing. The figures equal those of the recorded run (``runs.csv``
row ``record_1_4``), and the record check passed on all 16 figures. CI ran on a second clean clone of the
same commit, alone on the machine and before this run, with an empty HOME: 17 passed, 0 failed in 635 s, with
the lock check comparing the locked testbench, cases and design description (3 of 3 items) and the spare
report on the placed layout with its self-tests.

Release 1.3 run (commit 95106be)
--------------------------------

Commit 95106be holds release 1.3: the memory clock gates in the RTL, the tree script that hangs each gate in
its macro pin's place, the trunk cells moved out from under M6 strap pairs, the power goal, the floorplan
check of the macros, rows and tracks, the power table and the views of the gated layout (run record
"Release 1.3"). The clone lay beside the project's locked files, so the lock check compared them, and its
build folder was empty. The flow to GDS took about three minutes (synthesis 9 s, placement 44 s, tree 51 +
7 s, global route 22 s, detailed route 32 s, GDS 13 s), then the hand-off package and release 1.1's placed
layout for the frozen table. The run took 3,659 s::

    sign-off command: exit 0 in 3293 s, SIGNOFF PASS danube_acq: 31 passed; not applicable: antenna,
    levels, faults
    PASS  frozen       4 of 4 items passed
    PASS  goals        3 of 3 items passed
    PASS  record       16 of 16 items passed
    figures: bench_surface_cycles=8128 synth_cells=53116 die_area_um2=34711 core_area_um2=33086
    cell_area_um2=10832 wire_length_um=4.7004e+05 power_mw=65.111 period_ns=1.0016
    setup_slack_ns=0.089935 hold_slack_ns=0.015503 timed_endpoints=68576 exceptions=20
    rules report: pass
    clk_smp_skew_ps 50.1 limit 80 pass
    clk_smp_insertion_ps 319.1 limit 350 pass
    slvt_percent 6.75 limit 35 pass
    SCAN PASS 18 chains
    RESET X PASS 322 clk_smp and 36 clk_reg samples, none unknown
    floorplan check: pass
    abstract check: PASS
    model check: PASS at SS and FF, as Liberty and in a top
    GROUP array register to register: slack 91.0 ps (setup, func SS)
    power_table: pass
    sign-off failures: none
    make signoff exit 0 in 3659 s

The report's release flag is set and its verdict PASS, with the power goal met (65.111 mW, at most 70). The
final DEF is byte for byte the working build's, and the package's manifest equals the working build's in every
file but the GDS, which carries its time of writing. The figures equal those of the recorded run (``runs.csv``
row ``record_1_3``), and the record check passed on all 16 figures. CI ran on a second clean clone of the same
commit, beside the first hour of this run, with an empty HOME: 16 passed, 0 failed in 688 s, with the lock
check comparing the locked testbench, cases and design description (3 of 3 items).

Release 1.2 run (commit 4ce448e)
--------------------------------

Commit 4ce448e holds release 1.2: the floor in the sources, the restructured bench, the floor ECO stage
retired, the frozen pins and the new clock-tree, repair and route steps (run record "Release 1.2 layout").
The clone's build folder was empty. The flow to GDS took about four minutes (synthesis 10 s, placement
53 s, tree 73 + 8 s, global route 26 s, detailed route 33 s, GDS 16 s), then the hand-off package, and then
``make release RELEASE=1.1 RELEASE_TARGET=place`` rebuilt release 1.1's placed layout, the frozen table's
start, in a worktree under the build folder (its synthesized netlist: md5 4bb3105a50a267661190a3f7c015bc24,
the 1.0 netlist). The run took 4,660 s::

    sign-off command: exit 0 in 4209 s, SIGNOFF PASS danube_acq: 31 passed; not applicable: antenna,
    levels, faults
    PASS  frozen       4 of 4 items passed
    PASS  record       16 of 16 items passed
    figures: bench_surface_cycles=8128 synth_cells=53077 die_area_um2=34711 core_area_um2=33086
    cell_area_um2=10912 wire_length_um=4.7433e+05 power_mw=82.314 period_ns=1.0016
    setup_slack_ns=0.095843 hold_slack_ns=0.015844 timed_endpoints=68556 exceptions=20
    rules report: pass
    clk_smp_skew_ps 33.4 limit 80 pass
    clk_smp_insertion_ps 301.1 limit 350 pass
    slvt_percent 10.44 limit 35 pass
    SCAN PASS 18 chains
    RESET X PASS 322 clk_smp and 36 clk_reg samples, none unknown
    floorplan check: pass
    abstract check: PASS
    model check: PASS at SS and FF, as Liberty and in a top
    GROUP array register to register: slack 94.9 ps (setup, func SS)
    sign-off failures: none
    make signoff exit 0 in 4660 s

The report's release flag is set and its verdict PASS. The frozen check found 0 changes on ports, pins,
pin order and outline against release 1.1's placed layout. The final DEF is byte for byte the working
build's, and the package's manifest equals the working build's in every file but the GDS, which carries
its time of writing. The sign-off figures equal those of the recorded run (``runs.csv`` row
``record_1_2``): setup +95.8 ps (func SS), +664.7 ps (shift SS), hold +15.8 ps (func and shift FF), skew
32.8 ps, port registers within 15.4 ps (func) and 23.5 ps (shift) of the mean, IR drop 2.10% (VDD) and
1.19% (VSS), DRC 0, LVS pass, 82.3 mW, 62,095 placed cells, 100% line and branch coverage, 29 of 30 and
20 of 20 mutants. The bench check ended 1,718 s into the sign-off command's run (the floor level's ended
3,844 s into its run in the 1.1 release run), gatesim, which repeats the twelve runs on both netlists from
four starts, at 3,895 s, and the mutants at 4,196 s.

Release 1.1 run (commit d2e5607)
--------------------------------

Commit d2e5607 adds release 1.1: the patches in ``eco/``, the ECO stage on the 1.0 database, the floor
level's configuration and views, and ``make signoff`` over both levels (run record "Release 1.1 ECO"). The
clone's build folder was empty. The flow to both GDS files took about four minutes; the 1.0 database came
out with the same synthesized netlist (md5 4bb3105a50a267661190a3f7c015bc24) and the same final DEF as the
working tree's, and so did the ECO's DEF. The run took 10,133 s::

    sign-off command: signoff/danube_acq.toml: exit 0 in 1848 s, SIGNOFF PASS danube_acq: 30 passed;
    not applicable: frozen, antenna, levels, faults
    rules report: pass; clk_smp_skew_ps 47.9; clk_smp_insertion_ps 306.6; slvt_percent 9.63
    SCAN PASS 18 chains; RESET X PASS; floorplan check: pass; abstract check: PASS; model check: PASS
    sign-off command: signoff/danube_acq_floor.toml: exit 0 in 6182 s, SIGNOFF PASS danube_acq_floor:
    31 passed; not applicable: antenna, levels, faults
    figures: bench_surface_cycles=8128 synth_cells=53077 die_area_um2=34711 cell_area_um2=11095
    wire_length_um=4.9633e+05 power_mw=82.446 setup_slack_ns=0.025837 hold_slack_ns=0.010782
    rules report: pass; clk_smp_skew_ps 74.7; clk_smp_insertion_ps 333.5; slvt_percent 9.86
    SCAN PASS 18 chains; RESET X PASS; floorplan check: pass; abstract check: PASS; model check: PASS
    eco except: signoff/danube_acq_floor.toml names the 96 rewired nets that changed on M6 or M7
    equivalence: exit 0 in 19 s (patched synthesis against the patched RTL)
    equivalence: exit 0 in 5 s (ECO netlist against the patched synthesis, register by register)
    start state: ones_basic ... zeros_reset_reg: six runs, each BENCH PASS
    floor mutant: floor_tied passes on the patched RTL and fails on P > F
    sign-off failures:  none
    make signoff exit 0 in 10133 s

Both reports have the release flag set. The 1.0 figures equal those of the 1.0 release run. The floor
level's frozen check found no change on ports, pins, pin order, outline, placement, clock tree and the
M6/M7 layers beyond its exceptions, and no exception that matched nothing; its goals read 323 cells added
(at most 640) and 0 moved. The floor level's bench ended 3,844 s into its run, against 542 s at 1.0, most
of it in compiling the patched bench.

Release run (commit 09c20be)
----------------------------

Commit 09c20be adds, since the third run, the fixed outline in the floorplan script and the locked die
goal, the RTL checks that wait for the first reset (the synthesized netlist is byte for byte the same),
the reset pins' fix in the timing models and their check against the block (``make check-models``),
the clock arrivals at the port registers and the hand-off package with its manifest, and the
worst-path reports. ``make signoff`` now runs the command with ``--release``, so that nothing may be
open. The clone's build folder was empty, and the run took 2,586 s: about three minutes of flow to GDS,
the hand-off package, the sign-off command (2,365 s with ``-j 4``) and the project's own scripts::

    sign-off command: exit 0 in 2365 s, SIGNOFF PASS danube_acq: 30 passed; not applicable: frozen,
    antenna, levels, faults
    PASS  rebuilt      3 of 3 items passed
    PASS  goals        2 of 2 items passed
    PASS  record       16 of 16 items passed
    figures: bench_surface_cycles=8128 synth_cells=54075 die_area_um2=34711 core_area_um2=33086
    cell_area_um2=11056 wire_length_um=4.8487e+05 power_mw=82.431 period_ns=1.0016
    setup_slack_ns=0.079749 hold_slack_ns=0.010551 timed_endpoints=68490 exceptions=20
    rules report: pass
    clk_smp_skew_ps 47.9 limit 80 pass
    clk_smp_insertion_ps 306.6 limit 350 pass
    slvt_percent 9.63 limit 35 pass
    SCAN PASS 18 chains
    RESET X PASS 322 clk_smp and 36 clk_reg samples, none unknown
    floorplan: die 227.136 x 152.820 um, 34710.9 um2 (at most 34711)
    floorplan: core 222.804 x 148.500 um, aspect 1.500, starting utilization 0.4800
    abstract check: PASS
    model check: PASS at SS and FF, as Liberty and in a top
    sign-off failures: none

The report's release flag is set and its verdict PASS. Every figure equals the three earlier runs':
setup +79.7 ps (func SS), hold +10.6 ps (shift FF) and +15.4 ps (func FF), skew 41.4 ps, port registers
within 24.4 ps of the mean, IR drop 2.11% (VDD) and 1.20% (VSS), DRC 0 over 258 rules, LVS pass,
82.4 mW, 64,290 placed cells, 100% line and branch coverage, 29 of 30 and 20 of 20 mutants. The
worst-path reports (run record "Worst paths") equal those written beside the earlier partial run, line
for line. The hand-off package's manifest equals the one built in the working tree in every file but
the GDS. The two GDS files have the same size (117,400,384 bytes), and a walk over their records finds
differing bytes only in the BGNLIB and BGNSTR records (254 of them), which hold the time of writing.

First run (commit 2e0b8f1)
--------------------------

The flow took about four minutes to GDS (synthesis 10 s, floorplan 3 s, placement 35 s, tree 66 + 11 s,
global route 22 s, detailed route 27 s, shift report 6 s, GDS merge 11 s). The sign-off command took
2,790 s with ``-j 4``::

    sign-off command: exit 0 in 2790 s, SIGNOFF PASS danube_acq: 29 passed; not applicable: frozen,
    antenna, rebuilt, levels, faults
    PASS  record       16 of 16 items passed
    figures: bench_surface_cycles=8128 synth_cells=54075 die_area_um2=34711 core_area_um2=33086
    cell_area_um2=11056 wire_length_um=4.8487e+05 power_mw=82.431 period_ns=1.0016
    setup_slack_ns=0.079749 hold_slack_ns=0.010551 timed_endpoints=68490 exceptions=20

Every figure equals the recorded run's on the fourth route, so the flow repeats exactly from a clean
checkout. The project's scripts passed: rules report 0 / 0 um / 0, SLVT 9.63%, 18 chains shifted,
no unknown control output after reset, floorplan and scan targets met. Two faults of the project's
own showed up:

- ``make signoff`` ended with "sign-off failures: signoff", because it matched the command's last line
  whole against ``SIGNOFF (PASS|OPEN)``, while the line goes on with the counts. It now accepts only a
  line that starts with ``SIGNOFF PASS``; the expression was tried on a PASS, an OPEN and a PARTIAL line
  and took only the first.
- The clock report read 52.3 ps of skew and 213.0 ps of insertion, below the sign-off's mean latency of
  256.4 ps. The cause: the extraction reached the timer only through a SPEF read back, so the report
  timed the tree without wires. With the read-back the same OpenROAD session read 40.2 ps and 290.0 ps.
  The report now runs in the layout tool, which serves it (8 s against 105 s), and reads 47.9 ps and
  306.6 ps from its own extraction. Its self-test (a leaf buffer made a hold buffer) fails with a skew
  of 513.6 ps.

Second run (commit 6716731)
------------------------

The flow took about four minutes to GDS again, and ``make handoff`` 25 s. The sign-off command took
2,647 s with ``-j 4``, and every script of the project's own passed::

    sign-off command: exit 0 in 2647 s, SIGNOFF PASS danube_acq: 30 passed; not applicable: frozen,
    antenna, levels, faults
    PASS  rebuilt      3 of 3 items passed
    PASS  record       16 of 16 items passed
    rules report: pass          (reserved_track_shapes 0, trunk_length_off_M6_M7_um 0.000, missing_padding 0)
    clk_smp_skew_ps 47.9 limit 80 pass
    clk_smp_insertion_ps 306.6 limit 350 pass
    slvt_percent 9.63 limit 35 pass
    SCAN PASS 18 chains
    RESET X PASS 322 clk_smp and 36 clk_reg samples, none unknown
    floorplan check: pass
    abstract check: PASS
    sign-off failures: none

Every figure of the report equals the first run's but the simulation time of the RTL. Its figures,
which the third run repeats: setup +79.7 ps (func SS), hold +10.6 ps (shift FF) and +15.4 ps (func FF),
skew 41.4 ps, mean clk_smp latency 256.4 ps, port registers within 24.4 ps of the mean, clock slew
41.2 ps, IR drop 2.11%, DRC 0, LVS pass, 82.4 mW on the workload, 64,290 placed cells at 51.0%.

Third run (commit bf50a31)
--------------------------

The sign-off command took 2,054 s with ``-j 4`` and gave ``SIGNOFF PASS danube_acq: 30 passed; not
applicable: frozen, antenna, levels, faults``; every script of the project's own passed with the same
figures as in the second run, and ``make signoff`` ended with "sign-off failures: none". Every figure of
the report equals the second run's but the RTL simulation time. This is the run that the README cites.

Hand-off views
--------------

``make handoff`` takes about 25 s on the routed block. The abstract has 220 signal pins, VDD and VSS with
35 M8 and M9 straps each, obstructions on M1 to M6 with a window at each pin, and 1,183 strips on M7 that
leave the 1,183 reserved tracks open (the M7 straps of the grid, 168 shapes, stay under the strips). The
abstract check passes on it::

    abstract check: 222 pins, 1429 obstructions, 3549 tracks of M7 (k mod 3 = 0 reserved)
    abstract check: PASS

and fails on the raw abstract of the layout tool, which covers every layer over the whole die::

    abstract check: MISS 1183 reserved tracks of M7 have a shape within spacing, the first track 0
    abstract check: MISS pin clk_reg on M5 lies under an obstruction
    abstract check: MISS obstruction on M8 at (0.0, 0.0, 227.136, 152.82), where only the supply pins stand
    abstract check: FAIL, 224 misses

In the second run the sign-off's ``rebuilt`` check compared the built views with the committed copies:
the abstract equals ``views/danube_acq.lef``, and ``views/danube_acq_ss.lib`` and
``views/danube_acq_ff.lib`` (about 580 kB each) differ from the built models in 0 entries.

ECO stage
---------

``make eco`` repairs the final database on its extracted wires (slew, then setup and hold to a margin of
3 ps), with every placed cell locked so that only new cells move, checks that the placement is legal, routes the changed nets again and
puts the fill back. On the released database it has nothing to repair (setup +67.0 ps, hold +16.2 ps in
the flow's functional timing), and the sign-off reads the final database. ``make eco-selftest`` gives it
constraints with 26 ps of hold uncertainty in place of 8::

    setup_before_ps 67.0
    hold_before_ps -1.8
    router_violations 0
    repaired 1
    setup_after_ps 67.1
    hold_after_ps 3.3
    cells_added 1998

It found 609 endpoints below the margin, inserted 1,998 hold buffers and routed them without a violation
in 18 s. A first try with 30 ps of uncertainty and a margin of 15 ps stopped at the repair's buffer limit
(13,634 buffers for 19,954 endpoints) and ended at -0.03 ps, which the stage's check refused; the margin
is now small, since the stage is meant for the last few violations.
