module vmap_bank_select
  import vmap_pkg::*;
(
  input  logic [NODE_BITS-1:0] node,
  input  logic [31:0] lba,
  input  logic [3:0][31:0] lba_limit,
  input  logic [32:0] range_end,
  input  logic [15:0] width,
  input  logic far_enable,
  input  logic [31:0] far_limit,
  input  logic [20:0] lower_offset,
  input  logic [15:0] upper_offset,

  output logic [2:0] index,
  output logic [3:0][63:0] entry,
  output logic [3:0][15:0] next_start,
  output logic [3:1] exists,
  output logic [20:0] start_offset,
  output logic [3:0] records
);

  logic [KEYS-1:0][31:0] key;
  logic [CHILDREN-1:0][63:0] payload;
  logic [3:0][KEYS-1:0] at_most;
  logic [KEYS-1:0] used;
  logic [3:0][CHILDREN-1:0] pick;

  logic [KEYS-1:0][15:0] relative;
  logic [CHILDREN-1:0][15:0] next_position;
  logic [CHILDREN-1:0][20:0] start_position;

  // fields
  always_comb begin
    for (int k = 0; k < KEYS; k++) begin
      key[k] = node[32 * k + 32 +: 32];
    end
    for (int c = 0; c < CHILDREN; c++) begin
      payload[c] = node[256 + 64 * c +: 64];
    end
  end

  // all seven compares run side by side straight off the macro outputs. lba_limit is lba with
  // 0xffffffff lowered by one, so an unused key never counts as at most lba. each window position has
  // its own compares, fed by its own register copy of the limit, so that a select line drives about a
  // hundred loads instead of four hundred.
  always_comb begin
    for (int g = 0; g < 4; g++) begin
      for (int k = 0; k < KEYS; k++) begin
        at_most[g][k] = key[k] <= lba_limit[g];
      end
    end
    for (int k = 0; k < KEYS; k++) begin
      used[k] = key[k] != 32'hffff_ffff;
    end
  end

  // one-hot child select from the thermometer code
  always_comb begin
    for (int g = 0; g < 4; g++) begin
      pick[g][0] = ~at_most[g][0];
      for (int c = 1; c < KEYS; c++) begin
        pick[g][c] = at_most[g][c - 1] & ~at_most[g][c];
      end
      pick[g][CHILDREN - 1] = at_most[g][KEYS - 1];
    end
  end

  assign index[0] = pick[0][1] | pick[0][3] | pick[0][5] | pick[0][7];
  assign index[1] = pick[0][2] | pick[0][3] | pick[0][6] | pick[0][7];
  assign index[2] = pick[0][4] | pick[0][5] | pick[0][6] | pick[0][7];

  // offsets from lba are formed for every key position before the select, so the select only
  // carries them. a key at or past the range end reads as the width.
  always_comb begin
    for (int k = 0; k < KEYS; k++) begin
      relative[k] = ({1'b0, key[k]} >= range_end) ? width : (key[k][15:0] - lba[15:0]);
    end
    for (int c = 0; c < KEYS; c++) begin
      next_position[c] = used[c] ? relative[c] : upper_offset;
    end
    next_position[CHILDREN - 1] = upper_offset;
  end

  // a record that starts 2^20 or more below lba cannot reach it. far_limit is lba - 2^20, set up one
  // stage early, so the test is a compare and not a full subtract.
  always_comb begin
    logic [19:0] behind;
    start_position[0] = lower_offset;
    for (int c = 1; c < CHILDREN; c++) begin
      behind = lba[19:0] - key[c - 1][19:0];
      start_position[c] = {far_enable & (key[c - 1] <= far_limit), behind};
    end
  end

  // window of four records or children from the selected one
  always_comb begin
    entry = '0;
    next_start = '0;
    exists = '0;
    start_offset = '0;
    for (int c = 0; c < CHILDREN; c++) begin
      start_offset = start_offset | ({21{pick[0][c]}} & start_position[c]);
      for (int w = 0; w < 4; w++) begin
        if (c + w < CHILDREN) begin
          entry[w] = entry[w] | ({64{pick[w][c]}} & payload[c + w]);
          next_start[w] = next_start[w] | ({16{pick[w][c]}} & next_position[c + w]);
        end
      end
      for (int w = 1; w < 4; w++) begin
        if (c + w - 1 < KEYS) begin
          exists[w] = exists[w] | (pick[w][c] & used[c + w - 1]);
        end
      end
    end
  end

  // records in the leaf, for the overwrite
  always_comb begin
    records = 4'd1;
    for (int k = 0; k < KEYS; k++) begin
      records = records + 4'(used[k]);
    end
  end

endmodule
