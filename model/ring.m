-- one bank, one cache slot s that both leaves map to; every rule is one clk cycle
const
  CONTEXTS: 4;
  ENTRIES: 2;
  STARVE_LIMIT: 5;
  RULE_S1_LATCH: true;
  RULE_PASS_GRANT: true;
  RULE_PARK_FOR_PASS: true;

type
  ctx_t: 0..CONTEXTS-1;
  entry_t: 0..ENTRIES-1;
  fill_choice_t: 0..ENTRIES;
  node_t: enum { LEAF_L, LEAF_X };
  ver_t: 0..1;
  stage_t: enum { S3, S1, S2 };
  arrival_t: enum { A_NONE, A_LOOKUP_L, A_OVERWRITE_L, A_LOOKUP_X };
  op_t: enum { LOOKUP, OVERWRITE };

  occ_kind: enum { EMPTY, WALK, FILL_PASS, WB_PASS };
  phase_t: enum { P_READ, P_WRITE };
  result_t: enum { R_HIT, R_MISS, R_LATCHED };
  occ_rec: record
    kind: occ_kind;
    ctx: ctx_t;
    phase: phase_t;
    result: result_t;
  end;

  ctx_state: enum { C_FREE, C_RING, C_WAIT_FILL, C_PARK_LATCH, C_PARK_ENTRY, C_REPLAY };
  ctx_rec: record
    state: ctx_state;
    op: op_t;
    node: node_t;
    entry: entry_t;
    base: ver_t;
  end;

  entry_state: enum { E_FREE, E_WAIT_WB, E_OUT, E_FILLED };
  entry_rec: record
    state: entry_state;
    node: node_t;
    snap: ver_t;
  end;

  slot_rec: record
    valid: boolean;
    tag: node_t;
    dirty: boolean;
    latched: boolean;
    owner: ctx_t;
    ver: ver_t;
  end;

  wb_rec: record
    busy: boolean;
    node: node_t;
    ver: ver_t;
  end;

  head_rec: record
    present: boolean;
    op: op_t;
    node: node_t;
  end;

var
  ring: array [stage_t] of occ_rec;
  ctx: array [ctx_t] of ctx_rec;
  entry: array [entry_t] of entry_rec;
  slot: slot_rec;
  wb: wb_rec;
  head: head_rec;
  pass_in_ring: boolean;
  starve: 0..STARVE_LIMIT+1;
  mem: array [node_t] of ver_t;
  truth: array [node_t] of ver_t;

function fill_buffered(): boolean;
begin
  return exists e: entry_t do entry[e].state = E_FILLED endexists;
end;

function fill_entry(): entry_t;
var found: entry_t;
begin
  for e: entry_t do
    if entry[e].state = E_FILLED then found := e; endif;
  endfor;
  return found;
end;

procedure empty_occ(var o: occ_rec);
begin
  o.kind := EMPTY;
  undefine o.ctx;
  undefine o.phase;
  undefine o.result;
end;

procedure free_ctx(c: ctx_t);
begin
  ctx[c].state := C_FREE;
  undefine ctx[c].op;
  undefine ctx[c].node;
  undefine ctx[c].entry;
  undefine ctx[c].base;
end;

