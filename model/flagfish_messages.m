-- SIZES
const
  ENTRY_COUNT: 3;
  ADDRESS_COUNT: 2;
  INGRESS_DEPTH: 2;
  WRITE_CREDITS: 1;
  OPEN_LIMIT: 1;
  AGE_CLOSES: true;         -- false stands for AGE_LIMIT 255
  DELTA_MOD: 2;

type
  Entry: scalarset(ENTRY_COUNT);
  Address: scalarset(ADDRESS_COUNT);
  Value: 0..DELTA_MOD-1;
  Operation: enum {OP_A, OP_B};
  EntryState: enum {FREE, OPEN, CLOSED, READING, APPLYING};
  ItemKind: enum {REQUEST, FLUSH};
  IngressSlot: 0..INGRESS_DEPTH-1;
  IngressFill: 0..INGRESS_DEPTH;
  CreditCount: 0..WRITE_CREDITS;

  EntryRecord: record
    state: EntryState;
    addr: Address;
    op: Operation;
    tail: boolean;
    pred: Entry;            -- undefined when there is no link
    data: Value;            -- line from the locked read, while APPLYING
  end;

  IngressItem: record
    kind: ItemKind;
    addr: Address;
    op: Operation;
  end;

  Response: record
    id: Entry;
    addr: Address;          -- undefined for a stray response
    data: Value;
  end;

  PoolRead: record
    addr: Address;
    data: Value;
  end;

  PoolWrite: record
    value: Value;
    credited: boolean;      -- false for a write sent before a core reset
  end;

-- BLOCK STATE
var
  entries: array [Entry] of EntryRecord;
  older: array [Entry] of array [Entry] of boolean;
  ingress: array [IngressSlot] of IngressItem;
  ingress_fill: IngressFill;
  flush_outstanding: boolean;
  flush_wait: Entry;        -- tail whose read ends the flush
  read_port: Entry;         -- mem_rd held valid with this id
  credits: CreditCount;

-- POOL STATE
var
  line: array [Address] of Value;
  locked: array [Address] of boolean;
  reads: array [Entry] of PoolRead;
  duplicate: Response;      -- last answer, which may come again once
  response_port: Response;
  response_valid: boolean;
  response_fault: boolean;
  writes: array [Address] of PoolWrite;
  credits_owed: CreditCount;

-- CHECKER STATE
var
  resets_left: 0..1;

-- HELPERS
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

function has_free(): boolean;
begin
  return exists e: Entry do !live(e) endexists;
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
           | older[j][e] = false
         endforall;
end;

function read_ready(e: Entry): boolean;
begin
  return entries[e].state = CLOSED & isundefined(entries[e].pred);
end;

function oldest_ready(e: Entry): boolean;
begin
  return read_ready(e)
       & forall j: Entry do j = e | !read_ready(j) | !older[j][e] endforall;
end;

function base_value(a: Address): Value;
begin
  if !isundefined(writes[a].value) then
    return writes[a].value;
  endif;
  return line[a];
end;

function held_count(a: Address): Value;
var n: Value;
begin
  n := 0;
  for e: Entry do
    if live(e) & entries[e].addr = a then
      n := (n + 1) % DELTA_MOD;
    endif;
  endfor;
  return n;
end;

-- Every value of a line is kept relative to the value that the line must reach, so the
-- expected value is always 0 and the absolute history does not multiply the states.
procedure shift_line(a: Address; step: Value);
begin
  line[a] := (line[a] + DELTA_MOD - step) % DELTA_MOD;
  if !isundefined(writes[a].value) then
    writes[a].value := (writes[a].value + DELTA_MOD - step) % DELTA_MOD;
  endif;
  for e: Entry do
    if live(e) then
      if entries[e].addr = a then
        if !isundefined(entries[e].data) then
          entries[e].data := (entries[e].data + DELTA_MOD - step) % DELTA_MOD;
        endif;
        if !isundefined(reads[e].data) then
          reads[e].data := (reads[e].data + DELTA_MOD - step) % DELTA_MOD;
        endif;
      endif;
    endif;
  endfor;
  if response_valid & !isundefined(response_port.addr) then
    if response_port.addr = a then
      response_port.data := (response_port.data + DELTA_MOD - step) % DELTA_MOD;
    endif;
  endif;
  if !isundefined(duplicate.addr) then
    if duplicate.addr = a then
      duplicate.data := (duplicate.data + DELTA_MOD - step) % DELTA_MOD;
    endif;
  endif;
