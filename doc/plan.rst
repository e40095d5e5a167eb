======================
Danube-ACQ design plan
======================

Danube-ACQ is the preamble-acquisition block of the UWB HRP anchor radio. It takes the four antenna streams
after carrier derotation, corrects each antenna's gain and phase, folds eight preamble symbols per antenna,
forms eight fixed beams, correlates every beam against the 508-chip preamble symbol at every delay, sums power
over up to 32 groups and reports up to eight beam-delay candidates per run. It is one flat level,
``danube_acq``, on ASAP7 at 998.4 MHz, with about 50,000 cells and ten SRAM macros.

We keep one level. At this size the block can be placed, routed and signed off flat, and the reserved M7 pattern and
the clock trunk rule apply across the whole block, where a partition edge would only complicate them.
Placement regions keep the eight beam tiles apart.

The gain correction ahead of the transform and the zero-padded spatial transform follow "Implementation of a
Direct-Imaging and FX Correlator for the BEST-2 Array", sections "Complex Gain Calibration" and "Correlation
using a spatial Fourier transform". There the complex gain of every element is corrected before the spatial
transform, and the antenna signals are zero-padded so that the transform gives twice as many beams in each
array dimension. Our four antennas form one line, so an 8-point transform of four antennas and four zeros
gives eight beams at half the natural spacing. This limits the straddle loss between beams.


Data flow
=========

Samples arrive on the west edge at two per chip. ``acq_input`` trims them and sums sample pairs to chip
spacing. ``acq_fold`` adds each chip position of the symbol over the eight symbols of a group into the
filling fold buffer, while the other buffer, which holds the previous group, is read four positions a cycle.
Four ``acq_dft`` units turn each position read into eight beams. Each beam tile (``acq_beam``) keeps a sliding
window over its beam's folded symbol, and its ``LANES`` lanes (``acq_lane``) correlate the window with the code
chip that ``acq_seq`` broadcasts, one delay per lane. ``acq_power`` takes magnitudes and sums them over the
groups of a run in the power memories. When the run's last group is in, ``acq_cfar`` searches the surface and
sends the reports east.

.. list-table::
   :header-rows: 1
   :widths: 14 20 46 20

   * - unit
     - instances
     - function
     - output
   * - ``acq_input``
     - ``u_input``
     - registers ``smp_valid`` and ``smp_data``, trims each antenna, sums sample pairs, counts valid samples
     - one chip per two valid samples, 4 antennas x 5-bit I/Q
   * - ``acq_fold``
     - ``u_fold``
     - folds into one buffer, reads the other four positions a cycle
     - 4 positions x 4 antennas x 8-bit I/Q
   * - ``acq_dft``
     - ``u_dft0`` to ``u_dft3``
     - 8-point spatial DFT of one position, antennas zero-padded
     - 8 beams x 10-bit I/Q each
   * - ``acq_seq``
     - ``u_seq``
     - run, group and pass control, fold read addresses, code chip and strobes
     -
   * - ``acq_beam``
     - ``u_beam[0]`` to ``u_beam[7]``
     - window of one beam, drain chain of its lanes
     - one delay a cycle after each pass
   * - ``acq_lane``
     - ``u_lane[0].u_lane`` to ``u_lane[LANES-1].u_lane`` in each tile
     - one delay per pass, a 17-bit add or subtract per cycle
     - 17-bit I/Q
   * - ``acq_power``
     - ``u_power``
     - magnitude, shift, noncoherent sum, surface reads
     - 8 x 16 bits per delay
   * - ``acq_cfar``
     - ``u_cfar``
     - CFAR, top eight, report buffer and output stage
     - 64-bit reports
   * - ``acq_regs``
     - ``u_regs``
     - register file, clk_smp side of the register crossing
     -
   * - ``acq_regport``
     - ``u_regport``
     - register port on clk_reg
     -

Cell-specific instances sit only in wrappers: ``acq_sram_fold`` (fakeram7_128x64), ``acq_sram_power``
(fakeram_256x128), ``acq_clock_gate`` (ICGx1_ASAP7_75t_L with its test enable), ``acq_sync`` (two-flop
synchronizer) and ``acq_reset_sync`` (``u_rst_smp``, ``u_rst_reg``). The macro inside each memory wrapper is
``u_ram``, and the wrappers are ``u_fold_ram0`` to ``u_fold_ram7`` and ``u_power_ram0`` and ``u_power_ram1``.

``LANES`` is a top parameter from 10 to 16. It was planned at 12 and set at the first synthesis to the value
that lands nearest 50,000 placed cells, which is 10: the block then synthesizes to 54,085 cells against 57,119
at 12 (runs "First synthesis" and "Lane count"). The surface rate holds across the whole range (see the cycle
table below).


Number formats
==============

All values are two's complement unless marked unsigned. The reference model follows these rules bit for
bit, and each rounding is stated here once.

.. list-table::
   :header-rows: 1
   :widths: 14 62 24

   * - step
     - rule
     - result
   * - input
     - antenna a: I = ``smp_data[8a+3:8a]``, Q = ``smp_data[8a+7:8a+4]``
     - 4 bits
   * - trim
     - gain g = gi + j gq from TRIMa, 8 bits each with 6 fraction bits (unity 64).
       I = xi gi - xq gq, Q = xi gq + xq gi, exact. Each result v is then rounded half up,
       t = floor((v + 32) / 64), and saturated to -8 to 7.
     - 4 bits
   * - pair sum
     - s(k) = t(2k) + t(2k+1) over the valid-sample count, exact
     - 5 bits, -16 to 14
   * - fold
     - F(p) = sum of s at position p over the group's 8 symbols, exact. Symbol 0 writes, symbols 1 to 7
       read, add and write back. The fold never saturates.
     - 8 bits, -128 to 112
   * - spatial DFT
     - for beam k = 0 to 7, S = sum over antennas n = 0 to 3 of F_n w(nk mod 8), where F_n = Fr + j Fi is
       antenna n's fold value and w comes from the table below in units of 1/256. Real part SR = sum (Fr wr - Fi wi), imaginary part SI = sum (Fr wi + Fi wr).
       Each part is halved with rounding half up, B = floor((S + 256) / 512).
     - 10 bits, -303 to 295
   * - lane
     - y(b,d) = sum over i = 0 to 126 of c(i) B_b((4i + d) mod 508), c(i) in {-1, 0, +1}, exact
     - 17 bits
   * - magnitude
     - m = max(abs(I), abs(Q)) + floor(3 min(abs(I), abs(Q)) / 8). A masked beam has m = 0.
     - 16 bits unsigned, at most 52,911
   * - noncoherent sum
     - P = min(65535, P_prev + (m >> NCI_SHIFT)). The first group of a run takes P_prev = 0.
     - 16 bits unsigned

The twiddle w(m) is 256 exp(-j 2 pi m / 8) rounded to integers, and 181 is 256 / sqrt(2) rounded.

=====  =====  =====  =====  =====  =====  =====  =====  =====
m      0      1      2      3      4      5      6      7
=====  =====  =====  =====  =====  =====  =====  =====  =====
wr     256    181    0      -181   -256   -181   0      181
wi     0      -181   -256   -181   0      181    256    181
=====  =====  =====  =====  =====  =====  =====  =====  =====

Memory words:

- Fold word (64 bits), antenna a: I in ``[16a+7:16a]``, Q in ``[16a+15:16a+8]``.
- Power word (128 bits), beam b in ``[16b+15:16b]``.


Correlation pass schedule
=========================

The preamble symbol is the 127-chip ternary code spread by 4, so code chip i sits at symbol position 4i.
With L = ``LANES``, pass p covers the L delays d0 = pL to pL + L - 1. We write r = d0 mod 4.

In step i (i = 0 to 126) ``acq_seq`` sends c(i) to every lane of every beam, and lane j adds, subtracts or
holds window slot r + j, which holds position 4i + d0 + j. The window therefore spans
floor((r + L - 1) / 4) + 1 words and shifts by one word, four positions, each cycle. A pass starts at word
floor(d0 / 4) and reads

    S(p) = 127 + floor((r + L - 1) / 4)

words, wrapping from word 126 to word 0. The first S(p) - 127 words fill the window.

We apply r at the fold read rather than at the lanes. In a pass with offset r, banks below r read one word
further on, and ``acq_fold`` rotates the four positions of each word read by r, so that window slot j always
holds position 4i + d0 + j and lane j always taps slot j. One 256-bit rotation then replaces a multiplexer in
every lane. With the rotation, a pass takes 126 + ceil(L / 4) reads of each bank (129 for L up to 12 and 130
above), and these reads cover the S(p) words of every r. ``model/check_schedule.py`` checks S(p) against a
direct correlation for every L. The testbench at the chosen L and ``make sim-odd`` at L = 11 check the
rotated reads against the model.

