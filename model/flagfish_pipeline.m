-- SIZES
const
  ENTRY_COUNT: 3;
  ADDRESS_COUNT: 2;
  PASS_COUNT: 2;            -- LANES=4
  QUEUE_DEPTH: 2;
  WRITE_CREDITS: 1;
  OPEN_LIMIT: 1;
  VALUE_MOD: 2;

type
  Entry: scalarset(ENTRY_COUNT);
  Address: scalarset(ADDRESS_COUNT);
  Pass: 0..PASS_COUNT-1;
  Value: 0..VALUE_MOD-1;
  EntryState: enum {FREE, OPEN, CLOSED, READING, APPLYING};
  LaneKind: enum {MERGE, APPLY};
  Select: enum {FROM_SRAM, FROM_W, FROM_W1};
  QueueSlot: 0..QUEUE_DEPTH-1;
  QueueFill: 0..QUEUE_DEPTH;
  CreditCount: 0..WRITE_CREDITS;

  EntryRecord: record
    state: EntryState;
    addr: Address;
    tail: boolean;
    pred: Entry;            -- undefined when there is no link
  end;

  -- R register: a hit waiting for its lane slot, or a new entry waiting for its SRAM write
  RStage: record
    valid: boolean;
    new_entry: boolean;
    entry: Entry;
    pass: Pass;
  end;

  LaneStage: record
    valid: boolean;
    kind: LaneKind;
    entry: Entry;
    pass: Pass;
    select: Select;         -- X0 only
    sram: Value;            -- X0 only, undefined for an unknown read
    memory: Value;          -- X0 only, apply
    result: Value;          -- X1 to W+1
  end;

  Skid: record
    valid: boolean;
    entry: Entry;
    memory: array [Pass] of Value;
  end;

-- BLOCK STATE
var
  entries: array [Entry] of EntryRecord;
  older: array [Entry] of array [Entry] of boolean;
  sram: array [Entry] of array [Pass] of Value;
  queue: array [QueueSlot] of Address;
  queue_fill: QueueFill;
  in_ready: boolean;
  r: RStage;
  apply_next: Entry;        -- apply whose pass 1 takes the next lane slot
  x0: LaneStage;
  x1: LaneStage;
  x2: LaneStage;
  x3: LaneStage;
  w: LaneStage;
  w1: LaneStage;
  read_port: Entry;
  skid: Skid;
  credits: CreditCount;

-- POOL STATE
var
  line: array [Address] of array [Pass] of Value;
  locked: array [Address] of boolean;
  reading: array [Entry] of boolean;
  credits_owed: CreditCount;

-- CHECKER STATE
var
  expected: array [Address] of Value;
  draining: boolean;

-- ENTRY HELPERS
function live(e: Entry): boolean;
begin
  return entries[e].state != FREE;
end;

function is_tail_of(e: Entry; a: Address): boolean;
begin
  return live(e) & entries[e].addr = a & entries[e].tail;
end;

function has_tail(a: Address): boolean;
begin
  return exists e: Entry do is_tail_of(e, a) endexists;
end;

function tail_of(a: Address): Entry;
begin
  for e: Entry do
    if is_tail_of(e, a) then
      return e;
    endif;
  endfor;
  error "no tail";
end;

function open_count(): 0..ENTRY_COUNT;
var n: 0..ENTRY_COUNT;
begin
  n := 0;
  for e: Entry do
    if entries[e].state = OPEN then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function oldest_open(e: Entry; need_no_link: boolean): boolean;
begin
  return entries[e].state = OPEN
       & (!need_no_link | isundefined(entries[e].pred))
       & forall j: Entry do
           j = e | entries[j].state != OPEN
           | (need_no_link & !isundefined(entries[j].pred))
           | !older[j][e]
         endforall;
end;

-- PIPELINE HELPERS
function merge_at(s: LaneStage; e: Entry; p: Pass): boolean;
begin
  if !s.valid then
    return false;
  endif;
  return s.kind = MERGE & s.entry = e & s.pass = p;
end;

function merge_to(s: LaneStage; e: Entry): boolean;
begin
  if !s.valid then
    return false;
  endif;
  return s.kind = MERGE & s.entry = e;
end;

function r_holds(e: Entry): boolean;
begin
  if !r.valid then
    return false;
  endif;
  return r.entry = e;
end;

function r_holds_merge(e: Entry; p: Pass): boolean;
begin
  if !r.valid then
    return false;
  endif;
  return !r.new_entry & r.entry = e & r.pass = p;
