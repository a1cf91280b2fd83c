package vmap_ref_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import vmap_pkg::*;

  typedef bit [767:0] node_t;
  typedef bit [39:0] addr_t;

  localparam bit [31:0] KEY_UNUSED = 32'hffff_ffff;
  localparam longint unsigned LBA_LIMIT = 64'h1_0000_0000;

  typedef struct packed {
    bit [3:0] status;
    bit [2:0] count;
    bit [255:0] data;
  } outcome_t;

  typedef struct {
    bit [127:0] word;
    bit [63:0] entry;
    longint cycle;
    int ticket;
  } issued_t;

  // stimulus random numbers, the same in every simulator
  longint unsigned random_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic void random_seed(int seed);
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ (longint'(seed) * 64'h0000_0100_0000_01b3);
    if (random_state == 0) begin
      random_state = 1;
    end
  endfunction

  function automatic longint unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1) begin
      return 0;
    end
    return int'(random_word() % longint'(limit));
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  // node fields
  function automatic bit [31:0] node_header(node_t node);
    return node[31:0];
  endfunction

  function automatic bit [31:0] node_key(node_t node, int i);
    return node[32 * i + 32 +: 32];
  endfunction

  function automatic bit [63:0] node_entry(node_t node, int i);
    return node[256 + 64 * i +: 64];
  endfunction

  function automatic node_t set_key(node_t node, int i, bit [31:0] value);
    node[32 * i + 32 +: 32] = value;
    return node;
  endfunction

  function automatic node_t set_entry(node_t node, int i, bit [63:0] value);
    node[256 + 64 * i +: 64] = value;
    return node;
  endfunction

  function automatic node_t empty_node(addr_t address);
    node_t node;
    node = '0;
    node[31:0] = address[39:8];
    for (int i = 0; i < KEYS; i++) begin
      node = set_key(node, i, KEY_UNUSED);
    end
    return node;
  endfunction

  function automatic bit [63:0] child_pointer(bit [1:0] kind, addr_t address);
    return {kind, 22'b0, address};
  endfunction

  function automatic bit [63:0] extent(bit [3:0] state, longint unsigned blocks, longint unsigned pba);
    return {state, blocks[19:0], pba[39:0]};
  endfunction

  // request fields
  function automatic bit [1:0] req_op(bit [127:0] word);
    return word[1:0];
  endfunction

  function automatic bit [5:0] req_tag(bit [127:0] word);
    return word[7:2];
  endfunction

  function automatic bit [9:0] req_volume(bit [127:0] word);
    return word[17:8];
  endfunction

  function automatic bit [31:0] req_lba(bit [127:0] word);
    return word[49:18];
  endfunction

  function automatic bit [15:0] req_blocks(bit [127:0] word);
    return word[65:50];
  endfunction

  function automatic bit [39:0] req_pba(bit [127:0] word);
    return word[105:66];
  endfunction

  function automatic bit [127:0] make_request(bit [1:0] op, bit [5:0] tag, bit [9:0] volume, bit [31:0] lba,
                                              bit [15:0] blocks, bit [39:0] new_pba);
    return {22'b0, new_pba, blocks, lba, volume, tag, op};
  endfunction

  // volume entry fields
  function automatic bit [63:0] make_entry(bit valid, bit [1:0] slice, bit bank, bit [1:0] depth, addr_t root);
    return {valid, slice, bank, depth, 18'b0, root};
  endfunction

  function automatic bit entry_valid(bit [63:0] entry);
    return entry[63];
  endfunction

  function automatic bit [1:0] entry_slice(bit [63:0] entry);
    return entry[62:61];
  endfunction

  function automatic bit entry_bank(bit [63:0] entry);
    return entry[60];
  endfunction

  function automatic bit [1:0] entry_depth(bit [63:0] entry);
    return entry[59:58];
  endfunction

  function automatic addr_t entry_root(bit [63:0] entry);
    return entry[39:0];
  endfunction

  function automatic bit [7:0] slot_of(addr_t address);
    return address[7:0] ^ address[15:8];
  endfunction

  function automatic string status_name(bit [3:0] status);
    case (status)
      ST_OK: return "OK";
      ST_MORE: return "MORE";
      ST_NO_VOLUME: return "NO_VOLUME";
      ST_LEAF_FULL: return "LEAF_FULL";
      ST_SPAN: return "SPAN";
      ST_ERROR: return "ERROR";
      default: return $sformatf("status%0d", status);
    endcase
  endfunction

  // number of used keys that are at most lba
  function automatic int keys_below(node_t node, longint unsigned lba);
    int i;
    i = 0;
    while (i < KEYS && node_key(node, i) != KEY_UNUSED && node_key(node, i) <= lba) begin
      i++;
    end
    return i;
  endfunction

  function automatic int used_keys(node_t node);
    int i;
    i = 0;
    while (i < KEYS && node_key(node, i) != KEY_UNUSED) begin
      i++;
    end
    return i;
  endfunction

  // leaf as a list of records within its bounds
  class leaf_view;
    int count;
    longint unsigned start [9];
    bit [63:0] record [8];

    function void load(node_t node, longint unsigned lower, longint unsigned upper);
      count = used_keys(node) + 1;
      start[0] = lower;
      for (int i = 0; i < count; i++) begin
        record[i] = node_entry(node, i);
        if (i > 0) begin
          start[i] = node_key(node, i - 1);
        end
      end
      start[count] = upper;
    endfunction

    function longint unsigned finish(int i);
      return start[i] + record[i][59:40];
    endfunction
  endclass

  class vmap_model;

    node_t logical [addr_t];
    node_t memory [addr_t];
    bit [63:0] table_entry [int];
    int owner [addr_t];
    issued_t inflight [64][$];
    node_t former [addr_t];
    longint former_until;
    int errors;
    int completions;
    int writebacks;

    function new();
      former_until = 0;
      errors = 0;
      completions = 0;
      writebacks = 0;
    endfunction

    // node image, as firmware writes it to memory
    function void put_node(addr_t address, node_t node, int volume);
      logical[address] = node;
      memory[address] = node;
      owner[address] = volume;
    endfunction

    function bit has_node(addr_t address);
      return memory.exists(address);
    endfunction

    function void set_volume(int volume, bit [63:0] entry);
      table_entry[volume] = entry;
    endfunction

    function bit [63:0] get_volume(int volume);
      if (table_entry.exists(volume)) begin
        return table_entry[volume];
      end
      return 64'b0;
    endfunction

    // every volume entry is cleared by a core reset; dirty leaves that were not written back are lost
    function void core_reset();
      foreach (table_entry[v]) begin
        table_entry[v] = 64'b0;
      end
      foreach (memory[a]) begin
        logical[a] = memory[a];
      end
      for (int t = 0; t < 64; t++) begin
        inflight[t].delete();
      end
    endfunction

    function int outstanding();
      int total;
      total = 0;
      for (int t = 0; t < 64; t++) begin
        total += inflight[t].size();
      end
      return total;
    endfunction

    function bit tag_busy(int tag);
      return inflight[tag].size() != 0;
    endfunction

    function void issue(bit [127:0] word, longint cycle, int ticket);
      issued_t item;
      item.word = word;
      item.entry = get_volume(req_volume(word));
      item.cycle = cycle;
      item.ticket = ticket;
      inflight[req_tag(word)].push_back(item);
    endfunction

    function node_t view(addr_t address, bit use_override, addr_t override_address, node_t override_node);
      if (use_override && address == override_address) begin
        return override_node;
      end
      return logical[address];
    endfunction

    // descend to the leaf; status is ST_OK when the path is well formed
    function bit [3:0] walk(bit [63:0] entry, bit [31:0] lba, output addr_t leaf, output longint unsigned lower,
                            output longint unsigned upper,
                            input bit use_override = 0, input addr_t override_address = '0,
                            input node_t override_node = '0);
      addr_t address;
      int depth;
      node_t node;
      bit [63:0] child;
      int i;
      lower = 0;
      upper = LBA_LIMIT;
      leaf = '0;
      if (!entry_valid(entry)) begin
        return ST_NO_VOLUME;
      end
      depth = entry_depth(entry);
      if (depth == 0 || entry_bank(entry)) begin
        return ST_ERROR;
      end
      address = entry_root(entry);
      for (int level = 1; level < depth; level++) begin
        if (!logical.exists(address)) begin
          return ST_ERROR;
        end
        node = view(address, use_override, override_address, override_node);
        i = keys_below(node, lba);
        child = node_entry(node, i);
        if (child[63:62] != ((level + 1 == depth) ? KIND_LEAF : KIND_INNER)) begin
          return ST_ERROR;
        end
        if (i > 0) begin
          lower = node_key(node, i - 1);
        end
        if (i < used_keys(node)) begin
          upper = node_key(node, i);
        end
        address = child[39:0];
      end
      leaf = address;
      return ST_OK;
    endfunction

    // why a leaf breaks the firmware rules of section Leaf lookup, or an empty string
    function string malformed(node_t node, longint unsigned lower, longint unsigned upper);
      leaf_view records;
      records = new();
      records.load(node, lower, upper);
      for (int j = 0; j < records.count; j++) begin
        if (records.record[j][59:40] == 0) begin
          return $sformatf("record %0d has no blocks", j);
        end
        if (records.finish(j) > records.start[j + 1]) begin
          return $sformatf("record %0d runs from %0h to %0h, past %0h", j, records.start[j], records.finish(j),
                           records.start[j + 1]);
        end
      end
      return "";
    endfunction

    function outcome_t lookup_leaf(node_t node, longint unsigned lower, longint unsigned upper, bit [31:0] lba,
                                   bit [15:0] blocks);
      outcome_t result;
      leaf_view records;
      longint unsigned finish;
      longint unsigned limit;
      longint unsigned cursor;
      longint unsigned piece_start [$];
      longint unsigned piece_end [$];
      bit [3:0] piece_state [$];
      bit [39:0] piece_pba [$];
      longint unsigned low;
      longint unsigned high;
      records = new();
      records.load(node, lower, upper);

      // records and the gaps after them cover the bounds
      for (int j = 0; j < records.count; j++) begin
        piece_start.push_back(records.start[j]);
        piece_end.push_back(records.finish(j));
        piece_state.push_back(records.record[j][63:60]);
        piece_pba.push_back(records.record[j][39:0]);
        if (records.finish(j) < records.start[j + 1]) begin
          piece_start.push_back(records.finish(j));
          piece_end.push_back(records.start[j + 1]);
          piece_state.push_back(4'd0);
          piece_pba.push_back(40'd0);
        end
      end

      result = '0;
      finish = longint'(lba) + ((blocks == 0) ? 1 : blocks);
      limit = (finish < upper) ? finish : upper;
      cursor = lba;
      foreach (piece_start[k]) begin
        if (piece_end[k] <= lba) begin
          continue;
        end
        if (piece_start[k] >= limit || result.count == 4) begin
          break;
        end
        low = (piece_start[k] > lba) ? piece_start[k] : lba;
        high = (piece_end[k] < limit) ? piece_end[k] : limit;
        result.data[64 * result.count +: 64] = extent(piece_state[k], high - low,
                                                      (piece_state[k] == 0) ? 0 : piece_pba[k] + (low - piece_start[k]));
        result.count++;
        cursor = high;
      end
      result.status = (cursor >= finish) ? ST_OK : ST_MORE;
      return result;
    endfunction

    // split the record holding the range; SPAN or LEAF_FULL leaves the node unchanged
    function bit [3:0] overwrite_leaf(node_t node, longint unsigned lower, longint unsigned upper, bit [31:0] lba,
                                      bit [15:0] blocks, bit [39:0] new_pba, output node_t updated);
      leaf_view records;
      longint unsigned finish;
      int i;
      int pieces;
      longint unsigned start_list [$];
      bit [63:0] record_list [$];
      bit [63:0] record;
      records = new();
      records.load(node, lower, upper);
      updated = node;
      finish = longint'(lba) + ((blocks == 0) ? 1 : blocks);
      i = keys_below(node, lba);
      if (lba < records.start[i] || finish > records.finish(i) || finish > upper) begin
        return ST_SPAN;
      end

      // no key can hold a record start of 0xFFFFFFFF
      if (lba > records.start[i] && lba == KEY_UNUSED || finish < records.finish(i) && finish == KEY_UNUSED) begin
        return ST_SPAN;
      end
      record = records.record[i];
      for (int j = 0; j < i; j++) begin
        start_list.push_back(records.start[j]);
        record_list.push_back(records.record[j]);
      end
      if (lba > records.start[i]) begin
        start_list.push_back(records.start[i]);
        record_list.push_back(extent(record[63:60], lba - records.start[i], record[39:0]));
      end
      start_list.push_back(lba);
      record_list.push_back(extent(4'd1, finish - lba, new_pba));
      if (finish < records.finish(i)) begin
        start_list.push_back(finish);
        record_list.push_back(extent(record[63:60], records.finish(i) - finish,
                                     record[39:0] + (finish - records.start[i])));
      end
      for (int j = i + 1; j < records.count; j++) begin
        start_list.push_back(records.start[j]);
        record_list.push_back(records.record[j]);
      end
      pieces = record_list.size();
      if (pieces > CHILDREN) begin
        return ST_LEAF_FULL;
      end
      for (int j = 0; j < KEYS; j++) begin
        updated = set_key(updated, j, (j + 1 < pieces) ? start_list[j + 1][31:0] : KEY_UNUSED);
      end
      for (int j = 0; j < CHILDREN; j++) begin
        updated = set_entry(updated, j, (j < pieces) ? record_list[j] : 64'b0);
      end
      return ST_OK;
    endfunction

    // outcome of a request against the current image, with one leaf optionally replaced
    function outcome_t evaluate(issued_t item, output addr_t leaf, output node_t updated,
                                input bit use_override = 0, input addr_t override_address = '0,
                                input node_t override_node = '0);
      outcome_t result;
      longint unsigned lower;
      longint unsigned upper;
      bit [3:0] status;
      bit [127:0] word;
      node_t node;
      word = item.word;
      result = '0;
      updated = '0;
      leaf = '0;
      if (!entry_valid(item.entry)) begin
        result.status = ST_NO_VOLUME;
        return result;
      end
      if (req_op(word) > OP_OVERWRITE) begin
        result.status = ST_ERROR;
        return result;
      end
      status = walk(item.entry, req_lba(word), leaf, lower, upper, use_override, override_address, override_node);
      if (status != ST_OK) begin
        result.status = status;
        return result;
      end
      if (!logical.exists(leaf)) begin
        result.status = ST_ERROR;
        return result;
      end
      node = view(leaf, use_override, override_address, override_node);
      if (req_op(word) == OP_OVERWRITE) begin
        result.status = overwrite_leaf(node, lower, upper, req_lba(word), req_blocks(word), req_pba(word), updated);
        if (result.status == ST_OK) begin
          result.count = 1;
          result.data[63:0] = extent(4'd1, (req_blocks(word) == 0) ? 1 : req_blocks(word), req_pba(word));
        end
        return result;
      end
      return lookup_leaf(node, lower, upper, req_lba(word), req_blocks(word));
    endfunction

    function addr_t leaf_of(issued_t item);
      addr_t leaf;
      longint unsigned lower;
      longint unsigned upper;
      if (!entry_valid(item.entry) || walk(item.entry, req_lba(item.word), leaf, lower, upper) != ST_OK) begin
        return '0;
      end
      return leaf;
    endfunction

    // in-flight overwrites that reach one leaf, oldest first
    function void pending_on(addr_t leaf, int skip_tag, output issued_t found [$]);
      addr_t target;
      node_t unused;
      outcome_t ignored;
      found.delete();
      for (int t = 0; t < 64; t++) begin
        for (int k = 0; k < inflight[t].size(); k++) begin
          if (t == skip_tag && k == 0) begin
            continue;
          end
          if (req_op(inflight[t][k].word) != OP_OVERWRITE) begin
            continue;
          end
          ignored = evaluate(inflight[t][k], target, unused);
          if (ignored.status != ST_NO_VOLUME && target == leaf) begin
            found.push_back(inflight[t][k]);
          end
        end
      end
      for (int a = 1; a < found.size(); a++) begin
        for (int b = a; b > 0 && found[b - 1].cycle > found[b].cycle; b--) begin
          issued_t swap;
          swap = found[b];
          found[b] = found[b - 1];
          found[b - 1] = swap;
        end
      end
    endfunction

    // the leaf with a subset of pending overwrites applied in request order
    function node_t apply_subset(addr_t leaf, issued_t pending [$], int mask);
      node_t node;
      node_t updated;
      addr_t target;
      outcome_t result;
      node = logical[leaf];
      foreach (pending[k]) begin
        if (mask[k]) begin
          result = evaluate(pending[k], target, updated, 1, leaf, node);
          if (result.status == ST_OK) begin
            node = updated;
          end
        end
      end
      return node;
    endfunction

    function bit same_outcome(outcome_t seen, outcome_t expected);
      if (seen.status != expected.status || seen.count != expected.count) begin
        return 0;
      end
      return seen.data == expected.data;
    endfunction

    function string describe(outcome_t outcome);
      string text;
      text = $sformatf("%s count %0d", status_name(outcome.status), outcome.count);
      for (int i = 0; i < outcome.count && i < 4; i++) begin
        text = {text, $sformatf(" [st %0d blk %0d pba %h]", outcome.data[64 * i + 60 +: 4],
                                outcome.data[64 * i + 40 +: 20], outcome.data[64 * i +: 40])};
      end
      return text;
    endfunction

    function string describe_request(bit [127:0] word);
      return $sformatf("%s tag %0d vol %0d lba %h blocks %0d pba %h",
                       (req_op(word) == OP_OVERWRITE) ? "overwrite" : "lookup",
                       req_tag(word), req_volume(word), req_lba(word), req_blocks(word), req_pba(word));
    endfunction

    // a completion against the oldest request of its tag; returns an empty string when it matches
    function string complete(int tag, bit [3:0] status, bit [2:0] count, bit [255:0] data, output issued_t item);
      outcome_t seen;
      outcome_t expected;
      outcome_t first;
      addr_t leaf;
      node_t updated;
      issued_t pending [$];
      int limit;
      node_t base;
      longint unsigned lower;
      longint unsigned upper;
      seen.status = status;
      seen.count = count;
      seen.data = data;
      item.word = '0;
      if (inflight[tag].size() == 0) begin
        return $sformatf("completion for tag %0d, which is not in flight: %s", tag, describe(seen));
      end
      item = inflight[tag][0];
      completions++;

      first = evaluate(item, leaf, updated);
      if (!entry_valid(item.entry) || req_op(item.word) > OP_OVERWRITE
          || walk(item.entry, req_lba(item.word), leaf, lower, upper) != ST_OK) begin
        inflight[tag].pop_front();
        if (!same_outcome(seen, first)) begin
          return $sformatf("%s: seen %s, expected %s", describe_request(item.word), describe(seen), describe(first));
        end
        return "";
      end

      // the tile's answer from a leaf that is not well-formed is unspecified, so such a leaf is the bench's fault
      if (logical.exists(leaf)) begin
        string shape;
        shape = malformed(logical[leaf], lower, upper);
        if (shape != "") begin
          inflight[tag].pop_front();
          return $sformatf("%s: leaf %h is not well-formed in [%0h, %0h): %s", describe_request(item.word), leaf,
                           lower, upper, shape);
        end
      end

      // overwrites to the same leaf that are still in flight may land first in either order
      if (match(item, seen, leaf)) begin
        inflight[tag].pop_front();
        return "";
      end

      // a request that transferred before firmware saw a command done may still use the node it replaced
      if (item.cycle <= former_until) begin
        foreach (former[a]) begin
          node_t current;
          bit found;
          current = logical[a];
          logical[a] = former[a];
          found = match(item, seen, leaf);
          if (logical[a] == former[a]) begin
            logical[a] = current;
          end
          if (found) begin
            inflight[tag].pop_front();
            return "";
          end
        end
      end
      inflight[tag].pop_front();
      return $sformatf("%s: seen %s, expected %s", describe_request(item.word), describe(seen), describe(first));
    endfunction

    function bit match(issued_t item, outcome_t seen, addr_t leaf);
      issued_t pending [$];
      int limit;
      node_t base;
      outcome_t expected;
      node_t updated;
      addr_t target;
      pending_on(leaf, req_tag(item.word), pending);
      limit = (pending.size() > 4) ? 16 : (1 << pending.size());
      for (int mask = 0; mask < limit; mask++) begin
        base = apply_subset(leaf, pending, mask);
        expected = evaluate(item, target, updated, 1, leaf, base);
        if (same_outcome(seen, expected)) begin
          if (req_op(item.word) == OP_OVERWRITE && expected.status == ST_OK) begin
            logical[leaf] = updated;
          end
          return 1;
        end
      end
      return 0;
    endfunction

    function string node_text(node_t node);
      string text;
      text = $sformatf("hdr %h keys", node_header(node));
      for (int i = 0; i < KEYS; i++) begin
        text = {text, $sformatf(" %h", node_key(node, i))};
      end
      text = {text, " entries"};
      for (int i = 0; i < CHILDREN; i++) begin
        text = {text, $sformatf(" %h", node_entry(node, i))};
      end
      return text;
    endfunction

    // a dirty leaf reaching memory must equal the model's leaf, possibly with in-flight overwrites applied
    function string writeback(addr_t address, node_t data);
      issued_t pending [$];
      int limit;
      node_t candidate;
      writebacks++;
      if (!memory.exists(address)) begin
        return $sformatf("writeback to %h, which holds no node", address);
      end
      pending_on(address, -1, pending);
      limit = (pending.size() > 4) ? 16 : (1 << pending.size());
      for (int mask = 0; mask < limit; mask++) begin
        candidate = apply_subset(address, pending, mask);
        if (data == candidate) begin
          memory[address] = data;
          if (mask == 0) begin
            logical[address] = data;
          end
          return "";
        end
      end
      return $sformatf("writeback of %h differs\n  seen     %s\n  expected %s", address, node_text(data),
                       node_text(logical[address]));
    endfunction

    // the leaf in memory is current, allowing for overwrites still in flight
    function bit memory_current(addr_t address);
      issued_t pending [$];
      int limit;
      if (!memory.exists(address)) begin
        return 0;
      end
      pending_on(address, -1, pending);
      limit = (pending.size() > 4) ? 16 : (1 << pending.size());
      for (int mask = 0; mask < limit; mask++) begin
        if (memory[address] == apply_subset(address, pending, mask)) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // a fetch of a node whose newer copy has not reached memory returns stale data
    function string fetch(addr_t address);
      issued_t pending [$];
      int limit;
      if (!memory.exists(address)) begin
        return $sformatf("fetch of %h, which holds no node", address);
      end
      pending_on(address, -1, pending);
      limit = (pending.size() > 4) ? 16 : (1 << pending.size());
      for (int mask = 0; mask < limit; mask++) begin
        if (memory[address] == apply_subset(address, pending, mask)) begin
          return "";
        end
      end
      return $sformatf("fetch of %h accepted before its newer copy was written back\n  memory %s\n  model  %s",
                       address, node_text(memory[address]), node_text(logical[address]));
    endfunction

  endclass

  vmap_model model;

endpackage
