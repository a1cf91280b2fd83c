module vmap_top_reset (
  input  logic clk,
  input  logic reg_clk,
  input  logic rst_n,
  input  logic reg_rst_n,
  input  logic test_mode,

  output logic core_rst_n,
  output logic [4:0] core_open,
  output logic [3:0] slice_rst_n,
  output logic register_rst_n,
  output logic register_open
);

  logic core_sync_n;
  logic [4:0] core_gate_n;
  logic core_copy_n;
  logic [4:0] core_gate_delayed;
  logic register_sync_n;
  logic register_gate_n;
  logic register_gate_delayed;

  // synchronizers, with a flop copy for each handshake gate
  vmap_reset_sync #(
    .COPIES(1),
    .GATES(5)
  ) u_core_sync (
    .clk(clk),
    .rst_async_n(rst_n),
    .test_mode(test_mode),
    .rst_n(core_sync_n),
    .gate_n(core_gate_n)
  );

  vmap_reset_sync #(
    .COPIES(1),
    .GATES(1)
  ) u_register_sync (
    .clk(reg_clk),
    .rst_async_n(reg_rst_n),
    .test_mode(test_mode),
    .rst_n(register_sync_n),
    .gate_n(register_gate_n)
  );

  // one pipeline flop to the top logic, two to each slice
  always_ff @(posedge clk) begin
    core_rst_n <= core_sync_n;
    core_copy_n <= core_sync_n;
    slice_rst_n <= {4{core_copy_n}};
    core_gate_delayed <= {5{core_copy_n}};
  end

  always_ff @(posedge reg_clk) begin
    register_rst_n <= register_sync_n;
    register_gate_delayed <= register_rst_n;
  end

  // In functional mode the gates close a cycle before the logic enters reset, so no transfer is taken at the
  // third edge. The delayed term opens them a cycle after the logic leaves reset.
  assign core_open = core_gate_n & core_gate_delayed;
  assign register_open = register_gate_n & register_gate_delayed;

endmodule
