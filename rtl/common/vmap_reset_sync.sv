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
  logic gate;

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

  // handshake gates
  // In functional mode they follow the second stage, since the first may feed only that flop. In test mode
  // they follow the first, one edge after rst_async_n, while the bypass passes rst_async_n to the logic.
  // Either way they change only at a clock edge.
  AO22x1_ASAP7_75t_R u_gate_select (
    .A1(test_mode),
    .A2(meta),
    .B1(func_mode),
    .B2(stage[0]),
    .Y(gate)
  );

  assign gate_n = {GATES{gate}};

endmodule
