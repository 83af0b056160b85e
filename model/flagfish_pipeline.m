-- SIZES
const
  ENTRY_COUNT: 3;
  ADDRESS_COUNT: 2;
  PASS_COUNT: 2;            -- LANES=4
  QUEUE_DEPTH: 2;
  NEW_DEPTH: 2;
  WRITE_CREDITS: 1;
  OPEN_LIMIT: 1;
  VALUE_MOD: 2;

type
  Entry: scalarset(ENTRY_COUNT);
  Address: scalarset(ADDRESS_COUNT);
  Slot: 0..1;
  Pass: 0..PASS_COUNT-1;
  Value: 0..VALUE_MOD-1;
  EntryState: enum {FREE, OPEN, CLOSED, READING, APPLYING};
  LaneKind: enum {MERGE, APPLY};
  Select: enum {FROM_SRAM, FROM_W, FROM_W1};
  QueueSlot: 0..QUEUE_DEPTH-1;
  QueueFill: 0..QUEUE_DEPTH;
  NewSlot: 0..NEW_DEPTH-1;
  NewFill: 0..NEW_DEPTH;
  CreditCount: 0..WRITE_CREDITS;
  EntryRank: 0..ENTRY_COUNT-1;

  EntryRecord: record
    state: EntryState;
    addr: Address;
    tail: boolean;
    pred: Entry;            -- undefined when there is no link
    rank: EntryRank;        -- allocation order among live entries, 0 oldest
    deltas: Value;          -- requests taken into the entry, kept for the checks
  end;

  HitSlot: record
    valid: boolean;
    entry: Entry;
    pass: Pass;
  end;

  -- Lane slot register: the operation at R, which reads the SRAM in this cycle
  LaneSlot: record
    valid: boolean;
    kind: LaneKind;
    entry: Entry;
    pass: Pass;
    cancel: boolean;        -- second pass of an apply whose first pass was cancelled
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

  SkidSlot: record
    entry: Entry;           -- undefined for a stray response
    memory: array [Pass] of Value;
  end;

-- BLOCK STATE
var
  entries: array [Entry] of EntryRecord;
  sram: array [Entry] of array [Pass] of Value;
  queue: array [QueueSlot] of Address;
  queue_fill: QueueFill;
  in_ready: boolean;
  pick_valid: boolean;
  hit: HitSlot;
  new_queue: array [NewSlot] of Entry;
  new_fill: NewFill;
  lane: LaneSlot;
  apply_cancel: boolean;
  apply_slot: Slot;         -- undefined while the lane slot holds no apply
  x0: LaneStage;
  x1: LaneStage;
  x2: LaneStage;
  x3: LaneStage;
  w: LaneStage;
  w1: LaneStage;
  read_port: Entry;         -- undefined while mem_rd_valid is low
  rsp_ready: boolean;
  skid: array [Slot] of SkidSlot;
  waiting: boolean;
  write_pointer: Slot;
  grant_pointer: Slot;
  credits: CreditCount;

-- POOL STATE
var
  line: array [Address] of array [Pass] of Value;
  locked: array [Address] of boolean;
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

function free_count(): 0..ENTRY_COUNT;
var n: 0..ENTRY_COUNT;
begin
  n := 0;
  for e: Entry do
    if !live(e) then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function older(j: Entry; e: Entry): boolean;
begin
  return live(j) & live(e) & entries[j].rank < entries[e].rank;
end;

function oldest_open(e: Entry; need_no_link: boolean): boolean;
begin
  return entries[e].state = OPEN
       & (!need_no_link | isundefined(entries[e].pred))
       & forall j: Entry do
           j = e | entries[j].state != OPEN
           | (need_no_link & !isundefined(entries[j].pred))
           | !older(j, e)
         endforall;
end;

function other_slot(s: Slot): Slot;
begin
  return 1 - s;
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

function hit_holds(e: Entry): boolean;
begin
  if !hit.valid then
    return false;
  endif;
  return hit.entry = e;
