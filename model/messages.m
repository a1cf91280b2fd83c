-- each switch enables one ordering rule; model.mk clears them one at a time
-- to show the fault that the rule closes
const
  WALKS: 2;
  ENTRIES: 2;
  RULE_WB_DONE: true;
  RULE_DRAIN_FLUSH: true;
  RULE_MISS_COMPARE: true;
  RULE_INV_NEW: true;
  RULE_COMMAND_WB: true;

type
  walk_t: scalarset(WALKS);
  entry_t: scalarset(ENTRIES);
  node_t: enum { ROOT, LEAF_A, LEAF_B };
  ext_t: 0..1;
  val_t: 0..1;

  node_data: record
    child: node_t;
    val: array [ext_t] of val_t;
    full: boolean;
  end;

  op_t: enum { LOOKUP, REPLACE, SPLIT };
  status_t: enum { ST_OK, ST_LEAF_FULL };
  walk_state: enum { W_IDLE, W_STEP, W_MISS, W_PARK_LATCH, W_PARK_ENTRY,
                     W_WRITE, W_WAIT_WB, W_DONE };
  walk_rec: record
    state: walk_state;
    op: op_t;
    ext: ext_t;
    val: val_t;
    node: node_t;
    entry: entry_t;
    base: node_data;
    status: status_t;
    accept: array [val_t] of boolean;
  end;

  entry_state: enum { E_FREE, E_WAIT_WB, E_READY, E_ARB, E_OUT, E_FILLED };
  entry_rec: record
    state: entry_state;
    node: node_t;
    stale: boolean;
    data: node_data;
  end;

  slot_rec: record
    valid: boolean;
    tag: node_t;
    dirty: boolean;
    latched: boolean;
    owner: walk_t;
    data: node_data;
  end;

  wb_state: enum { B_FREE, B_HELD, B_SENT };
  wb_rec: record
    state: wb_state;
    node: node_t;
    data: node_data;
  end;

  top_wb_rec: record
    valid: boolean;
    node: node_t;
    data: node_data;
  end;

  cmd_state: enum { C_IDLE, C_PENDING, C_WAIT_WB, C_DONE };
  cmd_rec: record
    state: cmd_state;
    node: node_t;
    data: node_data;
    written: boolean;
  end;

  fw_state: enum { F_IDLE, F_DRAIN, F_FLUSH_OLD, F_READ, F_WRITE_NEW, F_INV_NEW,
                   F_WRITE_PARENT, F_INV_PARENT, F_INV_OLD };

var
  mem: array [node_t] of node_data;
  slot: slot_rec;
  walk: array [walk_t] of walk_rec;
  entry: array [entry_t] of entry_rec;
  wb: wb_rec;
  top_wb: top_wb_rec;
  done_pulse: boolean;
  cmd: cmd_rec;
  fw: fw_state;
  fw_old: node_t;
  fw_new: node_t;
  fw_copy: node_data;
  hold: boolean;
  logical: array [ext_t] of val_t;

-- helpers

function is_overwrite(w: walk_t): boolean;
begin
  return walk[w].state != W_IDLE & walk[w].op != LOOKUP;
end;

function entry_free(): boolean;
begin
  return exists e: entry_t do entry[e].state = E_FREE endexists;
end;

function fill_buffer_busy(): boolean;
begin
  return exists e: entry_t do entry[e].state = E_FILLED endexists;
end;

-- writebacks still in the slice's buffer (and, with the rule, until wb_done)
function wb_holds(n: node_t): boolean;
begin
  if RULE_WB_DONE then
    return wb.state != B_FREE & wb.node = n;
  else
    return wb.state = B_HELD & wb.node = n;
  endif;
end;

procedure clear_slot();
begin
  slot.valid := false;
  undefine slot.tag;
  undefine slot.dirty;
  undefine slot.data;
end;

procedure unlatch();
begin
  slot.latched := false;
  undefine slot.owner;
end;

procedure buffer_writeback();
begin
  assert wb.state = B_FREE "writeback buffer overrun";
  wb.state := B_HELD;
  wb.node := slot.tag;
  wb.data := slot.data;
  clear_slot();
end;

procedure clear_walk(w: walk_t);
begin
  walk[w].state := W_IDLE;
  undefine walk[w].op;
  undefine walk[w].ext;
  undefine walk[w].val;
  undefine walk[w].node;
  undefine walk[w].entry;
  undefine walk[w].base;
  undefine walk[w].status;
  undefine walk[w].accept;
end;

procedure clear_entry(e: entry_t);
begin
  entry[e].state := E_FREE;
  undefine entry[e].node;
  undefine entry[e].stale;
  undefine entry[e].data;
end;

