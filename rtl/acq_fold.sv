// Fold buffers: read-modify-write of eight symbols and readout to the DFTs.
module acq_fold (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         fold_valid,
  input  logic         fold_first,
  input  logic [8:0]   fold_position,
  input  logic         fill_buffer,
  input  logic [39:0]  chip_data,
  input  logic         read_enable,
  input  logic [27:0]  read_address,
  input  logic [1:0]   read_rotate,
  output logic         word_valid,
  output logic [255:0] fold_word
);

  logic        add_clk;
  logic        write_clk;
  logic        word_clk;
  logic        add_valid;
  logic        add_first;
  logic [6:0]  add_address;
  logic [1:0]  add_bank;
  logic        add_buffer;
  logic [39:0] add_chip;
  logic        write_valid;
  logic [6:0]  write_address;
  logic [1:0]  write_bank;
  logic        write_buffer;
  logic [63:0] write_data;
  logic        read_pending;
  logic        read_buffer;
  logic [1:0]  read_slot;
  logic        ram_enable [8];
  logic        ram_write [8];
  logic [6:0]  ram_address [8];
  logic [63:0] ram_data [8];
  logic [63:0] stored;
  logic [63:0] sum;
  logic [63:0] bank_word [4];

  // CLOCK GATES
  acq_clock_gate u_add_gate (
    .clk         (clk),
    .enable      (fold_valid),
    .rst         (rst),
    .test_enable (scan_en),
    .gclk        (add_clk)
  );

  acq_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (add_valid),
    .rst         (rst),
    .test_enable (scan_en),
    .gclk        (write_clk)
  );

  acq_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (read_pending),
    .rst         (rst),
    .test_enable (scan_en),
    .gclk        (word_clk)
  );

  // STAGE VALIDS
  always_ff @(posedge clk) begin
    if (rst) begin
      add_valid    <= 1'b0;
      write_valid  <= 1'b0;
      read_pending <= 1'b0;
      word_valid   <= 1'b0;
    end else begin
      add_valid    <= fold_valid;
      write_valid  <= add_valid;
      read_pending <= read_enable;
      word_valid   <= read_pending;
    end
  end

  // CHIP CAPTURE
  always_ff @(posedge add_clk) begin
    add_first   <= fold_first;
    add_address <= fold_position[8:2];
    add_bank    <= fold_position[1:0];
    add_buffer  <= fill_buffer;
    add_chip    <= chip_data;
  end

  // READ SELECT
  always_ff @(posedge clk) begin
    if (read_enable) begin
      read_buffer <= ~fill_buffer;
      read_slot   <= read_rotate;
    end
  end

  // MEMORY PORTS
  // The filling buffer and the read buffer are different macros. The last write of a
  // group still goes to its own buffer after the swap, so the write takes priority.
  always_comb begin
    for (int m = 0; m < 8; m++) begin
      ram_enable[m]  = 1'b0;
      ram_write[m]   = 1'b0;
      ram_address[m] = read_address[7 * (m % 4) +: 7];
      if (write_valid && write_bank == 2'(m % 4) && write_buffer == 1'(m / 4)) begin
        ram_enable[m]  = 1'b1;
        ram_write[m]   = 1'b1;
        ram_address[m] = write_address;
      end else if (fold_valid && !fold_first && fold_position[1:0] == 2'(m % 4) && fill_buffer == 1'(m / 4)) begin
        ram_enable[m]  = 1'b1;
        ram_address[m] = fold_position[8:2];
      end else if (read_enable && fill_buffer != 1'(m / 4)) begin
        ram_enable[m]  = 1'b1;
      end
    end
  end

  // FOLD MEMORIES
  acq_sram_fold u_fold_ram0 (.clk(clk), .rst(rst), .scan_en(scan_en), .enable(ram_enable[0]), .write(ram_write[0]),
                             .address(ram_address[0]), .write_data(write_data), .read_data(ram_data[0]));
  acq_sram_fold u_fold_ram1 (.clk(clk), .rst(rst), .scan_en(scan_en), .enable(ram_enable[1]), .write(ram_write[1]),
                             .address(ram_address[1]), .write_data(write_data), .read_data(ram_data[1]));
  acq_sram_fold u_fold_ram2 (.clk(clk), .rst(rst), .scan_en(scan_en), .enable(ram_enable[2]), .write(ram_write[2]),
                             .address(ram_address[2]), .write_data(write_data), .read_data(ram_data[2]));
  acq_sram_fold u_fold_ram3 (.clk(clk), .rst(rst), .scan_en(scan_en), .enable(ram_enable[3]), .write(ram_write[3]),
                             .address(ram_address[3]), .write_data(write_data), .read_data(ram_data[3]));
  acq_sram_fold u_fold_ram4 (.clk(clk), .rst(rst), .scan_en(scan_en), .enable(ram_enable[4]), .write(ram_write[4]),
                             .address(ram_address[4]), .write_data(write_data), .read_data(ram_data[4]));
  acq_sram_fold u_fold_ram5 (.clk(clk), .rst(rst), .scan_en(scan_en), .enable(ram_enable[5]), .write(ram_write[5]),
                             .address(ram_address[5]), .write_data(write_data), .read_data(ram_data[5]));
  acq_sram_fold u_fold_ram6 (.clk(clk), .rst(rst), .scan_en(scan_en), .enable(ram_enable[6]), .write(ram_write[6]),
                             .address(ram_address[6]), .write_data(write_data), .read_data(ram_data[6]));
  acq_sram_fold u_fold_ram7 (.clk(clk), .rst(rst), .scan_en(scan_en), .enable(ram_enable[7]), .write(ram_write[7]),
                             .address(ram_address[7]), .write_data(write_data), .read_data(ram_data[7]));

  // ADD CHIP
  // Symbol 0 of a group is written without a read, so each group's fold starts from zero.
  always_comb begin
    stored = ram_data[{add_buffer, add_bank}];
    for (int f = 0; f < 8; f++) begin
      sum[8 * f +: 8] = (add_first ? 8'd0 : stored[8 * f +: 8]) + {{3{add_chip[5 * f + 4]}}, add_chip[5 * f +: 5]};
    end
  end

  always_ff @(posedge write_clk) begin
    write_address <= add_address;
    write_bank    <= add_bank;
    write_buffer  <= add_buffer;
    write_data    <= sum;
  end

  // READOUT
  // Slot d of the word is bank (d + r) mod 4, so every lane taps a fixed slot.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_word[b] = read_buffer ? ram_data[b + 4] : ram_data[b];
    end
  end

  always_ff @(posedge word_clk) begin
    for (int d = 0; d < 4; d++) begin
      fold_word[64 * d +: 64] <= bank_word[2'(d) + read_slot];
    end
  end

endmodule