end;

function hit_holds_first_pass(e: Entry): boolean;
begin
  if !hit.valid then
    return false;
  endif;
  return hit.entry = e & hit.pass = 0;
end;

function queued(e: Entry; from: NewFill): boolean;
begin
  return exists i: NewSlot do i >= from & i < new_fill & new_queue[i] = e endexists;
end;

function on_port(e: Entry): boolean;
begin
  if isundefined(read_port) then
    return false;
  endif;
  return read_port = e;
end;

function lane_holds_apply(): boolean;
begin
  if !lane.valid then
    return false;
  endif;
  return lane.kind = APPLY;
end;

-- A hit at M waits while a merge to its entry with pass 0 is in the hit slot, X0 or X1,
-- and while the entry's new-entry write waits at R.
function loop_busy(e: Entry; head_written: boolean): boolean;
begin
  return hit_holds_first_pass(e) | merge_at(x0, e, 0) | merge_at(x1, e, 0)
       | queued(e, head_written ? 1 : 0);
end;

-- R14 guard
function in_flight(e: Entry): boolean;
begin
  return hit_holds(e) | queued(e, 0)
       | merge_to(x0, e) | merge_to(x1, e) | merge_to(x2, e) | merge_to(x3, e) | merge_to(w, e);
end;

function read_ready(e: Entry): boolean;
begin
  return entries[e].state = CLOSED & isundefined(entries[e].pred) & !in_flight(e) & !on_port(e);
end;

function full_close_due(): boolean;
begin
  return open_count() > OPEN_LIMIT & exists e: Entry do oldest_open(e, true) endexists;
end;

function address_idle(a: Address): boolean;
begin
  return forall e: Entry do !live(e) | entries[e].addr != a endforall
       & forall i: QueueSlot do i >= queue_fill | queue[i] != a endforall;
end;

procedure read_sram(var target: Value; e: Entry; p: Pass);
begin
  if isundefined(sram[e][p]) then
    undefine target;
  else
    target := sram[e][p];
  endif;
end;

-- START
startstate "reset"
begin
  for e: Entry do
    undefine entries[e];
    entries[e].state := FREE;
    undefine sram[e];
  endfor;
  undefine queue;
  queue_fill := 0;
  in_ready := true;
  pick_valid := true;
  undefine hit;
  hit.valid := false;
  undefine new_queue;
  new_fill := 0;
  undefine lane;
  lane.valid := false;
  apply_cancel := false;
  undefine apply_slot;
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
  rsp_ready := true;
  undefine skid;
  waiting := false;
  write_pointer := 0;
  grant_pointer := 0;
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
       & (age_tick -> exists e: Entry do entries[e].state = OPEN endexists & !full_close_due());
end;

-- CYCLE
-- One call is one core_clk cycle. The arguments are the inputs of the cycle: an offered
-- request, mem_rd_ready, a response on the pins and its id, a credit pulse and the age
-- tick of the oldest OPEN entry. A stray response has no id here, because its id only
-- addresses an operation that is cancelled at R.
procedure cycle(offer: boolean; var offer_addr: Address; rd_ready: boolean;
                respond: boolean; var response_id: Entry; credit_pulse: boolean; age_tick: boolean);