-- the last beat of node n has left the slice (without the rule) or the tile
procedure writeback_gone(n: node_t);
begin
  for e: entry_t do
    if entry[e].state = E_WAIT_WB & entry[e].node = n then
      entry[e].state := E_READY;
    endif;
  endfor;
  for w: walk_t do
    if walk[w].state = W_WAIT_WB & walk[w].node = n then
      for x: ext_t do
        assert mem[n].val[x] = walk[w].base.val[x] "LEAF_FULL released before the leaf reached memory";
      endfor;
      walk[w].state := W_DONE;
    endif;
  endfor;
  if cmd.state = C_WAIT_WB & cmd.node = n then
    for x: ext_t do
      assert mem[n].val[x] = cmd.data.val[x] "command done before the leaf reached memory";
    endfor;
    cmd.state := C_DONE;
  endif;
end;

procedure start_command(n: node_t);
begin
  assert cmd.state = C_IDLE "command register busy";
  cmd.state := C_PENDING;
  cmd.node := n;
  cmd.written := false;
end;

-- requester

ruleset w: walk_t; o: op_t; x: ext_t; v: val_t do
  rule "request"
    walk[w].state = W_IDLE & (o = LOOKUP | !hold) & (o != LOOKUP | v = 0)
  ==>
  begin
    walk[w].state := W_STEP;
    walk[w].op := o;
    walk[w].ext := x;
    walk[w].node := ROOT;
    if o = LOOKUP then
      for y: val_t do
        walk[w].accept[y] := (y = logical[x]);
      endfor;
    else
      walk[w].val := v;
    endif;
  end;
endruleset;

ruleset w: walk_t do
  rule "completion"
    walk[w].state = W_DONE
  ==>
  begin
    if walk[w].status = ST_LEAF_FULL then
      if fw = F_IDLE then
        fw := F_DRAIN;
        hold := true;
      endif;
    endif;
    clear_walk(w);
  end;
endruleset;

-- walk step

ruleset w: walk_t do
  rule "node step"
    walk[w].state = W_STEP
  ==>
  var n: node_t;
  var found: boolean;
  begin
    n := walk[w].node;
    if slot.latched & slot.owner != w then
      walk[w].state := W_PARK_LATCH;

    elsif slot.valid & slot.tag = n then
      if n = ROOT then
        walk[w].node := slot.data.child;
      elsif walk[w].op = LOOKUP then
        assert walk[w].accept[slot.data.val[walk[w].ext]]
          "lookup returned a mapping older than the latest acknowledged overwrite";
        walk[w].status := ST_OK;
        walk[w].state := W_DONE;
      else
        slot.latched := true;
        slot.owner := w;
        walk[w].base := slot.data;
        walk[w].state := W_WRITE;
      endif;

    else
      found := false;
      for e: entry_t do
        if !found & entry[e].state != E_FREE & entry[e].node = n then
          found := true;
          walk[w].entry := e;
          walk[w].state := W_MISS;
        endif;
      endfor;
      for e: entry_t do
        if !found & entry[e].state = E_FREE then
          found := true;
          entry[e].node := n;
          entry[e].stale := false;
          if wb_holds(n) then
            entry[e].state := E_WAIT_WB;
          else
            entry[e].state := E_READY;
          endif;
          walk[w].entry := e;
          walk[w].state := W_MISS;
        endif;
      endfor;
      if !found then
        walk[w].state := W_PARK_ENTRY;
      endif;
    endif;
  end;

  rule "replay after latch"
    walk[w].state = W_PARK_LATCH & !slot.latched
  ==>
  begin
    walk[w].state := W_STEP;
  end;

  rule "replay after entry frees"
    walk[w].state = W_PARK_ENTRY & entry_free()
  ==>
  begin
    walk[w].state := W_STEP;
  end;
endruleset;

-- overwrite passes

ruleset w: walk_t do
  rule "overwrite write"
    walk[w].state = W_WRITE
    & !(walk[w].op = SPLIT & walk[w].base.full & slot.dirty & wb.state != B_FREE)
  ==>
  var x: ext_t;
  begin
    assert slot.valid & slot.tag = walk[w].node & slot.latched & slot.owner = w
      "latched leaf changed under its writer";
    x := walk[w].ext;

    if walk[w].op = REPLACE | !walk[w].base.full then
      for y: ext_t do
        assert walk[w].base.val[y] = logical[y] "overwrite built on a stale leaf";
      endfor;
      slot.data := walk[w].base;
      slot.data.val[x] := walk[w].val;
      if walk[w].op = SPLIT then
        slot.data.full := true;
      endif;
      slot.dirty := true;
      unlatch();
      logical[x] := walk[w].val;
      for u: walk_t do
        if walk[u].state != W_IDLE & walk[u].op = LOOKUP & walk[u].ext = x then
          walk[u].accept[walk[w].val] := true;
        endif;
      endfor;
      walk[w].status := ST_OK;
      walk[w].state := W_DONE;

    else
      -- LEAF_FULL leaves only after the leaf is in memory and the slot invalid
      walk[w].status := ST_LEAF_FULL;
      if slot.dirty then
        buffer_writeback();
        walk[w].state := W_WAIT_WB;
      else
        clear_slot();
        walk[w].state := W_DONE;
      endif;
      unlatch();
    endif;
  end;
