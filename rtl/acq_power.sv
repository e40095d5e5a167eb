// Magnitude and noncoherent power sums in the two power memories, with their read port.
module acq_power (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [3:0]   cfg_nci_shift,
  input  logic [7:0]   cfg_beam_mask,
  input  logic         cmd_abort,
  // correlation stream
  input  logic         corr_valid,
  input  logic [8:0]   corr_delay,
  input  logic         corr_end,
  input  logic         corr_first,
  input  logic         corr_last,
  input  logic [135:0] corr_i,
  input  logic [135:0] corr_q,
  // status
  output logic         power_busy,
  output logic         surface_start,
  output logic         surface_done,
  // surface reads
  input  logic         surface_request,
  input  logic [8:0]   surface_delay,
  input  logic [1:0]   surface_half,
  output logic         surface_ack,
  output logic [31:0]  surface_data,
  // CFAR read port
  input  logic         cfar_step,
  input  logic         cfar_scan_read,
  input  logic [8:0]   cfar_scan_delay,
  input  logic         cfar_cell_read,
  input  logic [8:0]   cfar_cell_delay,
  output logic         cfar_grant,
  output logic         cfar_data_valid,
  output logic [127:0] cfar_scan_word,
  output logic [127:0] cfar_cell_word
);

  localparam int BEAMS = 8;
  localparam int DEPTH = 16;

  logic         absolute_clk;
  logic         order_clk;
  logic         magnitude_clk;
  logic         write_data_clk;
  // magnitude pipeline
  logic         absolute_valid;
  logic [8:0]   absolute_delay;
  logic         absolute_first;
  logic         absolute_final;
  logic [16:0]  absolute_i [BEAMS];
  logic [16:0]  absolute_q [BEAMS];
  logic         order_valid;
  logic [8:0]   order_delay;
  logic         order_first;
  logic         order_final;
  logic [16:0]  larger [BEAMS];
  logic [16:0]  smaller [BEAMS];
  logic         magnitude_valid;
  logic [8:0]   magnitude_delay;
  logic         magnitude_first;
  logic         magnitude_final;
  logic [15:0]  magnitude [BEAMS];
  logic [127:0] scaled;
  // beat buffer
  logic [4:0]   write_pointer;
  logic [4:0]   issue_pointer;
  logic [4:0]   release_pointer;
  logic [4:0]   occupancy;
  logic         entry_clk [DEPTH];
  logic [127:0] entry_power [DEPTH];
  logic [8:0]   entry_delay [DEPTH];
  logic         entry_first [DEPTH];
  logic         entry_final [DEPTH];
  logic         head_valid;
  logic [8:0]   head_delay;
  logic         head_first;
  logic         head_final;
  // access scheduling
  logic         surface_pending;
  logic [1:0]   write_next;
  logic         surface_go;
  logic         cfar_go;
  logic         update_go;
  logic [1:0]   ram_enable;
  logic [1:0]   ram_write;
  logic [7:0]   ram_address [2];
  logic [127:0] ram_data [2];
  logic [127:0] write_data;
  // read stage
  logic         update_read_valid;
  logic         update_read_bank;
  logic [7:0]   update_read_address;
  logic         update_read_first;
  logic         update_read_final;
  logic [3:0]   update_read_slot;
  logic         surface_read_valid;
  logic         surface_read_bank;
  logic [1:0]   surface_read_half;
  logic         cfar_read_valid;
  logic         cfar_read_bank;
  // data stage
  logic         update_valid;
  logic         update_bank;
  logic [7:0]   update_address;
  logic         update_first;
  logic         update_final;
  logic [3:0]   update_slot;
  logic         surface_data_valid;
  logic         surface_data_bank;
  logic [1:0]   surface_data_half;
  logic         cfar_data_bank;
  logic [127:0] stored;
  logic [127:0] addend;
  logic [127:0] updated;
  logic [127:0] surface_word;
  logic         final_write;

  // ABSOLUTE VALUES
  acq_clock_gate u_absolute_gate (
    .clk        (clk),
    .enable     (corr_valid),
    .rst        (rst),
    .test_enable(scan_en),
    .gclk       (absolute_clk)
  );

  always_ff @(posedge clk) begin
    if (rst || cmd_abort) begin
      absolute_valid <= 1'b0;
    end else begin
      absolute_valid <= corr_valid;
    end
  end

  always_ff @(posedge absolute_clk) begin
    absolute_delay <= corr_delay;
    absolute_first <= corr_first;
    absolute_final <= corr_end && corr_last;
    for (int b = 0; b < BEAMS; b++) begin
      absolute_i[b] <= corr_i[17 * b + 16] ? 17'(-corr_i[17 * b +: 17]) : corr_i[17 * b +: 17];
      absolute_q[b] <= corr_q[17 * b + 16] ? 17'(-corr_q[17 * b +: 17]) : corr_q[17 * b +: 17];
    end
  end

  // LARGER AND SMALLER
  acq_clock_gate u_order_gate (
    .clk        (clk),
    .enable     (absolute_valid),
    .rst        (rst),
    .test_enable(scan_en),
    .gclk       (order_clk)
  );

  always_ff @(posedge clk) begin
    if (rst || cmd_abort) begin
      order_valid <= 1'b0;
    end else begin
      order_valid <= absolute_valid;
    end
  end

  always_ff @(posedge order_clk) begin
    order_delay <= absolute_delay;
    order_first <= absolute_first;
    order_final <= absolute_final;
    for (int b = 0; b < BEAMS; b++) begin
      if (absolute_i[b] >= absolute_q[b]) begin
        larger[b] <= absolute_i[b];
        smaller[b] <= absolute_q[b];
      end else begin
        larger[b] <= absolute_q[b];
        smaller[b] <= absolute_i[b];
      end
    end
  end

  // MAGNITUDE
  // larger + floor(3 smaller / 8) is taken as (8 larger + 3 smaller) / 8, one carry-save sum. A lane never
  // exceeds 38,481, so the magnitude stays below 52,912 and is kept in 16 bits.
  acq_clock_gate u_magnitude_gate (
    .clk        (clk),
    .enable     (order_valid),
    .rst        (rst),
    .test_enable(scan_en),
    .gclk       (magnitude_clk)
  );

  always_ff @(posedge clk) begin
    if (rst || cmd_abort) begin
      magnitude_valid <= 1'b0;
    end else begin
      magnitude_valid <= order_valid;
    end
  end

  always_ff @(posedge magnitude_clk) begin
    magnitude_delay <= order_delay;
    magnitude_first <= order_first;
    magnitude_final <= order_final;
    for (int b = 0; b < BEAMS; b++) begin
      magnitude[b] <= 16'(({larger[b], 3'b000} + {3'b000, smaller[b]} + {2'b00, smaller[b], 1'b0}) >> 3);
    end
  end

  // SCALE AND MASK
  always_comb begin
    for (int b = 0; b < BEAMS; b++) begin
      scaled[16 * b +: 16] = cfg_beam_mask[b] ? magnitude[b] >> cfg_nci_shift : 16'd0;
    end
  end

  // BEAT BUFFER
  // Sixteen entries take a whole pass at the largest lane count without back-pressure.
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic [127:0] power;
    logic [8:0]   delay;
    logic         first;
    logic         final_beat;

    acq_clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (magnitude_valid && write_pointer[3:0] == 4'(e)),
      .rst        (rst),
      .test_enable(scan_en),
      .gclk       (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      power <= scaled;
      delay <= magnitude_delay;
      first <= magnitude_first;
      final_beat <= magnitude_final;
    end

    assign entry_power[e] = power;
    assign entry_delay[e] = delay;
    assign entry_first[e] = first;
    assign entry_final[e] = final_beat;
  end

  assign occupancy = write_pointer - release_pointer;
  assign head_valid = issue_pointer != write_pointer;
  assign head_delay = entry_delay[issue_pointer[3:0]];
  assign head_first = entry_first[issue_pointer[3:0]];
  assign head_final = entry_final[issue_pointer[3:0]];

  always_ff @(posedge clk) begin
    if (rst || cmd_abort) begin
      write_pointer <= 5'd0;
      issue_pointer <= 5'd0;
      release_pointer <= 5'd0;
    end else begin
      if (magnitude_valid) begin
        write_pointer <= write_pointer + 5'd1;
      end
      if (update_go) begin
        issue_pointer <= issue_pointer + 5'd1;
      end
      if (update_valid) begin
        release_pointer <= release_pointer + 5'd1;
      end
    end
  end

  // ACCESS SCHEDULING
  // The update in the data stage writes its bank in the next cycle, so reads of that bank wait.
  assign write_next[0] = update_valid && !update_bank;
  assign write_next[1] = update_valid && update_bank;
  assign surface_go = surface_pending && !write_next[surface_delay[0]];
  assign cfar_grant = !surface_pending;
  assign cfar_go = cfar_step && !surface_pending;
  assign update_go = head_valid && !write_next[head_delay[0]] && !(surface_go && surface_delay[0] == head_delay[0]);

  always_ff @(posedge clk) begin
    if (rst) begin
      surface_pending <= 1'b0;
    end else if (surface_request) begin
      surface_pending <= 1'b1;
    end else if (surface_go) begin
      surface_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ram_enable <= 2'b00;
      ram_write <= 2'b00;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        ram_write[bank] <= write_next[bank];
        ram_enable[bank] <= write_next[bank]
                            || (surface_go && surface_delay[0] == 1'(bank))
                            || (cfar_go && cfar_scan_read && cfar_scan_delay[0] == 1'(bank))
                            || (cfar_go && cfar_cell_read && cfar_cell_delay[0] == 1'(bank))
                            || (update_go && !head_first && head_delay[0] == 1'(bank));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (write_next[bank]) begin
        ram_address[bank] <= update_address;
      end else if (surface_go && surface_delay[0] == 1'(bank)) begin
        ram_address[bank] <= surface_delay[8:1];
      end else if (cfar_go && cfar_scan_delay[0] == 1'(bank)) begin
        ram_address[bank] <= cfar_scan_delay[8:1];
      end else if (cfar_go) begin
        ram_address[bank] <= cfar_cell_delay[8:1];
      end else begin
        ram_address[bank] <= head_delay[8:1];
      end
    end
  end

  acq_sram_power u_power_ram0 (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .enable    (ram_enable[0]),
    .write     (ram_write[0]),
    .address   (ram_address[0]),
    .write_data(write_data),
    .read_data (ram_data[0])
  );

  acq_sram_power u_power_ram1 (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .enable    (ram_enable[1]),
    .write     (ram_write[1]),
    .address   (ram_address[1]),
    .write_data(write_data),
    .read_data (ram_data[1])
  );

  // READ STAGE
  always_ff @(posedge clk) begin
    if (rst || cmd_abort) begin
      update_read_valid <= 1'b0;
    end else begin
      update_read_valid <= update_go;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      surface_read_valid <= 1'b0;
      cfar_read_valid <= 1'b0;
    end else begin
      surface_read_valid <= surface_go;
      cfar_read_valid <= cfar_go;
    end
  end

  always_ff @(posedge clk) begin
    update_read_bank <= head_delay[0];
    update_read_address <= head_delay[8:1];
    update_read_first <= head_first;
    update_read_final <= head_final;
    update_read_slot <= issue_pointer[3:0];
    surface_read_bank <= surface_delay[0];
    surface_read_half <= surface_half;
    cfar_read_bank <= cfar_scan_delay[0];
  end

  // DATA STAGE
  always_ff @(posedge clk) begin
    if (rst || cmd_abort) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= update_read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      surface_data_valid <= 1'b0;
      cfar_data_valid <= 1'b0;
    end else begin
      surface_data_valid <= surface_read_valid;
      cfar_data_valid <= cfar_read_valid;
    end
  end

  always_ff @(posedge clk) begin
    update_bank <= update_read_bank;
    update_address <= update_read_address;
    update_first <= update_read_first;
    update_final <= update_read_final;
    update_slot <= update_read_slot;
    surface_data_bank <= surface_read_bank;
    surface_data_half <= surface_read_half;
    cfar_data_bank <= cfar_read_bank;
  end

  // SATURATING SUM
  // The first group of a run writes its magnitudes without reading the memory.
  assign stored = update_bank ? ram_data[1] : ram_data[0];
  assign addend = entry_power[update_slot];

  always_comb begin
    for (int b = 0; b < BEAMS; b++) begin
      logic [16:0] total;
      total = (update_first ? 17'd0 : 17'(stored[16 * b +: 16])) + 17'(addend[16 * b +: 16]);
      updated[16 * b +: 16] = total[16] ? 16'hFFFF : total[15:0];
    end
  end

  acq_clock_gate u_write_data_gate (
    .clk        (clk),
    .enable     (update_valid),
    .rst        (rst),
    .test_enable(scan_en),
    .gclk       (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    write_data <= updated;
  end

  // Done follows the cycle in which the run's last update is written.
  always_ff @(posedge clk) begin
    if (rst || cmd_abort) begin
      final_write <= 1'b0;
      surface_done <= 1'b0;
    end else begin
      final_write <= update_valid && update_final;
      surface_done <= final_write;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      surface_start <= 1'b0;
    end else begin
      surface_start <= update_valid && update_first;
    end
  end

  // SURFACE READ DATA
  assign surface_word = surface_data_bank ? ram_data[1] : ram_data[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      surface_ack <= 1'b0;
    end else begin
      surface_ack <= surface_data_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (surface_data_valid) begin
      surface_data <= surface_word[32 * surface_data_half +: 32];
    end
  end

  // CFAR READ DATA
  assign cfar_scan_word = cfar_data_bank ? ram_data[1] : ram_data[0];
  assign cfar_cell_word = cfar_data_bank ? ram_data[0] : ram_data[1];

  // CHECKS
  // The checks wait for the first reset, because a simulation can start the registers in any state. The flag
  // starts in an initial block, which runs after that start, and only the checks read it, so synthesis removes it.
  logic reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  // The schedule never fills the buffer, and the CFAR only reads once the updates have ended.
  always_ff @(posedge clk) begin
    if (reset_seen && !rst) begin
      assert (!(magnitude_valid && occupancy == 5'(DEPTH)));
      assert (!(cfar_step && head_valid));
    end
  end

  // BUSY
  assign power_busy = corr_valid || absolute_valid || order_valid || magnitude_valid || occupancy != 5'd0 || final_write
                      || surface_done;

endmodule