Passes run back to back. At a pass end each lane copies its sums into its drain register and starts the next
pass from zero. The drain registers shift one lane a cycle toward the east end of the tile, where lane 0
sits, so delays leave in increasing order. Each tile holds ceil(L / 4) window words, and a word moves one lane
quad east each cycle. ``acq_seq`` drives the code chip and the pass-start and pass-end strobes through a
register tree (one copy per beam tile, then one per lane quad) and times the chip to the quad's window word,
so no net spans the array in one cycle.

The last pass covers delays up to ceil(508 / L) L - 1. Delays of 508 and above are computed and then dropped
before ``acq_power``, because they would add delays 0 onward a second time.

The cycle budget is one group, 8 symbols x 508 chips x 2 samples = 8,128 cycles with ``smp_valid`` held high.
A group's correlation must end before the next group is folded. The last group of a run also needs the CFAR
to end before the next run's first correlation writes the power memories, which is again at least 8,128
cycles after the last correlation started. The table charges the CFAR to every group, which covers both.

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - L
     - 10
     - 11
     - 12 (planned)
     - 13
     - 14
     - 15
     - 16
   * - passes per group, ceil(508/L)
     - 51
     - 47
     - 43
     - 40
     - 37
     - 34
     - 32
   * - values of r
     - 0, 2
     - 0 to 3
     - 0
     - 0 to 3
     - 0, 2
     - 0 to 3
     - 0
   * - words per pass, S(p)
     - 129
     - 129, 130
     - 129
     - 130
     - 130
     - 130, 131
     - 130
   * - window words per tile, ceil(L/4)
     - 3
     - 3
     - 3
     - 4
     - 4
     - 4
     - 4
   * - delays dropped, ceil(508/L) L - 508
     - 2
     - 9
     - 8
     - 12
     - 10
     - 2
     - 4
   * - readout cycles, passes x (126 + ceil(L/4))
     - 6,579
     - 6,063
     - 5,547
     - 5,200
     - 4,810
     - 4,420
     - 4,160
   * - correlation cycles with about 20 of pipeline
     - 6,600
     - 6,090
     - 5,570
     - 5,220
     - 4,830
     - 4,440
     - 4,180
   * - CFAR, 553 steps plus sorting, about
     - 560
     - 560
     - 560
     - 560
     - 560
     - 560
     - 560
   * - slack in 8,128 cycles, about
     - 970
     - 1,480
     - 2,000
     - 2,350
     - 2,740
     - 3,130
     - 3,390

The pipeline and CFAR figures are estimates. The smallest slack, about 970 cycles at L = 10, covers any error
in them. Gaps in ``smp_valid`` only lengthen the fold, so they add slack.


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 18 22 20 20 20

   * - macros
     - use
     - word
     - banking
     - accesses
   * - 8 x fakeram7_128x64
     - two fold buffers, buffer 0 in ``u_fold_ram0`` to ``u_fold_ram3``, buffer 1 in ``u_fold_ram4`` to
       ``u_fold_ram7``
     - one position, four antennas, 8-bit I/Q
     - bank = p mod 4, address = p div 4 (127 of 128 words)
     - fill: one read-modify-write per bank every 8 cycles. Readout: one read per bank per cycle.
   * - 2 x fakeram_256x128
     - power sums
     - one delay, eight beams, 16 bits each
     - bank = d mod 2, address = d div 2 (254 of 256 words)
     - one read-modify-write per delay. Per run, the CFAR reads 544 scan words and 510 cell words in 553
       steps, the two words of a step from different banks. Surface reads go ahead of the CFAR.

Groups alternate between the two fold buffers. The filling buffer and the read buffer are different macros,
so no bank serves two units at once. The buffers swap when the eighth symbol of a group is folded. The
correlation of the previous group has always ended by then (cycle table above), and an assertion in
``acq_seq`` checks it. The first symbol of a group writes the fold buffer without reading it, because a read
would add the previous group's sums.

The power update takes up to L delays in consecutive cycles. Consecutive delays alternate banks, so each
single-port bank sees one read and one write every two cycles and keeps up exactly. ``acq_power`` cannot stall
the array, so it buffers at least 16 beats, one pass at L = 16. The first group of a run writes the power sums
without reading them. The CFAR reads through ``acq_power`` once the run's last update is written, and an
assertion checks that no update is then pending. A surface read from the register port goes ahead of the
CFAR and of the next update of its bank. It waits only for a write of its bank already under way, at most
two clk_smp cycles, and the CFAR waits while it is pending.

Read data are valid in the cycle after a read with ``ce_in`` high, a write returns the old data, and
``rd_out`` holds while ``ce_in`` is low. The project has its own model of each macro, because
fakeram7_128x64 ships only an empty stub and the shipped fakeram_256x128 model ORs writes. Since release 1.3
each macro is clocked through a gate of its own in its wrapper, enabled by the term that drives its ``ce_in``,
because the Liberty views charge the clock pin's energy on every edge. A reset does not clear either memory. Neither is read before it is written in a run. The Liberty views of both macros are
typical only, so the 10% derate applies and every figure that rests on them is an estimate.


Run control
===========

``acq_input`` counts valid samples modulo 1016, from count 0 at the first valid sample after the clk_smp
reset ends. Only a clk_smp reset restarts the count. Sample count n belongs to chip position
floor(n / 2) mod 508, and the pairs summed are counts 2k and 2k + 1. Because every run starts at count 0, a
reported delay d places the symbol boundary at sample count 2d mod 1016 whatever cycle the run started in.

BUSY is RUN or'ed with the activity of the fold, correlation, power and CFAR units. Staged reports do not count.

- A run starts at the first valid sample with count 0 at which RUN = 1 and no unit is active.
- It folds GROUPS + 1 groups of eight symbols (8 x 1016 valid samples each). Each folded group is correlated
  while the next one is folded.
- When the last group's correlation and power update end, the CFAR runs once and stages the reports.
- While RUN stays 1, runs repeat back to back. The next run's first group starts folding with the sample
  after the previous run's last folded sample, which has count 0, so it overlaps the last correlation and the
  CFAR of the previous run.
- If SINGLE = 1 when a run's last group has been folded, no further run starts. The block clears RUN at that
  moment without an abort, and the run's correlation, CFAR and reports complete. The power memories then hold
  that run's complete surface until the next run's first correlation writes them.
- SURFACE_VALID is 1 from the end of a run's CFAR until the next run first writes the power memories, an
  abort or a clk_smp reset, and 0 otherwise.
- A host write that clears RUN while it is 1 aborts at once. Fold and correlation stop, partial sums are
  discarded, a running CFAR is abandoned without reports or a RUN_COUNT step, and staged reports are still
  delivered. BUSY falls within 200 clk_smp cycles.

The outcomes of these rules at the registers, phase by phase, are tabled in "Danube-ACQ ports and
registers", section "Run control".


Detection
=========

``acq_cfar`` runs once per run, after the last group's last power update. It reads 544 power words in delay
order, delays 490 to 507, then 0 to 507, then 0 to 17, so that every cell sees its whole reference window
across the wrap, and it judges each cell (b, d), d = 0 to 507, once. From step 42 it also reads, in the same
step and from the other bank, the word 25 steps behind the scan (delays 507, 0 to 507 and 0), which gives the
cell and its delay neighbours for the local maximum. The CFAR thus takes 553 steps. All delay arithmetic is
modulo 508 and all beam arithmetic modulo 8.

- Beam sum T(d) is the sum of P(b,d) over the unmasked beams. Masked beams read 0, so they add nothing.
- Noise total N(d) is the sum of T over the 32 reference delays d - 18 to d - 3 and d + 3 to d + 18. Delays
  d - 2 to d + 2 are the guard. The reported noise mean is floor(N(d) / 32).
- Threshold. The cell passes when P(b,d) >= 1 and 512 P(b,d) > CFAR_SCALE N(d), in integers without
  division. CFAR_SCALE has 4 fraction bits, so this is P above CFAR_SCALE / 16 times the mean beam sum. With
  n unmasked beams of equal noise the threshold lies at n CFAR_SCALE / 16 times one beam's noise level.
- Floor. The cell must also reach the floor F in CFAR_FLOOR, P(b,d) >= F, compared as 16-bit
  unsigned numbers. With few groups and a low CFAR_SCALE, a run over a quiet channel passes cells only just
  above a local mean near zero, and the floor lets the host require an absolute power as well. The threshold
  already implies P(b,d) >= 1, so F = 0 and F = 1, the reset value, apply no floor. The
  floor changes neither the noise sums nor the neighbour comparisons.
