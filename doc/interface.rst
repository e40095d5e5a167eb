==============================
Danube-ACQ ports and registers
==============================

``danube_acq`` takes samples on the west edge and sends reports from the east edge, both on clk_smp. The host
programs and reads it through a request and acknowledge register port on clk_reg at the north edge. The two
clocks are asynchronous, and each has its own reset. Results are bit exact to the number formats of
"Danube-ACQ design plan", section "Number formats", and the CFAR rules of its section "Detection".

This specification holds for release 1.5, which adds SMP_GAP to STATUS and reads 0x02 in the revision field of
ID. The README's release notes say what each release changed at the ports and registers.


Ports
=====

Every port is registered at the block edge except the clocks, the resets, ``rpt_ready``, ``scan_en``,
``test_mode`` and the scan chains. Budgets count from the mean clock arrival at the port registers. Inputs are
timed with a BUFx2_ASAP7_75t_L driver and outputs with a 5 fF load.

.. list-table::
   :header-rows: 1
   :widths: 16 6 8 10 20 40

   * - port
     - dir
     - width
     - clock
     - budget
     - function
   * - ``clk_smp``
     - in
     - 1
     -
     - 1,001.6 ps
     - sample clock, 998.4 MHz
   * - ``rst_smp_n``
     - in
     - 1
     - async
     -
     - clk_smp domain reset, active low
   * - ``smp_valid``
     - in
     - 1
     - clk_smp
     - input 0 to 420 ps
     - qualifies ``smp_data``
   * - ``smp_data``
     - in
     - 32
     - clk_smp
     - input 0 to 420 ps
     - antenna a (0 to 3): I in ``[8a+3:8a]``, Q in ``[8a+7:8a+4]``, 4-bit signed
   * - ``rpt_valid``
     - out
     - 1
     - clk_smp
     - output 500 ps
     - a report is shown
   * - ``rpt_data``
     - out
     - 64
     - clk_smp
     - output 500 ps
     - the report
   * - ``rpt_ready``
     - in
     - 1
     - clk_smp
     - input 0 to 500 ps
     - the receiver takes the report, not registered
   * - ``clk_reg``
     - in
     - 1
     -
     - 8,012.8 ps
     - register clock, 124.8 MHz, asynchronous to clk_smp
   * - ``rst_reg_n``
     - in
     - 1
     - async
     -
     - clk_reg domain reset, active low
   * - ``reg_req``
     - in
     - 1
     - clk_reg
     - input 0 to 3.6 ns
     - request
   * - ``reg_we``
     - in
     - 1
     - clk_reg
     - input 0 to 3.6 ns
     - 1 for a write
   * - ``reg_addr``
     - in
     - 12
     - clk_reg
     - input 0 to 3.6 ns
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - clk_reg
     - input 0 to 3.6 ns
     - write data
   * - ``reg_ack``
     - out
     - 1
     - clk_reg
     - output 3.6 ns
     - one-cycle acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - clk_reg
     - output 3.6 ns
     - read data in the ``reg_ack`` cycle of a read, 0 in every other cycle
   * - ``scan_en``
     - in
     - 1
     -
     -
     - scan shift enable and clock-gate test enable, 0 in operation
   * - ``test_mode``
     - in
     - 1
     -
     -
     - makes each internal reset follow its pin directly, 0 in operation
   * - ``scan_in``
     - in
     - N
     -
     -
     - scan chain inputs, ignored in operation
   * - ``scan_out``
     - out
     - N
     -
     -
     - scan chain outputs, not defined in operation (0 in the RTL)

Parameters: ``LANES`` (10 to 16, default 10) sets the lanes per beam and is read back in ID. It does not
change any result. ``SCAN_CHAINS`` is N (default 18). The testbench holds ``scan_en`` at 0, sets ``test_mode``
only in one step of one run and does not check ``scan_out``.


Samples
=======

