module vmap_top_arbiter #(
  parameter int WIDTH = 8
) (
  input  logic clk,
  input  logic rst_n,

  input  logic [1:0] in_valid,
  output logic [1:0] in_ready,
  input  logic [1:0][WIDTH-1:0] in_data,

  output logic out_valid,
  input  logic out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic stage_ready;
  logic last_grant;
  logic [1:0] grant;
  logic [WIDTH-1:0] selected;

  // round robin
  assign grant[0] = in_valid[0] & (!in_valid[1] | last_grant);
  assign grant[1] = in_valid[1] & (!in_valid[0] | !last_grant);
  assign in_ready = grant & {2{stage_ready}};
  assign selected = grant[1] ? in_data[1] : in_data[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= 1'b0;
    end else if (stage_ready && (|grant)) begin
      last_grant <= grant[1];
    end
  end

  // output stage
  vmap_top_skid #(
    .WIDTH(WIDTH)
  ) u_stage (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(|in_valid),
    .in_ready(stage_ready),
    .in_data(selected),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data)
  );

endmodule
