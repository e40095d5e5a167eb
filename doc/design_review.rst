=============
Design review
=============

This table keeps the faults found by reading the plan before any design work. Each fault was shown with a
concrete failing case. Rows R1 to R10 come from the first reading and rows S1 to S6 from a second reading of
the fixed plan. Rows E1 to E4 come from a reading of the release 1.1 change, the CFAR floor made as an ECO on
the 1.0 routed database. Rows P1 to P5 come from a reading of the release 1.2 and 1.3 plan, rows Q1 and Q2 from
the records of release 1.1, and rows Q3 to Q5 from the records of release 1.2. Every fix is now part of the
specification. Bench runs are named by their plusargs. Rows Q6 to Q8, from the records of release 1.3, and a
second series S1 to S7, from the plan of release 1.4, stand in the section "Release 1.4" below; there, and in
the release 1.4 records, S1 to S7 name that section's rows. Rows G1 to G4, from the plan of release 1.5, stand
in the section "Release 1.5".

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - row
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - A registered ``rpt_ready`` breaks the handshake. Ready low until cycle 4 and high from cycle 5 is seen a
       cycle late, so one report is taken twice, and when ready falls a shown report is lost. Dropping
       ``rpt_valid`` for a cycle instead withdraws it before acceptance and can livelock a receiver whose
       ready follows valid.
     - serious
     - ``rpt_ready`` is the one unregistered input and drives the load enable of the registered
       ``rpt_valid`` and ``rpt_data`` stage.
     - ``+test=ready``, with ready held high, toggling every cycle and registered from ``rpt_valid``
   * - R2
     - ``rst_smp_n`` low for 20 cycles in a run with no register write. The register file's clock gate stays
       closed, so RUN, GROUPS, CODE and BEAM_MASK keep their values and the run restarts on release. At
       power-up the gated flops stay unknown.
     - serious
     - Every ``acq_clock_gate`` enable is or'ed with its domain's reset, and the enable logic runs on the
       ungated clock.
     - ``+test=reset_smp`` (reset while idle with beams masked, then every register read), the four-state
       reset simulation of the netlist
   * - R3
     - L = 11, pass 1, d0 = 11. The pass needs words 2 to 131 (130 words) but read 129, so positions 524 and
       525 never enter the window and delays 20 and 21 lose the term of chip 126. L = 15 needs 131 words.
     - serious
     - S(p) = 127 + floor((r + L - 1) / 4) words with r = d0 mod 4, a window of floor((r + L - 1) / 4) + 1
       words. The RTL applies r by rotating the fold words it reads, so each lane taps a fixed slot.
     - ``model/check_schedule.py`` against a direct correlation for every L from 10 to 16 with c(126) not
       zero; the bench at LANES = 10; ``make sim-odd``, the bench's basic, workload and wrap runs on the RTL
       at L = 11
   * - R4
     - NCI_SHIFT = 0, GROUPS = 31 and a path of 20,000 a group at beam 4, delay 200. The peak and its four
       neighbours all saturate at 65,535. A strict maximum finds no candidate, and a non-strict one fills all
       eight reports with the one path.
     - moderate
     - Strictly greater than the neighbours at beam b-1 and delay d-1, not smaller than those at b+1 and
       d+1, both circular. The report has a saturation flag.
     - ``+test=plateau``, exactly one candidate with the flag set
   * - R5
     - BEAM_MASK takes beam 2 only. The gated tiles of beams 1 and 3 hold stale or unknown drain values,
       which enter the power sums and the neighbour test, so the run reports none or goes unknown.
     - moderate
     - A masked beam's magnitude is forced to 0 before the power sum, so it adds nothing to the noise sum and
       never blocks the neighbour test.
     - ``+test=mask``, one beam unmasked, all masked (one none report), masked beams read 0
   * - R6
     - Cell (b, 0) needs delays 490 to 505 and 507, and cell (b, 507) needs 3 to 18 and 0. One scan of 508
       reads gives the first and last 18 delays partial windows.
     - moderate
     - The CFAR reads 544 words (delays 490 to 507, 0 to 507, 0 to 17) and judges each cell once. The cycle
       table counts them.
     - ``+test=wrap``, paths at delays 0 and 507
   * - R7
     - RUN = 1 is performed on clk_smp, and ``rst_smp_n`` pulses before the acknowledge crosses. After
       release the request is still up, so RUN = 1 is performed again and a run starts on reset values of
       CODE, TRIM and GROUPS.
     - moderate
     - A clk_smp reset sets SMP_RESET, and while it is set a RUN = 1 write is refused and sets WRITE_ERR.
       RUN_COUNT and DROP_COUNT are the reliable record where a clear of a status bit is repeated.
     - ``+test=reset_smp``, reset swept across a request's lifetime, access in the first cycle after release
   * - R8
     - 0.48 x 210 x 140 um less 5,698 um2 of macros leaves 8,414 um2 for cells, but a recount gives about
       9,400 um2 and 57,000 cells at L = 12 (53,000 at L = 10). Padding takes another 10% of the rows
       outside the utilization figure.
     - moderate
     - A script computes the outline from the first synthesis at the chosen L, and the density budget states
       the padding.
     - first synthesis run record, floorplan check of utilization
   * - R9
     - About 18,500 clk_smp flops at L = 16 give 1,160 flops a chain over 16 chains, above 1,000.
     - moderate
     - N = ceil(clk_smp flops / 1,000) + 1 chains in all: ceil(flops / 1,000) on clk_smp, each of at most
       1,000 flops, and one on clk_reg. N is fixed with LANES at the first synthesis, before the ports freeze.
     - scan shift simulation and the floorplan check
   * - R10
     - The 500 ps output budget less 350 ps of insertion delay leaves about 104 ps for the ``rpt_*`` paths.
     - not taken as stated
     - The budgets count from the mean clock arrival at the port registers, so the launch insertion delay is
       not charged in full. What holds is taken in. The port registers are LVT or SLVT flops against their
       pins, clocked within the clock check's window of the mean, with the 5 fF port load in the
       constraints.
     - placed and routed timing of the smp and rpt paths; clocks check of port registers
   * - S1
     - With SMP_RESET cleared after programming, a clk_smp reset between the programming and the clear, or a
       clear that the port repeats after a reset, leaves SMP_RESET at 0, and RUN starts on cleared
       configuration.
     - serious
     - The programming sequence clears SMP_RESET first, then writes the configuration, then RUN.
     - ``+test=reset_smp``, reset between each pair of the sequence's writes
   * - S2
     - With one active antenna the peak is equal in all eight beams. The strict circular beam comparison
       rejects every beam, so the path gives no candidate.
     - moderate
     - When all eight beams are equal at a delay, beam 0 passes the beam comparison and the others fail it.
     - ``+test=equal_beams``, exactly one candidate at beam 0
   * - S3
     - A reported delay had no stated time origin, and the pairing of samples into chips depended on the
       cycle at which RUN took effect.
     - serious
     - Valid samples are counted modulo 1016 from the first after the clk_smp reset, and runs start at count
       0. Delay d puts the symbol boundary at count 2d mod 1016.
     - ``+test=basic`` and ``+test=workload``, reports match the model whatever cycle RUN arrives in
   * - S4
     - The reset was asserted asynchronously into flops that use it synchronously and into clock-gate
       enables, so ``rpt_valid`` could go metastable and gated clocks could give runt pulses.
     - serious
     - ``acq_reset_sync`` synchronizes both assertion and release. The minimum pulse is four cycles.
     - crossings check of the sign-off, ``+test=reset_smp``
   * - S5
     - A complete surface could not be held for reading. Clearing RUN aborts, which leaves a partial surface
       if too early, while too late the next run is already overwriting it, and no status bit tells which.
     - moderate
     - CTRL.SINGLE ends the runs after the current one and keeps its surface, and STATUS.SURFACE_VALID shows
       when a complete surface is held.
     - ``+test=basic``, a SINGLE run with the whole surface read
   * - S6
     - The clock trunk rule and its report took only clk_smp, so clk_reg's trunk could route off M6 and M7
       unreported.
     - moderate
     - The rule and the rules report take the trunk nets of every defined clock, including those after clock
       gates.
     - rules report on the routed database
   * - E1
     - The bench's register model has no entry for 0x007, so it expects 0 there, while the patched block
       reads 1 after each clk_smp reset. The busy run writes all ones to 0x007 while BUSY = 1 and expects
       BUSY alone in STATUS, but release 1.1 refuses that write and sets WRITE_ERR. ``+test=busy``,
       ``+test=reset_smp``, ``+test=reset_reg`` and ``+test=crowded`` fail on the patched RTL, and so do the
       start-state runs.
     - moderate
     - The bench patch gives 0x007 its field mask (0xFFFF) and reset value (1) in the register model and
       drops it from the undefined-address writes. The 1.0 runs are otherwise unchanged.
     - all twelve bench runs and the start-state runs on the patched RTL and on the ECO netlist
   * - E2
     - The floor term feeds the candidate slot registers, whose fan-in cone holds 24 comparators and 64
       multiplexer bits (800 to 1,200 cells). A new synthesis names its gates differently from the database,
       so copying the whole cone removes every 1.0 gate in it. The frozen placement check counts each removed
       cell, and cells_added overshoots its goal.
     - serious
     - The patch is a small edit of the 1.0 netlist that keeps every 1.0 net whose function is unchanged.
       A 1.0 cell that must go is listed by name among the exceptions, with its reason.
     - the frozen check of the ECO sign-off and its cells_added and cells_moved goals
   * - E3
     - The new clock gate takes its clock from the net that feeds the other configuration gates. That net
       drives clock gates, so it is a trunk net, and the new pin reroutes it. The router may also move
       neighbouring wires and trunks, while the frozen clock tree check compares only cells, places and sink
       drivers, so nothing holds the trunk wires.
     - serious
     - That net is named as the one changed trunk net. The frozen layers hold M6 and M7 with their vias,
       except the nets the patch rewires, and the rules report runs on the ECO database.
     - the frozen check of the ECO sign-off, the rules report and the clock report on the ECO database
   * - E4
     - Reported powers in the cases run from 1,698 to 65,535, and the floor runs as first planned keep F
       away from every candidate's power. A floor compare written as P > F passes every run, and that mutant
       survives.
     - moderate
     - ``+test=floor_tied`` runs the crowded case with F = 9,330, which keeps both tied 9,330 reports (five
       in all), and with F = 9,331, which drops them (three). ``+test=floor_plateau`` sets F = 65,535 and
       keeps the saturated report.
     - ``+test=floor_tied``, ``+test=floor_plateau``, and the mutant run on the patch
       (``make eco-floor-mutant`` in release 1.1, now ``make floor-mutant``)
   * - P1
     - The release 1.1 bench was built by the simulator into one C++ function of 32 MB, because every test,
       and the stop logic in ``fail`` at each of its 2,311 call sites, was copied into the one process that
       ran the tests. The sign-off's ``--only design,bench`` took 957 s where the 1.0 bench took about a
       minute, the floor bench check 3,844 s of the 1.1 release run, and CI 2,237 s against its 20 minutes.
     - moderate
     - Each test runs in a forked process of its own, and ``fail`` only counts and prints, while a process of
       its own stops the run after ten failures. The tests, runs and checks are those of 1.1.
     - ``--only design,bench`` 48 s, largest generated file 1.4 MB (testbench notes, section "Build time");
       CI's time (run record "Release 1.2 layout")
   * - P2
     - A candidate at exactly the floor existed only at beams 1, 3 and 7, so a floor compare made P > F in
       another beam passed every run. 0x007 was not among the reset_reg run's cut-off writes, and the
       start-state runs skipped the floor tests.
     - moderate
     - ``floor_beams`` (run ``wrap,floor_beams``) sets the floor at exactly a candidate's power at beams 0, 2,
       4, 5 and 6. ``reset_reg`` cuts CFAR_FLOOR writes off at twelve offsets. ``make sim-start`` runs every
       floor test from all ones and all zeros.
     - ``make floor-beam-mutant``, which fails a run for the compare made P > F in each beam alone;
       ``+test=reset_reg``; ``make sim-start``
   * - P3
     - The release 1.2 tree script takes each macro clock pin off its net, builds the tree and then looks for
       the leaf buffers below that net. With a gate driving the pin, the pin's net has no buffer below it, the
       mean arrival divides 0.0 by 0 and the stage stops. A repair that started at the gate's input would hang
       the macro on an ungated buffer, keep 2.69 mW a macro and miss the 70.0 mW goal. CI stops at global
       placement, so only ``make signoff`` would show it.
     - serious
     - The gate's clock input takes the macro pin's place: it is off its net while the tree is built and is
       then joined to a tree net near its memory, the arrival still judged at the macro pin. A memory pin that
       no gate drives stops the stage with an error.
     - the own clock report, which lists each memory pin behind its own gate; the power goal (run record
       "Release 1.3")
   * - P4
     - The macro clock pin is 25 fF with a 227 ps transition limit. The x1 gate at SS gives about 144 ps of
       delay and 291 ps of edge into it, so the electrical check fails on all ten pins, and fed from a leaf
       net the pin arrives near 380 ps against the 350 ps insertion limit.
     - serious
     - The strong buffer of release 1.0 stays between the gate and the macro pin.
     - the sign-off's electrical check and the own clock report's memory edges (run record "Release 1.3")
   * - P5
     - The bench runs are listed in the design description, which the lock did not hold, so deleting
       ``+test=wrap`` left every locked file equal. A failing run could also be listed under the locked
       pending row ``*``, and CI accepts a partial verdict.
     - moderate
     - The design description is locked with the testbench and the cases for release 1.3. A pending row can
       still list a miss, as the project's rules require, but the release bars pass nothing that is open.
     - the lock check in CI; the release 1.3 release run at the release bars
   * - Q1
     - Release 1.1's setup margin was +25.8 ps against 1.0's +79.7 ps, through the read multiplexer, then the
       ECO's join, into ``held_rdata[3]``. The own clock report read 74.7 ps of skew and 333.5 ps of insertion
       against 80 and 350 ps, from the new register's 108 um clock branch and its gate.
     - moderate
     - Release 1.2 synthesizes the change with the rest and lays the block out afresh, so the joins and the
       branch are gone. The fresh layout at first reached only +41.4 ps in the flow's timing, since repair
       stopped at 10 ps, and placed the west fold memory's clock pin 62 ps early. Setup is now repaired with 40
       and 70 ps in hand, and each memory takes the tree net that brings its pin nearest the registers' mean
       arrival, its own buffer counted.
     - release run of 1.2, the own clock report (run record "Release 1.2 layout")
   * - Q2
     - ``flow/eco_floor.tcl`` opened with a header that named a file that does not exist
       (``flow/stage_eco_floor_place.tcl``).
     - minor
     - The floor ECO stage is retired from the head, so the file is gone. It stays as it was in commit
       d2e5607, which ``make release RELEASE=1.1`` rebuilds.
     - none at the head
   * - Q3
     - The frozen table holds ports, pins, pin order and outline, and the macros' places and orientations
       were compared once with release 1.1's by ``diff``. A floorplan edit that moved a macro would pass
       every check.
     - moderate
     - The floorplan check holds each macro's place, orientation and status, the rows and the tracks to the
       plan's values (section "Floorplan").
     - ``make check-floorplan-macro-selftest``, which fails the check with one fold macro moved by one site;
       CI's floorplan step
   * - Q4
     - The memories' clock choice counted each um beyond 40 um as a ps, a weight set from ``u_fold_ram0``
       alone. With a gate and a buffer ahead of each pin the arrival at every candidate net shifts, and the
       choice is made again.
     - moderate
     - The choice was made again with the gates. Their 60 ps called for nets above the leaf level, so every
       tree net is a candidate. The first trial put seven fold gates on one net, whose registers then came
       last, so a candidate is charged for what it delays its own loads and takes two gates at most. The 40 um
       weight is kept (run record "Release 1.3", section "Memory clocks").
     - the own clock report and the sign-off's electrical check on the 1.3 database; the memories' clock table
       of the run record
   * - Q5
     - In the idle sweep of ``reset_reg`` every CFAR_FLOOR write cut off by the clk_reg reset was still
       performed, so a port that dropped such a write half done is not shown by this register. The bench is
       locked.
     - minor
     - It stays a listed weakness of the locked bench. A stand-in bench outside the lock sweeps the reset over
       the whole request and sees both outcomes.
     - ``make regport-cut`` and ``make regport-cut-mutant`` (testbench notes); the README's open items


