--- a/tb/README.rst
+++ b/tb/README.rst
@@ -9,7 +9,10 @@
 Each run resets both domains, keeps ``smp_valid`` low until four clk_smp cycles after the reset ends, streams
 ``samples.hex`` repeatedly from the first valid sample, programs the block as "Danube-ACQ ports and registers",
 section "Programming", and compares every report with ``expect_reports.hex`` (the run number is
-checked on its own, counting from 0 after the clk_smp reset). The clk_smp period comes from ``+period_ns``.
+checked on its own, counting from 0 after the clk_smp reset). The case files are read from ``tests/cases``
+under the folder in which the bench runs, or from the folder that ``+cases=FOLDER`` names. The register model
+holds every field mask and reset value, CFAR_FLOOR's (0xFFFF and 1) included. The clk_smp period comes from
+``+period_ns``.
 clk_reg runs at 8.0128 ns from an odd offset, and at the 1 ps time resolution the phase between the two clocks
 drifts slowly, so the crossings see every alignment.
 
@@ -97,3 +100,32 @@
        ``scan_en`` = 0: with both reset pins high a register write reads back and a basic run reports. A
        clk_smp reset pulse with a report shown clears ``rpt_valid`` at the first rising edge after the pin
        falls and clears every register. A request held through a clk_reg reset pulse is answered.
+   * - ``floor_none``
+     - basic, equal_beams
+     - CFAR_FLOOR one above the strongest candidate (13,279, and 1,845 for the single candidate at beam 0): one
+       none report each. With the other floor runs, every beam loses a candidate to the floor.
+   * - ``floor_between``
+     - multipath
+     - CFAR_FLOOR 5,000, between the third and the fourth report: three reports, ranked 0 to 2 with the last
+       flag on the third. Every seventh surface word is read and is the same as without a floor.
+   * - ``floor_tied``
+     - crowded
+     - CFAR_FLOOR 9,330, the power of the tied twins: five reports, both twins among them. Then 9,331: three
+       reports.
+   * - ``floor_plateau``
+     - plateau
+     - CFAR_FLOOR 65,535: the saturated report is kept.
+   * - ``floor_unity``
+     - multipath, crowded
+     - CFAR_FLOOR 0 and then 1 on each case: every bit of release 1.0's reports.
+   * - ``floor_register``
+     - basic
+     - reset value 1 and read back of 16 bits. A write while BUSY is acknowledged, sets WRITE_ERR and leaves
+       the run's floor (2,652, the weakest report's power) in force. A clk_smp reset in a run returns the floor
+       to 1, read in the first clk_reg cycle after it, and the next run, programmed without a floor, gives
+       release 1.0's reports. A write in the first cycle after a clk_smp reset, and a read and a write in the
+       first cycle after clk_reg resets, which leave the floor as it was.
+
+In the floor runs with other floors than 0 and 1 the expected reports come from the model's files
+``expect_reports_floor_F.hex``. Apart from these files, every floor run also checks that no report's power is
+below F and counts the reports in all and at exactly F.
--- a/tb/danube_acq_tb.sv
+++ b/tb/danube_acq_tb.sv
@@ -23,6 +23,7 @@
   localparam logic [11:0] ADDR_NCI_SHIFT = 12'h004;
   localparam logic [11:0] ADDR_CFAR_SCALE = 12'h005;
   localparam logic [11:0] ADDR_BEAM_MASK = 12'h006;
+  localparam logic [11:0] ADDR_CFAR_FLOOR = 12'h007;
   localparam logic [11:0] ADDR_TRIM0 = 12'h008;
   localparam logic [11:0] ADDR_CODE0 = 12'h010;
   localparam logic [11:0] ADDR_CODE7 = 12'h017;
@@ -40,6 +41,7 @@
   localparam logic [31:0] STATUS_SMP_RESET = 32'h08;
   localparam logic [31:0] STATUS_SURFACE_VALID = 32'h10;
   localparam logic [31:0] STATUS_CLEAR = STATUS_SMP_RESET | STATUS_WRITE_ERR;
