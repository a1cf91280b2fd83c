module vmap_slice_writeback
  import vmap_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic port_open,

  input  logic [BANKS-1:0] bank_valid,
  output logic [BANKS-1:0] bank_ready,
  input  logic [39:0] bank_node [BANKS],
  input  logic [NODE_BITS-1:0] bank_data [BANKS],
  output logic [BANKS-1:0] bank_done,

  output logic wb_valid,
  input  logic wb_ready_q,
  output logic [255:0] wb_data,
  output logic [63:0] wb_addr,
  output logic [1:0] wb_beat,
  output logic wb_last,
  input  logic wb_done_q,

  output logic empty
);

  localparam int OWNER_DEPTH = 8;
  localparam int OWNER_BITS = $clog2(OWNER_DEPTH);

  // node being sent, read in place from the bank that holds it
  logic active;
  logic [1:0] sent;
  logic valid_d;

  logic start;
  logic [39:0] lock_node;
  logic [NODE_BITS-1:0] lock_data;
  logic accepted;
  logic refused;
  logic [1:0] sent_after;
  logic [1:0] remaining;
  logic finished;
  logic next_valid;
  logic [1:0] next_beat;
  logic [255:0] next_data;

  // writebacks still waiting for their done pulse
  logic [OWNER_BITS:0] owner_count;
  logic owner_pop;

  assign start = ~active & (|bank_valid) & (owner_count < (OWNER_BITS + 1)'(OWNER_DEPTH));

  // outcome of the beat offered in the previous cycle
  assign accepted = valid_d & wb_ready_q;
  assign refused = valid_d & ~wb_ready_q;
  assign sent_after = sent + 2'(accepted);
  assign finished = active & (sent_after == 2'd3);
  assign remaining = active ? 2'd3 - sent_after : 2'd0;

  // Beats are offered ahead of their outcome, with the same rewind on a refusal as the other links.
  // The bank keeps the node until its last beat is known to have been taken.
  always_comb begin
    next_valid = 1'b0;
    next_beat = sent_after;
    if (refused) begin
      next_valid = ~wb_valid & (remaining != 2'd0);
    end else if (wb_valid) begin
      next_valid = wb_ready_q & (remaining >= 2'd2);
      next_beat = sent_after + 2'd1;
    end else begin
      next_valid = remaining != 2'd0;
    end
  end

  always_comb begin
    case (next_beat)
      2'd1: next_data = lock_data[511:256];
      2'd2: next_data = lock_data[767:512];
      default: next_data = lock_data[255:0];
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      sent <= '0;
    end else if (start) begin
      active <= 1'b1;
      sent <= '0;
    end else if (finished) begin
      active <= 1'b0;
      sent <= '0;
    end else begin
      sent <= sent_after;
    end
  end

  // port registers
  always_ff @(posedge clk) begin
    wb_valid <= port_open & next_valid;
    valid_d <= port_open & wb_valid;
  end

  logic beat_clk;

  vmap_clock_gate u_beat_gate (
    .clk(clk),
    .enable(next_valid),
    .scan_en(scan_en),
    .gclk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    wb_data <= next_data;
    wb_addr <= {24'b0, lock_node};
    wb_beat <= next_beat;
    wb_last <= next_beat == 2'd2;
  end

  // done routing
  assign owner_pop = wb_done_q & (owner_count != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owner_count <= '0;
    end else begin
      owner_count <= owner_count + (OWNER_BITS + 1)'(start) - (OWNER_BITS + 1)'(owner_pop);
    end
  end

  if (BANKS > 1) begin : g_pick
    logic priority_bank;
    logic pick;
    logic lock_bank;
    logic owner [OWNER_DEPTH];
    logic [OWNER_BITS-1:0] owner_head;
    logic [OWNER_BITS-1:0] owner_tail;

    // round robin between the banks, held for the three beats of a node
    always_comb begin
      pick = priority_bank;
      if (!bank_valid[priority_bank]) begin
        pick = ~priority_bank;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lock_bank <= 1'b0;
        priority_bank <= 1'b0;
      end else if (start) begin
        lock_bank <= pick;
        priority_bank <= ~pick;
      end
    end

    assign lock_node = bank_node[lock_bank];
    assign lock_data = bank_data[lock_bank];

    always_comb begin
      bank_ready = '0;
      bank_ready[lock_bank] = finished;
    end

    // owner of each writeback, oldest first
    always_ff @(posedge clk) begin
      if (start) begin
        owner[owner_tail] <= pick;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        owner_head <= '0;
        owner_tail <= '0;
        bank_done <= '0;
      end else begin
        owner_head <= owner_head + OWNER_BITS'(owner_pop);
        owner_tail <= owner_tail + OWNER_BITS'(start);
        bank_done <= '0;
        if (owner_pop) begin
          bank_done[owner[owner_head]] <= 1'b1;
        end
      end
    end
  end else begin : g_single
    assign lock_node = bank_node[0];
    assign lock_data = bank_data[0];
    assign bank_ready = finished;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_done <= '0;
      end else begin
        bank_done <= owner_pop;
      end
    end
  end

  assign empty = ~active & ~valid_d & (owner_count == '0);

  // assertions wait for the first reset, since the state before it is arbitrary
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // a refused speculative beat must see ready low in the next cycle as well
  refused_stays_refused : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    (refused && wb_valid) |=> !wb_ready_q);

endmodule
