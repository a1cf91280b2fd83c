module vmap_top_fill_router
  import vmap_pkg::*;
#(
  parameter int CREDITS = 4
) (
  input  logic clk,
  input  logic rst_n,

  // fill port
  input  logic fill_valid,
  input  logic [255:0] fill_data,
  input  logic [5:0] fill_id,
  input  logic [1:0] fill_beat,
  input  logic fill_last,
  input  logic fill_ready_port,
  output logic ready_flop,

  // shared fill bus
  output logic [3:0] bus_valid,
  input  logic [3:0] bus_ready,
  output logic [255:0] bus_data,
  output logic [2:0] bus_id,
  output logic [1:0] bus_beat,
  output logic bus_last,

  output logic [15:0] drop_count
);

  localparam int WIDTH = 2 + 3 + 2 + 1 + 256;
  localparam int COUNT_BITS = $clog2(CREDITS + 2);

  logic in_valid;
  logic in_ready;
  logic [255:0] in_data;
  logic [5:0] in_id;
  logic [1:0] in_beat;
  logic in_last;
  logic arrival;
  logic bank_missing;
  logic keep;
  logic drop;

  logic head_valid;
  logic head_ready;
  logic [1:0] head_slice;
  logic [$clog2(CREDITS+1)-1:0] count;
  logic [COUNT_BITS-1:0] count_next;

  // port sampling, no logic before the flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      in_valid <= fill_valid;
      in_ready <= fill_ready_port;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= fill_data;
    in_id <= fill_id;
    in_beat <= fill_beat;
    in_last <= fill_last;
  end

  // ids naming a bank the slices do not have
  assign arrival = in_valid & in_ready;
  assign bank_missing = 32'(in_id[3:2]) >= BANKS;
  assign keep = arrival & !bank_missing;
  assign drop = arrival & bank_missing;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_count <= '0;
    end else if (drop && in_beat == 2'd0) begin
      drop_count <= drop_count + 16'd1;
    end
  end

  // The queue's two output entries drive the fill bus in turn. Every slice sees the same beat and the valid of its own.
  vmap_top_bus_queue #(
    .WIDTH(WIDTH),
    .DEPTH(CREDITS)
  ) u_queue (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(keep),
    .in_ready(),
    .in_data({in_id[5:4], in_id[2:0], in_beat, in_last, in_data}),
    .out_valid(head_valid),
    .out_ready(head_ready),
    .out_data({head_slice, bus_id, bus_beat, bus_last, bus_data}),
    .count(count)
  );

  always_comb begin
    bus_valid = 4'b0;
    bus_valid[head_slice] = head_valid;
  end

  assign head_ready = bus_ready[head_slice];

  // credits, kept as for the request port
  // A beat that leaves for a slice is seen in the count a cycle later, which keeps the slices' fill_ready off the
  // adder. The count is high by at most one for that cycle.
  assign count_next = COUNT_BITS'(count) + COUNT_BITS'(keep);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_flop <= 1'b0;
    end else begin
      ready_flop <= (count_next + COUNT_BITS'(fill_ready_port)) < COUNT_BITS'(CREDITS);
    end
  end

endmodule
