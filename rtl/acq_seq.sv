// Run, group and pass control of the correlator array.
module acq_seq #(
  parameter int LANES = 10
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         cfg_run,
  input  logic         cfg_single,
  input  logic [4:0]   cfg_groups,
  input  logic [253:0] cfg_code,
  input  logic         cmd_abort,
  input  logic         units_busy,
  output logic         seq_busy,
  output logic         seq_single_stop,
  input  logic         chip_valid,
  input  logic [8:0]   chip_position,
  output logic         fold_valid,
  output logic         fold_first,
  output logic [8:0]   fold_position,
  output logic         fill_buffer,
  output logic         read_enable,
  output logic [27:0]  read_address,
  output logic [1:0]   read_rotate,
  output logic         array_active,
  output logic         chip_nonzero,
  output logic         chip_negative,
  output logic         pass_start,
  output logic         pass_end,
  // from the cycle after pass_end for the LANES cycles in which the lanes shift their sums out
  output logic         draining,
  output logic         corr_valid,
  output logic [8:0]   corr_delay,
  output logic         corr_end,
  output logic         corr_first,
  output logic         corr_last
);

  localparam int QUADS = (LANES + 3) / 4;

  // A pass's first word reaches lane quad 0 QUADS + 5 cycles after its read (fold read 2,
  // DFT 3, window QUADS). Its chip takes 4 cycles: step counter, output register and the
  // two copies in the tile.
  localparam int START_DELAY = QUADS + 1;

  // Last read of a pass. Quad q takes rotated words q to 126 + q, and the rotation reads the
  // word after in banks below r, so 126 + QUADS reads cover 127 + floor((r + L - 1) / 4) words.
  localparam logic [7:0] PASS_LAST = 8'(125 + QUADS);

  logic                   fold_active;
  logic [2:0]             symbol;
  logic [4:0]             group;
  logic                   fold_last;
  logic                   folded_first;
  logic                   folded_last;
  logic                   start_run;
  logic                   take_chip;
  logic                   symbol_end;
  logic                   group_end;
  logic                   run_end;
  logic                   busy_now;
  logic                   group_folded;
  logic                   corr_active;
  logic [1:0]             handover;
  logic [7:0]             read_count;
  logic [8:0]             pass_delay;
  logic [9:0]             next_delay;
  logic                   read_last;
  logic                   group_read_end;
  logic [START_DELAY-1:0] start_delay;
  logic                   stepping;
  logic [6:0]             step;
  logic [255:0]           code_table;
  logic [1:0]             code;
  logic [3:0]             drain_lane;
  logic [9:0]             drain_delay;
  logic                   tag_valid;
  logic                   tag_end;
  logic [8:0]             tag_delay;

  // RUN AND GROUP CONTROL
  // A run from idle starts on chip 0 of a symbol once the power and CFAR units are idle too.
  // Within a run, and between runs while RUN stays set, groups follow each other without a gap.
  always_comb begin
    busy_now   = fold_active | fold_valid | corr_active;
    start_run  = chip_valid && chip_position == 9'd0 && cfg_run && !busy_now && !units_busy;
    take_chip  = chip_valid && (fold_active || start_run);
    symbol_end = chip_position == 9'd507;
    group_end  = fold_active && symbol_end && symbol == 3'd7;
    run_end    = group_end && group == cfg_groups;
  end

  always_ff @(posedge clk) begin
    if (rst || cmd_abort) begin
      fold_active     <= 1'b0;
      fold_valid      <= 1'b0;
      fold_last       <= 1'b0;
      seq_single_stop <= 1'b0;
      symbol          <= '0;
      group           <= '0;
    end else begin
      fold_valid      <= take_chip;
      fold_last       <= take_chip && group_end;
      seq_single_stop <= take_chip && run_end && cfg_single;
      if (start_run) begin
        fold_active <= 1'b1;
        symbol      <= '0;
        group       <= '0;
      end else if (take_chip && symbol_end) begin
        symbol <= symbol + 3'd1;
        if (group_end) begin
          if (!run_end) begin
            group <= group + 5'd1;
          end else if (cfg_single || !cfg_run) begin
            fold_active <= 1'b0;
          end else begin
            group <= '0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    fold_first    <= start_run || symbol == 3'd0;
    fold_position <= chip_position;
    if (take_chip && group_end) begin
      folded_first <= group == 5'd0;
      folded_last  <= run_end;
    end
  end

  // BUFFER SWAP
  assign group_folded = fold_valid && fold_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_buffer <= 1'b0;
    end else if (group_folded) begin
      fill_buffer <= ~fill_buffer;
    end
  end

  // The check waits for the first reset, because a simulation can start the registers in any state. The flag
  // starts in an initial block, which runs after that start, and only the check reads it, so synthesis removes it.
  logic reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  // Correlation of the previous group must have ended when the next one is handed over.
  always_ff @(posedge clk) begin
    if (reset_seen && !rst) begin
      assert (!(group_folded && corr_active));
    end
  end

  // CORRELATION ACTIVE
  // The first read waits two cycles for the group's last fold write.
  always_ff @(posedge clk) begin
    if (rst || cmd_abort) begin
      corr_active <= 1'b0;
      handover    <= '0;
    end else begin
      handover <= {handover[0], group_folded};
      if (group_folded) begin
        corr_active <= 1'b1;
      end else if (corr_valid && corr_end) begin
        corr_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      corr_first <= 1'b0;
      corr_last  <= 1'b0;
    end else if (group_folded) begin
      corr_first <= folded_first;
      corr_last  <= folded_last;
    end
  end

  assign array_active = corr_active;

  // PASS READS
  // Bank b reads one word further than the others when b < r, so that the word handed
  // to the DFTs starts at the pass's first slot.
  always_comb begin
    read_last      = read_count == PASS_LAST;
    next_delay     = 10'(pass_delay) + 10'(LANES);
    group_read_end = next_delay >= 10'd508;
  end

  always_ff @(posedge clk) begin
    if (rst || cmd_abort) begin
      read_enable <= 1'b0;
    end else if (handover[1]) begin
      read_enable <= 1'b1;
    end else if (read_last && group_read_end) begin
      read_enable <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (handover[1]) begin
      pass_delay   <= '0;
      read_count   <= '0;
      read_rotate  <= '0;
      read_address <= '0;
    end else if (read_enable && read_last) begin
      pass_delay  <= next_delay[8:0];
      read_count  <= '0;
      read_rotate <= next_delay[1:0];
      for (int b = 0; b < 4; b++) begin
        read_address[7 * b +: 7] <= word_after(next_delay[8:2], 2'(b) < next_delay[1:0]);
      end
    end else if (read_enable) begin
      read_count <= read_count + 8'd1;
      for (int b = 0; b < 4; b++) begin
        read_address[7 * b +: 7] <= word_after(read_address[7 * b +: 7], 1'b1);
      end
    end
  end

  // STEP COUNTER
  always_ff @(posedge clk) begin
    if (rst || cmd_abort) begin
      start_delay <= '0;
      stepping    <= 1'b0;
    end else begin
      start_delay <= {start_delay[START_DELAY-2:0], read_enable && read_count == 8'd0};
      if (start_delay[START_DELAY-1]) begin
        stepping <= 1'b1;
      end else if (step == 7'd127) begin
        stepping <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_delay[START_DELAY-1]) begin
      step <= '0;
    end else if (stepping) begin
      step <= step + 7'd1;
    end
  end

  // CODE CHIP
  // Steps 0 to 126 carry chip c(i), step 127 ends the pass. Chip 127 of the table is zero.
  assign code_table = {2'b00, cfg_code};
  assign code       = code_table[{step, 1'b0} +: 2];

  always_ff @(posedge clk) begin
    if (rst || cmd_abort) begin
      chip_nonzero  <= 1'b0;
      chip_negative <= 1'b0;
      pass_start    <= 1'b0;
      pass_end      <= 1'b0;
    end else begin
      chip_nonzero  <= stepping && code[0];
      chip_negative <= stepping && code[0] && code[1];
      pass_start    <= stepping && step == 7'd0;
      pass_end      <= stepping && step == 7'd127;
    end
  end

  // DRAIN
  // Lanes copy their sums at the pass end and shift them out, lane 0 first, so the
  // delays of a group leave in order and one counter numbers them.
  always_ff @(posedge clk) begin
    if (rst || cmd_abort) begin
      draining <= 1'b0;
    end else if (pass_end) begin
      draining <= 1'b1;
    end else if (drain_lane == 4'(LANES - 1)) begin
      draining <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_end) begin
      drain_lane <= '0;
    end else if (draining) begin
      drain_lane <= drain_lane + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (group_folded) begin
      drain_delay <= '0;
    end else if (draining) begin
      drain_delay <= drain_delay + 10'd1;
    end
  end

  // CORRELATION STREAM
  // Two register stages, because the stream goes to the east edge of the array.
  always_ff @(posedge clk) begin
    if (rst || cmd_abort) begin
      tag_valid  <= 1'b0;
      tag_end    <= 1'b0;
      corr_valid <= 1'b0;
      corr_end   <= 1'b0;
    end else begin
      tag_valid  <= draining && drain_delay < 10'd508;
      tag_end    <= draining && drain_delay == 10'd507;
      corr_valid <= tag_valid;
      corr_end   <= tag_end;
    end
  end

  always_ff @(posedge clk) begin
    tag_delay  <= drain_delay[8:0];
    corr_delay <= tag_delay;
  end

  // BUSY
  always_ff @(posedge clk) begin
    if (rst) begin
      seq_busy <= 1'b0;
    end else begin
      seq_busy <= busy_now;
    end
  end

  // Word index after word, modulo the 127 words of a symbol.
  function automatic logic [6:0] word_after(input logic [6:0] word, input logic increment);
    if (!increment) begin
      return word;
    end else if (word == 7'd126) begin
      return 7'd0;
    end else begin
      return word + 7'd1;
    end
  endfunction

endmodule