end;

function credits_in_flight(): 0..ENTRY_COUNT + ADDRESS_COUNT;
var n: 0..ENTRY_COUNT + ADDRESS_COUNT;
begin
  n := 0;
  for e: Entry do
    if entries[e].state = APPLYING then
      n := n + 1;
    endif;
  endfor;
  for a: Address do
    if !isundefined(writes[a].value) then
      if writes[a].credited then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

-- ENTRY UPDATES
procedure free_entry(e: Entry);
begin
  undefine entries[e];
  entries[e].state := FREE;
  for j: Entry do
    older[e][j] := false;
    older[j][e] := false;
    if !isundefined(entries[j].pred) then
      if entries[j].pred = e then
        undefine entries[j].pred;
      endif;
    endif;
  endfor;
end;

procedure allocate(a: Address; op: Operation);
var found: boolean;
var linked: boolean;
var t: Entry;
begin
  found := false;
  linked := has_tail(a);
  if linked then
    t := tail_of(a);
  endif;
  for e: Entry do
    if !found & !live(e) then
      found := true;
      undefine entries[e];
      entries[e].state := OPEN;
      entries[e].addr := a;
      entries[e].op := op;
      if linked then
        entries[e].pred := t;
        entries[t].tail := false;
      endif;
      entries[e].tail := true;
      for j: Entry do
        older[j][e] := (j != e) & live(j);
        older[e][j] := false;
      endfor;
    endif;
  endfor;
  assert found "allocation without a free entry";
end;

procedure pop_ingress();
begin
  for i: IngressSlot do
    if i < INGRESS_DEPTH - 1 then
      ingress[i] := ingress[i + 1];
    endif;
  endfor;
  undefine ingress[INGRESS_DEPTH - 1];
  ingress_fill := ingress_fill - 1;
end;

procedure end_flush(t: Entry);
begin
  assert forall e: Entry do
      !live(e) | entries[e].addr != entries[t].addr | !(e = t | older[e][t])
      | entries[e].state = READING | entries[e].state = APPLYING
    endforall
    "flush done while an earlier entry of its line has not been read";
  flush_outstanding := false;
  undefine flush_wait;
end;

procedure core_reset();
begin
  for e: Entry do
    undefine entries[e];
    entries[e].state := FREE;
    undefine reads[e];
    for j: Entry do
      older[e][j] := false;
    endfor;
  endfor;
  undefine duplicate;
  undefine ingress;
  ingress_fill := 0;
  flush_outstanding := false;
  undefine flush_wait;
  undefine read_port;
  credits := WRITE_CREDITS;
  undefine response_port;
  response_valid := false;
  response_fault := false;
  credits_owed := 0;
  for a: Address do
    locked[a] := false;
    if !isundefined(writes[a].value) then
      writes[a].credited := false;
    endif;
    shift_line(a, base_value(a));
  endfor;
end;

-- START
startstate "reset"
begin
  for e: Entry do
    undefine entries[e];
    entries[e].state := FREE;
    undefine reads[e];
    for j: Entry do
      older[e][j] := false;
    endfor;
  endfor;
  undefine duplicate;
  undefine ingress;
  ingress_fill := 0;
  flush_outstanding := false;
  undefine flush_wait;
  undefine read_port;
  credits := WRITE_CREDITS;
  undefine response_port;
  response_valid := false;
  response_fault := false;
  credits_owed := 0;
  for a: Address do
    line[a] := 0;
    locked[a] := false;
    undefine writes[a];
  endfor;
  resets_left := 1;
end;

-- INGRESS
ruleset a: Address; op: Operation do
  -- A request enters only an empty queue. A flush may wait behind it, which is the
  -- order case, and a deeper queue of requests adds nothing at M.
  rule "request"
    ingress_fill = 0
  ==>
  begin
    ingress[ingress_fill].kind := REQUEST;
    ingress[ingress_fill].addr := a;
    ingress[ingress_fill].op := op;
    ingress_fill := ingress_fill + 1;
  end;