A sample is taken at each rising edge of clk_smp where ``smp_valid`` is 1. ``smp_valid`` may be low in any
cycle, and gaps only delay the fold. SMP_GAP in STATUS records a gap while RUN = 1. With ``smp_valid`` held at
1 and RUN held at 1, the block takes one group every 8,128 clk_smp cycles without a pause, so the last reports
of successive runs are on average 8,128 (GROUPS + 1) cycles apart while the receiver keeps up. This is the
sustained rate of one surface per 8,128 cycles.

The block counts valid samples modulo 1016. Count 0 is the first valid sample after the clk_smp reset, and
only a clk_smp reset restarts the count. Runs start only at count 0. A path reported at delay d (and
surface row d) has its preamble symbol boundary at sample count 2d mod 1016. The reports therefore do not depend
on the cycle at which RUN takes effect.

``smp_valid`` must be 0 from the fall of ``rst_smp_n`` until four clk_smp cycles after its rise. Otherwise the
origin of the count is not defined.


Reports
=======

``rpt_valid`` and ``rpt_data`` come from a register stage. ``rpt_ready`` is not registered and drives that
stage's load enable directly. A report is transferred at a rising clk_smp edge where ``rpt_valid`` and
``rpt_ready`` are both 1. The stage loads the next report, or clears ``rpt_valid`` when there is none, at every
edge where ``rpt_valid`` is 0 or ``rpt_ready`` is 1. Once ``rpt_valid`` is 1 it stays 1, and ``rpt_data``
stays unchanged, until the report is transferred. Only a clk_smp reset withdraws a shown report.
``rpt_ready`` may take any value in any cycle, including one derived from ``rpt_valid``.

A run's CFAR ends within 8,128 clk_smp cycles of the edge that takes its last sample. When a run's CFAR ends,
the run sends its candidates strongest first, rank 0 upward, with the last flag on the final one. A run without
a candidate sends one report with the none flag. Runs follow in order. Reports wait in an 8-entry buffer behind
the output stage. If a report of an earlier run is still in the buffer or the output stage when a CFAR ends,
that run's reports are all dropped, DROP_COUNT steps and RPT_DROP is set. The run number in each report shows
the host which runs were dropped.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - bits
     - field
     - content
   * - [63:56]
     - run number
     - RUN_COUNT[7:0] before this run's CFAR ended, 0 for the first run after the clk_smp reset
   * - [55:53]
     - rank
     - 0 for the strongest candidate
   * - [52]
     - last
     - 1 on the run's final report
   * - [51]
     - none
     - 1 when the run had no candidate. Rank is then 0, last is 1 and every field below is 0.
   * - [50]
     - saturated
     - 1 when power is 65535
   * - [49:47]
     - beam
     - b, 0 to 7
   * - [46:38]
     - delay
     - d, 0 to 507
   * - [37:22]
     - power
     - P(b,d)
   * - [21:19]
     -
     - 0
   * - [18:0]
     - noise mean
     - floor(N(d) / 32)


Register port
=============

The port takes one request at a time.

#. The host raises ``reg_req`` together with ``reg_we``, ``reg_addr`` and ``reg_wdata``, and holds all four
   steady until it sees ``reg_ack`` = 1.
#. The block performs the access once and raises ``reg_ack`` for exactly one clk_reg cycle. For a read,
   ``reg_rdata`` carries the data in that cycle. ``reg_rdata`` is 0 in every other cycle, and in the
   ``reg_ack`` cycle of a write.
#. The host takes ``reg_req`` low in the next cycle and keeps it low for at least one cycle before the next
   request. A ``reg_req`` held high after ``reg_ack`` is not taken as a new request.

``reg_ack`` comes within 24 clk_reg cycles, counted from the latest of the rise of ``reg_req``, the rise of
``rst_reg_n`` and the rise of ``rst_smp_n``, provided clk_smp runs and ``rst_smp_n`` is high. This holds for
a request raised in the first cycle after either reset ends. No read has a side effect.

clk_reg may stop between requests, and clk_smp while BUSY = 0. A request waits for clk_smp and is acknowledged
within 24 clk_reg cycles of its restart.


Registers
=========

