Release 1.3
===========

Release 1.3 clocks each memory macro through a gate of its own, enabled by the term that drives its
``ce_in`` (plan, section "Release 1.3"). The RTL change is two wrappers and their eight and two instances.
The layout ran the whole flow in the frozen outline with release 1.1's pins. Unless a line says otherwise,
the 1.3 figures come from a whole sign-off run with ``--record`` on the working build of the release 1.3
sources ("record run", ``runs.csv`` row ``record_1_3``) and the project's scripts on the same database; the
release run from a clean checkout rebuilt the same layout (run record "Sign-off from a clean checkout"). The
1.2 figures come from the 1.2 release run at commit 4ce448e, which ``make release RELEASE=1.2
RELEASE_TARGET=signoff`` rebuilds.

Power by unit and kind
----------------------

``make power-table`` sums the sign-off's ``power/instances.tsv`` by unit and by kind, reading every line, and
holds every kind, the total, the register count and the placed-cell count to the same run's own figures (all
equal to 0.0001 mW here). Macro is a memory's Liberty power plus the IR figure that the specification adds to
each macro (8 x 2.5 + 2 x 5 = 30 mW). Clock is the clock gates and the tree's buffers, the cells whose output
drives a clock net. Sequential is flip-flops, and combinational the rest. Below, an excerpt of
``build/checks/power/power_table.txt`` from ``make power-table POWER_BASELINE=<1.2 run> POWER_LABEL=1.3
POWER_BASELINE_LABEL=1.2``, in mW::

    unit                            n 1.2   n 1.3      1.2      1.3   change    clock  sequential  combinational   macro
    u_input                          2017    1994    0.878    0.878   +0.000   +0.000      +0.000         +0.001  +0.000
    u_fold                           2010    2014   43.884   32.147  -11.736   +0.011      -0.001         +0.008 -11.755
    u_dft                            6999    6991    4.694    4.605   -0.089   +0.001      -0.045         -0.044  +0.000
    u_seq                             728     741    0.229    0.229   -0.001   +0.000      +0.001         -0.002  +0.000
    u_beam                          21861   21860   10.559   10.429   -0.130   -0.006      -0.010         -0.114  +0.000
    u_power                          7913    7920   15.966   10.953   -5.013   +0.003      -0.002         -0.005  -5.008
    u_cfar                           9045    8994    0.315    0.306   -0.009   -0.001      -0.002         -0.006  +0.000
    u_regs                            500     500    0.162    0.160   -0.003   +0.002      -0.005         +0.000  +0.000
    u_regport                         129     129    0.020    0.020   +0.000   +0.000      +0.000         +0.000  +0.000
    clock tree buffers                570     587    4.147    4.174   +0.028   +0.028      +0.000         +0.000  +0.000
    memory clock buffers               10      10    0.200    0.074   -0.126   -0.126      +0.000         +0.000  +0.000
    no unit: repair, hold, port     10319    9540    1.257    1.134   -0.123   +0.000      +0.000         -0.123  +0.000
    total                          574388  576460   82.314   65.111  -17.202   -0.089      -0.066         -0.285 -16.763

