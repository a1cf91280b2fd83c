module vmap_bank
  import vmap_pkg::*;
#(
  parameter logic BANK_INDEX = 1'b0
)
(
  input  logic clk,
  input  logic rst_n,

  // walks from the slice queue
  input  logic walk_valid,
  output logic walk_ready,
  input  dispatch_t walk,

  // completions
  output logic cpl_valid,
  input  logic cpl_ready,
  output logic [255:0] cpl_data,
  output logic [5:0] cpl_tag,
  output logic [2:0] cpl_count,
  output logic [3:0] cpl_status,

  // node fetches
  output logic nf_valid,
  input  logic nf_ready,
  output logic [39:0] nf_node,
  output logic [1:0] nf_entry,

  // whole nodes from the slice fill buffer
  input  logic fill_valid,
  output logic fill_ready,
  input  logic [1:0] fill_entry,
  input  logic [NODE_BITS-1:0] fill_node,
  output logic fill_dropped,

  // whole dirty leaves to the slice writeback serializer
  output logic wb_valid,
  input  logic wb_ready,
  output logic [39:0] wb_node,
  output logic [NODE_BITS-1:0] wb_data,
  input  logic wb_done,

  // commands
  input  logic ctl_valid,
  output logic ctl_ready,
  input  logic [1:0] ctl_cmd,
  input  logic [39:0] ctl_node,
  output logic ctl_done,
  output logic idle,

  // memory test
  input  bist_bus_t bist,
  output logic [5:0] bist_fail,
  output logic [47:0] bist_fail_addr,

  input  logic scan_en,
  input  logic test_mode
);

  // passes of a ring slot
  localparam logic [2:0] K_NONE = 3'd0;
  localparam logic [2:0] K_WALK = 3'd1;
  localparam logic [2:0] K_EVICT = 3'd2;
  localparam logic [2:0] K_FILL = 3'd3;
  localparam logic [2:0] K_HOLD = 3'd4;
  localparam logic [2:0] K_ACT = 3'd5;

  // walk context states, as in vmap_bank_walks
  localparam logic [3:0] C_FREE = 4'd0;
  localparam logic [3:0] C_MISS = 4'd3;
  localparam logic [3:0] C_ENTRY = 4'd4;
  localparam logic [3:0] C_SLOT = 4'd5;
  localparam logic [3:0] C_COMPLETION = 4'd6;
  localparam logic [3:0] C_DONE = 4'd7;
  localparam logic [3:0] C_PENDING = 4'd8;

  // overwrite actions in the address stage
  localparam logic [1:0] A_WRITE = 2'd0;
  localparam logic [1:0] A_COPY = 2'd1;
  localparam logic [1:0] A_DROP = 2'd2;

  // slot state
  logic [255:0] slot_valid;
  logic [255:0] slot_dirty;
  logic [255:0] slot_latched;
  logic [255:0] valid_set;
  logic [255:0] valid_clear;
  logic [255:0] dirty_set;
  logic [255:0] dirty_clear;
  logic [255:0] latch_set;
  logic [255:0] latch_clear;
  logic [255:0] valid_next;
  logic [255:0] dirty_next;
  logic [255:0] latched_next;

  // macros
  logic macro_ce;
  logic macro_we;
  logic [7:0] macro_addr;
  logic [NODE_BITS-1:0] macro_wdata;
  logic [NODE_BITS-1:0] macro_rdata;

  // address stage registers
  logic [2:0] s3_kind;
  logic [2:0] s3_ctx;
  logic [7:0] s3_slot;
  logic s3_command;
  logic s3_reserve;
  logic s3_depart;
  logic [2:0] s3_depart_ctx;
  logic s3_depart_lookup;
  logic s3_depart_wait;
  logic [3:0] s3_depart_status;
  logic [5:0] s3_depart_tag;
  logic [3:0][3:0] s3_record_state;
  logic [3:0][15:0] s3_record_blocks;
  logic [3:0][39:0] s3_record_pba;
  logic [3:0] s3_record_present;
  logic [3:0][15:0] s3_gap_blocks;
  logic [3:0] s3_gap_present;
  logic s3_reach;

  // read stage registers
  logic [2:0] s1_kind;
  logic [2:0] s1_ctx;
  logic [7:0] s1_slot;
  logic s1_command;
  logic s1_reserve;
  logic [31:0] s1_tag;
  logic [31:0] s1_lba;
  logic [3:0][31:0] s1_lba_limit;
  logic [32:0] s1_range_end;
  logic [15:0] s1_width;
  logic [20:0] s1_lower_offset;
  logic s1_far_enable;
  logic [31:0] s1_far_limit;
  logic [15:0] s1_upper_offset;
  logic [1:0] s1_level;
  logic [1:0] s1_op;

  // next stage registers
  logic [2:0] s2_kind;
  logic [2:0] s2_ctx;
  logic [7:0] s2_slot;
  logic s2_hit;
  logic s2_park;
  logic s2_acquire;
  logic [1:0] s2_level;
  logic [1:0] s2_op;
  logic [15:0] s2_width;
  logic [2:0] s2_index;
  logic [3:0][63:0] s2_entry;
  logic [3:0][15:0] s2_next_start;
  logic [3:1] s2_exists;
  logic [20:0] s2_start_offset;
  logic [3:0] s2_records;

  // overwrite in progress
  logic ovw_busy;
  logic [3:0] ovw_status;
  logic ovw_dirty;
  logic [39:0] ovw_node;
  logic [NODE_BITS-1:0] ovw_leaf;
  logic [63:0] ovw_extent;
  logic [NODE_BITS-1:0] ovw_updated;
  logic [1:0] ovw_action;

  // walks
  logic admit;
  logic free_any;
  logic [2:0] free_id;
  logic [7:0] root_slot;
  logic [15:0] admit_width;
  logic [32:0] admit_range_end;
  logic [31:0] admit_lba_limit;
  logic [20:0] admit_lower_offset;
  logic [16:0] admit_distance;
  logic [15:0] admit_upper_offset;

  logic step;
  logic [39:0] step_node;
  logic park;
  logic [3:0] park_state;
  logic depart;
  logic [3:0] depart_state;
  logic replay_any;
  logic [2:0] replay_id;
  logic [7:0] replay_slot;
  logic replay_take;
  logic pending_any;
  logic [2:0] pending_id;
  logic [5:0] pending_tag;
  logic [3:0] pending_status;
  logic [15:0] pending_width;
  logic [39:0] pending_new_pba;
  logic retire;
  logic slot_event;
  logic [WALKS_PER_BANK-1:0] entry_waiters;
  logic walks_busy;

  logic [39:0] address_node;
  logic [1:0] address_level;
  logic [1:0] address_op;
  logic [31:0] address_lba;
  logic [31:0] address_lba_limit;
  logic [32:0] address_range_end;
  logic [15:0] address_width;
  logic [20:0] address_lower_offset;
  logic [15:0] address_upper_offset;

  logic [39:0] next_node;
  logic [5:0] next_tag;
  logic [31:0] next_lba;
  logic [32:0] next_range_end;
  logic [15:0] next_width;
  logic [39:0] next_new_pba;

  // walks that must read a fresh fill before another install
  logic [WALKS_PER_BANK-1:0] fill_hold;

  // misses and installs
  logic miss;
  logic miss_waits;
  logic [1:0] miss_entry;
  logic install_active;
  logic install_ready;
  logic [7:0] install_slot;
  logic [1:0] install_entry;
  logic install_visible;
  logic install_visible_q;
  logic install_visible_d;
  logic install_latched_q;
  logic install_victim_q;
  logic grant_evict;
  logic grant_fill;
  logic evict_done;
  logic fill_written;
  logic [MISS_ENTRIES-1:0] entry_freed;
  logic [MISS_ENTRIES-1:0][39:0] entry_node;
  logic [MISS_ENTRIES-1:0] entry_fetch;
  logic [MISS_ENTRIES-1:0] written_back;
  logic miss_busy;

  // writebacks
  logic wb_reserve;
  logic wb_capture;
  logic wb_capture_load;
  logic wb_copy;
  logic wb_available;
  logic done_pop;
  logic [2:0] open_after;
  logic [2:0] open_after_copy;
  logic [2:0] open_kept;
  logic [2:0] depart_count;
  logic wb_busy;

  // commands
  logic invalidate;
  logic invalidate_all;
  logic [39:0] invalidate_node;
  logic command_active;
  logic command_ready;
  logic [7:0] command_slot;
  logic command_whole_bank;
  logic command_invalidate;
  logic [31:0] command_tag;
  logic command_latched_q;
  logic command_dirty_q;
  logic grant_command;
  logic command_pass_done;
  logic command_busy;

  // completions
  logic completion_push;
  logic [255:0] completion_data;
  logic [5:0] completion_tag;
  logic [2:0] completion_count;
  logic [3:0] completion_status;
  logic completion_space;
  logic completion_pop;
  logic [255:0] pack_data;
  logic [2:0] pack_count;
  logic [3:0] pack_status;

  // address stage

  assign walk_ready = (s3_kind == K_NONE) & free_any;
  assign admit = walk_valid & walk_ready;
  assign root_slot = walk.root[7:0] ^ walk.root[15:8];

  // range of a new walk, relative to its lba
  assign admit_width = (walk.blocks == '0) ? 16'd1 : walk.blocks;
  assign admit_range_end = {1'b0, walk.lba} + {17'b0, admit_width};
  assign admit_lba_limit = (walk.lba == 32'hffff_ffff) ? 32'hffff_fffe : walk.lba;
  assign admit_lower_offset = {|walk.lba[31:20], walk.lba[19:0]};
  assign admit_distance = 17'h10000 - {1'b0, walk.lba[15:0]};
  assign admit_upper_offset = ((walk.lba[31:16] == 16'hffff) && (admit_distance < {1'b0, admit_width}))
                            ? admit_distance[15:0] : admit_width;

  always_comb begin
    macro_addr = admit ? root_slot : s3_slot;
    macro_ce = admit | (s3_kind == K_WALK) | (s3_kind == K_EVICT) | (s3_kind == K_FILL)
             | ((s3_kind == K_ACT) & (ovw_action == A_WRITE));
    macro_we = (s3_kind == K_FILL) | ((s3_kind == K_ACT) & (ovw_action == A_WRITE));
    macro_wdata = (s3_kind == K_FILL) ? fill_node : ovw_updated;
  end

  assign fill_written = s3_kind == K_FILL;

  // completion of the walk that left in the next stage
  vmap_bank_pack u_pack (
    .record_state(s3_record_state),
    .record_blocks(s3_record_blocks),
    .record_pba(s3_record_pba),
    .record_present(s3_record_present),
    .gap_blocks(s3_gap_blocks),
    .gap_present(s3_gap_present),
    .reach(s3_reach),
    .data(pack_data),
    .count(pack_count),
    .status(pack_status)
  );

  always_comb begin
    completion_push = 1'b0;
    completion_data = '0;
    completion_tag = s3_depart_tag;
    completion_count = '0;
    completion_status = s3_depart_status;
    depart = 1'b0;
    depart_state = C_FREE;
    retire = 1'b0;
    if (s3_depart && s3_depart_wait) begin
      depart = 1'b1;
      depart_state = C_DONE;
    end else if (s3_depart && s3_depart_lookup) begin
      depart = 1'b1;
      completion_push = completion_space;
      completion_data = pack_data;
      completion_count = pack_count;
      completion_status = pack_status;
      depart_state = completion_space ? C_FREE : C_COMPLETION;
    end else if (s3_depart) begin
      depart = 1'b1;
      completion_push = completion_space;
      if (s3_depart_status == ST_OK) begin
        completion_data = {192'b0, ovw_extent};
        completion_count = 3'd1;
      end
      depart_state = completion_space ? C_FREE : C_PENDING;
    end else if (pending_any && completion_space) begin
      retire = 1'b1;
      completion_push = 1'b1;
      completion_tag = pending_tag;
      completion_status = pending_status;
      if (pending_status == ST_OK) begin
        completion_data = {192'b0, 4'd1, 4'b0, pending_width, pending_new_pba};
        completion_count = 3'd1;
      end
    end
  end

  vmap_bank_completion u_completion (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(completion_push),
    .push_data(completion_data),
    .push_tag(completion_tag),
    .push_count(completion_count),
    .push_status(completion_status),
    .space(completion_space),
    .pop(completion_pop),
    .cpl_valid(cpl_valid),
    .cpl_ready(cpl_ready),
    .cpl_data(cpl_data),
    .cpl_tag(cpl_tag),
    .cpl_count(cpl_count),
    .cpl_status(cpl_status)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_kind <= K_NONE;
    end else if (admit) begin
      s1_kind <= K_WALK;
    end else if (s3_kind == K_ACT) begin
      s1_kind <= K_NONE;
    end else begin
      s1_kind <= s3_kind;
    end
  end

  always_ff @(posedge clk) begin
    s1_slot <= macro_addr;
    s1_command <= s3_command;
    s1_reserve <= s3_reserve;
    if (admit) begin
      s1_ctx <= free_id;
      s1_tag <= walk.root[39:8];
      s1_lba <= walk.lba;
      s1_lba_limit <= {4{admit_lba_limit}};
      s1_range_end <= admit_range_end;
      s1_width <= admit_width;
      s1_lower_offset <= admit_lower_offset;
      s1_far_enable <= walk.lba[31:20] != '0;
      s1_far_limit <= {walk.lba[31:20] - 12'd1, walk.lba[19:0]};
      s1_upper_offset <= admit_upper_offset;
      s1_level <= walk.depth;
      s1_op <= walk.op;
    end else begin
      s1_ctx <= s3_ctx;
      s1_tag <= address_node[39:8];
      s1_lba <= address_lba;
      s1_lba_limit <= {4{address_lba_limit}};
      s1_range_end <= address_range_end;
      s1_width <= address_width;
      s1_lower_offset <= address_lower_offset;
      s1_far_enable <= address_lba[31:20] != '0;
      s1_far_limit <= {address_lba[31:20] - 12'd1, address_lba[19:0]};
      s1_upper_offset <= address_upper_offset;
      s1_level <= address_level;
      s1_op <= address_op;
    end
  end

  // read stage

  logic read_valid;
  logic read_dirty;
  logic read_latched;
  logic read_hit;
  logic read_requested;
  logic read_park;
  logic read_overwrite;
  logic read_acquire;
  logic read_match;
  logic read_selected;
  logic s2_acquiring;

  logic [2:0] select_index;
  logic [3:0][63:0] select_entry;
  logic [3:0][15:0] select_next_start;
  logic [3:1] select_exists;
  logic [20:0] select_start_offset;
  logic [3:0] select_records;

  assign read_valid = slot_valid[s1_slot];
  assign read_dirty = slot_dirty[s1_slot];
  assign read_latched = slot_latched[s1_slot];
  assign read_hit = read_valid & (macro_rdata[31:0] == s1_tag);

  // the latch is checked again here, against the slot actually read, and against an overwrite one
  // stage ahead that takes the latch at the end of this cycle.
  assign s2_acquiring = (s2_kind == K_WALK) & s2_acquire & s2_hit;
  assign read_requested = (install_visible & (install_slot == s1_slot)) | (command_active & (command_slot == s1_slot));
  assign read_park = read_requested | read_latched | (s2_acquiring & (s2_slot == s1_slot));
  assign read_overwrite = (s1_op == OP_OVERWRITE) & (s1_level == 2'd1);
  assign read_acquire = read_overwrite & ~read_park & ~ovw_busy & ~s2_acquiring;

  vmap_bank_select u_select (
    .node(macro_rdata),
    .lba(s1_lba),
    .lba_limit(s1_lba_limit),
    .range_end(s1_range_end),
    .width(s1_width),
    .far_enable(s1_far_enable),
    .far_limit(s1_far_limit),
    .lower_offset(s1_lower_offset),
    .upper_offset(s1_upper_offset),
    .index(select_index),
    .entry(select_entry),
    .next_start(select_next_start),
    .exists(select_exists),
    .start_offset(select_start_offset),
    .records(select_records)
  );

  // read passes of installs and commands
  assign read_selected = ~s1_command | command_whole_bank | (macro_rdata[31:0] == command_tag);
  assign read_match = read_valid & read_selected;
  assign wb_capture = (s1_kind == K_EVICT) & s1_reserve;
  assign wb_capture_load = read_match & read_dirty;
  assign evict_done = (s1_kind == K_EVICT) & ~s1_command;
  assign command_pass_done = (s1_kind == K_EVICT) & s1_command;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_kind <= K_NONE;
    end else begin
      s2_kind <= s1_kind;
    end
  end

  always_ff @(posedge clk) begin
    s2_ctx <= s1_ctx;
    s2_slot <= s1_slot;
    s2_hit <= read_hit;
    s2_park <= read_park;
    s2_acquire <= read_acquire;
    s2_level <= s1_level;
    s2_op <= s1_op;
    s2_width <= s1_width;
    s2_index <= select_index;
    s2_entry <= select_entry;
    s2_next_start <= select_next_start;
    s2_exists <= select_exists;
    s2_start_offset <= select_start_offset;
    s2_records <= select_records;
  end

  // next stage

  logic [3:0][3:0] trim_record_state;
  logic [3:0][15:0] trim_record_blocks;
  logic [3:0][39:0] trim_record_pba;
  logic [3:0] trim_record_present;
  logic [3:0][15:0] trim_gap_blocks;
  logic [3:0] trim_gap_present;
  logic trim_reach;

  vmap_bank_trim u_trim (
    .entry(s2_entry),
    .next_start(s2_next_start),
    .exists(s2_exists),
    .start_offset(s2_start_offset),
    .width(s2_width),
    .record_state(trim_record_state),
    .record_blocks(trim_record_blocks),
    .record_pba(trim_record_pba),
    .record_present(trim_record_present),
    .gap_blocks(trim_gap_blocks),
    .gap_present(trim_gap_present),
    .reach(trim_reach)
  );

  logic [63:0] child;
  logic child_kind_ok;
  logic [7:0] child_slot;
  logic child_requested;
  logic [3:0] hold_status;
  logic hold_dirty;

  logic continue_walk;
  logic continue_hold;
  logic continue_act;
  logic take_latch;
  logic [1:0] act_action;
  logic next_depart;
  logic next_depart_lookup;
  logic next_depart_wait;
  logic [3:0] next_depart_status;

  logic pass_in_flight;
  logic install_evict_ok;
  logic install_fill_ok;
  logic command_ok;

  assign child = s2_entry[0];
  assign child_kind_ok = (s2_level == 2'd2) ? (child[63:62] == KIND_LEAF) : (child[63:62] == KIND_INNER);
  assign child_slot = child[7:0] ^ child[15:8];
  assign child_requested = (install_visible & (install_slot == child_slot)) | (command_active & (command_slot == child_slot));

  assign hold_status = ovw_status;
  assign hold_dirty = ovw_dirty;

  // what the walk or overwrite in this stage does next
  always_comb begin
    continue_walk = 1'b0;
    continue_hold = 1'b0;
    continue_act = 1'b0;
    take_latch = 1'b0;
    act_action = A_WRITE;
    park = 1'b0;
    park_state = C_SLOT;
    miss = 1'b0;
    wb_reserve = 1'b0;
    next_depart = 1'b0;
    next_depart_lookup = 1'b0;
    next_depart_wait = 1'b0;
    next_depart_status = ST_OK;
    if (s2_kind == K_WALK) begin
      if (s2_park) begin
        park = 1'b1;
      end else if (!s2_hit) begin
        miss = 1'b1;
        park = 1'b1;
        park_state = miss_waits ? C_MISS : C_ENTRY;
      end else if (s2_level == 2'd1 && s2_op == OP_LOOKUP) begin
        next_depart = 1'b1;
        next_depart_lookup = 1'b1;
      end else if (s2_level == 2'd1) begin
        if (s2_acquire) begin
          take_latch = 1'b1;
          continue_hold = 1'b1;
        end else begin
          park = 1'b1;
        end
      end else if (!child_kind_ok) begin
        next_depart = 1'b1;
        next_depart_status = ST_ERROR;
      end else begin
        if (child_requested) begin
          park = 1'b1;
        end else begin
          continue_walk = 1'b1;
        end
      end
    end else if (s2_kind == K_HOLD) begin
      next_depart_status = hold_status;
      if (hold_status == ST_OK) begin
        continue_act = 1'b1;
        act_action = A_WRITE;
        next_depart = 1'b1;
      end else if (!hold_dirty) begin
        continue_act = 1'b1;
        act_action = A_DROP;
        next_depart = 1'b1;
        next_depart_wait = 1'b1;
      end else if (wb_available) begin
        continue_act = 1'b1;
        act_action = A_COPY;
        wb_reserve = 1'b1;
        next_depart = 1'b1;
        next_depart_wait = 1'b1;
      end else begin
        continue_hold = 1'b1;
      end
    end
  end

  // a walk that ends with ERROR here also writes its context, which it no longer needs, so that the
  // write enable does not wait for the kind check.
  assign step = (s2_kind == K_WALK) & ~s2_park & s2_hit & (s2_level != 2'd1);
  assign step_node = child[39:0];

  // ring arbitration for a slot that no walk keeps
  assign pass_in_flight = (s3_kind == K_EVICT) | (s3_kind == K_FILL) | (s1_kind == K_EVICT) | (s1_kind == K_FILL)
                        | (s2_kind == K_EVICT) | (s2_kind == K_FILL);
  assign install_evict_ok = install_ready & install_visible_q & ~install_latched_q & install_victim_q & wb_available
                          & ~pass_in_flight;
  assign install_fill_ok = install_ready & install_visible_q & ~install_latched_q & ~install_victim_q & fill_valid
                         & ~pass_in_flight;
  assign command_ok = command_ready & ~command_latched_q & (wb_available | ~command_dirty_q) & ~pass_in_flight;

  always_comb begin
    grant_evict = 1'b0;
    grant_fill = 1'b0;
    grant_command = 1'b0;
    replay_take = 1'b0;
    if (!(continue_walk || continue_hold || continue_act)) begin
      if (install_evict_ok) begin
        grant_evict = 1'b1;
      end else if (install_fill_ok) begin
        grant_fill = 1'b1;
      end else if (command_ok) begin
        grant_command = 1'b1;
      end else if (replay_any) begin
        replay_take = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_kind <= K_NONE;
      s3_depart <= 1'b0;
    end else begin
      s3_depart <= next_depart;
      if (continue_walk) begin
        s3_kind <= K_WALK;
      end else if (continue_hold) begin
        s3_kind <= K_HOLD;
      end else if (continue_act) begin
        s3_kind <= K_ACT;
      end else if (grant_evict || grant_command) begin
        s3_kind <= K_EVICT;
      end else if (grant_fill) begin
        s3_kind <= K_FILL;
      end else if (replay_take) begin
        s3_kind <= K_WALK;
      end else begin
        s3_kind <= K_NONE;
      end
    end
  end

  always_ff @(posedge clk) begin
    s3_command <= grant_command;
    s3_reserve <= grant_evict | (grant_command & command_dirty_q);
    if (continue_walk) begin
      s3_ctx <= s2_ctx;
      s3_slot <= child_slot;
    end else if (continue_hold || continue_act) begin
      s3_ctx <= s2_ctx;
      s3_slot <= s2_slot;
    end else if (grant_evict || grant_fill) begin
      s3_slot <= install_slot;
    end else if (grant_command) begin
      s3_slot <= command_slot;
    end else begin
      s3_ctx <= replay_id;
      s3_slot <= replay_slot;
    end

    s3_depart_ctx <= s2_ctx;
    s3_depart_lookup <= next_depart_lookup;
    s3_depart_wait <= next_depart_wait;
    s3_depart_status <= next_depart_status;
    s3_depart_tag <= next_tag;
    s3_record_state <= trim_record_state;
    s3_record_blocks <= trim_record_blocks;
    s3_record_pba <= trim_record_pba;
    s3_record_present <= trim_record_present;
    s3_gap_blocks <= trim_gap_blocks;
    s3_gap_present <= trim_gap_present;
    s3_reach <= trim_reach;
  end

  // overwrite
  vmap_bank_overwrite u_overwrite (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .capture((s1_kind == K_WALK) & read_acquire),
    .read_data(macro_rdata),
    .take(take_latch),
    .node(next_node),
    .index(s2_index),
    .records(s2_records),
    .record(s2_entry[0]),
    .start_offset(s2_start_offset),
    .next_start(s2_next_start[0]),
    .width(next_width),
    .lba(next_lba),
    .range_end(next_range_end[31:0]),
    .new_pba(next_new_pba),
    .dirty(slot_dirty[s2_slot]),
    .finish(s3_kind == K_ACT),
    .busy(ovw_busy),
    .status(ovw_status),
    .leaf_dirty(ovw_dirty),
    .leaf_node(ovw_node),
    .leaf(ovw_leaf),
    .extent(ovw_extent),
    .updated(ovw_updated)
  );

  always_ff @(posedge clk) begin
    if (continue_act) begin
      ovw_action <= act_action;
    end
  end

  assign wb_copy = (s3_kind == K_ACT) & (ovw_action == A_COPY);

  // A failed overwrite completes after the last beat of every writeback open in the buffer when it departs: its
  // own copy of a dirty leaf, and any writeback of a clean leaf that a command or an eviction loaded before it.
  assign depart_count = wb_copy ? open_after_copy : open_kept;

  // slot state

  always_comb begin
    valid_set = '0;
    valid_clear = '0;
    dirty_set = '0;
    dirty_clear = '0;
    latch_set = '0;
    latch_clear = '0;

    if (s3_kind == K_FILL) begin
      valid_set[s3_slot] = 1'b1;
      dirty_clear[s3_slot] = 1'b1;
    end
    if (s3_kind == K_ACT) begin
      latch_clear[s3_slot] = 1'b1;
      if (ovw_action == A_WRITE) begin
        dirty_set[s3_slot] = 1'b1;
      end else begin
        valid_clear[s3_slot] = 1'b1;
        dirty_clear[s3_slot] = 1'b1;
      end
    end

    // The dirty bit is cleared for every slot a capture selects, clean or invalid as well, which keeps
    // the 256-way reads of slot_valid and slot_dirty off the path to the dirty flops. An invalid
    // slot's dirty bit is never read, and a fill clears it anyway.
    if (s1_kind == K_EVICT) begin
      if (wb_capture && read_selected) begin
        dirty_clear[s1_slot] = 1'b1;
      end
      if (read_match && (!s1_command || command_invalidate)) begin
        valid_clear[s1_slot] = 1'b1;
      end
    end

    if (take_latch) begin
      latch_set[s2_slot] = 1'b1;
    end
  end

  assign valid_next = (slot_valid & ~valid_clear) | valid_set;
  assign dirty_next = (slot_dirty & ~dirty_clear) | dirty_set;
  assign latched_next = (slot_latched & ~latch_clear) | latch_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_dirty <= '0;
      slot_latched <= '0;
    end else begin
      slot_valid <= valid_next;
      slot_dirty <= dirty_next;
      slot_latched <= latched_next;
    end
  end

  // pass grants see the slot bits one cycle late, to keep the 256-way selects off the arbitration path.
  // that is safe because a request is visible two cycles before its grant, so no walk takes the latch
  // behind it, and because slot bits that another pass changes are read only after that pass has left
  // the ring.
  always_ff @(posedge clk) begin
    install_latched_q <= slot_latched[install_slot];
    install_victim_q <= slot_valid[install_slot] & slot_dirty[install_slot];
    command_latched_q <= slot_latched[command_slot];
    command_dirty_q <= slot_valid[command_slot] & slot_dirty[command_slot];
  end

  // walks woken by a fill read it before the next install. until they have, the next install does not
  // claim its slot, because a claim would park them and the install would wait for them for ever.
  assign install_visible = install_active & (fill_hold == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      install_visible_d <= 1'b0;
      install_visible_q <= 1'b0;
    end else begin
      install_visible_d <= install_visible;
      install_visible_q <= install_visible & install_visible_d;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_hold <= '0;
    end else begin
      for (int c = 0; c < WALKS_PER_BANK; c++) begin
        if (fill_written && entry_waiters[c]) begin
          fill_hold[c] <= 1'b1;
        end else if (s1_kind == K_WALK && s1_ctx == 3'(c) && !read_park) begin
          fill_hold[c] <= 1'b0;
        end
      end
    end
  end

  assign slot_event = (s3_kind == K_ACT) | fill_written | (s1_kind == K_EVICT) | (fill_dropped & install_active);

  // units

  vmap_bank_walks u_walks (
    .clk(clk),
    .rst_n(rst_n),
    .admit(admit),
    .admit_open((s3_kind == K_NONE) & free_any),
    .free_any(free_any),
    .free_id(free_id),
    .admit_op(walk.op),
    .admit_tag(walk.tag),
    .admit_lba(walk.lba),
    .admit_lba_limit(admit_lba_limit),
    .admit_range_end(admit_range_end),
    .admit_width(admit_width),
    .admit_new_pba(walk.new_pba),
    .admit_node(walk.root),
    .admit_level(walk.depth),
    .admit_lower_offset(admit_lower_offset),
    .admit_upper_offset(admit_upper_offset),
    .step(step),
    .step_id(s2_ctx),
    .step_node(step_node),
    .step_level(s2_level - 2'd1),
    .step_lower_offset(s2_start_offset),
    .step_upper_offset(s2_next_start[0]),
    .park(park),
    .park_id(s2_ctx),
    .park_state(park_state),
    .park_entry(miss_entry),
    .depart(depart),
    .depart_id(s3_depart_ctx),
    .depart_state(depart_state),
    .depart_status(s3_depart_status),
    .depart_count(depart_count),
    .replay_any(replay_any),
    .replay_id(replay_id),
    .replay_slot(replay_slot),
    .replay_take(replay_take),
    .pending_any(pending_any),
    .pending_id(pending_id),
    .pending_tag(pending_tag),
    .pending_status(pending_status),
    .pending_width(pending_width),
    .pending_new_pba(pending_new_pba),
    .retire(retire),
    .entry_freed(entry_freed),
    .slot_event(slot_event),
    .completion_pop(completion_pop),
    .done_pop(done_pop),
    .entry_waiters(entry_waiters),
    .address_id(s3_ctx),
    .address_node(address_node),
    .address_level(address_level),
    .address_op(address_op),
    .address_lba(address_lba),
    .address_lba_limit(address_lba_limit),
    .address_range_end(address_range_end),
    .address_width(address_width),
    .address_lower_offset(address_lower_offset),
    .address_upper_offset(address_upper_offset),
    .next_id(s2_ctx),
    .next_node(next_node),
    .next_tag(next_tag),
    .next_lba(next_lba),
    .next_range_end(next_range_end),
    .next_width(next_width),
    .next_new_pba(next_new_pba),
    .busy(walks_busy)
  );

  vmap_bank_miss u_miss (
    .clk(clk),
    .rst_n(rst_n),
    .miss(miss),
    .miss_node(next_node),
    .miss_waits(miss_waits),
    .miss_entry(miss_entry),
    .nf_valid(nf_valid),
    .nf_ready(nf_ready),
    .nf_node(nf_node),
    .nf_entry(nf_entry),
    .written_back(written_back),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_entry(fill_entry),
    .fill_header(fill_node[31:0]),
    .fill_dropped(fill_dropped),
    .install_active(install_active),
    .install_ready(install_ready),
    .install_slot(install_slot),
    .install_entry(install_entry),
    .grant_evict(grant_evict),
    .grant_fill(grant_fill),
    .evict_done(evict_done),
    .fill_written(fill_written),
    .entry_freed(entry_freed),
    .invalidate(invalidate),
    .invalidate_all(invalidate_all),
    .invalidate_node(invalidate_node),
    .entry_node(entry_node),
    .entry_fetch(entry_fetch),
    .busy(miss_busy)
  );

  vmap_bank_writeback u_writeback (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .reserve(wb_reserve | grant_evict | (grant_command & command_dirty_q)),
    .capture(wb_capture),
    .capture_load(wb_capture_load),
    .capture_data(macro_rdata),
    .capture_node({macro_rdata[31:0], s1_slot ^ macro_rdata[7:0]}),
    .copy(wb_copy),
    .copy_data(ovw_leaf),
    .copy_node(ovw_node),
    .available(wb_available),
    .wb_valid(wb_valid),
    .wb_ready(wb_ready),
    .wb_node(wb_node),
    .wb_data(wb_data),
    .wb_done(wb_done),
    .entry_node(entry_node),
    .entry_fetch(entry_fetch),
    .written_back(written_back),
    .done_pop(done_pop),
    .open_after(open_after),
    .open_after_copy(open_after_copy),
    .open_kept(open_kept),
    .busy(wb_busy)
  );

  vmap_bank_command u_command (
    .clk(clk),
    .rst_n(rst_n),
    .ctl_valid(ctl_valid),
    .ctl_ready(ctl_ready),
    .ctl_cmd(ctl_cmd),
    .ctl_node(ctl_node),
    .ctl_done(ctl_done),
    .invalidate(invalidate),
    .invalidate_all(invalidate_all),
    .invalidate_node(invalidate_node),
    .pass_active(command_active),
    .pass_ready(command_ready),
    .pass_slot(command_slot),
    .pass_whole_bank(command_whole_bank),
    .pass_invalidate(command_invalidate),
    .pass_tag(command_tag),
    .grant(grant_command),
    .pass_done(command_pass_done),
    .open_after(open_after),
    .done_pop(done_pop),
    .busy(command_busy)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= ~walks_busy & ~miss_busy & ~wb_busy & ~command_busy & ~ovw_busy & ~cpl_valid & ~walk_valid
            & (s3_kind == K_NONE) & (s1_kind == K_NONE) & (s2_kind == K_NONE);
    end
  end

  // macros: key 0 holds the header and keys 0-2, key 1 keys 3-6, payload p records 2p and 2p+1

  vmap_sram_256x128 u_key0 (
    .clk(clk),
    .rst_n(rst_n),
    .ce(macro_ce),
    .we(macro_we),
    .addr(macro_addr),
    .wdata(macro_wdata[127:0]),
    .rdata(macro_rdata[127:0]),
    .bist(bist),
    .bist_fail(bist_fail[0]),
    .bist_fail_addr(bist_fail_addr[7:0])
  );

  vmap_sram_256x128 u_key1 (
    .clk(clk),
    .rst_n(rst_n),
    .ce(macro_ce),
    .we(macro_we),
    .addr(macro_addr),
    .wdata(macro_wdata[255:128]),
    .rdata(macro_rdata[255:128]),
    .bist(bist),
    .bist_fail(bist_fail[1]),
    .bist_fail_addr(bist_fail_addr[15:8])
  );

  vmap_sram_256x128 u_payload0 (
    .clk(clk),
    .rst_n(rst_n),
    .ce(macro_ce),
    .we(macro_we),
    .addr(macro_addr),
    .wdata(macro_wdata[383:256]),
    .rdata(macro_rdata[383:256]),
    .bist(bist),
    .bist_fail(bist_fail[2]),
    .bist_fail_addr(bist_fail_addr[23:16])
  );

  vmap_sram_256x128 u_payload1 (
    .clk(clk),
    .rst_n(rst_n),
    .ce(macro_ce),
    .we(macro_we),
    .addr(macro_addr),
    .wdata(macro_wdata[511:384]),
    .rdata(macro_rdata[511:384]),
    .bist(bist),
    .bist_fail(bist_fail[3]),
    .bist_fail_addr(bist_fail_addr[31:24])
  );

  vmap_sram_256x128 u_payload2 (
    .clk(clk),
    .rst_n(rst_n),
    .ce(macro_ce),
    .we(macro_we),
    .addr(macro_addr),
    .wdata(macro_wdata[639:512]),
    .rdata(macro_rdata[639:512]),
    .bist(bist),
    .bist_fail(bist_fail[4]),
    .bist_fail_addr(bist_fail_addr[39:32])
  );

  vmap_sram_256x128 u_payload3 (
    .clk(clk),
    .rst_n(rst_n),
    .ce(macro_ce),
    .we(macro_we),
    .addr(macro_addr),
    .wdata(macro_wdata[767:640]),
    .rdata(macro_rdata[767:640]),
    .bist(bist),
    .bist_fail(bist_fail[5]),
    .bist_fail_addr(bist_fail_addr[47:40])
  );

endmodule
