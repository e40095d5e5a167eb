module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  parameter int SCAN_CHAINS = 18;
  parameter int SEED = 1;

  localparam real SHIFT_PERIOD_NS = 10.0;  // 100 MHz, both clocks
  localparam int WINDOW = 256;              // bits compared on each chain once it is full
  localparam int MAX_LENGTH = 4096;

  logic                   clk_smp = 1'b0;
  logic                   clk_reg = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic                   rpt_valid;
  logic [63:0]            rpt_data;
  logic                   reg_ack;
  logic [31:0]            reg_rdata;

  // Functional inputs are held still; the resets stay released, and test_mode takes them from the pins.
  danube_acq dut (
    .clk_smp  (clk_smp),
    .rst_smp_n(1'b1),
    .smp_valid(1'b0),
    .smp_data (32'd0),
    .rpt_valid(rpt_valid),
    .rpt_data (rpt_data),
    .rpt_ready(1'b0),
    .clk_reg  (clk_reg),
    .rst_reg_n(1'b1),
    .reg_req  (1'b0),
    .reg_we   (1'b0),
    .reg_addr (12'd0),
    .reg_wdata(32'd0),
    .reg_ack  (reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en  (1'b1),
    .test_mode(1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // CHAIN TABLE
  // One word a chain: bit 31 set when the chain inverts from scan_in to scan_out, bits 30:0 its length.
  logic [31:0] table_words [SCAN_CHAINS];
  int          length [SCAN_CHAINS];
  bit          inverts [SCAN_CHAINS];
  bit          pattern [SCAN_CHAINS][MAX_LENGTH + WINDOW];
  int          compared [SCAN_CHAINS];
  int          mismatches [SCAN_CHAINS];
  int          longest;

  initial begin
    string table_file;
    int    seed;
    int    failed;

    if (!$value$plusargs("chains=%s", table_file)) begin
      $fatal(1, "SCAN FAIL no +chains=FILE given");
    end
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      table_words[chain] = 'x;
    end
    $readmemh(table_file, table_words);
    longest = 0;
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      if ($isunknown(table_words[chain])) begin
        $fatal(1, "SCAN FAIL no table entry for chain %0d in %s", chain, table_file);
      end
      length[chain] = int'(table_words[chain][30:0]);
      inverts[chain] = table_words[chain][31];
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $fatal(1, "SCAN FAIL chain %0d has length %0d", chain, length[chain]);
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end

    // PATTERN
    seed = SEED;
    void'($urandom(seed));
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < longest + WINDOW; bit_index++) begin
        pattern[chain][bit_index] = $urandom_range(1, 0);
      end
      compared[chain] = 0;
      mismatches[chain] = 0;
    end

    // SHIFT
    // Inputs change and outputs are sampled at the falling edge, half a period from the capturing edge.
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      scan_in[chain] = pattern[chain][0];
    end
    for (int edge_index = 0; edge_index < longest + WINDOW; edge_index++) begin
      #(SHIFT_PERIOD_NS / 2.0);
      clk_smp = 1'b1;
      clk_reg = 1'b1;
      #(SHIFT_PERIOD_NS / 2.0);
      clk_smp = 1'b0;
      clk_reg = 1'b0;
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        int source;
        source = edge_index - length[chain] + 1;
        if (source >= 0 && compared[chain] < WINDOW) begin
          compared[chain]++;
          if (scan_out[chain] !== (pattern[chain][source] ^ inverts[chain])) begin
            if (mismatches[chain] < 4) begin
              $display("SCAN MISMATCH chain %0d edge %0d: scan_out %b, expected %b", chain, edge_index,
                       scan_out[chain], pattern[chain][source] ^ inverts[chain]);
            end
            mismatches[chain]++;
          end
        end
        if (edge_index + 1 < longest + WINDOW) begin
          scan_in[chain] = pattern[chain][edge_index + 1];
        end
      end
    end

    // RESULT
    failed = 0;
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      $display("SCAN chain %0d length %0d %s: %0d bits compared, %0d wrong", chain, length[chain],
               inverts[chain] ? "inverting" : "not inverting", compared[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || compared[chain] != WINDOW) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $error("SCAN FAIL %0d of %0d chains", failed, SCAN_CHAINS);
    end else begin
      $display("SCAN PASS %0d chains", SCAN_CHAINS);
    end
    $finish;
  end

endmodule
