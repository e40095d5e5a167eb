// One correlator lane, accumulating its window tap under the code chip. The accumulators and the drain
// registers have clocks of their own, each gated in the tile to the cycles in which they must load.
module acq_lane (
  input  logic               accumulator_clk,
  input  logic               drain_clk,
  input  logic               chip_nonzero,
  input  logic               chip_negative,
  input  logic               pass_start,
  input  logic               pass_end,
  input  logic signed [9:0]  sample_i,
  input  logic signed [9:0]  sample_q,
  input  logic signed [16:0] drain_in_i,
  input  logic signed [16:0] drain_in_q,
  output logic signed [16:0] drain_i,
  output logic signed [16:0] drain_q
);

  logic signed [16:0] accumulator_i;
  logic signed [16:0] accumulator_q;
  logic signed [16:0] term_i;
  logic signed [16:0] term_q;
  logic signed [16:0] base_i;
  logic signed [16:0] base_q;
  logic signed [16:0] carry;

  // TERM SELECT
  // A zero chip adds zero, and a minus chip adds the inverted term plus one.
  always_comb begin
    term_i = chip_nonzero ? 17'(sample_i) : 17'sd0;
    term_q = chip_nonzero ? 17'(sample_q) : 17'sd0;
    if (chip_negative) begin
      term_i = ~term_i;
      term_q = ~term_q;
    end
    carry = chip_negative ? 17'sd1 : 17'sd0;
  end

  // RESTART AT PASS START
  always_comb begin
    base_i = pass_start ? 17'sd0 : accumulator_i;
    base_q = pass_start ? 17'sd0 : accumulator_q;
  end

  // ACCUMULATE
  // The clock runs at pass_start and on nonzero chips: a zero chip elsewhere adds zero.
  always_ff @(posedge accumulator_clk) begin
    accumulator_i <= base_i + term_i + carry;
    accumulator_q <= base_q + term_q + carry;
  end

  // DRAIN
  // The clock runs for the load at pass_end and the LANES shifts after it.
  always_ff @(posedge drain_clk) begin
    if (pass_end) begin
      drain_i <= accumulator_i;
      drain_q <= accumulator_q;
    end else begin
      drain_i <= drain_in_i;
      drain_q <= drain_in_q;
    end
  end

endmodule