Release 1.4
===========

Rows Q6 to Q8 come from the records of release 1.3, and rows S1 to S7 from a reading of the plan of release
1.4 (spare cells for metal-only changes) against them.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - row
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - Q6
     - The own clock report's margins fell in 1.3 to 29.9 ps (skew 50.1 ps) and 30.9 ps (insertion 319.1 ps),
       against 46.6 and 48.9 ps in 1.2. The registers sat about 17 ps later behind one more tree level, and the
       earliest sink was a memory pin (``u_fold_ram5``, 4.1 ps before the earliest register). A later metal
       change spends these margins.
     - moderate
     - Release 1.4 aims at 1.3's margins at least and names the sinks that set each end.
     - the own clock report on the 1.4 database (run record "Release 1.4", section "Clock report")
   * - Q7
     - The memories' clock choice (a gate's load charged to its net, two gates a net) was set from the trials of
       one placement; fixed spares change the placement.
     - moderate
     - The choice is made again on the 1.4 placement by the same rules, and its table recorded.
     - the memories' clock table of the run record "Release 1.4"; the sign-off's electrical check
   * - Q8
     - The tree stage moves trunk cells two rows out from under M6 strap pairs after the tree is built. A spare
       cluster fixed in those rows would leave the move no site, or legalization would push a trunk cell
       elsewhere, and the rules report would fail on trunk length off M6 and M7.
     - moderate
     - Clusters keep off the rows under each M6 strap pair and two rows beyond each side of it.
     - the rules report on the 1.4 routed database
   * - S1
     - A spare flop whose clock pin is tied low has no clock in the constraints, an unclocked endpoint, and a
       later change that joins it to a leaf net adds an unbalanced sink to that net.
     - moderate
     - The spare flops' clocks hang on the clk_smp tree as ordinary sinks, balanced with the registers; their
       data, scan and scan-enable inputs are tied low.
     - the constraints check of every stage and of CI's early sign-off; the own clock report, which counts
       them among its sinks; the spare report's clock trace
   * - S2
     - Taps are placed at the floorplan, so a cluster fixed at a raw grid point overlaps a tap or leaves its
       padding no free site, and legalization fails or moves a tap.
     - moderate
     - A cluster takes the free place nearest its point, clear of taps, end cells and the band inside each
       edge's span of frozen pins; the spare report gives the real places and the moves.
     - the spare report and its self-test; the sign-off's tap check
   * - S3
     - The [frozen] base_layers check keeps every cell in its place, fill included, so a metal change whose
       repair buffers a net fails it.
     - moderate
     - A metal-only change repairs nothing by insertion; a buffer it needs is a cluster's spare buffer (plan,
       section "Metal-only changes").
     - the [frozen] check of the metal-only level, when a change is made
   * - S4
     - The stitch stage ended by destroying every tie cell whose output net had at most one pin, matched by
       master over the whole block. Each spare TIEHI's output is open, so all would go.
     - serious
     - The removal takes only the tie cells that drove the scan outputs before stitching, and never a spare.
     - the spare report, which fails on any master count that differs from the cluster table
   * - S5
     - On a grid from the core's corner the points stop short of the east and north edges; on the centred
       grid a column at x = 63.558 um lies inside the east fold halo, and dropping its points breaks the 35 um
       reach.
     - moderate
     - The grid's origin is stated (plan, section "Release 1.4"), and a point in a halo, a removed row piece, a
       blocked row or a port band moves to the nearest free place; only a point inside a macro itself has no
       cluster.
     - the spare report's reach (at most 35 um) and its self-test, which leaves one cluster out
   * - S6
     - A register added by a metal change on a gated leaf captures only with that gate's enable, and a cluster
       near the register port could be taken for clk_reg; the crossing and RTL checks then fail.
     - moderate
     - Every spare flop hangs on the ungated clk_smp tree; a change that needs an enable builds a hold
       multiplexer from a spare AOI22, and a change in the clk_reg domain takes no spare flop.
     - the spare report's trace of each spare flop's clock to clk_smp through no gate
   * - S7
     - The 1.3 trials gave 50.1 to 70.5 ps of skew and 319.1 to 338.6 ps of insertion, so a new placement may
       miss 1.3's margins while meeting the locked 80 and 350 ps; and the port registers have no place yet when
       the spares go in.
     - minor
     - The locked limits bind, and a miss of 1.3's margins is recorded with its cause and what was tried. The
       keep-out is a band 10 um deep inside each edge's span of frozen signal pins.
     - the own clock report; the spare report's distances from the bands


