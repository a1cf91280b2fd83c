module vmap_bank_rebuild
  import vmap_pkg::*;
(
  input  logic [NODE_BITS-1:0] leaf,
  input  logic [CHILDREN-1:0][6:0] record_pick,
  input  logic [KEYS-1:0][5:0] key_pick,
  input  logic [63:0] head,
  input  logic [63:0] fresh,
  input  logic [63:0] tail,
  input  logic [31:0] lba,
  input  logic [31:0] range_end,
  output logic [NODE_BITS-1:0] updated
);

  logic [KEYS-1:0][31:0] key;
  logic [CHILDREN-1:0][63:0] payload;

  always_comb begin
    for (int k = 0; k < KEYS; k++) begin
      key[k] = leaf[32 * k + 32 +: 32];
    end
    for (int c = 0; c < CHILDREN; c++) begin
      payload[c] = leaf[256 + 64 * c +: 64];
    end
  end

  // one level of and-or under the registered picks
  always_comb begin
    updated[31:0] = leaf[31:0];
    for (int p = 0; p < CHILDREN; p++) begin
      logic [63:0] value;
      value = ({64{record_pick[p][0]}} & payload[p]) | ({64{record_pick[p][3]}} & head)
            | ({64{record_pick[p][4]}} & fresh) | ({64{record_pick[p][5]}} & tail);
      if (p >= 1) begin
        value = value | ({64{record_pick[p][1]}} & payload[p - 1]);
      end
      if (p >= 2) begin
        value = value | ({64{record_pick[p][2]}} & payload[p - 2]);
      end
      updated[256 + 64 * p +: 64] = value;
    end
    for (int k = 0; k < KEYS; k++) begin
      logic [31:0] value;
      value = ({32{key_pick[k][0]}} & key[k]) | ({32{key_pick[k][3]}} & lba)
            | ({32{key_pick[k][4]}} & range_end) | {32{key_pick[k][5]}};
      if (k >= 1) begin
        value = value | ({32{key_pick[k][1]}} & key[k - 1]);
      end
      if (k >= 2) begin
        value = value | ({32{key_pick[k][2]}} & key[k - 2]);
      end
      updated[32 * k + 32 +: 32] = value;
    end
  end

endmodule
