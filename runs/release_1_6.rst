Release 1.6
===========

Release 1.6 is the respin for the chip's next base layers. The RTL carries release 1.5's function (STATUS[5]
SMP_GAP, ID revision 0x02), and each beam tile's lane quads clock their accumulators and drain registers
through gates of their own (plan, section "Release 1.6"). The block is laid out afresh in the frozen outline
with the same scripts, spare grid included. Unless a line says otherwise, the figures come from ``make
signoff`` at the release bars from a clean checkout of commit d5d1fa2 (``runs.csv`` row ``release_1_6``),
which gave the same final DEF as the working build (md5 8187b3615a8d5cbdb44d526dcc7627a8). Release 1.5's
figures come from its release run's level ``danube_acq_metal``.

Excerpt of the release run's log (``build/checks/signoff.log`` and the closing lines of ``make signoff``)::

    PASS  power        4 of 4 items passed, 1268 s
    PASS  gatesim      24 of 24 items passed, 2450 s
    PASS  drc          3 of 3 items passed, 2459 s
    PASS  mutants      2 of 2 items passed, 2625 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS danube_acq: 31 passed; not applicable: antenna, levels, faults
    gate activity: PASS 48 lane quad gates within 5% of their share in 8 running tiles; the run masks no tile, so the masked-tile rule judged nothing
    sign-off failures: none
    make signoff exit 0 in 2912 s

The run built the hand-off package ``build/handoff/1.6/`` (the GDS, netlist, SPEF, abstract, SS and FF models,
both modes' SDC, the clock arrivals, the rules and spare reports and a ``MANIFEST``); its abstract and models
equal the committed ``views/`` byte for byte.

The gates
---------

In ``acq_beam``, per lane quad (three per tile at LANES = 10, the last with two lanes), beside the tile gate
on the ungated clk_smp:

.. list-table::
   :header-rows: 1
   :widths: 26 18 56

   * - gate
     - registers
     - enable, registered one cycle ahead like the chip copies
   * - ``u_quad[q].u_accumulator_gate``
     - 136 (68 in quad 2)
     - ``tile_enable & (quad_start[q] | quad_nonzero[q])``
   * - ``u_quad[q].u_drain_gate``
     - 136 (68 in quad 2)
     - ``tile_enable & (quad_end[q] | quad_draining[q])``, where ``quad_draining`` copies ``acq_seq``'s
       ``draining`` through ``tile_draining``

``tile_enable`` is ``tile_active & beam_enable``, the tile gate's own enable, and ``test_enable`` is
``scan_en``. The window and chip copies stay behind the tile gate. The change adds 48 gates and 32 flops.
Six immediate assertions in ``acq_beam`` check on every bench run that each leg opens its gate whenever the
tile runs and that neither gate opens while the tile is shut.

Power
-----

The sign-off reads 62.62 mW on the workload against the goal of 63.0 mW (1.5: 65.55 mW). ``make power-table
POWER_BASELINE=<1.5 run> POWER_TABLE_OPTIONS="--baseline-taken spare_c1_r5_dff0"`` on the record run (whose
figures the release run repeated to the last digit)::

    unit                                n 1.5      n 1.6        1.5        1.6    change     clock sequential combinational
    u_beam                              21885      22829     10.540      8.097    -2.443    +0.055     -2.709        +0.211
    clock tree buffers                    578        898      4.385      3.603    -0.781    -0.781     +0.000        +0.000
    no unit: repair, hold, port          9188      11875      1.051      1.261    +0.210    +0.000     +0.000        +0.210
    total                              573694     565321     65.553     62.620    -2.933    -0.725     -2.704        +0.488

The array's registers fell from 8.05 to 5.34 mW and the tree's buffers from 4.39 to 3.60 mW, since the leaf
buffers behind a closed gate stop with it. Against that, ``u_beam``'s logic rose by 0.21 mW (936 more cells,
of which about 180 full adders came out as XOR and MAJ cells in synthesis) and the repair and hold buffers
by 0.21 mW (2,687 more): the window-to-accumulator paths now cross from the tile gate's branch to the
accumulator gate's. The plan expected about 62.5 mW.

The gates' activity in the sign-off's workload simulation (``make gate-activity``) matches the enables:
every accumulator gate clocks at 0.67305 of its tile gate's rate (87 nonzero chips of 129 pass cycles give
0.67442; chip 0 of the workload is nonzero, so ``pass_start`` adds no cycle, and the plan's "about 88" is one
high) and every drain gate at 0.08607 (11/129 is 0.08527). The wrapped RTL runs of ``make sim-gate-mask``
give the same ratios and no quad gate edge while its tile is shut in the ``mask`` run.

Clock tree
----------

The tree builder gives each new gate a tree of its own, and no script changed. Own clock report
(``make clock-report``, SS, extracted): skew 44.3 ps and latest insertion 312.1 ps (1.4 and 1.5: 49.0 and
306.9 ps; limits 80 and 350 ps). The sign-off reads 40.0 ps of skew (1.5: 44.0 ps) and a mean latency of
262.2 ps (1.5: 258.8 ps).

Worst paths
-----------

