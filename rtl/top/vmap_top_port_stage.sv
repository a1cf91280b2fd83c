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
  input  logic out_open,
  output logic [WIDTH-1:0] out_data
);

  logic [1:0] entry_valid;
  logic [1:0][WIDTH-1:0] entry;
  logic read_select;
  logic write_select;
  logic waiting;
  logic [WIDTH-1:0] next_word;
  logic [WIDTH-1:0] word_held;
  logic [WIDTH-1:0] word_taken;
  logic valid_held;
  logic valid_taken;
  logic pop_taken;
  logic pop_held;
  logic store_taken;
  logic store_held;
  logic [1:0] entry_valid_taken;
  logic [1:0] entry_valid_held;

  // The port register must hold its word until the edge that takes it, so out_ready has to reach its load select.
  // Every register that out_ready reaches gets its next value for both cases from flops and the input, and
  // out_ready only selects between them, because it arrives late from the far pin. The gate that closes the
  // port in reset (out_open) is a flop, so it goes into the prepared values.
  assign in_ready = !entry_valid[write_select];
  assign waiting = entry_valid[read_select];
  assign next_word = waiting ? entry[read_select] : in_data;

  // word held: the port register loads only while it is empty
  assign pop_held = !out_valid & waiting;
  assign store_held = in_valid & in_ready & (out_valid | waiting);
  assign valid_held = out_valid | waiting | in_valid;
  assign word_held = out_valid ? out_data : next_word;

  // word taken at this edge: the waiting entry moves out, or the input goes straight through
  assign pop_taken = out_open ? waiting : pop_held;
  assign store_taken = out_open ? (in_valid & in_ready & waiting) : store_held;
  assign valid_taken = out_open ? (waiting | in_valid) : valid_held;
  assign word_taken = out_open ? next_word : word_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= out_ready ? valid_taken : valid_held;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= out_ready ? word_taken : word_held;
  end

  // two entries, used in turn
  // An empty entry follows the input, so its load enable is its own valid flop.
  for (genvar i = 0; i < 2; i++) begin : g_entry
    always_ff @(posedge clk) begin
      if (!entry_valid[i]) begin
        entry[i] <= in_data;
      end
    end

    always_comb begin
      entry_valid_taken[i] = entry_valid[i];
      if (pop_taken && read_select == 1'(i)) begin
        entry_valid_taken[i] = 1'b0;
      end else if (store_taken && write_select == 1'(i)) begin
        entry_valid_taken[i] = 1'b1;
      end
      entry_valid_held[i] = entry_valid[i];
      if (pop_held && read_select == 1'(i)) begin
        entry_valid_held[i] = 1'b0;
      end else if (store_held && write_select == 1'(i)) begin
        entry_valid_held[i] = 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[i] <= 1'b0;
      end else begin
        entry_valid[i] <= out_ready ? entry_valid_taken[i] : entry_valid_held[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_select <= 1'b0;
      write_select <= 1'b0;
    end else if (out_ready) begin
      read_select <= read_select ^ pop_taken;
      write_select <= write_select ^ store_taken;
    end else begin
      read_select <= read_select ^ pop_held;
      write_select <= write_select ^ store_held;
    end
  end

endmodule
