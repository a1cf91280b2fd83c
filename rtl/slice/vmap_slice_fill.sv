module vmap_slice_fill
  import vmap_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic port_open,

  input  logic fill_valid_q,
  input  logic [255:0] fill_data_q,
  input  logic [2:0] fill_id_q,
  input  logic [1:0] fill_beat_q,
  input  logic fill_last_q,
  output logic fill_ready,

  output logic [BANKS-1:0] node_valid,
  input  logic [BANKS-1:0] node_ready,
  output logic [1:0] node_entry [BANKS],
  output logic [NODE_BITS-1:0] node_data [BANKS],

  output logic dropped,
  output logic empty
);

  // two node buffers for each bank, written beat by beat in place
  logic [NODE_BITS-1:0] buffer [BANKS][2];
  logic [1:0] buffer_entry [BANKS][2];
  logic [BANKS-1:0] write_slot;
  logic [BANKS-1:0] read_slot;
  logic [1:0] held [BANKS];

  // burst being collected
  logic collecting;
  logic [2:0] collect_id;
  logic [1:0] expected_beat;
  logic fill_ready_d;

  logic beat;
  logic beat_bank;
  logic bank_exists;
  logic in_sequence;
  logic start;
  logic extend;
  logic complete;
  logic abandon;
  logic malformed;
  logic [BANKS-1:0] taken;
  logic [BANKS-1:0] completed;
  logic [1:0] held_next [BANKS];
  logic collecting_next;
  logic [2:0] collect_id_next;
  logic room;
  logic ready_fell;

  assign beat = fill_valid_q & fill_ready_d;
  assign beat_bank = fill_id_q[2];
  assign bank_exists = int'(beat_bank) < BANKS;

  // beat classification
  assign in_sequence = collecting & (fill_beat_q == expected_beat) & (fill_id_q == collect_id)
                     & (fill_last_q == (fill_beat_q == 2'd2));
  assign start = beat & (fill_beat_q == 2'd0) & bank_exists & ~fill_last_q;
  assign extend = beat & (fill_beat_q != 2'd0) & in_sequence;
  assign complete = extend & (fill_beat_q == 2'd2);

  // A collection in progress is abandoned by any beat that does not continue it, and counts as one
  // dropped burst. Beats outside a collection, such as the rest of a burst cut by reset, are ignored
  // without a count, except a first beat that cannot start one.
  assign abandon = beat & collecting & ~extend;
  assign malformed = beat & (fill_beat_q == 2'd0) & ~start;
  assign dropped = abandon | malformed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      collecting <= 1'b0;
      collect_id <= '0;
      expected_beat <= '0;
    end else if (beat) begin
      collecting <= collecting_next;
      collect_id <= collect_id_next;
      expected_beat <= fill_beat_q + 2'd1;
    end
  end

  assign collecting_next = beat ? (start | (extend & ~complete)) : collecting;
  assign collect_id_next = start ? fill_id_q : collect_id;

  // beat writes, each third of a buffer behind its own clock gate
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    for (genvar s = 0; s < 2; s++) begin : g_slot
      logic selected;
      logic [2:0] load;
      logic [2:0] part_clk;
      logic [1:0] entry;

      assign selected = int'(write_slot[b]) == s;
      assign load[0] = start & (int'(beat_bank) == b) & selected;
      assign load[1] = extend & (int'(collect_id[2]) == b) & selected & (fill_beat_q == 2'd1);
      assign load[2] = extend & (int'(collect_id[2]) == b) & selected & (fill_beat_q != 2'd1);

      for (genvar p = 0; p < 3; p++) begin : g_part
        logic [255:0] part;

        vmap_clock_gate u_gate (
          .clk(clk),
          .enable(load[p]),
          .scan_en(scan_en),
          .gclk(part_clk[p])
        );

        always_ff @(posedge part_clk[p]) begin
          part <= fill_data_q;
        end

        assign buffer[b][s][256 * p +: 256] = part;
      end

      always_ff @(posedge part_clk[0]) begin
        entry <= fill_id_q[1:0];
      end

      assign buffer_entry[b][s] = entry;
    end
  end

  // handoff to the banks
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      node_valid[b] = held[b] != 2'd0;
      node_entry[b] = buffer_entry[b][read_slot[b]];
      node_data[b] = buffer[b][read_slot[b]];
      taken[b] = node_valid[b] & node_ready[b];
      completed[b] = complete & (int'(collect_id[2]) == b);
      held_next[b] = held[b] + 2'(completed[b]) - 2'(taken[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= '0;
      read_slot <= '0;
      for (int b = 0; b < BANKS; b++) begin
        held[b] <= '0;
      end
    end else begin
      write_slot <= write_slot ^ completed;
      read_slot <= read_slot ^ taken;
      for (int b = 0; b < BANKS; b++) begin
        held[b] <= held_next[b];
      end
    end
  end

  // Ready is raised only when every bank has a free buffer besides the one being collected. It is
  // taken from registers alone, which covers the beat in the input register as well as the two that
  // may arrive before the top sees ready fall, whichever fills they end or start.
  always_comb begin
    room = 1'b1;
    for (int b = 0; b < BANKS; b++) begin
      if (2'(held[b]) + 2'(collecting && int'(collect_id[2]) == b) > 2'd1) begin
        room = 1'b0;
      end
    end
  end

  assign ready_fell = fill_ready_d & ~fill_ready;

  always_ff @(posedge clk) begin
    fill_ready <= port_open & ~ready_fell & room;
    fill_ready_d <= port_open & fill_ready;
  end

  always_comb begin
    empty = ~collecting & ~beat;
    for (int b = 0; b < BANKS; b++) begin
      if (held[b] != 2'd0) begin
        empty = 1'b0;
      end
    end
  end

endmodule