.. list-table::
   :header-rows: 1

   * - kind
     - 1.2 (mW)
     - 1.3 (mW)
   * - clock
     - 4.420
     - 4.331
   * - sequential
     - 13.044
     - 12.979
   * - combinational
     - 6.501
     - 6.216
   * - macro: Liberty internal (nearly all the clock pin's energy)
     - 26.885
     - 10.118
   * - macro: switching and leakage
     - 1.464
     - 1.468
   * - macro: IR figure of the specification
     - 30.000
     - 30.000
   * - total (sign-off ``power_mw``; goal at most 70.0)
     - 82.314
     - 65.111

Each fold memory's clock pin now costs 1.18 to 1.26 mW in place of 2.69 mW, and each power memory's
0.18 mW. The fold figure is near half a macro's ungated one, not the 23% and 81% of the plan's estimate for
a filling and a read bank, because the workload's run ends between groups and both buffers take both roles
in turn. The memories' clock buffers fall from 0.200 to 0.074 mW, since they now switch only behind an open
gate. The ten new gates take 0.014 mW. Saved in all: 17.2 mW, 16.8 mW of it in the
macros.

The next largest consumers, the macros aside, are ``u_beam``'s registers (8.04 mW, 7,496 flops, 12.3% of the
total), the clock tree's buffers (4.17 mW), ``u_dft``'s registers (2.92 mW), ``u_beam``'s logic (2.37 mW)
and ``u_dft``'s logic (1.67 mW). The largest single cells are leaf buffers of the clk_smp tree, 18 to 29 uW
each. The 30 mW of IR figures is fixed by the specification whatever the macros do. With 65.1 mW against the
goal of 70.0 mW, no further change was made in this release, so none cites this table.

Memory clocks
-------------

Each memory's chosen tree net, the arrival at its gate's clock input and at its clock pin, and the pin's edge,
at SS with the sign-off's constraints and derates on extracted wires (own clock report, ``make clock-report``;
1.2 from the same script on the 1.2 release run's routed DEF, where the memory's buffer hangs on the net
directly). Arrivals and edges in ps:

.. list-table::
   :header-rows: 1

   * - memory
     - 1.2 net
     - 1.2 pin
     - 1.2 edge
     - 1.3 net (distance)
     - 1.3 gate
     - 1.3 pin
     - 1.3 edge
   * - ``u_fold_ram0``
     - ``clknet_5_0__f``
     - 299.6
     - 25.9
     - ``clknet_leaf_6`` (5.2 um)
     - 206.8
     - 271.3
     - 25.7
   * - ``u_fold_ram1``
     - ``clknet_5_3__f``
     - 295.2
     - 24.9
     - ``clknet_5_0__f`` (36.1 um)
     - 245.6
     - 310.0
     - 24.7
   * - ``u_fold_ram2``
     - ``clknet_leaf_17``
     - 290.7
     - 24.8
     - ``clknet_5_0__f`` (17.0 um)
     - 244.5
     - 306.8
     - 24.5
   * - ``u_fold_ram3``
     - ``clknet_leaf_16``
     - 282.3
     - 24.1
     - ``clknet_4_1__f`` (21.8 um)
     - 224.5
     - 285.6
     - 26.5
   * - ``u_fold_ram4``
     - ``clknet_5_0__f``
     - 297.7
     - 24.2
     - ``clknet_5_1_0`` (21.3 um)
     - 239.0
     - 301.5
     - 24.1
   * - ``u_fold_ram5``
     - ``clknet_5_3__f``
     - 295.7
     - 25.4
     - ``clknet_leaf_6`` (25.6 um)
     - 205.0
     - 269.0
     - 23.9
   * - ``u_fold_ram6``
     - ``clknet_leaf_18``
     - 293.4
     - 24.3
     - ``clknet_4_0__f`` (40.1 um)
     - 228.2
     - 290.4
     - 23.8
   * - ``u_fold_ram7``
     - ``clknet_leaf_17``
     - 289.2
     - 26.5
     - ``clknet_4_0__f`` (14.2 um)
     - 226.7
     - 287.2
     - 26.5
   * - ``u_power_ram0``
     - ``clknet_5_7__f``
     - 278.5
     - 24.6
     - ``clknet_4_3_0`` (15.5 um)
     - 228.1
     - 289.9
     - 24.3
   * - ``u_power_ram1``
     - ``clknet_5_7__f``
     - 277.5
     - 26.5
     - ``clknet_4_2_0`` (15.5 um)
     - 225.7
     - 285.3
     - 26.7

