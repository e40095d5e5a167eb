--- a/rtl/acq_regs.sv
+++ b/rtl/acq_regs.sv
@@ -18,6 +18,7 @@
   output logic [4:0]   cfg_groups,
   output logic [3:0]   cfg_nci_shift,
   output logic [7:0]   cfg_cfar_scale,
+  output logic [15:0]  cfg_cfar_floor,
   output logic [7:0]   cfg_beam_mask,
   output logic [63:0]  cfg_trim,
   output logic [253:0] cfg_code,
@@ -47,6 +48,7 @@
   localparam logic [11:0] ADDR_NCI_SHIFT = 12'h004;
   localparam logic [11:0] ADDR_CFAR_SCALE = 12'h005;
   localparam logic [11:0] ADDR_BEAM_MASK = 12'h006;
+  localparam logic [11:0] ADDR_CFAR_FLOOR = 12'h007;
   localparam logic [11:0] ADDR_RUN_COUNT = 12'h020;
   localparam logic [11:0] ADDR_DROP_COUNT = 12'h021;
   localparam logic [7:0] LANES_FIELD = 8'(LANES);
@@ -84,6 +86,7 @@
   logic        nci_shift_clk;
   logic        cfar_scale_clk;
   logic        beam_mask_clk;
+  logic        cfar_floor_clk;
   logic        trim_clk [4];
   logic        code_clk [8];
   logic [223:0] code_words;
@@ -162,6 +165,7 @@
         ADDR_NCI_SHIFT: read_value = {28'd0, cfg_nci_shift};
         ADDR_CFAR_SCALE: read_value = {24'd0, cfg_cfar_scale};
         ADDR_BEAM_MASK: read_value = {24'd0, cfg_beam_mask};
+        ADDR_CFAR_FLOOR: read_value = {16'd0, cfg_cfar_floor};
         12'h008: read_value = {16'd0, cfg_trim[0 +: 16]};
         12'h009: read_value = {16'd0, cfg_trim[16 +: 16]};
         12'h00A: read_value = {16'd0, cfg_trim[32 +: 16]};
@@ -194,7 +198,7 @@
   assign write = (state == EXEC) && access_we;
   assign write_ctrl = write && (access_addr == ADDR_CTRL);
   assign write_status = write && (access_addr == ADDR_STATUS);
-  assign write_config = write && ((access_addr >= ADDR_GROUPS && access_addr <= ADDR_BEAM_MASK)
+  assign write_config = write && ((access_addr >= ADDR_GROUPS && access_addr <= ADDR_CFAR_FLOOR)
                                   || access_addr[11:2] == 10'h002 || access_addr[11:3] == 9'h002);
   assign config_allowed = write_config && !busy;
   assign run_refused = write_ctrl && access_wdata[0] && smp_reset;
@@ -302,6 +306,14 @@
     .gclk       (beam_mask_clk)
   );
 
+  acq_clock_gate u_cfar_floor_gate (
+    .clk        (clk),
+    .enable     (config_allowed && access_addr[4:0] == 5'h07),
+    .rst        (rst),
+    .test_enable(scan_en),
+    .gclk       (cfar_floor_clk)
+  );
+
   always_ff @(posedge groups_clk) begin
     if (rst) begin
       cfg_groups <= 5'd0;
@@ -334,6 +346,15 @@
     end
   end
 
+  // The floor resets to 1, which the threshold rule already implies.
+  always_ff @(posedge cfar_floor_clk) begin
+    if (rst) begin
+      cfg_cfar_floor <= 16'd1;
+    end else begin
+      cfg_cfar_floor <= access_wdata[15:0];
+    end
+  end
+
   for (genvar a = 0; a < 4; a++) begin : g_trim
     acq_clock_gate u_trim_gate (
       .clk        (clk),
--- a/rtl/acq_cfar.sv
+++ b/rtl/acq_cfar.sv
@@ -4,6 +4,7 @@
   input  logic         rst,
   input  logic         scan_en,
   input  logic [7:0]   cfg_cfar_scale,
+  input  logic [15:0]  cfg_cfar_floor,
   input  logic         cmd_abort,
   input  logic         surface_done,
   input  logic [7:0]   run_number,
@@ -93,6 +94,7 @@
   logic [7:0]   above_next;
   logic [7:0]   above_left;
   logic [7:0]   beam_pass;
+  logic [7:0]   above_floor;
   logic [7:0]   candidate;
   logic         all_equal;
   logic         judge_window;
@@ -315,6 +317,7 @@
 
   // JUDGEMENT
   // P(b,d) * 512 > CFAR_SCALE * N(d) is P(b,d) > floor(CFAR_SCALE * N(d) / 512), which also implies P(b,d) >= 1.
+  // A candidate must also reach the absolute floor F, so F = 0 and F = 1 change nothing.
   assign judge_window = record_count >= 10'(FIRST_JUDGE) && record_count <= 10'(LAST_JUDGE);
   assign judge_delay_now = 9'(record_count - 10'(FIRST_JUDGE));
 
@@ -322,6 +325,7 @@
     for (int b = 0; b < BEAMS; b++) begin
       above_next[b] = next_word[16 * b +: 16] > cell_word[16 * b +: 16];
       above_left[b] = cell_word[16 * b +: 16] > cell_word[16 * ((b + BEAMS - 1) % BEAMS) +: 16];
+      above_floor[b] = cell_word[16 * b +: 16] >= cfg_cfar_floor;
     end
     all_equal = above_left == 8'd0;
     for (int b = 0; b < BEAMS; b++) begin
@@ -331,7 +335,7 @@
         beam_pass[b] = above_left[b] && !above_left[(b + 1) % BEAMS];
       end
       candidate[b] = beam_pass[b] && above_previous[b] && !above_next[b] && !threshold_high
-                     && cell_word[16 * b +: 16] > threshold;
+                     && cell_word[16 * b +: 16] > threshold && above_floor[b];
     end
   end
 
--- a/rtl/danube_acq.sv
+++ b/rtl/danube_acq.sv
@@ -76,6 +76,7 @@
   logic [4:0]   cfg_groups;
   logic [3:0]   cfg_nci_shift;
   logic [7:0]   cfg_cfar_scale;
+  logic [15:0]  cfg_cfar_floor;
   logic [7:0]   cfg_beam_mask;
   logic [63:0]  cfg_trim;
   logic [253:0] cfg_code;
@@ -113,6 +114,7 @@
     .cfg_groups     (cfg_groups),
     .cfg_nci_shift  (cfg_nci_shift),
     .cfg_cfar_scale (cfg_cfar_scale),
+    .cfg_cfar_floor (cfg_cfar_floor),
     .cfg_beam_mask  (cfg_beam_mask),
     .cfg_trim       (cfg_trim),
     .cfg_code       (cfg_code),
@@ -331,6 +333,7 @@
     .rst            (rst_smp),
     .scan_en        (scan_en),
     .cfg_cfar_scale (cfg_cfar_scale),
+    .cfg_cfar_floor (cfg_cfar_floor),
     .cmd_abort      (cmd_abort),
     .surface_done   (surface_done),
     .run_number     (run_number),
