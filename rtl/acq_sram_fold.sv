// Fold buffer bank, one 128 x 64 single-port macro clocked only when accessed.
module acq_sram_fold (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [6:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic ram_clk;

  // The macro's clock pin costs energy on every edge, whether ce_in is high or not.
  acq_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .rst         (rst),
    .test_enable (scan_en),
    .gclk        (ram_clk)
  );

  fakeram7_128x64 u_ram (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (ram_clk),
    .ce_in   (enable)
  );

endmodule