- Local maximum. The cell must satisfy P(b,d) > P(b-1,d), P(b,d) >= P(b+1,d), P(b,d) > P(b,d-1) and
  P(b,d) >= P(b,d+1). A saturated plateau then gives exactly one candidate. When P(0,d) to P(7,d) are all
  equal, beam 0 passes the beam comparison and beams 1 to 7 fail it, while the delay comparison still
  applies. Without this rule a path seen equally in all beams (one active antenna) gives no candidate.
- Ranking. Candidates are ranked by power, strongest first. Among equal powers the one judged earlier
  (lower delay, then lower beam) ranks first. The eight best are reported.

A run with no candidate sends one report with the none flag, so every run that is not dropped ends with
exactly one report with the last flag. Reports wait in an 8-entry buffer ahead of the registered output
stage. A run's reports enter the buffer together. If any report of an earlier run is still in the buffer or
the output stage when a CFAR ends, the new run's reports are dropped whole, DROP_COUNT steps and RPT_DROP is
set. RUN_COUNT steps at every CFAR that ends, dropped or not. The report format is given in "Danube-ACQ ports
and registers", section "Reports".


Clocks, resets and test
=======================

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - pin
     - logic
   * - clk_smp
     - 1,001.6 ps (998.4 MHz)
     - ADC sample clock
     - west
     - everything but ``acq_regport`` and ``u_rst_reg``
   * - clk_reg
     - 8,012.8 ps (124.8 MHz)
     - separate source, asynchronous to clk_smp
     - north
     - ``acq_regport`` and ``u_rst_reg``

.. list-table::
   :header-rows: 1

   * - target
     - value
   * - uncertainty, both clocks
     - 30 ps setup, 8 ps hold
   * - clk_smp skew and insertion delay
     - 80 ps, 350 ps
   * - corners
     - SS 0.63 V 100 C with 5% OCV for setup, SS and FF for hold
   * - crossings and reset pins
     - ``set_max_delay -ignore_clock_latency`` 1.0 ns with ``set_false_path -hold``
   * - cell mix
     - SLVT at most 35% of cells, LVT unrestricted
   * - modes
     - ``func``, and ``shift`` with both clocks at 10 ns (100 MHz) from their own pins

The crossings are the request and acknowledge levels of the register port through ``acq_sync``, the
address, write data and read data holding registers that they qualify, and the two reset pins. A bound of
1.0 ns, just under one clk_smp period, keeps the held data settled before the synchronized level that
qualifies it is used on either side. The register file loads the read data (``held_rdata``) when it executes a
request, before it raises the acknowledge, and loads them again only for the next request. A request counts as
answered from its acknowledge until its level falls (``answered``, which follows the request level and has no
reset). A clk_smp reset clears the acknowledge, so a request that is still up after the reset is acknowledged
again with the data already held, and is not executed a second time. The read data therefore never change
while the port may capture them. In ``func`` the case analysis holds ``scan_en`` and ``test_mode`` at 0, and in ``shift`` at 1. Port budgets
count from the mean clock arrival at the port registers, which are LVT or SLVT flops placed against their
pins and clocked within the clock check's window of that mean (5% of the period or 30 ps).

Resets
------

Each domain has its own active-low reset pin. ``acq_reset_sync`` samples the pin with two flops of the domain's
clock, without an asynchronous clear, because ASAP7's scan flops have none. Both assertion and release are
therefore synchronous, and no flop or clock-gate enable sees the pin itself. The internal reset is active high,
follows each edge of the pin two to three cycles later and is used synchronously by all other logic. The
minimum pulse is four cycles of the domain's clock while that clock runs. Under ``test_mode`` the internal
reset follows the pin directly. Datapath registers carry no reset.

A reset of clk_smp alone resets every clk_smp register that has a reset, stops acquisition, drops staged reports, holds
``rpt_valid`` low and sets SMP_RESET. The memories keep their contents. A reset of clk_reg alone clears only
``acq_regport``, and acquisition goes on. "Danube-ACQ ports and registers", section "Resets", gives the
outcomes at the ports.

Clock gating
------------

Every ``acq_clock_gate`` enables its clock with ``enable | rst``, and its enable logic runs on the ungated clock,
so that a synchronous reset reaches the flops behind a closed gate. The gate's test enable is ``scan_en``.
Gating never changes what the ports show. From release 1.6 the drain registers hold, between drains, a value that
the next load overwrites before the power unit reads the stream, so they differ there from an ungated array's.

.. list-table::
   :header-rows: 1

   * - gated group
     - enable
   * - each beam tile (code chip copies and window)
     - a group is correlated and the beam is unmasked
   * - each lane quad's accumulators (``accumulator_i``, ``accumulator_q``), beside the tile's gate
     - the tile's enable, and the quad's ``pass_start`` or nonzero chip copy (``quad_start``, ``quad_nonzero``)
   * - each lane quad's drain registers (``drain_i``, ``drain_q``), beside the tile's gate
     - the tile's enable, and the quad's ``pass_end`` copy or drain copy (``quad_end``, ``quad_draining``, from
       ``acq_seq``'s ``draining``): the load and the LANES shifts after it
   * - fold chip capture, fold write stage
     - a chip is folded, one cycle later for the write stage
   * - fold read word
     - a fold buffer read returns
   * - each DFT pipeline
     - a read word is in it
   * - power magnitude stages
     - a correlation beat is in the stage
   * - each of the 16 power beat buffer entries
     - a beat is written to it
   * - power write data
     - an update is written
   * - CFAR sums, threshold and cell comparisons
     - a power word returns to the CFAR
   * - CFAR sort and candidate list
     - a judged cell moves on
   * - report buffer
     - a CFAR ends and its reports are staged
   * - each configuration register
     - its write is performed
   * - each fold and power memory macro
     - the macro is accessed (the term that drives its ``ce_in``)

Scan
----

Scan is full, and every chain stays within one clock domain. clk_smp gets ceil(flops / 1,000) chains, which
the stitcher balances so that none holds more than 1,000 flops, and clk_reg one, which takes the last index.
Stitching by location follows the first global placement. The top parameter ``SCAN_CHAINS`` carries the
total, N = ceil(clk_smp flops / 1,000) + 1. It was fixed at the first synthesis at LANES = 10: 16,476 clk_smp
flops give 17 chains of 969 or 970 flops, and the clk_reg chain holds 131, so N = 18. In the RTL ``scan_in`` is unread and
``scan_out`` is tied low, and both are listed as inserted.


Floorplan
=========

The core was sized from the synthesis at the chosen L, for 48% utilization (standard cells after scan, taps
and macros over the core area) at about 1.5:1 wide. The die width is a multiple of 0.192 um, three M7
pitches, so the reserved pattern stays in phase with the chip's grid at both edges. The height is a whole
number of 0.27 um rows. Padding takes about another 10% of the row area, which the 48% does not count, so the
density budget states it separately. At LANES = 10 this gives a core of 222.804 x 148.500 um and a die of
227.136 x 152.820 um (1,183 x 0.192 um wide, 34,710.9 um2), from 10,070 um2 of cells after scan, 113 um2 of
taps and 5,698 um2 of macros, at 48.0% (run "Lane count"; the derivation is in "Sizes and margins").

Since the RTL freeze this outline is fixed: the floorplan script sets the frozen die and core rather than
deriving them from the netlist, so that an ECO or an area recovery cannot move them, and the die's area is a
goal of the specification (at most 34,711 um2). The floorplan check holds the die and core to the frozen
figures and reports the netlist's starting utilization against the fixed core. Since release 1.2 the signal
pins are fixed too, at release 1.1's places (``flow/frozen_pins.tcl``, written by ``make frozen-pins``),
because the pin placer chooses places within each edge from the netlist and the abstract sits in the chip
floorplan. The scan ports keep those places, which lie below release 1.1's chain ends, when the chains are
stitched. The sign-off's frozen table holds ports, pins, pin order and outline to release 1.1's placed layout.

- West. The input and trim logic sits just inside the west pins. The eight fold macros stand in two columns
  of four with their pin edges facing a shared channel, the west column mirrored (MY) and the east column
  unmirrored (R0). The fold logic, the buffer selection and the four DFTs sit in and beside that channel.
- Centre. The eight beam tiles are horizontal stripes, beam 0 at the south, each in its own placement region.
  Window data enter each stripe at its west end, and drain results leave at its east end. ``acq_seq`` sits at
  the middle of the west side of the array, so the tree to every lane quad is short.
- East. The magnitude logic sits at the stripe ends. Then come the two power macros side by side with their
  pin edges facing the NCI and CFAR logic between them (west macro MY, east macro R0), and the report buffer
  at the east pins.
- North middle. ``acq_regport`` and ``acq_regs``. Configuration fans out west (trims), to the sequencer (code)
  and east (CFAR and NCI).

The macros' places, which ``flow/floorplan.tcl`` computes, are those of release 1.1's layout, kept since.
The place is the macro's lower-left corner in um, and the orientation is followed by its DEF name. The
floorplan check holds the floorplan and the placed layout to this table: each macro's master, place and
orientation, and its status FIXED. It also holds their rows (550 rows from y = 2.160 um, cut around the macros
into 1,262) and their TRACKS lines to release 1.1's. ``make check-floorplan-macro-selftest`` sees the check
fail with a fold macro moved by one site.

.. list-table::
   :header-rows: 1

   * - macro
     - master
     - place (um)
     - orientation
   * - ``u_fold.u_fold_ram0.u_ram``
     - fakeram7_128x64
     - 2.160, 25.920
     - MY (FN)
   * - ``u_fold.u_fold_ram1.u_ram``
     - fakeram7_128x64
     - 2.160, 51.840
     - MY (FN)
   * - ``u_fold.u_fold_ram2.u_ram``
     - fakeram7_128x64
     - 2.160, 77.760
     - MY (FN)
   * - ``u_fold.u_fold_ram3.u_ram``
     - fakeram7_128x64
     - 2.160, 103.680
     - MY (FN)
   * - ``u_fold.u_fold_ram4.u_ram``
     - fakeram7_128x64
     - 44.928, 25.920
     - R0 (N)
   * - ``u_fold.u_fold_ram5.u_ram``
     - fakeram7_128x64
     - 44.928, 51.840
     - R0 (N)
   * - ``u_fold.u_fold_ram6.u_ram``
     - fakeram7_128x64
     - 44.928, 77.760
     - R0 (N)
   * - ``u_fold.u_fold_ram7.u_ram``
     - fakeram7_128x64
     - 44.928, 103.680
     - R0 (N)
   * - ``u_power.u_power_ram0.u_ram``
     - fakeram_256x128
     - 165.456, 32.400
     - MY (FN)
   * - ``u_power.u_power_ram1.u_ram``
     - fakeram_256x128
     - 208.244, 32.400
     - R0 (N)

The routed layout leaves a strip about 36 um wide, at x = 125 to 162 um over nearly the core's height, empty
between the array and the west power macro (the density picture beside the layout picture; about 5,300 um2,
16% of the core). The beam tiles hold 21,890 of the 64,290 placed cells and lie at x = 64 to 123 um, the west
60% of their stripes. Each tile takes the 80-bit window and the chip code from the west and sends only its two
17-bit sums east, so wire length pulls the tiles west until the placer's target density of 0.60 stops it.
The power and CFAR logic sits against the pin edges between the two power macros. The area that the 48%
starting utilization leaves beyond the cells' needs therefore gathers in one strip instead of lowering the
density everywhere. Only the beams' sums cross it. The outline is frozen, so the strip stays. A smaller die
would be the place to recover it.

Every macro has a halo wide enough for pin escape and hold buffers, wider on its pin edge. Rows narrower
than 14 um beside a macro are blocked. Both macro types have their signal pins on M4 along one edge, the west
edge in R0, so the orientations above turn every macro's pins toward its logic.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layer
   * - west
     - ``clk_smp``, ``rst_smp_n``, ``smp_valid``, ``smp_data[31:0]``
     - M4
   * - east
     - ``rpt_valid``, ``rpt_data[63:0]``, ``rpt_ready``
     - M4
   * - north
     - ``clk_reg``, ``rst_reg_n``, ``reg_req``, ``reg_we``, ``reg_addr[11:0]``, ``reg_wdata[31:0]``,
       ``reg_ack``, ``reg_rdata[31:0]``
     - M5
   * - south
     - ``scan_en``, ``test_mode``, ``scan_in[N-1:0]``, ``scan_out[N-1:0]``
     - M5

The clock pins stand on their edges' layers like the other pins (``clk_smp`` on M4 at y = 117.132 um,
``clk_reg`` on M5 at x = 150.732 um), and each clock's trunk rises to M6 or M7 by a via stack at its pin.