var next_entries: array [Entry] of EntryRecord;
var next_sram: array [Entry] of array [Pass] of Value;
var next_hit: HitSlot;
var next_lane: LaneSlot;
var next_x0: LaneStage;
var slot_granted: Slot;
var port_load: boolean;
var w_merge: boolean;
var x3_merge: boolean;
var freed: Entry;
var freed_valid: boolean;
var hit_done: boolean;
var hit_leaves: boolean;
var hit_waits: boolean;
var new_write: boolean;
var head: Entry;
var r_accept_hit: boolean;
var r_accept_new: boolean;
var stray: boolean;
var accepted: boolean;
var direct: boolean;
var apply_request: boolean;
var apply_entry: Entry;
var lane_continues: boolean;
var apply_grant: boolean;
var stray_granted: boolean;
var granted: boolean;
var lane_operates: boolean;
var refund: boolean;
var m_hit: boolean;
var m_advance: boolean;
var allocate: boolean;
var free_now: 0..ENTRY_COUNT;
var closed_this_cycle: boolean;
var slot_live: boolean;
var swap: SkidSlot;
var ready: array [Entry] of boolean;
var t: Entry;
var a: Address;
var new_entry: Entry;
var found: boolean;
begin
  next_entries := entries;
  next_sram := sram;
  undefine next_x0;
  next_x0.valid := false;
  undefine freed;
  freed_valid := false;
  closed_this_cycle := false;
  free_now := free_count();

  w_merge := w.valid & w.kind = MERGE;
  x3_merge := x3.valid & x3.kind = MERGE;

  -- W STAGE
  if w_merge then
    assert entries[w.entry].state = OPEN | entries[w.entry].state = CLOSED
      "merge written to an entry that is being read";
    assert !on_port(w.entry) "merge written to an entry whose read is on the port";
    next_sram[w.entry][w.pass] := w.result;
  elsif w.valid & w.pass = PASS_COUNT - 1 then
    assert w1.valid & w1.kind = APPLY & w1.entry = w.entry & w1.pass = 0
      "apply passes not consecutive";
    a := entries[w.entry].addr;
    assert forall j: Entry do !older(j, w.entry) | entries[j].addr != a endforall
      "write overtakes an older entry of its line";
    assert locked[a] "write to a line that is not locked";
    line[a][0] := w1.result;
    line[a][1] := w.result;
    locked[a] := false;
    credits_owed := credits_owed + 1;
    freed := w.entry;
    freed_valid := true;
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
      assert !isundefined(x0.memory) "apply takes data that is not its entry's response";
      assert x0.sram = entries[x0.entry].deltas "entry does not hold every delta at its apply";
      x0.result := (x0.sram + x0.memory) % VALUE_MOD;
    endif;
    undefine x0.sram;
    undefine x0.memory;
    undefine x0.select;
  endif;

  -- R SLOTS
  -- The hit slot and the new-entry queue advance on their own. A new-entry write takes
  -- the SRAM write port unless W writes a merge (S3).
  hit_done := hit.valid & lane.valid & lane.kind = MERGE;
  hit_leaves := hit_done & hit.pass = PASS_COUNT - 1;
  hit_waits := hit.valid & !hit_done;
  new_write := new_fill > 0 & !w_merge;
  undefine head;
  if new_write then
    head := new_queue[0];
    assert entries[head].state = OPEN | entries[head].state = CLOSED
      "new-entry write to an entry that is being read";
    assert !on_port(head) "new-entry write to an entry whose read is on the port";
    for p: Pass do
      next_sram[head][p] := 1 % VALUE_MOD;
    endfor;
  endif;
  r_accept_hit := !hit.valid | hit_leaves;
  r_accept_new := new_fill < NEW_DEPTH | new_write;

  -- RESPONSE PINS
  stray := respond & isundefined(response_id);
  accepted := respond & !stray;
  if accepted then
    assert entries[response_id].state = READING "response to an entry that is not READING";
  endif;
  direct := !waiting;
  apply_request := waiting | respond;
  undefine apply_entry;
  if waiting then
    apply_entry := skid[grant_pointer].entry;
  elsif accepted then
    apply_entry := response_id;
  endif;

  -- LANE SLOT GRANT
  -- The apply is granted from the pins, before the entry state is known, and a credit
  -- pulse of this cycle counts. Nothing enters between two passes, and a hit that has
  -- waited for one apply takes the next slot.
  lane_continues := lane.valid & lane.pass = 0;
  apply_grant := apply_request & (credits > 0 | credit_pulse) & !lane_continues & !hit_waits;
  stray_granted := apply_grant & direct & stray;
  granted := apply_grant & !stray_granted;

  -- R STAGE
  -- A stray response that won the slot is cancelled here, and its credit is given back.
  lane_operates := lane.valid & !(lane.cancel | (apply_cancel & lane.kind = APPLY & lane.pass = 0));
  refund := lane_holds_apply() & lane.pass = 0 & apply_cancel;
  if lane_operates then
    assert !isundefined(lane.entry) "stray response applied";
    next_x0.valid := true;
    next_x0.kind := lane.kind;
    next_x0.entry := lane.entry;
    next_x0.pass := lane.pass;
    next_x0.select := FROM_SRAM;
    if lane.kind = MERGE then
      if merge_at(x3, lane.entry, lane.pass) then
        next_x0.select := FROM_W;
      elsif merge_at(w, lane.entry, lane.pass) then
        next_x0.select := FROM_W1;
      endif;
    endif;
    if merge_at(w, lane.entry, lane.pass) | (new_write & head = lane.entry) then
      undefine next_x0.sram;
    else
      read_sram(next_x0.sram, lane.entry, lane.pass);
    endif;
    if lane.kind = APPLY then
      if isundefined(skid[apply_slot].entry) then
        undefine next_x0.memory;
      else
        assert skid[apply_slot].entry = lane.entry "apply takes the data of another response";
        next_x0.memory := skid[apply_slot].memory[lane.pass];
      endif;
    endif;
  endif;

  -- WRITE FREES THE ENTRY
  -- Links are cleared from the current table, so a link made at M in this cycle is not seen.
  if freed_valid then
    undefine next_entries[freed];
    next_entries[freed].state := FREE;
    undefine next_sram[freed];
    for j: Entry do
      if older(freed, j) then
        next_entries[j].rank := entries[j].rank - 1;
      endif;
      if !isundefined(next_entries[j].pred) then
        if next_entries[j].pred = freed then
          undefine next_entries[j].pred;
        endif;
      endif;
    endfor;
  endif;

  -- M STAGE
  m_hit := false;
  m_advance := false;
  allocate := false;
  if queue_fill > 0 then
    a := queue[0];
    if has_tail(a) & entries[tail_of(a)].state = OPEN then
      m_hit := true;
      t := tail_of(a);
      m_advance := r_accept_hit & !loop_busy(t, new_write);
      if m_advance then
        next_entries[t].deltas := (entries[t].deltas + 1) % VALUE_MOD;
      endif;
    elsif r_accept_new & pick_valid then
      -- S4
      found := false;
      for e: Entry do
        if !found & !live(e) then
          found := true;
          new_entry := e;
        endif;
      endfor;
      assert found "free entry pick names a live entry";
      m_advance := true;
      allocate := true;
      next_entries[new_entry].state := OPEN;
      next_entries[new_entry].addr := a;
      next_entries[new_entry].tail := true;
      next_entries[new_entry].deltas := 1 % VALUE_MOD;
      if has_tail(a) then
        t := tail_of(a);
        -- Stale link: the tail sends its write in this cycle.
        if !(freed_valid & freed = t) then
          next_entries[t].tail := false;
          next_entries[new_entry].pred := t;
        endif;
      endif;
      next_entries[new_entry].rank := ENTRY_COUNT - free_now - (freed_valid ? 1 : 0);
    endif;
    if m_advance then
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

  -- The next free entry is picked one cycle ahead, from the entries FREE in this cycle.
  if allocate then
    pick_valid := free_now >= 2;
  elsif !pick_valid then
    pick_valid := free_now >= 1;
  endif;

  -- HIT SLOT
  next_hit := hit;
  if m_advance & m_hit then
    next_hit.valid := true;
    next_hit.entry := t;
    next_hit.pass := 0;
  elsif hit_leaves then
    undefine next_hit;
    next_hit.valid := false;
  elsif hit_done then
    next_hit.pass := 1;
  endif;

  -- NEW ENTRY QUEUE
  if new_write then
    for i: NewSlot do
      if i + 1 < new_fill then
        new_queue[i] := new_queue[i + 1];
      else
        undefine new_queue[i];
      endif;
    endfor;
    new_fill := new_fill - 1;
  endif;
  if allocate then
    new_queue[new_fill] := new_entry;
    new_fill := new_fill + 1;
  endif;

  -- LANE SLOT
  undefine next_lane;
  next_lane.valid := false;
  undefine slot_granted;
  if lane_continues then
    next_lane := lane;
    next_lane.pass := 1;
    next_lane.cancel := !lane_operates;
  elsif apply_grant then
    next_lane.valid := true;
    next_lane.kind := APPLY;
    if isundefined(apply_entry) then
      undefine next_lane.entry;
    else
      next_lane.entry := apply_entry;
    endif;
    next_lane.pass := 0;
    next_lane.cancel := false;
    slot_granted := grant_pointer;
  elsif next_hit.valid then
    next_lane.valid := true;
    next_lane.kind := MERGE;
    next_lane.entry := next_hit.entry;
    next_lane.pass := next_hit.pass;
    next_lane.cancel := false;
  endif;

  -- WRITE CREDITS
  assert credits + (credit_pulse ? 1 : 0) + (refund ? 1 : 0) <= WRITE_CREDITS + (apply_grant ? 1 : 0)
    "credit above WRITE_CREDITS";
  credits := credits + (credit_pulse ? 1 : 0) + (refund ? 1 : 0) - (apply_grant ? 1 : 0);
  if credit_pulse then
    credits_owed := credits_owed - 1;
  endif;

  -- RESPONSE SKID
  -- Every response on the pins is written at the write pointer, a stray too, and only an
  -- accepted one moves the pointer.
  if respond then
    assert rsp_ready "response while mem_rsp_ready is low";
    if stray then
      undefine skid[write_pointer];
    else
      skid[write_pointer].entry := response_id;
      for p: Pass do
        skid[write_pointer].memory[p] := line[entries[response_id].addr][p];
      endfor;
      next_entries[response_id].state := APPLYING;
    endif;
  endif;
  assert !(waiting & accepted) "second response in the skid";
  if accepted & !granted then
    waiting := true;
  elsif granted & !accepted then
    waiting := false;
  endif;
  if accepted then
    write_pointer := other_slot(write_pointer);
  endif;
  if granted then
    grant_pointer := other_slot(grant_pointer);
  endif;
  -- At LANES=4 a slot granted in this cycle is read again by pass 1.
  rsp_ready := !waiting & !granted;
  apply_cancel := stray_granted;

  -- A skid slot that neither waits nor feeds the lane slot holds nothing that is read.
  if apply_grant then
    apply_slot := slot_granted;
  elsif !(next_lane.valid & next_lane.kind = APPLY) then
    undefine apply_slot;
  endif;
  for s: Slot do
    slot_live := waiting & grant_pointer = s;
    if !isundefined(apply_slot) then
      slot_live := slot_live | apply_slot = s;
    endif;
    if !slot_live then
      undefine skid[s];
    endif;
  endfor;

  -- The two skid slots differ only in name. They are renamed to keep the grant pointer
  -- at slot 0, so that the checker has fewer permutations to try.
  if grant_pointer = 1 then
    swap := skid[0];
    skid[0] := skid[1];
    skid[1] := swap;
    write_pointer := other_slot(write_pointer);
    grant_pointer := 0;
    if !isundefined(apply_slot) then
      apply_slot := other_slot(apply_slot);
    endif;
  endif;

  -- FULL AND AGE CLOSES
  if open_count() > OPEN_LIMIT then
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
  -- The port register reloads in the cycle of an acceptance, so one read can leave a cycle.
  port_load := rd_ready | isundefined(read_port);
  if rd_ready then
    t := read_port;
    a := entries[t].addr;
    assert entries[t].state = CLOSED "read port holds an entry that is not CLOSED";
    assert !locked[a] "second locked read of a line";
    locked[a] := true;
    next_entries[t].state := READING;
  endif;
  if port_load then
    for e: Entry do
      ready[e] := read_ready(e);
    endfor;
    found := false;
    for e: Entry do
      if ready[e] & forall j: Entry do !ready[j] | !older(j, e) endforall then
        found := true;
        t := e;
      endif;
    endfor;
  endif;

  -- LANE SHIFT
  -- W+1 is kept only for the write of an apply's second pass and for B2.
  if w.valid & ((w.kind = APPLY & w.pass = 0) | (next_x0.valid & next_x0.select = FROM_W1)) then
    w1 := w;
  else
    undefine w1;
    w1.valid := false;
  endif;
  w := x3;
  x3 := x2;
  x2 := x1;
  x1 := x0;
  x0 := next_x0;
  hit := next_hit;
  lane := next_lane;
  if port_load then
    if found then
      read_port := t;
    else
      undefine read_port;
    endif;
  endif;
  entries := next_entries;
  sram := next_sram;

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
-- The pool may send a stray response, one whose id is not being read, in any cycle. One
-- that does not win the lane slot is dropped at the pins and changes no state, so the
-- model offers a stray only in a cycle in which it wins the slot.
function stray_wins(credit_pulse: boolean): boolean;
begin
  return rsp_ready & !waiting & (credits > 0 | credit_pulse)
       & !(lane.valid & lane.pass = 0)
       & !(hit.valid & !(lane.valid & lane.kind = MERGE));
