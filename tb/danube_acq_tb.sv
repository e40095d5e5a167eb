module danube_acq_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // CONSTANTS
  localparam int LANES = 10;
  localparam int SCAN_CHAINS = 18;
  localparam int SAMPLES = 8128;
  localparam int GROUP_CYCLES = 8128;
  localparam int SURFACE_WORDS = 2032;
  localparam int FILE_DEPTH = 8192;
  localparam int ACK_LIMIT = 24;
  localparam int BUSY_FALL_LIMIT = 200;
  localparam int RESET_ACTED = 5;
  localparam int TEST_RESET_ACTED = 2;
  localparam real REG_PERIOD_NS = 8.0128;
  localparam int COUNT_MODULO = 1016;
  localparam int SINGLE_STOP_EDGES = 4;
  localparam int SINGLE_TAKE_EDGES = 3;
  localparam real PHASE_GUARD_NS = 0.03;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h001;
  localparam logic [11:0] ADDR_STATUS = 12'h002;
  localparam logic [11:0] ADDR_GROUPS = 12'h003;
  localparam logic [11:0] ADDR_NCI_SHIFT = 12'h004;
  localparam logic [11:0] ADDR_CFAR_SCALE = 12'h005;
  localparam logic [11:0] ADDR_BEAM_MASK = 12'h006;
  localparam logic [11:0] ADDR_CFAR_FLOOR = 12'h007;
  localparam logic [11:0] ADDR_TRIM0 = 12'h008;
  localparam logic [11:0] ADDR_CODE0 = 12'h010;
  localparam logic [11:0] ADDR_CODE7 = 12'h017;
  localparam logic [11:0] ADDR_RUN_COUNT = 12'h020;
  localparam logic [11:0] ADDR_DROP_COUNT = 12'h021;
  localparam logic [11:0] ADDR_SURFACE = 12'h800;
  localparam logic [11:0] ADDR_SURFACE_END = 12'hFF0;

  localparam logic [31:0] ID_VALUE = {16'hDA0A, 8'h02, 8'(LANES)};  // revision 0x02 from release 1.5, was 0x01
  localparam logic [31:0] CTRL_RUN = 32'h1;
  localparam logic [31:0] CTRL_SINGLE = 32'h2;
  localparam logic [31:0] STATUS_BUSY = 32'h01;
  localparam logic [31:0] STATUS_WRITE_ERR = 32'h02;
  localparam logic [31:0] STATUS_RPT_DROP = 32'h04;
  localparam logic [31:0] STATUS_SMP_RESET = 32'h08;
  localparam logic [31:0] STATUS_SURFACE_VALID = 32'h10;
  localparam logic [31:0] STATUS_SMP_GAP = 32'h20;
  localparam logic [31:0] STATUS_CLEAR = STATUS_SMP_RESET | STATUS_WRITE_ERR;
  localparam logic [31:0] FLOOR_RESET = 32'h1;

  localparam logic [63:0] RUN_FIELD = 64'hFF00_0000_0000_0000;
  localparam logic [63:0] REPORT_END = 64'hFFFF_FFFF_FFFF_FFFF;
  localparam logic [43:0] REGS_END = 44'hFFF_0000_0000;

  typedef enum int {READY_LOW, READY_HIGH, READY_TOGGLE, READY_REGISTERED, READY_RANDOM} ready_mode_t;

  typedef struct packed {
    logic [7:0] run;
    logic [2:0] rank;
    logic last;
    logic none;
    logic saturated;
    logic [2:0] beam;
    logic [8:0] delay;
    logic [15:0] power;
    logic [2:0] zero;
    logic [18:0] noise;
  } report_t;

  // PORTS
  logic clk_smp = 1'b0;
  logic rst_smp_n = 1'b0;
  logic smp_valid = 1'b0;
  logic [31:0] smp_data = '0;
  logic rpt_valid;
  logic [63:0] rpt_data;
  logic rpt_ready = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_reg_n = 1'b0;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  danube_acq dut (
    .clk_smp(clk_smp),
    .rst_smp_n(rst_smp_n),
    .smp_valid(smp_valid),
    .smp_data(smp_data),
    .rpt_valid(rpt_valid),
    .rpt_data(rpt_data),
    .rpt_ready(rpt_ready),
    .clk_reg(clk_reg),
    .rst_reg_n(rst_reg_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CLOCKS
  real smp_period_ns = 1.0016;

  initial begin
    if (!$value$plusargs("period_ns=%f", smp_period_ns)) smp_period_ns = 1.0016;
    #0.3131;
    forever begin
      clk_smp = ~clk_smp;
      #(smp_period_ns / 2.0);
    end
  end

  initial begin
    #3.1411;
    forever begin
      clk_reg = ~clk_reg;
      #(REG_PERIOD_NS / 2.0);
    end
  end

  // FAILURES
  string test_name = "";
  string tests [$];  // +test=NAME or +test=NAME,NAME,...
  int test_index = 0;
  int failed_tests [$];
  int errors = 0;
  longint smp_cycle = 0;
  int gap_reads_set = 0;  // STATUS reads that the SMP_GAP model held to 1
  int gap_reads_clear = 0;

  function automatic string test_names(input int indices [$]);
    string names = "";
    foreach (indices[i]) begin
      if (i > 0) names = {names, ", "};
      names = {names, tests[indices[i]]};
    end
    return names;
  endfunction

  function automatic void show_not_run();
    int left [$];
    for (int i = test_index + 1; i < tests.size(); i++) left.push_back(i);
    if (left.size() != 0) $display("tests not run: %s", test_names(left));
  endfunction

  function automatic void fail(input string reason);
    errors++;
    if (failed_tests.size() == 0 || failed_tests[$] != test_index) failed_tests.push_back(test_index);
    $display("BENCH FAIL %s (test %s, %0t, clk_smp cycle %0d)", reason, test_name, $realtime, smp_cycle);
  endfunction

  // The simulator copies fail into every place that calls it, so the stop after ten failures is a process of
  // its own.
  always @(errors) begin
    if (errors >= 10) begin
      if (tests.size() > 1) begin
        show_not_run();
        $display("BENCH FAIL too many failures in %s, stopping", test_names(failed_tests));
      end
      else $display("BENCH FAIL too many failures, stopping");
      $finish;
    end
  end

  task automatic finish_bench();
    $display("SMP_GAP model: %0d STATUS reads held to 1, %0d to 0", gap_reads_set, gap_reads_clear);
    if (tests.size() > 1) show_not_run();
    if (errors == 0) $display("BENCH PASS");
    else if (tests.size() > 1) $display("BENCH FAIL %0d failures in %s", errors, test_names(failed_tests));
    else $display("BENCH FAIL %0d failures", errors);
    $finish;
  endtask

  // CASE FILES
  logic [63:0] file_low [0:FILE_DEPTH-1];
  logic [63:0] file_high [0:FILE_DEPTH-1];
  logic [31:0] samples [0:SAMPLES-1];
  logic [43:0] regs_list [0:63];
  int regs_count = 0;
  logic [63:0] expect_list [0:8];
  int expect_count = 0;
  logic [31:0] surface_expect [0:SURFACE_WORDS-1];
  string case_root = "tests/cases";  // +cases=FOLDER

  task automatic read_hex(input string path, input int width, output int lines);
    for (int i = 0; i < FILE_DEPTH; i++) begin
      file_low[i] = '0;
      file_high[i] = '1;
    end
    $readmemh(path, file_low);
    $readmemh(path, file_high);
    lines = 0;
    while (lines < FILE_DEPTH && file_low[lines] == file_high[lines]) lines++;
    for (int i = lines; i < FILE_DEPTH; i++) begin
      if (file_low[i] == file_high[i]) begin
        fail($sformatf("%s has a gap at line %0d", path, i));
        break;
      end
    end
    for (int i = 0; i < lines; i++) begin
      if (width < 64 && (file_low[i] >> width) != 0) begin
        fail($sformatf("%s line %0d is wider than %0d bits", path, i + 1, width));
        break;
      end
    end
    if (lines == 0) fail($sformatf("%s is missing or empty", path));
  endtask

  task automatic load_reports(input string path);
    int lines;
    read_hex(path, 64, lines);
    if (lines < 2 || lines > 9 || file_low[lines-1] != REPORT_END) fail($sformatf("%s has no end line or a wrong length", path));
    expect_count = (lines >= 2 && lines <= 9) ? lines - 1 : 0;
    for (int i = 0; i < expect_count; i++) expect_list[i] = file_low[i];
  endtask

  task automatic load_case(input string name);
    int lines;
    string folder;
    folder = {case_root, "/", name, "/"};

    read_hex({folder, "samples.hex"}, 32, lines);
    if (lines != SAMPLES) fail($sformatf("samples.hex of %s has %0d lines, expected %0d", name, lines, SAMPLES));
    for (int i = 0; i < SAMPLES; i++) samples[i] = file_low[i][31:0];

    read_hex({folder, "regs.hex"}, 44, lines);
    if (lines < 1 || lines > 64 || file_low[lines-1][43:0] != REGS_END) fail($sformatf("regs.hex of %s has no end line", name));
    regs_count = (lines >= 1 && lines <= 64) ? lines - 1 : 0;
    for (int i = 0; i < regs_count; i++) regs_list[i] = file_low[i][43:0];

    load_reports({folder, "expect_reports.hex"});

    read_hex({folder, "expect_surface.hex"}, 32, lines);
    if (lines != SURFACE_WORDS) fail($sformatf("expect_surface.hex of %s has %0d lines, expected %0d", name, lines, SURFACE_WORDS));
    for (int i = 0; i < SURFACE_WORDS; i++) surface_expect[i] = file_low[i][31:0];
  endtask

  function automatic logic [31:0] reset_value(input logic [11:0] address);
    return address == ADDR_CFAR_FLOOR ? FLOOR_RESET : '0;
  endfunction

  function automatic logic [31:0] case_register(input logic [11:0] address);
    logic [31:0] value = reset_value(address);
    for (int i = 0; i < regs_count; i++) if (regs_list[i][43:32] == address) value = regs_list[i][31:0];
    return value;
  endfunction

  // REGISTER MODEL
  logic [31:0] shadow [0:63];

  function automatic logic [31:0] field_mask(input logic [11:0] address);
    if (address == ADDR_CTRL) return 32'h3;
    if (address == ADDR_GROUPS) return 32'h1F;
    if (address == ADDR_NCI_SHIFT) return 32'hF;
    if (address == ADDR_CFAR_SCALE) return 32'hFF;
    if (address == ADDR_BEAM_MASK) return 32'hFF;
    if (address == ADDR_CFAR_FLOOR) return 32'hFFFF;
    if (address >= ADDR_TRIM0 && address <= ADDR_TRIM0 + 3) return 32'hFFFF;
    if (address >= ADDR_CODE0 && address < ADDR_CODE7) return 32'hFFFF_FFFF;
    if (address == ADDR_CODE7) return 32'h3FFF_FFFF;
    return '0;
  endfunction

  function automatic bit is_surface(input logic [11:0] address);
    return address >= ADDR_SURFACE && address < ADDR_SURFACE_END;
  endfunction

  function automatic bit is_config(input logic [11:0] address);
    return address != ADDR_CTRL && field_mask(address) != 0;
  endfunction

  function automatic void clear_shadow();
    for (int i = 0; i < 64; i++) shadow[i] = reset_value(12'(i));
  endfunction

  // Under test_mode the pin is the internal reset, so outputs are reset one edge after the pin falls. The bench
  // then moves the pin between edges, because a change at an edge races the monitors by one edge.
  function automatic int reset_acted();
    return test_mode ? TEST_RESET_ACTED : RESET_ACTED;
  endfunction

  // SAMPLES, REPORTS AND THE CLK_SMP MONITOR
  int smp_low_count = 0;
  int smp_high_count = 0;
  bit smp_started = 1'b0;
  bit smp_pin_last = 1'b0;
  bit report_waiting = 1'b0;
  logic [63:0] report_held = '0;
  bit valid_seen = 1'b0;
  ready_mode_t ready_mode = READY_LOW;
  bit ready_pulse = 1'b0;
  bit ready_force_low = 1'b0;
  bit stream_on = 1'b0;
  bit stream_hold = 1'b0;
  int gap_percent = 0;
  int sample_index = 0;
  longint gap_from = -1;  // edges at which no sample is taken
  longint gap_to = -1;
  int mark_index = -1;  // the edge that takes this sample places a gap
  int mark_delay = 0;
  int mark_length = 0;
  longint mark_edge = -1;
  realtime smp_edge_time = 0;

  bit reports_allowed = 1'b0;
  int report_index = 0;
  logic [7:0] run_number = '0;
  int expected_run_number = 0;
  int runs_done = 0;
  longint first_report_cycles [$];
  longint last_report_cycles [$];
  logic [63:0] current_run [0:7];
  logic [63:0] last_run [0:7];
  int last_run_size = 0;

  function automatic void take_report(input logic [63:0] word);
    report_t report;
    report = word;
    if (!reports_allowed) begin
      fail($sformatf("unexpected report %h", word));
      return;
    end
    if (report_index == 0) begin
      first_report_cycles.push_back(smp_cycle);
      run_number = report.run;
      if (report.run != 8'(expected_run_number)) fail($sformatf("run number %0d, expected %0d", report.run, 8'(expected_run_number)));
    end
    else if (report.run != run_number) fail($sformatf("run number changed from %0d to %0d within a run", run_number, report.run));
    if (report_index >= 8) begin
      fail($sformatf("more than 8 reports in run %0d", run_number));
      return;
    end
    if (report.rank != 3'(report_index)) fail($sformatf("rank %0d in place %0d", report.rank, report_index));
    if (report.zero != 0) fail($sformatf("report %h has bits 21:19 set", word));
    if (report.delay > 507) fail($sformatf("report %h has delay %0d", word, report.delay));
    if (report.saturated != (report.power == 16'hFFFF)) fail($sformatf("report %h: saturated flag does not match power", word));
    if (report.none && (report.rank != 0 || !report.last || report.saturated || report.beam != 0 || report.delay != 0 || report.power != 0 || report.noise != 0))
      fail($sformatf("none report %h has fields set", word));
    if (report_index >= expect_count) fail($sformatf("report %h beyond the %0d expected", word, expect_count));
    else if ((word & ~RUN_FIELD) != (expect_list[report_index] & ~RUN_FIELD))
      fail($sformatf("report %0d of run %0d is %h, expected %h", report_index, run_number, word & ~RUN_FIELD, expect_list[report_index] & ~RUN_FIELD));
    current_run[report_index] = word;
    report_index++;
    if (report.last) begin
      if (report_index != expect_count) fail($sformatf("run %0d ended after %0d reports, expected %0d", run_number, report_index, expect_count));
      for (int i = 0; i < 8; i++) last_run[i] = current_run[i];
      last_run_size = report_index;
      runs_done++;
      expected_run_number++;
      last_report_cycles.push_back(smp_cycle);
      report_index = 0;
    end
  endfunction

  // SMP_GAP MODEL
  // What the ports tell of RUN and of the flag. A gap at an edge after which RUN is surely 1 surely sets the
  // flag at the next edge, and one where RUN may be 1 may set it. RUN is unknown while a CTRL write is in
  // flight, after a refused or cut-off write and after SINGLE may have cleared it. Every STATUS read seen at
  // the register port is held to the values that the flag can have between its request and its acknowledge.
  bit run_known = 1'b0;
  bit run_value = 1'b0;
  longint run_limit = -1;  // RUN is sure only below this sample index after a SINGLE write
  bit run_was_zero = 1'b0;
  bit smp_reset_cleared = 1'b0;
  bit gap_sure = 1'b0;
  bit gap_possible = 1'b1;
  bit gap_pending_sure = 1'b0;
  bit gap_pending_possible = 1'b0;
  longint gap_sure_edge = -1;
  longint gap_possible_edge = -1;
  bit status_read_open = 1'b0;
  bit window_sure = 1'b0;
  bit window_possible = 1'b0;
  bit window_reset = 1'b0;
  longint window_start = 0;
  longint window_index = 0;

  function automatic void gap_model_edge();
    if (gap_pending_sure) begin
      gap_sure = 1'b1;
      gap_sure_edge = smp_cycle;
    end
    if (gap_pending_possible) begin
      gap_possible = 1'b1;
      gap_possible_edge = smp_cycle;
    end
    gap_pending_sure = 1'b0;
    gap_pending_possible = 1'b0;

    if (!rst_smp_n) begin
      run_known = 1'b0;
      gap_sure = 1'b0;
      smp_reset_cleared = 1'b0;
      window_reset = 1'b1;
      if (smp_low_count >= reset_acted()) begin
        run_known = 1'b1;
        run_value = 1'b0;
        run_limit = -1;
        gap_possible = 1'b0;
      end
    end
    else if (smp_started && smp_valid === 1'b0) begin
      gap_pending_possible = !run_known || run_value;
      gap_pending_sure = run_known && run_value && (run_limit < 0 || sample_index < run_limit);
    end

    if (status_read_open) begin
      window_sure &= gap_sure;
      window_possible |= gap_possible;
    end
  endfunction

  function automatic void gap_model_request(input logic write, input logic [11:0] address, input logic [31:0] data);
    window_reset = !rst_smp_n;
    window_start = smp_cycle;
    window_index = sample_index;
    if (address == ADDR_CTRL && write) begin
      run_was_zero = run_known && !run_value;
      run_known = 1'b0;
    end
    if (address == ADDR_STATUS && !write) begin
      status_read_open = 1'b1;
      window_sure = gap_sure;
      window_possible = gap_possible;
    end
    if (address == ADDR_STATUS && write && data[5]) gap_sure = 1'b0;
  endfunction

  function automatic void gap_model_done(input logic write, input logic [11:0] address, input logic [31:0] data,
                                         input bit completed, input logic [31:0] read_data);
    if (address == ADDR_STATUS && !write) begin
      status_read_open = 1'b0;
      if (completed && window_sure) gap_reads_set++;
      if (completed && !window_possible) gap_reads_clear++;
      if (completed && window_sure && !read_data[5])
        fail($sformatf("SMP_GAP: STATUS reads %h, but a gap with RUN = 1 set SMP_GAP at edge %0d, after the last clear or clk_smp reset", read_data, gap_sure_edge));
      if (completed && !window_possible && read_data[5])
        fail($sformatf("SMP_GAP: STATUS reads %h, but no gap with RUN = 1 followed the last clear or clk_smp reset", read_data));
    end

    // A set at or after the first edge at which the clear can be performed survives it.
    if (address == ADDR_STATUS && write && data[5]) begin
      gap_sure = 1'b0;
      if (completed) gap_possible = gap_possible_edge > window_start;
    end
    if (address == ADDR_STATUS && write && data[3] && completed && !window_reset) smp_reset_cleared = 1'b1;

    if (address == ADDR_CTRL && write && completed && !window_reset) begin
      if (!data[0]) begin
        run_known = 1'b1;
        run_value = 1'b0;
        run_limit = -1;
      end
      else if (smp_reset_cleared && (!data[1] || run_was_zero)) begin
        // A SINGLE run folds at least one group after the write.
        run_known = 1'b1;
        run_value = 1'b1;
        run_limit = data[1] ? window_index + SAMPLES - 8 : -1;
      end
    end
    if (address == ADDR_CTRL && !write && completed && !window_reset) begin
      if (!read_data[0] || !read_data[1]) begin
        run_known = 1'b1;
        run_value = read_data[0];
        run_limit = -1;
      end
    end
  endfunction

  // Requests as the port sees them, at the clk_reg edge after the host raises them.
  bit gap_request_open = 1'b0;
  bit gap_req_last = 1'b0;
  logic gap_request_write = 1'b0;
  logic [11:0] gap_request_address = '0;
  logic [31:0] gap_request_data = '0;

  always @(posedge clk_reg) begin
    if (gap_request_open && (reg_ack === 1'b1 || !reg_req)) begin
      gap_model_done(gap_request_write, gap_request_address, gap_request_data, reg_ack === 1'b1, reg_rdata);
      gap_request_open = 1'b0;
    end
    else if (reg_req && !gap_req_last) begin
      gap_request_open = 1'b1;
      gap_request_write = reg_we;
      gap_request_address = reg_addr;
      gap_request_data = reg_wdata;
      gap_model_request(reg_we, reg_addr, reg_wdata);
    end
    gap_req_last = reg_req;
  end

  always @(posedge clk_smp) begin
    smp_cycle++;

    // RESET STATE
    if (rst_smp_n) begin
      smp_high_count++;
      smp_low_count = 0;
    end
    else begin
      smp_low_count++;
      smp_high_count = 0;
    end
    if (smp_low_count >= RESET_ACTED) smp_started = 1'b1;

    // REPORT PORT
    if (smp_started) begin
      if ($isunknown(rpt_valid)) fail("rpt_valid unknown");
      else begin
        if (smp_low_count >= reset_acted() && rpt_valid) fail("rpt_valid high in the clk_smp reset");
        if (rpt_valid && $isunknown(rpt_data)) fail("rpt_data unknown while rpt_valid is high");
        if (report_waiting && rst_smp_n && smp_pin_last) begin
          if (!rpt_valid) fail("rpt_valid withdrawn before the report was taken");
          else if (rpt_data !== report_held) fail($sformatf("rpt_data changed from %h to %h while waiting for rpt_ready", report_held, rpt_data));
        end
        if (rpt_valid) valid_seen = 1'b1;
        if (rpt_valid && rpt_ready) take_report(rpt_data);
        report_waiting = rpt_valid && !rpt_ready;
        report_held = rpt_data;
      end
    end
    smp_pin_last = rst_smp_n;
    smp_edge_time = $realtime;
    gap_model_edge();

    // READY
    if (ready_force_low) rpt_ready <= 1'b0;
    else if (ready_pulse) begin
      rpt_ready <= 1'b1;
      ready_pulse = 1'b0;
    end
    else begin
      case (ready_mode)
        READY_LOW: rpt_ready <= 1'b0;
        READY_HIGH: rpt_ready <= 1'b1;
        READY_TOGGLE: rpt_ready <= !rpt_ready;
        READY_REGISTERED: rpt_ready <= rpt_valid === 1'b1;
        default: rpt_ready <= 1'($urandom_range(1));
      endcase
    end

    // SAMPLE STREAM
    if (stream_on && !stream_hold && rst_smp_n && smp_high_count >= 5 && !(gap_percent > 0 && $urandom_range(99) < gap_percent)
        && !(smp_cycle + 1 >= gap_from && smp_cycle + 1 <= gap_to)) begin
      smp_valid <= 1'b1;
      smp_data <= samples[sample_index % SAMPLES];
      if (sample_index == mark_index) begin
        mark_edge = smp_cycle + 1;
        if (mark_length > 0) begin
          gap_from = mark_edge + mark_delay;
          gap_to = gap_from + mark_length - 1;
        end
      end
      sample_index++;
    end
    else begin
      smp_valid <= 1'b0;
      smp_data <= $urandom;
    end
  end

  // REGISTER PORT MONITOR
  int reg_low_count = 0;
  int smp_low_by_reg = 0;
  bit reg_started = 1'b0;
  bit ack_last = 1'b0;
  bit req_last = 1'b0;
  bit request_open = 1'b0;
  bit request_write = 1'b0;
  logic [11:0] request_address = '0;
  bit request_late = 1'b0;
  int request_age = 0;

  always @(posedge clk_reg) begin
    if (rst_reg_n) reg_low_count = 0;
    else reg_low_count++;
    if (rst_smp_n) smp_low_by_reg = 0;
    else smp_low_by_reg++;
    if (reg_low_count >= RESET_ACTED) reg_started = 1'b1;

    if (reg_started) begin
      if ($isunknown(reg_ack)) fail("reg_ack unknown");
      else if ($isunknown(reg_rdata) && !(reg_ack && is_surface(request_address))) fail($sformatf("reg_rdata %h unknown", reg_rdata));
      else begin
        if (reg_ack && ack_last) fail("reg_ack high for more than one cycle");
        if (!reg_ack && reg_rdata != 0) fail($sformatf("reg_rdata %h outside reg_ack", reg_rdata));
        if (reg_ack && reg_low_count >= reset_acted()) fail("reg_ack in the clk_reg reset");
        if (reg_ack && smp_low_by_reg >= RESET_ACTED) fail("reg_ack while clk_smp is in reset");
        if (reg_ack && !request_open && reg_low_count == 0) fail("reg_ack without a request");
        if (reg_ack && request_open && request_write && reg_rdata != 0) fail($sformatf("reg_rdata %h in the reg_ack cycle of a write", reg_rdata));
      end

      if (request_open) begin
        if (!rst_reg_n || !rst_smp_n) request_age = 0;
        else request_age++;
        if (reg_ack === 1'b1) begin
          if (request_age > ACK_LIMIT) fail($sformatf("reg_ack after %0d clk_reg cycles", request_age));
          request_open = 1'b0;
        end
        else if (!reg_req) request_open = 1'b0;
        else if (request_age > ACK_LIMIT && !request_late) begin
          fail($sformatf("no reg_ack within %0d clk_reg cycles", ACK_LIMIT));
          request_late = 1'b1;
        end
      end
      else if (reg_req && !req_last) begin
        request_open = 1'b1;
        request_write = reg_we;
        request_address = reg_addr;
        request_late = 1'b0;
        request_age = (rst_reg_n && rst_smp_n) ? 1 : 0;
      end
    end
    ack_last = reg_ack === 1'b1;
    req_last = reg_req;
  end

  // WATCHDOG
  longint watchdog_cycles = 400000;

  always @(posedge clk_smp) begin
    if (smp_cycle > watchdog_cycles) begin
      fail($sformatf("watchdog after %0d clk_smp cycles", watchdog_cycles));
      finish_bench();
    end
  end

  // HOST
  bit host_abort = 1'b0;
  bit host_hold = 1'b0;
  int host_linger = 0;
  longint request_smp_cycle = 0;

  task automatic reg_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit completed, input bit at_edge = 1'b0);
    int waited = 0;
    if (!at_edge) @(posedge clk_reg);
    reg_req <= 1'b1;
    reg_we <= write;
    reg_addr <= address;
    reg_wdata <= data;
    request_smp_cycle = smp_cycle;
    completed = 1'b0;
    read_data = '0;
    forever begin
      @(posedge clk_reg);
      waited++;
      if (reg_ack === 1'b1) begin
        read_data = reg_rdata;
        completed = 1'b1;
        break;
      end
      if (host_abort && !host_hold) break;
      if (waited > 4000) begin
        fail($sformatf("register access to %h never answered", address));
        break;
      end
    end
    if (completed && host_linger > 0) repeat (host_linger) @(posedge clk_reg);
    reg_req <= 1'b0;
    reg_we <= 1'($urandom);
    reg_addr <= 12'($urandom);
    reg_wdata <= $urandom;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit completed;
    reg_access(1'b1, address, data, unused, completed);
    if (!completed) fail($sformatf("write of %h to %h not answered", data, address));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data, input bit at_edge = 1'b0);
    bit completed;
    reg_access(1'b0, address, '0, data, completed, at_edge);
    if (!completed) fail($sformatf("read of %h not answered", address));
    else if ($isunknown(data) && !is_surface(address)) fail($sformatf("read of %h returned %h", address, data));
  endtask

  task automatic config_write(input logic [11:0] address, input logic [31:0] data);
    reg_write(address, data);
    if (address < 64 && field_mask(address) != 0) shadow[address[5:0]] = data & field_mask(address);
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what, input bit at_edge = 1'b0);
    logic [31:0] value;
    reg_read(address, value, at_edge);
    if (value !== expected) fail($sformatf("%s: %h reads %h, expected %h", what, address, value, expected));
  endtask

  task automatic expect_status(input logic [31:0] expected, input string what, input bit at_edge = 1'b0);
    expect_register(ADDR_STATUS, expected, {"STATUS ", what}, at_edge);
  endtask

  function automatic logic [31:0] register_expected(input logic [11:0] address, input logic [31:0] status, input logic [15:0] runs, input logic [15:0] drops);
    if (address == ADDR_ID) return ID_VALUE;
    if (address == ADDR_STATUS) return status;
    if (address == ADDR_RUN_COUNT) return {16'h0, runs};
    if (address == ADDR_DROP_COUNT) return {16'h0, drops};
    if (address < 64) return shadow[address[5:0]] & field_mask(address);
    return '0;
  endfunction

  task automatic check_register_file(input logic [31:0] status, input logic [15:0] runs, input logic [15:0] drops, input string what);
    for (int address = 0; address <= 12'h023; address++)
      expect_register(12'(address), register_expected(12'(address), status, runs, drops), what);
  endtask

  // SEQUENCES
  task automatic smp_reset(input int cycles);
    ready_force_low = 1'b1;
    stream_hold = 1'b1;
    @(posedge clk_smp);
    @(posedge clk_smp);
    if (test_mode) @(negedge clk_smp);
    rst_smp_n <= 1'b0;
    repeat (cycles) @(posedge clk_smp);
    if (test_mode) @(negedge clk_smp);
    rst_smp_n <= 1'b1;
    sample_index = 0;
    report_index = 0;
    expected_run_number = 0;
    valid_seen = 1'b0;
    clear_shadow();
    stream_hold = 1'b0;
    ready_force_low = 1'b0;
  endtask

  task automatic reg_reset(input int cycles);
    @(posedge clk_reg);
    if (test_mode) @(negedge clk_reg);
    rst_reg_n <= 1'b0;
    host_abort = 1'b1;
    repeat (cycles) @(posedge clk_reg);
    if (test_mode) @(negedge clk_reg);
    rst_reg_n <= 1'b1;
    host_abort = 1'b0;
  endtask

  task automatic bench_start(input longint watchdog);
    watchdog_cycles = watchdog;
    clear_shadow();
    repeat (6) @(posedge clk_reg);
    @(posedge clk_smp);
    rst_smp_n <= 1'b1;
    repeat (3) @(posedge clk_smp);
    @(posedge clk_reg);
    rst_reg_n <= 1'b1;
    stream_on = 1'b1;
    expect_register(ADDR_ID, ID_VALUE, "ID", 1'b1);
    expect_status(STATUS_SMP_RESET, "after reset");
    expect_register(ADDR_CTRL, '0, "CTRL after reset");
    expect_register(ADDR_RUN_COUNT, '0, "RUN_COUNT after reset");
    expect_register(ADDR_DROP_COUNT, '0, "DROP_COUNT after reset");
  endtask

  task automatic wait_smp(input int cycles);
    repeat (cycles) @(posedge clk_smp);
  endtask

  task automatic program_case();
    reg_write(ADDR_STATUS, STATUS_CLEAR);
    for (int i = 0; i < regs_count; i++) config_write(regs_list[i][43:32], regs_list[i][31:0]);
  endtask

  task automatic start_run(input logic [31:0] control);
    logic [31:0] status;
    reports_allowed = 1'b1;
    config_write(ADDR_CTRL, control);
    reg_read(ADDR_STATUS, status);
    if (status[3:0] != STATUS_BUSY[3:0]) fail($sformatf("STATUS %h after the RUN write, expected BUSY only", status));
  endtask

  // Release 1.5: the random gaps of a run with RUN = 1 set SMP_GAP.
  function automatic logic [31:0] stream_gap_status();
    return gap_percent > 0 ? STATUS_SMP_GAP : '0;
  endfunction

  function automatic longint run_cycles();
    return longint'(shadow[ADDR_GROUPS] + 1) * GROUP_CYCLES * (100 + gap_percent) / 100;
  endfunction

  task automatic wait_runs(input int count, input longint limit);
    longint start = smp_cycle;
    while (runs_done < count) begin
      @(posedge clk_smp);
      if (smp_cycle - start > limit) begin
        fail($sformatf("%0d runs reported after %0d clk_smp cycles, expected %0d", runs_done, limit, count));
        finish_bench();
      end
    end
  endtask

  task automatic wait_idle(input longint limit, input string what);
    logic [31:0] status;
    longint start = smp_cycle;
    forever begin
      reg_read(ADDR_STATUS, status);
      if (!status[0]) break;
      if (smp_cycle - start > limit) begin
        fail($sformatf("BUSY still set %0d clk_smp cycles %s", limit, what));
        break;
      end
    end
  endtask

  task automatic abort_run(input string what);
    logic [31:0] status;
    longint written;
    config_write(ADDR_CTRL, '0);
    written = smp_cycle;
    forever begin
      reg_read(ADDR_STATUS, status);
      if (!status[0]) break;
      if (request_smp_cycle - written > BUSY_FALL_LIMIT) begin
        fail($sformatf("BUSY still set %0d clk_smp cycles after RUN was cleared %s", request_smp_cycle - written, what));
        break;
      end
    end
  endtask

  task automatic read_surface(input int step, input string what);
    logic [31:0] value;
    logic [31:0] expected;
    int mismatches = 0;
    for (int index = 0; index < SURFACE_WORDS; index += step) begin
      reg_read(ADDR_SURFACE + 12'(index), value);
      expected = surface_expect[index];
      for (int half = 0; half < 2; half++) begin
        if (!shadow[ADDR_BEAM_MASK][2 * (index % 4) + half]) expected[16*half +: 16] = '0;
      end
      if (value !== expected) begin
        mismatches++;
        if (mismatches <= 4) fail($sformatf("surface word %h reads %h, expected %h %s", ADDR_SURFACE + 12'(index), value, expected, what));
      end
    end
    for (int address = ADDR_SURFACE_END; address <= 12'hFFF; address += 3)
      expect_register(12'(address), '0, "undefined address above the surface");
  endtask

  task automatic check_last_run(input string what);
    report_t report;
    int saturated = 0;
    int beam_zero = 0;
    bit delay_first = 1'b0;
    bit delay_last = 1'b0;
    for (int i = 0; i < last_run_size; i++) begin
      report = last_run[i];
      if (report.saturated) saturated++;
      if (!report.none && report.beam == 0) beam_zero++;
      if (!report.none && report.delay == 0) delay_first = 1'b1;
      if (!report.none && report.delay == 507) delay_last = 1'b1;
    end
    case (what)
      "plateau": if (saturated != 1 || !last_run[0][50]) fail($sformatf("plateau gave %0d saturated reports", saturated));
      "equal_beams": if (beam_zero != 1 || last_run_size != 1) fail($sformatf("equal beams gave %0d reports, %0d at beam 0", last_run_size, beam_zero));
      "mask_all": if (last_run_size != 1 || !last_run[0][51]) fail("all beams masked did not give one none report");
      "wrap": if (!delay_first || !delay_last) fail("no report at delay 0 and at delay 507");
      default: ;
    endcase
  endtask

  // TESTS
  task automatic test_workload();
    longint interval;
    longint worst = 0;
    int runs = 3;
    load_case("multipath");
    bench_start(200000);
    ready_mode = READY_HIGH;
    program_case();
    start_run(CTRL_RUN);
    wait_runs(runs, longint'(runs + 1) * run_cycles() + 4 * GROUP_CYCLES);
    for (int i = 1; i < last_report_cycles.size(); i++) begin
      interval = last_report_cycles[i] - last_report_cycles[i-1];
      if (interval != longint'(shadow[ADDR_GROUPS] + 1) * GROUP_CYCLES)
        fail($sformatf("last reports of runs %0d and %0d are %0d cycles apart, expected %0d", i - 1, i, interval, (shadow[ADDR_GROUPS] + 1) * GROUP_CYCLES));
      if (interval > worst) worst = interval;
    end
    $display("FIGURE surface_cycles %0d", worst / (shadow[ADDR_GROUPS] + 1));
    if (worst / (shadow[ADDR_GROUPS] + 1) > GROUP_CYCLES) fail("surface period above 8128 clk_smp cycles");
    reports_allowed = 1'b0;
    abort_run("in the workload");
    expect_register(ADDR_RUN_COUNT, 32'(runs), "RUN_COUNT after the workload");
  endtask

  task automatic single_run(input string name, input bit surface, input int step, input bit tail_write = 1'b0,
                            input int floor = -1, input string reports = "");
    logic [31:0] status;
    logic [31:0] control;
    longint start;
    int target = runs_done + 1;
    load_case(name);
    if (reports != "") load_reports({case_root, "/", name, "/", reports});
    ready_mode = READY_RANDOM;
    program_case();
    if (floor >= 0) config_write(ADDR_CFAR_FLOOR, 32'(floor));
    start_run(CTRL_RUN | CTRL_SINGLE);
    if (tail_write) begin
      start = smp_cycle;
      do begin
        reg_read(ADDR_CTRL, control);
        if (smp_cycle - start > run_cycles() + 2 * GROUP_CYCLES) begin
          fail("RUN not cleared by SINGLE");
          break;
        end
      end while (control[0]);
      if (control !== CTRL_SINGLE) fail($sformatf("CTRL %h when SINGLE cleared RUN", control));
      if (runs_done >= target) fail("reports before SINGLE cleared RUN");
      expect_status(STATUS_BUSY | stream_gap_status(), "when SINGLE cleared RUN");  // SMP_GAP added in release 1.5
      config_write(ADDR_CTRL, CTRL_SINGLE);
      expect_status(STATUS_BUSY | stream_gap_status(), "after RUN = 0 was written in the tail of a single run");  // SMP_GAP added in release 1.5
    end
    wait_idle(run_cycles() + 3 * GROUP_CYCLES, "in a single run");
    reg_read(ADDR_STATUS, status);
    // SMP_GAP added in release 1.5
    if (status != (STATUS_SURFACE_VALID | stream_gap_status())) fail($sformatf("STATUS %h after BUSY fell in a single run, expected %h", status, STATUS_SURFACE_VALID | stream_gap_status()));
    wait_runs(target, 400);
    reports_allowed = 1'b0;
    if (reports == "") check_last_run(name);
    expect_register(ADDR_CTRL, CTRL_SINGLE, "CTRL after a single run");
    shadow[ADDR_CTRL] = CTRL_SINGLE;
    if (surface) begin
      read_surface(step, {"after case ", name});
      expect_status(STATUS_SURFACE_VALID | stream_gap_status(), "after the surface was read");  // SMP_GAP added in release 1.5
    end
  endtask

  task automatic test_basic();
    bench_start(300000);
    gap_percent = 10;
    single_run("basic", 1'b1, 1, 1'b1);
    expect_register(ADDR_RUN_COUNT, 32'd1, "RUN_COUNT after one run");
    expect_register(ADDR_DROP_COUNT, 32'd0, "DROP_COUNT after one run");
  endtask

  task automatic test_ready();
    longint limit;
    load_case("multipath");
    bench_start(200000);
    gap_percent = 5;
    program_case();
    limit = 2 * run_cycles() + 4 * GROUP_CYCLES;
    ready_mode = READY_HIGH;
    start_run(CTRL_RUN);
    wait_runs(1, limit);
    ready_mode = READY_TOGGLE;
    wait_runs(2, limit);
    ready_mode = READY_REGISTERED;
    wait_runs(3, limit);
    reports_allowed = 1'b0;
    abort_run("after the ready runs");
    expect_register(ADDR_RUN_COUNT, 32'd3, "RUN_COUNT after the ready runs");
  endtask

  task automatic test_single(input string name);
    bench_start(200000);
    single_run(name, 1'b0, 1);
  endtask

  task automatic test_mask();
    bench_start(400000);
    single_run("mask_one", 1'b1, 1);
    single_run("mask_all", 1'b1, 1);
    expect_register(ADDR_RUN_COUNT, 32'd2, "RUN_COUNT after the mask runs");
  endtask

  // TRIM AT FULL SCALE
  // Delay 100 of the case reads 0x00380038 in every beam, and its neighbours read 0.
  task automatic test_trim_extreme();
    bench_start(200000);
    single_run("trim_extreme", 1'b0, 1);
    for (int index = 4 * 99; index < 4 * 102; index++)
      expect_register(ADDR_SURFACE + 12'(index), surface_expect[index], "surface near delay 100 after case trim_extreme");
  endtask

  // RESET OF CLK_SMP
  bit issued = 1'b0;

  task automatic sweep_run_write();
    logic [31:0] value;
    logic [31:0] status;
    bit completed;
    int refused = 0;
    int performed = 0;
    for (int offset = -8; offset <= 72; offset++) begin
      reg_write(ADDR_STATUS, STATUS_CLEAR);
      config_write(ADDR_GROUPS, 32'h3);
      config_write(ADDR_BEAM_MASK, 32'hFF);
      expect_status('0, "before the swept RUN write");
      issued = 1'b0;
      fork
        begin
          if (offset < 0) begin
            wait (rst_smp_n == 1'b0);
            repeat (-offset) @(posedge clk_smp);
          end
          @(posedge clk_reg);
          issued = 1'b1;
          reg_access(1'b1, ADDR_CTRL, CTRL_RUN, value, completed, 1'b1);
          if (!completed) fail("swept RUN write not answered");
        end
        begin
          if (offset >= 0) begin
            wait (issued);
            repeat (offset) @(posedge clk_smp);
          end
          smp_reset(5);
        end
      join
      reg_read(ADDR_STATUS, status);
      if ((status & ~STATUS_WRITE_ERR) != STATUS_SMP_RESET) fail($sformatf("STATUS %h after a reset at offset %0d of the RUN write", status, offset));
      if (status[1]) refused++;
      else performed++;
      if (offset < 0 && !status[1]) fail($sformatf("RUN write after a reset at offset %0d left WRITE_ERR clear", offset));
      expect_register(ADDR_CTRL, '0, $sformatf("CTRL after a reset at offset %0d of the RUN write", offset));
      expect_register(ADDR_GROUPS, '0, "GROUPS after the reset");
      expect_register(ADDR_BEAM_MASK, '0, "BEAM_MASK after the reset");
      expect_status(status, "a second time");
    end
    $display("RUN write swept across a clk_smp reset: %0d refused after the reset, %0d performed before it", refused, performed);
    if (refused == 0 || performed == 0) fail("the reset sweep did not reach both sides of the RUN write");
  endtask

  task automatic sweep_after_ack();
    logic [31:0] status;
    for (int offset = 0; offset < 16; offset += 3) begin
      reg_write(ADDR_STATUS, STATUS_CLEAR);
      config_write(ADDR_GROUPS, 32'h3);
      config_write(ADDR_CTRL, CTRL_RUN);
      repeat (offset) @(posedge clk_smp);
      smp_reset(5);
      expect_status(STATUS_SMP_RESET, $sformatf("after a reset %0d cycles after the RUN write was answered", offset));
      expect_register(ADDR_CTRL, '0, "CTRL after the reset");
    end
  endtask

  task automatic sweep_sequence();
    logic [11:0] addresses [0:63];
    logic [31:0] values [0:63];
    int length = 0;
    int last_clear = 0;
    logic [31:0] status;
    bit accepted;

    addresses[length] = ADDR_STATUS;
    values[length] = STATUS_CLEAR;
    length++;
    for (int i = 0; i < regs_count; i++) begin
      addresses[length] = regs_list[i][43:32];
      values[length] = regs_list[i][31:0];
      length++;
    end
    addresses[length] = ADDR_CTRL;
    values[length] = CTRL_RUN;
    length++;
    for (int i = 0; i < length; i++) if (addresses[i] == ADDR_STATUS && values[i][3]) last_clear = i;

    for (int gap = 0; gap < length - 1; gap++) begin
      reg_write(ADDR_STATUS, STATUS_WRITE_ERR);
      for (int i = 0; i < length; i++) begin
        if (addresses[i] == ADDR_STATUS) reg_write(addresses[i], values[i]);
        else config_write(addresses[i], values[i]);
        if (i == gap) smp_reset(6);
      end
      accepted = gap < last_clear;
      reg_read(ADDR_STATUS, status);
      if (accepted && status[3:0] != STATUS_BUSY[3:0]) fail($sformatf("STATUS %h after a reset before the clear in write %0d, expected BUSY only", status, gap + 1));
      if (!accepted && status != (STATUS_SMP_RESET | STATUS_WRITE_ERR)) fail($sformatf("STATUS %h after a reset after write %0d of the sequence, expected SMP_RESET and WRITE_ERR", status, gap));
      if (!accepted) shadow[ADDR_CTRL] = '0;
      expect_register(ADDR_CTRL, accepted ? CTRL_RUN : '0, $sformatf("CTRL after a reset after write %0d", gap));
      if (gap % 4 == 0 || accepted) check_register_file(status, '0, '0, $sformatf("register file after a reset after write %0d", gap));
      if (accepted) begin
        abort_run("after the accepted sequence");
        expect_register(ADDR_RUN_COUNT, '0, "RUN_COUNT after the abort");
      end
    end
  endtask

  task automatic reset_idle_masked();
    reg_write(ADDR_STATUS, STATUS_CLEAR);
    config_write(ADDR_GROUPS, 32'hFFFF_FFF5);
    config_write(ADDR_NCI_SHIFT, 32'hFFFF_FFFA);
    config_write(ADDR_CFAR_SCALE, 32'hFFFF_FFA5);
    config_write(ADDR_BEAM_MASK, 32'hFFFF_FF00);
    for (int a = 0; a < 4; a++) config_write(ADDR_TRIM0 + 12'(a), 32'hFFFF_0000 | 32'(16'h5AC3 ^ (16'h1111 * a)));
    for (int c = 0; c < 8; c++) config_write(ADDR_CODE0 + 12'(c), 32'hA5C3_0F69 ^ (32'h1111_1111 * c));
    config_write(ADDR_CTRL, 32'hFFFF_FFFE);
    for (int address = 0; address < 12'h30; address++)
      if (field_mask(12'(address)) == 0 && address != ADDR_STATUS) reg_write(12'(address), '1);
    reg_write(12'h7FF, '1);
    reg_write(12'h9A5, '1);
    check_register_file('0, '0, '0, "register file before the idle reset");
    smp_reset(8);
    @(posedge clk_reg);
    expect_status(STATUS_SMP_RESET, "in the first cycle after the idle reset", 1'b1);
    check_register_file(STATUS_SMP_RESET, '0, '0, "register file after the idle reset");
  endtask

  task automatic test_reset_smp();
    logic [31:0] value;
    load_case("basic");
    bench_start(300000);
    ready_mode = READY_LOW;
    program_case();
    start_run(CTRL_RUN);

    // MID-TRAFFIC
    wait (valid_seen);
    if (expect_count > 1) begin
      ready_pulse = 1'b1;
      wait (report_index == 1);
    end
    wait_smp(1500);
    reports_allowed = 1'b0;
    fork
      smp_reset(96);
      begin
        wait (rst_smp_n == 1'b0);
        repeat (2) @(posedge clk_reg);
        reg_read(ADDR_STATUS, value);
        if (value != STATUS_SMP_RESET) fail($sformatf("STATUS %h from a read that waited for the clk_smp reset", value));
      end
    join
    ready_mode = READY_HIGH;
    check_register_file(STATUS_SMP_RESET, '0, '0, "register file after the mid-traffic reset");
    wait_smp(2 * 1016);
    expect_status(STATUS_SMP_RESET, "long after the mid-traffic reset");
    smp_reset(6);
    @(posedge clk_reg);
    expect_status(STATUS_SMP_RESET, "in the first cycle after the reset", 1'b1);

    // REQUEST LIFETIME
    sweep_run_write();
    sweep_after_ack();

    // SOFTWARE SEQUENCE
    sweep_sequence();

    // IDLE WITH BEAMS MASKED
    reset_idle_masked();

    // RUN AFTER THE RESETS
    if (runs_done != 0) fail("reports from a run that should not have started");
    single_run("basic", 1'b0, 1);
    expect_register(ADDR_RUN_COUNT, 32'd1, "RUN_COUNT after the run that followed the resets");
  endtask

  // READ ACROSS A CLK_SMP RESET
  // A read of GROUPS = 0x1F with a clk_smp reset swept over its execution and its acknowledge, in start from the
  // clk_reg edge that raises the request and in length. A read that returns the reset value was executed after
  // the reset, from the third clk_smp edge after rst_smp_n rises. Its acknowledge must then cross the
  // synchronizer, so it cannot be raised before the third clk_reg edge after that rise.
  task automatic test_reset_read();
    real lengths [0:7] = '{4.2, 5.3, 7.1, 9.4, 12.2, 15.3, 18.9, 23.8};
    logic [31:0] value;
    bit completed;
    realtime rise;
    realtime acked;
    realtime third;
    int edge_count;
    int kept = 0;
    int cleared = 0;
    int earliest = 1000;
    bench_start(200000);
    stream_hold = 1'b1;
    for (int start = 0; start < 27; start++) begin
      foreach (lengths[length]) begin
        config_write(ADDR_GROUPS, 32'h1F);
        do @(posedge clk_reg); while (!phase_clear());
        fork
          begin
            reg_access(1'b0, ADDR_GROUPS, '0, value, completed, 1'b1);
            acked = $realtime;
          end
          begin
            #(5.0 + 0.61 * start);
            rst_smp_n <= 1'b0;
            #(lengths[length]);
            rst_smp_n <= 1'b1;
            rise = $realtime;
            repeat (3) @(posedge clk_reg);
            third = $realtime;
          end
        join
        sample_index = 0;
        report_index = 0;
        expected_run_number = 0;
        valid_seen = 1'b0;
        clear_shadow();

        // The bench sees reg_ack at the clk_reg edge after the one that raised it.
        edge_count = 2 + int'((acked - third) / REG_PERIOD_NS);
        if (!completed) fail("read of GROUPS across a clk_smp reset not answered");
        else if (value == 32'h1F) kept++;
        else if (value == 32'h0) begin
          cleared++;
          if (edge_count < earliest) earliest = edge_count;
          if (acked <= third)
            fail($sformatf("GROUPS read returned the reset value with reg_ack raised at clk_reg edge %0d after rst_smp_n rose (reset from %.2f ns for %.1f ns)",
                           edge_count, 5.0 + 0.61 * start, lengths[length]));
        end
        else fail($sformatf("GROUPS read across a clk_smp reset returned %h, expected 0000001f or 0", value));
        expect_register(ADDR_GROUPS, '0, "GROUPS after the reset across a read");
      end
    end
    stream_hold = 1'b0;
    $display("GROUPS read across %0d clk_smp resets: %0d returned 0x1F, %0d the reset value, the earliest of those raised at clk_reg edge %0d after the rise",
             kept + cleared, kept, cleared, earliest);
    if (kept == 0 || cleared == 0) fail("the reset sweep did not give both values");
  endtask

  // RESET OF CLK_REG
  bit cut_done = 1'b0;
  logic [31:0] cut_data = '0;

  task automatic cut_access(input logic write, input logic [11:0] address, input logic [31:0] data, input int offset, input int length,
                            output bit completed, output logic [31:0] first_read, input logic [11:0] first_address);
    cut_done = 1'b0;
    cut_data = '0;
    first_read = '0;
    fork
      begin
        @(posedge clk_reg);
        reg_access(write, address, data, cut_data, cut_done, 1'b1);
      end
      begin
        @(posedge clk_reg);
        repeat (offset) @(posedge clk_reg);
        reg_reset(length);
        if (!host_hold) reg_read(first_address, first_read, 1'b1);
      end
    join
    completed = cut_done;
    if (host_hold) first_read = cut_data;
  endtask

  task automatic test_reset_reg();
    logic [11:0] targets [0:5];
    logic [11:0] address;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;
    bit completed;
    int offset = 0;
    load_case("basic");
    bench_start(200000);
    program_case();
    targets[0] = ADDR_CODE7;
    targets[1] = ADDR_TRIM0 + 2;
    targets[2] = ADDR_CFAR_SCALE;
    targets[3] = ADDR_CODE0 + 3;
    targets[4] = ADDR_GROUPS;
    targets[5] = ADDR_BEAM_MASK;

    // IDLE WRITES CUT OFF
    // The six registers at two offsets each, then CFAR_FLOOR at all twelve.
    for (int k = 0; k < 24; k++) begin
      address = k < 12 ? targets[k % 6] : ADDR_CFAR_FLOOR;
      old_value = shadow[address[5:0]];
      new_value = ~old_value & field_mask(address);
      cut_access(1'b1, address, new_value, k % 12, 4 + k % 3, completed, value, address);
      if (value != old_value && value != new_value) fail($sformatf("write cut off by the clk_reg reset left %h at %h (old %h, new %h)", value, address, old_value, new_value));
      if (completed && value != new_value) fail($sformatf("answered write of %h to %h not performed", new_value, address));
      config_write(address, old_value);
      if (k % 4 == 3) check_register_file('0, '0, '0, "register file after writes cut off");
    end

    // REQUEST HELD THROUGH THE RESET
    host_hold = 1'b1;
    cut_access(1'b0, ADDR_ID, '0, 2, 6, completed, value, ADDR_ID);
    host_hold = 1'b0;
    if (!completed) fail("request held through the clk_reg reset not answered");
    if (value != ID_VALUE) fail("ID wrong after the held request");

    // REQUEST HELD AFTER ITS ACKNOWLEDGE
    host_linger = 12;
    expect_register(ADDR_ID, ID_VALUE, "ID with the request held after reg_ack");
    host_linger = 0;

    // TRAFFIC
    ready_mode = READY_RANDOM;
    start_run(CTRL_RUN);
    while (runs_done < 3) begin
      case (offset % 5)
        0: cut_access(1'b0, ADDR_STATUS, '0, offset % 11, 4 + offset % 4, completed, value, ADDR_STATUS);
        1: cut_access(1'b0, ADDR_SURFACE + 12'($urandom_range(SURFACE_WORDS - 1)), '0, offset % 11, 4, completed, value, ADDR_RUN_COUNT);
        2: begin
          reg_write(ADDR_CFAR_SCALE, 32'h5A);
          cut_access(1'b1, ADDR_STATUS, STATUS_WRITE_ERR, offset % 11, 5, completed, value, ADDR_STATUS);
          if (completed && value[1]) fail("answered clear of WRITE_ERR not performed");
          reg_write(ADDR_STATUS, STATUS_WRITE_ERR);
        end
        3: cut_access(1'b1, ADDR_TRIM0 + 1, 32'h1234, offset % 11, 4, completed, value, ADDR_TRIM0 + 1);
        default: cut_access(1'b1, ADDR_CTRL, CTRL_RUN, offset % 11, 6, completed, value, ADDR_STATUS);
      endcase
      if (offset % 5 == 0 || offset % 5 == 4) begin
        if (!value[0]) fail($sformatf("BUSY clear in the first access after a clk_reg reset, STATUS %h", value));
      end
      if (offset % 5 == 3 && value != shadow[ADDR_TRIM0 + 1]) fail($sformatf("TRIM1 reads %h after a refused write cut off, expected %h", value, shadow[ADDR_TRIM0 + 1]));
      offset++;
      repeat ($urandom_range(40)) @(posedge clk_reg);
      if (smp_cycle > 5 * run_cycles() + 4 * GROUP_CYCLES) begin
        fail("runs stopped during the clk_reg resets");
        break;
      end
    end
    reports_allowed = 1'b0;
    reg_write(ADDR_STATUS, STATUS_WRITE_ERR);
    abort_run("after the clk_reg resets");
    check_register_file('0, 16'd3, '0, "register file after the clk_reg resets");
    if (offset < 20) fail($sformatf("only %0d clk_reg resets during traffic", offset));
  endtask

  // CROWDED CANDIDATES
  task automatic test_mode_resets();
    logic [31:0] value;
    bit completed;

    // PINS HIGH
    test_mode = 1'b1;
    config_write(ADDR_CFAR_SCALE, 32'h0000_00A5);
    expect_register(ADDR_CFAR_SCALE, 32'hA5, "CFAR_SCALE with test_mode set");
    expect_status(STATUS_SURFACE_VALID, "with test_mode set");

    // RUN, LAST REPORT HELD
    load_case("basic");
    ready_mode = READY_LOW;
    program_case();
    start_run(CTRL_RUN | CTRL_SINGLE);
    wait_idle(run_cycles() + 3 * GROUP_CYCLES, "in a run with test_mode set");
    wait_smp(20);
    for (int i = 1; i < expect_count; i++) begin
      ready_pulse = 1'b1;
      wait (report_index == i);
    end
    wait_smp(4);
    if (rpt_valid !== 1'b1) fail("no report shown before the clk_smp reset with test_mode set");

    // CLK_SMP RESET
    smp_reset(4);
    reports_allowed = 1'b0;
    @(posedge clk_reg);
    expect_status(STATUS_SMP_RESET, "after a clk_smp reset with test_mode set", 1'b1);
    check_register_file(STATUS_SMP_RESET, '0, '0, "register file after a clk_smp reset with test_mode set");

    // CLK_REG RESET ACROSS A HELD REQUEST
    host_hold = 1'b1;
    cut_access(1'b0, ADDR_ID, '0, 2, 4, completed, value, ADDR_ID);
    host_hold = 1'b0;
    if (!completed || value != ID_VALUE) fail("request held through a clk_reg reset with test_mode set not answered with ID");
    expect_status(STATUS_SMP_RESET, "after a clk_reg reset with test_mode set");
    test_mode = 1'b0;
  endtask

  task automatic test_crowded();
    bench_start(300000);
    single_run("crowded", 1'b0, 1);
    single_run("ties", 1'b0, 1);
    expect_register(ADDR_RUN_COUNT, 32'd2, "RUN_COUNT after the crowded runs");
    test_mode_resets();
  endtask

  // BUSY
  task automatic test_busy();
    logic [31:0] value;
    logic [31:0] status;
    logic [11:0] address;
    int reads = 0;
    int index;
    logic [31:0] words [0:11];
    int abort_lead [0:9] = '{1200, 600, 300, 150, 70, 60, 50, 40, 20, -40};
    int aborted_late = 0;
    int runs_before;
    longint next_first;
    longint acked;
    longint issued_at;
    load_case("basic");
    bench_start(400000);
    ready_mode = READY_LOW;
    program_case();
    start_run(CTRL_RUN);

    // CONFIGURATION WRITES WHILE BUSY
    for (int a = 0; a < 12'h18; a++) begin
      address = 12'(a);
      if (!is_config(address)) continue;
      reg_write(address, ~shadow[a]);
      reg_read(ADDR_STATUS, status);
      if (status[1:0] != 2'b11) fail($sformatf("STATUS %h after a write to %h while BUSY", status, address));
    end
    check_register_file(STATUS_BUSY | STATUS_WRITE_ERR, '0, '0, "register file after writes while BUSY");
    reg_write(ADDR_STATUS, '0);
    expect_status(STATUS_BUSY | STATUS_WRITE_ERR, "after writing STATUS with zero");
    reg_write(ADDR_STATUS, STATUS_WRITE_ERR);
    expect_status(STATUS_BUSY, "after clearing WRITE_ERR");
    reg_write(ADDR_ID, '1);
    reg_write(ADDR_RUN_COUNT, '1);
    reg_write(ADDR_DROP_COUNT, '1);
    reg_write(12'h00C, '1);
    reg_write(12'h018, '1);
    reg_write(ADDR_SURFACE, '1);
    config_write(ADDR_CTRL, CTRL_RUN);
    expect_status(STATUS_BUSY, "after writes to read-only addresses and CTRL while BUSY");

    // SURFACE READS DURING ACCUMULATION AND CFAR
    while (!valid_seen) begin
      address = ADDR_SURFACE + 12'($urandom_range(4095 - 2048));
      reg_read(address, value);
      if (!is_surface(address) && value != 0) fail($sformatf("undefined address %h reads %h", address, value));
      reads++;
      if (smp_cycle > 3 * run_cycles() + 2 * GROUP_CYCLES) begin
        fail("no report during the surface reads");
        break;
      end
    end
    reg_read(ADDR_STATUS, status);
    if (status != (STATUS_BUSY | STATUS_SURFACE_VALID)) fail($sformatf("STATUS %h after the first CFAR with RUN held", status));
    for (int i = 0; i < 12; i++) reg_read(ADDR_SURFACE + 12'(i * 167 % SURFACE_WORDS), words[i]);
    reg_read(ADDR_STATUS, value);
    if (value != status) fail($sformatf("STATUS %h at the end of the surface reads after the CFAR, expected %h", value, status));
    for (int i = 0; i < 12; i++) begin
      index = i * 167 % SURFACE_WORDS;
      if (words[i] !== surface_expect[index]) fail($sformatf("surface word %h reads %h after the CFAR, expected %h", ADDR_SURFACE + 12'(index), words[i], surface_expect[index]));
    end

    // ABORT IN THE FIRST CORRELATION OF THE NEXT RUN
    while (status[4]) begin
      reg_read(ADDR_STATUS, status);
      if (smp_cycle > 4 * run_cycles() + 2 * GROUP_CYCLES) begin
        fail("SURFACE_VALID stayed set with RUN held");
        break;
      end
    end
    if (status != STATUS_BUSY) fail($sformatf("STATUS %h when the next run writes the surface, expected BUSY only", status));
    if (runs_done != 0) fail("reports taken while rpt_ready was low");
    abort_run("during the correlation of the second run");
    expect_status('0, "after the abort");
    expect_register(ADDR_RUN_COUNT, 32'd1, "RUN_COUNT after the abort");
    ready_mode = READY_RANDOM;
    wait_runs(1, 2000);
    reports_allowed = 1'b0;
    wait_smp(GROUP_CYCLES + 2000);
    expect_status('0, "long after the abort");

    // NEW RUN
    config_write(ADDR_CFAR_SCALE, case_register(ADDR_CFAR_SCALE));
    for (int a = 0; a < 12'h18; a++) begin
      address = 12'(a);
      if (is_config(address)) config_write(address, case_register(address));
    end
    expect_status('0, "after configuration writes while idle");
    start_run(CTRL_RUN | CTRL_SINGLE);
    wait_runs(2, run_cycles() + 3 * GROUP_CYCLES);
    reports_allowed = 1'b0;
    wait_idle(4 * GROUP_CYCLES, "after the run that followed the abort");
    expect_status(STATUS_SURFACE_VALID, "after the run that followed the abort");
    expect_register(ADDR_RUN_COUNT, 32'd2, "RUN_COUNT after the run that followed the abort");
    for (int i = 0; i < 12; i++) begin
      index = (i * 173 + 5) % SURFACE_WORDS;
      expect_register(ADDR_SURFACE + 12'(index), surface_expect[index], "surface after the run that followed the abort");
    end
    if (reads < 50) fail($sformatf("only %0d surface reads during the run", reads));

    // ABORT AROUND THE END OF A CFAR
    ready_mode = READY_HIGH;
    foreach (abort_lead[point]) begin
      reports_allowed = 1'b1;
      config_write(ADDR_CTRL, CTRL_RUN);
      wait_runs(runs_done + 1, run_cycles() + 3 * GROUP_CYCLES);
      runs_before = runs_done;
      next_first = first_report_cycles[$] + longint'(shadow[ADDR_GROUPS] + 1) * GROUP_CYCLES;
      while (smp_cycle < next_first - abort_lead[point]) @(posedge clk_reg);
      config_write(ADDR_CTRL, '0);
      acked = smp_cycle;
      issued_at = request_smp_cycle;
      wait_idle(BUSY_FALL_LIMIT + 400, "after RUN was cleared near the end of a CFAR");
      wait_smp(200);
      if (acked < next_first - 100 && runs_done != runs_before) fail($sformatf("reports from a run whose CFAR was aborted %0d cycles before its reports were due", next_first - acked));
      if (issued_at > next_first && runs_done == runs_before) fail("no reports from a run aborted after its reports were due");
      if (runs_done != runs_before) aborted_late++;
      expect_register(ADDR_RUN_COUNT, 32'(expected_run_number), "RUN_COUNT after an abort near the end of a CFAR");
      expect_status('0, "after an abort near the end of a CFAR");
    end
    reports_allowed = 1'b0;
    if (aborted_late == 0 || aborted_late == $size(abort_lead)) fail("the aborts did not fall on both sides of the end of the CFAR");
  endtask

  // REPORT DROP
  task automatic test_drop();
    logic [31:0] value;
    longint start;
    load_case("basic");
    bench_start(200000);
    ready_mode = READY_LOW;
    program_case();
    start_run(CTRL_RUN);
    wait (valid_seen);
    for (int i = 1; i < expect_count; i++) begin
      ready_pulse = 1'b1;
      wait (report_index == i);
    end
    start = smp_cycle;
    forever begin
      reg_read(ADDR_RUN_COUNT, value);
      if (value >= 3) break;
      if (smp_cycle - start > 3 * run_cycles() + GROUP_CYCLES) begin
        fail("RUN_COUNT did not reach 3");
        break;
      end
    end
    if (value != 3) fail($sformatf("RUN_COUNT %0d, expected 3", value));
    expect_register(ADDR_DROP_COUNT, 32'd2, "DROP_COUNT after two runs were dropped");
    reg_read(ADDR_STATUS, value);
    if ((value & ~STATUS_SURFACE_VALID) != (STATUS_BUSY | STATUS_RPT_DROP)) fail($sformatf("STATUS %h after two runs were dropped, expected BUSY and RPT_DROP", value));
    if (runs_done != 0 || report_index != expect_count - 1) fail("reports taken while rpt_ready was low");
    ready_mode = READY_TOGGLE;
    wait_runs(1, 100);
    expected_run_number = expected_run_number + 2;
    ready_mode = READY_RANDOM;
    reg_write(ADDR_STATUS, STATUS_RPT_DROP);
    reg_read(ADDR_STATUS, value);
    if ((value & ~STATUS_SURFACE_VALID) != STATUS_BUSY) fail($sformatf("STATUS %h after clearing RPT_DROP, expected BUSY", value));
    wait_runs(2, run_cycles() + GROUP_CYCLES);
    reports_allowed = 1'b0;
    abort_run("after the drop");
    expect_register(ADDR_RUN_COUNT, 32'd4, "RUN_COUNT after the drop");
    expect_register(ADDR_DROP_COUNT, 32'd2, "DROP_COUNT after the drop");
    expect_status('0, "after the drop");
  endtask

  // CFAR FLOOR
  function automatic string floor_reports(input int floor);
    return $sformatf("expect_reports_floor_%0d.hex", floor);
  endfunction

  // The last run against the floor itself, apart from the model's reports: no report below it, and the stated
  // numbers of candidates in all and at exactly the floor.
  task automatic check_floor_run(input int floor, input int kept, input int at_floor, input string what);
    report_t report;
    int count = 0;
    int equal = 0;
    for (int i = 0; i < last_run_size; i++) begin
      report = last_run[i];
      if (report.none) continue;
      count++;
      if (report.power < floor) fail($sformatf("%s: report %0d has power %0d below the floor %0d", what, i, report.power, floor));
      if (report.power == floor) equal++;
    end
    if (count != kept) fail($sformatf("%s: %0d candidates reported, expected %0d", what, count, kept));
    if (equal != at_floor) fail($sformatf("%s: %0d reports at exactly the floor, expected %0d", what, equal, at_floor));
    if (kept == 0 && (last_run_size != 1 || !last_run[0][51])) fail($sformatf("%s: no single none report", what));
    expect_register(ADDR_CFAR_FLOOR, 32'(floor), what);
  endtask

  task automatic test_floor_none();
    bench_start(200000);
    single_run("basic", 1'b0, 1, 1'b0, 13279, floor_reports(13279));
    check_floor_run(13279, 0, 0, "basic with the floor one above its strongest candidate");
    single_run("equal_beams", 1'b0, 1, 1'b0, 1845, floor_reports(1845));
    check_floor_run(1845, 0, 0, "equal_beams with the floor one above its candidate at beam 0");
    expect_register(ADDR_RUN_COUNT, 32'd2, "RUN_COUNT after two runs with the none report");
  endtask

  task automatic test_floor_between();
    bench_start(300000);
    single_run("multipath", 1'b1, 7, 1'b0, 5000, floor_reports(5000));
    check_floor_run(5000, 3, 0, "multipath with the floor between its third and fourth reports");
  endtask

  task automatic test_floor_tied();
    bench_start(300000);
    single_run("crowded", 1'b0, 1, 1'b0, 9330, floor_reports(9330));
    check_floor_run(9330, 5, 2, "crowded with the floor at the twins' power");
    single_run("crowded", 1'b0, 1, 1'b0, 9331, floor_reports(9331));
    check_floor_run(9331, 3, 0, "crowded with the floor one above the twins' power");
    expect_register(ADDR_RUN_COUNT, 32'd2, "RUN_COUNT after the tied floor runs");
  endtask

  task automatic test_floor_plateau();
    bench_start(200000);
    single_run("plateau", 1'b0, 1, 1'b0, 65535, floor_reports(65535));
    check_floor_run(65535, 1, 1, "plateau with the floor at saturation");
  endtask

  // Floors 0 and 1 against release 1.0's own expected reports. Every bit of every report is compared, the run
  // number included.
  task automatic test_floor_unity();
    bench_start(300000);
    single_run("multipath", 1'b0, 1, 1'b0, 0);
    check_floor_run(0, 8, 0, "multipath with the floor at 0");
    single_run("multipath", 1'b0, 1, 1'b0, 1);
    check_floor_run(1, 8, 0, "multipath with the floor at 1");
    single_run("crowded", 1'b0, 1, 1'b0, 0);
    check_floor_run(0, 8, 0, "crowded with the floor at 0");
    single_run("crowded", 1'b0, 1, 1'b0, 1);
    check_floor_run(1, 8, 0, "crowded with the floor at 1");
    expect_register(ADDR_RUN_COUNT, 32'd4, "RUN_COUNT after the unity floor runs");
  endtask

  task automatic test_floor_register();
    logic [31:0] patterns [0:5] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_5A5A, 32'h5A5A_A5A5, 32'h0001_0000, 32'h8000_8001};
    logic [31:0] value;
    bit completed;
    load_case("basic");
    bench_start(300000);

    // RESET VALUE AND READ BACK
    expect_register(ADDR_CFAR_FLOOR, FLOOR_RESET, "CFAR_FLOOR after reset");
    foreach (patterns[i]) begin
      config_write(ADDR_CFAR_FLOOR, patterns[i]);
      expect_register(ADDR_CFAR_FLOOR, patterns[i] & 32'hFFFF, "CFAR_FLOOR read back");
    end
    program_case();
    check_register_file('0, '0, '0, "register file with the floor written");

    // WRITE WHILE BUSY
    // The run's floor is the weakest report's power, and the refused write would leave no candidate.
    config_write(ADDR_CFAR_FLOOR, 32'd2652);
    load_reports({case_root, "/basic/", floor_reports(2652)});
    ready_mode = READY_RANDOM;
    start_run(CTRL_RUN | CTRL_SINGLE);
    reg_write(ADDR_CFAR_FLOOR, 32'hFFFF);
    expect_status(STATUS_BUSY | STATUS_WRITE_ERR, "after a CFAR_FLOOR write while BUSY");
    expect_register(ADDR_CFAR_FLOOR, 32'd2652, "CFAR_FLOOR after a write while BUSY");
    reg_write(ADDR_STATUS, STATUS_WRITE_ERR);
    wait_idle(run_cycles() + 3 * GROUP_CYCLES, "in the run with a refused floor write");
    wait_runs(1, 400);
    reports_allowed = 1'b0;
    check_floor_run(2652, 3, 1, "basic after a refused floor write");
    expect_status(STATUS_SURFACE_VALID, "after the run with a refused floor write");

    // CLK_SMP RESET IN A RUN
    // A floor above every candidate is set for the run, and the run after the reset, programmed without a
    // floor, must give release 1.0's reports.
    config_write(ADDR_CFAR_FLOOR, 32'd13279);
    start_run(CTRL_RUN);
    wait_smp(GROUP_CYCLES / 2);
    reg_read(ADDR_STATUS, value);
    if (!value[0]) fail($sformatf("STATUS %h in the run before the clk_smp reset, BUSY clear", value));
    if (runs_done != 1) fail("reports from the run before the clk_smp reset");
    reports_allowed = 1'b0;
    smp_reset(8);
    @(posedge clk_reg);
    expect_register(ADDR_CFAR_FLOOR, FLOOR_RESET, "CFAR_FLOOR in the first cycle after a clk_smp reset", 1'b1);
    expect_status(STATUS_SMP_RESET, "after the clk_smp reset in a run");
    check_register_file(STATUS_SMP_RESET, '0, '0, "register file after the clk_smp reset in a run");
    single_run("basic", 1'b0, 1);
    check_floor_run(1, 3, 0, "basic after the clk_smp reset");
    expect_register(ADDR_RUN_COUNT, 32'd1, "RUN_COUNT after the clk_smp reset and one run");

    // FIRST CYCLE AFTER A CLK_SMP RESET, A WRITE
    smp_reset(6);
    @(posedge clk_reg);
    reg_access(1'b1, ADDR_CFAR_FLOOR, 32'h0000_0BEE, value, completed, 1'b1);
    if (!completed) fail("CFAR_FLOOR write in the first cycle after a clk_smp reset not answered");
    shadow[ADDR_CFAR_FLOOR] = 32'h0BEE;
    expect_register(ADDR_CFAR_FLOOR, 32'h0BEE, "CFAR_FLOOR written in the first cycle after a clk_smp reset");

    // CLK_REG RESETS
    // The register port alone is reset, so the floor keeps its value.
    reg_reset(5);
    expect_register(ADDR_CFAR_FLOOR, 32'h0BEE, "CFAR_FLOOR in the first cycle after a clk_reg reset", 1'b1);
    reg_reset(4);
    reg_access(1'b1, ADDR_CFAR_FLOOR, 32'hFFFF_C3A5, value, completed, 1'b1);
    if (!completed) fail("CFAR_FLOOR write in the first cycle after a clk_reg reset not answered");
    shadow[ADDR_CFAR_FLOOR] = 32'hC3A5;
    check_register_file(STATUS_SMP_RESET, '0, '0, "register file after the clk_reg resets");
  endtask

  // A candidate at exactly the floor at beams 0, 2, 4, 5 and 6. The tied and plateau runs and the refused write
  // of the register run hold beams 1, 3 and 7, so a compare made P > F in any one beam fails a run.
  task automatic test_floor_beams();
    bench_start(300000);
    single_run("equal_beams", 1'b0, 1, 1'b0, 1844, floor_reports(1844));
    check_floor_run(1844, 1, 1, "equal_beams with the floor at its candidate at beam 0");
    single_run("basic", 1'b0, 1, 1'b0, 13278, floor_reports(13278));
    check_floor_run(13278, 1, 1, "basic with the floor at its report at beam 2");
    single_run("multipath", 1'b0, 1, 1'b0, 3224, floor_reports(3224));
    check_floor_run(3224, 4, 1, "multipath with the floor at its report at beam 4");
    single_run("basic", 1'b0, 1, 1'b0, 4101, floor_reports(4101));
    check_floor_run(4101, 2, 1, "basic with the floor at its report at beam 5");
    single_run("multipath", 1'b0, 1, 1'b0, 8070, floor_reports(8070));
    check_floor_run(8070, 3, 1, "multipath with the floor at its report at beam 6");
    expect_register(ADDR_RUN_COUNT, 32'd5, "RUN_COUNT after the floor runs at each beam");
  endtask

  // SAMPLE GAP
  // Release 1.5. The flag is seen only through STATUS reads, so the exact edges are found against the edge at
  // which a write is performed: a RUN = 1 write shows it, since a gap at that edge sets SMP_GAP and a gap one
  // edge earlier does not. The trials take a STATUS write raised at the same clk_reg phase to be performed at
  // the same edge, which the specification does not state.
  task automatic gap_soon(input int length);
    gap_from = smp_cycle + 2;
    gap_to = gap_from + length - 1;
  endtask

  task automatic wait_gap_end();
    while (smp_cycle <= gap_to) @(posedge clk_smp);
    gap_from = -1;
    gap_to = -1;
  endtask

  // The clock phase drifts slowly, so a request is raised only at a clk_reg edge well clear of a clk_smp edge.
  // Its edge count then maps to the same clk_smp edges in every trial.
  function automatic bit phase_clear();
    realtime phase = $realtime - smp_edge_time;
    return phase >= PHASE_GUARD_NS && phase <= smp_period_ns - PHASE_GUARD_NS;
  endfunction

  // A write raised at a clk_reg edge with a gap of LENGTH edges from OFFSET edges after that edge's count, which
  // may be negative. STATUS is read right after the write and again once the gap is over.
  task automatic gap_trial(input logic [11:0] address, input logic [31:0] data, input int offset, input int length,
                           output logic [31:0] after_write, output bit flag);
    logic [31:0] value;
    bit completed;
    longint request_edge;
    do @(posedge clk_reg); while (!phase_clear());
    request_edge = smp_cycle + 8;
    gap_from = request_edge + offset;
    gap_to = gap_from + length - 1;
    @(posedge clk_reg);
    if (smp_cycle != request_edge) fail($sformatf("request raised at clk_smp edge %0d, expected %0d", smp_cycle, request_edge));
    reg_access(1'b1, address, data, value, completed, 1'b1);
    if (!completed) fail($sformatf("write of %h to %h not answered", data, address));
    if (address == ADDR_CTRL) shadow[ADDR_CTRL] = data & field_mask(ADDR_CTRL);
    reg_read(ADDR_STATUS, after_write);
    wait_gap_end();
    reg_read(ADDR_STATUS, value);
    flag = value[5];
  endtask

  task automatic find_write_edge(output int write_edge);
    logic [31:0] unused;
    bit flag;
    int ones = 0;
    write_edge = -100;
    for (int offset = -4; offset < 200 && ones < 3; offset++) begin
      gap_trial(ADDR_CTRL, CTRL_RUN, offset, 1, unused, flag);
      config_write(ADDR_CTRL, '0);
      reg_write(ADDR_STATUS, STATUS_SMP_GAP);
      if (flag) begin
        if (write_edge == -100) write_edge = offset;
        ones++;
      end
      else if (write_edge != -100) fail($sformatf("SMP_GAP: a gap at edge %0d of a RUN = 1 write left SMP_GAP clear, and a gap at edge %0d set it", offset, write_edge));
    end
    if (write_edge == -100) fail("SMP_GAP: no gap after a RUN = 1 write set SMP_GAP");
    else if (write_edge == -4) fail("SMP_GAP: a gap before a RUN = 1 write was raised set SMP_GAP");
    $display("RUN = 1 writes are performed at edge %0d, counted from the clk_reg edge that raises the request", write_edge);
  endtask

  task automatic test_gap_held();
    logic [31:0] value;
    int reads = 0;
    load_case("basic");
    bench_start(200000);
    reg_read(ADDR_ID, value);
    if (value[31:16] != 16'hDA0A || value[15:8] != 8'h02 || value[7:0] != 8'(LANES))
      fail($sformatf("ID reads %h, expected 0xDA0A, revision 0x02 and LANES %0d", value, LANES));

    // SAMPLES HELD AT 1 THROUGH A RUN
    ready_mode = READY_HIGH;
    program_case();
    reg_write(ADDR_STATUS, STATUS_SMP_GAP);
    start_run(CTRL_RUN);
    while (runs_done < 1) begin
      wait_smp(1500);
      reg_read(ADDR_STATUS, value);
      reads++;
      if ((value & ~STATUS_SURFACE_VALID) != STATUS_BUSY) fail($sformatf("STATUS %h with RUN = 1 and smp_valid held at 1, expected BUSY without SMP_GAP", value));
      if (smp_cycle > 3 * run_cycles()) begin
        fail("no report with smp_valid held at 1");
        break;
      end
    end
    abort_run("after a run with smp_valid held at 1");
    reports_allowed = 1'b0;
    expect_status('0, "after a run with smp_valid held at 1");
    expect_register(ADDR_RUN_COUNT, 32'd1, "RUN_COUNT after a run with smp_valid held at 1");
    if (reads < 8) fail($sformatf("only %0d STATUS reads during the run", reads));

    // GAP WHILE IDLE
    gap_soon(600);
    wait_smp(100);
    expect_status('0, "in a gap while idle");
    wait_gap_end();
    expect_status('0, "after a gap while idle");
  endtask

  task automatic test_gap_edges();
    logic [31:0] value;
    bit flag;
    int write_edge;
    load_case("basic");
    bench_start(200000);
    program_case();
    reg_write(ADDR_STATUS, STATUS_SMP_GAP);

    // RUN = 1 WRITES
    find_write_edge(write_edge);
    if (write_edge == -100) return;

    // RUN = 0 WRITES
    for (int offset = write_edge - 2; offset <= write_edge + 1; offset++) begin
      config_write(ADDR_CTRL, CTRL_RUN);
      reg_write(ADDR_STATUS, STATUS_SMP_GAP);
      gap_trial(ADDR_CTRL, '0, offset, 1, value, flag);
      if (flag != (offset < write_edge))
        fail($sformatf("SMP_GAP: %0d after a gap %0d edges from the edge at which RUN = 0 is written, expected %0d", flag, offset - write_edge, offset < write_edge));
    end

    // GAP FROM THE EDGE OF AN ABORT
    config_write(ADDR_CTRL, CTRL_RUN);
    wait_smp(GROUP_CYCLES + COUNT_MODULO + 1000);
    reg_write(ADDR_STATUS, STATUS_SMP_GAP);
    gap_trial(ADDR_CTRL, '0, write_edge, BUSY_FALL_LIMIT + 100, value, flag);
    if (value[5] || flag) fail($sformatf("SMP_GAP: set by a gap from the edge of an abort, STATUS %h in the gap", value));
    $display("STATUS %h at the first read after the abort", value);
    wait_idle(BUSY_FALL_LIMIT + 400, "after an abort in a gap");
    expect_status('0, "after an abort in a gap");

    // CLEAR AND SET AT ONE EDGE
    // The gap at OFFSET sets the flag at the next edge, and the clear is performed at WRITE_EDGE.
    config_write(ADDR_CTRL, CTRL_RUN);
    for (int offset = write_edge - 4; offset <= write_edge + 1; offset++) begin
      gap_soon(1);
      wait_gap_end();
      expect_status(STATUS_BUSY | STATUS_SMP_GAP, "after a gap with RUN = 1");
      gap_trial(ADDR_STATUS, STATUS_SMP_GAP, offset, 1, value, flag);
      if (offset + 1 == write_edge && !flag)
        fail("SMP_GAP: a STATUS write cleared a set at the edge at which it was performed");
      else if (flag != (offset + 1 >= write_edge))
        fail($sformatf("SMP_GAP: %0d after a set %0d edges from the edge of its clear, expected %0d", flag, offset + 1 - write_edge, offset + 1 >= write_edge));
    end

    // WRITES WITHOUT BIT 5
    gap_soon(1);
    wait_gap_end();
    reg_write(ADDR_STATUS, '0);
    expect_status(STATUS_BUSY | STATUS_SMP_GAP, "after a STATUS write of 0");
    reg_write(ADDR_STATUS, ~STATUS_SMP_GAP);
    expect_status(STATUS_BUSY | STATUS_SMP_GAP, "after a STATUS write of every bit but 5");
    reg_write(ADDR_STATUS, STATUS_SMP_GAP);
    expect_status(STATUS_BUSY, "after SMP_GAP was cleared with RUN = 1");
    abort_run("after the gap trials");
    expect_status('0, "after the gap trials");
  endtask

  // A SINGLE run of the case with a gap of LENGTH edges from the DELAY-th edge after the edge that takes the
  // run's last sample. RUN is written far from count 0, so that the run starts at the next count 0.
  task automatic gap_single_run(input int delay, input int length, input bit expect_set);
    logic [31:0] status;
    logic [31:0] control;
    longint first;
    int target = runs_done + 1;
    reg_write(ADDR_STATUS, STATUS_SMP_GAP);
    while (sample_index % COUNT_MODULO < 64 || sample_index % COUNT_MODULO > 128) @(posedge clk_smp);
    first = (sample_index / COUNT_MODULO + 1) * COUNT_MODULO;
    mark_index = first + (shadow[ADDR_GROUPS] + 1) * SAMPLES - 1;
    mark_delay = delay;
    mark_length = length;
    mark_edge = -1;
    start_run(CTRL_RUN | CTRL_SINGLE);
    if (sample_index >= first) fail("RUN written after count 0");
    wait (mark_edge >= 0);
    while (smp_cycle < mark_edge + delay + 2) @(posedge clk_smp);
    if (length > 1) begin
      reg_read(ADDR_CTRL, control);
      reg_read(ADDR_STATUS, status);
      if (control !== CTRL_SINGLE || !status[0] || smp_cycle > gap_to)
        fail($sformatf("CTRL %h and STATUS %h in the gap after the last sample, expected RUN = 0 and BUSY = 1", control, status));
      if (status[5]) fail($sformatf("SMP_GAP: STATUS %h in a gap from edge %0d after the last sample of a single run", status, delay));
    end
    wait_idle(run_cycles() + 3 * GROUP_CYCLES, "in a single run with a gap after its last sample");
    wait_runs(target, 400);
    reports_allowed = 1'b0;
    mark_index = -1;
    wait_gap_end();
    expect_status(STATUS_SURFACE_VALID | (expect_set ? STATUS_SMP_GAP : '0),
                  $sformatf("after a single run with a gap from edge %0d after its last sample", delay));
  endtask

  task automatic test_gap_single();
    load_case("basic");
    bench_start(200000);
    ready_mode = READY_HIGH;
    program_case();
    gap_single_run(SINGLE_STOP_EDGES, 6000, 1'b0);
    gap_single_run(SINGLE_STOP_EDGES - 1, 1, 1'b1);
    expect_register(ADDR_RUN_COUNT, 32'd2, "RUN_COUNT after the single runs with gaps");
  endtask

  task automatic test_gap_reset_smp();
    logic [31:0] value;
    bit completed;
    load_case("basic");
    bench_start(200000);

    // MID-TRAFFIC
    program_case();
    start_run(CTRL_RUN);
    gap_soon(1);
    wait_gap_end();
    expect_status(STATUS_BUSY | STATUS_SMP_GAP, "after a gap with RUN = 1");
    wait_smp(300);
    reports_allowed = 1'b0;
    smp_reset(6);
    @(posedge clk_reg);
    expect_status(STATUS_SMP_RESET, "in the first clk_reg cycle after a clk_smp reset in a run", 1'b1);
    expect_register(ADDR_CTRL, '0, "CTRL after a clk_smp reset in a run");

    // MID-GAP
    program_case();
    start_run(CTRL_RUN);
    gap_soon(3000);
    wait_smp(20);
    expect_status(STATUS_BUSY | STATUS_SMP_GAP, "in a gap with RUN = 1");
    reports_allowed = 1'b0;
    smp_reset(6);
    @(posedge clk_reg);
    expect_status(STATUS_SMP_RESET, "in the first clk_reg cycle after a clk_smp reset in a gap", 1'b1);
    reg_write(ADDR_CTRL, CTRL_RUN);
    expect_status(STATUS_SMP_RESET | STATUS_WRITE_ERR, "in a gap after a refused RUN = 1 write");
    if (smp_cycle >= gap_to) fail("the gap ended before the reads after the clk_smp reset");
    wait_gap_end();
    expect_status(STATUS_SMP_RESET | STATUS_WRITE_ERR, "after a gap across a clk_smp reset");
    expect_register(ADDR_CTRL, '0, "CTRL after the refused RUN write");

    // CLEAR IN THE FIRST CYCLE
    program_case();
    start_run(CTRL_RUN);
    gap_soon(1);
    wait_gap_end();
    expect_status(STATUS_BUSY | STATUS_SMP_GAP, "after a gap with RUN = 1");
    reports_allowed = 1'b0;
    smp_reset(6);
    @(posedge clk_reg);
    reg_access(1'b1, ADDR_STATUS, STATUS_SMP_GAP | STATUS_SMP_RESET, value, completed, 1'b1);
    if (!completed) fail("STATUS write in the first clk_reg cycle after a clk_smp reset not answered");
    expect_status('0, "after a clear in the first clk_reg cycle after a clk_smp reset");
  endtask

  task automatic test_gap_reset_reg();
    logic [31:0] value;
    bit completed;
    load_case("basic");
    bench_start(200000);
    program_case();
    start_run(CTRL_RUN);
    gap_soon(1);
    wait_gap_end();
    expect_status(STATUS_BUSY | STATUS_SMP_GAP, "after a gap with RUN = 1");
    reg_reset(5);
    expect_status(STATUS_BUSY | STATUS_SMP_GAP, "in the first clk_reg cycle after a clk_reg reset", 1'b1);

    // MID-GAP
    reg_write(ADDR_STATUS, STATUS_SMP_GAP);
    gap_soon(600);
    wait_smp(40);
    reg_reset(6);
    expect_status(STATUS_BUSY | STATUS_SMP_GAP, "in the first clk_reg cycle after a clk_reg reset in a gap", 1'b1);
    if (smp_cycle >= gap_to) fail("the gap ended before the read after the clk_reg reset");
    wait_gap_end();

    // AFTER RUN FALLS
    abort_run("after the clk_reg resets");
    expect_status(STATUS_SMP_GAP, "after RUN fell with SMP_GAP set");
    reg_reset(4);
    reg_access(1'b1, ADDR_STATUS, STATUS_SMP_GAP, value, completed, 1'b1);
    if (!completed) fail("STATUS write in the first clk_reg cycle after a clk_reg reset not answered");
    expect_status('0, "after a clear in the first clk_reg cycle after a clk_reg reset");
  endtask

  // CTRL WRITE AT THE SINGLE STOP
  // Raises a request so that a CTRL write is performed DELAY edges after the edge that takes the last sample of
  // the run that ends at MARK_INDEX. At a clk_reg edge well clear of clk_smp the next clk_reg edge is eight clk_smp
  // edges on, and a gap of 0 to 7 edges in the stream sets DELAY. While the phase is too close, gaps of eight edges
  // hold the stream back.
  task automatic single_stop_request(input int delay, input int write_edge, output longint request_edge, output bit placed);
    int lead;
    placed = 1'b0;
    forever begin
      @(posedge clk_reg);
      lead = mark_index - sample_index;
      if (lead > write_edge - delay + 6) continue;
      if (lead < write_edge - delay - 1) begin
        fail($sformatf("request for a write %0d edges after the last sample placed too late", delay));
        return;
      end
      if (phase_clear()) break;
      gap_soon(8);
    end
    gap_soon(write_edge - delay + 6 - lead);
    request_edge = smp_cycle + 8;
    @(posedge clk_reg);
    if (smp_cycle != request_edge) fail($sformatf("request raised at clk_smp edge %0d, expected %0d", smp_cycle, request_edge));
    placed = 1'b1;
  endtask

  // Each trial writes CTRL = 0x1 into a SINGLE run, performed 1 to 8 edges after its last sample, and then makes
  // the next run SINGLE. A write before the edge at which the block takes SINGLE repeats the run from the next
  // sample. A later one stops it, and the next run starts at the first count 0 after every unit is idle, which is
  // taken as the time of the run's first report. The stream is held around that time, so that no count 0 falls
  // close to it, and every run's reports must then come as long after its last sample as the first run's.
  task automatic test_single_stop_write();
    localparam int TRIALS = 8;
    localparam int REPORT_WINDOW = 64;
    logic [31:0] control;
    logic [31:0] unused;
    bit completed;
    bit placed;
    int write_edge;
    longint request_edge;
    longint first;
    longint report_delay = -1;
    longint last_edges [$];
    load_case("basic");
    bench_start(300000);
    ready_mode = READY_HIGH;
    program_case();
    reg_write(ADDR_STATUS, STATUS_SMP_GAP);

    // WRITE EDGE
    find_write_edge(write_edge);
    if (write_edge == -100) return;
    wait_idle(BUSY_FALL_LIMIT + 400, "after the write edge trials");

    // FIRST RUN
    while (sample_index % COUNT_MODULO < 64 || sample_index % COUNT_MODULO > 128) @(posedge clk_smp);
    first = (sample_index / COUNT_MODULO + 1) * COUNT_MODULO;
    mark_index = first + (shadow[ADDR_GROUPS] + 1) * SAMPLES - 1;
    mark_delay = 0;
    mark_length = 0;
    mark_edge = -1;
    start_run(CTRL_RUN | CTRL_SINGLE);
    if (sample_index >= first) fail("RUN written after count 0");

    // TRIALS
    for (int delay = 1; delay <= TRIALS; delay++) begin
      single_stop_request(delay, write_edge, request_edge, placed);
      if (!placed) return;
      reg_access(1'b1, ADDR_CTRL, CTRL_RUN, unused, completed, 1'b1);
      if (!completed) fail("CTRL write at the single stop not answered");
      shadow[ADDR_CTRL] = CTRL_RUN;
      wait (mark_edge >= 0);
      if (request_edge + write_edge != mark_edge + delay)
        fail($sformatf("CTRL write performed %0d edges after the last sample, expected %0d", request_edge + write_edge - mark_edge, delay));
      reg_read(ADDR_CTRL, control);
      if (control !== CTRL_RUN) begin
        fail($sformatf("CTRL %h after a CTRL = 0x1 write performed %0d edges after the last sample of a single run, expected 00000001", control, delay));
        wait_runs(delay, run_cycles() + 3 * GROUP_CYCLES);
        reports_allowed = 1'b0;
        return;
      end
      config_write(ADDR_CTRL, CTRL_RUN | CTRL_SINGLE);
      last_edges.push_back(mark_edge);

      // NEXT RUN
      if (report_delay < 0) begin
        wait_runs(delay, run_cycles() + 3 * GROUP_CYCLES);
        report_delay = first_report_cycles[0] - mark_edge;
      end
      else begin
        while (smp_cycle < mark_edge + report_delay - REPORT_WINDOW) @(posedge clk_smp);
        gap_soon(2 * REPORT_WINDOW);
        wait_smp(4);
      end
      if (delay < SINGLE_TAKE_EDGES) first = mark_index + 1;
      else first = (sample_index + COUNT_MODULO - 1) / COUNT_MODULO * COUNT_MODULO;
      mark_index = first + (shadow[ADDR_GROUPS] + 1) * SAMPLES - 1;
      mark_edge = -1;
    end

    // LAST RUN
    wait_idle(run_cycles() + 4 * GROUP_CYCLES, "in the last single run after the single stop trials");
    wait_runs(last_edges.size() + 1, 400);
    reports_allowed = 1'b0;
    if (mark_edge >= 0) last_edges.push_back(mark_edge);
    foreach (last_edges[i]) begin
      if (i < first_report_cycles.size() && (first_report_cycles[i] - last_edges[i] > report_delay + REPORT_WINDOW / 2
                                             || first_report_cycles[i] - last_edges[i] < report_delay - REPORT_WINDOW / 2))
        fail($sformatf("first report of run %0d came %0d cycles after the last sample taken for it, the first run's %0d", i, first_report_cycles[i] - last_edges[i], report_delay));
    end
    $display("single stop trials: CTRL writes performed at edge %0d, first reports %0d cycles after each run's last sample", write_edge, report_delay);
    expect_register(ADDR_CTRL, CTRL_SINGLE, "CTRL after the single stop trials");
    expect_register(ADDR_RUN_COUNT, 32'(last_edges.size()), "RUN_COUNT after the single stop trials");
  endtask

  // RESTART
  // A test after the first in a list starts as at time 0: both reset pins low, every other pin and bench
  // variable at its initial value, the cycle count at 0, and the monitors off until the reset has acted. The
  // memories and case files keep what the last test left, and every test writes them before it checks them.
  task automatic restart_bench();
    rst_smp_n <= 1'b0;
    rst_reg_n <= 1'b0;
    reg_req <= 1'b0;
    reg_we <= 1'b0;
    reg_addr <= '0;
    reg_wdata <= '0;
    scan_en <= 1'b0;
    scan_in <= '0;
    test_mode = 1'b0;
    smp_cycle = 0;
    watchdog_cycles = 400000;

    // MONITORS
    smp_low_count = 0;
    smp_high_count = 0;
    smp_started = 1'b0;
    smp_pin_last = 1'b0;
    report_waiting = 1'b0;
    report_held = '0;
    reg_low_count = 0;
    smp_low_by_reg = 0;
    reg_started = 1'b0;
    ack_last = 1'b0;
    req_last = 1'b0;
    request_open = 1'b0;
    request_write = 1'b0;
    request_address = '0;
    request_late = 1'b0;
    request_age = 0;

    // STREAM AND REPORTS
    valid_seen = 1'b0;
    ready_mode = READY_LOW;
    ready_pulse = 1'b0;
    ready_force_low = 1'b0;
    stream_on = 1'b0;
    stream_hold = 1'b0;
    gap_percent = 0;
    sample_index = 0;
    gap_from = -1;
    gap_to = -1;
    mark_index = -1;
    mark_delay = 0;
    mark_length = 0;
    mark_edge = -1;
    reports_allowed = 1'b0;
    report_index = 0;
    run_number = '0;
    expected_run_number = 0;
    runs_done = 0;
    first_report_cycles.delete();
    last_report_cycles.delete();
    last_run_size = 0;
    regs_count = 0;
    expect_count = 0;

    // HOST
    host_abort = 1'b0;
    host_hold = 1'b0;
    host_linger = 0;
    request_smp_cycle = 0;
    issued = 1'b0;
    cut_done = 1'b0;
    cut_data = '0;
    clear_shadow();

    // SMP_GAP MODEL
    run_known = 1'b0;
    run_value = 1'b0;
    run_limit = -1;
    run_was_zero = 1'b0;
    smp_reset_cleared = 1'b0;
    gap_sure = 1'b0;
    gap_possible = 1'b1;
    gap_pending_sure = 1'b0;
    gap_pending_possible = 1'b0;
    gap_sure_edge = -1;
    gap_possible_edge = -1;
    status_read_open = 1'b0;
    window_reset = 1'b0;
    gap_request_open = 1'b0;
    gap_req_last = 1'b0;
  endtask

  // SELECTION
  // Each test runs in a process of its own. The simulator copies a task into every place that calls it, and
  // without the forks the selection and every test would be built as one very large function.
  task automatic run_test(input string name);
    case (name)
      "workload": fork test_workload(); join
      "basic": fork test_basic(); join
      "ready": fork test_ready(); join
      "plateau": fork test_single("plateau"); join
      "equal_beams": fork test_single("equal_beams"); join
      "mask": fork test_mask(); join
      "wrap": fork test_single("wrap"); join
      "reset_smp": fork test_reset_smp(); join
      "reset_reg": fork test_reset_reg(); join
      "busy": fork test_busy(); join
      "drop": fork test_drop(); join
      "crowded": fork test_crowded(); join
      "floor_none": fork test_floor_none(); join
      "floor_between": fork test_floor_between(); join
      "floor_tied": fork test_floor_tied(); join
      "floor_plateau": fork test_floor_plateau(); join
      "floor_unity": fork test_floor_unity(); join
      "floor_register": fork test_floor_register(); join
      "floor_beams": fork test_floor_beams(); join
      "gap_held": fork test_gap_held(); join
      "gap_edges": fork test_gap_edges(); join
      "gap_single": fork test_gap_single(); join
      "gap_reset_smp": fork test_gap_reset_smp(); join
      "gap_reset_reg": fork test_gap_reset_reg(); join
      "trim_extreme": fork test_trim_extreme(); join
      "reset_read": fork test_reset_read(); join
      "single_stop_write": fork test_single_stop_write(); join
      default: fail($sformatf("unknown test '%s'", name));
    endcase
  endtask

  function automatic void split_tests(input string list);
    int start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list.getc(i) == ",") begin
        tests.push_back(list.substr(start, i - 1));
        start = i + 1;
      end
    end
  endfunction

  initial begin
    string list;
    int failures;
    if (!$value$plusargs("test=%s", list)) list = "";
    if (!$value$plusargs("cases=%s", case_root)) case_root = "tests/cases";
    $timeformat(-9, 3, " ns", 0);
    split_tests(list);
    clear_shadow();
    for (test_index = 0; test_index < tests.size(); test_index++) begin
      test_name = tests[test_index];
      failures = errors;
      if (test_index > 0) restart_bench();
      run_test(test_name);
      if (report_index != 0) fail($sformatf("run left unfinished after %0d reports", report_index));
      failures = errors - failures;
      if (tests.size() > 1) begin
        if (failures == 0) $display("test %s passed", test_name);
        else $display("test %s failed with %0d failures", test_name, failures);
      end
    end
    test_index = tests.size() - 1;
    finish_bench();
  end

endmodule