end;

ruleset a: Address do
  rule "flush"
    ingress_fill < INGRESS_DEPTH & !flush_outstanding
  ==>
  begin
    ingress[ingress_fill].kind := FLUSH;
    ingress[ingress_fill].addr := a;
    ingress_fill := ingress_fill + 1;
    flush_outstanding := true;
  end;
end;

-- M STAGE
rule "flush at M"
  ingress_fill > 0 & ingress[0].kind = FLUSH
==>
var a: Address;
var t: Entry;
begin
  a := ingress[0].addr;
  pop_ingress();
  if !has_tail(a) then
    flush_outstanding := false;
  else
    t := tail_of(a);
    if entries[t].state = OPEN then
      entries[t].state := CLOSED;
    endif;
    if entries[t].state = CLOSED then
      flush_wait := t;
    else
      end_flush(t);
    endif;
  endif;
end;

rule "request at M"
  ingress_fill > 0 & ingress[0].kind = REQUEST
==>
var a: Address;
var op: Operation;
var t: Entry;
begin
  a := ingress[0].addr;
  op := ingress[0].op;
  if has_tail(a) & entries[tail_of(a)].state = OPEN then
    t := tail_of(a);
    if entries[t].op = op then
      pop_ingress();
    else
      -- Force-out closes now; the allocation is classified again as a chained miss.
      entries[t].state := CLOSED;
    endif;
  elsif has_free() then
    allocate(a, op);
    shift_line(a, 1 % DELTA_MOD);
    pop_ingress();
  endif;
end;

-- CLOSES
-- A request at M that finds no OPEN tail of its line and no free entry waits to allocate.
function allocation_waits(): boolean;
begin
  return ingress_fill > 0 & ingress[0].kind = REQUEST & !has_free()
       & !(has_tail(ingress[0].addr) & entries[tail_of(ingress[0].addr)].state = OPEN);
end;

rule "close full"
  open_count() > OPEN_LIMIT | (open_count() = ENTRY_COUNT & allocation_waits())
==>
begin
  for e: Entry do
    if oldest_open(e, true) then
      entries[e].state := CLOSED;
    endif;
  endfor;
end;

ruleset e: Entry do
  rule "close age"
    AGE_CLOSES & oldest_open(e, false)
  ==>
  begin
    entries[e].state := CLOSED;
  end;
end;

-- LOCKED READ
ruleset e: Entry do
  rule "issue read"
    isundefined(read_port) & oldest_ready(e)
  ==>
  begin
    read_port := e;
  end;
end;

rule "pool accepts read"
  !isundefined(read_port)
  & isundefined(writes[entries[read_port].addr].value)
  & !(response_valid & response_port.id = read_port)
==>
var e: Entry;
var a: Address;
begin
  e := read_port;
  a := entries[e].addr;
  assert entries[e].state = CLOSED "read port holds an entry that is not CLOSED";
  assert !locked[a] "second locked read of a line";
  locked[a] := true;
  reads[e].addr := a;
  reads[e].data := line[a];
  if !isundefined(duplicate.id) then
    if duplicate.id = e then
      undefine duplicate;
    endif;
  endif;
  entries[e].state := READING;
  undefine read_port;
  if flush_outstanding & !isundefined(flush_wait) then
    if flush_wait = e then
      end_flush(e);
    endif;
  endif;
end;

-- RESPONSES
ruleset e: Entry do
  rule "pool answers"
    !response_valid & !isundefined(reads[e].addr)
  ==>
  begin
    response_port.id := e;
    response_port.addr := reads[e].addr;
    response_port.data := reads[e].data;
    response_valid := true;
    response_fault := false;
    duplicate.id := e;
    duplicate.addr := reads[e].addr;
    duplicate.data := reads[e].data;
    undefine reads[e];
  end;

  rule "stray response"
    !response_valid & isundefined(reads[e].addr)
    & (isundefined(read_port) | read_port != e)
  ==>
  begin
    response_port.id := e;
    response_port.data := 1 % DELTA_MOD;
    response_valid := true;
    response_fault := true;
  end;
