module vmap_bank_walks
  import vmap_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // admission at the address stage
  input  logic admit,
  input  logic admit_open,
  output logic free_any,
  output logic [2:0] free_id,
  input  logic [1:0] admit_op,
  input  logic [5:0] admit_tag,
  input  logic [31:0] admit_lba,
  input  logic [31:0] admit_lba_limit,
  input  logic [32:0] admit_range_end,
  input  logic [15:0] admit_width,
  input  logic [39:0] admit_new_pba,
  input  logic [39:0] admit_node,
  input  logic [1:0] admit_level,
  input  logic [20:0] admit_lower_offset,
  input  logic [15:0] admit_upper_offset,

  // next node of a walk, written in its next stage
  input  logic step,
  input  logic [2:0] step_id,
  input  logic [39:0] step_node,
  input  logic [1:0] step_level,
  input  logic [20:0] step_lower_offset,
  input  logic [15:0] step_upper_offset,

  // a walk leaves the ring in its next stage
  input  logic park,
  input  logic [2:0] park_id,
  input  logic [3:0] park_state,
  input  logic [1:0] park_entry,

  // a walk leaves the ring in its address stage
  input  logic depart,
  input  logic [2:0] depart_id,
  input  logic [3:0] depart_state,
  input  logic [3:0] depart_status,
  input  logic [2:0] depart_count,

  // replay and waiting completions
  output logic replay_any,
  output logic [2:0] replay_id,
  output logic [7:0] replay_slot,
  input  logic replay_take,
  output logic pending_any,
  output logic [2:0] pending_id,
  output logic [5:0] pending_tag,
  output logic [3:0] pending_status,
  output logic [15:0] pending_width,
  output logic [39:0] pending_new_pba,
  input  logic retire,

  // wake-up events
  input  logic [MISS_ENTRIES-1:0] entry_freed,
  input  logic slot_event,
  input  logic completion_pop,
  input  logic done_pop,
  output logic [WALKS_PER_BANK-1:0] entry_waiters,

  // read port of the address stage
  input  logic [2:0] address_id,
  output logic [39:0] address_node,
  output logic [1:0] address_level,
  output logic [1:0] address_op,
  output logic [31:0] address_lba,
  output logic [31:0] address_lba_limit,
  output logic [32:0] address_range_end,
  output logic [15:0] address_width,
  output logic [20:0] address_lower_offset,
  output logic [15:0] address_upper_offset,

  // read port of the next stage
  input  logic [2:0] next_id,
  output logic [39:0] next_node,
  output logic [5:0] next_tag,
  output logic [31:0] next_lba,
  output logic [32:0] next_range_end,
  output logic [15:0] next_width,
  output logic [39:0] next_new_pba,

  output logic busy
);

  localparam logic [3:0] C_FREE = 4'd0;
  localparam logic [3:0] C_RING = 4'd1;
  localparam logic [3:0] C_READY = 4'd2;
  localparam logic [3:0] C_MISS = 4'd3;
  localparam logic [3:0] C_ENTRY = 4'd4;
  localparam logic [3:0] C_SLOT = 4'd5;
  localparam logic [3:0] C_COMPLETION = 4'd6;
  localparam logic [3:0] C_DONE = 4'd7;
  localparam logic [3:0] C_PENDING = 4'd8;

  localparam int N = WALKS_PER_BANK;

  logic [3:0] state [N];
  logic [1:0] entry [N];
  logic [2:0] countdown [N];
  logic [3:0] status [N];

  logic [1:0] op [N];
  logic [5:0] tag [N];
  logic [31:0] lba [N];
  logic [31:0] lba_limit [N];
  logic [32:0] range_end [N];
  logic [15:0] width [N];
  logic [39:0] new_pba [N];
  logic [39:0] node [N];
  logic [1:0] level [N];
  logic [20:0] lower_offset [N];
  logic [15:0] upper_offset [N];

  logic [MISS_ENTRIES-1:0] entry_freed_q;
  logic slot_event_q;
  logic [2:0] rotate;
  logic [3:0] park_to;

  // free, ready and pending picks
  always_comb begin
    free_any = 1'b0;
    free_id = '0;
    for (int c = N - 1; c >= 0; c--) begin
      if (state[c] == C_FREE) begin
        free_any = 1'b1;
        free_id = 3'(c);
      end
    end
  end

  // the replay pick is made a cycle ahead, round robin. a walk stays ready until it is taken, and the
  // walk picked in one cycle is passed over in the next, in case it was taken.
  logic pick_any;
  logic [2:0] pick_id;
  logic pick_any_q;
  logic [2:0] pick_id_q;

  always_comb begin
    pick_any = 1'b0;
    pick_id = '0;
    for (int k = N - 1; k >= 0; k--) begin
      if (state[3'(k) + rotate] == C_READY && !(pick_any_q && pick_id_q == 3'(k) + rotate)) begin
        pick_any = 1'b1;
        pick_id = 3'(k) + rotate;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_any_q <= 1'b0;
    end else begin
      pick_any_q <= pick_any;
    end
  end

  always_ff @(posedge clk) begin
    pick_id_q <= pick_id;
    replay_slot <= node[pick_id][7:0] ^ node[pick_id][15:8];
  end

  assign replay_any = pick_any_q;
  assign replay_id = pick_id_q;

  always_comb begin
    pending_any = 1'b0;
    pending_id = '0;
    for (int c = N - 1; c >= 0; c--) begin
      if (state[c] == C_PENDING) begin
        pending_any = 1'b1;
        pending_id = 3'(c);
      end
    end
  end

  assign pending_tag = tag[pending_id];
  assign pending_status = status[pending_id];
  assign pending_width = width[pending_id];
  assign pending_new_pba = new_pba[pending_id];

  always_comb begin
    for (int c = 0; c < N; c++) begin
      entry_waiters[c] = (state[c] == C_MISS) & entry_freed[entry[c]];
    end
  end

  // a walk that parks in the cycle of its wake-up event, or one cycle after it, would miss the
  // event, so it becomes ready at once.
  always_comb begin
    park_to = park_state;
    if (park_state == C_MISS && entry_freed[park_entry]) begin
      park_to = C_READY;
    end
    if (park_state == C_ENTRY && (|entry_freed || |entry_freed_q)) begin
      park_to = C_READY;
    end
    if (park_state == C_SLOT && (slot_event || slot_event_q)) begin
      park_to = C_READY;
    end
  end

  // state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < N; c++) begin
        state[c] <= C_FREE;
        countdown[c] <= '0;
      end
      entry_freed_q <= '0;
      slot_event_q <= 1'b0;
      rotate <= '0;
    end else begin
      entry_freed_q <= entry_freed;
      slot_event_q <= slot_event;
      if (replay_take) begin
        rotate <= replay_id + 3'd1;
      end

      for (int c = 0; c < N; c++) begin
        // wake-ups
        case (state[c])
          C_MISS: begin
            if (entry_freed[entry[c]]) begin
              state[c] <= C_READY;
            end
          end
          C_ENTRY: begin
            if (|entry_freed) begin
              state[c] <= C_READY;
            end
          end
          C_SLOT: begin
            if (slot_event) begin
              state[c] <= C_READY;
            end
          end
          C_COMPLETION: begin
            if (completion_pop) begin
              state[c] <= C_READY;
            end
          end
          C_DONE: begin
            if (done_pop) begin
              countdown[c] <= countdown[c] - 3'd1;
              if (countdown[c] == 3'd1) begin
                state[c] <= C_PENDING;
              end
            end
          end
          default: begin
          end
        endcase

        // moves of the ring, which never name a waiting walk
        if (admit && free_id == 3'(c)) begin
          state[c] <= C_RING;
        end
        if (replay_take && replay_id == 3'(c)) begin
          state[c] <= C_RING;
        end
        if (park && park_id == 3'(c)) begin
          state[c] <= park_to;
          entry[c] <= park_entry;
        end
        if (depart && depart_id == 3'(c)) begin
          state[c] <= depart_state;
          status[c] <= depart_status;
          countdown[c] <= depart_count;
          if (depart_state == C_DONE && depart_count == 3'd0) begin
            state[c] <= C_PENDING;
          end
        end
        if (retire && pending_id == 3'(c)) begin
          state[c] <= C_FREE;
        end
      end
    end
  end

  // a free context takes the offered walk's fields whenever the address stage is open, whether or not
  // the walk is taken, so the wide write enables do not wait for the handshake.
  always_ff @(posedge clk) begin
    for (int c = 0; c < N; c++) begin
      if (admit_open && free_id == 3'(c)) begin
        op[c] <= admit_op;
        tag[c] <= admit_tag;
        lba[c] <= admit_lba;
        lba_limit[c] <= admit_lba_limit;
        range_end[c] <= admit_range_end;
        width[c] <= admit_width;
        new_pba[c] <= admit_new_pba;
        node[c] <= admit_node;
        level[c] <= admit_level;
        lower_offset[c] <= admit_lower_offset;
        upper_offset[c] <= admit_upper_offset;
      end
      if (step && step_id == 3'(c)) begin
        node[c] <= step_node;
        level[c] <= step_level;
        lower_offset[c] <= step_lower_offset;
        upper_offset[c] <= step_upper_offset;
      end
    end
  end

  // read ports
  assign address_node = node[address_id];
  assign address_level = level[address_id];
  assign address_op = op[address_id];
  assign address_lba = lba[address_id];
  assign address_lba_limit = lba_limit[address_id];
  assign address_range_end = range_end[address_id];
  assign address_width = width[address_id];
  assign address_lower_offset = lower_offset[address_id];
  assign address_upper_offset = upper_offset[address_id];

  assign next_node = node[next_id];
  assign next_tag = tag[next_id];
  assign next_lba = lba[next_id];
  assign next_range_end = range_end[next_id];
  assign next_width = width[next_id];
  assign next_new_pba = new_pba[next_id];

  always_comb begin
    busy = 1'b0;
    for (int c = 0; c < N; c++) begin
      if (state[c] != C_FREE) begin
        busy = 1'b1;
      end
    end
  end

endmodule