end;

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

  rule "stray cycle"
    stray_wins(credit_pulse) & inputs_allowed(rd_ready, credit_pulse, age_tick)
  ==>
  var a: Address;
  var e: Entry;
  begin
    undefine a;
    undefine e;
    cycle(false, a, rd_ready, true, e, credit_pulse, age_tick);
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

    rule "request and stray cycle"
      in_ready & stray_wins(credit_pulse) & inputs_allowed(rd_ready, credit_pulse, age_tick)
    ==>
    var a: Address;
    var e: Entry;
    begin
      a := offer_addr;
      undefine e;
      cycle(true, a, rd_ready, true, e, credit_pulse, age_tick);
    end;

    ruleset response_id: Entry do
      rule "request and response cycle"
        in_ready & rsp_ready & entries[response_id].state = READING & inputs_allowed(rd_ready, credit_pulse, age_tick)
      ==>
      var a: Address;
      var e: Entry;
      begin
        a := offer_addr;
        e := response_id;
        cycle(true, a, rd_ready, true, e, credit_pulse, age_tick);
      end;
    end;
  end;

  ruleset response_id: Entry do
    rule "response cycle"
      rsp_ready & entries[response_id].state = READING & inputs_allowed(rd_ready, credit_pulse, age_tick)
    ==>
    var a: Address;
    var e: Entry;
    begin
      undefine a;
      e := response_id;
      cycle(false, a, rd_ready, true, e, credit_pulse, age_tick);
    end;
  end;