end;

function r_holds_second_pass(): boolean;
begin
  if !r.valid then
    return false;
  endif;
  return !r.new_entry & r.pass = PASS_COUNT - 1;
end;

-- Request at M classified as a hit to e in this cycle.
function m_hits(e: Entry): boolean;
begin
  if queue_fill = 0 then
    return false;
  endif;
  return entries[e].state = OPEN & entries[e].addr = queue[0];
end;

-- R14 guard
function in_flight(e: Entry): boolean;
begin
  return m_hits(e) | r_holds(e)
       | merge_to(x0, e) | merge_to(x1, e) | merge_to(x2, e) | merge_to(x3, e) | merge_to(w, e);
end;

function read_ready(e: Entry): boolean;
begin
  return entries[e].state = CLOSED & isundefined(entries[e].pred) & !in_flight(e);
end;

function oldest_ready(e: Entry): boolean;
begin
  return read_ready(e)
       & forall j: Entry do j = e | !read_ready(j) | !older[j][e] endforall;
end;

function address_idle(a: Address): boolean;
begin
  return forall e: Entry do !live(e) | entries[e].addr != a endforall
       & forall i: QueueSlot do i >= queue_fill | queue[i] != a endforall;
end;

-- START
startstate "reset"
begin
  for e: Entry do
    undefine entries[e];
    entries[e].state := FREE;
    undefine sram[e];
    reading[e] := false;
    for j: Entry do
      older[e][j] := false;
    endfor;
  endfor;
  undefine queue;
  queue_fill := 0;
  in_ready := true;
  undefine r;
  r.valid := false;
  undefine apply_next;
  undefine x0;
  x0.valid := false;
  undefine x1;
  x1.valid := false;
  undefine x2;
  x2.valid := false;
  undefine x3;
  x3.valid := false;
  undefine w;
  w.valid := false;
  undefine w1;
  w1.valid := false;
  undefine read_port;
  undefine skid;
  skid.valid := false;
  credits := WRITE_CREDITS;
  credits_owed := 0;
  for a: Address do
    for p: Pass do
      line[a][p] := 0;
    endfor;
    locked[a] := false;
    expected[a] := 0;
  endfor;
  draining := false;
end;

function inputs_allowed(rd_ready: boolean; credit_pulse: boolean; age_tick: boolean): boolean;
begin
  return !draining
       & (rd_ready -> !isundefined(read_port))
       & (credit_pulse -> credits_owed > 0)
       & (age_tick -> exists e: Entry do entries[e].state = OPEN endexists);
end;

-- CYCLE
-- One call is one core_clk cycle. The arguments are the inputs of the cycle: an offered
-- request, mem_rd_ready, the read answered by the pool, a credit pulse and the age tick
-- of the oldest OPEN entry.
procedure cycle(offer: boolean; var offer_addr: Address; rd_ready: boolean;
                answer: boolean; var answer_entry: Entry; credit_pulse: boolean; age_tick: boolean);
