Release 1.7
===========

Release 1.7 mends three faults of release 1.6's function that show at the ports, and lays the block out
again in the frozen outline with the 46 spare clusters. Release 1.7 is commit 4c35650. Unless a line says
otherwise, the figures come from the whole sign-off run with ``--record`` on the working build of commit
298a497 (``runs.csv`` row ``record_1_7``), whose sources of the layout, bench and sign-off are those of
4c35650 (the later commit moves an own CI step only), and the 1.6 figures from the release run of commit
d5d1fa2.

Release run
-----------

``make signoff`` at the release bars from a clean checkout of commit 4c35650, with an empty build folder and
no HOME, at 4 jobs (``runs.csv`` row ``release_1_7``). CI ran beside it on the same machine for its first 17
minutes. Excerpt of its log (``build/checks/signoff.log`` and the closing lines of ``make signoff``)::

    PASS  drc          3 of 3 items passed, 3441 s
    PASS  gatesim      24 of 24 items passed, 3610 s
    PASS  mutants      2 of 2 items passed, 3833 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS danube_acq: 31 passed; not applicable: antenna, levels, faults
    gate activity: PASS 48 lane quad gates within 5% of their share in 8 running tiles; the run masks no tile, so the masked-tile rule judged nothing
    sign-off failures: none
    make signoff exit 0 in 4232 s

Its final DEF equals the working build's byte for byte (md5 528facb1bc19fe2eb5122286cf0ea615), and its
abstract and SS and FF models equal the committed ``views/``. The sign-off command took 3,844 s against 2,634 s
in the 1.6 release run, most of the difference in DRC (3,441 s to its end), while CI shared the machine. The
machine's used memory peaked at 21.6 GB with CI beside the run and at 15.2 GB after CI had ended (``free``,
sampled every 20 s).

The faults
----------

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - fault
     - cause
     - mend
   * - The trim's Q part overflows for x = -8 - 8j at gain -2 - 2j (TRIM 0x8080): Q = 2,048 should give
       t = +7, and the surface word at that delay read 0x00400040 for 0x00380038.
     - ``acq_input`` summed ``product_iq + product_qi`` (and ``product_ii - product_qq``) in 12 bits, the
       width of ``round_saturate``'s argument, so 2,048 wrapped to -2,048 and saturated low. The products lie
       in -1,016 to 1,024, so only this sample and gain reach 2,048.
     - Both sums and the argument are 13 bits wide.
   * - A CTRL write performed at E3, the third rising clk_smp edge after the edge E0 that takes a SINGLE
       run's last sample, was undone: RUN = 1 written there read back 0 and no run followed.
     - ``acq_seq`` registers ``seq_single_stop`` at E3 from SINGLE as it stood before E3, and ``acq_regs``
       cleared RUN at E4 on it whenever no CTRL write was performed at E4, so the write at E3 was overridden
       by a decision taken from the value it replaced.
     - The clear is suppressed when a CTRL write was performed at the previous edge
       (``ctrl_performed_last``). The interface's run control now states when the block takes SINGLE.
   * - A read in flight at a clk_smp reset could change its data under the port's capture.
     - The clk_smp reset returned the access sequence to IDLE and cleared the acknowledge, while the request
       level, which no reset clears, stayed high, so a request that the clk_reg side had already seen
       acknowledged was executed again and ``held_rdata`` reloaded at a time set by the reset pin, up to the
       clk_reg edge that took it.
     - A request counts as answered (``answered``) from its acknowledge until its level falls, also through
       a clk_smp reset, and IDLE acknowledges an answered request again with the data already held instead
       of executing it. The crossing's reason in the sign-off configuration and the plan's section "Clocks,
       resets and test" say so.

For the third fault we first considered keeping the acknowledge high through the reset while the request is
up. That keeps the data steady too, but by our reading of the RTL an acknowledge raised in the two clk_smp
cycles before the internal reset acts would then reach ``reg_ack`` at the fourth clk_reg edge after the pin
falls, which "Resets" in the interface specification excludes; that variant was not simulated. With ``answered`` the acknowledge is still cut by the reset as in 1.6, and
the one after the reset carries the same data, so both rules hold. ``answered`` has no reset: it follows the
request level, which the clk_reg reset clears, and ``make sim-reset`` saw no unknown output after reset
(322 clk_smp and 36 clk_reg samples).