endruleset;

-- miss entries and node fetches

ruleset e: entry_t do
  rule "fetch to top"
    entry[e].state = E_READY
  ==>
  begin
    entry[e].state := E_ARB;
  end;

  rule "fetch accepted at north port"
    entry[e].state = E_ARB
  ==>
  begin
    entry[e].state := E_OUT;
    entry[e].data := mem[entry[e].node];
  end;

  rule "fill to slice fill buffer"
    entry[e].state = E_OUT & !fill_buffer_busy()
  ==>
  begin
    entry[e].state := E_FILLED;
  end;

  rule "fill dropped after invalidate"
    entry[e].state = E_FILLED & entry[e].stale
  ==>
  begin
    entry[e].state := E_READY;
    entry[e].stale := false;
    undefine entry[e].data;
  end;

  rule "victim writeback pass"
    entry[e].state = E_FILLED & !entry[e].stale & !slot.latched
    & slot.valid & slot.dirty & wb.state = B_FREE
  ==>
  begin
    buffer_writeback();
  end;

  rule "fill pass"
    entry[e].state = E_FILLED & !entry[e].stale & !slot.latched
    & !(slot.valid & slot.dirty)
  ==>
  begin
    assert !(slot.valid & slot.tag = entry[e].node) "fill over a valid copy of its node";
    slot.valid := true;
    slot.tag := entry[e].node;
    slot.dirty := false;
    slot.data := entry[e].data;
    for w: walk_t do
      if walk[w].state = W_MISS & walk[w].entry = e then
        walk[w].state := W_STEP;
        undefine walk[w].entry;
      endif;
    endfor;
    clear_entry(e);
  end;
endruleset;

-- writeback path: slice port, top arbiter register, north port, wb_done

rule "writeback to top"
  wb.state = B_HELD & !top_wb.valid
==>
begin
  top_wb.valid := true;
  top_wb.node := wb.node;
  top_wb.data := wb.data;
  if RULE_WB_DONE then
    wb.state := B_SENT;
  else
    writeback_gone(wb.node);
    wb.state := B_FREE;
    undefine wb.node;
    undefine wb.data;
  endif;
end;

rule "writeback last beat at north port"
  top_wb.valid & !done_pulse
==>
begin
  mem[top_wb.node] := top_wb.data;
  top_wb.valid := false;
  undefine top_wb.node;
  undefine top_wb.data;
  done_pulse := true;
end;

rule "wb_done to slice"
  done_pulse
==>
begin
  done_pulse := false;
  if RULE_WB_DONE then
    if wb.state != B_SENT then
      error "wb_done without a writeback in flight";
    endif;
    writeback_gone(wb.node);
    wb.state := B_FREE;
    undefine wb.node;
    undefine wb.data;
  endif;
end;

-- write back and invalidate command

rule "command executes"
  cmd.state = C_PENDING & !slot.latched
  & !(slot.valid & slot.tag = cmd.node & slot.dirty & wb.state != B_FREE)
==>
begin
  if RULE_MISS_COMPARE then
    for e: entry_t do
      if (entry[e].state = E_ARB | entry[e].state = E_OUT | entry[e].state = E_FILLED)
         & entry[e].node = cmd.node then
        entry[e].stale := true;
      endif;
    endfor;
  endif;
  if RULE_COMMAND_WB & wb_holds(cmd.node) then
    -- the node left the slot for the writeback buffer but has not reached memory
    cmd.data := wb.data;
    cmd.written := true;
    cmd.state := C_WAIT_WB;
  elsif slot.valid & slot.tag = cmd.node then
    if slot.dirty then
      cmd.data := slot.data;
      cmd.written := true;
      buffer_writeback();
      cmd.state := C_WAIT_WB;
    else
      clear_slot();
      cmd.state := C_DONE;
    endif;
  else
    cmd.state := C_DONE;
  endif;
end;

-- firmware rebuild after LEAF_FULL

rule "firmware drains overwrites"
  fw = F_DRAIN
  & (!RULE_DRAIN_FLUSH | !(exists w: walk_t do is_overwrite(w) endexists))
==>
begin
  fw_old := mem[ROOT].child;
  if fw_old = LEAF_A then fw_new := LEAF_B; else fw_new := LEAF_A; endif;
  if RULE_DRAIN_FLUSH then
    start_command(fw_old);
    fw := F_FLUSH_OLD;
  else
    fw := F_READ;
  endif;
