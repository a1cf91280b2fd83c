module vmap_reset_sync #(
  parameter int COPIES = 1,
  parameter int GATES = 1
) (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  output logic [COPIES-1:0] rst_n,
  output logic [GATES-1:0] gate_n
);

  logic meta;
  logic [COPIES-1:0] stage;
  logic func_mode;
  logic gate_d;

  // plain flops, so reset assertion is also synchronized
  always_ff @(posedge clk) begin
    meta <= rst_async_n;
    stage <= {COPIES{meta}};
  end

  // scan bypass
  // The kit's AO22 is instantiated because a synthesized multiplexer gains the term rst_async_n & stage, which
  // keeps a path from the raw reset to the logic when test_mode is held at 0 in timing.
  assign func_mode = !test_mode;

  for (genvar i = 0; i < COPIES; i++) begin : g_bypass
    AO22x1_ASAP7_75t_R u_bypass (
      .A1(test_mode),
      .A2(rst_async_n),
      .B1(func_mode),
      .B2(stage[i]),
      .Y(rst_n[i])
    );
  end

  // copies for handshake gates, from a flop in both modes
  // In test mode rst_n follows rst_async_n through the bypass, so these take rst_async_n at each edge instead,
  // which keeps a gated output changing only at the clock edge. In functional mode they equal stage.
  AO22x1_ASAP7_75t_R u_gate_select (
    .A1(test_mode),
    .A2(rst_async_n),
    .B1(func_mode),
    .B2(meta),
    .Y(gate_d)
  );

  always_ff @(posedge clk) begin
    gate_n <= {GATES{gate_d}};
  end

endmodule
