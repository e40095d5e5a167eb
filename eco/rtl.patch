--- a/rtl/acq_input.sv
+++ b/rtl/acq_input.sv
@@ -7,7 +7,9 @@
   input  logic [63:0] cfg_trim,
   output logic        chip_valid,
   output logic [8:0]  chip_position,
-  output logic [39:0] chip_data
+  output logic [39:0] chip_data,
+  // the edge register of smp_valid, which STATUS.SMP_GAP reads
+  output logic        sample_taken
 );
 
   logic               sample_valid;
@@ -35,6 +37,8 @@
     sample_data <= smp_data;
   end
 
+  assign sample_taken = sample_valid;
+
   // TRIM PRODUCTS
   always_ff @(posedge clk) begin
     for (int a = 0; a < 4; a++) begin
--- a/rtl/danube_acq.sv
+++ b/rtl/danube_acq.sv
@@ -96,6 +96,7 @@
   logic [1:0]   surface_half;
   logic         surface_ack;
   logic [31:0]  surface_data;
+  logic         sample_taken;
 
   acq_regs #(
     .LANES(LANES)
@@ -123,6 +124,7 @@
     .seq_single_stop(seq_single_stop),
     .power_busy     (power_busy),
     .cfar_busy      (cfar_busy),
+    .sample_taken   (sample_taken),
     .surface_start  (surface_start),
     .run_end        (run_end),
     .run_drop       (run_drop),
@@ -171,7 +173,8 @@
     .cfg_trim     (cfg_trim),
     .chip_valid   (chip_valid),
     .chip_position(chip_position),
-    .chip_data    (chip_data)
+    .chip_data    (chip_data),
+    .sample_taken (sample_taken)
   );
 
   acq_seq #(
--- a/rtl/acq_regs.sv
+++ b/rtl/acq_regs.sv
@@ -28,6 +28,7 @@
   input  logic         seq_single_stop,
   input  logic         power_busy,
   input  logic         cfar_busy,
+  input  logic         sample_taken,
   input  logic         surface_start,
   input  logic         run_end,
   input  logic         run_drop,
@@ -78,6 +79,7 @@
   logic        busy;
   logic        write_error;
   logic        report_drop;
+  logic        smp_gap;
   logic        smp_reset;
   logic        surface_valid;
   logic [15:0] run_count;
@@ -158,9 +160,9 @@
     read_value = 32'd0;
     if (!access_we) begin
       case (access_addr)
-        ADDR_ID: read_value = {16'hDA0A, 8'h01, LANES_FIELD};
+        ADDR_ID: read_value = {16'hDA0A, 8'h02, LANES_FIELD};
         ADDR_CTRL: read_value = {30'd0, cfg_single, cfg_run};
-        ADDR_STATUS: read_value = {27'd0, surface_valid, smp_reset, report_drop, write_error, busy};
+        ADDR_STATUS: read_value = {26'd0, smp_gap, surface_valid, smp_reset, report_drop, write_error, busy};
         ADDR_GROUPS: read_value = {27'd0, cfg_groups};
         ADDR_NCI_SHIFT: read_value = {28'd0, cfg_nci_shift};
         ADDR_CFAR_SCALE: read_value = {24'd0, cfg_cfar_scale};
@@ -255,6 +257,17 @@
     end
   end
 
+  // SAMPLE GAP
+  // Set at an edge where RUN reads 1 and the sample port register holds no sample, cleared by a STATUS write
+  // with bit 5 at 1; a set wins over a clear at the same edge. Only the clk_smp reset clears it.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      smp_gap <= 1'b0;
+    end else begin
+      smp_gap <= (cfg_run && !sample_taken) || (smp_gap && !(write_status && access_wdata[5]));
+    end
+  end
+
   // COUNTERS
   always_ff @(posedge clk) begin
     if (rst) begin
