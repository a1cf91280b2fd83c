module vmap_bank_writeback
  import vmap_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // a read pass holds the buffer from its grant to its read stage
  input  logic reserve,
  input  logic capture,
  input  logic capture_load,
  input  logic [NODE_BITS-1:0] capture_data,
  input  logic [39:0] capture_node,

  // a failed overwrite hands over its copy of the leaf
  input  logic copy,
  input  logic [NODE_BITS-1:0] copy_data,
  input  logic [39:0] copy_node,

  output logic available,

  // to the slice serializer
  output logic wb_valid,
  input  logic wb_ready,
  output logic [39:0] wb_node,
  output logic [NODE_BITS-1:0] wb_data,
  input  logic wb_done,

  // fetches wait for writebacks of their node
  input  logic [MISS_ENTRIES-1:0][39:0] entry_node,
  input  logic [MISS_ENTRIES-1:0] entry_fetch,
  output logic [MISS_ENTRIES-1:0] written_back,

  output logic done_pop,
  output logic [2:0] open_after,
  output logic [2:0] open_after_copy,
  output logic [2:0] open_kept,
  output logic busy
);

  localparam int DEPTH = 4;

  logic reserved;
  logic load;
  logic buffer_clk;
  logic [39:0] open_node [DEPTH];
  logic [DEPTH-1:0] open_valid;
  logic [1:0] head;
  logic [1:0] tail;
  logic [2:0] open_count;

  assign load = (capture & capture_load) | copy;
  assign done_pop = wb_done & (open_count != '0);
  assign open_after = open_count + 3'(load) - 3'(done_pop);
  assign open_after_copy = open_count + 3'd1 - 3'(done_pop);
  assign open_kept = open_count - 3'(done_pop);
  assign available = ~wb_valid & ~reserved & (open_count < 3'(DEPTH));

  // buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= 1'b0;
      wb_valid <= 1'b0;
    end else begin
      if (reserve) begin
        reserved <= 1'b1;
      end else if (capture || copy) begin
        reserved <= 1'b0;
      end
      if (load) begin
        wb_valid <= 1'b1;
      end else if (wb_ready) begin
        wb_valid <= 1'b0;
      end
    end
  end

  vmap_clock_gate u_buffer_gate (
    .clk(clk),
    .enable(capture | copy),
    .scan_en(scan_en),
    .gclk(buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    if (capture) begin
      wb_data <= capture_data;
      wb_node <= capture_node;
    end else begin
      wb_data <= copy_data;
      wb_node <= copy_node;
    end
  end

  // writebacks from load until their last beat leaves the tile
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_valid <= '0;
      head <= '0;
      tail <= '0;
      open_count <= '0;
    end else begin
      if (load) begin
        open_valid[tail] <= 1'b1;
        tail <= tail + 2'd1;
      end
      if (done_pop) begin
        open_valid[head] <= 1'b0;
        head <= head + 2'd1;
      end
      open_count <= open_after;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      open_node[tail] <= capture ? capture_node : copy_node;
    end
  end

  always_comb begin
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      written_back[e] = 1'b0;
      for (int k = 0; k < DEPTH; k++) begin
        if (open_valid[k] && open_node[k] == entry_node[e]) begin
          written_back[e] = 1'b1;
        end
      end
      written_back[e] = written_back[e] & entry_fetch[e];
    end
  end

  assign busy = reserved | wb_valid | (open_count != '0);

endmodule
