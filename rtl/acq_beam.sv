// One beam tile: window shift register, code chip copies and correlator lanes. The tile's registers are clocked
// behind the tile gate in every pass cycle; in each lane quad the accumulators and the drain registers have a gate
// of their own beside it, which opens only in the cycles in which they must load.
module acq_beam #(
  parameter int LANES = 10
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        beam_enable,
  input  logic        array_active,
  input  logic        chip_nonzero,
  input  logic        chip_negative,
  input  logic        pass_start,
  input  logic        pass_end,
  input  logic        draining,
  input  logic [79:0] window_in,
  output logic [16:0] corr_i,
  output logic [16:0] corr_q
);

  localparam int QUADS = (LANES + 3) / 4;

  logic        tile_active;
  logic        tile_enable;
  logic        tile_clk;
  logic        tile_nonzero;
  logic        tile_negative;
  logic        tile_start;
  logic        tile_end;
  logic        tile_draining;
  logic        quad_nonzero [QUADS];
  logic        quad_negative [QUADS];
  logic        quad_start [QUADS];
  logic        quad_end [QUADS];
  logic        quad_draining [QUADS];
  logic        accumulator_enable [QUADS];
  logic        drain_enable [QUADS];
  logic        accumulator_clk [QUADS];
  logic        drain_clk [QUADS];
  logic [79:0] window [QUADS];
  logic [16:0] drain_i [LANES + 1];
  logic [16:0] drain_q [LANES + 1];

  // TILE CLOCK GATE
  always_ff @(posedge clk) begin
    if (rst) begin
      tile_active <= 1'b0;
    end else begin
      tile_active <= array_active;
    end
  end

  assign tile_enable = tile_active & beam_enable;

  acq_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (tile_enable),
    .rst         (rst),
    .test_enable (scan_en),
    .gclk        (tile_clk)
  );

  // CODE CHIP COPIES
  // One copy per tile, then one per lane quad, so that no net spans the array.
  always_ff @(posedge tile_clk) begin
    tile_nonzero  <= chip_nonzero;
    tile_negative <= chip_negative;
    tile_start    <= pass_start;
    tile_end      <= pass_end;
    tile_draining <= draining;
  end

  always_ff @(posedge tile_clk) begin
    for (int q = 0; q < QUADS; q++) begin
      quad_nonzero[q]  <= tile_nonzero;
      quad_negative[q] <= tile_negative;
      quad_start[q]    <= tile_start;
      quad_end[q]      <= tile_end;
      quad_draining[q] <= tile_draining;
    end
  end

  // LANE QUAD CLOCK GATES
  // Beside the tile gate, on the same clock, so that the gated registers are no deeper in the tree. Each enable is
  // the tile gate's with a term of the quad's copies, registered one cycle ahead as the lanes read them: the
  // accumulators load at pass start and on a nonzero chip, since a zero chip adds zero; the drain registers load
  // at the pass end and shift in the LANES cycles after it, and between drains hold a value that the next load
  // overwrites before the power unit reads the stream.
  for (genvar q = 0; q < QUADS; q++) begin : u_quad
    assign accumulator_enable[q] = tile_enable & (quad_start[q] | quad_nonzero[q]);
    assign drain_enable[q]       = tile_enable & (quad_end[q] | quad_draining[q]);

    acq_clock_gate u_accumulator_gate (
      .clk         (clk),
      .enable      (accumulator_enable[q]),
      .rst         (rst),
      .test_enable (scan_en),
      .gclk        (accumulator_clk[q])
    );

    acq_clock_gate u_drain_gate (
      .clk         (clk),
      .enable      (drain_enable[q]),
      .rst         (rst),
      .test_enable (scan_en),
      .gclk        (drain_clk[q])
    );
  end

  // GATE CHECKS
  // Each leg of a lane quad's enables opens its gate whenever the tile runs, and neither gate opens while the tile
  // gate is shut. The checks wait for the first reset, because a simulation can start the registers in any state;
  // the flag starts in an initial block, which runs after that start, and only the checks read it, so synthesis
  // removes it.
  logic reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && !rst) begin
      for (int q = 0; q < QUADS; q++) begin
        assert (!(tile_enable && quad_start[q]) || accumulator_enable[q]);
        assert (!(tile_enable && quad_nonzero[q]) || accumulator_enable[q]);
        assert (!(tile_enable && quad_end[q]) || drain_enable[q]);
        assert (!(tile_enable && quad_draining[q]) || drain_enable[q]);
        assert (!accumulator_enable[q] || tile_enable);
        assert (!drain_enable[q] || tile_enable);
      end
    end
  end

  // WINDOW
  // Words enter at the west end and move one lane quad east per cycle. The fold read
  // already rotates each word by the pass's first slot, so lane j always taps slot j.
  always_ff @(posedge tile_clk) begin
    window[QUADS - 1] <= window_in;
    for (int q = 0; q < QUADS - 1; q++) begin
      window[q] <= window[q + 1];
    end
  end

  // LANES
  assign drain_i[LANES] = '0;
  assign drain_q[LANES] = '0;

  for (genvar j = 0; j < LANES; j++) begin : u_lane
    acq_lane u_lane (
      .accumulator_clk (accumulator_clk[j / 4]),
      .drain_clk       (drain_clk[j / 4]),
      .chip_nonzero    (quad_nonzero[j / 4]),
      .chip_negative   (quad_negative[j / 4]),
      .pass_start      (quad_start[j / 4]),
      .pass_end        (quad_end[j / 4]),
      .sample_i        (window[j / 4][20 * (j % 4) +: 10]),
      .sample_q        (window[j / 4][20 * (j % 4) + 10 +: 10]),
      .drain_in_i      (drain_i[j + 1]),
      .drain_in_q      (drain_q[j + 1]),
      .drain_i         (drain_i[j]),
      .drain_q         (drain_q[j])
    );
  end

  // EAST END
  assign corr_i = drain_i[0];
  assign corr_q = drain_q[0];

endmodule
