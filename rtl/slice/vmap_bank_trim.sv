module vmap_bank_trim
  import vmap_pkg::*;
(
  input  logic [3:0][63:0] entry,
  input  logic [3:0][15:0] next_start,
  input  logic [3:1] exists,
  input  logic [20:0] start_offset,
  input  logic [15:0] width,

  // lookup pieces: record j, then the gap behind it
  output logic [3:0][3:0] record_state,
  output logic [3:0][15:0] record_blocks,
  output logic [3:0][39:0] record_pba,
  output logic [3:0] record_present,
  output logic [3:0][15:0] gap_blocks,
  output logic [3:0] gap_present,
  output logic reach
);

  logic [3:0][19:0] blocks;
  logic [3:0][39:0] pba;
  logic [3:0][3:0] state;

  logic [19:0] offset;
  logic offset_big;
  logic [20:0] available;
  logic first_present;
  logic [21:0] first_gap;
  logic [39:0] first_pba;

  logic [3:1][16:0] span;
  logic [3:1][21:0] spare;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      blocks[j] = entry[j][59:40];
      pba[j] = entry[j][39:0];
      state[j] = entry[j][63:60];
    end
  end

  // first record, entered at lba
  assign offset = start_offset[19:0];
  assign offset_big = start_offset[20];
  assign available = {1'b0, blocks[0]} - {1'b0, offset};
  assign first_present = ~offset_big & ~available[20] & (available != '0);
  assign first_gap = {6'b0, next_start[0]} + {2'b0, offset} - {2'b0, blocks[0]};
  assign first_pba = pba[0] + {20'b0, offset};

  always_comb begin
    if (!first_present) begin
      record_blocks[0] = '0;
      record_present[0] = 1'b0;
      gap_blocks[0] = next_start[0];
      gap_present[0] = next_start[0] != '0;
    end else if (!first_gap[21]) begin
      record_blocks[0] = available[15:0];
      record_present[0] = 1'b1;
      gap_blocks[0] = first_gap[15:0];
      gap_present[0] = first_gap != '0;
    end else begin
      record_blocks[0] = next_start[0];
      record_present[0] = next_start[0] != '0;
      gap_blocks[0] = '0;
      gap_present[0] = 1'b0;
    end
  end

  // later records start inside the range or at its end
  always_comb begin
    for (int j = 1; j < 4; j++) begin
      span[j] = {1'b0, next_start[j]} - {1'b0, next_start[j - 1]};
      spare[j] = {6'b0, next_start[j]} - {6'b0, next_start[j - 1]} - {2'b0, blocks[j]};
      if (!exists[j]) begin
        record_blocks[j] = '0;
        record_present[j] = 1'b0;
        gap_blocks[j] = '0;
        gap_present[j] = 1'b0;
      end else if (!spare[j][21]) begin
        record_blocks[j] = blocks[j][15:0];
        record_present[j] = blocks[j] != '0;
        gap_blocks[j] = spare[j][15:0];
        gap_present[j] = spare[j] != '0;
      end else begin
        record_blocks[j] = span[j][15:0];
        record_present[j] = span[j] != '0;
        gap_blocks[j] = '0;
        gap_present[j] = 1'b0;
      end
    end
  end

  // holes return pba 0
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      record_state[j] = state[j];
      record_pba[j] = (state[j] == 4'd0) ? 40'd0 : ((j == 0) ? first_pba : pba[j]);
    end
  end

  // the range is covered when the last record of the window ends at or beyond it
  always_comb begin
    if (exists[3]) begin
      reach = next_start[3] == width;
    end else if (exists[2]) begin
      reach = next_start[2] == width;
    end else if (exists[1]) begin
      reach = next_start[1] == width;
    end else begin
      reach = next_start[0] == width;
    end
  end

endmodule
