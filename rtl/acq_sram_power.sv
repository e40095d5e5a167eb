// Wrapper of one 256 x 128 power memory macro, clocked only when accessed.
module acq_sram_power (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic ram_clk;

  // The macro's clock pin costs energy on every edge, whether ce_in is high or not.
  acq_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (enable),
    .rst        (rst),
    .test_enable(scan_en),
    .gclk       (ram_clk)
  );

  fakeram_256x128 u_ram (
    .clk    (ram_clk),
    .ce_in  (enable),
    .we_in  (write),
    .addr_in(address),
    .wd_in  (write_data),
    .rd_out (read_data)
  );

endmodule