Addresses are word addresses. Reads of undefined addresses (0x00C to 0x00F, 0x018 to 0x01F, 0x022 to 0x7FF,
0xFF0 to 0xFFF) return 0. Writes to undefined addresses and to read-only registers are ignored and are never
an error. Unused bits read 0. The configuration registers are GROUPS, NCI_SHIFT, CFAR_SCALE, BEAM_MASK,
CFAR_FLOOR, TRIM0 to TRIM3 and CODE0 to CODE7.

.. list-table::
   :header-rows: 1
   :widths: 14 14 10 50 12

   * - address
     - name
     - access
     - fields
     - reset
   * - 0x000
     - ID
     - RO
     - [31:16] 0xDA0A, [15:8] 0x02 (revision), [7:0] LANES
     - constant
   * - 0x001
     - CTRL
     - RW
     - [0] RUN, [1] SINGLE
     - 0
   * - 0x002
     - STATUS
     - RO, W1C
     - [0] BUSY (RO), [1] WRITE_ERR (W1C), [2] RPT_DROP (W1C), [3] SMP_RESET (W1C), [4] SURFACE_VALID (RO),
       [5] SMP_GAP (W1C)
     - 0x008
   * - 0x003
     - GROUPS
     - RW
     - [4:0] groups per run minus one (1 to 32 groups)
     - 0
   * - 0x004
     - NCI_SHIFT
     - RW
     - [3:0] right shift of each group's magnitude
     - 0
   * - 0x005
     - CFAR_SCALE
     - RW
     - [7:0] threshold factor, unsigned, 4 fraction bits
     - 0
   * - 0x006
     - BEAM_MASK
     - RW
     - [7:0] bit b = 1 takes beam b
     - 0
   * - 0x007
     - CFAR_FLOOR
     - RW
     - [15:0] floor F, unsigned, in the units of P(b,d)
     - 0x0001
   * - 0x008 to 0x00B
     - TRIM0 to TRIM3
     - RW
     - [7:0] gain I, [15:8] gain Q of antenna a, signed, 6 fraction bits (unity 0x0040)
     - 0
   * - 0x010 to 0x017
     - CODE0 to CODE7
     - RW
     - chip i (0 to 126) in CODE(i div 16) bits [2(i mod 16)+1 : 2(i mod 16)]. 00 and 10 are 0, 01 is +1,
       11 is -1. CODE7[31:30] reads 0.
     - 0
   * - 0x020
     - RUN_COUNT
     - RO
     - [15:0] runs whose CFAR ended, dropped runs included, wraps
     - 0
   * - 0x021
     - DROP_COUNT
     - RO
     - [15:0] runs whose reports were dropped, wraps
     - 0
   * - 0x800 + 4d + k
     - SURFACE
     - RO
     - d = 0 to 507, k = 0 to 3. [15:0] P(2k,d), [31:16] P(2k+1,d).
     - not reset

BUSY is 1 while RUN is 1 or the fold, correlation, power or CFAR unit is active. Staged reports do not count.
WRITE_ERR is set by a refused write. SMP_RESET is set by every clk_smp reset and reads 1 at the first access
after it. SURFACE_VALID is 1 from the end of a run's CFAR until the next run first writes the surface, an abort
or a clk_smp reset. A masked beam's surface field reads 0 once a run has written it.

SMP_GAP is set by a gap in the samples while RUN = 1. A gap is a rising clk_smp edge at which ``smp_valid`` is
0. When RUN is 1 after that edge, SMP_GAP is set at the next rising edge, one clk_smp cycle later. RUN counts as
the edge leaves it, so a gap at the edge at which a CTRL write sets RUN sets the flag, and a gap at the edge at
which RUN is cleared does not. Gaps while the block waits for count 0 with RUN = 1 set it too. The flag depends
on RUN alone and not on BUSY, so gaps during the correlation and CFAR of a SINGLE run after RUN has fallen, and
gaps after an abort while BUSY is still 1, leave it unchanged.

A SINGLE run clears RUN at the fourth rising clk_smp edge after the edge that takes the run's last sample (the
sample with count 1015 that ends its last group). A gap at the first, second or third edge after the last sample
therefore still sets SMP_GAP, and a gap from the fourth edge on does not. A host that clears SMP_GAP before it
writes RUN = 1 and reads 0 after the run knows that no gap delayed that run.