``make worst-paths`` on the 1.6 run, and ``flow/report_paths.tcl`` with ``PATHS_BEFORE_1_6=1`` on release
1.5's layout and sign-off run (working build of the 1.5 release run):

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 38

   * - group
     - 1.5 (ps)
     - 1.6 (ps)
     - 1.6 worst path
   * - setup at SS: transform, register to register
     - +87.9
     - +100.9
     - ``u_dft1.odd_sum[3][3]`` to ``u_dft1.odd_product[3][17]``
   * - setup at SS: array, register to register
     - +88.7
     - +101.6
     - ``u_beam[6].quad_nonzero[2]`` to ``u_beam[6].u_lane[8].u_lane.accumulator_i[16]``
   * - setup at SS: tile gate enables
     - +386.7
     - +423.7
     - ``u_regs.cfg_beam_mask[0]`` to ``u_beam[0].u_clock_gate``
   * - setup at SS: accumulator gate enables
     - none
     - +391.3
     - ``u_regs.cfg_beam_mask[0]`` to ``u_beam[0].u_quad[0].u_accumulator_gate``
   * - setup at SS: drain gate enables
     - none
     - +392.8
     - ``u_regs.cfg_beam_mask[0]`` to ``u_beam[0].u_quad[0].u_drain_gate``
   * - hold at FF: tile gate enables
     - +116.7
     - +106.2
     - ``u_beam[4].tile_active`` to ``u_beam[4].u_clock_gate``
   * - hold at FF: accumulator gate enables
     - none
     - +93.2
     - ``u_beam[4].tile_active`` to ``u_beam[4].u_quad[1].u_accumulator_gate``
   * - hold at FF: drain gate enables
     - none
     - +101.2
     - ``u_beam[0].quad_draining[2]`` to ``u_beam[0].u_quad[2].u_drain_gate``

The sign-off's worst setup path is now in the CFAR (``u_cfar.far_valid`` to ``u_cfar.difference[19]``,
+97.9 ps). The array path lost the common-path credit that the plan foresaw (18.7 ps of reconvergence
pessimism against 31.7 ps in 1.5), but the new placement made the path itself faster, so the group reads
+101.6 ps rather than the plan's +75 ps. We did not break that gain down further.

Targets, 1.5 against 1.6
------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 18 18 24

   * - figure
     - 1.5
     - 1.6
     - run
   * - power on the workload (goal 63.0 mW)
     - 65.553 mW
     - 62.620 mW
     - release runs
   * - setup, func at SS / shift at SS
     - +88.0 / +738.8 ps
     - +97.9 / +731.2 ps
     - release runs
   * - hold, worst of func and shift at FF
     - +15.1 ps
     - +14.4 ps (shift), +14.6 ps (func)
     - release runs
   * - own clock report, skew / insertion
     - 49.0 / 306.9 ps
     - 44.3 / 312.1 ps
     - ``make clock-report`` in the release runs
   * - synthesized cells / registers
     - 53,116 (1.4's netlist; 53,429 from the patched RTL) / 16,624
     - 54,154 / 16,656
     - release runs (sign-off's count)
   * - placed cells (no fill, tap or macro) / cell area
     - 62,221 / 10,940.7 um2
     - 65,742 / 11,316.7 um2
     - release runs
   * - SLVT share
     - 9.76%
     - 10.09%
     - ``make slvt-share``
   * - IR drop VDD / VSS
     - 1.56% / 0.87%
     - 1.55% / 0.86%
     - release runs
   * - spare reach
     - 32.8 um (21 spares taken)
     - 32.8 um (none taken, 920 cells)
     - ``make spare-report``
   * - timed endpoints
     - 68,580
     - 68,804
     - release runs
   * - coverage, mutants
     - 100%; 29 of 30, 20 of 20
     - 100%; 28 of 30, 20 of 20
     - release runs
   * - abstract
     - byte for byte 1.4's
     - byte for byte 1.4's
     - ``[[rebuilt]]``, ``make check-abstract``

Mutants. The two survivors are ``u_dft0.product_valid`` inverted (carried since 1.0) and one accumulator
gate's latch input stuck at 1 (``u_beam[3].u_quad[1]``), which no port shows. The second is given a test of
its own: ``make sim-gate-mask-selftest`` forces that pin in the wrapped RTL's workload run and fails it on
the gate's share (1.468 of its tile gate's), and ``make gate-activity`` would see the same in the sign-off's
activity.

CI
--

CI on a clean checkout of commit d5d1fa2 with an empty HOME passed all 22 steps in 818 s (787 s at commit
571a76e). The lane of the floor mutants and the zero-chip runs and the lane of the gate counts and the SMP_GAP
mutants run beside the flow; the function check (lock, design, bench, coverage, mutants) is the longest step.

What failed on the way
----------------------

- The first power table against 1.5 failed on the baseline's register count (16,623 against the sign-off's
  16,624), since the 1.5 run counts the flag's spare flop as a register. ``--baseline-taken`` now names it
  for the baseline alone.
- A copy whose accumulator enable lacks its ``pass_start`` leg passes all twelve locked runs, assertions on,
  since every locked case starts on a minus chip (review row K1). ``make sim-zero-chip`` catches it.
- A copy whose accumulator enable lacks the tile's enable passes the ``mask`` and ``workload`` runs and the
  share check, but stops on the assertion ``!accumulator_enable || tile_enable`` in the locked ``busy`` and
  ``drop`` runs, where an abort leaves a tile's chip copies set (tried by hand on the working build).

What stays unchecked
--------------------

- The masked-tile rule is judged on the RTL only: the sign-off's workload masks no tile, and in its
  activity every gate is open in reset, so a masked tile's quad gates would clock as often as its tile gate.
- The zero-chip runs cover the first zero chip's rotation with ten tests; a case whose chip 126 is zero,
  and the floor, ``reset_reg``, ``drop`` and SMP_GAP tests on the rotated code, are not run.
- The SMP_GAP planted faults run as ``make gap-mutant``; the check at release 1.5 that the new tests fail on
  the 1.4 RTL needs that RTL beside the patch and was retired with the metal level.
- The machine's memory during the release run was not logged (the sampling command printed nothing); the
  1.5 run at two levels peaked at 32 GB.
- No test patterns were generated for the new gates and their enables.
