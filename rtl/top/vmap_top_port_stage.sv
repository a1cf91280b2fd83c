module vmap_top_port_stage #(
  parameter int WIDTH = 8
) (
  input  logic clk,
  input  logic rst_n,

  input  logic in_valid,
  output logic in_ready,
  input  logic [WIDTH-1:0] in_data,

  // port register
  output logic out_valid,
  input  logic out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic [1:0] entry_valid;
  logic [1:0][WIDTH-1:0] entry;
  logic read_select;
  logic write_select;
  logic waiting;
  logic take;
  logic pop;
  logic direct;
  logic store;

  // The port register must hold its word until the edge that takes it, so out_ready has to reach its load select.
  // Everything else on that select comes from flops: the next word is always waiting in an entry or at the input.
  assign in_ready = !entry_valid[write_select];
  assign waiting = entry_valid[read_select];
  assign take = !out_valid | out_ready;
  assign pop = take & waiting;
  assign direct = take & !waiting & in_valid;
  assign store = in_valid & in_ready & !direct;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (take) begin
      out_valid <= waiting | in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      out_data <= waiting ? entry[read_select] : in_data;
    end
  end

  // two entries, used in turn
  // An empty entry follows the input, so its load enable is its own valid flop.
  for (genvar i = 0; i < 2; i++) begin : g_entry
    always_ff @(posedge clk) begin
      if (!entry_valid[i]) begin
        entry[i] <= in_data;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[i] <= 1'b0;
      end else if (pop && read_select == 1'(i)) begin
        entry_valid[i] <= 1'b0;
      end else if (store && write_select == 1'(i)) begin
        entry_valid[i] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_select <= 1'b0;
      write_select <= 1'b0;
    end else begin
      read_select <= read_select ^ pop;
      write_select <= write_select ^ store;
    end
  end

endmodule