Tests
-----

Each fault has a test in the testbench, appended to the end of one of the twelve runs, since the sign-off
takes no more: ``trim_extreme`` (a new model case) to ``equal_beams,floor_unity``, ``single_stop_write`` to
``ready,floor_between,gap_single`` and ``reset_read`` to ``reset_smp,floor_register,gap_reset_smp``. Each
failed on the 1.6 RTL, built beside the bench:

- ``trim_extreme``: ``BENCH FAIL surface near delay 100 after case trim_extreme: 990 reads 00400040,
  expected 00380038``, after the report check (power 64 for 56).
- ``single_stop_write``: eight trials with the write performed at E1 to E8; only E3 failed, ``CTRL 00000000
  after a CTRL = 0x1 write performed 3 edges after the last sample of a single run, expected 00000001``.
- ``reset_read``: 216 reads of GROUPS = 0x1F with a clk_smp reset of 27 starts and 8 lengths. On the 1.6 RTL
  51 reads returned the reset value with ``reg_ack`` at the first or second clk_reg edge after ``rst_smp_n``
  rose, too early for a read executed after the reset. On the 1.7 RTL 154 return 0x1F and 62 return 0, the
  latter at the third (35) or fourth (27) edge.

``make fault-mutants`` keeps this shown: it plants each fault again as one changed line and requires the
run to fail in its test (404 s on the working tree; CI runs it). The twelve runs took 22.9 s of RTL
simulation in the record run (1.6: about 21 s).

Layout
------

The same scripts, but for one change. The first layout with them failed the sign-off's electrical check
(``signoff --only power,slack,electrical,clocks,drc``)::

    FAIL  electrical   11 of 13 items passed, 494 s
            fail slew/func/SS: 27 pins over; worst load_slew12982/A 0.3556 ns (at most 0.32),
            u_regs.drop_count[3]$_DFFE_PP_/SE 0.3526 ns (at most 0.32)

All 27 pins hang on one net behind ``rebuffer59``, a BUFx2 that the repair at global route had added to
scan_en's tree after the tree was sized, driving 26 scan-enable pins and a buffer over about 90 um. The
layout tool's timer reads no slew on these nets, since case analysis holds them, so the flow's repair and
reports did not see it. The sizing rule of scan_en's tree now runs again after each repair
(``flow/scan_enable.tcl``); it resized two cells after the global-route repair and none after the routed
one, and the next run passed all 13 electrical items. The whole flow to GDS takes about a minute from global
route and under three minutes from synthesis on this machine.

The floorplan check then failed the intact clk_reg chain (``chain 17 does not reach scan_out[17]``), since
placement's repair put a pair of CKINVDCx20 cells on ``scan_in[17]`` and the check followed only BUF and INV
cells. It now follows HB and CKINV cells too, as the scan report already did.