var next_entries: array [Entry] of EntryRecord;
var next_sram: array [Entry] of array [Pass] of Value;
var next_r: RStage;
var next_x0: LaneStage;
var next_apply: Entry;
var w_writes_sram: boolean;
var freed: Entry;
var freed_valid: boolean;
var slot_taken: boolean;
var m_take: boolean;
var closed_this_cycle: boolean;
var t: Entry;
var a: Address;
var found: boolean;
var new_entry: Entry;
var skid_was_valid: boolean;
begin
  next_entries := entries;
  next_sram := sram;
  undefine next_r;
  next_r.valid := false;
  undefine next_x0;
  next_x0.valid := false;
  undefine next_apply;
  freed_valid := false;
  undefine freed;
  closed_this_cycle := false;
  skid_was_valid := skid.valid;

  -- W STAGE
  w_writes_sram := false;
  if w.valid then
    if w.kind = MERGE then
      assert entries[w.entry].state = OPEN | entries[w.entry].state = CLOSED
        "merge written to an entry that is being read";
      assert isundefined(read_port) | read_port != w.entry
        "merge written to an entry whose read is on the port";
      next_sram[w.entry][w.pass] := w.result;
      w_writes_sram := true;
    elsif w.pass = PASS_COUNT - 1 then
      assert w1.valid & w1.kind = APPLY & w1.entry = w.entry & w1.pass = 0
        "apply passes not consecutive";
      a := entries[w.entry].addr;
      assert forall j: Entry do j = w.entry | !live(j) | entries[j].addr != a | !older[j][w.entry] endforall
        "write overtakes an older entry of its line";
      assert locked[a] "write to a line that is not locked";
      line[a][0] := w1.result;
      line[a][1] := w.result;
      locked[a] := false;
      credits_owed := credits_owed + 1;
      freed := w.entry;
      freed_valid := true;
    endif;
  endif;

  -- X0 STAGE
  if x0.valid then
    if x0.select = FROM_W then
      assert merge_at(w, x0.entry, x0.pass) "B1 source is not the same entry and pass";
      x0.sram := w.result;
    elsif x0.select = FROM_W1 then
      assert merge_at(w1, x0.entry, x0.pass) "B2 source is not the same entry and pass";
      x0.sram := w1.result;
    endif;
    assert !isundefined(x0.sram) "unknown entry operand used at X0";
    if x0.kind = MERGE then
      x0.result := (x0.sram + 1) % VALUE_MOD;
    else
      x0.result := (x0.sram + x0.memory) % VALUE_MOD;
    endif;
    undefine x0.sram;
    undefine x0.memory;
    undefine x0.select;
  endif;

  -- LANE SLOT AT R
  -- An apply in progress holds the slot, then a new apply wins over a waiting hit. An
  -- apply never starts between the two passes of a hit, because S1 compares pass 0 only.
  slot_taken := false;
  if !isundefined(apply_next) then
    slot_taken := true;
    next_x0.valid := true;
    next_x0.kind := APPLY;
    next_x0.entry := apply_next;
    next_x0.pass := 1;
  elsif skid.valid & credits > 0 & !r_holds_second_pass() then
    slot_taken := true;
    credits := credits - 1;
    next_x0.valid := true;
    next_x0.kind := APPLY;
    next_x0.entry := skid.entry;
    next_x0.pass := 0;
    next_apply := skid.entry;
  endif;
  if slot_taken then
    if next_x0.pass = 0 then
      next_x0.memory := skid.memory[0];
    else
      next_x0.memory := skid.memory[1];
      undefine skid;
      skid.valid := false;
    endif;
  endif;

  next_r := r;
  if r.valid then
    if r.new_entry then
      -- S3
      if !w_writes_sram then
        for p: Pass do
          next_sram[r.entry][p] := 1 % VALUE_MOD;
        endfor;
        undefine next_r;
        next_r.valid := false;
      endif;
    elsif !slot_taken then
      slot_taken := true;
      next_x0.valid := true;
      next_x0.kind := MERGE;
      next_x0.entry := r.entry;
      next_x0.pass := r.pass;
      if r.pass < PASS_COUNT - 1 then
        next_r.pass := r.pass + 1;
      else
        undefine next_r;
        next_r.valid := false;
      endif;
    endif;
  endif;

  -- SRAM read and bypass select for the op entering X0
  if next_x0.valid then
    next_x0.select := FROM_SRAM;
    if merge_at(x3, next_x0.entry, next_x0.pass) then
      next_x0.select := FROM_W;
    elsif w_writes_sram & w.entry = next_x0.entry & w.pass = next_x0.pass then
      next_x0.select := FROM_W1;
    endif;
    if w_writes_sram & w.entry = next_x0.entry & w.pass = next_x0.pass then
      undefine next_x0.sram;
    else
      next_x0.sram := sram[next_x0.entry][next_x0.pass];
    endif;
  endif;

  -- WRITE FREES THE ENTRY
  -- Links are cleared from the current table, so a link made at M in this cycle is not seen.
  if freed_valid then
    undefine next_entries[freed];
    next_entries[freed].state := FREE;
    undefine next_sram[freed];
    for j: Entry do
      older[freed][j] := false;
      older[j][freed] := false;
      if !isundefined(next_entries[j].pred) then
        if next_entries[j].pred = freed then
          undefine next_entries[j].pred;
        endif;
      endif;
    endfor;
  endif;

  -- M STAGE
  m_take := false;
  if queue_fill > 0 then
    a := queue[0];
    if has_tail(a) & entries[tail_of(a)].state = OPEN then
      -- hit, S1
      t := tail_of(a);
      if !next_r.valid
         & !r_holds_merge(t, 0) & !merge_at(x0, t, 0) & !merge_at(x1, t, 0) then
        next_r.valid := true;
        next_r.new_entry := false;
        next_r.entry := t;
        next_r.pass := 0;
        m_take := true;
      endif;
    else
      -- S4
      found := false;
      for e: Entry do
        if !found & !live(e) then
          found := true;
          new_entry := e;
        endif;
      endfor;
      if found & !next_r.valid then
        m_take := true;
        next_entries[new_entry].state := OPEN;
        next_entries[new_entry].addr := a;
        next_entries[new_entry].tail := true;
        if has_tail(a) then
          t := tail_of(a);
          -- Stale link: the tail sends its write in this cycle.
          if !(freed_valid & freed = t) then
            next_entries[t].tail := false;
            next_entries[new_entry].pred := t;
          endif;
        endif;
        for j: Entry do
          older[j][new_entry] := j != new_entry & live(j);
          older[new_entry][j] := false;
        endfor;
        next_r.valid := true;
        next_r.new_entry := true;
        next_r.entry := new_entry;
        undefine next_r.pass;
      endif;
    endif;
    if m_take then
      expected[a] := (expected[a] + 1) % VALUE_MOD;
      for i: QueueSlot do
        if i + 1 < queue_fill then
          queue[i] := queue[i + 1];
        else
          undefine queue[i];
        endif;
      endfor;
      queue_fill := queue_fill - 1;
    endif;
  endif;

  -- FULL AND AGE CLOSES
  if !closed_this_cycle & open_count() > OPEN_LIMIT then
    for e: Entry do
      if !closed_this_cycle & oldest_open(e, true) then
        next_entries[e].state := CLOSED;
        closed_this_cycle := true;
      endif;
    endfor;
  endif;
  if !closed_this_cycle & age_tick then
    for e: Entry do
      if !closed_this_cycle & oldest_open(e, false) then
        next_entries[e].state := CLOSED;
        closed_this_cycle := true;
      endif;
    endfor;
  endif;

  -- LOCKED READ
  if rd_ready then
    t := read_port;
    a := entries[t].addr;
    assert entries[t].state = CLOSED "read port holds an entry that is not CLOSED";
    assert !locked[a] "second locked read of a line";
    locked[a] := true;
    reading[t] := true;
    next_entries[t].state := READING;
    undefine read_port;
  elsif isundefined(read_port) then
    for e: Entry do
      if oldest_ready(e) then
        read_port := e;
      endif;
    endfor;
  endif;

  -- RESPONSE
  if answer then
    assert !skid_was_valid;
    a := entries[answer_entry].addr;
    skid.valid := true;
    skid.entry := answer_entry;
    for p: Pass do
      skid.memory[p] := line[a][p];
    endfor;
    reading[answer_entry] := false;
    next_entries[answer_entry].state := APPLYING;
  endif;

  -- LANE SHIFT
  w1 := w;
  w := x3;
  x3 := x2;
  x2 := x1;
  x1 := x0;
  x0 := next_x0;
  r := next_r;
  if isundefined(next_apply) then
    undefine apply_next;
  else
    apply_next := next_apply;
  endif;
  entries := next_entries;
  sram := next_sram;

  -- CREDIT
  if credit_pulse then
    assert credits < WRITE_CREDITS "credit above WRITE_CREDITS";
    credits := credits + 1;
    credits_owed := credits_owed - 1;
  endif;

  -- INGRESS, S6
  if offer then
    assert queue_fill < QUEUE_DEPTH "ingress queue overflow";
    queue[queue_fill] := offer_addr;
    queue_fill := queue_fill + 1;
  endif;
  in_ready := queue_fill < QUEUE_DEPTH;

  -- IDLE LINES
  -- A line with nothing pending must hold every delta. Its values are then set back
  -- to 0 so that the history of the line does not multiply the states.
  for b: Address do
    if address_idle(b) then
      for p: Pass do
        assert line[b][p] = expected[b] "line does not hold every accepted delta";
        line[b][p] := 0;
      endfor;
      expected[b] := 0;
    endif;
  endfor;
