// Integrated clock gate whose clock also runs while the domain is in reset.
module acq_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic rst,
  input  logic test_enable,
  output logic gclk
);

  logic gate_enable;

  // Reset opens the gate so that synchronous resets reach the flops behind it.
  assign gate_enable = enable | rst;

  ICGx1_ASAP7_75t_L u_icg (
    .CLK (clk),
    .ENA (gate_enable),
    .SE  (test_enable),
    .GCLK(gclk)
  );

endmodule
