// Logic that the release 1.1 ECO adds to the release 1.0 netlist, between the 1.0 nets it reads and the pins it takes over.
module acq_floor_eco (
  // configuration clock, domain reset and scan enable, as the other configuration gates take them
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  // register file flops, inverted outputs
  input  logic [1:0]   state_n,
  input  logic         access_we_n,
  input  logic [11:0]  access_addr_n,
  input  logic [15:0]  access_wdata_n,
  input  logic         busy_n,
  // register file next states of 1.0, and what replaces them
  input  logic         write_error_old,
  output logic         write_error_next,
  input  logic [15:0]  held_rdata_old,
  output logic [15:0]  held_rdata_next,
  // CFAR cell word flops, inverted outputs
  input  logic [127:0] cell_word_n,
  // CFAR slot next states of 1.0, and what replaces them
  input  logic [3:0]   slot_valid_old,
  input  logic [3:0]   slot_odd_old,
  input  logic [63:0]  slot_power_old,
  output logic [3:0]   slot_valid_next,
  output logic [3:0]   slot_odd_next,
  output logic [63:0]  slot_power_next
);

  localparam logic [1:0] EXEC = 2'd1;
  localparam logic [11:0] ADDR_CFAR_FLOOR = 12'h007;

  logic [15:0] cfg_cfar_floor;
  logic        access_exec;
  logic        floor_address;
  logic        floor_write;
  logic        floor_read;
  logic        floor_clk;
  logic [7:0]  above_floor;
  logic [3:0]  slot_floor;

  // DECODE
  assign access_exec = ~state_n == EXEC;
  assign floor_address = ~access_addr_n == ADDR_CFAR_FLOOR;
  assign floor_write = access_exec && !access_we_n && floor_address;
  assign floor_read = access_exec && access_we_n && floor_address;

  // WRITE ERROR
  // 1.0 took 0x007 as undefined, so a write there while BUSY only adds the error's set term.
  assign write_error_next = write_error_old || (floor_write && !busy_n && !rst);

  // REGISTER
  ICGx4_ASAP7_75t_L u_cfar_floor_icg (
    .CLK (clk),
    .ENA ((floor_write && busy_n) || rst),
    .SE  (scan_en),
    .GCLK(floor_clk)
  );

  always_ff @(posedge floor_clk) begin
    if (rst) begin
      cfg_cfar_floor <= 16'd1;
    end else begin
      cfg_cfar_floor <= ~access_wdata_n;
    end
  end

  // READ LEG
  // 1.0 answered 0 at 0x007, so the floor is ORed into the held read data.
  assign held_rdata_next = held_rdata_old | (floor_read ? cfg_cfar_floor : 16'd0);

  // FLOOR COMPARES
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      above_floor[b] = ~cell_word_n[16 * b +: 16] >= cfg_cfar_floor;
    end
  end

  // CANDIDATE TERM
  // The candidate terms have no nets of their own in 1.0: each slot register reads the candidates of one beam
  // pair, of which at most one is set, and slot_odd names it. The floor of that beam joins the slot's next state.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      slot_floor[k] = slot_odd_old[k] ? above_floor[2 * k + 1] : above_floor[2 * k];
      slot_valid_next[k] = slot_valid_old[k] && slot_floor[k];
      slot_odd_next[k] = slot_odd_old[k] && slot_floor[k];
      slot_power_next[16 * k +: 16] = slot_floor[k] ? slot_power_old[16 * k +: 16] : 16'd0;
    end
  end

endmodule
