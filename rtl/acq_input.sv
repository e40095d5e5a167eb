// Sample capture, antenna trim and pair sum to chip spacing.
module acq_input (
  input  logic        clk,
  input  logic        rst,
  input  logic        smp_valid,
  input  logic [31:0] smp_data,
  input  logic [63:0] cfg_trim,
  output logic        chip_valid,
  output logic [8:0]  chip_position,
  output logic [39:0] chip_data,
  // the edge register of smp_valid, which STATUS.SMP_GAP reads
  output logic        sample_taken
);

  logic               sample_valid;
  logic [31:0]        sample_data;
  logic               product_valid;
  logic [9:0]         sample_count;
  logic signed [11:0] product_ii [4];   // sample I x gain I
  logic signed [11:0] product_qq [4];   // sample Q x gain Q
  logic signed [11:0] product_iq [4];   // sample I x gain Q
  logic signed [11:0] product_qi [4];   // sample Q x gain I
  logic               pair_first;
  logic [31:0]        trimmed;
  logic [31:0]        pair_held;

  // EDGE REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= smp_valid;
    end
  end

  always_ff @(posedge clk) begin
    sample_data <= smp_data;
  end

  assign sample_taken = sample_valid;

  // TRIM PRODUCTS
  always_ff @(posedge clk) begin
    for (int a = 0; a < 4; a++) begin
      product_ii[a] <= 12'(signed'(sample_data[8 * a +: 4])) * 12'(signed'(cfg_trim[16 * a +: 8]));
      product_qq[a] <= 12'(signed'(sample_data[8 * a + 4 +: 4])) * 12'(signed'(cfg_trim[16 * a + 8 +: 8]));
      product_iq[a] <= 12'(signed'(sample_data[8 * a +: 4])) * 12'(signed'(cfg_trim[16 * a + 8 +: 8]));
      product_qi[a] <= 12'(signed'(sample_data[8 * a + 4 +: 4])) * 12'(signed'(cfg_trim[16 * a +: 8]));
    end
  end

  // SAMPLE COUNT
  // Counted at the product stage. Reset clears every valid bit ahead of it, so the count
  // starts from the first valid sample after reset exactly as at the pins.
  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
      sample_count  <= '0;
      chip_valid    <= 1'b0;
      pair_first    <= 1'b0;
    end else begin
      product_valid <= sample_valid;
      chip_valid    <= product_valid & sample_count[0];
      pair_first    <= product_valid & ~sample_count[0];
      if (product_valid) begin
        sample_count <= (sample_count == 10'd1015) ? 10'd0 : sample_count + 10'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    chip_position <= sample_count[9:1];
  end

  // ROUND AND SATURATE
  always_ff @(posedge clk) begin
    for (int a = 0; a < 4; a++) begin
      trimmed[8 * a +: 4]     <= round_saturate(13'(product_ii[a]) - 13'(product_qq[a]));
      trimmed[8 * a + 4 +: 4] <= round_saturate(13'(product_iq[a]) + 13'(product_qi[a]));
    end
  end

  // PAIR SUM
  always_ff @(posedge clk) begin
    if (pair_first) begin
      pair_held <= trimmed;
    end
  end

  always_ff @(posedge clk) begin
    for (int f = 0; f < 8; f++) begin
      chip_data[5 * f +: 5] <= 5'(signed'(pair_held[4 * f +: 4])) + 5'(signed'(trimmed[4 * f +: 4]));
    end
  end

  // Trimmed value is floor((v + 32) / 64) limited to -8..7. Each product lies in -1016 to 1024, so a sum or
  // difference of two lies in -2040 to 2048 and needs 13 bits.
  function automatic logic [3:0] round_saturate(input logic signed [12:0] value);
    logic signed [12:0] scaled;
    scaled = (value + 13'sd32) >>> 6;
    if (scaled > 13'sd7) begin
      return 4'd7;
    end else if (scaled < -13'sd8) begin
      return 4'b1000;
    end else begin
      return scaled[3:0];
    end
  endfunction

endmodule