end;

-- DRAIN
-- From any state the inputs may turn fair for good: no new request and no stray, every read
-- accepted, every credit returned, every read answered and the age limit reached. Only the
-- requests already queued can allocate then, so the entries soon only move towards FREE,
-- and a state that cannot move is reported as a deadlock.
function quiescent(): boolean;
begin
  return queue_fill = 0 & !hit.valid & new_fill = 0 & !lane.valid & !waiting
       & !x0.valid & !x1.valid & !x2.valid & !x3.valid & !w.valid
       & forall e: Entry do !live(e) endforall;
end;

function any_answer(): boolean;
begin
  return rsp_ready & exists e: Entry do entries[e].state = READING endexists;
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

ruleset response_id: Entry do
  rule "drain cycle with response"
    draining & entries[response_id].state = READING & rsp_ready
  ==>
  var a: Address;
  var e: Entry;
  begin
    undefine a;
    e := response_id;
    cycle(false, a, !isundefined(read_port), true, e, credits_owed > 0,
          exists j: Entry do entries[j].state = OPEN endexists);
  end;
end;

-- OWNERSHIP
function one_tail(a: Address): boolean;
var tails: 0..ENTRY_COUNT;
var entries_of_line: 0..ENTRY_COUNT;
begin
  tails := 0;
  entries_of_line := 0;
  for e: Entry do
    if live(e) & entries[e].addr = a then
      entries_of_line := entries_of_line + 1;
      if entries[e].tail then
        tails := tails + 1;
      endif;
    endif;
  endfor;
  return tails = (entries_of_line > 0 ? 1 : 0);
