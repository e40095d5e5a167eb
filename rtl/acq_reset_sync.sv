// Active-high domain reset, asserted and released on the domain clock.
module acq_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic stage1;
  logic stage2;

  // Plain flops, because the kit's scan flops have no asynchronous clear.
  always_ff @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= stage1;
  end

  // Test mode hands reset control to the pin.
  assign rst = test_mode ? !rst_n : !stage2;

endmodule
