--- a/tb/danube_acq_tb.sv
+++ b/tb/danube_acq_tb.sv
@@ -15,6 +15,9 @@
   localparam int RESET_ACTED = 5;
   localparam int TEST_RESET_ACTED = 2;
   localparam real REG_PERIOD_NS = 8.0128;
+  localparam int COUNT_MODULO = 1016;
+  localparam int SINGLE_STOP_EDGES = 4;
+  localparam real PHASE_GUARD_NS = 0.03;
 
   localparam logic [11:0] ADDR_ID = 12'h000;
   localparam logic [11:0] ADDR_CTRL = 12'h001;
@@ -32,7 +35,7 @@
   localparam logic [11:0] ADDR_SURFACE = 12'h800;
   localparam logic [11:0] ADDR_SURFACE_END = 12'hFF0;
 
-  localparam logic [31:0] ID_VALUE = {16'hDA0A, 8'h01, 8'(LANES)};
+  localparam logic [31:0] ID_VALUE = {16'hDA0A, 8'h02, 8'(LANES)};  // revision 0x02 from release 1.5, was 0x01
   localparam logic [31:0] CTRL_RUN = 32'h1;
   localparam logic [31:0] CTRL_SINGLE = 32'h2;
   localparam logic [31:0] STATUS_BUSY = 32'h01;
@@ -40,6 +43,7 @@
   localparam logic [31:0] STATUS_RPT_DROP = 32'h04;
   localparam logic [31:0] STATUS_SMP_RESET = 32'h08;
   localparam logic [31:0] STATUS_SURFACE_VALID = 32'h10;
+  localparam logic [31:0] STATUS_SMP_GAP = 32'h20;
   localparam logic [31:0] STATUS_CLEAR = STATUS_SMP_RESET | STATUS_WRITE_ERR;
   localparam logic [31:0] FLOOR_RESET = 32'h1;
 
@@ -132,6 +136,8 @@
   int failed_tests [$];
   int errors = 0;
   longint smp_cycle = 0;
+  int gap_reads_set = 0;  // STATUS reads that the SMP_GAP model held to 1
+  int gap_reads_clear = 0;
 
   function automatic string test_names(input int indices [$]);
     string names = "";
@@ -168,6 +174,7 @@
   end
 
   task automatic finish_bench();
+    $display("SMP_GAP model: %0d STATUS reads held to 1, %0d to 0", gap_reads_set, gap_reads_clear);
     if (tests.size() > 1) show_not_run();
     if (errors == 0) $display("BENCH PASS");
     else if (tests.size() > 1) $display("BENCH FAIL %0d failures in %s", errors, test_names(failed_tests));
@@ -298,6 +305,13 @@
   bit stream_hold = 1'b0;
   int gap_percent = 0;
   int sample_index = 0;
+  longint gap_from = -1;  // edges at which no sample is taken
+  longint gap_to = -1;
+  int mark_index = -1;  // the edge that takes this sample places a gap
+  int mark_delay = 0;
+  int mark_length = 0;
+  longint mark_edge = -1;
+  realtime smp_edge_time = 0;
 
   bit reports_allowed = 1'b0;
   int report_index = 0;
@@ -349,6 +363,143 @@
     end
   endfunction
 
+  // SMP_GAP MODEL
+  // What the ports tell of RUN and of the flag. A gap at an edge after which RUN is surely 1 surely sets the
+  // flag at the next edge, and one where RUN may be 1 may set it. RUN is unknown while a CTRL write is in
+  // flight, after a refused or cut-off write and after SINGLE may have cleared it. Every STATUS read seen at
+  // the register port is held to the values that the flag can have between its request and its acknowledge.
+  bit run_known = 1'b0;
+  bit run_value = 1'b0;
+  longint run_limit = -1;  // RUN is sure only below this sample index after a SINGLE write
+  bit run_was_zero = 1'b0;
+  bit smp_reset_cleared = 1'b0;
+  bit gap_sure = 1'b0;
+  bit gap_possible = 1'b1;
+  bit gap_pending_sure = 1'b0;
+  bit gap_pending_possible = 1'b0;
+  longint gap_sure_edge = -1;
+  longint gap_possible_edge = -1;
+  bit status_read_open = 1'b0;
+  bit window_sure = 1'b0;
+  bit window_possible = 1'b0;
+  bit window_reset = 1'b0;
+  longint window_start = 0;
+  longint window_index = 0;
+
+  function automatic void gap_model_edge();
+    if (gap_pending_sure) begin
+      gap_sure = 1'b1;
+      gap_sure_edge = smp_cycle;
+    end
+    if (gap_pending_possible) begin
+      gap_possible = 1'b1;
+      gap_possible_edge = smp_cycle;
+    end
+    gap_pending_sure = 1'b0;
+    gap_pending_possible = 1'b0;
+
+    if (!rst_smp_n) begin
+      run_known = 1'b0;
+      gap_sure = 1'b0;
+      smp_reset_cleared = 1'b0;
+      window_reset = 1'b1;
+      if (smp_low_count >= reset_acted()) begin
+        run_known = 1'b1;
+        run_value = 1'b0;
+        run_limit = -1;
+        gap_possible = 1'b0;
+      end
+    end
+    else if (smp_started && smp_valid === 1'b0) begin
+      gap_pending_possible = !run_known || run_value;
+      gap_pending_sure = run_known && run_value && (run_limit < 0 || sample_index < run_limit);
+    end
+
+    if (status_read_open) begin
+      window_sure &= gap_sure;
+      window_possible |= gap_possible;
+    end
+  endfunction
+
+  function automatic void gap_model_request(input logic write, input logic [11:0] address, input logic [31:0] data);
+    window_reset = !rst_smp_n;
+    window_start = smp_cycle;
+    window_index = sample_index;
+    if (address == ADDR_CTRL && write) begin
+      run_was_zero = run_known && !run_value;
+      run_known = 1'b0;
+    end
+    if (address == ADDR_STATUS && !write) begin
+      status_read_open = 1'b1;
+      window_sure = gap_sure;
+      window_possible = gap_possible;
+    end
+    if (address == ADDR_STATUS && write && data[5]) gap_sure = 1'b0;
+  endfunction
+
+  function automatic void gap_model_done(input logic write, input logic [11:0] address, input logic [31:0] data,
+                                         input bit completed, input logic [31:0] read_data);
+    if (address == ADDR_STATUS && !write) begin
+      status_read_open = 1'b0;
+      if (completed && window_sure) gap_reads_set++;
+      if (completed && !window_possible) gap_reads_clear++;
+      if (completed && window_sure && !read_data[5])
+        fail($sformatf("SMP_GAP: STATUS reads %h, but a gap with RUN = 1 set SMP_GAP at edge %0d, after the last clear or clk_smp reset", read_data, gap_sure_edge));
+      if (completed && !window_possible && read_data[5])
+        fail($sformatf("SMP_GAP: STATUS reads %h, but no gap with RUN = 1 followed the last clear or clk_smp reset", read_data));
+    end
+
+    // A set at or after the first edge at which the clear can be performed survives it.
+    if (address == ADDR_STATUS && write && data[5]) begin
+      gap_sure = 1'b0;
+      if (completed) gap_possible = gap_possible_edge > window_start;
+    end
+    if (address == ADDR_STATUS && write && data[3] && completed && !window_reset) smp_reset_cleared = 1'b1;
+
+    if (address == ADDR_CTRL && write && completed && !window_reset) begin
+      if (!data[0]) begin
+        run_known = 1'b1;
+        run_value = 1'b0;
+        run_limit = -1;
+      end
+      else if (smp_reset_cleared && (!data[1] || run_was_zero)) begin
+        // A SINGLE run folds at least one group after the write.
+        run_known = 1'b1;
+        run_value = 1'b1;
+        run_limit = data[1] ? window_index + SAMPLES - 8 : -1;
+      end
+    end
+    if (address == ADDR_CTRL && !write && completed && !window_reset) begin
+      if (!read_data[0] || !read_data[1]) begin
+        run_known = 1'b1;
+        run_value = read_data[0];
+        run_limit = -1;
+      end
+    end
+  endfunction
+
+  // Requests as the port sees them, at the clk_reg edge after the host raises them.
+  bit gap_request_open = 1'b0;
+  bit gap_req_last = 1'b0;
+  logic gap_request_write = 1'b0;
+  logic [11:0] gap_request_address = '0;
+  logic [31:0] gap_request_data = '0;
+
+  always @(posedge clk_reg) begin
+    if (gap_request_open && (reg_ack === 1'b1 || !reg_req)) begin
+      gap_model_done(gap_request_write, gap_request_address, gap_request_data, reg_ack === 1'b1, reg_rdata);
+      gap_request_open = 1'b0;
+    end
+    else if (reg_req && !gap_req_last) begin
+      gap_request_open = 1'b1;
+      gap_request_write = reg_we;
+      gap_request_address = reg_addr;
+      gap_request_data = reg_wdata;
+      gap_model_request(reg_we, reg_addr, reg_wdata);
+    end
+    gap_req_last = reg_req;
+  end
+
   always @(posedge clk_smp) begin
     smp_cycle++;
 
@@ -380,6 +531,8 @@
       end
     end
     smp_pin_last = rst_smp_n;
+    smp_edge_time = $realtime;
+    gap_model_edge();
 
     // READY
     if (ready_force_low) rpt_ready <= 1'b0;
@@ -398,9 +551,17 @@
     end
 
     // SAMPLE STREAM
-    if (stream_on && !stream_hold && rst_smp_n && smp_high_count >= 5 && !(gap_percent > 0 && $urandom_range(99) < gap_percent)) begin
+    if (stream_on && !stream_hold && rst_smp_n && smp_high_count >= 5 && !(gap_percent > 0 && $urandom_range(99) < gap_percent)
+        && !(smp_cycle + 1 >= gap_from && smp_cycle + 1 <= gap_to)) begin
       smp_valid <= 1'b1;
       smp_data <= samples[sample_index % SAMPLES];
+      if (sample_index == mark_index) begin
+        mark_edge = smp_cycle + 1;
+        if (mark_length > 0) begin
+          gap_from = mark_edge + mark_delay;
+          gap_to = gap_from + mark_length - 1;
+        end
+      end
       sample_index++;
     end
     else begin
@@ -621,6 +782,11 @@
     if (status[3:0] != STATUS_BUSY[3:0]) fail($sformatf("STATUS %h after the RUN write, expected BUSY only", status));
   endtask
 
+  // Release 1.5: the random gaps of a run with RUN = 1 set SMP_GAP.
+  function automatic logic [31:0] stream_gap_status();
+    return gap_percent > 0 ? STATUS_SMP_GAP : '0;
+  endfunction
+
   function automatic longint run_cycles();
     return longint'(shadow[ADDR_GROUPS] + 1) * GROUP_CYCLES * (100 + gap_percent) / 100;
   endfunction
@@ -752,13 +918,14 @@
       end while (control[0]);
       if (control !== CTRL_SINGLE) fail($sformatf("CTRL %h when SINGLE cleared RUN", control));
       if (runs_done >= target) fail("reports before SINGLE cleared RUN");
-      expect_status(STATUS_BUSY, "when SINGLE cleared RUN");
+      expect_status(STATUS_BUSY | stream_gap_status(), "when SINGLE cleared RUN");  // SMP_GAP added in release 1.5
       config_write(ADDR_CTRL, CTRL_SINGLE);
-      expect_status(STATUS_BUSY, "after RUN = 0 was written in the tail of a single run");
+      expect_status(STATUS_BUSY | stream_gap_status(), "after RUN = 0 was written in the tail of a single run");  // SMP_GAP added in release 1.5
     end
     wait_idle(run_cycles() + 3 * GROUP_CYCLES, "in a single run");
     reg_read(ADDR_STATUS, status);
-    if (status != STATUS_SURFACE_VALID) fail($sformatf("STATUS %h after BUSY fell in a single run, expected SURFACE_VALID only", status));
+    // SMP_GAP added in release 1.5
+    if (status != (STATUS_SURFACE_VALID | stream_gap_status())) fail($sformatf("STATUS %h after BUSY fell in a single run, expected %h", status, STATUS_SURFACE_VALID | stream_gap_status()));
     wait_runs(target, 400);
     reports_allowed = 1'b0;
     if (reports == "") check_last_run(name);
@@ -766,7 +933,7 @@
     shadow[ADDR_CTRL] = CTRL_SINGLE;
     if (surface) begin
       read_surface(step, {"after case ", name});
-      expect_status(STATUS_SURFACE_VALID, "after the surface was read");
+      expect_status(STATUS_SURFACE_VALID | stream_gap_status(), "after the surface was read");  // SMP_GAP added in release 1.5
     end
   endtask
 
@@ -1456,6 +1623,293 @@
     expect_register(ADDR_RUN_COUNT, 32'd5, "RUN_COUNT after the floor runs at each beam");
   endtask
 
+  // SAMPLE GAP
+  // Release 1.5. The flag is seen only through STATUS reads, so the exact edges are found against the edge at
+  // which a write is performed: a RUN = 1 write shows it, since a gap at that edge sets SMP_GAP and a gap one
+  // edge earlier does not. The trials take a STATUS write raised at the same clk_reg phase to be performed at
+  // the same edge, which the specification does not state.
+  task automatic gap_soon(input int length);
+    gap_from = smp_cycle + 2;
+    gap_to = gap_from + length - 1;
+  endtask
+
+  task automatic wait_gap_end();
+    while (smp_cycle <= gap_to) @(posedge clk_smp);
+    gap_from = -1;
+    gap_to = -1;
+  endtask
+
+  // The clock phase drifts slowly, so a request is raised only at a clk_reg edge well clear of a clk_smp edge.
+  // Its edge count then maps to the same clk_smp edges in every trial.
+  function automatic bit phase_clear();
+    realtime phase = $realtime - smp_edge_time;
+    return phase >= PHASE_GUARD_NS && phase <= smp_period_ns - PHASE_GUARD_NS;
+  endfunction
+
+  // A write raised at a clk_reg edge with a gap of LENGTH edges from OFFSET edges after that edge's count, which
+  // may be negative. STATUS is read right after the write and again once the gap is over.
+  task automatic gap_trial(input logic [11:0] address, input logic [31:0] data, input int offset, input int length,
+                           output logic [31:0] after_write, output bit flag);
+    logic [31:0] value;
+    bit completed;
+    longint request_edge;
+    do @(posedge clk_reg); while (!phase_clear());
+    request_edge = smp_cycle + 8;
+    gap_from = request_edge + offset;
+    gap_to = gap_from + length - 1;
+    @(posedge clk_reg);
+    if (smp_cycle != request_edge) fail($sformatf("request raised at clk_smp edge %0d, expected %0d", smp_cycle, request_edge));
+    reg_access(1'b1, address, data, value, completed, 1'b1);
+    if (!completed) fail($sformatf("write of %h to %h not answered", data, address));
+    if (address == ADDR_CTRL) shadow[ADDR_CTRL] = data & field_mask(ADDR_CTRL);
+    reg_read(ADDR_STATUS, after_write);
+    wait_gap_end();
+    reg_read(ADDR_STATUS, value);
+    flag = value[5];
+  endtask
+
+  task automatic find_write_edge(output int write_edge);
+    logic [31:0] unused;
+    bit flag;
+    int ones = 0;
+    write_edge = -100;
+    for (int offset = -4; offset < 200 && ones < 3; offset++) begin
+      gap_trial(ADDR_CTRL, CTRL_RUN, offset, 1, unused, flag);
+      config_write(ADDR_CTRL, '0);
+      reg_write(ADDR_STATUS, STATUS_SMP_GAP);
+      if (flag) begin
+        if (write_edge == -100) write_edge = offset;
+        ones++;
+      end
+      else if (write_edge != -100) fail($sformatf("SMP_GAP: a gap at edge %0d of a RUN = 1 write left SMP_GAP clear, and a gap at edge %0d set it", offset, write_edge));
+    end
+    if (write_edge == -100) fail("SMP_GAP: no gap after a RUN = 1 write set SMP_GAP");
+    else if (write_edge == -4) fail("SMP_GAP: a gap before a RUN = 1 write was raised set SMP_GAP");
+    $display("RUN = 1 writes are performed at edge %0d, counted from the clk_reg edge that raises the request", write_edge);
+  endtask
+
+  task automatic test_gap_held();
+    logic [31:0] value;
+    int reads = 0;
+    load_case("basic");
+    bench_start(200000);
+    reg_read(ADDR_ID, value);
+    if (value[31:16] != 16'hDA0A || value[15:8] != 8'h02 || value[7:0] != 8'(LANES))
+      fail($sformatf("ID reads %h, expected 0xDA0A, revision 0x02 and LANES %0d", value, LANES));
+
+    // SAMPLES HELD AT 1 THROUGH A RUN
+    ready_mode = READY_HIGH;
+    program_case();
+    reg_write(ADDR_STATUS, STATUS_SMP_GAP);
+    start_run(CTRL_RUN);
+    while (runs_done < 1) begin
+      wait_smp(1500);
+      reg_read(ADDR_STATUS, value);
+      reads++;
+      if ((value & ~STATUS_SURFACE_VALID) != STATUS_BUSY) fail($sformatf("STATUS %h with RUN = 1 and smp_valid held at 1, expected BUSY without SMP_GAP", value));
+      if (smp_cycle > 3 * run_cycles()) begin
+        fail("no report with smp_valid held at 1");
+        break;
+      end
+    end
+    abort_run("after a run with smp_valid held at 1");
+    reports_allowed = 1'b0;
+    expect_status('0, "after a run with smp_valid held at 1");
+    expect_register(ADDR_RUN_COUNT, 32'd1, "RUN_COUNT after a run with smp_valid held at 1");
+    if (reads < 8) fail($sformatf("only %0d STATUS reads during the run", reads));
+
+    // GAP WHILE IDLE
+    gap_soon(600);
+    wait_smp(100);
+    expect_status('0, "in a gap while idle");
+    wait_gap_end();
+    expect_status('0, "after a gap while idle");
+  endtask
+
+  task automatic test_gap_edges();
+    logic [31:0] value;
+    bit flag;
+    int write_edge;
+    load_case("basic");
+    bench_start(200000);
+    program_case();
+    reg_write(ADDR_STATUS, STATUS_SMP_GAP);
+
+    // RUN = 1 WRITES
+    find_write_edge(write_edge);
+    if (write_edge == -100) return;
+
+    // RUN = 0 WRITES
+    for (int offset = write_edge - 2; offset <= write_edge + 1; offset++) begin
+      config_write(ADDR_CTRL, CTRL_RUN);
+      reg_write(ADDR_STATUS, STATUS_SMP_GAP);
+      gap_trial(ADDR_CTRL, '0, offset, 1, value, flag);
+      if (flag != (offset < write_edge))
+        fail($sformatf("SMP_GAP: %0d after a gap %0d edges from the edge at which RUN = 0 is written, expected %0d", flag, offset - write_edge, offset < write_edge));
+    end
+
+    // GAP FROM THE EDGE OF AN ABORT
+    config_write(ADDR_CTRL, CTRL_RUN);
+    wait_smp(GROUP_CYCLES + COUNT_MODULO + 1000);
+    reg_write(ADDR_STATUS, STATUS_SMP_GAP);
+    gap_trial(ADDR_CTRL, '0, write_edge, BUSY_FALL_LIMIT + 100, value, flag);
+    if (value[5] || flag) fail($sformatf("SMP_GAP: set by a gap from the edge of an abort, STATUS %h in the gap", value));
+    $display("STATUS %h at the first read after the abort", value);
+    wait_idle(BUSY_FALL_LIMIT + 400, "after an abort in a gap");
+    expect_status('0, "after an abort in a gap");
+
+    // CLEAR AND SET AT ONE EDGE
+    // The gap at OFFSET sets the flag at the next edge, and the clear is performed at WRITE_EDGE.
+    config_write(ADDR_CTRL, CTRL_RUN);
+    for (int offset = write_edge - 4; offset <= write_edge + 1; offset++) begin
+      gap_soon(1);
+      wait_gap_end();
+      expect_status(STATUS_BUSY | STATUS_SMP_GAP, "after a gap with RUN = 1");
+      gap_trial(ADDR_STATUS, STATUS_SMP_GAP, offset, 1, value, flag);
+      if (offset + 1 == write_edge && !flag)
+        fail("SMP_GAP: a STATUS write cleared a set at the edge at which it was performed");
+      else if (flag != (offset + 1 >= write_edge))
+        fail($sformatf("SMP_GAP: %0d after a set %0d edges from the edge of its clear, expected %0d", flag, offset + 1 - write_edge, offset + 1 >= write_edge));
+    end
+
+    // WRITES WITHOUT BIT 5
+    gap_soon(1);
+    wait_gap_end();
+    reg_write(ADDR_STATUS, '0);
+    expect_status(STATUS_BUSY | STATUS_SMP_GAP, "after a STATUS write of 0");
+    reg_write(ADDR_STATUS, ~STATUS_SMP_GAP);
+    expect_status(STATUS_BUSY | STATUS_SMP_GAP, "after a STATUS write of every bit but 5");
+    reg_write(ADDR_STATUS, STATUS_SMP_GAP);
+    expect_status(STATUS_BUSY, "after SMP_GAP was cleared with RUN = 1");
+    abort_run("after the gap trials");
+    expect_status('0, "after the gap trials");
+  endtask
+
+  // A SINGLE run of the case with a gap of LENGTH edges from the DELAY-th edge after the edge that takes the
+  // run's last sample. RUN is written far from count 0, so that the run starts at the next count 0.
+  task automatic gap_single_run(input int delay, input int length, input bit expect_set);
+    logic [31:0] status;
+    logic [31:0] control;
+    longint first;
+    int target = runs_done + 1;
+    reg_write(ADDR_STATUS, STATUS_SMP_GAP);
+    while (sample_index % COUNT_MODULO < 64 || sample_index % COUNT_MODULO > 128) @(posedge clk_smp);
+    first = (sample_index / COUNT_MODULO + 1) * COUNT_MODULO;
+    mark_index = first + (shadow[ADDR_GROUPS] + 1) * SAMPLES - 1;
+    mark_delay = delay;
+    mark_length = length;
+    mark_edge = -1;
+    start_run(CTRL_RUN | CTRL_SINGLE);
+    if (sample_index >= first) fail("RUN written after count 0");
+    wait (mark_edge >= 0);
+    while (smp_cycle < mark_edge + delay + 2) @(posedge clk_smp);
+    if (length > 1) begin
+      reg_read(ADDR_CTRL, control);
+      reg_read(ADDR_STATUS, status);
+      if (control !== CTRL_SINGLE || !status[0] || smp_cycle > gap_to)
+        fail($sformatf("CTRL %h and STATUS %h in the gap after the last sample, expected RUN = 0 and BUSY = 1", control, status));
+      if (status[5]) fail($sformatf("SMP_GAP: STATUS %h in a gap from edge %0d after the last sample of a single run", status, delay));
+    end
+    wait_idle(run_cycles() + 3 * GROUP_CYCLES, "in a single run with a gap after its last sample");
+    wait_runs(target, 400);
+    reports_allowed = 1'b0;
+    mark_index = -1;
+    wait_gap_end();
+    expect_status(STATUS_SURFACE_VALID | (expect_set ? STATUS_SMP_GAP : '0),
+                  $sformatf("after a single run with a gap from edge %0d after its last sample", delay));
+  endtask
+
+  task automatic test_gap_single();
+    load_case("basic");
+    bench_start(200000);
+    ready_mode = READY_HIGH;
+    program_case();
+    gap_single_run(SINGLE_STOP_EDGES, 6000, 1'b0);
+    gap_single_run(SINGLE_STOP_EDGES - 1, 1, 1'b1);
+    expect_register(ADDR_RUN_COUNT, 32'd2, "RUN_COUNT after the single runs with gaps");
+  endtask
+
+  task automatic test_gap_reset_smp();
+    logic [31:0] value;
+    bit completed;
+    load_case("basic");
+    bench_start(200000);
+
+    // MID-TRAFFIC
+    program_case();
+    start_run(CTRL_RUN);
+    gap_soon(1);
+    wait_gap_end();
+    expect_status(STATUS_BUSY | STATUS_SMP_GAP, "after a gap with RUN = 1");
+    wait_smp(300);
+    reports_allowed = 1'b0;
+    smp_reset(6);
+    @(posedge clk_reg);
+    expect_status(STATUS_SMP_RESET, "in the first clk_reg cycle after a clk_smp reset in a run", 1'b1);
+    expect_register(ADDR_CTRL, '0, "CTRL after a clk_smp reset in a run");
+
+    // MID-GAP
+    program_case();
+    start_run(CTRL_RUN);
+    gap_soon(3000);
+    wait_smp(20);
+    expect_status(STATUS_BUSY | STATUS_SMP_GAP, "in a gap with RUN = 1");
+    reports_allowed = 1'b0;
+    smp_reset(6);
+    @(posedge clk_reg);
+    expect_status(STATUS_SMP_RESET, "in the first clk_reg cycle after a clk_smp reset in a gap", 1'b1);
+    reg_write(ADDR_CTRL, CTRL_RUN);
+    expect_status(STATUS_SMP_RESET | STATUS_WRITE_ERR, "in a gap after a refused RUN = 1 write");
+    if (smp_cycle >= gap_to) fail("the gap ended before the reads after the clk_smp reset");
+    wait_gap_end();
+    expect_status(STATUS_SMP_RESET | STATUS_WRITE_ERR, "after a gap across a clk_smp reset");
+    expect_register(ADDR_CTRL, '0, "CTRL after the refused RUN write");
+
+    // CLEAR IN THE FIRST CYCLE
+    program_case();
+    start_run(CTRL_RUN);
+    gap_soon(1);
+    wait_gap_end();
+    expect_status(STATUS_BUSY | STATUS_SMP_GAP, "after a gap with RUN = 1");
+    reports_allowed = 1'b0;
+    smp_reset(6);
+    @(posedge clk_reg);
+    reg_access(1'b1, ADDR_STATUS, STATUS_SMP_GAP | STATUS_SMP_RESET, value, completed, 1'b1);
+    if (!completed) fail("STATUS write in the first clk_reg cycle after a clk_smp reset not answered");
+    expect_status('0, "after a clear in the first clk_reg cycle after a clk_smp reset");
+  endtask
+
+  task automatic test_gap_reset_reg();
+    logic [31:0] value;
+    bit completed;
+    load_case("basic");
+    bench_start(200000);
+    program_case();
+    start_run(CTRL_RUN);
+    gap_soon(1);
+    wait_gap_end();
+    expect_status(STATUS_BUSY | STATUS_SMP_GAP, "after a gap with RUN = 1");
+    reg_reset(5);
+    expect_status(STATUS_BUSY | STATUS_SMP_GAP, "in the first clk_reg cycle after a clk_reg reset", 1'b1);
+
+    // MID-GAP
+    reg_write(ADDR_STATUS, STATUS_SMP_GAP);
+    gap_soon(600);
+    wait_smp(40);
+    reg_reset(6);
+    expect_status(STATUS_BUSY | STATUS_SMP_GAP, "in the first clk_reg cycle after a clk_reg reset in a gap", 1'b1);
+    if (smp_cycle >= gap_to) fail("the gap ended before the read after the clk_reg reset");
+    wait_gap_end();
+
+    // AFTER RUN FALLS
+    abort_run("after the clk_reg resets");
+    expect_status(STATUS_SMP_GAP, "after RUN fell with SMP_GAP set");
+    reg_reset(4);
+    reg_access(1'b1, ADDR_STATUS, STATUS_SMP_GAP, value, completed, 1'b1);
+    if (!completed) fail("STATUS write in the first clk_reg cycle after a clk_reg reset not answered");
+    expect_status('0, "after a clear in the first clk_reg cycle after a clk_reg reset");
+  endtask
+
   // RESTART
   // A test after the first in a list starts as at time 0: both reset pins low, every other pin and bench
   // variable at its initial value, the cycle count at 0, and the monitors off until the reset has acted. The
@@ -1500,6 +1954,12 @@
     stream_hold = 1'b0;
     gap_percent = 0;
     sample_index = 0;
+    gap_from = -1;
+    gap_to = -1;
+    mark_index = -1;
+    mark_delay = 0;
+    mark_length = 0;
+    mark_edge = -1;
     reports_allowed = 1'b0;
     report_index = 0;
     run_number = '0;
@@ -1520,6 +1980,23 @@
     cut_done = 1'b0;
     cut_data = '0;
     clear_shadow();
+
+    // SMP_GAP MODEL
+    run_known = 1'b0;
+    run_value = 1'b0;
+    run_limit = -1;
+    run_was_zero = 1'b0;
+    smp_reset_cleared = 1'b0;
+    gap_sure = 1'b0;
+    gap_possible = 1'b1;
+    gap_pending_sure = 1'b0;
+    gap_pending_possible = 1'b0;
+    gap_sure_edge = -1;
+    gap_possible_edge = -1;
+    status_read_open = 1'b0;
+    window_reset = 1'b0;
+    gap_request_open = 1'b0;
+    gap_req_last = 1'b0;
   endtask
 
   // SELECTION
@@ -1546,6 +2023,11 @@
       "floor_unity": fork test_floor_unity(); join
       "floor_register": fork test_floor_register(); join
       "floor_beams": fork test_floor_beams(); join
+      "gap_held": fork test_gap_held(); join
+      "gap_edges": fork test_gap_edges(); join
+      "gap_single": fork test_gap_single(); join
+      "gap_reset_smp": fork test_gap_reset_smp(); join
+      "gap_reset_reg": fork test_gap_reset_reg(); join
       default: fail($sformatf("unknown test '%s'", name));
     endcase
   endtask