end;

-- With one tail per line, this also leaves at most one OPEN entry per line.
invariant "OPEN entry is the tail"
  forall e: Entry do entries[e].state != OPEN | entries[e].tail endforall;

invariant "one tail on every live line"
  forall a: Address do one_tail(a) endforall;

invariant "link to an older closed entry of the line"
  forall e: Entry do
    !live(e) | isundefined(entries[e].pred)
    | (live(entries[e].pred) & entries[entries[e].pred].addr = entries[e].addr
       & entries[entries[e].pred].state != OPEN & older(entries[e].pred, e))
  endforall;

-- R SLOTS
invariant "hit slot holds a live entry"
  !hit.valid | live(hit.entry);

invariant "new-entry queue holds distinct live entries"
  forall i: NewSlot do
    i >= new_fill
    | (live(new_queue[i])
       & forall j: NewSlot do j >= new_fill | j = i | new_queue[j] != new_queue[i] endforall)
  endforall;

invariant "a waiting response belongs to an APPLYING entry"
  !waiting | entries[skid[grant_pointer].entry].state = APPLYING;

invariant "skid pointers differ exactly while a response waits"
  waiting = (write_pointer != grant_pointer);

-- CREDITS
function reserved(s: LaneStage): 0..1;
begin
  if !s.valid then
    return 0;
  endif;
  return (s.kind = APPLY & s.pass = PASS_COUNT - 1) ? 1 : 0;