Net names drop their ``_clk_smp`` suffix. The gate and the BUFx12f behind it add 60 to 65 ps between the
gate's clock input and the memory pin, against about 25 ps for the buffer alone in 1.2, so the memories now
take nets one or two levels higher in the tree. Every pin's edge stays at 24 to 27 ps, far inside the macros'
227 ps limit, which the sign-off's electrical check also passed. The pins lie between 269.0 and 310.0 ps,
inside the registers' own spread at SS (273.1 to 319.1 ps), except ``u_fold_ram5`` and ``u_fold_ram0``, 4.1
and 1.8 ps before the earliest register; ``u_fold_ram5`` is the block's earliest sink.

The 40 um weight still serves, but it no longer decides: with every tree net a candidate, each memory found a
net of the right arrival within 40 um, and only ``u_fold_ram6`` (40.1 um) paid for distance, 0.1 ps. What
decided the choice in this release was the load that a gate's wire puts on its net, which the weight did not
count (section "What failed on the way").

Own clock report, 1.2 against 1.3: skew 33.4 against 50.1 ps (limit 80, margin 29.9 ps), insertion 301.1
against 319.1 ps (limit 350, margin 30.9 ps). The earliest sink is ``u_fold_ram5``'s pin at 269.0 ps and the
latest ``u_regs.cfg_nci_shift[3]`` behind its register gate at 319.1 ps. The tree builder itself gave
clk_smp 291.7 to 308.5 ps at placement against 270.5 to 296.0 ps in 1.2, with one more level (10 against 9)
on the new netlist's placement, so the registers' whole spread sits about 17 ps later than in 1.2 (mean 296
against 279 ps).

Gate enable paths
-----------------

The worst path into each kind of memory gate enable, timed by ``make worst-paths`` with the record run's
extraction and effective constraints:

.. list-table::
   :header-rows: 1

   * - group
     - setup, func SS
     - hold, func FF
     - hold, shift FF
   * - into the fold memory gates
     - +243.5 ps, ``u_seq.fold_valid`` to ``u_fold_ram1``'s gate
     - +161.1 ps, ``u_fold.write_buffer`` to ``u_fold_ram1``'s gate
     - +130.6 ps, ``rst_smp_n`` to ``u_fold_ram7``'s gate
   * - into the power memory gates
     - +440.2 ps, ``u_rst_smp.stage2`` to ``u_power_ram1``'s gate
     - +141.0 ps, ``u_power.ram_enable[0]`` to ``u_power_ram0``'s gate
     - +141.0 ps, the same path

The fold enable is a decode of ``fold_valid``, the position and the buffer select, eight cells from the
sequencer's register to the gate (616 ps of data path), and the gate's clock input sees its edge at 213.5 ps,
82 ps before the launching register's 295.0 ps, as the plan foresaw. Its margin is larger than the plan's
estimate of +190 ps. The power enables are registered, and their worst setup path is the reset's term
through the synchronizer. Nothing failed here, so nothing was changed.

Timing and clocks
-----------------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2
     - 1.3
   * - setup, func SS (sign-off)
     - +95.8 ps
     - +89.9 ps (``u_dft1.odd_sum`` to ``odd_product``)
   * - setup, shift SS
     - +664.7 ps
     - +778.5 ps
   * - hold, func and shift FF
     - +15.8 ps
     - +15.5 ps
   * - clk_smp skew (sign-off)
     - 32.8 ps
     - 40.4 ps
   * - own clock report, skew / insertion at SS
     - 33.4 / 301.1 ps
     - 50.1 / 319.1 ps
   * - port registers from the mean, func / shift at SS
     - 15.4 / 23.5 ps
     - 8.8 / 24.2 ps
   * - SLVT share
     - 10.44%
     - 6.75% (4,138 of 61,274)
   * - placed cells (no taps or macros)
     - 62,095
     - 61,274
   * - static IR drop, VDD / VSS
     - 2.10% / 1.19%
     - 1.56% / 0.86%
   * - rules report
     - 0 / 0 um / 0
     - 0 / 0 um / 0 (197 trunk nets)
   * - power on the workload
     - 82.3 mW
     - 65.1 mW

