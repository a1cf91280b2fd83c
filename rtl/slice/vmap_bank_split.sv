module vmap_bank_split
  import vmap_pkg::*;
(
  input  logic [2:0] index,
  input  logic [3:0] records,
  input  logic [19:0] head_blocks,
  input  logic [19:0] tail_blocks,

  output logic full,
  output logic [CHILDREN-1:0][6:0] record_pick,
  output logic [KEYS-1:0][5:0] key_pick
);

  // record sources, one-hot
  localparam int R_OLD = 0;
  localparam int R_BEHIND1 = 1;
  localparam int R_BEHIND2 = 2;
  localparam int R_HEAD = 3;
  localparam int R_NEW = 4;
  localparam int R_TAIL = 5;
  localparam int R_ZERO = 6;

  // key sources, one-hot
  localparam int K_OLD = 0;
  localparam int K_BEHIND1 = 1;
  localparam int K_BEHIND2 = 2;
  localparam int K_LBA = 3;
  localparam int K_END = 4;
  localparam int K_UNUSED = 5;

  logic has_head;
  logic has_tail;
  logic [1:0] shift;
  logic [3:0] total;

  assign has_head = head_blocks != '0;
  assign has_tail = tail_blocks != '0;
  assign shift = 2'(has_head) + 2'(has_tail);
  assign total = records + 4'(shift);
  assign full = total > 4'(CHILDREN);

  // record p: unchanged below the split, then head, new and tail, then the rest moved up
  always_comb begin
    for (int p = 0; p < CHILDREN; p++) begin
      record_pick[p] = '0;
      if (4'(p) >= total) begin
        record_pick[p][R_ZERO] = 1'b1;
      end else if (p < int'(index)) begin
        record_pick[p][R_OLD] = 1'b1;
      end else if (p == int'(index)) begin
        record_pick[p][has_head ? R_HEAD : R_NEW] = 1'b1;
      end else if (p == int'(index) + 1 && shift != 2'd0) begin
        record_pick[p][has_head ? R_NEW : R_TAIL] = 1'b1;
      end else if (p == int'(index) + 2 && shift == 2'd2) begin
        record_pick[p][R_TAIL] = 1'b1;
      end else if (shift == 2'd2) begin
        record_pick[p][R_BEHIND2] = 1'b1;
      end else if (shift == 2'd1) begin
        record_pick[p][R_BEHIND1] = 1'b1;
      end else begin
        record_pick[p][R_OLD] = 1'b1;
      end
    end
  end

  // key k holds the start of record k+1
  always_comb begin
    for (int k = 0; k < KEYS; k++) begin
      key_pick[k] = '0;
      if (4'(k + 1) >= total) begin
        key_pick[k][K_UNUSED] = 1'b1;
      end else if (k + 1 <= int'(index)) begin
        key_pick[k][K_OLD] = 1'b1;
      end else if (k == int'(index) && shift != 2'd0) begin
        key_pick[k][has_head ? K_LBA : K_END] = 1'b1;
      end else if (k == int'(index) + 1 && shift == 2'd2) begin
        key_pick[k][K_END] = 1'b1;
      end else if (shift == 2'd2) begin
        key_pick[k][K_BEHIND2] = 1'b1;
      end else if (shift == 2'd1) begin
        key_pick[k][K_BEHIND1] = 1'b1;
      end else begin
        key_pick[k][K_OLD] = 1'b1;
      end
    end
  end

endmodule
