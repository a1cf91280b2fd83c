module vmap_top_skid #(
  parameter int WIDTH = 8,
  parameter bit HOLD_REFUSAL = 1'b0
) (
  input  logic clk,
  input  logic rst_n,

  input  logic in_valid,
  output logic in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic out_valid,
  input  logic out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic spare_valid;
  logic spare_valid_d;
  logic [WIDTH-1:0] spare_data;
  logic accept;
  logic main_free;

  // Both handshake outputs leave flops, so neither side sees the other's logic. With HOLD_REFUSAL in_ready stays low
  // for one more cycle after the spare empties, for a sender that offers ahead of the ready it has seen.
  assign in_ready = !spare_valid & !(HOLD_REFUSAL & spare_valid_d);
  assign accept = in_valid & in_ready;
  assign main_free = !out_valid | out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (main_free) begin
      out_valid <= spare_valid | accept;
      spare_valid <= 1'b0;
    end else if (accept) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    spare_valid_d <= spare_valid;
  end

  always_ff @(posedge clk) begin
    if (main_free && spare_valid) begin
      out_data <= spare_data;
    end else if (main_free && accept) begin
      out_data <= in_data;
    end
  end

  // The spare follows the input while it is empty, which keeps out_ready off its enables.
  always_ff @(posedge clk) begin
    if (!spare_valid) begin
      spare_data <= in_data;
    end
  end

endmodule