The placed cells stay below 1.2's: the ten gates came in and 779 fewer repair and hold buffers were placed.
The IR drop fell with the memories' power, and the worst VDD point is still at a fold memory.

Worst paths
-----------

``make worst-paths`` on the record run, against the 1.2 release run:

.. list-table::
   :header-rows: 1

   * - group
     - setup, func SS, 1.2 / 1.3
     - hold, func FF, 1.2 / 1.3
   * - array register to register
     - +94.9 / +91.0 ps
     - +16.0 / +15.8 ps
   * - into the fold memories
     - +223.6 / +286.3 ps
     - +24.9 / +20.4 ps
   * - out of the fold memories
     - +238.5 / +156.1 ps
     - +210.4 / +201.3 ps
   * - into the power memories
     - +586.0 / +593.6 ps
     - +23.4 / +19.5 ps
   * - out of the power memories
     - +216.9 / +181.2 ps
     - +176.7 / +172.3 ps
   * - from smp inputs
     - +299.8 / +326.5 ps
     - +30.0 / +20.5 ps
   * - from rpt_ready
     - +140.9 / +107.7 ps
     - +31.4 / +29.3 ps

The path out of a fold memory lost 82 ps of setup. Its launching pin (``u_fold_ram1``, 308.7 ps in the
sign-off's timing) now comes 56 ps after the capturing ``u_fold.write_data`` register (252.4 ps), where the
1.2 fold pins sat at 282 to 300 ps. The read itself takes 240 ps of the path in the typical-only view. The sign-off's worst setup path is now in a DFT pipeline (+89.9 ps), with
the array's lane accumulators 1 ps behind. Memory figures rest on the typical-only views and are estimates.

What failed on the way
----------------------

Six layouts of the gated RTL were run to routing (``runs.csv`` rows ``gated_*``), each judged by the own clock
report and the rules report on the routed database:

.. list-table::
   :header-rows: 1

   * - trial
     - skew / insertion
     - what it showed
   * - the 1.2 choice, gate in the pin's place
     - 62.0 / 331.7 ps
     - Seven fold gates took one net near the fold channel. Routed, its 51 fF gave it a 46 ps edge, and its
       registers (``u_fold.add_chip``) came last, 30 ps after the rest.
   * - each candidate charged for its loads' delay
     - 62.3 / 331.5 ps
     - The same choice: the placement estimate charged 2 to 9 ps a gate, less than the other nets' distance
       from the target.
   * - one gate per leaf-level net
     - 70.5 / 338.6 ps
     - With 60 ps behind the gate, the leaf-level nets left brought the fold pins 25 to 47 ps late.
   * - every tree net a candidate, one gate each
     - 62.3 / 330.3 ps
     - Most memories near the mean; ``u_fold_ram5`` still late at 330.3 ps.
   * - two gates per net
     - 51.4 / 320.0 ps
     - Clock met with margin, but the rules report failed: ``clknet_leaf_12`` kept a 0.524 um M5 segment
       to the CFAR_SCALE gate's pin through three rounds of routing.
   * - trunk cells out from under M6 strap pairs
     - 50.1 / 319.1 ps
     - That pin lay under the middle of a pair of M6 supply straps (132.129 to 132.801 um), 0.52 um from
       any free M6 track. The tree stage now moves such cells two rows (36 here); the rules report reads
       0 / 0 um / 0. This is the release layout.

The first three trials also showed the estimate's bias: at placement the memory pins read 31 to 37 ps later
than on extracted wires, and the registers' mean about 31 ps later.

Not checked
-----------

- The gates' enables were timed at SS and FF only through the sign-off's and the worst-path reports; no
  gate-level simulation with delays was run.
- The power figure rests on the macros' typical-only views and the specification's fixed IR figure per macro,
  so it is an estimate; the activity comes from a run without cell delays.
- The 1.2 power table was read from the 1.2 release run's files; that run was not repeated.
