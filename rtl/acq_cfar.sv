// Joint beam-delay CFAR over the power surface, top eight candidates and the report port.
module acq_cfar (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [7:0]   cfg_cfar_scale,
  input  logic [15:0]  cfg_cfar_floor,
  input  logic         cmd_abort,
  input  logic         surface_done,
  input  logic [7:0]   run_number,
  // power memory reads
  output logic         cfar_step,
  output logic         cfar_scan_read,
  output logic [8:0]   cfar_scan_delay,
  output logic         cfar_cell_read,
  output logic [8:0]   cfar_cell_delay,
  input  logic         cfar_grant,
  input  logic         cfar_data_valid,
  input  logic [127:0] cfar_scan_word,
  input  logic [127:0] cfar_cell_word,
  // status
  output logic         cfar_busy,
  output logic         run_end,
  output logic         run_drop,
  // reports
  output logic         rpt_valid,
  output logic [63:0]  rpt_data,
  input  logic         rpt_ready
);

  localparam int BEAMS = 8;
  localparam int DELAYS = 508;
  localparam int LIST = 8;
  localparam int LINE = 37;
  // The scan reads delays 490..507, 0..507, 0..17 (scan index s), one a step. The cell under test is read again
  // CELL_LAG steps after its scan read, from the other bank, so that no 8-beam word has to be delayed.
  localparam int SCAN_READS = 544;
  localparam int CELL_LAG = 25;
  localparam int FIRST_CELL_STEP = 17 + CELL_LAG;
  localparam int LAST_CELL_STEP = 526 + CELL_LAG;
  localparam int STEPS = LAST_CELL_STEP + 2;
  // Records are counted as the read data return. Scan index s is judged when record s + CELL_LAG + 2 arrives.
  localparam int FIRST_JUDGE = 18 + CELL_LAG + 2;
  localparam int LAST_JUDGE = 525 + CELL_LAG + 2;
  localparam logic [8:0] SCAN_START = 9'd490;
  localparam logic [8:0] CELL_START = 9'(490 - CELL_LAG);

  typedef enum logic [1:0] {
    IDLE,
    SCAN,
    DRAIN
  } state_t;

  state_t       state;
  logic [9:0]   step_count;
  logic         step_taken;
  logic [9:0]   record_count;
  logic         advance;
  logic         advance_clk;
  logic         sorted_clk;
  logic         list_clk;
  logic         buffer_clk;
  logic         finish;
  logic         drop;
  // sum path
  logic [127:0] scan_word;
  logic [16:0]  pair_sum [4];
  logic [17:0]  quad_sum [2];
  logic [18:0]  beam_total;
  logic [18:0]  total_line [LINE];
  logic         near_valid;
  logic         middle_valid;
  logic         far_valid;
  logic         total_first;
  logic [18:0]  tap_near;
  logic [18:0]  tap_middle;
  logic [18:0]  tap_far;
  logic [20:0]  difference;
  logic [23:0]  noise_total;
  logic [23:0]  noise_single;
  logic [25:0]  noise_triple;
  logic [18:0]  noise_mean_single;
  logic [27:0]  product_low;
  logic [27:0]  product_high;
  logic [18:0]  noise_mean_part;
  logic [22:0]  product;
  logic         threshold_high;
  logic [15:0]  threshold;
  logic [18:0]  noise_mean;
  // cell path
  logic [127:0] next_word;
  logic [127:0] cell_word;
  logic [7:0]   above_previous;
  logic [7:0]   above_next;
  logic [7:0]   above_left;
  logic [7:0]   beam_pass;
  logic [7:0]   above_floor;
  logic [7:0]   candidate;
  logic         all_equal;
  logic         judge_window;
  logic [8:0]   judge_delay_now;
  // judged cell
  logic         judged;
  logic [3:0]   slot_valid;
  logic [3:0]   slot_odd;
  logic [15:0]  slot_power [4];
  logic [8:0]   judge_delay;
  logic [18:0]  judge_noise;
  // sorted cell
  logic         sorted_fresh;
  logic [1:0]   slot_rank [4];
  logic [1:0]   sorted_rank [4];
  logic [3:0]   sorted_valid;
  logic [15:0]  sorted_power [4];
  logic [2:0]   sorted_beam [4];
  logic [8:0]   sorted_delay;
  logic [18:0]  sorted_noise;
  // candidate list
  logic [LIST-1:0] list_valid;
  logic [15:0]  list_power [LIST];
  logic [2:0]   list_beam [LIST];
  logic [8:0]   list_delay [LIST];
  logic [18:0]  list_noise [LIST];
  logic [3:0]   stays [LIST];
  logic [LIST-1:0] from_list [LIST];
  logic [3:0]   from_cell [LIST];
  logic [3:0]   list_ahead [LIST];
  logic [3:0]   cell_ahead [4];
  logic [3:0]   next_ahead [LIST];
  logic [3:0]   ahead_of_slot [LIST];
  logic [LIST-1:0] merged_valid;
  logic [15:0]  merged_power [LIST];
  logic [2:0]   merged_beam [LIST];
  logic [8:0]   merged_delay [LIST];
  logic [18:0]  merged_noise [LIST];
  // report buffer
  logic [15:0]  buffer_power [LIST];
  logic [2:0]   buffer_beam [LIST];
  logic [8:0]   buffer_delay [LIST];
  logic [18:0]  buffer_noise [LIST];
  logic         buffer_none;
  logic [7:0]   buffer_run;
  logic [3:0]   remaining;
  logic [2:0]   read_index;
  logic         load_output;
  logic [63:0]  head_report;
  logic [3:0]   list_count;

  // SCAN CONTROL
  assign step_taken = cfar_step && cfar_grant;
  assign cfar_step = state == SCAN;
  assign cfar_scan_read = step_count < 10'(SCAN_READS);
  assign cfar_cell_read = step_count >= 10'(FIRST_CELL_STEP) && step_count <= 10'(LAST_CELL_STEP);
  assign cfar_busy = state != IDLE;

  always_ff @(posedge clk) begin
    if (rst || cmd_abort) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (surface_done) begin
            state <= SCAN;
          end
        end
        SCAN: begin
          if (step_taken && step_count == 10'(STEPS - 1)) begin
            state <= DRAIN;
          end
        end
        default: begin
          if (finish) begin
            state <= IDLE;
          end
        end
      endcase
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

  // A surface is only handed over once the previous CFAR has ended.
  always_ff @(posedge clk) begin
    if (reset_seen && !rst) begin
      assert (!(surface_done && state != IDLE));
    end
  end

  // Both delays step modulo 508. Their parities differ, so the two reads of a step use different banks.
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      step_count <= 10'd0;
      cfar_scan_delay <= SCAN_START;
      cfar_cell_delay <= CELL_START;
    end else if (step_taken) begin
      step_count <= step_count + 10'd1;
      cfar_scan_delay <= cfar_scan_delay == 9'(DELAYS - 1) ? 9'd0 : cfar_scan_delay + 9'd1;
      cfar_cell_delay <= cfar_cell_delay == 9'(DELAYS - 1) ? 9'd0 : cfar_cell_delay + 9'd1;
    end
  end

  // Every returned step advances the whole datapath by one record, so a surface read only delays the next one.
  assign advance = cfar_data_valid;

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      record_count <= 10'd0;
    end else if (advance) begin
      record_count <= record_count + 10'd1;
    end
  end

  acq_clock_gate u_advance_gate (
    .clk        (clk),
    .enable     (advance),
    .rst        (rst),
    .test_enable(scan_en),
    .gclk       (advance_clk)
  );

  // BEAM SUMS
  always_ff @(posedge advance_clk) begin
    scan_word <= cfar_scan_word;
    for (int k = 0; k < 4; k++) begin
      pair_sum[k] <= 17'(scan_word[32 * k +: 16]) + 17'(scan_word[32 * k + 16 +: 16]);
    end
    for (int k = 0; k < 2; k++) begin
      quad_sum[k] <= 18'(pair_sum[2 * k]) + 18'(pair_sum[2 * k + 1]);
    end
    beam_total <= 19'(quad_sum[0]) + 19'(quad_sum[1]);
    total_line[0] <= beam_total;
    for (int k = 1; k < LINE; k++) begin
      total_line[k] <= total_line[k - 1];
    end
  end

  // NOISE TOTAL
  // The total over both reference windows is kept as a running sum. Taps that reach before the first record
  // count as zero.
  // The tap flags are set one advance ahead of the record count, to keep comparators out of the sum.
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      near_valid <= 1'b0;
      middle_valid <= 1'b0;
      far_valid <= 1'b0;
      total_first <= 1'b0;
    end else if (advance) begin
      near_valid <= record_count >= 10'd19;
      middle_valid <= record_count >= 10'd24;
      far_valid <= record_count >= 10'd40;
      total_first <= record_count == 10'd4;
    end
  end

  assign tap_near = near_valid ? total_line[15] : 19'd0;
  assign tap_middle = middle_valid ? total_line[20] : 19'd0;
  assign tap_far = far_valid ? total_line[36] : 19'd0;

  always_ff @(posedge advance_clk) begin
    difference <= 21'(beam_total) + 21'(tap_middle) - 21'(tap_near) - 21'(tap_far);
    if (total_first) begin
      noise_total <= 24'(signed'(difference));
    end else begin
      noise_total <= noise_total + 24'(signed'(difference));
    end
  end

  // THRESHOLD PRODUCT
  // CFAR_SCALE x N is taken two scale bits at a time from N and 3N, over three stages.
  function automatic logic [25:0] multiple(input logic [1:0] digit, input logic [23:0] single,
                                           input logic [25:0] triple);
    case (digit)
      2'd0: multiple = 26'd0;
      2'd1: multiple = 26'(single);
      2'd2: multiple = {1'b0, single, 1'b0};
      default: multiple = triple;
    endcase
  endfunction

  always_ff @(posedge advance_clk) begin
    noise_single <= noise_total;
    noise_triple <= 26'(noise_total) + {1'b0, noise_total, 1'b0};
    noise_mean_single <= noise_total[23:5];
    product_low <= 28'(multiple(cfg_cfar_scale[1:0], noise_single, noise_triple))
                   + {multiple(cfg_cfar_scale[3:2], noise_single, noise_triple), 2'b00};
    product_high <= 28'(multiple(cfg_cfar_scale[5:4], noise_single, noise_triple))
                    + {multiple(cfg_cfar_scale[7:6], noise_single, noise_triple), 2'b00};
    noise_mean_part <= noise_mean_single;
    threshold_high <= |product[22:16];
    threshold <= product[15:0];
    noise_mean <= noise_mean_part;
  end

  // Only CFAR_SCALE x N / 512 is compared.
  assign product = 23'((32'(product_low) + {product_high, 4'b0000}) >> 9);

  // CELL WORDS
  always_ff @(posedge advance_clk) begin
    next_word <= cfar_cell_word;
    cell_word <= next_word;
    for (int b = 0; b < BEAMS; b++) begin
      above_previous[b] <= next_word[16 * b +: 16] > cell_word[16 * b +: 16];
    end
  end

  // JUDGEMENT
  // P(b,d) * 512 > CFAR_SCALE * N(d) is P(b,d) > floor(CFAR_SCALE * N(d) / 512), which also implies P(b,d) >= 1.
  // A candidate must also reach the absolute floor F, so F = 0 and F = 1 change nothing.
  assign judge_window = record_count >= 10'(FIRST_JUDGE) && record_count <= 10'(LAST_JUDGE);
  assign judge_delay_now = 9'(record_count - 10'(FIRST_JUDGE));

  always_comb begin
    for (int b = 0; b < BEAMS; b++) begin
      above_next[b] = next_word[16 * b +: 16] > cell_word[16 * b +: 16];
      above_left[b] = cell_word[16 * b +: 16] > cell_word[16 * ((b + BEAMS - 1) % BEAMS) +: 16];
      above_floor[b] = cell_word[16 * b +: 16] >= cfg_cfar_floor;
    end
    all_equal = above_left == 8'd0;
    for (int b = 0; b < BEAMS; b++) begin
      if (all_equal) begin
        beam_pass[b] = b == 0;
      end else begin
        beam_pass[b] = above_left[b] && !above_left[(b + 1) % BEAMS];
      end
      candidate[b] = beam_pass[b] && above_previous[b] && !above_next[b] && !threshold_high
                     && cell_word[16 * b +: 16] > threshold && above_floor[b];
    end
  end

  // Two neighbouring beams can never both be candidates, so each beam pair gives at most one.
  always_ff @(posedge advance_clk) begin
    for (int k = 0; k < 4; k++) begin
      slot_valid[k] <= candidate[2 * k] || candidate[2 * k + 1];
      slot_odd[k] <= candidate[2 * k + 1];
      if (candidate[2 * k + 1]) begin
        slot_power[k] <= cell_word[32 * k + 16 +: 16];
      end else if (candidate[2 * k]) begin
        slot_power[k] <= cell_word[32 * k +: 16];
      end else begin
        slot_power[k] <= 16'd0;
      end
    end
    judge_delay <= judge_delay_now;
    judge_noise <= noise_mean;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      judged <= 1'b0;
      sorted_fresh <= 1'b0;
    end else begin
      judged <= advance && judge_window && state != IDLE;
      sorted_fresh <= judged;
    end
  end

  // SORT OF ONE CELL
  // A slot without a candidate has power 0 and sorts last. Equal powers keep beam order.
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic [1:0] rank;
      rank = 2'd0;
      for (int k = 0; k < 4; k++) begin
        if (k < j && slot_power[k] >= slot_power[j]) begin
          rank = rank + 2'd1;
        end
        if (k > j && slot_power[k] > slot_power[j]) begin
          rank = rank + 2'd1;
        end
      end
      slot_rank[j] = rank;
    end
  end

  acq_clock_gate u_sorted_gate (
    .clk        (clk),
    .enable     (judged),
    .rst        (rst),
    .test_enable(scan_en),
    .gclk       (sorted_clk)
  );

  always_ff @(posedge sorted_clk) begin
    for (int q = 0; q < 4; q++) begin
      sorted_valid[q] <= 1'b0;
      sorted_power[q] <= 16'd0;
      sorted_beam[q] <= 3'd0;
      for (int j = 0; j < 4; j++) begin
        if (slot_rank[j] == 2'(q)) begin
          sorted_valid[q] <= slot_valid[j];
          sorted_power[q] <= slot_power[j];
          sorted_beam[q] <= {2'(j), slot_odd[j]};
        end
      end
    end
    sorted_rank <= slot_rank;
    sorted_delay <= judge_delay;
    sorted_noise <= judge_noise;
  end

  // MERGE INTO THE LIST
  // The list and the new cell are both sorted, so each entry's new place is its index plus the number of
  // entries of the other side ahead of it. Earlier cells stay ahead of later ones with equal power.
  // The comparisons of list entries with the new cell come from the cycle before, so that no comparator
  // sits in the loop through the list.
  always_comb begin
    for (int i = 0; i < LIST; i++) begin
      for (int j = 0; j < 4; j++) begin
        stays[i][j] = 1'b0;
        for (int k = 0; k < 4; k++) begin
          stays[i][j] = stays[i][j] | (sorted_rank[k] == 2'(j) && ahead_of_slot[i][k]);
        end
      end
    end
    for (int p = 0; p < LIST; p++) begin
      merged_valid[p] = 1'b0;
      merged_power[p] = 16'd0;
      merged_beam[p] = 3'd0;
      merged_delay[p] = 9'd0;
      merged_noise[p] = 19'd0;
      from_list[p] = '0;
      from_cell[p] = '0;
      for (int i = (p > 4 ? p - 4 : 0); i <= p; i++) begin
        logic placed;
        if (p == i) begin
          placed = stays[i][0];
        end else if (p - i < 4) begin
          placed = !stays[i][p - i - 1] && stays[i][p - i];
        end else begin
          placed = !stays[i][3];
        end
        from_list[p][i] = list_valid[i] && placed;
      end
      for (int j = 0; j < 4 && j <= p; j++) begin
        logic placed;
        if (p == j) begin
          placed = !stays[0][j];
        end else begin
          placed = stays[p - j - 1][j] && !stays[p - j][j];
        end
        from_cell[p][j] = sorted_valid[j] && placed;
      end
      for (int i = 0; i < LIST; i++) begin
        if (from_list[p][i]) begin
          merged_valid[p] = 1'b1;
          merged_power[p] = merged_power[p] | list_power[i];
          merged_beam[p] = merged_beam[p] | list_beam[i];
          merged_delay[p] = merged_delay[p] | list_delay[i];
          merged_noise[p] = merged_noise[p] | list_noise[i];
        end
      end
      for (int j = 0; j < 4; j++) begin
        if (from_cell[p][j]) begin
          merged_valid[p] = 1'b1;
          merged_power[p] = merged_power[p] | sorted_power[j];
          merged_beam[p] = merged_beam[p] | sorted_beam[j];
          merged_delay[p] = merged_delay[p] | sorted_delay;
          merged_noise[p] = merged_noise[p] | sorted_noise;
        end
      end
    end
  end

  // Comparisons for the next merge, of each entry of the list as it will be against each slot of the judged cell.
  // A slot without a candidate has power 0, so every valid entry stays ahead of it.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < LIST; i++) begin
        list_ahead[i][k] = list_valid[i] && list_power[i] >= slot_power[k];
      end
      for (int j = 0; j < 4; j++) begin
        cell_ahead[j][k] = sorted_power[j] >= slot_power[k];
      end
      for (int p = 0; p < LIST; p++) begin
        if (sorted_fresh) begin
          next_ahead[p][k] = 1'b0;
          for (int i = 0; i < LIST; i++) begin
            next_ahead[p][k] = next_ahead[p][k] | (from_list[p][i] && list_ahead[i][k]);
          end
          for (int j = 0; j < 4; j++) begin
            next_ahead[p][k] = next_ahead[p][k] | (from_cell[p][j] && cell_ahead[j][k]);
          end
        end else begin
          next_ahead[p][k] = list_ahead[p][k];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    ahead_of_slot <= next_ahead;
  end

  acq_clock_gate u_list_gate (
    .clk        (clk),
    .enable     (sorted_fresh),
    .rst        (rst),
    .test_enable(scan_en),
    .gclk       (list_clk)
  );

  always_ff @(posedge list_clk) begin
    for (int p = 0; p < LIST; p++) begin
      list_power[p] <= merged_power[p];
      list_beam[p] <= merged_beam[p];
      list_delay[p] <= merged_delay[p];
      list_noise[p] <= merged_noise[p];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || state == IDLE) begin
      list_valid <= '0;
    end else if (sorted_fresh) begin
      list_valid <= merged_valid;
    end
  end

  // FINISH
  // The last cell is merged two cycles after its judgement is registered.
  assign finish = state == DRAIN && record_count == 10'(LAST_JUDGE + 1) && !judged && !sorted_fresh;
  assign drop = remaining != 4'd0 || rpt_valid;

  // An abort in the cycle of the finish comes too late, and the run's reports are staged.
  always_ff @(posedge clk) begin
    if (rst) begin
      run_end <= 1'b0;
      run_drop <= 1'b0;
    end else begin
      run_end <= finish;
      run_drop <= finish && drop;
    end
  end

  // REPORT BUFFER
  always_comb begin
    list_count = 4'd0;
    for (int i = 0; i < LIST; i++) begin
      list_count = list_count + 4'(list_valid[i]);
    end
  end

  acq_clock_gate u_buffer_gate (
    .clk        (clk),
    .enable     (finish && !drop),
    .rst        (rst),
    .test_enable(scan_en),
    .gclk       (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    for (int i = 0; i < LIST; i++) begin
      buffer_power[i] <= list_power[i];
      buffer_beam[i] <= list_beam[i];
      buffer_delay[i] <= list_delay[i];
      buffer_noise[i] <= list_noise[i];
    end
    buffer_none <= !list_valid[0];
    buffer_run <= run_number;
  end

  // OUTPUT STAGE
  // rpt_ready is not registered. It drives only this load enable and the buffer pop.
  assign load_output = !rpt_valid || rpt_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      remaining <= 4'd0;
      read_index <= 3'd0;
    end else if (finish && !drop) begin
      remaining <= list_valid[0] ? list_count : 4'd1;
      read_index <= 3'd0;
    end else if (load_output && remaining != 4'd0) begin
      remaining <= remaining - 4'd1;
      read_index <= read_index + 3'd1;
    end
  end

  always_comb begin
    head_report = 64'd0;
    head_report[63:56] = buffer_run;
    head_report[55:53] = read_index;
    head_report[52] = remaining == 4'd1;
    head_report[51] = buffer_none;
    if (!buffer_none) begin
      head_report[50] = buffer_power[read_index] == 16'hFFFF;
      head_report[49:47] = buffer_beam[read_index];
      head_report[46:38] = buffer_delay[read_index];
      head_report[37:22] = buffer_power[read_index];
      head_report[18:0] = buffer_noise[read_index];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rpt_valid <= 1'b0;
    end else if (load_output) begin
      rpt_valid <= remaining != 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_output) begin
      rpt_data <= head_report;
    end
  end

endmodule