+  localparam logic [31:0] FLOOR_RESET = 32'h1;
 
   localparam logic [63:0] RUN_FIELD = 64'hFF00_0000_0000_0000;
   localparam logic [63:0] REPORT_END = 64'hFFFF_FFFF_FFFF_FFFF;
@@ -152,6 +154,7 @@
   logic [63:0] expect_list [0:8];
   int expect_count = 0;
   logic [31:0] surface_expect [0:SURFACE_WORDS-1];
+  string case_root = "tests/cases";  // +cases=FOLDER
 
   task automatic read_hex(input string path, input int width, output int lines);
     for (int i = 0; i < FILE_DEPTH; i++) begin
@@ -177,10 +180,18 @@
     if (lines == 0) fail($sformatf("%s is missing or empty", path));
   endtask
 
+  task automatic load_reports(input string path);
+    int lines;
+    read_hex(path, 64, lines);
+    if (lines < 2 || lines > 9 || file_low[lines-1] != REPORT_END) fail($sformatf("%s has no end line or a wrong length", path));
+    expect_count = (lines >= 2 && lines <= 9) ? lines - 1 : 0;
+    for (int i = 0; i < expect_count; i++) expect_list[i] = file_low[i];
+  endtask
+
   task automatic load_case(input string name);
     int lines;
     string folder;
-    folder = {"tests/cases/", name, "/"};
+    folder = {case_root, "/", name, "/"};
 
     read_hex({folder, "samples.hex"}, 32, lines);
     if (lines != SAMPLES) fail($sformatf("samples.hex of %s has %0d lines, expected %0d", name, lines, SAMPLES));
@@ -191,18 +202,19 @@
     regs_count = (lines >= 1 && lines <= 64) ? lines - 1 : 0;
     for (int i = 0; i < regs_count; i++) regs_list[i] = file_low[i][43:0];
 
-    read_hex({folder, "expect_reports.hex"}, 64, lines);
-    if (lines < 2 || lines > 9 || file_low[lines-1] != REPORT_END) fail($sformatf("expect_reports.hex of %s has no end line or a wrong length", name));
-    expect_count = (lines >= 2 && lines <= 9) ? lines - 1 : 0;
-    for (int i = 0; i < expect_count; i++) expect_list[i] = file_low[i];
+    load_reports({folder, "expect_reports.hex"});
 
     read_hex({folder, "expect_surface.hex"}, 32, lines);
     if (lines != SURFACE_WORDS) fail($sformatf("expect_surface.hex of %s has %0d lines, expected %0d", name, lines, SURFACE_WORDS));
     for (int i = 0; i < SURFACE_WORDS; i++) surface_expect[i] = file_low[i][31:0];
   endtask
 
+  function automatic logic [31:0] reset_value(input logic [11:0] address);
+    return address == ADDR_CFAR_FLOOR ? FLOOR_RESET : '0;
+  endfunction
+
   function automatic logic [31:0] case_register(input logic [11:0] address);
-    logic [31:0] value = '0;
+    logic [31:0] value = reset_value(address);
     for (int i = 0; i < regs_count; i++) if (regs_list[i][43:32] == address) value = regs_list[i][31:0];
     return value;
   endfunction
@@ -216,6 +228,7 @@
     if (address == ADDR_NCI_SHIFT) return 32'hF;
     if (address == ADDR_CFAR_SCALE) return 32'hFF;
     if (address == ADDR_BEAM_MASK) return 32'hFF;
+    if (address == ADDR_CFAR_FLOOR) return 32'hFFFF;
     if (address >= ADDR_TRIM0 && address <= ADDR_TRIM0 + 3) return 32'hFFFF;
     if (address >= ADDR_CODE0 && address < ADDR_CODE7) return 32'hFFFF_FFFF;
     if (address == ADDR_CODE7) return 32'h3FFF_FFFF;