A STATUS write with bit 5 = 1 clears SMP_GAP. When the flag is set at the edge at which that write is
performed, it stays set. A clk_smp reset clears SMP_GAP and a clk_reg reset leaves it unchanged.

CFAR_FLOOR sets an absolute floor on the reported power. A cell (b, d) is a candidate only when
P(b,d) >= F, in addition to every rule of "Danube-ACQ design plan", section "Detection". The floor acts on the
cell's own power alone. It changes neither the noise sums nor the neighbour comparisons, and the eight strongest
candidates that reach it are reported, ranked from 0. A run in which no cell reaches F sends the none report.
The threshold already requires P(b,d) >= 1, so F = 0 and F = 1 apply no floor. F = 1 is the reset value, and
F = 65,535 admits only saturated cells.

A configuration write while BUSY = 1 is acknowledged, not performed, and sets WRITE_ERR. CTRL and STATUS writes
are always performed, with one exception. A CTRL write with RUN = 1 while SMP_RESET = 1 is ignored whole (RUN
and SINGLE keep their values) and sets WRITE_ERR. This refuses a RUN write that was performed before a clk_smp
reset and is performed again after it.


Programming
===========

#. If BUSY = 1, write CTRL = 0 and wait for BUSY = 0.
#. Write STATUS = 0x0000000A to clear SMP_RESET and WRITE_ERR.
#. Write the configuration registers. CFAR_FLOOR = 0 or 1 applies no floor.
#. Write CTRL = 0x1 for repeated runs, or CTRL = 0x3 for one run.
#. Read STATUS. If WRITE_ERR or SMP_RESET is 1, a write was refused or the clk_smp domain was reset during the
   sequence, and the sequence starts again.

SMP_RESET is cleared first, ahead of the configuration. A clk_smp reset at any later point clears the
configuration and sets SMP_RESET again, so the RUN write that follows it is refused, whether new or repeated
by the port. A clear of SMP_RESET that the port repeats after a reset comes before all of the programming,
which then takes place after the reset.

For one run, the host writes CTRL = 0x3, waits for BUSY = 0 and then reads SURFACE_VALID = 1 and the surface.
The reports arrive on the report port.


Run control
===========

A run starts at the first valid sample with count 0 at which RUN = 1 and no unit is active. It folds
GROUPS + 1 groups of eight symbols, correlates each while the next is folded, runs the CFAR once and stages
its reports. While RUN stays 1 the runs follow back to back. If SINGLE = 1 when a run's last group has been
folded, the block clears RUN at that moment and no further run starts, and that run completes. A host write
that clears RUN while it is 1 is an abort. It stops folding and correlation, discards the partial sums,
abandons a running CFAR without reports or a RUN_COUNT step, and clears SURFACE_VALID. BUSY then falls within
200 clk_smp cycles. Reports already staged are delivered in every case.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - phase when the CTRL write is performed
     - RUN = 0 written
     - RUN = 1 written
   * - idle (RUN = 0, BUSY = 0)
     - no change
     - a run starts at the next valid sample with count 0
   * - waiting for count 0 (RUN = 1)
     - abort, no run starts
     - no change
   * - folding, correlating or updating power (RUN = 1)
     - abort, the runs in progress give no reports
     - no change
   * - CFAR of a run, the next run folding (RUN = 1)
     - abort, the CFAR gives no reports and the next run stops
     - no change
   * - last correlation or CFAR of a run stopped by SINGLE (RUN = 0, BUSY = 1)
     - no change, the run completes
     - a run starts at the first count 0 after every unit is idle
   * - after an abort, until BUSY falls
     - no change
     - a run starts at the first count 0 after every unit is idle
   * - reports of an earlier run staged
     - staged reports are delivered
     - as above. The new run's reports are dropped if the earlier ones are still staged when its CFAR ends.