end;

-- INPUTS
ruleset rd_ready: boolean; credit_pulse: boolean; age_tick: boolean do
  rule "idle cycle"
    inputs_allowed(rd_ready, credit_pulse, age_tick)
  ==>
  var a: Address;
  var e: Entry;
  begin
    undefine a;
    undefine e;
    cycle(false, a, rd_ready, false, e, credit_pulse, age_tick);
  end;

  ruleset offer_addr: Address do
    rule "request cycle"
      in_ready & inputs_allowed(rd_ready, credit_pulse, age_tick)
    ==>
    var a: Address;
    var e: Entry;
    begin
      a := offer_addr;
      undefine e;
      cycle(true, a, rd_ready, false, e, credit_pulse, age_tick);
    end;

    ruleset answer_entry: Entry do
      rule "request and response cycle"
        in_ready & reading[answer_entry] & !skid.valid
        & inputs_allowed(rd_ready, credit_pulse, age_tick)
      ==>
      var a: Address;
      var e: Entry;
      begin
        a := offer_addr;
        e := answer_entry;
        cycle(true, a, rd_ready, true, e, credit_pulse, age_tick);
      end;
    end;
  end;

  ruleset answer_entry: Entry do
    rule "response cycle"
      reading[answer_entry] & !skid.valid & inputs_allowed(rd_ready, credit_pulse, age_tick)
    ==>
    var a: Address;
    var e: Entry;
    begin
      undefine a;
      e := answer_entry;
      cycle(false, a, rd_ready, true, e, credit_pulse, age_tick);
    end;
  end;