Product rules
=============

A Python script generates the rules from the installed kit at build time, and a report on the routed
database counts each of them. Every count must be zero.

- Reserved tracks. M7 track k of the kit's grid, counted from the die's west edge, is reserved when
  k mod 3 = 0. The block draws nothing on it, and its abstract LEF leaves these tracks open. Only the other two
  tracks in three carry signals, clock and power. M7 wider than 0.032 um needs 0.072 um spacing, which does not
  fit between reserved tracks, so every M7 shape of the block, straps and via landings included, is a
  minimum-width wire on a free track.
- Clock trunk. For every clock, clk_smp and clk_reg, the trunk is every net from the clock's root pin down to
  the level above the leaf buffers, including the nets after clock gates. A clock net belongs to the trunk
  when it drives at least one clock buffer, inverter or gate. The rule and its report find these nets from
  every defined clock, and they route on M6 and M7 only, pin access and via stacks aside. The report counts a
  trunk wire segment below M6 as pin access when it is at most 0.5 um long, and any longer one with its whole
  length. The clk_smp trunk starts at the west pin, and the tree builder balances it over the core; we did
  not draw a hand-made H-tree, because the built tree met the skew and insertion targets.
- Padding. Every master with four or more signal pins, scan flops included, gets one site (0.054 um) of
  placement padding on each side. The masters are selected by a query of the LEF. After routing, only fill
  and decap cells may stand in that site.


Power grid
==========

The grid runs M1 and M2 rails along the rows, M5 and M6 straps, minimum-width M7 straps on free tracks only,
and M8 and M9 straps, which are the block's supply pins. M5 straps cross the macros and reach their M4 supply
stripes. Signals use M1 to M7.

The static IR limit is 2.5% per rail. The block is one flat level, so the whole budget is its own. The
analysis adds 2.5 mW per fakeram7_128x64 and 5 mW per fakeram_256x128, 30 mW for the ten macros, to the
cells' power from the sustained workload's activity.


Sizes and margins
=================

.. list-table::
   :header-rows: 1
   :widths: 22 56 22

   * - item
     - derivation
     - figure
   * - group period
     - 8 symbols x 508 chips x 2 samples, one surface per group
     - 8,128 cycles
   * - fold range
     - 8 symbols x pair sums of -16 to 14
     - -128 to 112, 8 bits
   * - fold word and depth
     - 4 antennas x 2 x 8 bits, 508 positions over 4 banks
     - 64 bits, 127 words
   * - DFT range
     - Each part sums four terms of at most 128 x (181 + 181) for odd twiddles or 128 x 256 for even ones.
       Worked term by term over the fold range, the extremes after rounding are -303 and 295, at beams 1
       and 7. The complex size is at most 4 x 128 sqrt(2) x 256 / 512, about 362.
     - 10 bits
   * - lane width
     - 127 chips x 303 = 38,481, above 32,767
     - 17 bits
   * - magnitude
     - 38,481 + floor(3 x 38,481 / 8) = 52,911
     - 16 bits
   * - power word and depth
     - 8 beams x 16 bits, 508 delays over 2 banks
     - 128 bits, 254 words
   * - power update rate
     - one delay a cycle, banks alternate, one read and one write per bank every 2 cycles
     - full use during a drain
   * - CFAR sums
     - T <= 8 x 65,535 = 524,280, N <= 32 T = 16,776,960, mean <= 524,280
     - 19, 24 and 19 bits
   * - threshold
     - P x 512 > CFAR_SCALE x N is compared as P > floor(CFAR_SCALE x N / 512). CFAR_SCALE x N is at most
       255 x 16,776,960, and the quotient at most 8,355,712.
     - 32 and 23 bits
   * - floor
     - P(b,d) >= F with both unsigned, one compare per beam in the judge stage
     - 16 bits, 8 compares
   * - report buffer
     - one run's eight reports
     - 8 entries
   * - cycle budget
     - cycle table above, smallest slack at L = 10
     - about 970 cycles
   * - outline estimate
     - core = (cells + 5,698 um2 of macros) / 0.48 at 1.5:1. The macros are 8 x 16.72 x 21.6 and
       2 x 16.72 x 84 um. Cells of 8,600 to 10,900 um2 for L = 10 to 16 give about 211 x 141 to
       228 x 152 um.
     - about 211 x 141 to 228 x 152 um
   * - frozen outline
     - At the frozen netlist (L = 10): 10,070.4 um2 of cells after scan, 112.8 um2 of taps and 5,698.2 um2
       of macros give (10,070.4 + 112.8 + 5,698.2) / 0.48 = 33,086 um2 of core. At 1.5:1 with a margin of
       2.16 um (8 rows, 40 sites, 45 M4 pitches) a side, the die width rounds up to 1,183 M7 triplets of
       0.192 um, 227.136 um; the core width then rounds down to 4,126 sites of 0.054 um, 222.804 um, and
       the core height to 550 rows of 0.27 um, 148.500 um. Fixed in the floorplan script since the freeze.
     - die 227.136 x 152.820 um (34,710.9 um2), core 222.804 x 148.500 um at (2.160, 2.160)
   * - scan chain length
     - 16,476 clk_smp flops over ceil(16,476 / 1,000) = 17 chains, one load of 970 cycles at 100 MHz takes 9.7 us
     - N = 18, at most 970 flops