Targets, 1.6 against 1.7
------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 18 18 24

   * - figure
     - 1.6
     - 1.7
     - run
   * - power on the workload (goal 63.0 mW)
     - 62.620 mW
     - 62.500 mW
     - sign-off runs; ``make power-table``
   * - setup, func at SS / shift at SS
     - +97.9 / +731.2 ps
     - +88.8 / +777.9 ps
     - sign-off runs
   * - hold, func and shift at FF
     - +14.6 / +14.4 ps
     - +14.3 / +14.3 ps
     - sign-off runs
   * - own clock report, skew / insertion
     - 44.3 / 312.1 ps
     - 44.6 / 311.0 ps
     - ``make clock-report``
   * - sign-off skew / mean clk_smp latency at SS
     - 40.0 / 262.2 ps
     - 39.4 / 262.8 ps
     - sign-off runs
   * - synthesized cells / registers
     - 54,154 / 16,656
     - 54,103 / 16,658
     - sign-off runs
   * - placed cells / cell area
     - 65,742 / 11,316.7 um2
     - 66,554 / 11,360.6 um2
     - sign-off runs
   * - SLVT share
     - 10.09%
     - 9.29%
     - ``make slvt-share``
   * - IR drop VDD / VSS
     - 1.55% / 0.86%
     - 1.55% / 1.27%
     - sign-off runs
   * - timed endpoints
     - 68,804
     - 68,812
     - sign-off runs
   * - coverage, mutants
     - 100%; 28 of 30, 20 of 20
     - 100% of 1,004 lines and 356 branches; 28 of 30, 20 of 20
     - sign-off runs
   * - spare reach
     - 32.8 um
     - 32.8 um
     - ``make spare-report``
   * - abstract
     - byte for byte 1.4's
     - byte for byte 1.4's
     - ``[[rebuilt]]``, ``make check-abstract``

``make worst-paths`` (setup at SS, hold at FF):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - group
     - 1.6 (ps)
     - 1.7 (ps)
     - 1.7 worst path
   * - setup: transform, register to register
     - +100.9
     - +88.9
     - ``u_dft3.odd_sum[2][5]`` to ``u_dft3.odd_product[2][17]``
   * - setup: array, register to register
     - +101.6
     - +96.2
     - ``u_beam[4].window[0][30]`` to ``u_beam[4].u_lane[1].u_lane.accumulator_q[16]``
   * - setup: tile / accumulator / drain gate enables
     - +423.7 / +391.3 / +392.8
     - +438.3 / +402.4 / +331.5
     - the drain gates' from ``u_rst_smp.stage2``
   * - hold: tile / accumulator / drain gate enables
     - +106.2 / +93.2 / +101.2
     - +113.4 / +103.0 / +99.1
     -

The transform path is the new layout's worst, 9 ps below 1.6's; the RTL change touches neither the
transform nor the array, so the difference is placement. Power by unit moved by 0.12 mW in all: the clock
tree's buffers 3.603 to 3.480 mW, ``u_beam`` 8.097 to 8.089 mW, and repair and hold buffers 1.261 to
1.302 mW. The gates' activity is 1.6's to the digit (``make gate-activity``: 0.67305 and 0.08607 of the tile
gates' rate).

CI
--

CI on a clean checkout of commit 4c35650 with an empty HOME passed all 23 steps in 1,009 s, beside the
release run on the same machine. ``fault-mutants`` (570 s, three bench builds of 127 to 145 s and its own
build on the RTL) now ends the first bench lane, which is the run's longest path.

What failed on the way
----------------------

- The first layout's scan-enable slew and the floorplan check's chain walk (section "Layout").
- CI at commit 298a497 passed 22 steps and failed ``fault-mutants`` in 14 s: in a lane of its own it built
  the shared bench folder at the same time as the floor mutants' lane, and the compiler's precompiled header
  broke. The target now builds its bench on the RTL in its own folder and runs in the first bench lane
  (commit 4c35650).

What stays unchecked
--------------------

- ``reset_read`` bounds the acknowledge of a read that returns the reset value from the third clk_reg edge
  after ``rst_smp_n`` rises, and the mended RTL meets it exactly at that edge, so the test has no margin in
  edge count. A port that reloaded the data later than the third edge would not be seen; the crossing's
  steadiness itself is argued from the RTL, not measured, since the bench may not look inside the block.
- ``single_stop_write`` takes the time from a run's last sample to its first report as the time at which
  every unit is idle, within 64 cycles; the specification does not state that.
- ``trim_extreme`` keeps CFAR_FLOOR at its reset value, since the model's tests fix the set of floor files.
- No test patterns were generated for the changed logic.
- The same cause was looked for by reading: no other sum in ``acq_input`` can leave its width (the pair sum
  lies in -16 to 14), no other register of ``acq_regs`` is cleared by a decision registered one edge ahead,
  and the write data crossing is taken by the clk_smp side only before it acknowledges. No sweep was run
  for them.
