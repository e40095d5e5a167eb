--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -7,8 +7,8 @@
 clocks are asynchronous, and each has its own reset. Results are bit exact to the number formats of
 "Danube-ACQ design plan", section "Number formats", and the CFAR rules of its section "Detection".
 
-This specification holds for release 1.2. The README's release notes say what each release changed at the
-ports and registers.
+This specification holds for release 1.5, which adds SMP_GAP to STATUS and reads 0x02 in the revision field of
+ID. The README's release notes say what each release changed at the ports and registers.
 
 
 Ports
@@ -152,10 +152,10 @@
 =======
 
 A sample is taken at each rising edge of clk_smp where ``smp_valid`` is 1. ``smp_valid`` may be low in any
-cycle, and gaps only delay the fold. With ``smp_valid`` held at 1 and RUN held at 1, the block takes one
-group every 8,128 clk_smp cycles without a pause, so the last reports of successive runs are on average
-8,128 (GROUPS + 1) cycles apart while the receiver keeps up. This is the sustained rate of one surface per
-8,128 cycles.
+cycle, and gaps only delay the fold. SMP_GAP in STATUS records a gap while RUN = 1. With ``smp_valid`` held at
+1 and RUN held at 1, the block takes one group every 8,128 clk_smp cycles without a pause, so the last reports
+of successive runs are on average 8,128 (GROUPS + 1) cycles apart while the receiver keeps up. This is the
+sustained rate of one surface per 8,128 cycles.
 
 The block counts valid samples modulo 1016. Count 0 is the first valid sample after the clk_smp reset, and
 only a clk_smp reset restarts the count. Runs start only at count 0. A path reported at delay d (and
@@ -259,7 +259,7 @@
    * - 0x000
      - ID
      - RO
-     - [31:16] 0xDA0A, [15:8] 0x01, [7:0] LANES
+     - [31:16] 0xDA0A, [15:8] 0x02 (revision), [7:0] LANES
      - constant
    * - 0x001
      - CTRL
@@ -269,7 +269,8 @@
    * - 0x002
      - STATUS
      - RO, W1C
-     - [0] BUSY (RO), [1] WRITE_ERR (W1C), [2] RPT_DROP (W1C), [3] SMP_RESET (W1C), [4] SURFACE_VALID (RO)
+     - [0] BUSY (RO), [1] WRITE_ERR (W1C), [2] RPT_DROP (W1C), [3] SMP_RESET (W1C), [4] SURFACE_VALID (RO),
+       [5] SMP_GAP (W1C)
      - 0x008
    * - 0x003
      - GROUPS
@@ -328,6 +329,21 @@
 after it. SURFACE_VALID is 1 from the end of a run's CFAR until the next run first writes the surface, an abort
 or a clk_smp reset. A masked beam's surface field reads 0 once a run has written it.
 
+SMP_GAP is set by a gap in the samples while RUN = 1. A gap is a rising clk_smp edge at which ``smp_valid`` is
+0. When RUN is 1 after that edge, SMP_GAP is set at the next rising edge, one clk_smp cycle later. RUN counts as
+the edge leaves it, so a gap at the edge at which a CTRL write sets RUN sets the flag, and a gap at the edge at
+which RUN is cleared does not. Gaps while the block waits for count 0 with RUN = 1 set it too. The flag depends
+on RUN alone and not on BUSY, so gaps during the correlation and CFAR of a SINGLE run after RUN has fallen, and
+gaps after an abort while BUSY is still 1, leave it unchanged.
+
+A SINGLE run clears RUN at the fourth rising clk_smp edge after the edge that takes the run's last sample (the
+sample with count 1015 that ends its last group). A gap at the first, second or third edge after the last sample
+therefore still sets SMP_GAP, and a gap from the fourth edge on does not. A host that clears SMP_GAP before it
+writes RUN = 1 and reads 0 after the run knows that no gap delayed that run.
+
+A STATUS write with bit 5 = 1 clears SMP_GAP. When the flag is set at the edge at which that write is
+performed, it stays set. A clk_smp reset clears SMP_GAP and a clk_reg reset leaves it unchanged.
+
 CFAR_FLOOR sets an absolute floor on the reported power. A cell (b, d) is a candidate only when
 P(b,d) >= F, in addition to every rule of "Danube-ACQ design plan", section "Detection". The floor acts on the
 cell's own power alone. It changes neither the noise sums nor the neighbour comparisons, and the eight strongest