Verification
============

The reference model (``model/acq_model.py``) implements the number formats and detection rules above bit
for bit, and ``model/check_schedule.py`` holds the pass schedule to a direct correlation for every L from 10
to 16. ``model/gen_cases.py`` writes the cases in ``tests/cases/`` and refuses a case that does not show what
it is meant to show.

The testbench (``tb/danube_acq_tb.sv``) drives the block at its ports only and checks every report and
surface word against the cases. Its runs:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - what it shows
   * - ``+test=workload``
     - sustained input, RUN held, every report against the model, the surface period (``FIGURE surface_cycles``)
       and the activity for the power analysis
   * - ``+test=basic``
     - one SINGLE run with gaps in ``smp_valid``, RUN cleared by SINGLE and a RUN = 0 write after that which
       is no abort, reports, the whole surface window and SURFACE_VALID
   * - ``+test=ready``
     - ``rpt_ready`` held high, toggling every cycle, and registered from ``rpt_valid``
   * - ``+test=plateau``
     - a saturated plateau gives one candidate with its saturation flag
   * - ``+test=equal_beams``
     - one active antenna, all beams equal, one candidate at beam 0
   * - ``+test=mask``
     - one beam taken, then no beam (one none report), masked beams read zero
   * - ``+test=wrap``
     - paths at delays 0 and 507
   * - ``+test=reset_smp``
     - clk_smp reset alone in mid-traffic, across the lifetime of a request, between each pair of writes of
       the programming sequence and with every register set, the register file read back after these resets,
       an access in the first cycle after release, and a run after the resets
   * - ``+test=reset_reg``
     - clk_reg reset alone in mid-traffic, a request cut off by it, a request held through it and one held after
       ``reg_ack``, and an access in the first cycle after release
   * - ``+test=busy``
     - configuration writes while BUSY, writes to read-only and undefined addresses, surface reads during
       accumulation and CFAR, RUN cleared mid-run and at points across the end of a CFAR
   * - ``+test=drop``
     - report drop, DROP_COUNT, RPT_DROP and run numbers
   * - ``+test=crowded``
     - far more than eight candidates, with equal powers broken by delay and by beam, and the resets under
       ``test_mode``
   * - ``floor_none``
     - F above every candidate's power gives the none report
   * - ``floor_between``
     - F between candidates' powers keeps only the stronger ones, with their ranks renumbered
   * - ``floor_tied``
     - the crowded case with F = 9,330 keeps both tied reports of power 9,330 (five reports), and with
       F = 9,331 drops them (three)
   * - ``floor_plateau``
     - the plateau case with F = 65,535 keeps its saturated report
   * - ``floor_unity``
     - F = 0 and F = 1 give the reports without a floor bit for bit
   * - ``floor_register``
     - read back and reset value, a write while BUSY refused with WRITE_ERR, F back to 1 after a clk_smp
       reset in mid-run, and an access in the first cycle after each reset
   * - ``floor_beams``
     - F at exactly a candidate's power at beams 0, 2, 4, 5 and 6 keeps it; with ``floor_tied`` (beam 1),
       ``floor_plateau`` (beam 3) and ``floor_register`` (beam 7) every beam has a candidate at exactly F
   * - ``trim_extreme``
     - antenna 0 at -8 - 8j with gain -2 - 2j, whose exact Q of 2,048 saturates to +7 (``0x00380038`` at delay
       100)
   * - ``single_stop_write``
     - a CTRL = 0x1 write performed 1 to 8 clk_smp edges after the last sample of a SINGLE run stands, and the
       next run starts as "Danube-ACQ ports and registers", section "Run control", says
   * - ``reset_read``
     - a read in flight at a clk_smp reset swept in phase and length returns its value from before or after the
       reset, and one from after it is acknowledged no earlier than a read executed after the reset can be

