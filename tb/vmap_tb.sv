module vmap_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import vmap_pkg::*;
  import vmap_ref_pkg::*;

  // register map
  localparam bit [11:0] REG_ID = 12'h800;
  localparam bit [11:0] REG_CMD = 12'h801;
  localparam bit [11:0] REG_CMD_NODE_LO = 12'h802;
  localparam bit [11:0] REG_CMD_NODE_HI = 12'h803;
  localparam bit [11:0] REG_STATUS = 12'h804;
  localparam bit [11:0] REG_FILL_DROP = 12'h808;
  localparam bit [11:0] REG_FILL_DROP_TOP = 12'h80c;
  localparam bit [11:0] REG_DUP_TAG = 12'h80d;
  localparam bit [11:0] REG_BIST_CTRL = 12'h810;
  localparam bit [11:0] REG_BIST_FAIL = 12'h811;
  localparam bit [11:0] REG_BIST_RESULT = 12'h840;
  localparam bit [31:0] ID_VALUE = 32'ha570_0041;
  localparam bit [31:0] IDCODE_VALUE = 32'h0a57_0001;

  localparam bit [3:0] IR_IDCODE = 4'b0001;
  localparam bit [3:0] IR_BIST = 4'b0100;
  localparam bit [3:0] IR_SCAN_MODE = 4'b0101;
  localparam bit [3:0] IR_BYPASS = 4'b1111;

  localparam int MACROS = 30;
  localparam int RST_CYCLES = 16;
  localparam int REG_RST_CYCLES = 8;
  localparam int TRST_CYCLES = 2;
  localparam int REG_ACK_FALL_EDGES = 3;

  // clocks and resets
  logic clk = 0;
  logic reg_clk = 0;
  logic tck = 0;
  logic rst_n = 0;
  logic reg_rst_n = 0;
  logic trst_n = 0;
  real clk_period = 0.714;
  real reg_period = 5.0;
  real tck_period = 20.0;

  // ports
  logic req_valid;
  logic req_ready;
  logic [127:0] req_data;
  logic cpl_valid;
  logic cpl_ready;
  logic [255:0] cpl_data;
  logic [5:0] cpl_tag;
  logic [2:0] cpl_count;
  logic [3:0] cpl_status;
  logic nf_valid;
  logic nf_ready;
  logic [63:0] nf_addr;
  logic [5:0] nf_id;
  logic fill_valid;
  logic fill_ready;
  logic [255:0] fill_data;
  logic [5:0] fill_id;
  logic [1:0] fill_beat;
  logic fill_last;
  logic wb_valid;
  logic wb_ready;
  logic [255:0] wb_data;
  logic [63:0] wb_addr;
  logic [1:0] wb_beat;
  logic wb_last;
  logic reg_req;
  logic reg_ack;
  logic reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic tms;
  logic tdi;
  logic tdo;
  logic scan_en = 0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  vmap_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_data(req_data),
    .cpl_valid(cpl_valid),
    .cpl_ready(cpl_ready),
    .cpl_data(cpl_data),
    .cpl_tag(cpl_tag),
    .cpl_count(cpl_count),
    .cpl_status(cpl_status),
    .nf_valid(nf_valid),
    .nf_ready(nf_ready),
    .nf_addr(nf_addr),
    .nf_id(nf_id),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_data(fill_data),
    .fill_id(fill_id),
    .fill_beat(fill_beat),
    .fill_last(fill_last),
    .wb_valid(wb_valid),
    .wb_ready(wb_ready),
    .wb_data(wb_data),
    .wb_addr(wb_addr),
    .wb_beat(wb_beat),
    .wb_last(wb_last),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  vmap_memory_model u_memory (
    .clk(clk),
    .rst_n(rst_n),
    .nf_valid(nf_valid),
    .nf_ready(nf_ready),
    .nf_addr(nf_addr),
    .nf_id(nf_id),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_data(fill_data),
    .fill_id(fill_id),
    .fill_beat(fill_beat),
    .fill_last(fill_last),
    .wb_valid(wb_valid),
    .wb_ready(wb_ready),
    .wb_data(wb_data),
    .wb_addr(wb_addr),
    .wb_beat(wb_beat),
    .wb_last(wb_last)
  );

  vmap_reg_driver u_registers (
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata)
  );

  vmap_tap_driver u_tap (
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo)
  );

  // the three clocks are asynchronous to one another
  initial begin
    if ($value$plusargs("period_ns=%f", clk_period)) begin
      $display("clk period %0.3f ns", clk_period);
    end
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #1.37;
    forever begin
      #(reg_period / 2.0);
      reg_clk = ~reg_clk;
    end
  end

  initial begin
    #3.11;
    forever begin
      #(tck_period / 2.0);
      tck = ~tck;
    end
  end

  // run bookkeeping
  string test_name = "";
  longint cycle = 0;
  longint reg_cycle = 0;
  int errors = 0;
  bit armed = 0;
  longint watchdog_cycles = 200000;
  realtime started_at;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge reg_clk) begin
    reg_cycle <= reg_cycle + 1;
  end

  int requests_sent = 0;
  int completions = 0;
  bit verbose = 0;
  string part = "";
  // bad inputs of the bench's own checks, never given in a sign-off run: +stale_fill makes the memory side
  // answer a fetch from before a core reset after it, +unsafe_rebuild makes firmware read a full leaf from
  // memory without first draining the volume's overwrites and writing back and invalidating the leaf
  bit stale_fill = 0;
  bit unsafe_rebuild = 0;

  function automatic int total_errors();
    return errors + u_memory.errors + u_registers.errors + u_tap.errors;
  endfunction

  function automatic void fail(string text);
    errors++;
    $display("ERROR %0.3f ns cycle %0d: %s", $realtime, cycle, text);
  endfunction

  task automatic finish_run();
    $display("run %s: %0d requests, %0d completions, %0d fetches, %0d fills, %0d writebacks, %0d register accesses",
             test_name, requests_sent, completions, u_memory.fetches, u_memory.fills, u_memory.writebacks,
             u_registers.accesses);
    $display("run %s: %0d cycles, %0.1f ns simulated", test_name, cycle, $realtime);
    if (model.outstanding() != 0 && total_errors() == 0) begin
      fail($sformatf("%0d requests still without completion at the end", model.outstanding()));
    end
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", total_errors());
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  longint cycle_limit = 0;

  always @(posedge clk) begin
    if (cycle > watchdog_cycles || cycle_limit > 0 && cycle > cycle_limit) begin
      fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, watchdog_cycles));
      finish_run();
    end
    if (total_errors() > 40) begin
      $display("too many errors, stopping");
      finish_run();
    end
  end

  // requester
  typedef struct {
    bit [127:0] word;
    bit fixed_tag;
    int ticket;
  } queued_t;

  queued_t send_queue [$];
  queued_t urgent_queue [$];
  bit requester_enable = 1;
  bit withdraw_request = 0;
  bit presenting = 0;
  queued_t presented;
  int next_tag = 0;
  int next_sequence = 1;
  int generator_mode = 0;
  int generator_gap = 0;
  int generator_skip = 0;
  int generator_volumes [$];
  int generator_overwrite_percent = 0;
  int generator_split_percent = 0;
  longint seq_transfer [int];
  longint seq_complete [int];
  bit [3:0] seq_status [int];
  bit [2:0] seq_count [int];
  bit [255:0] seq_data [int];
  int seq_tag [int];

  initial begin
    req_valid = 0;
    req_data = '0;
    cpl_ready = 0;
  end

  function automatic int send(bit [127:0] word, bit fixed_tag = 0, bit urgent = 0);
    queued_t item;
    item.word = word;
    item.fixed_tag = fixed_tag;
    item.ticket = next_sequence++;
    if (urgent) begin
      urgent_queue.push_back(item);
    end else begin
      send_queue.push_back(item);
    end
    return item.ticket;
  endfunction

  function automatic bit presented_tag(int tag);
    return presenting && req_tag(presented.word) == tag;
  endfunction

  function automatic int free_tag();
    for (int k = 0; k < 64; k++) begin
      int tag;
      tag = (next_tag + k) % 64;
      if (!model.tag_busy(tag) && !presented_tag(tag)) begin
        next_tag = (tag + 1) % 64;
        return tag;
      end
    end
    return -1;
  endfunction

  function automatic bit take_next(output queued_t item);
    bit [127:0] word;
    if (urgent_queue.size() != 0) begin
      item = urgent_queue.pop_front();
      return 1;
    end
    if (send_queue.size() != 0) begin
      item = send_queue.pop_front();
      return 1;
    end
    if (generator_mode != 0 && generator_skip == 0) begin
      if (generate_request(word)) begin
        item.word = word;
        item.fixed_tag = 0;
        item.ticket = next_sequence++;
        generator_skip = generator_gap;
        return 1;
      end
    end else if (generator_skip > 0) begin
      generator_skip--;
    end
    return 0;
  endfunction

  always @(posedge clk) begin
    if (presenting && req_valid && req_ready) begin
      model.issue(presented.word, cycle, presented.ticket);
      seq_transfer[presented.ticket] = cycle;
      seq_tag[presented.ticket] = req_tag(presented.word);
      note_issue(presented.word);
      if (verbose) begin
        $display("%0d request %s", cycle, model.describe_request(presented.word));
      end
      requests_sent++;
      presenting = 0;
    end
    if (withdraw_request) begin
      presenting = 0;
      withdraw_request = 0;
    end
    if (!presenting && requester_enable && rst_n) begin
      queued_t item;
      int tag;
      tag = free_tag();
      if (tag >= 0 || urgent_queue.size() != 0 && urgent_queue[0].fixed_tag
          || urgent_queue.size() == 0 && send_queue.size() != 0 && send_queue[0].fixed_tag) begin
        if (take_next(item)) begin
          if (!item.fixed_tag) begin
            item.word[7:2] = tag[5:0];
          end
          presented = item;
          presenting = 1;
        end
      end
    end
    req_valid <= presenting;
    req_data <= presenting ? presented.word : '0;
  end

  // withdraws an offered request before a core reset
  task automatic stop_requests();
    requester_enable = 0;
    withdraw_request = 1;
    wait_cycles(2);
  endtask

  // completions
  int window_completions = 0;
  bit window_open = 0;
  int cpl_ready_percent = 100;
  bit overwrite_busy [addr_t];
  int leaf_full_seen = 0;
  int span_seen = 0;

  function automatic void note_issue(bit [127:0] word);
    addr_t leaf;
    issued_t item;
    if (req_op(word) == OP_OVERWRITE) begin
      item.word = word;
      item.entry = model.get_volume(req_volume(word));
      leaf = model.leaf_of(item);
      if (leaf != '0) begin
        overwrite_busy[leaf] = 1;
      end
    end
  endfunction

  always @(posedge clk) begin
    if (armed && rst_n && cpl_valid && cpl_ready) begin
      string problem;
      issued_t item;
      addr_t leaf;
      if ($isunknown({cpl_tag, cpl_count, cpl_status, cpl_data})) begin
        fail($sformatf("completion with unknown bits: tag %b count %b status %b", cpl_tag, cpl_count, cpl_status));
      end
      item.ticket = 0;
      if (model.tag_busy(cpl_tag)) begin
        item = model.inflight[cpl_tag][0];
        leaf = model.leaf_of(item);
      end
      if (verbose) begin
        outcome_t seen;
        seen.status = cpl_status;
        seen.count = cpl_count;
        seen.data = cpl_data;
        $display("%0d completion tag %0d %s", cycle, cpl_tag, model.describe(seen));
      end
      problem = model.complete(cpl_tag, cpl_status, cpl_count, cpl_data, item);
      if (problem != "") begin
        fail(problem);
      end
      completions++;
      if (window_open) begin
        window_completions++;
      end
      if (item.ticket != 0) begin
        seq_complete[item.ticket] = cycle;
        seq_status[item.ticket] = cpl_status;
        seq_count[item.ticket] = cpl_count;
        seq_data[item.ticket] = cpl_data;
      end
      if (req_op(item.word) == OP_OVERWRITE && leaf != '0) begin
        overwrite_busy.delete(leaf);
      end

      // a SPAN or LEAF_FULL completion follows the leaf's writeback
      if (cpl_status == ST_LEAF_FULL || cpl_status == ST_SPAN) begin
        if (cpl_status == ST_LEAF_FULL) begin
          leaf_full_seen++;
        end else begin
          span_seen++;
        end
        if (leaf != '0 && !model.memory_current(leaf)) begin
          fail($sformatf("%s completion for leaf %h offered before the leaf reached memory",
                         status_name(cpl_status), leaf));
        end
      end
    end
    cpl_ready <= random_below(100) < cpl_ready_percent;
  end

  // link rules: valid and payload held until the transfer, except across a core reset
  bit test_mode_expected = 0;
  int low_edges = 0;
  int since_release = 100000;
  bit held_cpl = 0;
  bit held_nf = 0;
  bit held_wb = 0;
  logic [268:0] cpl_before;
  logic [69:0] nf_before;
  logic [322:0] wb_before;

  always @(posedge clk) begin
    if (armed) begin
      if (rst_n) begin
        since_release = (low_edges > 0) ? 1 : since_release + 1;
        low_edges = 0;
      end else begin
        low_edges++;
      end

      // no transfer from the third edge of a core reset (second in test mode) until the logic is out of it
      if (low_edges >= (test_mode_expected ? 2 : 3) || since_release <= 2) begin
        if (req_ready !== 1'b0 || cpl_valid !== 1'b0 || nf_valid !== 1'b0 || fill_ready !== 1'b0
            || wb_valid !== 1'b0) begin
          fail($sformatf("handshake output high in core reset: req_ready %b cpl_valid %b nf_valid %b fill_ready %b wb_valid %b",
                         req_ready, cpl_valid, nf_valid, fill_ready, wb_valid));
        end
      end
      if (since_release < 256 && low_edges == 0 && req_ready === 1'b1) begin
        fail($sformatf("req_ready high %0d cycles after rst_n rose, during the volume table sweep", since_release));
      end

      if (rst_n && low_edges == 0 && since_release > 4) begin
        if ($isunknown({req_ready, cpl_valid, nf_valid, fill_ready, wb_valid})) begin
          fail("unknown handshake output");
        end
        if (held_cpl && (cpl_valid !== 1'b1 || {cpl_data, cpl_tag, cpl_count, cpl_status} !== cpl_before)) begin
          fail("cpl_valid or completion payload changed before the transfer");
        end
        if (held_nf && (nf_valid !== 1'b1 || {nf_addr, nf_id} !== nf_before)) begin
          fail("nf_valid or node fetch payload changed before the transfer");
        end
        if (held_wb && (wb_valid !== 1'b1 || {wb_data, wb_addr, wb_beat, wb_last} !== wb_before)) begin
          fail("wb_valid or writeback payload changed before the transfer");
        end
        if (cpl_valid && (cpl_count > 4 || cpl_status > ST_ERROR)) begin
          fail($sformatf("completion with count %0d status %0d", cpl_count, cpl_status));
        end
      end
      held_cpl = cpl_valid === 1'b1 && cpl_ready !== 1'b1;
      held_nf = nf_valid === 1'b1 && nf_ready !== 1'b1;
      held_wb = wb_valid === 1'b1 && wb_ready !== 1'b1;
      cpl_before = {cpl_data, cpl_tag, cpl_count, cpl_status};
      nf_before = {nf_addr, nf_id};
      wb_before = {wb_data, wb_addr, wb_beat, wb_last};
    end
  end

  // reg_ack follows reg_rst_n the same way, and a core reset closes it from the fourth reg_clk edge after
  // rst_n falls until the volume sweep has ended
  int reg_low_edges = 0;
  logic ack_before = 0;
  bit core_fell = 0;
  int fall_edges = 0;
  bit closed_before = 0;
  int fall_edges_before = 0;
  always @(negedge rst_n) begin
    core_fell = 1;
    fall_edges = 0;
  end

  always @(posedge reg_clk) begin
    if (armed) begin
      reg_low_edges = reg_rst_n ? 0 : reg_low_edges + 1;
      if (reg_low_edges >= 3 && reg_ack !== 1'b0) begin
        fail("reg_ack high in register port reset");
      end

      // reg_ack seen here was set at the previous edge, so the rise is judged by that edge's count
      if (reg_ack === 1'b1 && ack_before !== 1'b1 && closed_before) begin
        fail($sformatf("reg_ack rose at reg_clk edge %0d after rst_n fell, before the volume sweep ended",
                       fall_edges_before));
      end
      if (reg_ack === 1'b0 && reg_rdata !== 32'b0) begin
        fail($sformatf("reg_rdata %h while reg_ack is low (reg_rst_n %b)", reg_rdata, reg_rst_n));
      end
    end

    if (core_fell) begin
      fall_edges++;
      if (rst_n && since_release >= 256) begin
        core_fell = 0;
      end
    end
    closed_before = core_fell && fall_edges > REG_ACK_FALL_EDGES;
    fall_edges_before = fall_edges;
    ack_before = reg_ack;
  end

  // handshake outputs change only at their own clock edge
  realtime clk_edge_time = 0;
  realtime reg_edge_time = 0;
  always @(posedge clk) begin
    clk_edge_time = $realtime;
  end
  always @(posedge reg_clk) begin
    reg_edge_time = $realtime;
  end
  always @(req_ready or cpl_valid or nf_valid or fill_ready or wb_valid) begin
    if (armed && $realtime != clk_edge_time) begin
      fail($sformatf("a clk handshake output changed %0.3f ns after the clock edge (rst_n %b, req_ready %b cpl_valid %b nf_valid %b fill_ready %b wb_valid %b)",
                     $realtime - clk_edge_time, rst_n, req_ready, cpl_valid, nf_valid, fill_ready, wb_valid));
    end
  end
  realtime tck_fall_time = 0;
  always @(negedge tck) begin
    tck_fall_time = $realtime;
  end
  always @(tdo) begin
    if (armed && trst_n && $realtime != tck_fall_time) begin
      fail($sformatf("tdo changed %0.3f ns after the falling edge of tck", $realtime - tck_fall_time));
    end
  end

  always @(reg_ack) begin
    if (armed && $realtime != reg_edge_time) begin
      fail($sformatf("reg_ack changed %0.3f ns after the reg_clk edge", $realtime - reg_edge_time));
    end
  end

  // waiting
  task automatic wait_cycles(int count);
    repeat (count) begin
      @(posedge clk);
    end
  endtask

  function automatic bit quiet();
    return model.outstanding() == 0 && !presenting && send_queue.size() == 0 && urgent_queue.size() == 0;
  endfunction

  task automatic wait_quiet(int limit, string what);
    int count;
    count = 0;
    while (!quiet()) begin
      @(posedge clk);
      count++;
      if (count > limit) begin
        fail($sformatf("%s: %0d requests still in flight after %0d cycles", what, model.outstanding(), limit));
        return;
      end
    end
    wait_cycles(4);
  endtask

  task automatic wait_done(int ticket, int limit, string what);
    int count;
    count = 0;
    while (!seq_complete.exists(ticket)) begin
      @(posedge clk);
      count++;
      if (count > limit) begin
        fail($sformatf("%s: no completion after %0d cycles", what, limit));
        return;
      end
    end
  endtask

  function automatic longint latency_of(int ticket);
    if (!seq_complete.exists(ticket) || !seq_transfer.exists(ticket)) begin
      return -1;
    end
    return seq_complete[ticket] - seq_transfer[ticket];
  endfunction

  // resets, asserted away from the clock edge
  task automatic core_reset(int length = RST_CYCLES, bit stop_memory = 1);
    @(posedge clk);
    #(clk_period * 0.3);
    rst_n = 0;
    model.core_reset();
    overwrite_busy.delete();
    wait_cycles(length);
    #(clk_period * 0.4);
    rst_n = 1;
  endtask

  task automatic register_reset(int length = REG_RST_CYCLES);
    @(posedge reg_clk);
    #(reg_period * 0.3);
    reg_rst_n = 0;
    repeat (length) begin
      @(posedge reg_clk);
    end
    #(reg_period * 0.4);
    reg_rst_n = 1;
  endtask

  task automatic tap_reset(int length = TRST_CYCLES);
    @(posedge tck);
    #(tck_period * 0.3);
    trst_n = 0;
    u_tap.at_idle = 0;
    repeat (length) begin
      @(posedge tck);
    end
    #(tck_period * 0.4);
    trst_n = 1;
  endtask

  task automatic wait_request_ready(int limit, string what);
    int count;
    count = 0;
    while (req_ready !== 1'b1) begin
      @(posedge clk);
      count++;
      if (count > limit) begin
        fail($sformatf("%s: req_ready still low %0d cycles on", what, limit));
        return;
      end
    end
  endtask

  // power-up: all three resets at their minimum lengths with the clocks running
  task automatic power_up();
    rst_n = 0;
    reg_rst_n = 0;
    trst_n = 0;
    requester_enable = 1;
    fork
      begin
        wait_cycles(RST_CYCLES + 4);
      end
      begin
        repeat (REG_RST_CYCLES + 1) begin
          @(posedge reg_clk);
        end
      end
      begin
        repeat (TRST_CYCLES + 1) begin
          @(posedge tck);
        end
      end
    join
    armed = 1;
    u_memory.armed = 1;
    #0.2;
    rst_n = 1;
    reg_rst_n = 1;
    trst_n = 1;
    wait_request_ready(300, "after power-up");
    wait_cycles(2);
  endtask

  // trees and volumes
  int address_counter = 0;
  bit slot_used [4][2][256];
  longint volume_total [int];
  addr_t volume_leaves [int][$];
  longint leaf_lower [addr_t];
  longint leaf_upper [addr_t];
  int leaf_volume [addr_t];
  addr_t leaf_parent [addr_t];

  function automatic addr_t allocate(int slice, int bank, int slot = -1);
    addr_t address;
    int chosen;
    chosen = slot;
    if (chosen < 0) begin
      do begin
        chosen = random_below(256);
      end while (slot_used[slice][bank][chosen]);
    end
    slot_used[slice][bank][chosen] = 1;
    address_counter++;
    address[39:16] = 24'h31_0000 + address_counter * 24'h107;
    address[15:8] = random_below(256);
    address[7:0] = chosen[7:0] ^ address[15:8];
    u_memory.expected_slice[address] = slice;
    u_memory.expected_bank[address] = bank;
    return address;
  endfunction

  function automatic bit [3:0] record_state();
    int pick;
    pick = random_below(100);
    if (pick < 80) begin
      return 4'd1;
    end
    if (pick < 90) begin
      return 4'd0;
    end
    return 4'(random_range(2, 15));
  endfunction

  function automatic addr_t build_leaf(int volume, int slice, int bank, longint lower, int records, int max_blocks,
                                      int gap_percent, output longint finish, input int slot = -1,
                                      input longint upper = LBA_LIMIT);
    addr_t address;
    node_t node;
    longint cursor;
    int blocks;
    int gap;
    longint room;
    bit [3:0] state;
    address = allocate(slice, bank, slot);
    node = empty_node(address);
    cursor = lower;
    for (int j = 0; j < records; j++) begin
      if (j > 0) begin
        node = set_key(node, j - 1, cursor[31:0]);
      end

      // records are cut short at upper so that the leaf stays well-formed in a range that its parent sets,
      // with at least one block left for each record after this one
      room = upper - cursor - (records - 1 - j);
      blocks = random_range(1, max_blocks);
      if (blocks > room) begin
        blocks = int'(room);
      end

      // one draw to a statement, because the two simulators evaluate function arguments in opposite orders
      state = record_state();
      node = set_entry(node, j, extent(state, blocks, random_word()));
      cursor += blocks;
      if (random_below(100) < gap_percent) begin
        gap = random_range(1, 6);
        room = upper - cursor - (records - 1 - j);
        cursor += (gap > room) ? room : gap;
      end
    end
    finish = cursor;
    model.put_node(address, node, volume);
    volume_leaves[volume].push_back(address);
    leaf_volume[address] = volume;
    leaf_lower[address] = lower;
    return address;
  endfunction

  function automatic addr_t build_inner(int volume, addr_t address, addr_t children [$], longint lowers [$],
                                       bit [1:0] kind);
    node_t node;
    node = empty_node(address);
    foreach (children[i]) begin
      if (i > 0) begin
        node = set_key(node, i - 1, lowers[i][31:0]);
      end
      node = set_entry(node, i, child_pointer(kind, children[i]) | (64'(random_word() & 64'h3f_ffff) << 40));
      if (kind == KIND_LEAF) begin
        leaf_parent[children[i]] = address;
      end
    end
    model.put_node(address, node, volume);
    return address;
  endfunction

  function automatic addr_t build_volume(int volume, int slice, int bank, int depth, int fanout, int records,
                                        int max_blocks, int gap_percent, bit load_model = 1);
    addr_t root;
    addr_t inner [$];
    longint inner_lower [$];
    longint cursor;
    longint finish;
    volume_leaves[volume].delete();
    cursor = 0;
    if (depth == 1) begin
      root = build_leaf(volume, slice, bank, 0, records, max_blocks, gap_percent, finish);
      cursor = finish;
    end else begin
      for (int i = 0; i < ((depth == 3) ? fanout : 1); i++) begin
        addr_t leaves [$];
        longint lowers [$];
        longint inner_start;
        inner_start = cursor;
        for (int j = 0; j < fanout; j++) begin
          lowers.push_back(cursor);
          leaves.push_back(build_leaf(volume, slice, bank, cursor, records, max_blocks, gap_percent, finish));
          cursor = finish;
        end
        inner.push_back(build_inner(volume, allocate(slice, bank), leaves, lowers, KIND_LEAF));
        inner_lower.push_back(inner_start);
      end
      if (depth == 2) begin
        root = inner[0];
      end else begin
        root = build_inner(volume, allocate(slice, bank), inner, inner_lower, KIND_INNER);
      end
    end
    volume_total[volume] = cursor;

    // each leaf ends where the next begins, the last at 2^32
    for (int k = 0; k < volume_leaves[volume].size(); k++) begin
      leaf_upper[volume_leaves[volume][k]] = (k + 1 < volume_leaves[volume].size())
                                             ? leaf_lower[volume_leaves[volume][k + 1]] : LBA_LIMIT;
    end
    if (load_model) begin
      configure(volume, make_entry(1, slice, bank, depth, root) | (64'(random_word() & 64'h3ffff) << 40));
    end
    return root;
  endfunction

  // volume table through the register port
  bit [63:0] configured [int];

  function automatic void configure(int volume, bit [63:0] entry);
    configured[volume] = entry;
  endfunction

  task automatic write_volume(int volume, bit [63:0] entry);
    u_registers.write(12'(2 * volume), entry[31:0]);
    u_registers.write(12'(2 * volume + 1), entry[63:32]);
    model.set_volume(volume, entry);
  endtask

  task automatic load_volume(int volume);
    write_volume(volume, configured[volume]);
  endtask

  task automatic load_all(int volumes [$]);
    foreach (volumes[i]) begin
      load_volume(volumes[i]);
    end
  endtask

  function automatic bit [127:0] lookup_word(int volume, longint lba, int blocks);
    return make_request(OP_LOOKUP, 0, volume[9:0], lba[31:0], blocks[15:0], 40'b0);
  endfunction

  function automatic bit [127:0] overwrite_word(int volume, longint lba, int blocks, bit [39:0] pba);
    return make_request(OP_OVERWRITE, 0, volume[9:0], lba[31:0], blocks[15:0], pba);
  endfunction

  // one lookup at the start of every leaf brings the whole tree into the cache
  task automatic warm(int volumes [$]);
    foreach (volumes[i]) begin
      for (int k = 0; k < volume_leaves[volumes[i]].size(); k++) begin
        void'(send(lookup_word(volumes[i], leaf_lower[volume_leaves[volumes[i]][k]], 1)));
      end
    end
    wait_quiet(20000, "warm-up");
  endtask

  function automatic bit generate_request(output bit [127:0] word);
    int volume;
    longint lba;
    addr_t leaf;
    int record;
    node_t node;
    leaf_view records;
    if (generator_volumes.size() == 0) begin
      return 0;
    end
    volume = generator_volumes[random_below(generator_volumes.size())];
    if (generator_mode == 2 && random_below(100) < generator_overwrite_percent) begin

      // overwrite of a whole record, or of a part that leaves a head, a tail or both, in a leaf with no other
      // overwrite in flight
      leaf = volume_leaves[volume][random_below(volume_leaves[volume].size())];
      if (!overwrite_busy.exists(leaf)) begin
        int blocks;
        int offset;
        records = new();
        node = model.logical[leaf];
        records.load(node, leaf_lower[leaf], leaf_upper[leaf]);
        record = random_below(records.count);
        blocks = node_entry(node, record)[59:40];
        offset = 0;
        if (generator_split_percent > 0 && blocks > 1 && random_below(100) < generator_split_percent) begin
          offset = random_below(blocks);
          blocks = random_range(1, blocks - offset);
        end
        word = overwrite_word(volume, records.start[record] + offset, blocks, 40'(random_word()));
        overwrite_busy[leaf] = 1;
        return 1;
      end
    end
    lba = random_below(int'(volume_total[volume]) + 4);
    word = lookup_word(volume, lba, random_range(0, 40));

    // reserved request bits are ignored
    word[127:106] = 22'(random_word());
    return 1;
  endfunction

  // register helpers
  task automatic read_register(bit [11:0] address, output bit [31:0] data);
    u_registers.read(address, data);
  endtask

  task automatic expect_register(bit [11:0] address, bit [31:0] expected, string what);
    bit [31:0] data;
    u_registers.read(address, data);
    if (data !== expected) begin
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
    end
  endtask

  // a command, polled until its done bit is set
  task automatic run_command(bit [1:0] code, int slice, int bank, addr_t node, string what, int limit = 3000);
    bit [31:0] data;
    int polls;
    u_registers.write(REG_CMD_NODE_LO, node[31:0]);
    u_registers.write(REG_CMD_NODE_HI, {24'b0, node[39:32]});
    u_registers.write(REG_CMD, {1'b1, 14'b0, 1'b0, 7'b0, 1'(bank), 2'b0, 2'(slice), 2'b0, code});
    polls = 0;
    do begin
      u_registers.read(REG_CMD, data);
      polls++;
      if (polls > limit) begin
        fail($sformatf("%s: command %0d never done", what, code));
        return;
      end
    end while (!data[16]);
  endtask

  // memory self-test through the TAP
  task automatic bist_register_scan(bit start, output bit done, output bit pass, output bit [MACROS-1:0] fails);
    bit [127:0] captured;
    u_tap.shift_dr({127'b0, start}, MACROS + 3, captured);
    if (verbose) begin
      $display("%0d BIST register captured %h", cycle, captured[MACROS+2:0]);
    end
    done = captured[1];
    pass = captured[2];
    fails = captured[MACROS+2:3];
  endtask

  // test programs
  int table_probe [8] = '{0, 255, 256, 511, 512, 767, 768, 1023};
  int unmapped_probe [9] = '{12'h805, 12'h806, 12'h80e, 12'h812, 12'h813, 12'h83f, 12'h85e, 12'h876, 12'hfff};

  function automatic int volume_number(int index);
    return (index * 131 + 37) % 1024;
  endfunction

  task automatic measure_throughput(int volumes [$], int window, string figure);
    real rate;
    int fetches_before;
    generator_volumes = volumes;
    generator_gap = 0;
    generator_mode = 1;
    cpl_ready_percent = 100;
    wait_cycles(600);
    fetches_before = u_memory.fetches;
    window_completions = 0;
    window_open = 1;
    wait_cycles(window);
    window_open = 0;
    rate = real'(window_completions) / real'(window);
    $display("FIGURE %s %0.4f", figure, rate);
    if (u_memory.fetches != fetches_before) begin
      fail($sformatf("%0d node fetches during the all-hit window", u_memory.fetches - fetches_before));
    end
    generator_mode = 0;
    wait_quiet(5000, "after the window");
    if (rate < 0.95) begin
      fail($sformatf("%s %0.4f is below 0.95", figure, rate));
    end
  endtask

  task automatic test_workload();
    int volumes [$];
    int ticket;
    int lba;
    longint worst;
    longint latency;
    watchdog_cycles = 40000;
    for (int slice = 0; slice < 4; slice++) begin
      for (int pair = 0; pair < 2; pair++) begin
        int volume;
        volume = volume_number(2 * slice + pair);
        void'(build_volume(volume, slice, 0, 3, 3, 4, 48, 10));
        volumes.push_back(volume);
      end
    end
    load_all(volumes);
    warm(volumes);

    // lone cached depth-3 lookups, two in each slice
    worst = 0;
    foreach (volumes[i]) begin
      wait_quiet(1000, "before a lone lookup");
      wait_cycles(8);
      lba = random_below(int'(volume_total[volumes[i]]));
      ticket = send(lookup_word(volumes[i], lba, random_range(1, 8)));
      wait_done(ticket, 400, "lone cached lookup");
      latency = latency_of(ticket);
      $display("lone cached depth-3 lookup in slice %0d: %0d cycles", i / 2, latency);
      if (latency > worst) begin
        worst = latency;
      end
    end
    $display("FIGURE hit_latency_cycles %0d", worst);
    if (worst > 19 || worst < 1) begin
      fail($sformatf("hit latency %0d cycles, limit 19", worst));
    end

    measure_throughput(volumes, 10000, "translations_per_cycle");
  endtask

  task automatic test_one_volume_per_slice();
    int volumes [$];
    watchdog_cycles = 35000;
    for (int slice = 0; slice < 4; slice++) begin
      int volume;
      volume = volume_number(slice + 20);
      void'(build_volume(volume, slice, 0, 3, 3, 4, 48, 0));
      volumes.push_back(volume);
    end
    load_all(volumes);
    warm(volumes);
    measure_throughput(volumes, 10000, "one_volume_translations_per_cycle");
  endtask

  // leaves of the second volume share slots with the first, so traffic keeps evicting and refilling
  function automatic addr_t build_rival(int volume, int slice, int bank, int rival_of);
    addr_t leaves [$];
    longint lowers [$];
    longint cursor;
    longint finish;
    addr_t root;
    volume_leaves[volume].delete();
    cursor = 0;
    for (int k = 0; k < volume_leaves[rival_of].size(); k++) begin
      lowers.push_back(cursor);
      leaves.push_back(build_leaf(volume, slice, bank, cursor, 4, 40, 0, finish,
                                  slot_of(volume_leaves[rival_of][k])));
      cursor = finish;
      if (leaves.size() == 8) begin
        break;
      end
    end
    root = build_inner(volume, allocate(slice, bank), leaves, lowers, KIND_LEAF);
    volume_total[volume] = cursor;
    for (int k = 0; k < volume_leaves[volume].size(); k++) begin
      leaf_upper[volume_leaves[volume][k]] = (k + 1 < volume_leaves[volume].size())
                                             ? leaf_lower[volume_leaves[volume][k + 1]] : LBA_LIMIT;
    end
    configure(volume, make_entry(1, slice, bank, 2, root));
    return root;
  endfunction

  task automatic flush_and_compare(int volumes [$]);
    bit [1:0] done_banks [4];
    foreach (done_banks[i]) begin
      done_banks[i] = 2'b00;
    end
    foreach (volumes[i]) begin
      bit [63:0] entry;
      entry = model.get_volume(volumes[i]);
      if (!done_banks[entry_slice(entry)][entry_bank(entry)]) begin
        done_banks[entry_slice(entry)][entry_bank(entry)] = 1;
        run_command(CMD_WRITEBACK_BANK, entry_slice(entry), entry_bank(entry), '0, "bank writeback");
      end
    end
    foreach (volumes[i]) begin
      for (int k = 0; k < volume_leaves[volumes[i]].size(); k++) begin
        addr_t leaf;
        leaf = volume_leaves[volumes[i]][k];
        if (model.memory[leaf] != model.logical[leaf]) begin
          fail($sformatf("leaf %h in memory differs from the model after the bank writeback\n  memory %s\n  model  %s",
                         leaf, model.node_text(model.memory[leaf]), model.node_text(model.logical[leaf])));
        end
      end
    end
  endtask

  task automatic test_slice_fill_rate();
    int volumes [$];
    int start_completions;
    int start_fills;
    int start_writebacks;
    real rate;
    watchdog_cycles = 30000;
    for (int pair = 0; pair < 2; pair++) begin
      int first;
      int second;
      first = volume_number(40 + 2 * pair);
      second = volume_number(41 + 2 * pair);
      void'(build_volume(first, 0, 0, 2, 6, 4, 40, 0));
      void'(build_rival(second, 0, 0, first));
      volumes.push_back(first);
      volumes.push_back(second);
    end
    load_all(volumes);
    u_memory.latency_min = 16;
    u_memory.latency_max = 48;
    u_memory.wb_ready_percent = 85;
    generator_volumes = volumes;
    generator_overwrite_percent = 20;
    generator_gap = 0;
    generator_mode = 2;
    wait_cycles(1000);
    start_completions = completions;
    start_fills = u_memory.fills;
    start_writebacks = u_memory.writebacks;
    wait_cycles(4000);
    rate = real'(completions - start_completions) / 4000.0;
    $display("u_slice0 under full load: %0.3f translations, %0.3f fills and %0.3f writebacks per cycle",
             rate, real'(u_memory.fills - start_fills) / 4000.0, real'(u_memory.writebacks - start_writebacks) / 4000.0);
    $display("FIGURE slice0_translations_per_cycle %0.4f", rate);
    if (u_memory.fills == start_fills || u_memory.writebacks == start_writebacks) begin
      fail("the slice run saw no fills or no writebacks");
    end
    generator_mode = 0;
    wait_quiet(5000, "slice drain");
    flush_and_compare(volumes);
    expect_register(REG_STATUS, 32'h1f, "status after the slice run");
  endtask

  task automatic test_cold_miss_burst();
    int burst;
    int other;
    int burst_volumes [$];
    int other_volumes [$];
    watchdog_cycles = 60000;
    burst = volume_number(60);
    other = volume_number(61);
    void'(build_volume(burst, 1, 0, 3, 8, 3, 30, 10));
    void'(build_volume(other, 2, 0, 2, 4, 4, 30, 0));
    burst_volumes.push_back(burst);
    other_volumes.push_back(other);
    load_volume(burst);
    load_volume(other);
    u_memory.latency_min = 30;
    u_memory.latency_max = 160;

    // 64 tags of cold misses into one bank, then a cold volume elsewhere
    for (int k = 0; k < volume_leaves[burst].size(); k++) begin
      addr_t leaf;
      int offset;
      leaf = volume_leaves[burst][k];
      offset = random_below(20);
      void'(send(lookup_word(burst, leaf_lower[leaf] + offset, random_range(1, 60))));
    end
    for (int k = 0; k < volume_leaves[other].size(); k++) begin
      void'(send(lookup_word(other, leaf_lower[volume_leaves[other][k]], 3)));
    end
    wait_quiet(30000, "cold burst");
    $display("cold burst: %0d fetches, %0d fills", u_memory.fetches, u_memory.fills);

    // again, cached, with the completion link held back
    cpl_ready_percent = 25;
    for (int k = 0; k < volume_leaves[burst].size(); k++) begin
      addr_t leaf;
      int offset;
      leaf = volume_leaves[burst][k];
      offset = random_below(30);
      void'(send(lookup_word(burst, leaf_lower[leaf] + offset, random_range(1, 90))));
    end
    wait_quiet(20000, "burst with completion back-pressure");
    cpl_ready_percent = 100;

    // one overwrite per leaf, then the bank written back
    for (int k = 0; k < volume_leaves[burst].size(); k++) begin
      addr_t leaf;
      node_t node;
      leaf = volume_leaves[burst][k];
      node = model.logical[leaf];
      void'(send(overwrite_word(burst, leaf_lower[leaf], node_entry(node, 0)[59:40], 40'(random_word()))));
    end
    wait_quiet(20000, "overwrite burst");
    flush_and_compare(burst_volumes);
    expect_register(REG_STATUS, 32'h1f, "status after the burst");
    expect_register(REG_FILL_DROP + 1, 0, "slice 1 fill drops");

    merge_with_entries_taken();
    completion_bursts();

    // every slice at once: evictions of dirty leaves, partial overwrites and back-pressure on both output links
    begin
      int mixed [$];
      for (int slice = 0; slice < 4; slice++) begin
        int first;
        int second;
        first = volume_number(62 + 2 * slice);
        second = volume_number(63 + 2 * slice);
        void'(build_volume(first, slice, 0, 2, 4, 4, 40, 10));
        void'(build_rival(second, slice, 0, first));
        mixed.push_back(first);
        mixed.push_back(second);
      end
      load_all(mixed);
      u_memory.latency_min = 8;
      u_memory.latency_max = 60;
      u_memory.wb_ready_percent = 60;
      cpl_ready_percent = 60;
      generator_volumes = mixed;
      generator_overwrite_percent = 30;
      generator_split_percent = 60;
      generator_gap = 0;
      generator_mode = 2;
      wait_cycles(4000);
      generator_mode = 0;
      wait_quiet(10000, "mixed traffic in every slice");
      cpl_ready_percent = 100;
      u_memory.wb_ready_percent = 100;
      generator_split_percent = 0;
      $display("mixed traffic: %0d fetches, %0d writebacks, %0d LEAF_FULL, %0d SPAN", u_memory.fetches,
               u_memory.writebacks, leaf_full_seen, span_seen);
      flush_and_compare(mixed);
      foreach (mixed[i]) begin
        read_volume(mixed[i]);
      end
    end
    expect_register(REG_STATUS, 32'h1f, "status at the end");
  endtask

  // every slice finishes a burst of walks at once, on one fill each, so the slices' completions queue up behind
  // the merge
  task automatic completion_bursts();
    int volumes [4];
    addr_t leaves [4];
    for (int slice = 0; slice < 4; slice++) begin
      volumes[slice] = volume_number(74 + slice);
      leaves[slice] = single_leaf_volume(volumes[slice], slice, 0, 6);
      load_volume(volumes[slice]);
      u_memory.hold_list.push_back(leaves[slice]);
    end
    for (int slice = 3; slice >= 0; slice--) begin
      repeat ((slice == 0) ? 16 : 8) begin
        int lba;
        lba = random_below(int'(volume_total[volumes[slice]]) + 8);
        void'(send(lookup_word(volumes[slice], lba, random_range(1, 40))));
      end
    end
    for (int slice = 0; slice < 4; slice++) begin
      wait_fetch(leaves[slice], 1, 1000, "fetch behind a completion burst");
    end
    wait_cycles(60);
    cpl_ready_percent = 70;
    for (int slice = 0; slice < 4; slice++) begin
      u_memory.release_node(leaves[slice], 0);
    end
    wait_quiet(3000, "completion bursts");
    cpl_ready_percent = 100;
  endtask

  // a walk that finds its node's miss entry while every entry is taken shares it, so that it reads the fill
  // before a fill for another node of the same slot replaces it, and the node is fetched once
  task automatic merge_with_entries_taken();
    int volumes [4];
    addr_t leaves [4];
    for (int k = 0; k < 4; k++) begin
      volumes[k] = volume_number(70 + k);
      leaves[k] = single_leaf_volume(volumes[k], 3, 0, 4, (k == 1) ? slot_of(leaves[0]) : -1);
      load_volume(volumes[k]);
      u_memory.hold_list.push_back(leaves[k]);
    end
    u_memory.latency_min = 4;
    u_memory.latency_max = 4;
    for (int k = 0; k < 4; k++) begin
      void'(send(lookup_word(volumes[0], random_below(int'(volume_total[volumes[0]])), 3)));
    end
    for (int k = 1; k < 4; k++) begin
      void'(send(lookup_word(volumes[k], 0, 5)));
    end
    for (int k = 0; k < 4; k++) begin
      wait_fetch(leaves[k], 1, 1000, "fetch while the entries fill up");
    end
    void'(send(lookup_word(volumes[0], 1, 9)));
    wait_cycles(60);
    u_memory.release_node(leaves[0], 0);
    while (!u_memory.fill_start_cycle.exists(leaves[0])) begin
      @(posedge clk);
    end
    u_memory.release_node(leaves[1], 0);
    u_memory.release_node(leaves[2], 40);
    u_memory.release_node(leaves[3], 40);
    wait_quiet(3000, "walks with every miss entry taken");
    if (fetches_of(leaves[0]) != 1) begin
      fail($sformatf("node %h fetched %0d times by walks that should have shared its miss entry", leaves[0],
                     fetches_of(leaves[0])));
    end
    u_memory.latency_min = 12;
    u_memory.latency_max = 40;
  endtask

  task automatic wait_fetch(addr_t node, int count, int limit, string what);
    int waited;
    waited = 0;
    while (!u_memory.fetch_count.exists(node) || u_memory.fetch_count[node] < count) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: no fetch of %h after %0d cycles", what, node, limit));
        return;
      end
    end
  endtask

  function automatic int fetches_of(addr_t node);
    return u_memory.fetch_count.exists(node) ? u_memory.fetch_count[node] : 0;
  endfunction

  // traffic stops before the reset, as the neighbours must do
  task automatic quiet_core_reset(int length = RST_CYCLES);
    stop_requests();
    u_memory.stop_fills = 1;
    wait_cycles(2);
    core_reset(length);
    u_memory.stop_fills = 0;
    u_memory.release_all();
    requester_enable = 1;
  endtask

  task automatic test_reset_mid_fill();
    int volume_a;
    int volume_b;
    int volume_c;
    int volume_d;
    int volume_e;
    int volume_f;
    int ticket;
    addr_t root;
    addr_t leaf;
    addr_t rival;
    int slot;
    node_t node;
    bit [5:0] id;
    watchdog_cycles = 40000;

    // stray beats and bursts on an idle tile
    volume_a = volume_number(80);
    root = build_volume(volume_a, 2, 0, 2, 3, 4, 30, 0);
    load_volume(volume_a);
    expect_register(REG_FILL_DROP + 2, 0, "slice 2 drops at the start");
    node = model.memory[volume_leaves[volume_a][0]];
    u_memory.inject({2'd2, 2'd0, 2'd0}, node, 6'b00_10_01, 2);
    wait_cycles(20);
    expect_register(REG_FILL_DROP + 2, 0, "single beats with no burst are not counted");
    u_memory.inject({2'd2, 2'd0, 2'd0}, node);
    wait_cycles(20);
    expect_register(REG_FILL_DROP + 2, 1, "a burst for no waiting entry");
    u_memory.inject({2'd2, 2'd0, 2'd1}, node, 6'b00_10_00, 2);
    wait_cycles(20);
    expect_register(REG_FILL_DROP + 2, 2, "a burst ended by a beat out of order");
    u_memory.inject({2'd2, 2'd0, 2'd2}, node, 6'b00_00_00, 1, 1);
    wait_cycles(20);
    expect_register(REG_FILL_DROP + 2, 3, "a beat 0 with fill_last high");
    u_memory.inject({2'd2, 2'd2, 2'd0}, node);
    u_memory.inject({2'd3, 2'd1, 2'd1}, node);
    wait_cycles(20);
    expect_register(REG_FILL_DROP_TOP, 2, "bursts with bank[1] set");

    // a fill whose header differs from the entry's tag, then the real one
    u_memory.hold_list.push_back(root);
    ticket = send(lookup_word(volume_a, leaf_lower[volume_leaves[volume_a][1]], 5));
    wait_fetch(root, 1, 500, "root fetch");
    id = u_memory.last_fetch_id[root];
    u_memory.inject(id, node);
    wait_cycles(30);
    u_memory.release_node(root, 0);
    wait_done(ticket, 2000, "lookup after a bad header");
    expect_register(REG_FILL_DROP + 2, 4, "a burst with the wrong header");
    wait_quiet(2000, "bad header");

    // core reset while a fill burst is half transferred
    volume_b = volume_number(81);
    void'(build_volume(volume_b, 0, 0, 3, 2, 4, 30, 0));
    load_volume(volume_b);
    u_memory.beat_gap_percent = 70;
    for (int k = 0; k < volume_leaves[volume_b].size(); k++) begin
      void'(send(lookup_word(volume_b, leaf_lower[volume_leaves[volume_b][k]], 2)));
    end
    begin
      int waited;
      waited = 0;
      while (!(u_memory.burst_active && u_memory.burst_beat >= 1 && !u_memory.burst.stray)) begin
        @(posedge clk);
        waited++;
        if (waited > 3000) begin
          fail("no fill burst in progress to cut");
          break;
        end
      end
    end
    id = u_memory.burst.id;
    node = u_memory.burst.node;
    quiet_core_reset();
    u_memory.beat_gap_percent = 0;

    // stray beats 1 and 2 in the first cycle after the reset are discarded and not counted
    u_memory.inject({id[5:2], id[1:0] + 2'd1}, model.memory[volume_leaves[volume_a][0]], 6'b00_10_01, 2);
    wait_request_ready(300, "after the reset mid-fill");
    expect_register(REG_FILL_DROP, 0, "slice 0 drops after the reset");
    expect_register(REG_STATUS, 32'h1f, "status after the reset mid-fill");
    load_volume(volume_b);
    for (int k = 0; k < volume_leaves[volume_b].size(); k++) begin
      void'(send(lookup_word(volume_b, leaf_lower[volume_leaves[volume_b][k]], 7)));
    end
    wait_quiet(5000, "lookups after the reset mid-fill");

    // two nodes with one tag: the fetch of the first is discarded by the reset
    volume_c = volume_number(82);
    volume_d = volume_number(83);
    begin
      longint finish;
      addr_t first;
      addr_t second;
      first = build_leaf(volume_c, 3, 0, 0, 5, 30, 0, finish);
      volume_total[volume_c] = finish;
      leaf_upper[first] = LBA_LIMIT;
      configure(volume_c, make_entry(1, 3, 0, 1, first));
      second = build_leaf(volume_d, 3, 0, 0, 5, 30, 0, finish);
      volume_total[volume_d] = finish;
      leaf_upper[second] = LBA_LIMIT;

      // rename the second leaf so that it shares the first one's tag
      node = model.memory[second];
      model.memory.delete(second);
      model.logical.delete(second);
      second = {first[39:8], first[7:0] ^ 8'h01};
      node[31:0] = second[39:8];
      volume_leaves[volume_d].delete();
      volume_leaves[volume_d].push_back(second);
      leaf_lower[second] = 0;
      leaf_upper[second] = LBA_LIMIT;
      u_memory.expected_slice[second] = 3;
      u_memory.expected_bank[second] = 0;
      model.put_node(second, node, volume_d);
      configure(volume_d, make_entry(1, 3, 0, 1, second));
      load_volume(volume_c);
      u_memory.hold_list.push_back(first);
      void'(send(lookup_word(volume_c, 2, 3)));
      wait_fetch(first, 1, 500, "fetch of the first node");
      id = u_memory.last_fetch_id[first];
      quiet_core_reset();
      wait_request_ready(300, "after the reset with a fetch out");
      load_volume(volume_d);
      if (stale_fill) begin
        u_memory.hold_list.push_back(second);
      end
      ticket = send(lookup_word(volume_d, 2, 40));
      if (stale_fill) begin
        wait_fetch(second, 1, 500, "fetch of the node with the same tag");
        $display("stale fill: fetch id %h before the reset, %h after it", id, u_memory.last_fetch_id[second]);
        u_memory.inject(id, model.memory[first]);
        wait_cycles(30);
        u_memory.release_node(second, 0);
      end
      wait_done(ticket, 2000, "lookup of the node with the same tag");
      if (fetches_of(second) != 1) begin
        fail($sformatf("node %h fetched %0d times", second, fetches_of(second)));
      end
    end

    // core reset after the first beat of a writeback
    volume_e = volume_number(84);
    volume_f = volume_number(85);
    begin
      longint finish;
      leaf = build_leaf(volume_e, 1, 0, 0, 4, 30, 0, finish);
      volume_total[volume_e] = finish;
      leaf_upper[leaf] = LBA_LIMIT;
      configure(volume_e, make_entry(1, 1, 0, 1, leaf));
      slot = slot_of(leaf);
      rival = build_leaf(volume_f, 1, 0, 0, 4, 30, 0, finish, slot);
      volume_total[volume_f] = finish;
      leaf_upper[rival] = LBA_LIMIT;
      configure(volume_f, make_entry(1, 1, 0, 1, rival));
    end
    load_volume(volume_e);
    load_volume(volume_f);
    ticket = send(lookup_word(volume_e, 0, 1));
    wait_done(ticket, 2000, "leaf into the cache");
    node = model.logical[leaf];
    ticket = send(overwrite_word(volume_e, 0, node_entry(node, 0)[59:40], 40'h12_3456_789a));
    wait_done(ticket, 2000, "overwrite before the cut writeback");
    u_memory.wb_beats_allowed = 1;
    void'(send(lookup_word(volume_f, 0, 1)));
    begin
      int waited;
      waited = 0;
      while (!u_memory.wb_collecting) begin
        @(posedge clk);
        waited++;
        if (waited > 3000) begin
          fail("no writeback started");
          break;
        end
      end
    end
    wait_cycles(5);
    quiet_core_reset();
    u_memory.wb_beats_allowed = -1;
    if (u_memory.writeback_count.exists(leaf)) begin
      fail("the cut writeback reached memory");
    end
    wait_request_ready(300, "after the reset mid-writeback");
    load_volume(volume_e);
    load_volume(volume_f);

    // the overwrite was lost with the reset; memory still holds the old leaf
    ticket = send(lookup_word(volume_e, 0, 60));
    void'(send(lookup_word(volume_f, 0, 60)));
    wait_quiet(3000, "lookups after the reset mid-writeback");
    if (seq_data.exists(ticket) && seq_data[ticket][39:0] == 40'h12_3456_789a) begin
      fail("the overwrite survived a core reset that cut its writeback");
    end
    expect_register(REG_STATUS, 32'h1f, "status at the end");
  endtask

  task automatic test_invalidate_fetch();
    int volume;
    addr_t root;
    addr_t leaves [$];
    addr_t fresh [$];
    longint lowers [$];
    int first;
    int second;
    int drops;
    node_t node;
    addr_t leaf;
    watchdog_cycles = 50000;
    volume = volume_number(100);
    root = build_volume(volume, 2, 0, 2, 3, 4, 30, 0);
    leaves = volume_leaves[volume];
    foreach (leaves[k]) begin
      lowers.push_back(leaf_lower[leaves[k]]);
    end

    // new leaves over the same ranges, for a new parent, drawn before the register writes so that their
    // contents do not depend on the register port's timing
    foreach (leaves[k]) begin
      longint finish;
      fresh.push_back(build_leaf(volume, 2, 0, lowers[k], 4, 30, 0, finish, -1, leaf_upper[leaves[k]]));
    end
    volume_leaves[volume] = leaves;
    load_volume(volume);

    // invalidate the parent while its fetch is out; the old fill must be dropped
    u_memory.hold_list.push_back(root);
    first = send(lookup_word(volume, lowers[1] + 1, 20));
    second = send(lookup_word(volume, lowers[2], 50));
    wait_fetch(root, 1, 500, "parent fetch");
    void'(build_inner(volume, root, fresh, lowers, KIND_LEAF));
    fork
      run_command(CMD_INVALIDATE_NODE, 2, 0, root, "invalidate with a fetch out");
      begin
        repeat (60) begin
          @(posedge reg_clk);
        end
        u_memory.release_node(root, 0);
      end
    join
    wait_done(first, 3000, "first lookup after the invalidate");
    wait_done(second, 3000, "second lookup after the invalidate");
    if (fetches_of(root) != 2) begin
      fail($sformatf("parent fetched %0d times, expected twice", fetches_of(root)));
    end
    expect_register(REG_FILL_DROP + 2, 1, "the dropped fill of the invalidated fetch");
    wait_quiet(2000, "after the first invalidate");

    // invalidate a cached parent while lookups run; later requests see the new one
    generator_volumes.delete();
    generator_volumes.push_back(volume);
    generator_gap = 3;
    generator_mode = 1;
    wait_cycles(200);
    model.former[root] = model.logical[root];
    model.former_until = 64'h7fff_ffff_ffff_ffff;
    void'(build_inner(volume, root, leaves, lowers, KIND_LEAF));
    run_command(CMD_INVALIDATE_NODE, 2, 0, root, "invalidate under traffic");
    model.former_until = cycle;
    wait_cycles(300);
    generator_mode = 0;
    wait_quiet(3000, "after the invalidate under traffic");
    model.former.delete(root);

    // bank invalidate: a dirty leaf is written back, a changed leaf is read again
    leaf = leaves[0];
    node = model.logical[leaf];
    void'(send(overwrite_word(volume, lowers[0], node_entry(node, 0)[59:40], 40'hab_cdef_0123)));
    wait_quiet(2000, "overwrite before the bank invalidate");
    node = model.logical[leaves[2]];
    node = set_entry(node, 1, extent(4'd1, node_entry(node, 1)[59:40], 40'h77_0000_1111));
    model.put_node(leaves[2], node, volume);
    run_command(CMD_INVALIDATE_BANK, 2, 0, '0, "bank invalidate");
    if (model.memory[leaf] != model.logical[leaf]) begin
      fail("dirty leaf not written back by the bank invalidate");
    end
    foreach (leaves[k]) begin
      void'(send(lookup_word(volume, lowers[k], 100)));
    end
    wait_quiet(3000, "lookups after the bank invalidate");

    // node writeback keeps the leaf cached
    node = model.logical[leaves[1]];
    void'(send(overwrite_word(volume, lowers[1], node_entry(node, 0)[59:40], 40'h55_4433_2211)));
    wait_quiet(2000, "overwrite before the node writeback");
    run_command(CMD_WRITEBACK_NODE, 2, 0, leaves[1], "node writeback");
    if (model.memory[leaves[1]] != model.logical[leaves[1]]) begin
      fail("leaf not in memory when the node writeback was done");
    end
    drops = fetches_of(leaves[1]);
    void'(send(lookup_word(volume, lowers[1], 30)));
    wait_quiet(2000, "lookup after the node writeback");
    if (fetches_of(leaves[1]) != drops) begin
      fail("the leaf was fetched again after a node writeback");
    end

    // a command for bank 1 finishes at once and has no effect
    run_command(CMD_INVALIDATE_NODE, 2, 1, leaves[1], "command for bank 1");
    void'(send(lookup_word(volume, lowers[1], 30)));
    wait_quiet(2000, "lookup after a command for bank 1");
    if (fetches_of(leaves[1]) != drops) begin
      fail("a command for bank 1 invalidated the leaf");
    end

    // bank invalidate while a leaf fetch is out
    u_memory.hold_list.push_back(leaves[2]);
    run_command(CMD_INVALIDATE_NODE, 2, 0, leaves[2], "leaf out of the cache");
    first = send(lookup_word(volume, lowers[2] + 2, 9));
    wait_fetch(leaves[2], fetches_of(leaves[2]) + 1, 1000, "leaf fetch");
    node = model.logical[leaves[2]];
    node = set_entry(node, 0, extent(4'd1, node_entry(node, 0)[59:40], 40'h66_0000_2222));
    model.put_node(leaves[2], node, volume);
    fork
      run_command(CMD_INVALIDATE_BANK, 2, 0, '0, "bank invalidate with a fetch out");
      begin
        repeat (60) begin
          @(posedge reg_clk);
        end
        u_memory.release_node(leaves[2], 0);
      end
    join
    wait_done(first, 3000, "lookup after the bank invalidate");
    expect_register(REG_FILL_DROP + 2, 2, "the dropped fill of the bank invalidate");
    wait_quiet(2000, "end");

    for (int slice = 0; slice < 4; slice++) begin
      commands_in_slice(slice);
    end
    expect_register(REG_STATUS, 32'h1f, "status at the end");
  endtask

  // in one slice: an invalidate while the node's fetch is out, then a node writeback held at the port
  task automatic commands_in_slice(int slice);
    int volume;
    int volume_list [$];
    addr_t leaves [$];
    addr_t held;
    addr_t other;
    node_t node;
    int ticket;
    int count;
    int writebacks;
    bit [31:0] drops;
    bit [31:0] data;
    string where;
    where = $sformatf("slice %0d", slice);
    volume = volume_number(104 + slice);
    void'(build_volume(volume, slice, 0, 2, 3, 4, 30, 0));
    volume_list.push_back(volume);
    load_volume(volume);
    warm(volume_list);
    leaves = volume_leaves[volume];
    held = leaves[1];
    other = leaves[2];
    read_register(REG_FILL_DROP + 12'(slice), drops);

    // one miss alone, so that the next fetch takes the entry that installed last
    run_command(CMD_INVALIDATE_NODE, slice, 0, leaves[0], where);
    ticket = send(lookup_word(volume, leaf_lower[leaves[0]], 2));
    wait_done(ticket, 2000, {where, ": lone miss"});

    // the fill of a fetch that is out when its node is invalidated is dropped, and the node fetched again
    run_command(CMD_INVALIDATE_NODE, slice, 0, held, where);
    count = fetches_of(held);
    u_memory.hold_list.push_back(held);
    ticket = send(lookup_word(volume, leaf_lower[held] + 1, 12));
    wait_fetch(held, count + 1, 500, {where, ": held fetch"});
    node = model.logical[held];
    node = set_entry(node, 0, extent(4'd1, node_entry(node, 0)[59:40], 40'h5a_0000_0000 + 40'(slice)));
    model.put_node(held, node, volume);
    fork
      run_command(CMD_INVALIDATE_NODE, slice, 0, held, {where, ": invalidate with a fetch out"});
      begin
        repeat (60) begin
          @(posedge reg_clk);
        end
        u_memory.release_node(held, 0);
      end
    join
    wait_done(ticket, 3000, {where, ": lookup after the invalidate"});
    if (fetches_of(held) != count + 2) begin
      fail($sformatf("%s: leaf fetched %0d times across its invalidate, expected twice", where,
                     fetches_of(held) - count));
    end
    expect_register(REG_FILL_DROP + 12'(slice), drops + 1, {where, ": the dropped fill"});

    // a leaf made dirty after its own fill stays cached until a command writes it back, while every walk
    // context moves on to other nodes
    writebacks = u_memory.writebacks;
    ticket = send(replace_record(volume, held, 0));
    wait_done(ticket, 2000, {where, ": overwrite"});
    for (int k = 0; k < 8; k++) begin
      void'(send(lookup_word(volume, leaf_lower[(k % 2 == 0) ? other : leaves[0]] + k, 3)));
    end
    wait_quiet(2000, {where, ": lookups of other leaves"});
    count = fetches_of(held);
    wait_cycles(60);
    if (u_memory.writebacks != writebacks) begin
      fail($sformatf("%s: a leaf was written back with no command and no fill for its slot", where));
    end

    // the done bit of a node writeback waits for the last beat at the port
    u_memory.wb_stall = 1;
    u_registers.write(REG_CMD_NODE_LO, held[31:0]);
    u_registers.write(REG_CMD_NODE_HI, {24'b0, held[39:32]});
    u_registers.write(REG_CMD, {1'b1, 14'b0, 1'b0, 7'b0, 1'b0, 2'b0, 2'(slice), 2'b0, CMD_WRITEBACK_NODE});
    repeat (8) begin
      read_register(REG_CMD, data);
      if (data[16]) begin
        fail($sformatf("%s: WRITEBACK_NODE done while its writeback was held at the port", where));
        break;
      end
    end
    u_memory.wb_stall = 0;
    do begin
      read_register(REG_CMD, data);
    end while (!data[16]);
    if (model.memory[held] != model.logical[held]) begin
      fail($sformatf("%s: WRITEBACK_NODE done before the leaf reached memory", where));
    end
    ticket = send(lookup_word(volume, leaf_lower[held], 40));
    wait_done(ticket, 2000, {where, ": lookup after the node writeback"});
    if (fetches_of(held) != count) begin
      fail($sformatf("%s: the leaf was fetched again after a node writeback", where));
    end
    wait_quiet(2000, where);
  endtask

  // a depth-1 volume whose root leaf sits at a chosen slot
  function automatic addr_t single_leaf_volume(int volume, int slice, int bank, int records, int slot = -1);
    longint finish;
    addr_t leaf;
    volume_leaves[volume].delete();
    leaf = build_leaf(volume, slice, bank, 0, records, 30, 0, finish, slot);
    volume_total[volume] = finish;
    leaf_upper[leaf] = LBA_LIMIT;
    configure(volume, make_entry(1, slice, bank, 1, leaf));
    return leaf;
  endfunction

  // overwrite of one whole record with a fresh mapping
  function automatic bit [127:0] replace_record(int volume, addr_t leaf, int record);
    leaf_view records;
    records = new();
    records.load(model.logical[leaf], leaf_lower[leaf], leaf_upper[leaf]);
    return overwrite_word(volume, records.start[record], records.record[record][59:40], 40'(random_word()));
  endfunction

  // overwrite of one block inside a record, which splits it in three
  function automatic bit [127:0] split_record(int volume, addr_t leaf, output bit found);
    leaf_view records;
    records = new();
    records.load(model.logical[leaf], leaf_lower[leaf], leaf_upper[leaf]);
    found = 0;
    for (int j = 0; j < records.count; j++) begin
      if (records.record[j][59:40] >= 3) begin
        found = 1;
        return overwrite_word(volume, records.start[j] + 1, 1, 40'(random_word()));
      end
    end
    return '0;
  endfunction

  // lookups from every record start of a leaf
  task automatic read_leaf(int volume, addr_t leaf);
    leaf_view records;
    records = new();
    records.load(model.logical[leaf], leaf_lower[leaf], leaf_upper[leaf]);
    for (int j = 0; j < records.count; j++) begin
      void'(send(lookup_word(volume, records.start[j], 200)));
    end
  endtask

  task automatic test_overwrite_fill_slot();
    int volume_l;
    int volume_x;
    int volume_pair;
    int volume_hits;
    int volume_rival;
    int volume_far;
    addr_t leaf;
    addr_t rival;
    addr_t pair_leaf;
    addr_t hit_leaf;
    addr_t rival_leaf;
    int ticket;
    int miss;
    int far;
    int slot;
    watchdog_cycles = 60000;

    // +part=steady_hits runs the last part alone
    if (part != "steady_hits") begin
    // an overwrite of leaf L and a fill for node X of the same slot, at offsets around each other
    volume_l = volume_number(120);
    volume_x = volume_number(121);
    leaf = single_leaf_volume(volume_l, 3, 0, 6);
    slot = slot_of(leaf);
    rival = single_leaf_volume(volume_x, 3, 0, 4, slot);
    load_volume(volume_l);
    load_volume(volume_x);
    u_memory.latency_min = 4;
    u_memory.latency_max = 4;
    for (int offset = -6; offset <= 14; offset++) begin
      int count;
      ticket = send(lookup_word(volume_l, 0, 1));
      wait_done(ticket, 2000, "leaf into the cache");
      count = fetches_of(rival);
      u_memory.hold_list.push_back(rival);
      miss = send(lookup_word(volume_x, 0, 30));
      wait_fetch(rival, count + 1, 1000, "rival fetch");
      wait_cycles(8);
      u_memory.wb_ready_percent = (offset % 2 == 0) ? 100 : 30;
      if (offset < 0) begin
        u_memory.release_node(rival, 0);
        wait_cycles(-offset);
        ticket = send(replace_record(volume_l, leaf, random_below(6)));
      end else begin
        ticket = send(replace_record(volume_l, leaf, random_below(6)));
        while (!seq_transfer.exists(ticket)) begin
          @(posedge clk);
        end
        wait_cycles(offset);
        u_memory.release_node(rival, 0);
      end

      // every third round the writeback is held at the port while the leaf is wanted again
      if (offset % 3 == 0) begin
        wait_done(miss, 2000, "rival lookup");
        u_memory.wb_stall = 1;
        void'(send(lookup_word(volume_l, 0, 40)));
        wait_cycles(60);
        u_memory.wb_stall = 0;
      end
      wait_quiet(3000, "overwrite against a fill of the same slot");
    end
    u_memory.wb_ready_percent = 100;
    u_memory.latency_min = 12;
    u_memory.latency_max = 40;
    read_leaf(volume_l, leaf);
    wait_quiet(2000, "leaf read back");

    // two overwrites of one cached leaf close together
    volume_pair = volume_number(122);
    void'(build_volume(volume_pair, 3, 0, 2, 3, 4, 30, 0));
    load_volume(volume_pair);
    pair_leaf = volume_leaves[volume_pair][1];
    for (int spacing = 0; spacing <= 4; spacing++) begin
      int second;
      ticket = send(lookup_word(volume_pair, leaf_lower[pair_leaf], 1));
      wait_done(ticket, 2000, "pair leaf into the cache");
      ticket = send(replace_record(volume_pair, pair_leaf, 0), 0, 1);
      while (!seq_transfer.exists(ticket)) begin
        @(posedge clk);
      end
      wait_cycles(spacing);
      second = send(replace_record(volume_pair, pair_leaf, 2), 0, 1);
      wait_quiet(2000, "two overwrites");
      read_leaf(volume_pair, pair_leaf);
      wait_quiet(2000, "pair leaf read back");
    end

    // and two splits, which fill the leaf to eight records in either order
    begin
      bit [127:0] first_word;
      bit [127:0] second_word;
      leaf_view records;
      first_word = '0;
      second_word = '0;
      pair_leaf = volume_leaves[volume_pair][2];
      records = new();
      records.load(model.logical[pair_leaf], leaf_lower[pair_leaf], leaf_upper[pair_leaf]);
      ticket = send(lookup_word(volume_pair, leaf_lower[pair_leaf], 1));
      wait_done(ticket, 2000, "third leaf into the cache");
      for (int j = 0; j < records.count; j++) begin
        if (records.record[j][59:40] >= 3 && first_word == 0) begin
          first_word = overwrite_word(volume_pair, records.start[j] + 1, 1, 40'h1_1111_1111);
        end else if (records.record[j][59:40] >= 3 && second_word == 0) begin
          second_word = overwrite_word(volume_pair, records.start[j] + 1, 1, 40'h2_2222_2222);
        end
      end
      if (first_word != 0 && second_word != 0) begin
        void'(send(first_word, 0, 1));
        void'(send(second_word, 0, 1));
      end
      wait_quiet(2000, "two splits");
      read_leaf(volume_pair, pair_leaf);
      wait_quiet(2000, "split leaf read back");
    end
    begin
      int pair_list [$];
      pair_list.push_back(volume_pair);
      pair_list.push_back(volume_l);
      flush_and_compare(pair_list);
    end
    end

    // steady hits on one slot while a fill for that slot waits
    volume_hits = volume_number(123);
    volume_rival = volume_number(124);
    volume_far = volume_number(125);
    hit_leaf = single_leaf_volume(volume_hits, 2, 0, 5);
    rival_leaf = single_leaf_volume(volume_rival, 2, 0, 5, slot_of(hit_leaf));
    void'(build_volume(volume_far, 0, 0, 2, 3, 4, 30, 0));
    load_volume(volume_hits);
    load_volume(volume_rival);
    load_volume(volume_far);
    ticket = send(lookup_word(volume_hits, 0, 1));
    wait_done(ticket, 2000, "hit leaf into the cache");
    generator_volumes.delete();
    generator_volumes.push_back(volume_hits);
    generator_gap = 1;
    generator_mode = 1;
    wait_cycles(100);
    miss = send(lookup_word(volume_rival, 1, 20), 0, 1);
    wait_fetch(rival_leaf, 1, 1000, "fetch for the busy slot");
    far = send(lookup_word(volume_far, leaf_lower[volume_leaves[volume_far][1]], 20), 0, 1);
    wait_cycles(1500);
    if (!seq_complete.exists(miss)) begin
      fail("the fill for a slot with steady hits was never installed");
    end else begin
      $display("lookup behind a busy slot completed after %0d cycles", latency_of(miss));
    end
    if (!seq_complete.exists(far)) begin
      fail("a miss in another slice stalled behind the waiting fill");
    end
    generator_mode = 0;
    wait_quiet(3000, "end");
    expect_register(REG_STATUS, 32'h1f, "status at the end");
  endtask

  // firmware rebuild of a leaf, in the order that the firmware rules give
  task automatic rebuild_leaf(int volume, int slice, int bank, addr_t leaf);
    node_t node;
    node_t parent_node;
    addr_t parent;
    addr_t first;
    addr_t second;
    leaf_view records;
    int half;
    int index;
    int children;
    node_t first_node;
    node_t second_node;
    if (!unsafe_rebuild) begin
      wait_quiet(3000, "overwrites drained before the rebuild");
      run_command(CMD_INVALIDATE_NODE, slice, bank, leaf, "leaf writeback and invalidate");
    end
    node = model.memory[leaf];
    if (unsafe_rebuild) begin
      wait_quiet(3000, "overwrites still in flight when the leaf was read");
    end
    if (node != model.logical[leaf]) begin
      fail($sformatf("leaf %h as firmware read it from memory lacks a completed change", leaf));
    end
    records = new();
    records.load(node, leaf_lower[leaf], leaf_upper[leaf]);
    half = records.count / 2;

    // two leaves at new addresses
    first = allocate(slice, bank);
    second = allocate(slice, bank);
    first_node = empty_node(first);
    second_node = empty_node(second);
    for (int j = 0; j < records.count; j++) begin
      if (j < half) begin
        if (j > 0) begin
          first_node = set_key(first_node, j - 1, records.start[j][31:0]);
        end
        first_node = set_entry(first_node, j, records.record[j]);
      end else begin
        if (j > half) begin
          second_node = set_key(second_node, j - half - 1, records.start[j][31:0]);
        end
        second_node = set_entry(second_node, j - half, records.record[j]);
      end
    end
    model.put_node(first, first_node, volume);
    model.put_node(second, second_node, volume);
    run_command(CMD_INVALIDATE_NODE, slice, bank, first, "new leaf invalidate");
    run_command(CMD_INVALIDATE_NODE, slice, bank, second, "new leaf invalidate");

    // the parent takes both in place of the old leaf
    parent = leaf_parent[leaf];
    parent_node = model.logical[parent];
    children = used_keys(parent_node) + 1;
    index = 0;
    while (node_entry(parent_node, index)[39:0] != leaf) begin
      index++;
    end
    for (int i = children; i > index + 1; i--) begin
      parent_node = set_entry(parent_node, i, node_entry(parent_node, i - 1));
      parent_node = set_key(parent_node, i - 1, node_key(parent_node, i - 2));
    end
    parent_node = set_entry(parent_node, index, child_pointer(KIND_LEAF, first));
    parent_node = set_entry(parent_node, index + 1, child_pointer(KIND_LEAF, second));
    parent_node = set_key(parent_node, index, records.start[half][31:0]);
    model.put_node(parent, parent_node, volume);
    run_command(CMD_INVALIDATE_NODE, slice, bank, parent, "parent invalidate");
    run_command(CMD_INVALIDATE_NODE, slice, bank, leaf, "old leaf invalidate");

    // bookkeeping
    for (int k = 0; k < volume_leaves[volume].size(); k++) begin
      if (volume_leaves[volume][k] == leaf) begin
        volume_leaves[volume].delete(k);
        volume_leaves[volume].insert(k, second);
        volume_leaves[volume].insert(k, first);
        break;
      end
    end
    leaf_lower[first] = leaf_lower[leaf];
    leaf_upper[first] = records.start[half];
    leaf_lower[second] = records.start[half];
    leaf_upper[second] = leaf_upper[leaf];
    leaf_parent[first] = parent;
    leaf_parent[second] = parent;
  endtask

  // firmware moves a leaf to another address, in the rebuild order
  task automatic move_leaf(int volume, int slice, addr_t leaf, addr_t target);
    node_t node;
    node_t parent_node;
    addr_t parent;
    int index;
    run_command(CMD_INVALIDATE_NODE, slice, 0, leaf, "leaf writeback and invalidate");
    node = model.memory[leaf];
    node[31:0] = target[39:8];
    model.put_node(target, node, volume);
    run_command(CMD_INVALIDATE_NODE, slice, 0, target, "new leaf invalidate");
    parent = leaf_parent[leaf];
    parent_node = model.logical[parent];
    index = 0;
    while (index < CHILDREN - 1 && node_entry(parent_node, index)[39:0] != leaf) begin
      index++;
    end
    parent_node = set_entry(parent_node, index, child_pointer(KIND_LEAF, target));
    model.put_node(parent, parent_node, volume);
    run_command(CMD_INVALIDATE_NODE, slice, 0, parent, "parent invalidate");
    run_command(CMD_INVALIDATE_NODE, slice, 0, leaf, "old leaf invalidate");
    for (int k = 0; k < volume_leaves[volume].size(); k++) begin
      if (volume_leaves[volume][k] == leaf) begin
        volume_leaves[volume][k] = target;
      end
    end
    leaf_lower[target] = leaf_lower[leaf];
    leaf_upper[target] = leaf_upper[leaf];
    leaf_parent[target] = parent;
  endtask

  task automatic read_volume(int volume);
    for (int k = 0; k < volume_leaves[volume].size(); k++) begin
      read_leaf(volume, volume_leaves[volume][k]);
    end
    wait_quiet(5000, "volume read back");
  endtask

  task automatic test_firmware_rebuild();
    int volume;
    int volume_list [$];
    addr_t leaf;
    addr_t other;
    addr_t full;
    bit [127:0] word;
    bit [127:0] retry;
    bit found;
    int ticket;
    int second;
    int count;
    leaf_view records;
    watchdog_cycles = 60000;

    // +part=span_behind_command runs the last part alone
    if (part == "span_behind_command") begin
      span_behind_command(CMD_WRITEBACK_NODE, 0);
      span_behind_command(CMD_WRITEBACK_BANK, 3);
      return;
    end
    volume = volume_number(140);
    volume_list.push_back(volume);
    void'(build_volume(volume, 1, 0, 2, 3, 6, 40, 0));
    load_volume(volume);
    warm(volume_list);
    leaf = volume_leaves[volume][0];
    other = volume_leaves[volume][1];
    full = volume_leaves[volume][2];

    // a split takes the leaf to eight records, the next split is LEAF_FULL after its writeback
    word = split_record(volume, leaf, found);
    if (!found) begin
      fail("no record to split");
    end
    ticket = send(word);
    wait_done(ticket, 2000, "first split");
    word = split_record(volume, leaf, found);
    retry = word;
    u_memory.wb_stall = 1;
    ticket = send(word);
    wait_cycles(200);
    if (seq_complete.exists(ticket)) begin
      fail("LEAF_FULL completion offered while its writeback was held at the port");
    end
    u_memory.wb_stall = 0;
    wait_done(ticket, 2000, "LEAF_FULL");
    if (seq_status.exists(ticket) && seq_status[ticket] != ST_LEAF_FULL) begin
      fail($sformatf("second split completed with %s, expected LEAF_FULL", status_name(seq_status[ticket])));
    end

    // SPAN on a dirty leaf, also held behind its writeback
    ticket = send(replace_record(volume, other, 1));
    wait_done(ticket, 2000, "overwrite before SPAN");
    records = new();
    records.load(model.logical[other], leaf_lower[other], leaf_upper[other]);
    u_memory.wb_stall = 1;
    ticket = send(overwrite_word(volume, records.start[2] - 1, 2, 40'h3_3333_3333));
    wait_cycles(200);
    if (seq_complete.exists(ticket)) begin
      fail("SPAN completion offered while its writeback was held at the port");
    end
    u_memory.wb_stall = 0;
    wait_done(ticket, 2000, "SPAN");

    // SPAN leaves the slot invalid, so the leaf is fetched again
    count = fetches_of(other);
    ticket = send(lookup_word(volume, records.start[0], 5));
    wait_done(ticket, 2000, "lookup after SPAN");
    if (fetches_of(other) != count + 1) begin
      fail("leaf not fetched again after SPAN");
    end

    // firmware rebuilds the full leaf, then the overwrite goes through
    rebuild_leaf(volume, 1, 0, leaf);
    ticket = send(retry);
    wait_done(ticket, 2000, "retried split");
    read_volume(volume);

    // a full leaf: one overwrite fails with LEAF_FULL while another one, already sent, succeeds
    word = split_record(volume, full, found);
    ticket = send(word);
    wait_done(ticket, 2000, "split to a full leaf");
    wait_quiet(2000, "full leaf");
    word = split_record(volume, full, found);
    retry = word;
    ticket = send(word, 0, 1);
    second = send(replace_record(volume, full, 5), 0, 1);
    wait_quiet(3000, "LEAF_FULL beside an overwrite");
    rebuild_leaf(volume, 1, 0, full);
    ticket = send(retry);
    wait_done(ticket, 2000, "retried split after the second rebuild");
    read_volume(volume);

    // node and bank writebacks
    leaf = volume_leaves[volume][0];
    ticket = send(replace_record(volume, leaf, 0));
    wait_quiet(2000, "overwrite before the node writeback");
    run_command(CMD_WRITEBACK_NODE, 1, 0, leaf, "node writeback");
    if (model.memory[leaf] != model.logical[leaf]) begin
      fail("node writeback done before the leaf reached memory");
    end
    for (int k = 0; k < volume_leaves[volume].size(); k++) begin
      void'(send(replace_record(volume, volume_leaves[volume][k], 1)));
    end
    wait_quiet(3000, "overwrites before the bank writeback");
    u_memory.wb_ready_percent = 20;
    flush_and_compare(volume_list);
    u_memory.wb_ready_percent = 100;
    read_volume(volume);

    // an overwrite of length 0 maps one block
    leaf = volume_leaves[volume][1];
    records = new();
    records.load(model.logical[leaf], leaf_lower[leaf], leaf_upper[leaf]);
    ticket = send(overwrite_word(volume, records.start[0], 0, 40'h7_7777_7777));
    wait_done(ticket, 2000, "overwrite of length 0");
    read_leaf(volume, leaf);
    wait_quiet(2000, "leaf after a length-0 overwrite");

    // a go while a command is still running is ignored
    void'(send(replace_record(volume, leaf, 0)));
    wait_quiet(2000, "overwrite before the held command");
    u_memory.wb_stall = 1;
    u_registers.write(REG_CMD_NODE_LO, leaf[31:0]);
    u_registers.write(REG_CMD_NODE_HI, {24'b0, leaf[39:32]});
    u_registers.write(REG_CMD, {1'b1, 14'b0, 1'b0, 7'b0, 1'b0, 2'b0, 2'd1, 2'b0, CMD_WRITEBACK_BANK});
    wait_cycles(100);
    u_registers.write(REG_CMD, {1'b1, 14'b0, 1'b0, 7'b0, 1'b1, 2'b0, 2'd2, 2'b0, CMD_INVALIDATE_BANK});
    expect_register(REG_CMD, {30'b0, CMD_WRITEBACK_BANK} | 32'h10, "command fields while it runs");
    u_memory.wb_stall = 0;
    run_command(CMD_WRITEBACK_NODE, 1, 0, leaf, "command after the held one");
    if (model.memory[leaf] != model.logical[leaf]) begin
      fail("bank writeback done before the leaf reached memory");
    end

    // an overwrite that starts in a gap is SPAN
    begin
      int gap_volume;
      addr_t gap_leaf;
      node_t node;
      gap_volume = volume_number(141);
      gap_leaf = allocate(1, 0);
      node = empty_node(gap_leaf);
      node = set_entry(node, 0, extent(4'd1, 10, 40'h1000));
      node = set_key(node, 0, 32'd20);
      node = set_entry(node, 1, extent(4'd1, 10, 40'h2000));
      model.put_node(gap_leaf, node, gap_volume);
      leaf_lower[gap_leaf] = 0;
      leaf_upper[gap_leaf] = LBA_LIMIT;
      write_volume(gap_volume, make_entry(1, 1, 0, 1, gap_leaf));
      void'(send(overwrite_word(gap_volume, 12, 2, 40'h3000)));
      void'(send(overwrite_word(gap_volume, 8, 4, 40'h3000)));
      void'(send(overwrite_word(gap_volume, 25, 10, 40'h3000)));
      wait_quiet(2000, "overwrites into a gap");
      void'(send(overwrite_word(gap_volume, 22, 3, 40'h4000)));
      void'(send(lookup_word(gap_volume, 0, 40)));
      wait_quiet(2000, "gap leaf");
    end

    // a node command finds its leaf in the writeback buffer and waits for the last beat at the port
    begin
      int rival_volume;
      addr_t rival;
      bit [31:0] data;
      leaf = volume_leaves[volume][0];
      rival_volume = volume_number(142);
      rival = single_leaf_volume(rival_volume, 1, 0, 4, slot_of(leaf));
      load_volume(rival_volume);
      ticket = send(lookup_word(volume, leaf_lower[leaf], 1));
      wait_done(ticket, 2000, "leaf into the cache");
      ticket = send(replace_record(volume, leaf, 0));
      wait_done(ticket, 2000, "overwrite before the eviction");
      u_memory.wb_stall = 1;
      count = u_memory.writebacks;
      void'(send(lookup_word(rival_volume, 0, 4)));
      wait_quiet(2000, "rival lookup");
      u_registers.write(REG_CMD_NODE_LO, leaf[31:0]);
      u_registers.write(REG_CMD_NODE_HI, {24'b0, leaf[39:32]});
      u_registers.write(REG_CMD, {1'b1, 14'b0, 1'b0, 7'b0, 1'b0, 2'b0, 2'd1, 2'b0, CMD_INVALIDATE_NODE});
      repeat (20) begin
        read_register(REG_CMD, data);
        if (data[16]) begin
          fail("INVALIDATE_NODE done while the evicted leaf's writeback was held at the port");
          break;
        end
      end
      u_memory.wb_stall = 0;
      do begin
        read_register(REG_CMD, data);
      end while (!data[16]);
      if (u_memory.writebacks == count || model.memory[leaf] != model.logical[leaf]) begin
        fail("INVALIDATE_NODE done before the evicted leaf reached memory");
      end

      // the same for a bank command
      ticket = send(lookup_word(volume, leaf_lower[leaf], 1));
      wait_done(ticket, 2000, "leaf back into the cache");
      ticket = send(replace_record(volume, leaf, 0));
      wait_done(ticket, 2000, "second overwrite before the eviction");
      u_memory.wb_stall = 1;
      void'(send(lookup_word(rival_volume, 0, 4)));
      wait_quiet(2000, "second rival lookup");
      u_registers.write(REG_CMD, {1'b1, 14'b0, 1'b0, 7'b0, 1'b0, 2'b0, 2'd1, 2'b0, CMD_WRITEBACK_BANK});
      repeat (20) begin
        read_register(REG_CMD, data);
        if (data[16]) begin
          fail("WRITEBACK_BANK done while an evicted leaf's writeback was held at the port");
          break;
        end
      end
      u_memory.wb_stall = 0;
      do begin
        read_register(REG_CMD, data);
      end while (!data[16]);
      if (model.memory[leaf] != model.logical[leaf]) begin
        fail("WRITEBACK_BANK done before the evicted leaf reached memory");
      end
    end

    // a leaf moved away while its fetch waits, changed, then moved back: no stale copy may hit
    begin
      addr_t home;
      addr_t away;
      home = volume_leaves[volume][1];
      away = allocate(1, 0);
      run_command(CMD_INVALIDATE_NODE, 1, 0, home, "leaf out of the cache");
      u_memory.nf_ready_percent = 0;
      ticket = send(lookup_word(volume, leaf_lower[home], 3));
      wait_cycles(40);
      model.former[leaf_parent[home]] = model.logical[leaf_parent[home]];
      model.former_until = 64'h7fff_ffff_ffff_ffff;
      move_leaf(volume, 1, home, away);
      model.former_until = cycle;
      u_memory.nf_ready_percent = 100;
      wait_done(ticket, 3000, "lookup whose fetch waited through a rebuild");
      wait_quiet(2000, "after the first move");
      model.former.delete(leaf_parent[away]);
      for (int k = 0; k < 3; k++) begin
        void'(send(replace_record(volume, away, k)));
        wait_quiet(2000, "overwrites of the moved leaf");
      end
      move_leaf(volume, 1, away, home);
      read_leaf(volume, home);
      wait_quiet(2000, "leaf moved back");
    end

    // with the writeback buffer full, a SPAN on a dirty leaf waits for room, and so does a fill that must evict
    // another dirty leaf, whose node is invalidated meanwhile
    begin
      int volume_g;
      int volume_h;
      int volume_k;
      int volume_r;
      int volume_x;
      addr_t g;
      addr_t h;
      addr_t k;
      addr_t r;
      addr_t x;
      int span;
      int miss;
      bit [31:0] drops;
      bit [31:0] data;
      node_t node;
      volume_g = volume_number(143);
      volume_h = volume_number(144);
      volume_r = volume_number(145);
      volume_x = volume_number(146);
      volume_k = volume_number(147);
      g = single_leaf_volume(volume_g, 1, 0, 4);
      h = single_leaf_volume(volume_h, 1, 0, 4);
      k = single_leaf_volume(volume_k, 1, 0, 4);
      r = single_leaf_volume(volume_r, 1, 0, 4, slot_of(g));
      x = single_leaf_volume(volume_x, 1, 0, 4, slot_of(k));
      load_volume(volume_g);
      load_volume(volume_h);
      load_volume(volume_k);
      load_volume(volume_r);
      load_volume(volume_x);
      ticket = send(replace_record(volume_g, g, 0));
      wait_done(ticket, 2000, "overwrite of the first leaf");
      ticket = send(replace_record(volume_h, h, 1));
      wait_done(ticket, 2000, "overwrite of the second leaf");
      ticket = send(replace_record(volume_k, k, 2));
      wait_done(ticket, 2000, "overwrite of the third leaf");
      read_register(REG_FILL_DROP + 1, drops);
      u_memory.wb_stall = 1;
      ticket = send(lookup_word(volume_r, 0, 4));
      wait_done(ticket, 2000, "eviction into the writeback buffer");
      records = new();
      records.load(model.logical[h], leaf_lower[h], leaf_upper[h]);
      span = send(overwrite_word(volume_h, records.start[1] - 1, 2, 40'h4_4444_4444));
      count = fetches_of(x);
      miss = send(lookup_word(volume_x, 1, 6));
      wait_fetch(x, count + 1, 1000, "fetch of a node for the third leaf's slot");
      wait_cycles(100);
      if (seq_complete.exists(span)) begin
        fail("SPAN completion offered while the writeback buffer was full");
      end
      node = model.logical[x];
      node = set_entry(node, 0, extent(4'd1, node_entry(node, 0)[59:40], 40'h6b_0000_0001));
      model.put_node(x, node, volume_x);
      u_registers.write(REG_CMD_NODE_LO, x[31:0]);
      u_registers.write(REG_CMD_NODE_HI, {24'b0, x[39:32]});
      u_registers.write(REG_CMD, {1'b1, 14'b0, 1'b0, 7'b0, 1'b0, 2'b0, 2'd1, 2'b0, CMD_INVALIDATE_NODE});
      wait_cycles(100);
      u_memory.wb_stall = 0;
      do begin
        read_register(REG_CMD, data);
      end while (!data[16]);
      wait_done(span, 2000, "SPAN behind a full writeback buffer");
      wait_done(miss, 3000, "lookup whose fill was invalidated while it waited");
      if (seq_status.exists(span) && seq_status[span] != ST_SPAN) begin
        fail($sformatf("overwrite across a record boundary completed with %s", status_name(seq_status[span])));
      end
      if (fetches_of(x) < count + 2) begin
        fail($sformatf("node fetched %0d times across its invalidate, expected at least twice",
                       fetches_of(x) - count));
      end
      expect_register(REG_FILL_DROP + 1, drops + 1, "the fill dropped while it waited for the buffer");
      wait_quiet(2000, "after the full writeback buffer");
    end

    // command register fields
    u_registers.write(REG_CMD_NODE_LO, leaf[31:0]);
    u_registers.write(REG_CMD_NODE_HI, {24'b0, leaf[39:32]});
    u_registers.write(REG_CMD, {1'b0, 14'b0, 1'b0, 7'b0, 1'b1, 2'b0, 2'd3, 2'b0, 2'd2});
    expect_register(REG_CMD, 32'h0001_0132, "command fields");
    expect_register(REG_CMD_NODE_HI, {24'b0, leaf[39:32]}, "node address high");
    expect_register(REG_CMD_NODE_LO, leaf[31:0], "node address low");
    expect_register(REG_STATUS, 32'h1f, "status at the end");
    span_behind_command(CMD_WRITEBACK_NODE, 0);
    span_behind_command(CMD_WRITEBACK_BANK, 3);
  endtask

  // A command has copied a dirty leaf into the writeback buffer and its first beat waits at the port. A SPAN
  // on that leaf finds it clean, but its completion must still wait for the last beat of that writeback.
  task automatic span_behind_command(bit [1:0] code, int slice);
    int volume;
    int volume_list [$];
    addr_t leaf;
    int ticket;
    int tag;
    int count;
    bit [31:0] data;
    string what;
    what = (code == CMD_WRITEBACK_NODE) ? "WRITEBACK_NODE" : "WRITEBACK_BANK";
    volume = volume_number(148 + slice);
    volume_list.push_back(volume);
    void'(build_volume(volume, slice, 0, 2, 3, 4, 30, 0));
    load_volume(volume);
    warm(volume_list);

    // the last leaf has a gap from the volume's end up to 2^32
    leaf = volume_leaves[volume][2];
    ticket = send(replace_record(volume, leaf, 1));
    wait_done(ticket, 2000, "overwrite before the command");

    // the command's writeback waits at the port
    u_memory.wb_stall = 1;
    u_registers.write(REG_CMD_NODE_LO, leaf[31:0]);
    u_registers.write(REG_CMD_NODE_HI, {24'b0, leaf[39:32]});
    u_registers.write(REG_CMD, {1'b1, 14'b0, 1'b0, 7'b0, 1'b0, 2'b0, 2'(slice), 2'b0, code});
    count = 0;
    while (!(wb_valid === 1'b1 && wb_addr[39:0] == leaf && wb_beat == 0)) begin
      @(posedge clk);
      count++;
      if (count > 2000) begin
        fail($sformatf("%s: no writeback of leaf %h offered", what, leaf));
        break;
      end
    end

    // SPAN in the gap while the first beat is refused
    ticket = send(overwrite_word(volume, volume_total[volume], 1, 40'h5_5555_5555));
    while (!seq_transfer.exists(ticket)) begin
      @(posedge clk);
    end
    tag = seq_tag[ticket];
    repeat (300) begin
      @(posedge clk);
      if (cpl_valid === 1'b1 && cpl_tag == tag) begin
        fail($sformatf("SPAN completion offered while the writeback of its leaf by %s was held at the port", what));
        break;
      end
    end
    read_register(REG_CMD, data);
    if (data[16]) begin
      fail($sformatf("%s done while its writeback was held at the port", what));
    end

    // the writeback goes first, then the completion
    count = fetches_of(leaf);
    u_memory.wb_stall = 0;
    wait_done(ticket, 2000, "SPAN behind a command's writeback");
    if (seq_status.exists(ticket) && seq_status[ticket] != ST_SPAN) begin
      fail($sformatf("overwrite into the gap completed with %s", status_name(seq_status[ticket])));
    end
    if (model.memory[leaf] != model.logical[leaf]) begin
      fail($sformatf("SPAN completed before leaf %h with its last overwrite reached memory", leaf));
    end
    do begin
      read_register(REG_CMD, data);
    end while (!data[16]);

    // SPAN invalidated the slot
    ticket = send(lookup_word(volume, leaf_lower[leaf], 5));
    wait_done(ticket, 2000, "lookup after SPAN");
    if (fetches_of(leaf) != count + 1) begin
      fail($sformatf("leaf not fetched again after SPAN behind %s", what));
    end
    wait_quiet(2000, "after SPAN behind a command");
  endtask

  task automatic check_after_core_reset(string what);
    expect_register(REG_ID, ID_VALUE, what);
    expect_register(REG_CMD, 32'h0001_0000, what);
    expect_register(REG_STATUS, 32'h1f, what);
    expect_register(REG_DUP_TAG, 0, what);
    expect_register(REG_BIST_CTRL, 0, what);
  endtask

  // IDCODE from the first TCK after the TAP reset ends
  task automatic check_idcode(string what);
    bit [127:0] captured;
    u_tap.shift_dr('0, 32, captured);
    if (captured[31:0] !== IDCODE_VALUE) begin
      fail($sformatf("%s: IDCODE %h, expected %h", what, captured[31:0], IDCODE_VALUE));
    end
  endtask

  // a core reset in mid-traffic, then a request, a fill and a register access in the first cycle after it
  task automatic reset_core_in_traffic(int volumes [$], int run_cycles, bit planned, string what);
    int ticket;
    int stray_slice;
    longint released;
    bit [31:0] data;
    bit ok;
    generator_volumes = volumes;
    generator_overwrite_percent = 10;
    generator_gap = 0;
    generator_mode = 2;
    wait_cycles(run_cycles);
    generator_mode = 0;

    // a planned reset follows the firmware order, so no overwrite is lost
    if (planned) begin
      wait_quiet(5000, "before a planned reset");
      expect_register(REG_STATUS, 32'h1f, "status before a planned reset");
      flush_and_compare(volumes);
    end
    quiet_core_reset();
    released = cycle;
    stray_slice = random_below(4);
    ticket = send(lookup_word(volumes[0], 0, 1));
    u_memory.inject({2'(stray_slice), 2'b00, 2'(random_below(4))}, model.memory[volume_leaves[volumes[0]][0]]);
    fork
      begin
        u_registers.access(0, REG_ID, 0, data, ok);
        if (!ok || data != ID_VALUE && data != 0) begin
          fail($sformatf("%s: register read right after the core reset gave %h", what, data));
        end
      end
      begin
        wait_done(ticket, 400, "first request after the reset");
        if (seq_transfer.exists(ticket) && seq_transfer[ticket] - released > 300) begin
          fail($sformatf("%s: first request after the reset took %0d cycles", what, seq_transfer[ticket] - released));
        end
      end
    join
    check_after_core_reset(what);
    expect_register(REG_FILL_DROP + 12'(stray_slice), 1, $sformatf("%s: stray fill after the reset", what));
    load_all(volumes);
  endtask

  // A start below 0 raises reg_req while rst_n is low, otherwise at the (start + 1)th reg_clk edge after
  // rst_n rises. The write goes to CMD_NODE_LO, which the core reset clears, and is read back afterwards.
  task automatic accesses_around_release(int start, bit write_access);
    realtime released;
    realtime raised;
    realtime acked;
    real offset;
    real waited;
    bit [31:0] pattern;
    bit [31:0] data;
    bit [31:0] expected;
    bit ok;
    string what;
    string operation;
    string seen;
    pattern = 32'hc0de_0000 | 32'(start + 2);
    expected = write_access ? pattern : ID_VALUE;
    released = 0;
    raised = 0;
    acked = 0;
    fork
      quiet_core_reset();
      begin
        @(posedge rst_n);
        released = $realtime;
      end
      begin
        if (start < 0) begin
          @(negedge rst_n);
        end else begin
          @(posedge rst_n);
          repeat (start) begin
            @(posedge reg_clk);
          end
          #(reg_period * 0.1);
        end
        fork
          u_registers.access(write_access, write_access ? REG_CMD_NODE_LO : REG_ID, pattern, data, ok);
          begin
            @(posedge reg_req);
            raised = $realtime;
            @(posedge reg_ack);
            acked = $realtime;
          end
        join
      end
    join

    offset = (raised - released) / reg_period;
    operation = write_access ? "write" : "read";
    what = $sformatf("%s with reg_req rising %0.2f reg_clk cycles after rst_n", operation, offset);
    if (verbose) begin
      $display("%0d %s", cycle, what);
    end
    waited = (acked - ((raised > released) ? raised : released)) / reg_period;
    if (waited > 65.0) begin
      fail($sformatf("%s: acknowledge %0.1f reg_clk cycles late", what, waited));
    end
    if (write_access) begin
      read_register(REG_CMD_NODE_LO, data);
    end
    seen = write_access ? "written register reads" : "read gave";
    if (raised < released && data != 0) begin
      fail($sformatf("%s: %s %h, expected 0 from an access caught by the reset", what, seen, data));
    end else if (offset > 4.0 && data != expected) begin
      fail($sformatf("%s: %s %h, expected %h", what, seen, data, expected));
    end else if (data != 0 && data != expected) begin
      fail($sformatf("%s: %s %h, expected 0 or %h", what, seen, data, expected));
    end
    wait_request_ready(300, what);
  endtask

  task automatic test_resets();
    int volumes [$];
    int ticket;
    int completed;
    bit [31:0] data;
    bit ok;
    int ack_cycles;
    watchdog_cycles = 120000;

    // +part=rdata_in_reset runs the last part alone
    if (part == "rdata_in_reset") begin
      rdata_in_register_reset();
      return;
    end
    for (int slice = 0; slice < 4; slice++) begin
      int volume;
      volume = volume_number(160 + slice);
      void'(build_volume(volume, slice, 0, 3 - slice % 2, 3, 4, 30, 10));
      volumes.push_back(volume);
    end
    load_all(volumes);
    u_memory.latency_min = 10;
    u_memory.latency_max = 60;

    // core reset alone, from states that random traffic leaves behind
    for (int round = 0; round < 3; round++) begin
      reset_core_in_traffic(volumes, random_range(150, 1200), round == 1, $sformatf("core reset %0d", round));
    end

    // register port reset alone while traffic runs and an access is open
    generator_volumes = volumes;
    generator_mode = 2;
    wait_cycles(300);
    fork
      begin
        u_registers.access(1, 12'(2 * volumes[1]), 32'hdead_beef, data, ok);
      end
      begin
        repeat (2) begin
          @(posedge reg_clk);
        end
        completed = completions;
        register_reset();
      end
    join
    u_registers.access(0, 12'(2 * volumes[0] + 1), 0, data, ok);
    if (!ok || data != model.get_volume(volumes[0])[63:32]) begin
      fail($sformatf("volume entry after the register port reset reads %h", data));
    end
    if (completions == completed) begin
      fail("no completion while the register port was in reset");
    end
    load_volume(volumes[1]);

    // TAP reset alone while traffic runs
    begin
      bit [3:0] captured;
      u_tap.shift_ir(IR_BYPASS, captured);
    end
    tap_reset();
    check_idcode("after trst_n");
    generator_mode = 0;
    wait_quiet(5000, "traffic after the TAP reset");

    // all three together, each released at its own minimum
    generator_mode = 2;
    wait_cycles(random_range(100, 600));
    generator_mode = 0;
    stop_requests();
    u_memory.stop_fills = 1;
    wait_cycles(2);
    fork
      begin
        core_reset();
        u_memory.stop_fills = 0;
        u_memory.release_all();
        requester_enable = 1;
        ticket = send(lookup_word(volumes[2], 0, 1));
      end
      begin
        register_reset();
        u_registers.access(0, REG_ID, 0, data, ok);
        if (!ok || data != ID_VALUE) begin
          fail($sformatf("ID read right after all three resets gave %h", data));
        end
      end
      begin
        tap_reset();
        check_idcode("after all three resets");
      end
    join
    wait_done(ticket, 400, "first request after all three resets");
    check_after_core_reset("after all three resets");
    load_all(volumes);

    // register port reset in each reg_clk cycle of a volume table write
    u_registers.access(1, 12'(2 * volumes[3] + 1), model.get_volume(volumes[3])[63:32], data, ok);
    ack_cycles = u_registers.last_cycles;
    $display("register write acknowledged after %0d reg_clk cycles", ack_cycles);
    for (int offset = 0; offset <= ack_cycles + 2; offset++) begin
      bit [63:0] old_entry;
      bit [63:0] new_entry;
      bit [31:0] low;
      bit [31:0] high;
      old_entry = model.get_volume(volumes[3]);
      new_entry = old_entry ^ (64'(offset + 1) << 40);
      u_registers.write(12'(2 * volumes[3]), new_entry[31:0]);
      fork
        u_registers.access(1, 12'(2 * volumes[3] + 1), new_entry[63:32], data, ok);
        begin
          repeat (offset) begin
            @(posedge reg_clk);
          end
          register_reset();
        end
      join
      u_registers.access(0, 12'(2 * volumes[3] + 1), 0, high, ok);
      u_registers.access(0, 12'(2 * volumes[3]), 0, low, ok);
      if ({high, low} != old_entry && {high, low} != new_entry) begin
        fail($sformatf("entry reads %h after a register reset at cycle %0d of its write; expected %h or %h",
                       {high, low}, offset, old_entry, new_entry));
      end
      model.set_volume(volumes[3], {high, low});
      configure(volumes[3], {high, low});
      ticket = send(lookup_word(volumes[3], 3, 9));
      wait_done(ticket, 2000, "lookup after a register reset");
    end

    // core reset in each clk cycle of a register read, from its request to its acknowledge
    for (int offset = 0; offset <= (ack_cycles + 1) * 7; offset++) begin
      if (verbose) begin
        $display("%0d core reset %0d clk cycles into a register read", cycle, offset);
      end
      fork
        begin
          u_registers.access(0, REG_ID, 0, data, ok);
          if (!ok || data != ID_VALUE && data != 0) begin
            fail($sformatf("read across a core reset %0d cycles in gave %h", offset, data));
          end
        end
        begin
          @(posedge reg_clk);
          wait_cycles(offset);
          quiet_core_reset();
        end
      join
      wait_request_ready(300, "after a core reset across a register read");
      expect_register(REG_ID, ID_VALUE, "ID after a core reset across a register read");
    end
    expect_register(12'(2 * volumes[0] + 1), 0, "volume table cleared by the core reset");

    // accesses whose request rises around the release of a core reset
    for (int start = -1; start <= 8; start++) begin
      for (int kind = 0; kind < 2; kind++) begin
        accesses_around_release(start, kind == 0);
      end
    end

    // traffic once more
    load_all(volumes);
    generator_mode = 2;
    wait_cycles(1000);
    generator_mode = 0;
    wait_quiet(5000, "end");
    expect_register(REG_STATUS, 32'h1f, "status at the end");
    rdata_in_register_reset();
  endtask

  // A register port reset that falls while a read is acknowledged and reg_req is still high. The reg_clk
  // monitor requires reg_rdata to be 0 at every edge at which reg_ack is 0, in reset too.
  task automatic rdata_in_register_reset();
    bit [31:0] data;
    for (int offset = 0; offset <= 5; offset++) begin
      fork
        begin
          u_registers.read_until_reset(REG_ID, data);
          if (data != ID_VALUE) begin
            fail($sformatf("ID read held into a register port reset gave %h", data));
          end
        end
        begin
          @(posedge reg_ack);
          repeat (offset) begin
            @(posedge reg_clk);
          end
          #(reg_period * 0.3);
          reg_rst_n = 0;
          repeat (REG_RST_CYCLES) begin
            @(posedge reg_clk);
          end
          #(reg_period * 0.4);
          reg_rst_n = 1;
        end
      join
      expect_register(REG_ID, ID_VALUE, $sformatf("ID after a register port reset %0d cycles into its acknowledge",
                                                  offset));
    end
  endtask

  task automatic test_register_port();
    int volume;
    int volume_list [$];
    int special [$];
    int ticket;
    int first;
    int second;
    addr_t root;
    bit [31:0] data;
    bit [63:0] entry;
    int tag;
    watchdog_cycles = 60000;

    // +part=key_end runs the last part alone
    if (part == "key_end") begin
      overwrites_at_key_end();
      return;
    end
    check_after_core_reset("after power-up");
    expect_register(REG_FILL_DROP_TOP, 0, "top fill drops after power-up");
    for (int slice = 0; slice < 4; slice++) begin
      expect_register(REG_FILL_DROP + 12'(slice), 0, "slice fill drops after power-up");
    end
    expect_register(REG_BIST_FAIL, 0, "BIST fail flags after power-up");
    expect_register(REG_BIST_RESULT + 12'd5, 0, "BIST result after power-up");

    // volume table across all four macros, reserved bits included
    foreach (table_probe[i]) begin
      special.push_back(table_probe[i]);
    end
    foreach (special[i]) begin
      entry = {random_word()};
      write_volume(special[i], entry);
    end
    foreach (special[i]) begin
      expect_register(12'(2 * special[i]), model.get_volume(special[i])[31:0], "volume entry low");
      expect_register(12'(2 * special[i] + 1), model.get_volume(special[i])[63:32], "volume entry high");
    end

    // one staging register for every entry; reads return the stored halves
    u_registers.write(12'(2 * special[0]), 32'h1111_1111);
    u_registers.write(12'(2 * special[1]), 32'h2222_2222);
    expect_register(12'(2 * special[0]), model.get_volume(special[0])[31:0], "low word before its high word");
    u_registers.write(12'(2 * special[0] + 1), 32'h0333_3333);
    model.set_volume(special[0], {32'h0333_3333, 32'h2222_2222});
    expect_register(12'(2 * special[0]), 32'h2222_2222, "entry written with the shared staging register");
    expect_register(12'(2 * special[0] + 1), 32'h0333_3333, "entry high word");

    // addresses outside the map
    special.delete();
    foreach (unmapped_probe[i]) begin
      special.push_back(unmapped_probe[i]);
    end
    foreach (special[i]) begin
      u_registers.write(12'(special[i]), 32'hffff_ffff);
      expect_register(12'(special[i]), 0, "unlisted address");
    end
    u_registers.write(REG_ID, 32'h0);
    expect_register(REG_ID, ID_VALUE, "ID after a write");
    u_registers.write(REG_CMD_NODE_HI, 32'hffff_ffff);
    expect_register(REG_CMD_NODE_HI, 32'h0000_00ff, "node address high");
    u_registers.write(REG_CMD_NODE_LO, 32'h1234_5678);
    expect_register(REG_CMD_NODE_LO, 32'h1234_5678, "node address low");
    u_registers.write(REG_CMD, 32'h0000_0111);
    expect_register(REG_CMD, 32'h0001_0111, "command without go");

    // NO_VOLUME, ERROR and walks
    volume = volume_number(180);
    root = build_volume(volume, 1, 0, 3, 3, 4, 30, 10);
    volume_list.push_back(volume);
    load_volume(volume);
    write_volume(special_volume(0), make_entry(0, 1, 0, 3, root));
    write_volume(special_volume(1), make_entry(1, 1, 0, 0, root));
    write_volume(special_volume(2), make_entry(1, 1, 0, 2, root));
    write_volume(special_volume(3), make_entry(1, 1, 1, 3, root));
    void'(send(lookup_word(special_volume(0), 5, 5)));
    void'(send(lookup_word(special_volume(1), 5, 5)));
    void'(send(lookup_word(special_volume(2), 5, 5)));
    void'(send(lookup_word(special_volume(3), 5, 5)));
    void'(send(make_request(2'd2, 0, volume[9:0], 32'd5, 16'd5, 40'd0)));
    void'(send(make_request(2'd3, 0, volume[9:0], 32'd5, 16'd5, 40'd0)));
    void'(send(lookup_word(1000, 5, 5)));
    wait_quiet(3000, "status codes");
    warm(volume_list);

    // a child pointer of each bad kind
    begin
      addr_t inner;
      node_t node;
      node_t saved;
      int bad_volume;
      bad_volume = volume_number(181);
      inner = leaf_parent[volume_leaves[volume][0]];
      node = model.logical[root];
      saved = node;
      for (int kind = 0; kind < 4; kind++) begin
        if (kind == KIND_INNER) begin
          continue;
        end
        node = set_entry(saved, 0, {2'(kind), 22'b0, inner});
        model.put_node(root, node, volume);
        run_command(CMD_INVALIDATE_NODE, 1, 0, root, "root changed");
        void'(send(lookup_word(volume, 0, 3)));
        void'(send(lookup_word(volume, volume_total[volume] - 1, 3)));
        wait_quiet(2000, "bad child kind");
      end
      model.put_node(root, saved, volume);
      run_command(CMD_INVALIDATE_NODE, 1, 0, root, "root restored");

      // INNER at the leaf level
      node = model.logical[inner];
      saved = node;
      node = set_entry(node, 0, {KIND_INNER, 22'b0, volume_leaves[volume][0]});
      model.put_node(inner, node, volume);
      run_command(CMD_INVALIDATE_NODE, 1, 0, inner, "inner changed");
      void'(send(lookup_word(volume, 0, 3)));
      wait_quiet(2000, "INNER at the leaf level");
      model.put_node(inner, saved, volume);
      run_command(CMD_INVALIDATE_NODE, 1, 0, inner, "inner restored");
    end

    // bounds near 2^32: keys close to the top, ranges that end beyond it
    begin
      int high_volume;
      addr_t low_leaf;
      addr_t high_leaf;
      addr_t parent;
      addr_t leaves [$];
      longint lowers [$];
      node_t node;
      high_volume = volume_number(182);
      low_leaf = allocate(1, 0);
      node = empty_node(low_leaf);
      node = set_entry(node, 0, extent(4'd1, 10, 40'h10_0000_0000));
      model.put_node(low_leaf, node, high_volume);
      high_leaf = allocate(1, 0);
      node = empty_node(high_leaf);
      node = set_entry(node, 0, extent(4'd2, 16, 40'hff_ffff_fff0));
      node = set_key(node, 0, 32'hffff_ff20);
      node = set_entry(node, 1, extent(4'd1, 200, 40'h20_0000_0000));
      model.put_node(high_leaf, node, high_volume);
      leaves.push_back(low_leaf);
      leaves.push_back(high_leaf);
      lowers.push_back(0);
      lowers.push_back(64'hffff_ff00);
      parent = build_inner(high_volume, allocate(1, 0), leaves, lowers, KIND_LEAF);
      write_volume(high_volume, make_entry(1, 1, 0, 2, parent));
      void'(send(lookup_word(high_volume, 5, 100)));
      void'(send(lookup_word(high_volume, 32'hffff_fefe, 16)));
      void'(send(lookup_word(high_volume, 32'hffff_ff08, 300)));
      void'(send(lookup_word(high_volume, 32'hffff_fff0, 16'hffff)));
      void'(send(lookup_word(high_volume, 32'hffff_ffff, 0)));
      void'(send(lookup_word(high_volume, 32'hffff_ffff, 2)));
      void'(send(overwrite_word(high_volume, 32'hffff_ffe8, 16, 40'h5)));
      void'(send(overwrite_word(high_volume, 32'hffff_ff30, 2, 40'h6)));
      void'(send(lookup_word(high_volume, 32'hffff_ff20, 40)));
      wait_quiet(3000, "bounds near 2^32");
    end

    // a request that transfers after the high word's acknowledge uses the new entry
    entry = model.get_volume(volume);
    u_registers.write(12'(2 * volume), entry[31:0]);
    fork
      u_registers.write(12'(2 * volume + 1), {1'b0, entry[62:32]});
      begin
        wait (reg_ack === 1'b1);
        model.set_volume(volume, {1'b0, entry[62:0]});
        ticket = send(lookup_word(volume, 1, 1), 0, 1);
      end
    join
    wait_done(ticket, 1000, "lookup after the entry was cleared");
    write_volume(volume, entry);

    // a duplicate tag is held in the request queue until the first completion, and later requests behind it
    ticket = fetches_of(volume_leaves[volume][1]) + 1;
    u_memory.hold_list.push_back(volume_leaves[volume][1]);
    run_command(CMD_INVALIDATE_NODE, 1, 0, volume_leaves[volume][1], "leaf out of the cache");
    tag = 17;
    first = send(lookup_word(volume, leaf_lower[volume_leaves[volume][1]], 4) | (128'(tag) << 2), 1);
    wait_fetch(volume_leaves[volume][1], ticket, 1000, "held leaf");
    wait_cycles(20);
    second = send(lookup_word(volume, 0, 4) | (128'(tag) << 2), 1);
    ticket = send(lookup_word(volume, leaf_lower[volume_leaves[volume][0]], 4));
    wait_cycles(100);
    if (seq_complete.exists(second) || seq_complete.exists(ticket)) begin
      fail("a request behind a held duplicate tag completed before the first completion of that tag");
    end
    read_register(REG_STATUS, data);
    if (data[4] != 0 || data[1] != 0) begin
      fail($sformatf("status %h while a request waits in slice 1", data));
    end
    u_memory.release_node(volume_leaves[volume][1], 0);
    wait_quiet(2000, "duplicate tag");
    if (seq_complete.exists(first) && seq_complete.exists(second) && seq_complete[second] <= seq_complete[first]) begin
      fail("completions of a duplicate tag left out of order");
    end
    expect_register(REG_DUP_TAG, 1, "duplicate-tag counter");

    // status when idle
    expect_register(REG_STATUS, 32'h1f, "status when idle");

    // register reads beside traffic
    generator_volumes = volume_list;
    generator_mode = 1;
    generator_gap = 2;
    repeat (10) begin
      expect_register(REG_ID, ID_VALUE, "ID under traffic");
    end
    generator_mode = 0;
    wait_quiet(3000, "end");
    expect_register(REG_STATUS, 32'h1f, "status at the end");
    overwrites_at_key_end();
  endtask

  // a depth-1 volume whose second record runs from 0xFFFFFF00 to 2^32
  function automatic void key_end_volume(int volume, int slice);
    addr_t leaf;
    node_t node;
    leaf = allocate(slice, 0);
    node = empty_node(leaf);
    node = set_entry(node, 0, extent(4'd1, 100, 40'h1));
    node = set_key(node, 0, 32'hffff_ff00);
    node = set_entry(node, 1, extent(4'd1, 256, 40'h5000));
    model.put_node(leaf, node, volume);
    volume_leaves[volume].delete();
    volume_leaves[volume].push_back(leaf);
    leaf_volume[leaf] = volume;
    leaf_lower[leaf] = 0;
    leaf_upper[leaf] = LBA_LIMIT;
    volume_total[volume] = LBA_LIMIT;
    configure(volume, make_entry(1, slice, 0, 1, leaf));
  endfunction

  // one request at a time, so that each sees the leaf that the one before left
  task automatic send_alone(bit [127:0] word, string what);
    void'(send(word));
    wait_quiet(2000, what);
  endtask

  // No key can hold a record start of 0xFFFFFFFF, so a tail or new record starting there is SPAN and the leaf
  // keeps its old mapping.
  task automatic overwrites_at_key_end();
    int volume_tail;
    int volume_head;
    volume_tail = volume_number(183);
    volume_head = volume_number(184);
    key_end_volume(volume_tail, 2);
    key_end_volume(volume_head, 2);
    load_volume(volume_tail);
    load_volume(volume_head);

    // a tail at 0xFFFFFFFF
    send_alone(lookup_word(volume_tail, 32'hffff_ffff, 1), "lookup of the last block");
    send_alone(overwrite_word(volume_tail, 32'hffff_ff00, 255, 40'h999), "overwrite leaving a one-block tail");
    send_alone(lookup_word(volume_tail, 32'hffff_ffff, 1), "lookup after the refused tail");

    // a new record at 0xFFFFFFFF, then a tail there behind a new record
    send_alone(overwrite_word(volume_head, 32'hffff_ffff, 1, 40'h777), "overwrite of the last block");
    send_alone(lookup_word(volume_head, 32'hffff_ffff, 1), "lookup after the refused new record");
    send_alone(overwrite_word(volume_head, 32'hffff_fffe, 1, 40'h666), "overwrite leaving head and tail");

    // ranges that end at 2^32 need no key there
    send_alone(overwrite_word(volume_head, 32'hffff_ff80, 128, 40'h888), "overwrite up to 2^32");
    send_alone(lookup_word(volume_head, 32'hffff_ff7f, 3), "lookup across the new record");
    send_alone(overwrite_word(volume_tail, 32'hffff_ff00, 256, 40'h555), "overwrite of the whole record");
    send_alone(lookup_word(volume_tail, 32'hffff_fffe, 2), "lookup of the replaced record");
  endtask

  function automatic int special_volume(int index);
    return volume_number(190 + index);
  endfunction

  task automatic test_tap();
    bit [3:0] captured_ir;
    bit [127:0] captured;
    bit [15:0] pattern;
    int edge_count;
    watchdog_cycles = 150000;

    // IDCODE after trst_n and after five TMS ones
    check_idcode("after power-up");
    u_tap.shift_ir(IR_BYPASS, captured_ir);
    if (captured_ir !== 4'b0001) begin
      fail($sformatf("IR captured %b, expected 0001", captured_ir));
    end
    u_tap.reset_by_tms();
    u_tap.shift_dr('0, 32, captured);
    if (captured[31:0] !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE %h after TMS reset", captured[31:0]));
    end
    u_tap.shift_ir(IR_IDCODE, captured_ir);
    u_tap.shift_dr('0, 32, captured);
    if (captured[31:0] !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE %h after the IDCODE instruction", captured[31:0]));
    end

    // BYPASS and every unused code delay TDI by one cycle, after a captured 0
    for (int code = 0; code < 16; code++) begin
      if (code == IR_IDCODE || code == IR_BIST || code == IR_SCAN_MODE) begin
        continue;
      end
      pattern = 16'(random_word());
      u_tap.shift_ir(4'(code), captured_ir);
      u_tap.shift_dr({111'b0, 1'b0, pattern}, 17, captured);
      if (captured[0] !== 1'b0 || captured[16:1] !== pattern) begin
        fail($sformatf("instruction %b: bypass shifted out %h, expected %h", code, captured[16:0], {pattern, 1'b0}));
      end
    end

    // TDO is low outside the shift states
    u_tap.idle(3);
    if (tdo !== 1'b0) begin
      fail("TDO high in Run-Test/Idle");
    end

    // scans through the pause states, resumed from Exit2 or updated from it, and scans that shift nothing
    u_tap.shift_paused(1, {124'b0, IR_IDCODE}, 4, 2, captured);
    if (captured[3:0] !== 4'b0001) begin
      fail($sformatf("IR captured %b in a paused scan", captured[3:0]));
    end
    u_tap.shift_paused(0, '0, 32, 13, captured);
    if (captured[31:0] !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE %h in a paused scan", captured[31:0]));
    end
    u_tap.shift_paused(1, {124'b0, IR_BYPASS}, 4, 4, captured);
    pattern = 16'(random_word());
    u_tap.shift_dr({111'b0, 1'b0, pattern}, 17, captured);
    if (captured[0] !== 1'b0 || captured[16:1] !== pattern) begin
      fail("BYPASS loaded from Exit2-IR does not delay TDI by one cycle");
    end
    u_tap.shift_paused(1, {124'b0, IR_IDCODE}, 4, 0, captured);
    u_tap.shift_paused(0, '0, 32, 0, captured);
    if (captured[31:0] !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE %h in a scan paused before its first bit", captured[31:0]));
    end
    u_tap.shift_paused(0, '0, 32, 32, captured);
    if (captured[31:0] !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE %h in a scan paused after its last bit", captured[31:0]));
    end

    // SCAN_MODE: a bypass register, and rst_n reaches the flip-flops without the synchronizer
    pattern = 16'(random_word());
    u_tap.shift_ir(IR_SCAN_MODE, captured_ir);
    test_mode_expected = 1;
    u_tap.shift_dr({111'b0, 1'b0, pattern}, 17, captured);
    if (captured[16:1] !== pattern) begin
      fail("SCAN_MODE data register is not one bit long");
    end
    wait_request_ready(300, "before the test-mode reset");
    stop_requests();
    @(posedge clk);
    #(clk_period * 0.3);
    rst_n = 0;
    model.core_reset();
    @(posedge clk);
    @(posedge clk);
    if (req_ready !== 1'b0) begin
      fail("in test mode req_ready still high at the second edge of rst_n");
    end
    wait_cycles(RST_CYCLES);
    #(clk_period * 0.4);
    rst_n = 1;
    requester_enable = 1;
    wait_request_ready(300, "after the test-mode reset");

    // TAP reset ends test mode and selects IDCODE
    tap_reset();
    test_mode_expected = 0;
    check_idcode("after trst_n in test mode");
    quiet_core_reset();
    wait_request_ready(300, "after the functional reset");
    begin
      int volume;
      int volume_list [$];
      volume = volume_number(200);
      void'(build_volume(volume, 2, 0, 2, 3, 4, 30, 0));
      volume_list.push_back(volume);
      load_volume(volume);
      warm(volume_list);
    end
  endtask

  task automatic test_bist();
    bit [3:0] captured_ir;
    bit done;
    bit pass;
    bit [MACROS-1:0] fails;
    bit [31:0] data;
    int polls;
    int volume;
    int volume_list [$];
    watchdog_cycles = 200000;
    expect_register(REG_STATUS, 32'h1f, "idle before BIST");
    stop_requests();

    // start through the TAP and poll until done
    u_tap.shift_ir(IR_BIST, captured_ir);
    bist_register_scan(1, done, pass, fails);
    polls = 0;
    do begin
      u_tap.idle(20);
      bist_register_scan(0, done, pass, fails);
      polls++;
    end while (!done && polls < 20);
    if (!done || !pass) begin
      fail($sformatf("BIST through the TAP: done %b pass %b after %0d polls", done, pass, polls));
    end
    if (fails != 0) begin
      fail($sformatf("BIST fail flags %h", fails));
    end
    if (req_ready !== 1'b0) begin
      fail("req_ready high after BIST");
    end

    // the same results through the register port
    expect_register(REG_BIST_CTRL, 32'h6, "BIST done and pass");
    expect_register(REG_BIST_FAIL, 0, "BIST fail flags");
    for (int macro = 0; macro < MACROS; macro++) begin
      expect_register(REG_BIST_RESULT + 12'(macro), 0, $sformatf("BIST result of macro %0d", macro));
    end

    // start from the register port; a TAP reset does not stop a run the TAP started
    quiet_core_reset();
    wait_request_ready(300, "after BIST");
    expect_register(REG_BIST_CTRL, 0, "BIST results cleared by the core reset");
    stop_requests();
    u_registers.write(REG_BIST_CTRL, 1);
    u_registers.write(REG_BIST_CTRL, 1);
    polls = 0;
    do begin
      read_register(REG_BIST_CTRL, data);
      polls++;
    end while (!data[1] && polls < 200);
    if (data[2:1] != 2'b11) begin
      fail($sformatf("BIST from the register port: control reads %h", data));
    end

    // a start bit left high through the TAP starts one run, and none after a core reset
    quiet_core_reset();
    wait_request_ready(300, "after the second BIST");
    u_tap.shift_ir(IR_BIST, captured_ir);
    stop_requests();
    bist_register_scan(1, done, pass, fails);
    polls = 0;
    do begin
      read_register(REG_BIST_CTRL, data);
      polls++;
    end while (!data[1] && polls < 200);
    repeat (6) begin
      expect_register(REG_BIST_CTRL, 32'h6, "BIST results while the start bit stays high");
    end
    quiet_core_reset();
    wait_request_ready(300, "after a core reset with the start bit high");
    wait_cycles(100);
    if (req_ready !== 1'b1) begin
      fail("a start bit held across a core reset started a run");
    end
    expect_register(REG_BIST_CTRL, 0, "BIST after a core reset with the start bit high");
    bist_register_scan(0, done, pass, fails);
    if (done) begin
      fail("BIST done after a core reset with the start bit high");
    end

    quiet_core_reset();
    wait_request_ready(300, "after the second BIST");
    u_tap.shift_ir(IR_BIST, captured_ir);
    stop_requests();
    bist_register_scan(1, done, pass, fails);
    tap_reset();
    polls = 0;
    do begin
      read_register(REG_BIST_CTRL, data);
      polls++;
    end while (!data[1] && polls < 200);
    if (data[2:1] != 2'b11) begin
      fail($sformatf("BIST across a TAP reset: control reads %h", data));
    end

    // functional use after a core reset
    quiet_core_reset();
    wait_request_ready(300, "after the third BIST");
    volume = volume_number(210);
    void'(build_volume(volume, 3, 0, 3, 2, 4, 30, 0));
    volume_list.push_back(volume);
    load_volume(volume);
    warm(volume_list);
  endtask

  initial begin
    model = new();
    random_seed(1);
    foreach (slot_used[i, j, k]) begin
      slot_used[i][j][k] = 0;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    begin
      int seed;
      if ($value$plusargs("seed=%d", seed)) begin
        random_seed(seed);
      end
    end
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("part=%s", part));
    stale_fill = $test$plusargs("stale_fill");
    unsafe_rebuild = $test$plusargs("unsafe_rebuild");
    u_memory.verbose = verbose;
    void'($value$plusargs("cycle_limit=%d", cycle_limit));
    $display("run %s", test_name);
    started_at = $realtime;
    power_up();
    case (test_name)
      "workload": test_workload();
      "one_volume_per_slice": test_one_volume_per_slice();
      "slice_fill_rate": test_slice_fill_rate();
      "cold_miss_burst": test_cold_miss_burst();
      "reset_mid_fill": test_reset_mid_fill();
      "invalidate_fetch": test_invalidate_fetch();
      "overwrite_fill_slot": test_overwrite_fill_slot();
      "firmware_rebuild": test_firmware_rebuild();
      "resets": test_resets();
      "register_port": test_register_port();
      "tap": test_tap();
      "bist": test_bist();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
