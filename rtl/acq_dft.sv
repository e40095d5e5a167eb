// Eight-beam spatial DFT of one folded position, four antennas zero-padded.
module acq_dft (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         word_valid,
  input  logic [63:0]  fold_word,
  output logic [159:0] beam_data
);

  logic               stage_clk;
  logic               sum_valid;
  logic               product_valid;
  logic signed [7:0]  antenna_i [4];
  logic signed [7:0]  antenna_q [4];
  logic signed [9:0]  odd_sum [4];        // odd beams before the 181 multiply
  // F0 -/+ jF2, plus one for rounding. A fold sum lies in -128..112 (eight pair sums of
  // at most 14), so these fit 9 bits.
  logic signed [8:0]  base_c_i;
  logic signed [8:0]  base_c_q;
  logic signed [8:0]  base_d_i;
  logic signed [8:0]  base_d_q;
  logic [63:0]        word_sum;
  logic signed [17:0] odd_product [4];    // 181 x
  logic signed [8:0]  product_c_i;
  logic signed [8:0]  product_c_q;
  logic signed [8:0]  product_d_i;
  logic signed [8:0]  product_d_q;
  logic [63:0]        word_product;
  logic signed [7:0]  late_i [4];
  logic signed [7:0]  late_q [4];
  logic signed [18:0] beam_odd_i [4];
  logic signed [18:0] beam_odd_q [4];
  logic signed [10:0] beam_even_i [4];
  logic signed [10:0] beam_even_q [4];

  // PIPELINE CLOCK GATE
  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid     <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      sum_valid     <= word_valid;
      product_valid <= sum_valid;
    end
  end

  acq_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (word_valid | sum_valid | product_valid),
    .rst         (rst),
    .test_enable (scan_en),
    .gclk        (stage_clk)
  );

  // ANTENNA FIELDS
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      antenna_i[n] = fold_word[16 * n +: 8];
      antenna_q[n] = fold_word[16 * n + 8 +: 8];
    end
  end

  // ODD BEAM SUMS
  // Beams 1 and 5 share 181 (1 - j)(F1 - jF3), beams 3 and 7 share 181 (-1 - j)(F1 + jF3).
  always_ff @(posedge stage_clk) begin
    odd_sum[0] <= 10'(antenna_i[1]) + 10'(antenna_q[1]) + 10'(antenna_q[3]) - 10'(antenna_i[3]);
    odd_sum[1] <= 10'(antenna_q[1]) - 10'(antenna_i[1]) - 10'(antenna_i[3]) - 10'(antenna_q[3]);
    odd_sum[2] <= 10'(antenna_q[1]) - 10'(antenna_i[1]) + 10'(antenna_i[3]) + 10'(antenna_q[3]);
    odd_sum[3] <= 10'(antenna_q[3]) - 10'(antenna_i[1]) - 10'(antenna_q[1]) - 10'(antenna_i[3]);
    base_c_i   <= 9'(antenna_i[0]) + 9'(antenna_q[2]) + 9'sd1;
    base_c_q   <= 9'(antenna_q[0]) - 9'(antenna_i[2]) + 9'sd1;
    base_d_i   <= 9'(antenna_i[0]) - 9'(antenna_q[2]) + 9'sd1;
    base_d_q   <= 9'(antenna_q[0]) + 9'(antenna_i[2]) + 9'sd1;
    word_sum   <= fold_word;
  end

  // PRODUCTS BY 181
  // 181 = 128 + 32 + 16 + 4 + 1, one carry-save tree and one carry-propagate add in this stage.
  always_ff @(posedge stage_clk) begin
    for (int k = 0; k < 4; k++) begin
      odd_product[k] <= (18'(odd_sum[k]) <<< 7) + (18'(odd_sum[k]) <<< 5) + (18'(odd_sum[k]) <<< 4)
                      + (18'(odd_sum[k]) <<< 2) + 18'(odd_sum[k]);
    end
    product_c_i  <= base_c_i;
    product_c_q  <= base_c_q;
    product_d_i  <= base_d_i;
    product_d_q  <= base_d_q;
    word_product <= word_sum;
  end

  // ODD BEAMS
  always_comb begin
    beam_odd_i[0] = (19'(product_c_i) <<< 8) + 19'(odd_product[0]);
    beam_odd_q[0] = (19'(product_c_q) <<< 8) + 19'(odd_product[1]);
    beam_odd_i[2] = (19'(product_c_i) <<< 8) - 19'(odd_product[0]);
    beam_odd_q[2] = (19'(product_c_q) <<< 8) - 19'(odd_product[1]);
    beam_odd_i[1] = (19'(product_d_i) <<< 8) + 19'(odd_product[2]);
    beam_odd_q[1] = (19'(product_d_q) <<< 8) + 19'(odd_product[3]);
    beam_odd_i[3] = (19'(product_d_i) <<< 8) - 19'(odd_product[2]);
    beam_odd_q[3] = (19'(product_d_q) <<< 8) - 19'(odd_product[3]);
  end

  // EVEN BEAMS
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      late_i[n] = word_product[16 * n +: 8];
      late_q[n] = word_product[16 * n + 8 +: 8];
    end
    beam_even_i[0] = 11'(late_i[0]) + 11'(late_i[1]) + 11'(late_i[2]) + 11'(late_i[3]) + 11'sd1;
    beam_even_q[0] = 11'(late_q[0]) + 11'(late_q[1]) + 11'(late_q[2]) + 11'(late_q[3]) + 11'sd1;
    beam_even_i[1] = 11'(late_i[0]) + 11'(late_q[1]) - 11'(late_i[2]) - 11'(late_q[3]) + 11'sd1;
    beam_even_q[1] = 11'(late_q[0]) - 11'(late_i[1]) - 11'(late_q[2]) + 11'(late_i[3]) + 11'sd1;
    beam_even_i[2] = 11'(late_i[0]) - 11'(late_i[1]) + 11'(late_i[2]) - 11'(late_i[3]) + 11'sd1;
    beam_even_q[2] = 11'(late_q[0]) - 11'(late_q[1]) + 11'(late_q[2]) - 11'(late_q[3]) + 11'sd1;
    beam_even_i[3] = 11'(late_i[0]) - 11'(late_q[1]) - 11'(late_i[2]) + 11'(late_q[3]) + 11'sd1;
    beam_even_q[3] = 11'(late_q[0]) + 11'(late_i[1]) - 11'(late_q[2]) - 11'(late_i[3]) + 11'sd1;
  end

  // HALVE AND REGISTER
  // Each beam is rounded half up to 10 bits: the plus one above, then the arithmetic shift.
  always_ff @(posedge stage_clk) begin
    for (int k = 0; k < 4; k++) begin
      beam_data[40 * k +: 10]      <= beam_even_i[k][10:1];
      beam_data[40 * k + 10 +: 10] <= beam_even_q[k][10:1];
      beam_data[40 * k + 20 +: 10] <= beam_odd_i[k][18:9];
      beam_data[40 * k + 30 +: 10] <= beam_odd_q[k][18:9];
    end
  end

endmodule