end;

rule "firmware flush of the old leaf done"
  fw = F_FLUSH_OLD & cmd.state = C_DONE
==>
begin
  cmd.state := C_IDLE;
  undefine cmd.node;
  undefine cmd.data;
  undefine cmd.written;
  fw := F_READ;
end;

rule "firmware reads the old leaf"
  fw = F_READ
==>
begin
  if RULE_DRAIN_FLUSH then
    for x: ext_t do
      assert mem[fw_old].val[x] = logical[x] "firmware read a leaf older than its overwrites";
    endfor;
  endif;
  fw_copy := mem[fw_old];
  fw := F_WRITE_NEW;
end;

rule "firmware writes the rebuilt leaf"
  fw = F_WRITE_NEW
==>
begin
  mem[fw_new].val := fw_copy.val;
  mem[fw_new].full := false;
  undefine fw_copy;
  if RULE_INV_NEW then
    start_command(fw_new);
    fw := F_INV_NEW;
  else
    fw := F_WRITE_PARENT;
  endif;
end;

rule "firmware invalidate of the new leaf done"
  fw = F_INV_NEW & cmd.state = C_DONE
==>
begin
  assert !cmd.written "new leaf address was dirty in the cache";
  cmd.state := C_IDLE;
  undefine cmd.node;
  undefine cmd.data;
  undefine cmd.written;
  fw := F_WRITE_PARENT;
end;

rule "firmware writes the parent"
  fw = F_WRITE_PARENT
==>
begin
  mem[ROOT].child := fw_new;
  start_command(ROOT);
  fw := F_INV_PARENT;
end;

rule "firmware invalidate of the parent done"
  fw = F_INV_PARENT & cmd.state = C_DONE
==>
begin
  cmd.state := C_IDLE;
  undefine cmd.node;
  undefine cmd.data;
  undefine cmd.written;
  if RULE_DRAIN_FLUSH then
    start_command(fw_old);
    fw := F_INV_OLD;
  else
    fw := F_IDLE;
    hold := false;
    undefine fw_old;
    undefine fw_new;
  endif;
end;

rule "firmware invalidate of the old leaf done"
  fw = F_INV_OLD & cmd.state = C_DONE
==>
begin
  cmd.state := C_IDLE;
  undefine cmd.node;
  undefine cmd.data;
  undefine cmd.written;
  fw := F_IDLE;
  hold := false;
  undefine fw_old;
  undefine fw_new;
end;

startstate
begin
  undefine mem;
  mem[ROOT].child := LEAF_A;
  for x: ext_t do
    mem[LEAF_A].val[x] := 0;
    logical[x] := 0;
  endfor;
  mem[LEAF_A].full := true;

  undefine slot;
  slot.valid := false;
  slot.latched := false;

  for w: walk_t do
    undefine walk[w];
    walk[w].state := W_IDLE;
  endfor;
  for e: entry_t do
    undefine entry[e];
    entry[e].state := E_FREE;
  endfor;

  undefine wb;
  wb.state := B_FREE;
  undefine top_wb;
  top_wb.valid := false;
  done_pulse := false;
  undefine cmd;
  cmd.state := C_IDLE;
  fw := F_IDLE;
  undefine fw_old;
  undefine fw_new;
  undefine fw_copy;
  hold := false;
end;

-- properties

invariant "one writer per leaf"
  forall u: walk_t do forall w: walk_t do
    (u != w & walk[u].state = W_WRITE & walk[w].state = W_WRITE) -> walk[u].node != walk[w].node
  endforall endforall;

invariant "writer holds the latch"
  forall w: walk_t do
    walk[w].state = W_WRITE -> (slot.latched & slot.owner = w)
  endforall;

invariant "one miss entry per node"
  forall e: entry_t do forall f: entry_t do
    (e != f & entry[e].state != E_FREE & entry[f].state != E_FREE) -> entry[e].node != entry[f].node
  endforall endforall;

-- with nothing in flight the live leaf must hold every acknowledged overwrite
invariant "no acknowledged overwrite lost"
  (fw = F_IDLE & wb.state = B_FREE & !top_wb.valid
   & (forall w: walk_t do walk[w].state = W_IDLE endforall))
  -> (forall x: ext_t do
        (slot.valid & slot.tag = mem[ROOT].child)
          ? slot.data.val[x] = logical[x]
          : mem[mem[ROOT].child].val[x] = logical[x]
      endforall);

liveness "bank drains"
  fw = F_IDLE & wb.state = B_FREE & !top_wb.valid & !done_pulse
  & (forall w: walk_t do walk[w].state = W_IDLE endforall)
  & (forall e: entry_t do entry[e].state = E_FREE endforall);