Release 1.5
===========

Rows G1 to G4 were raised against the plan of release 1.5 (the sample-gap flag and revision 2, made in metal
alone on the 1.4 routed database) before any of its scripts was written. All four were fixed in the plan,
whose section "Release 1.5" gives the change as built.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - row
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - G1
     - A SINGLE run (CTRL = 0x3, GROUPS = 0) takes its last sample and RUN falls, while BUSY stays 1 for about
       7,160 cycles of correlation and CFAR. A flag qualified by BUSY, as first planned, is then set when the
       front end drops ``smp_valid``, and the host reads STATUS = 0x030 for a run that was not stretched. A gap
       in the up to 200 BUSY cycles after an abort does the same.
     - serious
     - The flag is set by RUN (``u_regs.cfg_run``) and no sample taken. The interface specification states
       that RUN falls at the fourth edge after the edge that takes a single run's last sample, so a gap at
       the first three edges still sets the flag.
     - the patched bench's ``gap_single`` test (run ``+test=ready,floor_between,gap_single``): a gap from the
       fourth edge after a single run's last sample, with BUSY 1, leaves SMP_GAP 0, and a gap at the third
       edge sets it; ``gap_edges``, with a gap after an abort while BUSY is 1
   * - G2
     - Release 1.1's ECO saw the router move M6 and M7 wires of unchanged nets in five of six trials. The 1.5
       keep list held no layers, and clock_tree compares sinks and gate places, not wires, so a moved clk_smp
       trunk wire would pass every check and leave the clock figures unfounded. A trunk segment below M6
       longer than 0.5 um fails the rules report, with no repair possible in metal.
     - serious
     - Every unchanged net is held as fixed special-net shapes, the changed nets are routed on M2 to M5 and
       spliced back only if every component, every unchanged net and all M6 and M7 wiring equal the start
       DEF's, and the [frozen] table keeps V5, M6, V6, M7 and V7. Release 1.1's way (unchanged nets held
       below M6 in one incremental route) was tried first and moved unchanged pin access in two trials.
     - the stage's splice check; the metal level's [frozen] check; the rules report and the clock report on
       the changed database; the layer comparison (``make gds-layers``)
   * - G3
     - STATUS[5] and ID[9:8] are constants in 1.4, so any join sits in series ahead of the ``held_rdata`` D
       pin, built of x1 spares. A series gate with about 30 um of wire on each side costs about 110 ps at SS,
       against a block worst of +88.0 ps, and 1.1's join on the same multiplexer bound the block at +25.8 ps.
       A nine-hop x1 decode at about 50 um a hop has -54.5 ps.
     - serious
     - 1.4's slack into ``held_rdata[5]``, ``[8]`` and ``[9]`` and at the flag's inputs is read first and
       written into the plan as the budget. Bit 5 joins through the AND leg of its load gate, off the read
       multiplexer's path. Bits 8 and 9 take two x1 gates at the load gates' outputs, since cutting bit 8's
       address-0 leg would route two nets with M6 and M7 wiring anew. The change's gates sit in three clusters
       and cross between them on a spare BUFx4.
     - ``make metal-budget``; the new paths' setup at SS and hold at FF in the run record of the release
       run; the metal level's timing checks
   * - G4
     - The plan's section "Metal-only changes" kept the spare flops' SI and SE tied, so an added register was
       not scanned, and the scan and floorplan checks failed on any spare flop on a chain and on a chain
       length other than 1.4's.
     - moderate
     - The used spare flop joins the nearest clk_smp chain in metal (chain 2, 970 to 971 flops), with a spare
       inverter pair on the hop to the next flop for hold in shift. That section is amended, the stage writes
       its own chain report, and the checks accept a spare flop on a chain only where that report lists it.
     - the scan shift simulation through chain 2 on the changed netlist; ``make
       scan-spares-chained-selftest`` and ``make floorplan-spares-chained-selftest``

