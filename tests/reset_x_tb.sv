module reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  parameter int SCAN_CHAINS = 18;
  parameter bit CHECK_SCAN_OUT = 1'b1;  // 0 on a stitched netlist, whose chain ends have no reset

  localparam real SMP_PERIOD_NS = 1.0016;
  localparam real REG_PERIOD_NS = 8.0128;
  localparam int RESET_ACTED = 5;   // edges after the pin falls, synchroniser included
  localparam int RESET_CYCLES = 8;  // clk_reg cycles, about 64 clk_smp cycles
  localparam int SMP_AFTER = 256;
  localparam int REG_AFTER = 16;
  localparam int MAX_REPORTED = 10;

  logic                   clk_smp = 1'b0;
  logic                   rst_smp_n = 1'b0;
  logic                   smp_valid = 1'b0;
  logic [31:0]            smp_data = '0;
  logic                   rpt_valid;
  logic [63:0]            rpt_data;
  logic                   rpt_ready = 1'b0;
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
  // clk_reg starts off the clk_smp grid, as between two unrelated sources.
  initial begin
    #0.3131;
    forever #(SMP_PERIOD_NS / 2.0) clk_smp = ~clk_smp;
  end

  initial begin
    #3.1411;
    forever #(REG_PERIOD_NS / 2.0) clk_reg = ~clk_reg;
  end

  // CHECKS
  // Outputs are sampled on the falling edge, half a cycle after the cells settle.
  bit smp_armed = 1'b0;
  bit reg_armed = 1'b0;
  int smp_checks = 0;
  int reg_checks = 0;
  int unknowns = 0;

  function automatic void unknown(input string name, input string value);
    unknowns++;
    if (unknowns <= MAX_REPORTED) begin
      $display("RESET X FAIL %s = %s at %0.3f ns", name, value, $realtime);
    end
  endfunction

  // The outputs must start unknown, or the checks below would prove nothing.
  bit smp_started_unknown = 1'b0;
  bit reg_started_unknown = 1'b0;

  initial begin
    @(negedge clk_smp);
    smp_started_unknown = $isunknown(rpt_valid);
  end

  initial begin
    @(negedge clk_reg);
    reg_started_unknown = $isunknown(reg_ack);
  end

  always @(negedge clk_smp) begin
    if (smp_armed) begin
      smp_checks++;
      if ($isunknown(rpt_valid)) unknown("rpt_valid", $sformatf("%b", rpt_valid));
      if ($isunknown(rpt_data)) unknown("rpt_data", $sformatf("%h", rpt_data));
      if (CHECK_SCAN_OUT && $isunknown(scan_out)) unknown("scan_out", $sformatf("%b", scan_out));
    end
  end

  always @(negedge clk_reg) begin
    if (reg_armed) begin
      reg_checks++;
      if ($isunknown(reg_ack)) unknown("reg_ack", $sformatf("%b", reg_ack));
      if ($isunknown(reg_rdata)) unknown("reg_rdata", $sformatf("%h", reg_rdata));
    end
  end

  // SEQUENCE
  // Both reset pins are low from the start, with scan_en and test_mode low.
  initial begin
    repeat (RESET_ACTED) @(posedge clk_smp);
    smp_armed = 1'b1;
  end

  initial begin
    repeat (RESET_ACTED) @(posedge clk_reg);
    reg_armed = 1'b1;
    repeat (RESET_CYCLES - RESET_ACTED) @(posedge clk_reg);
    @(posedge clk_smp);
    rst_smp_n <= 1'b1;
    @(posedge clk_reg);
    rst_reg_n <= 1'b1;
    fork
      repeat (SMP_AFTER) @(posedge clk_smp);
      repeat (REG_AFTER) @(posedge clk_reg);
    join
    if (!smp_started_unknown || !reg_started_unknown) begin
      $error("RESET X FAIL rpt_valid or reg_ack was known before reset, so the run is not four-state");
    end else if (smp_checks == 0 || reg_checks == 0) begin
      $error("RESET X FAIL no checks ran (clk_smp %0d, clk_reg %0d)", smp_checks, reg_checks);
    end else if (unknowns != 0) begin
      $error("RESET X FAIL %0d unknown output samples", unknowns);
    end else begin
      $display("RESET X PASS %0d clk_smp and %0d clk_reg samples, none unknown", smp_checks, reg_checks);
    end
    $finish;
  end

endmodule
