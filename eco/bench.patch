--- a/tb/README.rst
+++ b/tb/README.rst
@@ -6,10 +6,20 @@
 ``+test=NAME``. It ends with ``BENCH PASS`` when every check passed, and prints ``BENCH FAIL`` with the reason
 at each failed check.
 
+``+test=NAME,NAME,...`` runs several tests in that order in one simulation, and ends with ``BENCH PASS`` only if
+every one of them passed. Each test after the first starts from both resets and the bench's state at time 0,
+with the cycle count at 0, so it makes the same checks as alone. The clock phase and the random sequence are not
+restarted, and the memories keep what the previous test wrote, which no test checks before a run writes it. A
+line after each test gives its result, and the final ``BENCH FAIL`` line names the tests that failed. When a
+watchdog or too many failures stop the run, the tests that were not reached are listed before it.
+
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
 
@@ -97,3 +107,32 @@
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
@@ -125,20 +127,45 @@
 
   // FAILURES
   string test_name = "";
+  string tests [$];  // +test=NAME or +test=NAME,NAME,...
+  int test_index = 0;
+  int failed_tests [$];
   int errors = 0;
   longint smp_cycle = 0;
 
+  function automatic string test_names(input int indices [$]);
+    string names = "";
+    foreach (indices[i]) begin
+      if (i > 0) names = {names, ", "};
+      names = {names, tests[indices[i]]};
+    end
+    return names;
+  endfunction
+
+  function automatic void show_not_run();
+    int left [$];
+    for (int i = test_index + 1; i < tests.size(); i++) left.push_back(i);
+    if (left.size() != 0) $display("tests not run: %s", test_names(left));
+  endfunction
+
   function automatic void fail(input string reason);
     errors++;
+    if (failed_tests.size() == 0 || failed_tests[$] != test_index) failed_tests.push_back(test_index);
     $display("BENCH FAIL %s (test %s, %0t, clk_smp cycle %0d)", reason, test_name, $realtime, smp_cycle);
     if (errors >= 10) begin
-      $display("BENCH FAIL too many failures, stopping");
+      if (tests.size() > 1) begin
+        show_not_run();
+        $display("BENCH FAIL too many failures in %s, stopping", test_names(failed_tests));
+      end
+      else $display("BENCH FAIL too many failures, stopping");
       $finish;
     end
   endfunction
 
   task automatic finish_bench();
+    if (tests.size() > 1) show_not_run();
     if (errors == 0) $display("BENCH PASS");
+    else if (tests.size() > 1) $display("BENCH FAIL %0d failures in %s", errors, test_names(failed_tests));
     else $display("BENCH FAIL %0d failures", errors);
     $finish;
   endtask
@@ -152,6 +179,7 @@
   logic [63:0] expect_list [0:8];
   int expect_count = 0;
   logic [31:0] surface_expect [0:SURFACE_WORDS-1];
+  string case_root = "tests/cases";  // +cases=FOLDER
 
   task automatic read_hex(input string path, input int width, output int lines);
     for (int i = 0; i < FILE_DEPTH; i++) begin
@@ -177,10 +205,18 @@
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
@@ -191,18 +227,19 @@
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
@@ -216,6 +253,7 @@
     if (address == ADDR_NCI_SHIFT) return 32'hF;
     if (address == ADDR_CFAR_SCALE) return 32'hFF;
     if (address == ADDR_BEAM_MASK) return 32'hFF;
+    if (address == ADDR_CFAR_FLOOR) return 32'hFFFF;
     if (address >= ADDR_TRIM0 && address <= ADDR_TRIM0 + 3) return 32'hFFFF;
     if (address >= ADDR_CODE0 && address < ADDR_CODE7) return 32'hFFFF_FFFF;
     if (address == ADDR_CODE7) return 32'h3FFF_FFFF;
@@ -231,7 +269,7 @@
   endfunction
 
   function automatic void clear_shadow();