end;

rule "duplicate response"
  !response_valid & !isundefined(duplicate.id)
==>
begin
  response_port := duplicate;
  response_valid := true;
  response_fault := true;
  undefine duplicate;
end;

rule "accept response"
  response_valid & (entries[response_port.id].state != READING | credits > 0)
==>
var e: Entry;
begin
  e := response_port.id;
  if entries[e].state = READING then
    assert !response_fault "fault response applied";
    credits := credits - 1;
    entries[e].state := APPLYING;
    entries[e].data := response_port.data;
  endif;
  undefine response_port;
  response_valid := false;
  response_fault := false;
end;

-- WRITE AND CREDIT
ruleset e: Entry do
  rule "send write"
    entries[e].state = APPLYING
  ==>
  var a: Address;
  begin
    a := entries[e].addr;
    assert forall j: Entry do j = e | !live(j) | entries[j].addr != a | !older[j][e] endforall
      "write overtakes an older entry of its line";
    assert isundefined(writes[a].value) "two writes of one line in the pool";
    writes[a].value := (entries[e].data + 1) % DELTA_MOD;
    writes[a].credited := true;
    free_entry(e);
  end;
end;

ruleset a: Address do
  rule "pool processes write"
    !isundefined(writes[a].value)
  ==>
  begin
    assert locked[a] | !writes[a].credited "write to a line that is not locked";
    line[a] := writes[a].value;
    locked[a] := false;
    if !isundefined(duplicate.id) then
      if duplicate.addr = a then
        undefine duplicate;
      endif;
    endif;
    if writes[a].credited then
      assert credits_owed < WRITE_CREDITS "pool owes more credits than it holds";
      credits_owed := credits_owed + 1;
    endif;
    undefine writes[a];
  end;
end;

rule "credit"
  credits_owed > 0
==>
begin
  assert credits < WRITE_CREDITS "credit above WRITE_CREDITS";
  credits := credits + 1;
  credits_owed := credits_owed - 1;
end;

-- RESET
rule "core reset"
  resets_left > 0
==>
begin
  core_reset();
  resets_left := resets_left - 1;
end;

-- OWNERSHIP
invariant "one OPEN entry per line"
  forall a: Address do
    forall e: Entry do forall j: Entry do
      e = j | entries[e].state != OPEN | entries[j].state != OPEN
      | entries[e].addr != a | entries[j].addr != a
    endforall endforall
  endforall;

invariant "OPEN entry is the tail"
  forall e: Entry do entries[e].state != OPEN | entries[e].tail endforall;

invariant "one tail per line"
  forall e: Entry do forall j: Entry do
    e = j | !live(e) | !live(j) | entries[e].addr != entries[j].addr
    | !(entries[e].tail & entries[j].tail)
  endforall endforall;

invariant "every live line has a tail"
  forall e: Entry do !live(e) | has_tail(entries[e].addr) endforall;

invariant "one locked read per line"
  forall e: Entry do forall j: Entry do
    e = j | !(entries[e].state = READING | entries[e].state = APPLYING)
    | !(entries[j].state = READING | entries[j].state = APPLYING)
    | entries[e].addr != entries[j].addr
  endforall endforall;

invariant "link to an older closed entry of the line"
  forall e: Entry do
    !live(e) | isundefined(entries[e].pred)
    | (live(entries[e].pred) & entries[entries[e].pred].addr = entries[e].addr
       & entries[entries[e].pred].state != OPEN & older[entries[e].pred][e])
  endforall;

-- DATA
invariant "every entry reaches its line once"
  forall a: Address do
    (base_value(a) + held_count(a)) % DELTA_MOD = 0
  endforall;

invariant "applied line is current"
  forall e: Entry do
    entries[e].state != APPLYING | entries[e].data = base_value(entries[e].addr)
  endforall;

-- CREDITS
invariant "credits conserved"
  credits + credits_in_flight() + credits_owed = WRITE_CREDITS;

-- PROGRESS
liveness "every entry frees and every flush ends"
  resets_left = 0 & ingress_fill = 0 & !flush_outstanding
  & (AGE_CLOSES -> forall e: Entry do !live(e) endforall);
