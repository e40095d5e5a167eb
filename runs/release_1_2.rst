Release 1.2 layout
==================

Release 1.2 takes the CFAR floor of release 1.1 into the sources and lays the block out afresh in the frozen
outline (plan, section "Release 1.2"). The function is exactly 1.1's. The 1.2 figures come
from ``make signoff`` at the release bars from a clean checkout of the release commit (run record "Sign-off
from a clean checkout"); those of 1.0 and 1.1 from their release runs at commits 09c20be and d2e5607, 1.1 on
the ECO database; the trials from the working build, in the order run.

Cells by unit
-------------

Placed cells of the final DEF by the unit prefix of their instance names; clock buffers are the tree's and
the memories' buffers, and the rest are repair, hold and port buffers (fill cells not counted). The 1.1
count is the ECO database, whose 320 ECO cells carry no unit prefix but for the 16 flops and the gate in
``u_regs``, so the other 303 count in the buffers' row.

================================  ========  ========  ========
unit                               1.1 ECO       1.2    change
================================  ========  ========  ========
``u_input``                          2,114     2,017       -97
``u_fold``                           2,016     2,002       -14
``u_dft``                            7,213     6,999      -214
``u_seq``                              804       728       -76
``u_beam``                          21,890    21,861       -29
``u_power``                          8,286     7,911      -375
``u_cfar``                           9,434     9,045      -389
``u_regs``                             500       500        +0
``u_regport``                          129       129        +0
``u_rst_smp``                            2         2        +0
``u_rst_reg``                            2         2        +0
clock buffers                          616       580       -36
repair, hold and port buffers       11,607    10,319     -1,288
taps                                 3,870     3,870        +0
macros                                  10        10        +0
total                               68,493    65,975     -2,518
================================  ========  ========  ========

Synthesis of the new RTL gives 53,087 cells in its own report (53,077 in the sign-off's count), against
54,085 for the 1.0 netlist that the ECO started from. Most of the change by unit comes from synthesis:
``u_cfar`` has 382 and ``u_power`` 223 fewer synthesized cells than in 1.0. The buffers' row of 1.2 is 1,288
cells smaller, of which 303 are the ECO's logic.

Timing and clocks
-----------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - 1.0
     - 1.1 (ECO)
     - 1.2 (fresh)
   * - setup, func SS (sign-off)
     - +79.7 ps
     - +25.8 ps
     - +95.8 ps
   * - setup, shift SS
     - +768.9 ps
     - +768.9 ps
     - +664.7 ps
   * - hold, func FF
     - +15.4 ps
     - +15.4 ps
     - +15.8 ps
   * - hold, shift FF
     - +10.6 ps
     - +10.8 ps
     - +15.8 ps
   * - clk_smp skew (sign-off)
     - 41.4 ps
     - 65.5 ps
     - 32.8 ps
   * - own clock report, skew / insertion at SS
     - 47.9 / 306.6 ps
     - 74.7 / 333.5 ps
     - 33.4 / 301.1 ps
   * - port registers from the mean, func / shift at SS
     - 16.1 / 24.4 ps
     - 15.7 / 48.9 ps
     - 15.4 / 23.5 ps
   * - SLVT share
     - 9.63%
     - 9.86%
     - 10.44%
   * - placed cells (no taps or macros)
     - 64,290
     - 64,613
     - 62,095
   * - power on the workload
     - 82.4 mW
     - 82.4 mW
     - 82.3 mW

The own clock report's limits are 80 ps and 350 ps, so 1.2 has 46.6 ps of skew margin and 48.9 ps of
insertion margin. Its earliest sink is a lane register at 267.8 ps and its latest a beam tile's
``tile_active`` at 301.1 ps. The memories' clock pins now lie between the two.

The ECO's joins put the read multiplexer and a join in series before ``held_rdata``, and the new register's
clock came through a 108 um branch and its own gate. Both are gone in the fresh layout, since synthesis
merges the floor compare into the candidate terms and the register is placed with the others.

Worst paths
-----------

``make worst-paths`` times the routed database with the release run's extraction and constraints. The
setup margin is bound again by the lane accumulators' ripple carry, as in 1.0: ``quad_nonzero[0]`` of beam 4
(an x4 scan flop with 13 loads) through 16 FAx1 carry stages into ``accumulator_q[16]``, +94.9 ps (the
sign-off's own timer reads +95.8 ps). The read multiplexer into ``held_rdata``, which bound 1.1 at +25.8 ps,
is no longer near the top.

.. list-table::
   :header-rows: 1
   :widths: 28 16 16 40

   * - group
     - setup, func SS
     - hold, func FF
     - note
   * - array register to register
     - +94.9 ps
     - +16.0 ps
     - hold on a drain register's scan input
   * - into the fold memories
     - +223.6 ps
     - +24.9 ps
     - typical-only memory views
   * - out of the fold memories
     - +238.5 ps
     - +210.4 ps
     -
   * - into the power memories
     - +586.0 ps
     - +23.4 ps
     - typical-only memory views
   * - out of the power memories
     - +216.9 ps
     - +176.7 ps
     -
   * - from smp inputs
     - +299.8 ps
     - +30.0 ps
     -
   * - from rpt_ready
     - +140.9 ps
     - +31.4 ps
     -
   * - to rpt outputs
     - +236.3 ps
     - +37.4 ps
     -
   * - from reg inputs
     - +4,205.3 ps
     - +16.4 ps
     -
   * - to reg outputs
     - +3,980.4 ps
     - +47.5 ps
     -
   * - from reset inputs
     - +543.3 ps
     - none (false path)
     - +17.8 ps in shift at FF
   * - to scan outputs
     - +204.8 ps
     - +39.7 ps
     -

Hold is +15.8 ps at FF in both modes by the sign-off's timer (1.1: +15.4 ps func, +10.8 ps shift), so the
port-register skew on ``rst_smp_n`` that bound 1.0 and 1.1 in shift no longer does.

What failed on the way
----------------------

Each trial ran the whole flow from synthesis (about four minutes) and was judged on the routed block by
the flow's timing, the project's clock report and the rules report.

.. list-table::
   :header-rows: 1
   :widths: 30 12 18 40

   * - trial
     - setup (flow)
     - clock report skew / insertion
     - what it showed
   * - 1.0 scripts on the new netlist
     - +41.4 ps
     - 63.4 / 326.1 ps
     - Repair stopped at its 10 ps margin. The west fold memories hung on a late leaf (326.1 ps at
       ``u_fold_ram0``). The rules report failed: ``clknet_leaf_7_clk_smp`` reached an ICG clock pin by a
       0.524 um M5 segment, over the 0.5 um pin-access allowance. Place_pins had also moved 200 of the 220
       signal pins, which a comparison of the floorplan DEFs showed.
   * - setup margins 40 / 70 ps
     - +83.5 ps
     - 66.0 / 326.5 ps
     - Setup as wanted, with 16 um2 more cell area; the clock and the rules report as before.
   * - margins and the memories' net chosen by their pin's arrival
     - +85.0 ps
     - 58.3 / 317.8 ps
     - Memories within 13 ps of the mean but one; the rules report still failed. Routing the one trunk net
       again alone gave 0.000 um off M6/M7 (this became the route stage's step).
   * - pins frozen from release 1.1's floorplan
     - +91.9 ps
     - 46.1 / 299.3 ps
     - The floorplan DEF matched 1.1's outside the cells and nets, but the abstract's scan pins differed,
       because the floorplan's scan pins are placed before the chains are stitched and the stitch moved them.
   * - pins frozen from release 1.1's placed layout, scan ports kept
     - +88.5 ps
     - 73.9 / 298.2 ps
     - Pins equal to 1.1's. The west fold memory ``u_fold_ram0`` had only early leaves within 40 um
       (230 to 251 ps against a mean of 313 ps by the estimate) and came 62 ps early at 224.3 ps.
   * - nets beyond 40 um allowed, each um a ps
     - +89.8 ps
     - 33.4 / 301.1 ps
     - ``u_fold_ram0`` on a trunk net 52 um away; the release layout. Its floorplan DEF equals release
       1.1's outside the cells, nets and pins (die, rows, tracks and supply grid), its ten macros stand at
       1.1's places and orientations, and its pins equal those of 1.1's placed layout (FIXED where 1.1 had
       PLACED), each compared with ``diff``.

CI and the bench build
----------------------

The testbench now builds in about a minute (testbench notes, section "Build time": ``--only design,bench``
957 s before, 48 s after). CI was run three times on a clean clone with an empty HOME (``bash .ci/run``):

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - commit
     - result
     - note
   * - bd0d913
     - 14 passed, 1,145 s
     - every step in sequence but the function checks, beside a whole sign-off run
   * - c2c3143
     - 14 passed, 789 s
     - the RTL simulations and bench checks in a lane of their own, beside a whole sign-off run
   * - 4ce448e
     - 14 passed, 732 s
     - the release commit, alone on the machine

In the last run the flow's lane took 350 s (model checks 11 s, placement 61 s, floorplan checks 21 s,
equivalence 27 s, early sign-off 229 s), the bench lane 732 s (odd lanes 132 s, start-state 145 s, bench model 12 s, floor mutant
249 s, floor beam mutant 194 s), and the function checks 457 s. The bench lane now bounds CI; the 1.1 CI
took 2,237 s, most of it compiling the patched bench.
