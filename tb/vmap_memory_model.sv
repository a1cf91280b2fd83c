module vmap_memory_model
  import vmap_pkg::*;
  import vmap_ref_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic nf_valid,
  output logic nf_ready,
  input  logic [63:0] nf_addr,
  input  logic [5:0] nf_id,

  output logic fill_valid,
  input  logic fill_ready,
  output logic [255:0] fill_data,
  output logic [5:0] fill_id,
  output logic [1:0] fill_beat,
  output logic fill_last,

  input  logic wb_valid,
  output logic wb_ready,
  input  logic [255:0] wb_data,
  input  logic [63:0] wb_addr,
  input  logic [1:0] wb_beat,
  input  logic wb_last
);

  timeunit 1ns;
  timeprecision 1ps;

  typedef struct {
    addr_t address;
    bit [5:0] id;
    node_t node;
    longint due;
    bit held;
    bit [5:0] order;
    int beats;
    bit stray;
    bit last_first;
  } fetch_t;

  // settings a test may change
  int latency_min = 12;
  int latency_max = 40;
  int nf_ready_percent = 100;
  int wb_ready_percent = 100;
  int beat_gap_percent = 0;
  bit wb_stall = 0;
  bit hold_fills = 0;
  addr_t hold_list [$];
  bit check_ids = 1;
  bit stop_fills = 0;
  int wb_beats_allowed = -1;

  // what was seen
  longint cycle = 0;
  int fetches = 0;
  int fills = 0;
  int fills_sent_beats = 0;
  int writebacks = 0;
  int errors = 0;
  int fetch_count [addr_t];
  longint fetch_cycle [addr_t];
  int writeback_count [addr_t];
  longint writeback_cycle [addr_t];
  longint fill_start_cycle [addr_t];
  int expected_slice [addr_t];
  int expected_bank [addr_t];
  bit [5:0] last_fetch_id [addr_t];

  fetch_t pending [$];
  fetch_t burst;
  bit burst_active = 0;
  int burst_beat = 0;

  bit wb_collecting = 0;
  addr_t wb_address;
  node_t wb_node;
  int wb_next_beat = 0;

  bit armed = 0;
  bit verbose = 0;

  initial begin
    nf_ready = 0;
    fill_valid = 0;
    fill_data = '0;
    fill_id = '0;
    fill_beat = '0;
    fill_last = 0;
    wb_ready = 0;
  end

  function automatic void report(string text);
    errors++;
    $display("ERROR %0.3f ns memory: %s", $realtime, text);
  endfunction

  function automatic bit is_held(addr_t address);
    if (hold_fills) begin
      return 1;
    end
    foreach (hold_list[i]) begin
      if (hold_list[i] == address) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // releases held fills of one node, due after the given delay
  function automatic void release_node(addr_t address, int delay);
    foreach (hold_list[i]) begin
      if (hold_list[i] == address) begin
        hold_list.delete(i);
        break;
      end
    end
    foreach (pending[i]) begin
      if (pending[i].address == address) begin
        pending[i].held = 0;
        pending[i].due = cycle + delay;
      end
    end
  endfunction

  function automatic void release_all();
    hold_fills = 0;
    hold_list.delete();
    foreach (pending[i]) begin
      pending[i].held = 0;
    end
  endfunction

  function automatic int waiting(addr_t address);
    int total;
    total = 0;
    foreach (pending[i]) begin
      if (pending[i].address == address && !pending[i].stray) begin
        total++;
      end
    end
    return total;
  endfunction

  function automatic int pending_count();
    return pending.size() + (burst_active ? 1 : 0);
  endfunction

  // beats the tile never asked for, in the given index order (two bits an entry, first in bits 1:0)
  function automatic void inject(bit [5:0] id, node_t node, bit [5:0] order = 6'b10_01_00, int beats = 3,
                                 bit last_first = 0);
    fetch_t item;
    item.address = '0;
    item.id = id;
    item.node = node;
    item.due = cycle;
    item.held = 0;
    item.order = order;
    item.beats = beats;
    item.stray = 1;
    item.last_first = last_first;
    pending.push_front(item);
  endfunction

  // a fetch stays outstanding until the last beat of its fill has transferred
  function automatic bit id_outstanding(bit [5:0] id);
    if (burst_active && !burst.stray && burst.id == id) begin
      return 1;
    end
    foreach (pending[i]) begin
      if (!pending[i].stray && pending[i].id == id) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic int pick();
    int ready [$];
    foreach (pending[i]) begin
      if (!pending[i].held && pending[i].due <= cycle) begin
        ready.push_back(i);
      end
    end
    if (ready.size() == 0) begin
      return -1;
    end
    if (pending[ready[0]].stray) begin
      return ready[0];
    end
    return ready[random_below(ready.size())];
  endfunction

  function automatic void accept_fetch();
    fetch_t item;
    addr_t address;
    string problem;
    address = nf_addr[39:0];
    fetches++;
    if (nf_addr[63:40] != 0) begin
      report($sformatf("fetch address %h has upper bits set", nf_addr));
    end
    problem = model.fetch(address);
    if (problem != "") begin
      report(problem);
    end
    if (wb_collecting && wb_address == address) begin
      report($sformatf("fetch of %h accepted while its writeback is half sent", address));
    end
    if (id_outstanding(nf_id)) begin
      report($sformatf("fetch of %h with id %b while a fetch with that id is still unanswered", address, nf_id));
    end
    if (check_ids && expected_slice.exists(address)) begin
      if (nf_id[5:4] != expected_slice[address][1:0] || nf_id[3:2] != expected_bank[address][1:0]) begin
        report($sformatf("fetch of %h with id %b, expected slice %0d bank %0d", address, nf_id,
                         expected_slice[address], expected_bank[address]));
      end
    end
    fetch_count[address] = fetch_count.exists(address) ? fetch_count[address] + 1 : 1;
    fetch_cycle[address] = cycle;
    last_fetch_id[address] = nf_id;
    if (verbose) begin
      $display("%0d fetch %h id %b", cycle, address, nf_id);
    end
    item.address = address;
    item.id = nf_id;
    item.node = model.has_node(address) ? model.memory[address] : '0;
    item.due = cycle + latency_min + random_below(latency_max - latency_min + 1);
    item.held = is_held(address);
    item.order = 6'b10_01_00;
    item.beats = 3;
    item.stray = 0;
    item.last_first = 0;
    pending.push_back(item);
  endfunction

  function automatic void accept_writeback_beat();
    string problem;
    if (wb_beat == 0) begin
      if (wb_collecting) begin
        report($sformatf("writeback of %h cut short at beat %0d", wb_address, wb_next_beat));
      end
      wb_collecting = 1;
      wb_address = wb_addr[39:0];
      wb_next_beat = 0;
      wb_node = '0;
    end
    if (!wb_collecting) begin
      report($sformatf("writeback beat %0d with no beat 0", wb_beat));
      return;
    end
    if (wb_beat != wb_next_beat[1:0] || wb_addr[39:0] != wb_address || wb_addr[63:40] != 0) begin
      report($sformatf("writeback beat %0d of %h out of order (expected beat %0d of %h)", wb_beat, wb_addr,
                       wb_next_beat, wb_address));
    end
    if (wb_last != (wb_beat == 2)) begin
      report($sformatf("writeback beat %0d with last %b", wb_beat, wb_last));
    end
    wb_node[256 * wb_beat +: 256] = wb_data;
    wb_next_beat++;
    if (wb_last) begin
      wb_collecting = 0;
      writebacks++;
      problem = model.writeback(wb_address, wb_node);
      if (problem != "") begin
        report(problem);
      end
      writeback_count[wb_address] = writeback_count.exists(wb_address) ? writeback_count[wb_address] + 1 : 1;
      writeback_cycle[wb_address] = cycle;
      if (verbose) begin
        $display("%0d writeback %h", cycle, wb_address);
      end
    end
  endfunction

  always @(posedge clk) begin
    cycle++;

    if (!rst_n) begin
      // a core reset discards every accepted fetch and its fill, and any half-received writeback
      pending.delete();
      burst_active = 0;
      wb_collecting = 0;
      fill_valid <= 0;
      fill_last <= 0;
      nf_ready <= random_below(100) < nf_ready_percent;
      wb_ready <= 0;
    end else begin

      // transfers at this edge
      if (armed && nf_valid && nf_ready) begin
        accept_fetch();
      end
      if (armed && wb_valid && wb_ready) begin
        accept_writeback_beat();
      end
      if (burst_active && fill_valid && fill_ready) begin
        fills_sent_beats++;
        burst_beat++;
        if (burst_beat >= burst.beats) begin
          burst_active = 0;
          if (!burst.stray) begin
            fills++;
          end
        end
      end

      // next fill beat
      if (!burst_active && !stop_fills) begin
        int index;
        index = pick();
        if (index >= 0) begin
          burst = pending[index];
          pending.delete(index);
          burst_active = 1;
          burst_beat = 0;
          if (!burst.stray) begin
            fill_start_cycle[burst.address] = cycle;
          end
          if (verbose) begin
            $display("%0d fill %h id %b%s", cycle, burst.address, burst.id, burst.stray ? " (injected)" : "");
          end
        end
      end
      if (stop_fills) begin
        fill_valid <= 0;
        fill_last <= 0;
      end else if (burst_active && !(fill_valid && !fill_ready) && random_below(100) < beat_gap_percent) begin
        fill_valid <= 0;
      end else if (burst_active) begin
        bit [1:0] index;
        index = burst.order[2 * burst_beat +: 2];
        fill_valid <= 1;
        fill_id <= burst.id;
        fill_beat <= index;
        fill_last <= (index == 2) || burst.last_first && burst_beat == 0;
        fill_data <= burst.node[256 * index +: 256];
      end else begin
        fill_valid <= 0;
        fill_last <= 0;
      end

      nf_ready <= random_below(100) < nf_ready_percent;
      if (wb_valid && wb_ready && wb_beats_allowed > 0) begin
        wb_beats_allowed--;
      end
      wb_ready <= !wb_stall && wb_beats_allowed != 0 && random_below(100) < wb_ready_percent;
    end
  end

endmodule