The sign-off takes at most twelve bench runs, so ``+test=`` takes a comma-separated list, which the bench runs
in order in one simulation, each test from both resets and the bench's initial state. The floor, SMP_GAP and
later tests are appended to the runs above, each after the tests already there (``design.json`` lists the
twelve runs): ``trim_extreme`` to ``equal_beams,floor_unity``, ``single_stop_write`` to
``ready,floor_between,gap_single`` and ``reset_read`` to ``reset_smp,floor_register,gap_reset_smp``.
Each test runs in a process of its own, so that the simulator builds the bench in about a minute (the
testbench's notes give the figures).

Eight checks of our own stand beside the sign-off:

- ``make sim-odd`` runs the testbench's ``basic``, ``workload`` and ``wrap`` runs on the RTL at L = 11.
- ``make sim-start`` runs the testbench's basic, reset_smp and reset_reg tests and every floor test on the RTL with every register
  and memory bit of both clock domains at 1 from the start, then at 0. ``tests/start_state_tb.sv`` wraps the
  testbench and checks a dozen registers and memory words before the first clock edge. The RTL's four
  assertions wait for the first clk_smp reset, because a simulation can start the registers in any state.
  ``make sim-start-selftest`` forces the condition of each assertion 20 cycles after reset and requires its
  message, requires silence when the condition is forced before reset, and runs a copy of the RTL with the
  former guard, which fails at the first clk_smp edge from all ones.
- ``make sim-reset`` runs a four-state simulation of the synthesized netlist in which no output is unknown
  after reset.
- ``make equiv`` proves the netlist of the last placement stage equal to the RTL.
- ``make floor-mutant`` and ``make floor-beam-mutant`` build copies of the RTL whose floor compare is P > F in
  every beam and in one beam chosen at run time, and require a run of the bench to fail on each beam.
- ``make bench-model`` runs the model's tests, checks every case against the model and generates the cases
  again, which must be identical.
- ``make fault-mutants`` plants each of the three faults that release 1.7 mends, one changed line each, in a
  copy of the RTL and requires the run that holds its test to fail in that test and to pass on the RTL.
- ``make spare-report`` holds the spare clusters of the routed layout to their table, grid, ties, clocks and
  reach (section "Release 1.4"), and ``make spare-report-placed`` does so on the placed layout in CI.


RTL freeze
==========

The RTL froze at commit be2b6df, after the first full pass to routed GDS and a whole sign-off had asked for no
RTL change. It has LANES = 10 and SCAN_CHAINS = 18 (17 clk_smp chains of 969 or 970 flops and one clk_reg chain
of 131). The outline is a die of 227.136 x 152.820 um, (0, 0) to (227.136, 152.820), with the core at
(2.160, 2.160) to (224.964, 150.660), 222.804 x 148.500 um. From here on an RTL change needs a reason from a
report, a review or a failing test.

Since the freeze only the guards of the four assertions have changed, because an RTL simulation from an
all-ones start failed at the first clk_smp edge. ``make synth`` gave the same netlist byte for byte before and
after the change (md5 4bb3105a50a267661190a3f7c015bc24). Release 1.1 left the frozen sources as they were.
The freeze was lifted once, for release 1.2, to take release 1.1's change into the sources, and once more for
release 1.3, whose memory clock gates the power figure called for. It holds again.

Release 1.1
-----------

Release 1.1 (commit d2e5607) added the CFAR floor of section "Detection" and its register CFAR_FLOOR at 0x007.
Release 1.0 was signed off and its abstract sat in the chip floorplan, so the change was made as an ECO on the
1.0 routed database. The frozen sources stayed as they were, and patches to the RTL, bench, model and cases
were applied to a copy. The logic that the ECO added was synthesized alone (320 cells) and added to the
database as a netlist edit, placed around the locked 1.0 cells, stitched into one scan chain and routed
incrementally, with the 1.0 M6 and M7 wiring held. Its own sign-off configuration held ports, pins, outline,
placement, clock tree and the M6 and M7 layers to the 1.0 database. The run record "Release 1.1 ECO" gives
the figures, and ``make release RELEASE=1.1`` rebuilds that commit.

Release 1.2
-----------

Release 1.2 takes release 1.1's change into the sources and lays the block out afresh in the frozen outline.
The function is exactly 1.1's.

- Sources. The four patches of release 1.1 were applied to ``rtl/``, ``model/``, ``tb/`` and
  ``tests/cases/``, and the design description takes the twelve bench runs of release 1.1's sign-off. The
  ECO stage, its patches, scripts, sign-off configuration and views are retired from the head.
  ``make release`` rebuilds a named release from its commit in a worktree under the build folder.
- Layout. The whole flow runs from the new RTL: the same die, core, macro places and orientations, halos,
  stripes and regions as the 1.0 scripts set them, the pins of release 1.1 (section "Floorplan"), and the
  clock tree built anew.
- Clock tree. Each memory is hung on the tree net, the output or input of a leaf buffer, that brings its
  clock pin nearest the registers' mean arrival with its own strong buffer counted. The 1.0 script chose the
  leaf by the leaf's output alone, within 40 um, so the memories came one buffer late, and on the new
  placement the west fold memory's only near leaves came 62 ps early.
- Repair. Setup is repaired with 40 ps in hand after the tree and 70 ps on the routed estimate and on
  extracted wires, in place of 10 ps. A repair to 10 ps left the fresh layout at +41.4 ps in the flow's timing,
  where release 1.0's layout had reached +67.0 ps with the same margin.
- Trunk pin access. A trunk net whose lower-layer segment to a pin is longer than the rules report's 0.5 um
  allowance is routed again alone after detailed routing. One such net (0.524 um on M5) failed the rules
  report on the first fresh layout.

The run record "Release 1.2 layout" gives the figures of each step, and the bench's new structure is in the
testbench's notes.

Release 1.3
-----------

Release 1.3 clocks each memory only in the cycles that access it. The function, ports, pins and outline are
release 1.2's, and the testbench, its cases and its runs are locked as 1.2 left them.

- Power. On the workload release 1.2 reads 82.3 mW, of which 58.3 mW is in the ten macros: 30.0 mW is the IR
  figure that the sign-off adds to each macro whatever it does, 26.9 mW is clock-pin energy (1.345 pJ an edge
  in each macro's view, ``ce_in`` high or not, 2.69 mW a macro on the ungated clock) and 1.3 mW is leakage.
  Over one group a bank of the filling fold buffer is accessed in about 23% of the cycles, a bank of the read
  buffer in about 81% and a power memory in about 6%. Clocking each macro only then saves about 15 mW, which
  brings the block near 67 mW against the release's goal of 70.0 mW.
- Gates. Each wrapper (``acq_sram_fold``, ``acq_sram_power``) clocks its macro through its own
  ``acq_clock_gate``, enabled by the wrapper's access enable, which still drives ``ce_in``. Test enable and
  reset are those of every other gate, so no RTL file is added. The fold enables are a decode of the stage
  valids and addresses, and the power enables are registered.
- Clock tree. The gate's clock input takes the macro pin's place in the tree script: it is off its net while
  the tree is built and then joined to the tree net that brings the macro pin nearest the registers' mean
  arrival, the gate's and the buffer's delays counted. The gate adds about 60 ps ahead of the pin, so every
  net of the tree is a candidate, at its pin nearest the memory, not only the leaf buffers' nets. A candidate
  is charged for what it delays its own loads, and takes two memory gates at most, since seven fold gates on
  one net once slowed its edge to 46 ps. The BUFx12f stays between the gate and the macro pin, because an x1
  gate alone gives about 290 ps of edge into the 25 fF pin at SS against the macro's 227 ps limit.
- Trunk pin access. A trunk cell whose pin lies under the middle of a pair of M6 supply straps is more
  than the rules report's 0.5 um of pin access from a free M6 track, which routing again cannot mend. The
  tree stage moves each such cell two rows, out from under the pair, before routing.
- Checks. The floorplan check holds each macro's place and orientation, the rows and the tracks to the table
  in section "Floorplan". The power table (``make power-table``) sums the sign-off's power by unit and by kind
  (clock, sequential, combinational, macro) and names the next largest consumers.

The flop polarity inverters stay: synthesis keeps every register's polarity so that equivalence holds, and the
kit's scan flops have only an inverted output. The run record "Release 1.3" gives the power table, the
memories' clock table, the gates' enable paths and the trials.


Release 1.4
-----------

Release 1.4 spreads clusters of spare cells over the standard-cell area, so that a fix after the chip's base
layers are committed can be made in metal alone (section "Metal-only changes"), and lays the block out again in
the frozen outline. Function, RTL, ports, pins, outline, abstract and macro places are release 1.3's, and the
testbench, its cases, the design description and the pending list stay locked as 1.3 left them.

- Grid. Columns 463 sites (25.002 um) and rows 93 rows (25.110 um) apart, nine columns and six rows, centred
  on the core to whole sites and rows: the first column 11.394 um inside the west core edge (x = 13.554 um)
  and the last as far inside the east edge, the first row 11.610 um inside the south edge (y = 13.770 um) and
  the last 11.340 um inside the north edge. A point is the centre of its cluster, on the line between the cluster's
  two rows.
- Places. A cluster takes two adjacent rows over its 5.184 um width. It keeps off the macros and their halos
  and the removed row pieces (no rows stand there), the taps and end cells, the rows under each M6 supply-strap
  pair and two rows beyond each side of it (where the tree stage moves trunk cells, section "Release 1.3"),
  and a band 10 um deep inside each edge's span of frozen pins, where the port registers go. A point whose own
  place is not free takes the free place nearest to it; none is dropped. The eight points that fall inside a
  macro itself, where no row can stand (four in the west fold column and four in the east power memory), have
  no cluster, which leaves 46 clusters.
- Cells. Each cluster holds the table of section "Metal-only changes", 20 cells and 2.507 um2, on LVT; the
  flops are the design's scan flop, SDFHx1. Every logic input and the flops' D, SI and SE hang on the
  cluster's TIELO, the outputs and the TIEHI's are open, and the flops' clocks are sinks of the ungated
  clk_smp tree, balanced with the registers. Names are ``spare_c<column>_r<row>_<kind><index>`` (column 0 at
  the west, row 0 at the south), and the tie net is ``spare_c<column>_r<row>_lo``.
- Stage. ``flow/spares.tcl`` places every cluster FIXED after the floorplan, its taps and the power grid, and
  before global placement, with one free site on each side of a padded master inside the cluster and unpadded
  cells at its ends. The logic cells and the tie nets are marked do-not-touch at once; the flops once the
  tree stands, since the tree builder must rewire their clocks. The scan stitching leaves the spare flops out
  of the chains, and removes only the tie cells that drove the scan outputs before stitching, never a spare.
- Checks. The spare report (``make spare-report``, in the sign-off's own scripts; ``make spare-report-placed``
  in CI on the placed database) lists the clusters, their cells by master and their places, each spare flop's
  clock net traced to clk_smp through no gate, the ties and open outputs, and the largest distance from a
  placed standard cell to its nearest cluster, and fails above 35 um, on a grid point without its cluster, on
  any master count that differs from the table and on a cluster in a port band. ``make spare-report-selftest``
  leaves one cluster out and requires it to fail. The scan checks count the spare flops apart from the chains.

In the release 1.4 layout the 46 clusters hold 920 cells and 115.4 um2; the clusters moved up to 4.05 um
from their points, and no placed cell is farther than 32.8 um from a cluster. The spares add 0.116 mW on the
workload, nearly all of it the spare flops' clock pins. The run record "Release 1.4" gives the spare table,
the targets against release 1.3, the clock report's ends and the memories' clock table.


Release 1.5
-----------

From release 1.6 the files that this section names for the change's stage, bench and level (``eco/``,
``flow/metal.mk``, ``flow/stage_metal*.tcl``, ``flow/metal_change.tcl``, ``flow/metal_def.py``,
``tests/metal_bench.mk``, ``signoff/danube_acq_metal.toml``) live at release 1.5's commit, cb4fe8a, which ``make
release RELEASE=1.5`` rebuilds.

Release 1.5 adds a sticky status bit, SMP_GAP, that tells software whether a gap in ``smp_valid`` stretched a
run, and raises the revision field of ID to 0x02 so that software can tell the two revisions apart. The chip's
base layers are committed with release 1.4, so the change is made in metal alone, on the 1.4 routed database
and with its spare cells (section "Metal-only changes"). The frozen sources, the 1.4 flow, the locked testbench
and the level ``danube_acq`` stay as they are. The RTL, model, specification and bench changes are patches in
``eco/``, which ``make metal-src`` applies to a copy in ``build/metal/src``.

Function. STATUS[5] SMP_GAP (W1C, reset 0) is set one clk_smp cycle after an edge at which ``smp_valid`` is 0
while RUN (CTRL[0], ``u_regs.cfg_run``) is 1. It follows RUN and not BUSY, because BUSY stays 1 through the
correlation and CFAR after a single run's last sample, when a gap delays nothing (review row G1). A SINGLE run
clears RUN at the fourth edge after the edge that takes its last sample (``seq_single_stop`` at the third), so
a gap at the first, second or third edge after it still sets the flag. A STATUS write with bit 5 at 1 clears
it, and a set wins over a clear at the same edge. A clk_smp reset clears the flag and a clk_reg reset leaves
it. ID[15:8] reads 0x02. The interface specification, as the release's patch amends it, gives these rules in
full. Every other register, every report and the surface are those of 1.4.

Budget. STATUS[5] and ID[9:8] are constants in 1.4, so synthesis folded them away, and every join is built of
x1 spares that nothing can size. A series x1 gate with about 30 um of wire on each side costs about 110 ps at
SS, and about 70 ps with 15 um. Before choosing spares we timed the 1.4 routed database with the extraction
and constraints of the 1.4 level's sign-off run (``make metal-budget``, ``flow/metal_budget.tcl``). For a pin
the figure is the slack of the worst path through it.

.. list-table::
   :header-rows: 1

   * - endpoint or pin
     - setup at SS (ps)
     - hold at FF (ps)
   * - ``held_rdata[5]`` D
     - +252.2
     - +43.0
   * - ``held_rdata[8]`` D
     - +280.0
     - +52.5
   * - ``held_rdata[9]`` D
     - +277.5
     - +43.0
   * - ``u_regs.cfg_run`` QN (RUN)
     - 266.1
     - 28.5
   * - ``u_input.sample_valid`` QN
     - 815.0
     - 20.8
   * - clk_smp reset net (output of ``u_cfar._09420_``)
     - 235.0
     - 66.7

The stage times the new paths on its own extraction (``build/metal/reports/metal_paths.txt``; the sign-off's
figures are in the run record "Release 1.5"):

.. list-table::
   :header-rows: 1

   * - endpoint
     - setup at SS (ps)
     - hold at FF (ps)
   * - ``held_rdata[5]`` D
     - +250.4
     - +46.4
   * - ``held_rdata[8]`` D
     - +203.4
     - +83.8
   * - ``held_rdata[9]`` D
     - +212.8
     - +60.9
   * - flag flop D
     - +419.6
     - +44.5
   * - scan input after the flag flop (shift)
     - +9,820.2
     - +16.4

Logic. We read the 1.4 netlist for the terms the change needs. STATUS[5] is constant 0 in 1.4, so the read
multiplexer has no STATUS leg for bit 5. The flag joins ``held_rdata[5]`` through the AND leg of its load gate
``_3715_``, an AO21 (load_surface & surface_data[5] | B). Both A inputs are ORed with g = flag & (address ==
STATUS) & read & EXEC, and (load_surface | g) & (surface_data[5] | g) = load_surface & surface_data[5] | g, so
the read multiplexer's critical path into the B pin is left as it is.

Review row G3 asks for bit 8's address-0 leg to be cut rather than a gate added in series. That leg is pin D
of the AND4 ``_3723_``, on net ``_1787_`` (!(address == 0)). That net and bit 9's term net ``_1855_`` carry M6
and M7 wiring, and a net that loses a pin is routed anew. In the first trial seven nets changed on M6 and M7.
Both ID joins therefore sit at the load gates' outputs, ahead of the D pins, on the existing term ``_1933_``,
!(read of address 0 in EXEC): bit 8 = ``next & _1933_`` and bit 9 = ``next | !_1933_``. That is two x1 gates
in series on paths with 280.0 and 277.5 ps of budget.

The spare flop ``spare_c1_r5_dff0`` holds the flag (D = next, QN = !flag), with next = !(rst | !(run & !sample)
& (!flag | clear)). The change takes 21 of the 920 spares: ten in c1_r5, beside RUN, the sample register's
reach and the write decode, eight in c6_r5, beside the access state, and three in c2_r5.
``flow/metal_change.tcl`` holds every connection.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - spare
     - function
     - inputs
   * - ``spare_c1_r5_nand0``
     - set_n = !(RUN & no sample)
     - ``_2704_`` (RUN), ``u_input._0351_`` (sample_valid QN)
   * - ``spare_c1_r5_nand1``
     - clear_n = !(STATUS write & wdata[5])
     - ``_3158_`` (STATUS write in EXEC), ``_2251_`` (wdata[5])
   * - ``spare_c1_r5_inv0``
     - flag
     - flop QN
   * - ``spare_c1_r5_nand2``
     - lost = !(flag & clear_n)
     - flag, clear_n
   * - ``spare_c1_r5_aoi0``
     - next = !(rst | set_n & lost)
     - ``u_cfar._02640_`` (clk_smp reset) on A1 and A2, set_n, lost
   * - ``spare_c1_r5_dff0``
     - the flag
     - next, and SI and SE from chain 2
   * - ``spare_c1_r5_nor0``
     - flag & (address == STATUS)
     - flop QN, ``_1759_`` (!(address == 2))
   * - ``spare_c1_r5_buf0``
     - that term east to c6_r5, about 125 um
     - ``spare_c1_r5_nor0``
   * - ``spare_c1_r5_inv1``, ``inv2``
     - scan hop delay
     - flop QN, then ``inv1``
   * - ``spare_c6_r5_oai0``
     - !(flag & (address == STATUS) & EXEC), as a NAND2 (A1 = A2, B1 = B2)
     - ``spare_c1_r5_buf0``, ``_1622_`` (EXEC)
   * - ``spare_c6_r5_inv2``
     - flag & (address == STATUS) & EXEC
     - ``spare_c6_r5_oai0``
   * - ``spare_c6_r5_oai1``
     - g_n, as a NAND2
     - ``spare_c6_r5_inv2``, ``_0594_`` (access_we QN, the read)
   * - ``spare_c6_r5_inv1``
     - !load_surface
     - ``_1921_`` (surface load)
   * - ``spare_c6_r5_nand0``
     - load_surface | g, to ``_3715_`` A1
     - ``spare_c6_r5_inv1``, g_n
   * - ``spare_c6_r5_nand1``
     - surface_data[5] | g, to ``_3715_`` A2
     - ``u_power._03080_`` (surface_data[5] QN), g_n
   * - ``spare_c2_r5_nand0``, ``inv0``
     - bit 8 = ``next & _1933_``, to ``held_rdata[8]`` D
     - ``_1848_`` (bit 8 next), ``_1933_``
   * - ``spare_c2_r5_buf0``
     - ``_1933_`` east to c6_r5, about 100 um
     - ``_1933_``
   * - ``spare_c6_r5_inv0``, ``nand2``
     - bit 9 = ``next | !_1933_``, to ``held_rdata[9]`` D
     - ``_1857_`` (bit 9 next), ``spare_c2_r5_buf0``

Scan. The flag's flop joins the nearest clk_smp chain in metal, chain 2, between
``u_regs.g_code_word[2].value[4]`` and ``u_regs.g_code_word[0].value[4]``. Its SI takes the net that fed the
next flop's SI and its SE that chain's scan-enable net, and the next flop's SI takes the flag's QN through the
inverter pair ``spare_c1_r5_inv1`` and ``inv2``. Without the pair the hop had 6.8 ps of hold at FF in the
stage's own timing, and 16.4 ps with it. Chain 2 grows from 970 to 971 flops, and the 18 chains stay, each in
one domain.

The stage writes its own chain report, ``build/metal/reports/scan_chains.txt``: the flow's report with chain 2
one flop longer and a line ``spare_chained spare_c1_r5_dff0 chain 2 after ...``. The scan check
(``checks/scan_chains.py``) and the floorplan check (``checks/floorplan_check.py``) accept a spare flop on a
chain only where that report lists it. ``make scan-spares-chained-selftest`` and ``make
floorplan-spares-chained-selftest`` (``checks/spares.mk``) splice a spare flop into copies of the 1.4 netlist
and DEF, and require each check to pass with the listing and to fail without it or with the flop listed
elsewhere.

Routing. ``make metal`` (``flow/metal.mk``) runs the layout tool three times, about 70 s in all in our working
build. No placement, repair, tree or fill step runs.

- ``flow/stage_metal.tcl`` opens the 1.4 routed database, joins the pins of ``flow/metal_change.tcl``, puts the
  flop on chain 2 and stops if a clock trunk net changed. A net that lost a pin loses its wires, since a wire
  left on a pin that another net took would short the two, and a net that only gained a pin keeps them.
- ``flow/metal_def.py hold`` writes every unchanged net (67,078) as a special net whose wires and vias are
  fixed shapes. ``flow/stage_metal_route.tcl`` routes the 39 changed nets (20 new, 19 that gained or lost a
  pin) below M6, global route and then detailed route on M2 to M5, with 0 violations.
- ``flow/metal_def.py splice`` puts that routing back into the edited DEF and fails unless every component,
  every unchanged net's text and all M6 and M7 wiring equal the start DEF's. ``flow/stage_metal_final.tcl``
  then counts trunk segments below M6 longer than the rules report's 0.5 um, extracts, and times the
  change's paths in both modes at both corners.

Our first approach was release 1.1's: unchanged nets held below M6 and nets with M6 or M7 wiring giving way
last, in one incremental route. In two trials it moved unchanged nets' pin access on M5, V5 and M6 (``_1048_``,
``_1756_``, and a via moved by 0.19 um), which is why the held nets are now fixed shapes (review row G2).