end;

-- DRAIN
-- From any state the inputs may turn fair for good: no new request, every read accepted,
-- every credit returned and the age limit reached. No entry is allocated then, so every
-- entry only moves towards FREE, and a state that cannot move is reported as a deadlock.
function quiescent(): boolean;
begin
  return queue_fill = 0 & !r.valid & !skid.valid & isundefined(apply_next)
       & !x0.valid & !x1.valid & !x2.valid & !x3.valid & !w.valid
       & forall e: Entry do !live(e) endforall;
end;

function any_answer(): boolean;
begin
  return !skid.valid & exists e: Entry do reading[e] endexists;
end;

rule "start drain"
  !draining
==>
begin
  draining := true;
end;

rule "end drain"
  draining & quiescent()
==>
begin
  draining := false;
end;

rule "drain cycle"
  draining & !any_answer()
==>
var a: Address;
var e: Entry;
begin
  undefine a;
  undefine e;
  cycle(false, a, !isundefined(read_port), false, e, credits_owed > 0,
        exists j: Entry do entries[j].state = OPEN endexists);
end;

ruleset answer_entry: Entry do
  rule "drain cycle with response"
    draining & reading[answer_entry] & !skid.valid
  ==>
  var a: Address;
  var e: Entry;
  begin
    undefine a;
    e := answer_entry;
    cycle(false, a, !isundefined(read_port), true, e, credits_owed > 0,
          exists j: Entry do entries[j].state = OPEN endexists);
  end;
end;

-- OWNERSHIP
invariant "one OPEN entry per line"
  forall e: Entry do forall j: Entry do
    e = j | entries[e].state != OPEN | entries[j].state != OPEN | entries[e].addr != entries[j].addr
  endforall endforall;

invariant "OPEN entry is the tail"
  forall e: Entry do entries[e].state != OPEN | entries[e].tail endforall;

invariant "one tail per line"
  forall e: Entry do forall j: Entry do
    e = j | !live(e) | !live(j) | entries[e].addr != entries[j].addr
    | !(entries[e].tail & entries[j].tail)
  endforall endforall;

invariant "every live line has a tail"
  forall e: Entry do !live(e) | has_tail(entries[e].addr) endforall;

invariant "link to an older closed entry of the line"
  forall e: Entry do
    !live(e) | isundefined(entries[e].pred)
    | (live(entries[e].pred) & entries[entries[e].pred].addr = entries[e].addr
       & entries[entries[e].pred].state != OPEN & older[entries[e].pred][e])
  endforall;

-- CREDITS
invariant "credits conserved"
  credits + credits_owed
  + (isundefined(apply_next) ? 0 : 1)
  + (x0.valid ? (x0.kind = APPLY & x0.pass = PASS_COUNT - 1 ? 1 : 0) : 0)
  + (x1.valid ? (x1.kind = APPLY & x1.pass = PASS_COUNT - 1 ? 1 : 0) : 0)
  + (x2.valid ? (x2.kind = APPLY & x2.pass = PASS_COUNT - 1 ? 1 : 0) : 0)
  + (x3.valid ? (x3.kind = APPLY & x3.pass = PASS_COUNT - 1 ? 1 : 0) : 0)
  + (w.valid ? (w.kind = APPLY & w.pass = PASS_COUNT - 1 ? 1 : 0) : 0)
  = WRITE_CREDITS;