@@ -231,7 +244,7 @@
   endfunction
 
   function automatic void clear_shadow();
-    for (int i = 0; i < 64; i++) shadow[i] = '0;
+    for (int i = 0; i < 64; i++) shadow[i] = reset_value(12'(i));
   endfunction
 
   // Under test_mode the pin is the internal reset, so outputs are reset one edge after the pin falls. The bench
@@ -686,14 +699,17 @@
     expect_register(ADDR_RUN_COUNT, 32'(runs), "RUN_COUNT after the workload");
   endtask
 
-  task automatic single_run(input string name, input bit surface, input int step, input bit tail_write = 1'b0);
+  task automatic single_run(input string name, input bit surface, input int step, input bit tail_write = 1'b0,
+                            input int floor = -1, input string reports = "");
     logic [31:0] status;
     logic [31:0] control;
     longint start;
     int target = runs_done + 1;
     load_case(name);
+    if (reports != "") load_reports({case_root, "/", name, "/", reports});
     ready_mode = READY_RANDOM;
     program_case();
+    if (floor >= 0) config_write(ADDR_CFAR_FLOOR, 32'(floor));
     start_run(CTRL_RUN | CTRL_SINGLE);
     if (tail_write) begin
       start = smp_cycle;
@@ -715,7 +731,7 @@
     if (status != STATUS_SURFACE_VALID) fail($sformatf("STATUS %h after BUSY fell in a single run, expected SURFACE_VALID only", status));
     wait_runs(target, 400);
     reports_allowed = 1'b0;
-    check_last_run(name);
+    if (reports == "") check_last_run(name);
     expect_register(ADDR_CTRL, CTRL_SINGLE, "CTRL after a single run");
     shadow[ADDR_CTRL] = CTRL_SINGLE;
     if (surface) begin
@@ -1121,7 +1137,7 @@
     reg_write(ADDR_ID, '1);
     reg_write(ADDR_RUN_COUNT, '1);
     reg_write(ADDR_DROP_COUNT, '1);
-    reg_write(12'h007, '1);
+    reg_write(12'h00C, '1);
     reg_write(12'h018, '1);
     reg_write(ADDR_SURFACE, '1);
     config_write(ADDR_CTRL, CTRL_RUN);
@@ -1253,9 +1269,149 @@
     expect_status('0, "after the drop");
   endtask
 
+  // CFAR FLOOR
+  function automatic string floor_reports(input int floor);
+    return $sformatf("expect_reports_floor_%0d.hex", floor);
+  endfunction
+
+  // The last run against the floor itself, apart from the model's reports: no report below it, and the stated
+  // numbers of candidates in all and at exactly the floor.
+  task automatic check_floor_run(input int floor, input int kept, input int at_floor, input string what);
+    report_t report;
+    int count = 0;
+    int equal = 0;
+    for (int i = 0; i < last_run_size; i++) begin
+      report = last_run[i];
+      if (report.none) continue;
+      count++;
+      if (report.power < floor) fail($sformatf("%s: report %0d has power %0d below the floor %0d", what, i, report.power, floor));
+      if (report.power == floor) equal++;
+    end
+    if (count != kept) fail($sformatf("%s: %0d candidates reported, expected %0d", what, count, kept));
+    if (equal != at_floor) fail($sformatf("%s: %0d reports at exactly the floor, expected %0d", what, equal, at_floor));
+    if (kept == 0 && (last_run_size != 1 || !last_run[0][51])) fail($sformatf("%s: no single none report", what));
+    expect_register(ADDR_CFAR_FLOOR, 32'(floor), what);
+  endtask
+
+  task automatic test_floor_none();
+    bench_start(200000);
+    single_run("basic", 1'b0, 1, 1'b0, 13279, floor_reports(13279));
+    check_floor_run(13279, 0, 0, "basic with the floor one above its strongest candidate");
+    single_run("equal_beams", 1'b0, 1, 1'b0, 1845, floor_reports(1845));
+    check_floor_run(1845, 0, 0, "equal_beams with the floor one above its candidate at beam 0");
+    expect_register(ADDR_RUN_COUNT, 32'd2, "RUN_COUNT after two runs with the none report");
+  endtask
+
+  task automatic test_floor_between();
+    bench_start(300000);
+    single_run("multipath", 1'b1, 7, 1'b0, 5000, floor_reports(5000));
+    check_floor_run(5000, 3, 0, "multipath with the floor between its third and fourth reports");
+  endtask
+
+  task automatic test_floor_tied();
+    bench_start(300000);
+    single_run("crowded", 1'b0, 1, 1'b0, 9330, floor_reports(9330));
+    check_floor_run(9330, 5, 2, "crowded with the floor at the twins' power");
+    single_run("crowded", 1'b0, 1, 1'b0, 9331, floor_reports(9331));
+    check_floor_run(9331, 3, 0, "crowded with the floor one above the twins' power");
+    expect_register(ADDR_RUN_COUNT, 32'd2, "RUN_COUNT after the tied floor runs");
+  endtask
+
+  task automatic test_floor_plateau();
+    bench_start(200000);
+    single_run("plateau", 1'b0, 1, 1'b0, 65535, floor_reports(65535));
+    check_floor_run(65535, 1, 1, "plateau with the floor at saturation");
+  endtask
+
+  // Floors 0 and 1 against release 1.0's own expected reports. Every bit of every report is compared, the run
+  // number included.
+  task automatic test_floor_unity();
+    bench_start(300000);
+    single_run("multipath", 1'b0, 1, 1'b0, 0);
+    check_floor_run(0, 8, 0, "multipath with the floor at 0");
+    single_run("multipath", 1'b0, 1, 1'b0, 1);
+    check_floor_run(1, 8, 0, "multipath with the floor at 1");
+    single_run("crowded", 1'b0, 1, 1'b0, 0);
+    check_floor_run(0, 8, 0, "crowded with the floor at 0");
+    single_run("crowded", 1'b0, 1, 1'b0, 1);
+    check_floor_run(1, 8, 0, "crowded with the floor at 1");
+    expect_register(ADDR_RUN_COUNT, 32'd4, "RUN_COUNT after the unity floor runs");
+  endtask
+
+  task automatic test_floor_register();
+    logic [31:0] patterns [0:5] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_5A5A, 32'h5A5A_A5A5, 32'h0001_0000, 32'h8000_8001};
+    logic [31:0] value;
+    bit completed;
+    load_case("basic");
+    bench_start(300000);
+
+    // RESET VALUE AND READ BACK
+    expect_register(ADDR_CFAR_FLOOR, FLOOR_RESET, "CFAR_FLOOR after reset");
+    foreach (patterns[i]) begin
+      config_write(ADDR_CFAR_FLOOR, patterns[i]);
+      expect_register(ADDR_CFAR_FLOOR, patterns[i] & 32'hFFFF, "CFAR_FLOOR read back");
+    end
+    program_case();
+    check_register_file('0, '0, '0, "register file with the floor written");
+
+    // WRITE WHILE BUSY
+    // The run's floor is the weakest report's power, and the refused write would leave no candidate.
+    config_write(ADDR_CFAR_FLOOR, 32'd2652);
+    load_reports({case_root, "/basic/", floor_reports(2652)});
+    ready_mode = READY_RANDOM;
+    start_run(CTRL_RUN | CTRL_SINGLE);
+    reg_write(ADDR_CFAR_FLOOR, 32'hFFFF);
+    expect_status(STATUS_BUSY | STATUS_WRITE_ERR, "after a CFAR_FLOOR write while BUSY");
+    expect_register(ADDR_CFAR_FLOOR, 32'd2652, "CFAR_FLOOR after a write while BUSY");
+    reg_write(ADDR_STATUS, STATUS_WRITE_ERR);
+    wait_idle(run_cycles() + 3 * GROUP_CYCLES, "in the run with a refused floor write");
+    wait_runs(1, 400);
+    reports_allowed = 1'b0;
+    check_floor_run(2652, 3, 1, "basic after a refused floor write");
+    expect_status(STATUS_SURFACE_VALID, "after the run with a refused floor write");
+
+    // CLK_SMP RESET IN A RUN
+    // A floor above every candidate is set for the run, and the run after the reset, programmed without a
+    // floor, must give release 1.0's reports.
+    config_write(ADDR_CFAR_FLOOR, 32'd13279);
+    start_run(CTRL_RUN);
+    wait_smp(GROUP_CYCLES / 2);
+    reg_read(ADDR_STATUS, value);
+    if (!value[0]) fail($sformatf("STATUS %h in the run before the clk_smp reset, BUSY clear", value));
+    if (runs_done != 1) fail("reports from the run before the clk_smp reset");
+    reports_allowed = 1'b0;
+    smp_reset(8);
+    @(posedge clk_reg);
+    expect_register(ADDR_CFAR_FLOOR, FLOOR_RESET, "CFAR_FLOOR in the first cycle after a clk_smp reset", 1'b1);
+    expect_status(STATUS_SMP_RESET, "after the clk_smp reset in a run");
+    check_register_file(STATUS_SMP_RESET, '0, '0, "register file after the clk_smp reset in a run");
+    single_run("basic", 1'b0, 1);
+    check_floor_run(1, 3, 0, "basic after the clk_smp reset");
+    expect_register(ADDR_RUN_COUNT, 32'd1, "RUN_COUNT after the clk_smp reset and one run");
+
+    // FIRST CYCLE AFTER A CLK_SMP RESET, A WRITE
+    smp_reset(6);
+    @(posedge clk_reg);
+    reg_access(1'b1, ADDR_CFAR_FLOOR, 32'h0000_0BEE, value, completed, 1'b1);
+    if (!completed) fail("CFAR_FLOOR write in the first cycle after a clk_smp reset not answered");
+    shadow[ADDR_CFAR_FLOOR] = 32'h0BEE;
+    expect_register(ADDR_CFAR_FLOOR, 32'h0BEE, "CFAR_FLOOR written in the first cycle after a clk_smp reset");
+
+    // CLK_REG RESETS
+    // The register port alone is reset, so the floor keeps its value.
+    reg_reset(5);
+    expect_register(ADDR_CFAR_FLOOR, 32'h0BEE, "CFAR_FLOOR in the first cycle after a clk_reg reset", 1'b1);
+    reg_reset(4);
+    reg_access(1'b1, ADDR_CFAR_FLOOR, 32'hFFFF_C3A5, value, completed, 1'b1);
+    if (!completed) fail("CFAR_FLOOR write in the first cycle after a clk_reg reset not answered");
+    shadow[ADDR_CFAR_FLOOR] = 32'hC3A5;
+    check_register_file(STATUS_SMP_RESET, '0, '0, "register file after the clk_reg resets");
+  endtask
+
   // SELECTION
   initial begin
     if (!$value$plusargs("test=%s", test_name)) test_name = "";
+    if (!$value$plusargs("cases=%s", case_root)) case_root = "tests/cases";
     $timeformat(-9, 3, " ns", 0);
     clear_shadow();
     case (test_name)
@@ -1271,6 +1427,12 @@
       "busy": test_busy();
       "drop": test_drop();
       "crowded": test_crowded();
+      "floor_none": test_floor_none();
+      "floor_between": test_floor_between();
+      "floor_tied": test_floor_tied();
+      "floor_plateau": test_floor_plateau();
+      "floor_unity": test_floor_unity();
+      "floor_register": test_floor_register();
       default: fail($sformatf("unknown test '%s'", test_name));
     endcase
     if (report_index != 0) fail($sformatf("run left unfinished after %0d reports", report_index));