Release 1.6
===========

Rows J3 to J5 and K1 and K2 were raised against the plan of release 1.6 (release 1.5's function in the RTL and
the array's drain and accumulator registers gated) before its RTL was written, and hold for the design as
built. Rows J1 and J2 gave the reason to keep the polarity inverters and need no cover.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - row
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - J3
     - The block's worst setup path in 1.4 and 1.5 (+88.0 ps) runs from ``u_dft2.odd_sum`` to
       ``odd_product``, not through the array, and the array group (+88.7 ps by the worst-path report) holds
       no polarity inverter, so neither near-critical group gains from complement storage.
     - moderate
     - The worst-path report names both groups, and the gates' enable paths as well, before and after the
       respin.
     - ``make worst-paths`` on release 1.5's layout (``PATHS_BEFORE_1_6=1``) and on 1.6's, in the run record
       "Release 1.6"
   * - J4
     - The locked bench fails the ID check on the 1.4 RTL, the rolled-in RTL stops the metal level's patch
       step, and the metal level's configuration includes limits that the lock no longer holds, so any one
       part of the change fails CI alone.
     - serious
     - One commit takes the lock, applies the patches to the sources and retires the metal level's
       configuration, CI steps and sign-off inputs; ``make release RELEASE=1.5`` builds the 1.5 metal stage
       from its commit.
     - CI of that commit; ``make release-1.5-compare``, whose rebuild equals the 1.5 release run's final DEF
   * - J5
     - The project's own mutant steps find their lines by RTL text (the floor compare, the register-port
       cut, the reset cut, the start-state bench's registers), so an RTL change that rewrites those lines
       stops them.
     - moderate
     - The respin's RTL change touches none of those lines (it changes ``acq_beam``, ``acq_lane``,
       ``acq_seq``'s port list and the top's wiring), so the steps run unchanged.
     - the floor, floor-beam, regport-cut and start-state steps and their self-tests in CI
   * - K1
     - An accumulator enable without its ``pass_start`` leg passes every locked run, since each locked case
       starts with a minus chip, and the equivalence check compares the 1.6 netlist with the 1.6 RTL only.
     - serious
     - Assertions in ``acq_beam`` that ``quad_start`` and ``quad_nonzero`` each open the accumulator gate
       and ``quad_end`` and the drain term the drain gate, whenever the tile runs; an own run with a
       model-generated case whose chip 0 is zero.
     - the assertions on every bench run, of which only the zero-chip runs see ``quad_start`` alone (the
       copy without the leg passes all twelve locked runs with the assertions on); ``make sim-zero-chip``
       on ten tests with the cases rotated to their first zero chip, and its self-test, in which that copy
       stops on the ``quad_start`` assertion and, built without assertions, fails the bench's own checks
   * - K2
     - Nothing at the ports shows a gate that never closes: without the tile's enable the drain gates clock
       a masked tile's drains and every drain between groups, about 0.5 mW on the workload.
     - serious
     - Assertions that each new enable implies the tile's enable; an own check that each new gate's
       activity in the sign-off's power run is near its expected share of its tile gate's, and that no new
       gate clocks in a masked tile.
     - the assertions on every bench run: a copy whose accumulator enable lacks the tile's stops on them in
       the locked ``busy`` and ``drop`` runs, where an abort leaves a tile's chip copies set; ``make
       gate-activity`` on the sign-off's workload (which masks no tile) and ``make sim-gate-mask`` on the
       RTL's ``mask`` and ``workload`` runs, whose self-tests fail a drain enable without the tile's, one
       tied open and an accumulator gate forced open