-    for (int i = 0; i < 64; i++) shadow[i] = '0;
+    for (int i = 0; i < 64; i++) shadow[i] = reset_value(12'(i));
   endfunction
 
   // Under test_mode the pin is the internal reset, so outputs are reset one edge after the pin falls. The bench
@@ -686,14 +724,17 @@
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
@@ -715,7 +756,7 @@
     if (status != STATUS_SURFACE_VALID) fail($sformatf("STATUS %h after BUSY fell in a single run, expected SURFACE_VALID only", status));
     wait_runs(target, 400);
     reports_allowed = 1'b0;
-    check_last_run(name);
+    if (reports == "") check_last_run(name);
     expect_register(ADDR_CTRL, CTRL_SINGLE, "CTRL after a single run");
     shadow[ADDR_CTRL] = CTRL_SINGLE;
     if (surface) begin
@@ -1121,7 +1162,7 @@
     reg_write(ADDR_ID, '1);
     reg_write(ADDR_RUN_COUNT, '1);
     reg_write(ADDR_DROP_COUNT, '1);
-    reg_write(12'h007, '1);
+    reg_write(12'h00C, '1);
     reg_write(12'h018, '1);
     reg_write(ADDR_SURFACE, '1);
     config_write(ADDR_CTRL, CTRL_RUN);
@@ -1253,12 +1294,214 @@
     expect_status('0, "after the drop");
   endtask
 
-  // SELECTION
-  initial begin
-    if (!$value$plusargs("test=%s", test_name)) test_name = "";
-    $timeformat(-9, 3, " ns", 0);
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
+  // RESTART
+  // A test after the first in a list starts as at time 0: both reset pins low, every other pin and bench
+  // variable at its initial value, the cycle count at 0, and the monitors off until the reset has acted. The
+  // memories and case files keep what the last test left, and every test writes them before it checks them.
+  task automatic restart_bench();
+    rst_smp_n <= 1'b0;
+    rst_reg_n <= 1'b0;
+    reg_req <= 1'b0;
+    reg_we <= 1'b0;
+    reg_addr <= '0;
+    reg_wdata <= '0;
+    scan_en <= 1'b0;
+    scan_in <= '0;
+    test_mode = 1'b0;
+    smp_cycle = 0;
+    watchdog_cycles = 400000;
+
+    // MONITORS
+    smp_low_count = 0;
+    smp_high_count = 0;
+    smp_started = 1'b0;
+    smp_pin_last = 1'b0;
+    report_waiting = 1'b0;
+    report_held = '0;
+    reg_low_count = 0;
+    smp_low_by_reg = 0;
+    reg_started = 1'b0;
+    ack_last = 1'b0;
+    req_last = 1'b0;
+    request_open = 1'b0;
+    request_write = 1'b0;
+    request_address = '0;
+    request_late = 1'b0;
+    request_age = 0;
+
+    // STREAM AND REPORTS
+    valid_seen = 1'b0;
+    ready_mode = READY_LOW;
+    ready_pulse = 1'b0;
+    ready_force_low = 1'b0;
+    stream_on = 1'b0;
+    stream_hold = 1'b0;
+    gap_percent = 0;
+    sample_index = 0;
+    reports_allowed = 1'b0;
+    report_index = 0;
+    run_number = '0;
+    expected_run_number = 0;
+    runs_done = 0;
+    first_report_cycles.delete();
+    last_report_cycles.delete();
+    last_run_size = 0;
+    regs_count = 0;
+    expect_count = 0;
+
+    // HOST
+    host_abort = 1'b0;
+    host_hold = 1'b0;
+    host_linger = 0;
+    request_smp_cycle = 0;
+    issued = 1'b0;
+    cut_done = 1'b0;
+    cut_data = '0;
     clear_shadow();
-    case (test_name)
+  endtask
+
+  // SELECTION
+  task automatic run_test(input string name);
+    case (name)
       "workload": test_workload();
       "basic": test_basic();
       "ready": test_ready();
@@ -1271,9 +1514,47 @@
       "busy": test_busy();
       "drop": test_drop();
       "crowded": test_crowded();
-      default: fail($sformatf("unknown test '%s'", test_name));
+      "floor_none": test_floor_none();
+      "floor_between": test_floor_between();
+      "floor_tied": test_floor_tied();
+      "floor_plateau": test_floor_plateau();
+      "floor_unity": test_floor_unity();
+      "floor_register": test_floor_register();
+      default: fail($sformatf("unknown test '%s'", name));
     endcase
-    if (report_index != 0) fail($sformatf("run left unfinished after %0d reports", report_index));
+  endtask
+
+  function automatic void split_tests(input string list);
+    int start = 0;
+    for (int i = 0; i <= list.len(); i++) begin
+      if (i == list.len() || list.getc(i) == ",") begin
+        tests.push_back(list.substr(start, i - 1));
+        start = i + 1;
+      end
+    end
+  endfunction
+
+  initial begin
+    string list;
+    int failures;
+    if (!$value$plusargs("test=%s", list)) list = "";
+    if (!$value$plusargs("cases=%s", case_root)) case_root = "tests/cases";
+    $timeformat(-9, 3, " ns", 0);
+    split_tests(list);
+    clear_shadow();
+    for (test_index = 0; test_index < tests.size(); test_index++) begin
+      test_name = tests[test_index];
+      failures = errors;
+      if (test_index > 0) restart_bench();
+      run_test(test_name);
+      if (report_index != 0) fail($sformatf("run left unfinished after %0d reports", report_index));
+      failures = errors - failures;
+      if (tests.size() > 1) begin
+        if (failures == 0) $display("test %s passed", test_name);
+        else $display("test %s failed with %0d failures", test_name, failures);
+      end
+    end
+    test_index = tests.size() - 1;
     finish_bench();
   end
 