How it is judged. The change has its own level, ``danube_acq_metal``, with the limits of ``danube_acq``, the
patched copy's design description and bench, and the patched RTL's synthesized netlist as the reference of
equivalence. Its [frozen] table starts from the 1.4 routed DEF and keeps base_layers, clock_tree, ports, pins,
pin_order and outline, and the layers V5, M6, V6, M7 and V7. ``make signoff`` runs the sign-off command on
both levels. On the metal level it then runs the Makefile's own scripts on the changed layout through
``METAL_MAKE`` (rules report, clock report, SLVT share, scan shift, reset simulation, floorplan, abstract,
models, worst paths, power table, spare report) and four checks of the level:

- ``make metal-equiv`` proves the changed netlist equal to the patched RTL. The proof pairs registers by name,
  so a copy of the netlist gives ``spare_c1_r5_dff0`` the name that synthesis gives ``u_regs.smp_gap``.
  Without it the proof ended without a result after 862 s.
- ``make metal-sim-reset`` runs the four-state reset simulation on the changed netlist.
- ``make gds-layers`` compares the 1.5 GDS with 1.4's, lists every layer whose shapes differ (the masks to
  remake) and fails when any layer below M1 differs. ``make gds-layers-selftest`` moves one spare cell by one
  site in a copy and requires that failure.
