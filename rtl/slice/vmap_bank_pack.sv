module vmap_bank_pack
  import vmap_pkg::*;
(
  input  logic [3:0][3:0] record_state,
  input  logic [3:0][15:0] record_blocks,
  input  logic [3:0][39:0] record_pba,
  input  logic [3:0] record_present,
  input  logic [3:0][15:0] gap_blocks,
  input  logic [3:0] gap_present,
  input  logic reach,

  output logic [255:0] data,
  output logic [2:0] count,
  output logic [3:0] status
);

  logic [7:0][63:0] piece;
  logic [7:0] present;
  logic [7:0][3:0] rank;
  logic [3:0] total;

  // pieces in leaf order
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      piece[2 * j] = {record_state[j], 4'b0, record_blocks[j], record_pba[j]};
      piece[2 * j + 1] = {4'b0, 4'b0, gap_blocks[j], 40'b0};
      present[2 * j] = record_present[j];
      present[2 * j + 1] = gap_present[j];
    end
  end

  // position of each piece among the present ones
  always_comb begin
    logic [3:0] seen;
    seen = '0;
    for (int p = 0; p < 8; p++) begin
      rank[p] = seen;
      seen = seen + 4'(present[p]);
    end
    total = seen;
  end

  // piece p can only land in extent p/2 to min(p, 3)
  always_comb begin
    data = '0;
    for (int e = 0; e < 4; e++) begin
      for (int p = e; p <= 2 * e + 1; p++) begin
        if (present[p] && rank[p] == 4'(e)) begin
          data[64 * e +: 64] = data[64 * e +: 64] | piece[p];
        end
      end
    end
  end

  assign count = (total > 4'd4) ? 3'd4 : total[2:0];
  assign status = (reach && total <= 4'd4) ? ST_OK : ST_MORE;

endmodule
