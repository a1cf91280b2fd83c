module vmap_reset_sync #(
  parameter int COPIES = 1
) (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  output logic [COPIES-1:0] rst_n
);

  logic meta;
  logic [COPIES-1:0] stage;

  // plain flops, so reset assertion is also synchronized
  always_ff @(posedge clk) begin
    meta <= rst_async_n;
    stage <= {COPIES{meta}};
  end

  // scan bypass
  assign rst_n = test_mode ? {COPIES{rst_async_n}} : stage;

endmodule