- ``make metal-bench`` runs every run of the patched design description on the patched RTL.

On the changed database the spare report (``--metal-change``) lists 21 spares taken and 899 free. Its 35 um
bar applies to the reach over the clusters that still hold a free gate or flop, 32.751 um as in 1.4. The
reach of each kind is a figure with a note: BUFx4 48.654 um, since c1_r5 and c2_r5 gave their only one, NAND2,
INVx1 and OAI22 36.180 um, since c6_r5 gave all of them, and the other kinds 32.751 um.

What is not checked:

- No test patterns are generated for the new logic, as for the rest of the block. The scan shift simulation
  shows only that chain 2 shifts through the flag's flop.
- The reaches of a free BUFx4, NAND2 and INVx1 above 35 um are held to no bar. A later change near c1_r5 or
  c2_r5 takes those cells from a farther cluster.
- The change starts from the 1.4 layout as make rebuilds it from the unchanged flow, and the layer comparison
  is made against that rebuild. Nothing compares it with the GDS of the 1.4 hand-off package.


Release 1.6
-----------

Release 1.6 is the respin for the chip's next base layers. Its function is release 1.5's, now in the RTL, and
it gates the array's idle registers, the largest consumer that the block controls (8.05 mW of 65.55 in 1.5).
Of a tile's flops, the drain chain (2,720 in the array) must load only at the pass end and in the LANES
shifts after it, about 11 of each pass's 129 cycles, and the accumulators (2,720) only at pass start and on
a nonzero chip, 87 of the workload code's 127.

Each lane quad gets two ``acq_clock_gate`` instances beside the tile gate, on the ungated clock, so that the
gated registers sit no deeper in the tree: ``u_accumulator_gate``, enabled by ``tile_enable & (quad_start |
quad_nonzero)``, and ``u_drain_gate``, enabled by ``tile_enable & (quad_end | quad_draining)``.
``quad_draining`` copies ``acq_seq``'s ``draining`` through the tile like the chip terms, so every enable
starts at a register one cycle ahead. A gated accumulator would have added zero, and a gated drain register
holds a value that the next load overwrites before the power unit reads it under ``corr_valid``, so the ports
stay bit for bit release 1.5's. The drain registers differ from 1.5's between drains, so the equivalence
check compares the 1.6 netlist with the 1.6 RTL only.

No locked case starts a pass on a zero chip, so the ``pass_start`` leg is never the only reason the
accumulator gate opens there. Assertions in ``acq_beam`` hold each leg to its gate and each new enable to
the tile's on every bench run, an own run takes the cases rotated to a zero first chip, and an own check
holds each gate's activity on the workload to its share of its tile gate's: 87/129 for an accumulator gate
and (LANES + 1)/129 for a drain gate.

The layout is made afresh in the frozen outline with the same scripts and the full spare grid; the abstract
stays 1.4's. The goal is at most 63.0 mW on the workload. The window-to-accumulator path now splits its
clock above the new gates and loses about 14 ps of common-path credit. The polarity inverters stay, since
complement storage would remove at most about 3,200 of 12,071 and none on the near-critical groups. The run
record "Release 1.6" gives the result.

Metal-only changes
------------------

From release 1.4 on, a functional fix to a block whose base layers the chip has committed is made in metal
alone, on the routed database of the release it changes, with that release's spare cells.

What a change may do:

- take a spare cell's input off its cluster's tie net (``spare_c<column>_r<row>_lo``) and join it to a net of
  the change;
- join a spare cell's output to the loads it must drive, taking those loads off their old nets;
- use a cluster's TIEHI output as a constant one;
- put a spare flop that it uses on a scan chain (below).

It inserts, removes, moves, resizes and swaps no cell, fill and taps included, so no timing repair may add or
size a buffer: a buffer the change needs is a cluster's BUFx4 (or two of its inverters), and a miss is met by
another choice of spares or of their places. A register is a spare flop. Every spare flop already hangs on the
ungated clk_smp tree, so a register that needs an enable takes it from a hold multiplexer built of a spare
AOI22 and an inverter ahead of its D; a change in the clk_reg domain takes no spare flop, since joining one to
another domain's leaf would break the crossing and clock checks.

Scan. A spare flop that a change uses joins the nearest clk_smp chain in metal: its SI takes the net that fed
the next chain flop's SI, that flop's SI takes the spare's QN (through a spare inverter pair or buffer where
the hop needs hold), and its SE takes that chain's scan-enable net. The chain grows by one flop and the 18
chains stay, each in one domain. The change's stage writes its own chain report, the flow's report with that
chain one flop longer and a ``spare_chained`` line for the flop, and the scan and floorplan checks accept a
spare flop on a chain only where that report lists it. Every other spare flop keeps SI and SE on its tie net
and stays off the chains.

Layers. The cells and every layer below M1 stay as they are. A change routes its new wires on M2 to M5, so
that M6 and M7, where the clock trunks run, keep every wire with their vias, and it leaves the M8 and M9 grid
and the supply straps as they are.

How it is made. A scripted stage reads the routed database, edits the connections and destroys the wires of
each net that lost a pin. Every net that the change leaves as it was is then written as a special net whose
wires and vias are fixed shapes, so that the router cannot move it. The router routes only the changed nets,
below M6 (global_route, then detailed_route), and their routing is spliced back into the edited DEF, which
must keep every component, every unchanged net's text and all M6 and M7 wiring as the start DEF has them. No
detailed_placement, repair_design or repair_timing runs, and fill stays in place. The RTL, model, case and
bench changes are patches that make applies to a copy, so the frozen sources and the locked testbench stay as
they are.

How it is judged. The change has a sign-off level of its own, ``danube_acq_metal``, with the limits of
``danube_acq`` and a [frozen] table whose start is the routed DEF of the release it changes, as make rebuilds
it, and whose keep list is base_layers (the same cells in the same places, fill included), clock_tree, ports,
pins, pin_order and outline, with the layers V5 to V7, M6 and M7. Equivalence proves the changed netlist equal
to the patched RTL, the clock checks and the own clock report hold the tree, the spare report, run on the
changed database, lists which spares the change took, and a comparison of the GDS layers with the base
release's fails when any layer below M1 differs.

The cluster table:

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - cells
     - count
     - use
   * - SDFHx1_ASAP7_75t_L
     - 2
     - a register or a pipeline stage, on the ungated clk_smp tree
   * - NAND2x1_ASAP7_75t_L, NOR2x1_ASAP7_75t_L, INVx1_ASAP7_75t_L
     - 3 each
     - decode and polarity
   * - AOI22x1_ASAP7_75t_L, OAI22x1_ASAP7_75t_L
     - 2 each
     - a multiplexer leg, a hold multiplexer or a compare
   * - XOR2x1_ASAP7_75t_L
     - 2
     - a counter or a compare bit
   * - BUFx4_ASAP7_75t_L
     - 1
     - a longer wire of the change
   * - TIELOx1_ASAP7_75t_L, TIEHIx1_ASAP7_75t_L
     - 1 each
     - the tie of the cluster's inputs; a constant one for the change (its output is open)

The places of the clusters are those of the spare report on the release's routed database.