end;

function lane_reserved(): 0..1;
begin
  if !lane_holds_apply() then
    return 0;
  endif;
  return (lane.pass = 0 | !lane.cancel) ? 1 : 0;
end;

invariant "credits conserved"
  credits + credits_owed + lane_reserved()
  + reserved(x0) + reserved(x1) + reserved(x2) + reserved(x3) + reserved(w)
  = WRITE_CREDITS;

-- REACHED CASES
-- Each of these must occur in a run, so that the checks above are not passed for want of
-- the cases that the R stage was built for.
function closed_while_queued(): boolean;
begin
  return exists e: Entry do entries[e].state = CLOSED & queued(e, 0) endexists;
end;

function hit_held_for_first_write(): boolean;
begin
  if queue_fill = 0 then
    return false;
  endif;
  if !has_tail(queue[0]) then
    return false;
  endif;
  return entries[tail_of(queue[0])].state = OPEN & queued(tail_of(queue[0]), 0);
end;

cover "hit waits for an apply (S2)"
  hit.valid & lane_holds_apply();

cover "new-entry write waits for a merge (S3)"
  new_fill > 0 & w.valid & w.kind = MERGE;

cover "two new-entry writes wait"
  new_fill = NEW_DEPTH;

cover "new-entry writes wait behind a hit that waits"
  new_fill > 0 & hit.valid & lane_holds_apply();

cover "hit held at M for its entry's first write"
  hit_held_for_first_write();

cover "closed entry with its new-entry write queued"
  closed_while_queued();

cover "response waits in the skid"
  waiting;

cover "stray response cancelled at R"
  lane_holds_apply() & lane.pass = 0 & apply_cancel;

cover "B1 selected"
  x0.valid & x0.select = FROM_W;

cover "B2 selected"
  x0.valid & x0.select = FROM_W1;
