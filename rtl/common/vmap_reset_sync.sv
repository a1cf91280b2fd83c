module vmap_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  output logic rst_n
);

  logic meta;
  logic stage;

  // plain flops, so reset assertion is also synchronized
  always_ff @(posedge clk) begin
    meta <= rst_async_n;
    stage <= meta;
  end

  // scan bypass
  assign rst_n = test_mode ? rst_async_n : stage;

endmodule