ruleset a: arrival_t; f: fill_choice_t; d: boolean do
  rule "cycle"
    (f = ENTRIES | (entry[f].state = E_OUT & !fill_buffered()))
    & (!d | wb.busy)
    & (a = A_NONE | !head.present)
  ==>
  var o1: occ_rec;
  var o2: occ_rec;
  var o3: occ_rec;
  var enter: occ_rec;
  var old: slot_rec;
  var old_wb_busy: boolean;
  var c: ctx_t;
  var e: entry_t;
  var n: node_t;
  var found: boolean;
  var free: boolean;
  var blocked: boolean;
  var need_wb: boolean;
  var walks_hold: boolean;
  var eligible: boolean;
  begin
    o3 := ring[S3];
    o1 := ring[S1];
    o2 := ring[S2];
    old := slot;
    old_wb_busy := wb.busy;
    empty_occ(enter);

    -- S1 read
    if o1.kind = WALK & o1.phase = P_READ then
      c := o1.ctx;
      n := ctx[c].node;
      if RULE_S1_LATCH & old.latched & old.owner != c then
        o1.result := R_LATCHED;
      elsif old.valid & old.tag = n then
        o1.result := R_HIT;
        assert old.ver = truth[n] "walk read a stale leaf";
        if ctx[c].op = OVERWRITE then
          assert !old.latched "two overwrites hold the leaf latch";
          slot.latched := true;
          slot.owner := c;
          ctx[c].base := old.ver;
        endif;
      else
        o1.result := R_MISS;
      endif;
    elsif o1.kind = WB_PASS then
      assert !wb.busy "writeback buffer overrun";
      wb.busy := true;
      wb.node := old.tag;
      wb.ver := old.ver;
      slot.valid := false;
      undefine slot.tag;
      undefine slot.dirty;
      undefine slot.ver;
    endif;

    -- S3 writes
    if o3.kind = WALK & o3.phase = P_WRITE then
      c := o3.ctx;
      n := ctx[c].node;
      assert old.valid & old.tag = n & old.latched & old.owner = c
        "latched leaf changed under its writer";
      assert ctx[c].base = truth[n] "overwrite built on a stale leaf";
      truth[n] := 1 - truth[n];
      slot.ver := truth[n];
      slot.dirty := true;
      slot.latched := false;
      undefine slot.owner;
    elsif o3.kind = FILL_PASS then
      e := fill_entry();
      n := entry[e].node;
      assert !old.latched "fill pass over a latched leaf";
      assert !(old.valid & old.dirty) "fill pass over a dirty leaf";
      assert entry[e].snap = truth[n] "stale fill installed";
      slot.valid := true;
      slot.tag := n;
      slot.dirty := false;
      slot.ver := entry[e].snap;
    endif;

    -- S2 next step
    free := true;
    if o2.kind = WALK then
      c := o2.ctx;
      n := ctx[c].node;
      if o2.phase = P_WRITE then
        free_ctx(c);
      elsif o2.result = R_LATCHED then
        ctx[c].state := C_PARK_LATCH;
      elsif o2.result = R_HIT then
        if ctx[c].op = OVERWRITE then
          enter := o2;
          enter.phase := P_WRITE;
          undefine enter.result;
          free := false;
        else
          free_ctx(c);
        endif;
      else
        found := false;
        for i: entry_t do
          if !found & entry[i].state != E_FREE & entry[i].node = n then
            found := true;
            ctx[c].state := C_WAIT_FILL;
            ctx[c].entry := i;
          endif;
        endfor;
        for i: entry_t do
          if !found & entry[i].state = E_FREE then
            found := true;
            entry[i].node := n;
            if wb.busy & wb.node = n then
              entry[i].state := E_WAIT_WB;
            else
              entry[i].state := E_OUT;
              entry[i].snap := mem[n];
            endif;
            ctx[c].state := C_WAIT_FILL;
            ctx[c].entry := i;
          endif;
        endfor;
        if !found then
          ctx[c].state := C_PARK_ENTRY;
        endif;
      endif;
    elsif o2.kind = FILL_PASS then
      e := fill_entry();
      for i: ctx_t do
        if ctx[i].state = C_WAIT_FILL & ctx[i].entry = e then
          ctx[i].state := C_REPLAY;
          undefine ctx[i].entry;
        endif;
      endfor;
      entry[e].state := E_FREE;
      undefine entry[e].node;
      undefine entry[e].snap;
      pass_in_ring := false;
    elsif o2.kind = WB_PASS then
      pass_in_ring := false;
    endif;

    -- ring arbitration for the slot leaving S2: pass, replay, new request
    if free then
      eligible := false;
      if fill_buffered() & !pass_in_ring then
        n := entry[fill_entry()].node;
        need_wb := old.valid & old.dirty & old.tag != n;
        if RULE_PASS_GRANT then
          walks_hold := o1.kind = WALK | o3.kind = WALK;
        else
          walks_hold := old.latched;
        endif;
        eligible := !need_wb | !old_wb_busy;
        if eligible & !walks_hold then
          if need_wb then enter.kind := WB_PASS; else enter.kind := FILL_PASS; endif;
          pass_in_ring := true;
          eligible := false;
        endif;
      endif;

      if enter.kind = EMPTY then
        blocked := old.latched
                 | (RULE_PARK_FOR_PASS & (fill_buffered() | pass_in_ring));
        found := false;
        for i: ctx_t do
          if !found & !blocked & ctx[i].state = C_REPLAY then
            found := true;
            ctx[i].state := C_RING;
            enter.kind := WALK;
            enter.ctx := i;
            enter.phase := P_READ;
          endif;
        endfor;
        for i: ctx_t do
          if !found & !blocked & head.present & ctx[i].state = C_FREE then
            found := true;
            ctx[i].state := C_RING;
            ctx[i].op := head.op;
            ctx[i].node := head.node;
            enter.kind := WALK;
            enter.ctx := i;
            enter.phase := P_READ;
            head.present := false;
            undefine head.op;
            undefine head.node;
          endif;
        endfor;
      endif;
    else
      eligible := fill_buffered() & !pass_in_ring;
    endif;

    -- fill starvation counter
    if eligible then
      if starve <= STARVE_LIMIT then starve := starve + 1; endif;
    else
      starve := 0;
    endif;

    -- ring advances
    ring[S1] := o3;
    ring[S2] := o1;
    ring[S3] := enter;

    -- memory side
    if d & old_wb_busy then
      mem[wb.node] := wb.ver;
      for i: entry_t do
        if entry[i].state = E_WAIT_WB & entry[i].node = wb.node then
          entry[i].state := E_OUT;
          entry[i].snap := wb.ver;
        endif;
      endfor;
      wb.busy := false;
      undefine wb.node;
      undefine wb.ver;
    endif;
    if f != ENTRIES then
      entry[f].state := E_FILLED;
    endif;

    -- requester
    if a != A_NONE & !head.present then
      head.present := true;
      if a = A_OVERWRITE_L then head.op := OVERWRITE; else head.op := LOOKUP; endif;
      if a = A_LOOKUP_X then head.node := LEAF_X; else head.node := LEAF_L; endif;
    endif;

    -- parked walks
    for i: ctx_t do
      if ctx[i].state = C_PARK_LATCH & !slot.latched then
        ctx[i].state := C_REPLAY;
      endif;
      if ctx[i].state = C_PARK_ENTRY & (exists k: entry_t do entry[k].state = E_FREE endexists) then
        ctx[i].state := C_REPLAY;
      endif;
    endfor;
  end;
endruleset;

startstate
begin
  for s: stage_t do
    empty_occ(ring[s]);
  endfor;
  for i: ctx_t do
    undefine ctx[i];
    ctx[i].state := C_FREE;
  endfor;
  for i: entry_t do
    undefine entry[i];
    entry[i].state := E_FREE;
  endfor;
  undefine slot;
  slot.valid := false;
  slot.latched := false;
  undefine wb;
  wb.busy := false;
  undefine head;
  head.present := false;
  pass_in_ring := false;
  starve := 0;
  for x: node_t do
    mem[x] := 0;
    truth[x] := 0;
  endfor;
end;

invariant "fill pass waits a bounded time for the ring"
  starve <= STARVE_LIMIT;

invariant "latch owner is an overwrite in the ring"
  slot.latched -> (ctx[slot.owner].state = C_RING & ctx[slot.owner].op = OVERWRITE);

liveness "bank drains"
  !head.present & !pass_in_ring & !fill_buffered()
  & (forall i: ctx_t do ctx[i].state = C_FREE endforall)
  & (forall s: stage_t do ring[s].kind = EMPTY endforall);
