module vmap_bank_miss
  import vmap_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // a walk missed in the next stage
  input  logic miss,
  input  logic [39:0] miss_node,
  output logic miss_waits,
  output logic [1:0] miss_entry,

  // node fetch
  output logic nf_valid,
  input  logic nf_ready,
  output logic [39:0] nf_node,
  output logic [1:0] nf_entry,
  input  logic [MISS_ENTRIES-1:0] written_back,

  // fill from the slice buffer
  input  logic fill_valid,
  output logic fill_ready,
  input  logic [1:0] fill_entry,
  input  logic [31:0] fill_header,
  output logic fill_dropped,

  // install passes
  output logic install_active,
  output logic install_ready,
  output logic [7:0] install_slot,
  output logic [1:0] install_entry,
  input  logic grant_evict,
  input  logic grant_fill,
  input  logic evict_done,
  input  logic fill_written,
  output logic [MISS_ENTRIES-1:0] entry_freed,

  // invalidate commands
  input  logic invalidate,
  input  logic invalidate_all,
  input  logic [39:0] invalidate_node,

  output logic [MISS_ENTRIES-1:0][39:0] entry_node,
  output logic [MISS_ENTRIES-1:0] entry_fetch,
  output logic busy
);

  localparam logic [1:0] E_FREE = 2'd0;
  localparam logic [1:0] E_FETCH = 2'd1;
  localparam logic [1:0] E_ISSUED = 2'd2;
  localparam logic [1:0] E_OUT = 2'd3;

  localparam logic [1:0] I_IDLE = 2'd0;
  localparam logic [1:0] I_REQUEST = 2'd1;
  localparam logic [1:0] I_EVICT = 2'd2;
  localparam logic [1:0] I_FILL = 2'd3;

  logic [1:0] state [MISS_ENTRIES];
  logic [MISS_ENTRIES-1:0] stale;
  logic [39:0] node [MISS_ENTRIES];

  logic [1:0] install_state;
  logic install_aged;

  logic merge_hit;
  logic [1:0] merge_id;
  logic free_hit;
  logic [1:0] free_id;
  logic allocate;

  logic fetch_pick;
  logic [1:0] fetch_id;

  logic fill_match;
  logic fill_take;
  logic fill_drop;
  logic refuse_q;
  logic abort;

  // merge with a waiting entry, or take a free one
  always_comb begin
    merge_hit = 1'b0;
    merge_id = '0;
    free_hit = 1'b0;
    free_id = '0;
    for (int e = MISS_ENTRIES - 1; e >= 0; e--) begin
      if (state[e] != E_FREE && node[e] == miss_node) begin
        merge_hit = 1'b1;
        merge_id = 2'(e);
      end
      if (state[e] == E_FREE) begin
        free_hit = 1'b1;
        free_id = 2'(e);
      end
    end
  end

  assign allocate = miss & ~merge_hit & free_hit;
  assign miss_waits = merge_hit | free_hit;
  assign miss_entry = merge_hit ? merge_id : free_id;

  // one fetch register. a node whose writeback has not yet been confirmed at the port is held back.
  always_comb begin
    fetch_pick = 1'b0;
    fetch_id = '0;
    for (int e = MISS_ENTRIES - 1; e >= 0; e--) begin
      if (state[e] == E_FETCH && !written_back[e]) begin
        fetch_pick = 1'b1;
        fetch_id = 2'(e);
      end
    end
  end

  // fill check
  assign fill_match = (state[fill_entry] == E_OUT) & ~stale[fill_entry] & (fill_header == node[fill_entry][39:8]);
  // a fill that cannot be installed is refused one cycle after it is seen, so that ready comes from
  // registers only. the slice holds the fill until then.
  assign fill_take = fill_valid & (install_state == I_IDLE) & fill_match & ~refuse_q;
  assign fill_drop = fill_valid & (install_state == I_IDLE) & ~fill_match & ~refuse_q;
  assign abort = (install_state == I_REQUEST) & stale[install_entry];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refuse_q <= 1'b0;
    end else begin
      refuse_q <= fill_drop | abort;
    end
  end

  assign fill_ready = refuse_q | fill_written;
  assign fill_dropped = refuse_q;

  assign install_active = install_state != I_IDLE;
  assign install_ready = (install_state == I_REQUEST) & install_aged & ~stale[install_entry];

  always_comb begin
    entry_freed = '0;
    if (fill_written) begin
      entry_freed[install_entry] = 1'b1;
    end
  end

  // entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int e = 0; e < MISS_ENTRIES; e++) begin
        state[e] <= E_FREE;
      end
      stale <= '0;
      nf_valid <= 1'b0;
    end else begin
      for (int e = 0; e < MISS_ENTRIES; e++) begin
        if (invalidate && (state[e] == E_ISSUED || state[e] == E_OUT)
            && (invalidate_all || node[e] == invalidate_node)) begin
          stale[e] <= 1'b1;
        end
      end

      if (allocate) begin
        state[free_id] <= E_FETCH;
      end

      if (nf_valid && nf_ready) begin
        nf_valid <= 1'b0;
        state[nf_entry] <= E_OUT;
      end else if (!nf_valid && fetch_pick) begin
        nf_valid <= 1'b1;
        state[fetch_id] <= E_ISSUED;
      end

      // a marked fill is dropped and the node fetched again
      if (fill_drop && state[fill_entry] == E_OUT && stale[fill_entry]) begin
        state[fill_entry] <= E_FETCH;
        stale[fill_entry] <= 1'b0;
      end
      if (abort) begin
        state[install_entry] <= E_FETCH;
        stale[install_entry] <= 1'b0;
      end

      if (fill_written) begin
        state[install_entry] <= E_FREE;
        stale[install_entry] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      node[free_id] <= miss_node;
    end
    if (!nf_valid && fetch_pick) begin
      nf_node <= node[fetch_id];
      nf_entry <= fetch_id;
    end
  end

  // install sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      install_state <= I_IDLE;
      install_aged <= 1'b0;
    end else begin
      case (install_state)
        I_IDLE: begin
          if (fill_take) begin
            install_state <= I_REQUEST;
            install_aged <= 1'b0;
          end
        end
        I_REQUEST: begin
          install_aged <= 1'b1;
          if (abort) begin
            install_state <= I_IDLE;
          end else if (grant_evict) begin
            install_state <= I_EVICT;
          end else if (grant_fill) begin
            install_state <= I_FILL;
          end
        end
        I_EVICT: begin
          if (evict_done) begin
            install_state <= I_REQUEST;
            install_aged <= 1'b0;
          end
        end
        default: begin
          if (fill_written) begin
            install_state <= I_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (fill_take) begin
      install_entry <= fill_entry;
      install_slot <= node[fill_entry][7:0] ^ node[fill_entry][15:8];
    end
  end

  always_comb begin
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      entry_node[e] = node[e];
      entry_fetch[e] = state[e] == E_FETCH;
    end
  end

  always_comb begin
    busy = install_state != I_IDLE;
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      if (state[e] != E_FREE) begin
        busy = 1'b1;
      end
    end
  end

endmodule
