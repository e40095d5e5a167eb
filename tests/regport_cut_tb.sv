// CFAR_FLOOR writes cut off by a clk_reg reset at swept offsets, each done whole or not at all.
module regport_cut_tb;

  timeunit 1ns;
  timeprecision 100fs;

  localparam int SCAN_CHAINS = 18;
  localparam real REG_PERIOD_NS = 8.0128;
  localparam real INPUT_DELAY_NS = 1.25;  // after the clk_reg edge
  localparam logic [11:0] ADDR_STATUS = 12'h002;
  localparam logic [11:0] ADDR_CFAR_FLOOR = 12'h007;
  localparam logic [15:0] FIRST_FLOOR = 16'h2A5C;
  localparam logic [15:0] OLD_FLOOR = 16'h2000;  // plus the step
  localparam logic [15:0] NEW_FLOOR = 16'h4000;
  localparam logic [15:0] UPPER_BITS = 16'hC35A;
  localparam int ACK_CYCLES = 24;
  localparam int RESET_CYCLES = 6;
  localparam int RESET_SHOWN = 4;     // edges after the pin falls, from which reg_ack is 0
  localparam int REQUEST_EDGES = 2;   // edges from the step's start to the request
  localparam int EARLIEST_HALF = -32;  // pin fall from the request, in half clk_smp periods
  localparam int LATEST_HALF = 128;
  localparam int PHASES = 7;  // prime to the 16 offsets in a clk_reg cycle
  localparam int MAX_FAILURES = 10;
  localparam real WATCHDOG_NS = 200000.0;

  logic                   clk_smp = 1'b0;
  logic                   rst_smp_n = 1'b0;
  logic                   smp_valid = 1'b0;
  logic [31:0]            smp_data = '0;
  logic                   rpt_valid;
  logic [63:0]            rpt_data;
  logic                   rpt_ready = 1'b1;
  logic                   clk_reg = 1'b0;
  logic                   rst_reg_n = 1'b0;
  logic                   reg_req = 1'b0;
  logic                   reg_we = 1'b0;
  logic [11:0]            reg_addr = '0;
  logic [31:0]            reg_wdata = '0;
  logic                   reg_ack;
  logic [31:0]            reg_rdata;
  logic                   scan_en = 1'b0;
  logic                   test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  danube_acq dut (
    .clk_smp  (clk_smp),
    .rst_smp_n(rst_smp_n),
    .smp_valid(smp_valid),
    .smp_data (smp_data),
    .rpt_valid(rpt_valid),
    .rpt_data (rpt_data),
    .rpt_ready(rpt_ready),
    .clk_reg  (clk_reg),
    .rst_reg_n(rst_reg_n),
    .reg_req  (reg_req),
    .reg_we   (reg_we),
    .reg_addr (reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack  (reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en  (scan_en),
    .test_mode(test_mode),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // CLOCKS
  real smp_period_ns = 1.0016;
  real reg_stretch_ns = 0.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", smp_period_ns)) smp_period_ns = 1.0016;
    #0.2;
    forever #(smp_period_ns / 2.0) clk_smp = ~clk_smp;
  end

  // A stretch lengthens one low phase of clk_reg, which moves its edges against clk_smp without a short cycle.
  // The start keeps every clk_reg edge at least 30 ps from a clk_smp edge across the phases.
  initial begin
    #3.169;
    forever begin
      #(REG_PERIOD_NS / 2.0) clk_reg = 1'b1;
      #(REG_PERIOD_NS / 2.0) clk_reg = 1'b0;
      if (reg_stretch_ns > 0.0) begin
        #(reg_stretch_ns);
        reg_stretch_ns = 0.0;
      end
    end
  end

  // EDGE COUNTS
  int reg_edges = 0;
  int edges_low = 0;  // since the pin fell, 0 while it is high
  int reg_rise_edge = 0;
  int smp_rise_edge = 0;

  always @(posedge clk_reg) begin
    reg_edges++;
    if (rst_reg_n) edges_low = 0;
    else edges_low++;
  end

  always @(posedge rst_reg_n) reg_rise_edge = reg_edges;

  always @(posedge rst_smp_n) smp_rise_edge = reg_edges;

  // FAILURES
  int failures = 0;

  task automatic finish_fail(input string reason);
    $display("BENCH FAIL %s", reason);
    $fatal(1, "regport cut bench failed");
  endtask

  function automatic void fail(input string reason);
    failures++;
    $display("BENCH FAIL %s (%0.3f ns)", reason, $realtime);
  endfunction

  always @(failures) begin
    if (failures >= MAX_FAILURES) finish_fail($sformatf("%0d failures, stopping", failures));
  end

  initial begin
    #(WATCHDOG_NS);
    finish_fail($sformatf("watchdog after %0.0f ns", WATCHDOG_NS));
  end

  // PORT MONITOR
  // Outputs are sampled on the falling edge of clk_reg. The host clears ack_expected on the edge after its
  // acknowledge, so a second cycle of reg_ack is also caught here.
  bit armed = 1'b0;
  bit ack_expected = 1'b0;

  always @(negedge clk_reg) begin
    if (armed) begin
      if (reg_ack && !ack_expected) fail("reg_ack with no request waiting");
      else if (reg_ack && edges_low >= RESET_SHOWN) begin
        fail($sformatf("reg_ack %0d edges into the clk_reg reset", edges_low));
      end
      if (!reg_ack && reg_rdata != 32'd0) fail($sformatf("reg_rdata 0x%08h outside reg_ack", reg_rdata));
    end
  end

  // HOST
  task automatic request_raise(input logic write, input logic [11:0] address, input logic [31:0] data);
    #(INPUT_DELAY_NS);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    ack_expected = 1'b1;
  endtask

  task automatic request_drop();
    @(posedge clk_reg);
    ack_expected = 1'b0;
    #(INPUT_DELAY_NS);
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
  endtask

  // One access raised at the next clk_reg edge, answered within ACK_CYCLES edges of the latest of the request
  // and both reset releases.
  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    int start_edge;
    int waited;
    @(posedge clk_reg);
    request_raise(write, address, data);
    start_edge = reg_edges;
    if (reg_rise_edge > start_edge) start_edge = reg_rise_edge;
    if (smp_rise_edge > start_edge) start_edge = smp_rise_edge;
    do begin
      @(negedge clk_reg);
      waited = reg_edges - start_edge;
    end while (!reg_ack && waited <= ACK_CYCLES);
    read_data = reg_rdata;
    if (!reg_ack) fail($sformatf("no reg_ack within %0d clk_reg cycles for address 0x%03h", ACK_CYCLES, address));
    else if (write && reg_rdata != 32'd0) begin
      fail($sformatf("reg_rdata 0x%08h in the reg_ack cycle of a write", reg_rdata));
    end
    request_drop();
    @(posedge clk_reg);
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    access(1'b1, address, data, ignored);
  endtask

  task automatic reg_check(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    access(1'b0, address, '0, value);
    if (value !== expected) fail($sformatf("%s reads 0x%08h, expected 0x%08h", what, value, expected));
  endtask

  // CUT OFF WRITE
  // Each step writes its own old value, then the new one. The request rises REQUEST_EDGES edges after the
  // step's start and the pin falls offset_half half clk_smp periods after it. The port's reset acts two to three
  // edges after the pin, so a pin that falls up to two cycles ahead of the request still meets the request
  // before reg_ack can show the reset. The host drops the request once it is answered or the reset has acted,
  // so the port never sees it again.
  int whole = 0;
  int none = 0;

  task automatic cut_step(input int step, input int offset_half);
    logic [15:0] old_floor;
    logic [15:0] new_floor;
    real offset_ns;
    real fall_ns;
    bit acked;
    int acked_edges;
    int raise_edge;
    int first_wait;
    logic [31:0] first_read;
    logic [31:0] settled_read;
    string outcome;

    old_floor = OLD_FLOOR + 16'(step);
    new_floor = NEW_FLOOR + 16'(step);
    offset_ns = offset_half * smp_period_ns / 2.0;
    fall_ns = REQUEST_EDGES * REG_PERIOD_NS + INPUT_DELAY_NS + offset_ns;
    acked = 1'b0;
    acked_edges = 0;

    // phase walk
    reg_stretch_ns = smp_period_ns / PHASES;
    reg_write(ADDR_CFAR_FLOOR, {~UPPER_BITS, old_floor});

    fork
      begin
        #(fall_ns);
        rst_reg_n = 1'b0;
        #(RESET_CYCLES * REG_PERIOD_NS);
        rst_reg_n = 1'b1;
      end
      begin
        repeat (REQUEST_EDGES) @(posedge clk_reg);
        request_raise(1'b1, ADDR_CFAR_FLOOR, {UPPER_BITS ^ 16'(step), new_floor});
        raise_edge = reg_edges;
        forever begin
          @(negedge clk_reg);
          if (reg_ack) begin
            acked = 1'b1;
            acked_edges = edges_low;
            break;
          end
          if (edges_low >= RESET_SHOWN) break;
          if (reg_edges - raise_edge > ACK_CYCLES) begin
            fail($sformatf("cut %0d: no reg_ack and no reset within %0d clk_reg cycles", step, ACK_CYCLES));
            break;
          end
        end
        request_drop();
      end
    join

    // first access after the reset
    @(posedge clk_reg);
    request_raise(1'b0, ADDR_CFAR_FLOOR, '0);
    do begin
      @(negedge clk_reg);
      first_wait = reg_edges - reg_rise_edge;
    end while (!reg_ack && first_wait <= ACK_CYCLES);
    first_read = reg_rdata;
    if (!reg_ack) begin
      fail($sformatf("cut %0d: no reg_ack within %0d clk_reg cycles of the reset's end", step, ACK_CYCLES));
      first_read = 32'hxxxxxxxx;
    end
    request_drop();
    @(posedge clk_reg);

    access(1'b0, ADDR_CFAR_FLOOR, '0, settled_read);

    if (first_read === {16'd0, new_floor} && settled_read === first_read) begin
      outcome = "whole";
      whole++;
    end else if (first_read === {16'd0, old_floor} && settled_read === first_read) begin
      outcome = "none";
      none++;
    end else begin
      outcome = "neither";
    end

    $display("cut %3d: pin %8.3f ns from the request, phase %0d/%0d, %s, first read 0x%08h after %0d cycles, %s",
             step, offset_ns, step % PHASES, PHASES,
             !acked ? "not acknowledged" : acked_edges == 0 ? "acknowledged before the pin fell"
                                         : $sformatf("acknowledged at edge %0d after the pin fell", acked_edges),
             first_read, first_wait, outcome);

    if (outcome == "neither") begin
      fail($sformatf("cut %0d: CFAR_FLOOR reads 0x%08h then 0x%08h, neither the old 0x%04h nor the new 0x%04h",
                     step, first_read, settled_read, old_floor, new_floor));
    end else if (acked && outcome != "whole") begin
      fail($sformatf("cut %0d: acknowledged but not performed", step));
    end
  endtask

  // SEQUENCE
  initial begin
    repeat (RESET_CYCLES) @(posedge clk_reg);
    armed = 1'b1;
    #2.3;
    rst_reg_n = 1'b1;
    repeat (3) @(posedge clk_reg);
    #2.7;
    rst_smp_n = 1'b1;

    // old value, written in the first cycle after the clk_smp reset
    reg_write(ADDR_CFAR_FLOOR, {UPPER_BITS, FIRST_FLOOR});
    reg_check(ADDR_CFAR_FLOOR, {16'd0, FIRST_FLOOR}, "CFAR_FLOOR");

    // SMP_RESET cleared, so a clk_smp reset would show
    reg_write(ADDR_STATUS, 32'h0000_0008);
    reg_check(ADDR_STATUS, 32'd0, "STATUS");

    for (int offset_half = EARLIEST_HALF; offset_half <= LATEST_HALF; offset_half++) begin
      cut_step(offset_half - EARLIEST_HALF, offset_half);
    end

    // clk_smp side kept through the clk_reg resets
    reg_check(ADDR_STATUS, 32'd0, "STATUS after the sweep");

    $display("REGPORT CUT whole=%0d none=%0d", whole, none);
    if (failures != 0) finish_fail($sformatf("%0d failures", failures));
    else if (whole == 0 || none == 0) begin
      finish_fail($sformatf("only one outcome seen (whole=%0d none=%0d)", whole, none));
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