In every row SINGLE takes the written value, and a RUN = 1 write while SMP_RESET = 1 is refused as above.
SINGLE acts on the run whose last group is folded next. The block takes SINGLE at the third rising clk_smp
edge after the edge that takes a run's last sample. A CTRL write performed before that edge acts on that run.
One performed at that edge or later keeps its written value, and with RUN = 1 the next run starts at the first
count 0 after every unit is idle.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - meeting
     - outcome
   * - configuration write while BUSY = 1
     - acknowledged, not performed, WRITE_ERR set
   * - surface read while a run updates the power memories
     - returns the memory word at the time of the read. The two beams of one read come from the same update.
       Delay d shows its sum before or after the group being added, or the previous contents during a run's
       first group.
   * - surface read during the CFAR, or after BUSY falls at the end of a SINGLE run
     - the run's complete surface (no writes take place)
   * - surface read after an abort or a clk_smp reset, or before the first run
     - the memory's current contents, partial or stale, unknown after power-up. SURFACE_VALID is 0, except as
       the row on RUN = 0 at a CFAR end says.
   * - the block sets a STATUS bit in the cycle in which a host write clears it
     - the bit stays set
   * - a CFAR ends at the edge at which an earlier run's last report is transferred
     - the report still counts as staged, so the new run's reports are dropped
   * - a CTRL write performed at the edge at which the block takes SINGLE, or at the next one, at which it
       clears RUN
     - the written value stands. A RUN = 0 write at the clear is not an abort.
   * - RUN = 0 written as a CFAR ends
     - the order is free. Either the reports are staged (or dropped) and RUN_COUNT steps, or neither happens.
       When the run completes, SURFACE_VALID may stay 1, and the surface is then that run's complete one.
   * - RUN = 1 written between a count-0 sample and the second clk_smp edge after the count-1 sample
     - the order is free. The run starts at that count-0 sample or at the next one.
   * - RUN = 0 written as the last group of a SINGLE run is folded
     - the order is free. Either the run is aborted without reports, or it completes with them.
   * - register request during a clk_smp reset
     - not acknowledged until the reset ends, then answered as any request
   * - register request in flight when clk_smp is reset
     - acknowledged exactly once. A write is performed before the reset, after it, or both. A read returns a
       value from before or after the reset.
   * - register request in flight when clk_reg is reset
     - performed whole or not at all, and not acknowledged from the fourth clk_reg edge after the pin falls. If
       ``reg_req`` is still high when the reset ends, the port takes it as a new request, performs it (again)
       and acknowledges it.
   * - reports shown or staged when clk_smp is reset
     - lost. ``rpt_valid`` falls without a transfer.

Two register requests never meet, because the host holds one until it is acknowledged. A run start never
meets a configuration write, because RUN = 1 makes BUSY = 1.


Resets
======

Each reset pin is synchronized to its own clock, on both edges. The internal reset acts two to three cycles
after each edge of the pin, so outputs take their reset values at the third or fourth rising edge after the
pin falls, and the logic runs again from the third or fourth rising edge after the pin rises. The minimum
pulse is four cycles of the domain's clock, which must run. Outputs are not defined before the first reset.
With ``test_mode`` at 1 each internal reset follows its pin without delay, so outputs take their reset values at
the first rising edge of the domain's clock after the pin falls, and the logic runs again from the first rising
edge after the pin rises.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * -
     - clk_smp reset alone
     - clk_reg reset alone
   * - registers
     - every clk_smp register that has a reset. CFAR_FLOOR is 1, the other configuration registers and CTRL
       are 0, counters 0, STATUS 0x008.
     - the register port only
   * - acquisition
     - stops. The sample count restarts at the first valid sample after the reset.
     - goes on
   * - reports
     - ``rpt_valid`` low, staged reports lost
     - go on
   * - register port
     - no request is acknowledged from the fourth clk_reg edge after the pin falls. An acknowledge already
       under way may come before that. A waiting request is performed after the reset ends.
     - ``reg_ack`` and ``reg_rdata`` are 0 from the fourth clk_reg edge after the pin falls, and no request is
       taken. An acknowledge already under way may come before that.
   * - memories
     - keep their contents
     - not affected
   * - first access after the reset ends
     - ``reg_ack`` within 24 clk_reg cycles of the rise of ``rst_smp_n``
     - ``reg_ack`` within 24 clk_reg cycles of the rise of ``rst_reg_n``
