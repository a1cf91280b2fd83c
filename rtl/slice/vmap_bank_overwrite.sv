module vmap_bank_overwrite
  import vmap_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // leaf read by an overwrite that may take the latch
  input  logic capture,
  input  logic [NODE_BITS-1:0] read_data,

  // the latch is taken in the next stage
  input  logic take,
  input  logic [39:0] node,
  input  logic [2:0] index,
  input  logic [3:0] records,
  input  logic [63:0] record,
  input  logic [20:0] start_offset,
  input  logic [15:0] next_start,
  input  logic [15:0] width,
  input  logic [31:0] lba,
  input  logic [31:0] range_end,
  input  logic [39:0] new_pba,
  input  logic dirty,

  // the address-stage action ends the overwrite
  input  logic finish,

  output logic busy,
  output logic [3:0] status,
  output logic leaf_dirty,
  output logic [39:0] leaf_node,
  output logic [NODE_BITS-1:0] leaf,
  output logic [63:0] extent,
  output logic [NODE_BITS-1:0] updated
);

  logic leaf_clk;
  logic take_clk;
  logic [2:0] split_index;
  logic [3:0] split_records;
  logic [3:0] state;
  logic [19:0] blocks;
  logic [39:0] pba;
  logic [20:0] offset;
  logic [15:0] next;
  logic [15:0] split_width;
  logic [31:0] split_lba;
  logic [31:0] split_end;
  logic [39:0] split_new_pba;

  logic [20:0] available;
  logic [21:0] room;
  logic contained;
  logic lba_key_end;
  logic range_key_end;
  logic [19:0] head_blocks;
  logic [19:0] tail_blocks;
  logic [39:0] tail_pba;

  logic full;
  logic [CHILDREN-1:0][6:0] split_record_pick;
  logic [KEYS-1:0][5:0] split_key_pick;
  logic [CHILDREN-1:0][6:0] record_pick;
  logic [KEYS-1:0][5:0] key_pick;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (take) begin
      busy <= 1'b1;
    end else if (finish) begin
      busy <= 1'b0;
    end
  end

  // the whole leaf is kept from the read stage, before the hit is known
  vmap_clock_gate u_leaf_gate (
    .clk(clk),
    .enable(capture),
    .scan_en(scan_en),
    .gclk(leaf_clk)
  );

  always_ff @(posedge leaf_clk) begin
    leaf <= read_data;
  end

  vmap_clock_gate u_take_gate (
    .clk(clk),
    .enable(take),
    .scan_en(scan_en),
    .gclk(take_clk)
  );

  always_ff @(posedge take_clk) begin
    leaf_node <= node;
    leaf_dirty <= dirty;
    split_index <= index;
    split_records <= records;
    state <= record[63:60];
    blocks <= record[59:40];
    pba <= record[39:0];
    offset <= start_offset;
    next <= next_start;
    split_width <= width;
    split_lba <= lba;
    split_end <= range_end;
    split_new_pba <= new_pba;
  end

  // the split is worked out in two registered steps while the overwrite makes its holding pass, so
  // its results are ready when the pass reaches the next stage three cycles after the latch is taken.
  assign available = {1'b0, blocks} - {1'b0, offset[19:0]};
  assign room = {1'b0, available} - {6'b0, split_width};

  always_ff @(posedge clk) begin
    contained <= ~offset[20] & ~available[20] & (available != '0) & ~room[21] & (next == split_width);
    lba_key_end <= (split_lba == 32'hffff_ffff) & (offset[19:0] != '0);
    range_key_end <= split_end == 32'hffff_ffff;
    head_blocks <= offset[19:0];
    tail_blocks <= room[19:0];
    tail_pba <= pba + {20'b0, offset[19:0]} + {24'b0, split_width};
  end

  vmap_bank_split u_split (
    .index(split_index),
    .records(split_records),
    .head_blocks(head_blocks),
    .tail_blocks(tail_blocks),
    .full(full),
    .record_pick(split_record_pick),
    .key_pick(split_key_pick)
  );

  always_ff @(posedge clk) begin
    record_pick <= split_record_pick;
    key_pick <= split_key_pick;
    // A new record or tail that would start at 0xFFFFFFFF needs a key that reads as unused, so it gives SPAN.
    status <= (~contained | lba_key_end | (range_key_end & (tail_blocks != '0))) ? ST_SPAN
            : (full ? ST_LEAF_FULL : ST_OK);
  end

  assign extent = {4'd1, 4'b0, split_width, split_new_pba};

  vmap_bank_rebuild u_rebuild (
    .leaf(leaf),
    .record_pick(record_pick),
    .key_pick(key_pick),
    .head({state, head_blocks, pba}),
    .fresh(extent),
    .tail({state, tail_blocks, tail_pba}),
    .lba(split_lba),
    .range_end(split_end),
    .updated(updated)
  );

endmodule
