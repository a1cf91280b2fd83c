module vmap_top_arbiter #(
  parameter int WIDTH = 8,
  parameter bit PORT = 1'b0
) (
  input  logic clk,
  input  logic rst_n,

  input  logic [1:0] in_valid,
  output logic [1:0] in_ready,
  input  logic [1:0][WIDTH-1:0] in_data,

  output logic out_valid,
  input  logic out_ready,
  input  logic out_open,
  output logic [WIDTH-1:0] out_data
);

  logic stage_ready;
  logic last_grant;
  logic [1:0] ready_q;
  logic [1:0] fell;
  logic [1:0] eligible;
  logic [1:0] offer;
  logic [1:0] take;
  logic pick;
  logic [WIDTH-1:0] selected;

  // round robin
  // A ready that fell stays low for the next cycle as well, because a slice offers its next beat before it has seen
  // the refusal. An input with nothing to send keeps its ready while the other is not eligible.
  assign eligible = in_valid & ~fell;
  assign offer[0] = !fell[0] & (!eligible[1] | (eligible[0] & last_grant));
  assign offer[1] = !fell[1] & (!eligible[0] | (eligible[1] & !last_grant));
  assign take = in_valid & offer;
  assign in_ready = offer & {2{stage_ready}};

  // Equal to take[1] whenever either input is taken, and one gate shallower on the wide select.
  assign pick = eligible[1] & (!eligible[0] | !last_grant);
  assign selected = pick ? in_data[1] : in_data[0];

  // Refused through reset, so a ready that falls as the logic enters reset stays low until the slice is in reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= 1'b0;
      fell <= '1;
    end else begin
      fell <= ready_q & ~in_ready;
      if (stage_ready && (|take)) begin
        last_grant <= take[1];
      end
    end
  end

  // kept through reset, so the rule also holds where reset ends
  always_ff @(posedge clk) begin
    ready_q <= in_ready;
  end

  // output stage, or the port stage where the arbiter drives a tile port
  if (PORT) begin : g_port
    vmap_top_port_stage #(
      .WIDTH(WIDTH)
    ) u_stage (
      .clk(clk),
      .rst_n(rst_n),
      .in_valid(|take),
      .in_ready(stage_ready),
      .in_data(selected),
      .out_valid(out_valid),
      .out_ready(out_ready),
      .out_open(out_open),
      .out_data(out_data)
    );
  end else begin : g_skid
    vmap_top_skid #(
      .WIDTH(WIDTH)
    ) u_stage (
      .clk(clk),
      .rst_n(rst_n),
      .in_valid(|take),
      .in_ready(stage_ready),
      .in_data(selected),
      .out_valid(out_valid),
      .out_ready(out_ready & out_open),
      .out_data(out_data)
    );
  end

endmodule
