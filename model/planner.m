-- Planner slot model

const
  CLIENTS: 3;
  BURSTS: 2;
  FRAME_A: 5;
  FRAME_B: 4;

  -- Set to true to make a client head wait on a pending scrub write-back, as
  -- the first planner rules did. The model then finds a hang after a commit
  -- to a table without a scrub slot.
  SCRUB_BLOCKS_CLIENTS: false;

  -- Set to false to give every waiter the same reservation, as the first
  -- plan did, instead of serving the waiters of a burst in arrival order.
  ARRIVAL_ORDER: true;

  -- Bounds in slots for tables A and B and the change between them: the
  -- specification's head bound less the 2 + G_c slots before the first
  -- refusal, and the longest RMW span B_c
  WAIT_BOUND: 28;
  RMW_BOUND: 5;

type
  client_t: 0..CLIENTS-1;
  burst_t: 0..BURSTS-1;
  slot_pos_t: 0..7;
  owner_t: enum { OWN_C0, OWN_C1, OWN_C2, OWN_REFRESH, OWN_SCRUB };
  kind_t: enum { KIND_READ, KIND_WRITE, KIND_BYTE };
  op_t: enum { OP_IDLE, OP_READ, OP_WRITE, OP_RMW_READ, OP_WRITE_BACK,
               OP_SCRUB_READ, OP_SCRUB_WRITE };
  scrub_state_t: enum { SCRUB_IDLE, SCRUB_PLANNED, SCRUB_EXECUTED, SCRUB_KNOWN };

  request_t: record
    valid: boolean;
    kind: kind_t;
    addr: burst_t;
  end;

  wait_t: record
    valid: boolean;
    ahead: array [client_t] of boolean;
  end;

  rmw_t: record
    valid: boolean;
    addr: burst_t;
    age: 0..RMW_BOUND;
    read_done: boolean;
    overwritten: boolean;
  end;

  slot_t: record
    op: op_t;
    client: client_t;
    addr: burst_t;
    overwritten: boolean;
  end;

var
  table_b: boolean;
  commit_request: boolean;
  position: slot_pos_t;
  pipe: array [0..1] of slot_t;
  head: array [client_t] of request_t;
  waiting: array [client_t] of wait_t;
  rmw: array [client_t] of rmw_t;
  scrub_state: scrub_state_t;
  scrub_addr: burst_t;
  scrub_next: burst_t;
  scrub_stale: boolean;
  scrub_corrected: boolean;
  scrub_overwritten: boolean;
  watched: client_t;
  watched_slots: 0..WAIT_BOUND;

-- Slot tables: A is [0 1 0 2 S], B is [0 1 2 R] without a scrub slot
function owner_of(b: boolean; p: slot_pos_t): owner_t;
begin
  if !b then
    if p = 0 | p = 2 then return OWN_C0; endif;
    if p = 1 then return OWN_C1; endif;
    if p = 3 then return OWN_C2; endif;
    return OWN_SCRUB;
  else
    if p = 0 then return OWN_C0; endif;
    if p = 1 then return OWN_C1; endif;
    if p = 2 then return OWN_C2; endif;
    return OWN_REFRESH;
  endif;
end;

function frame_length(b: boolean): slot_pos_t;
begin
  if b then return FRAME_B; else return FRAME_A; endif;
end;

function client_of(o: owner_t): client_t;
begin
  if o = OWN_C0 then return 0; endif;
  if o = OWN_C1 then return 1; endif;
  return 2;
end;

procedure idle_slot(var s: slot_t);
begin
  s.op := OP_IDLE;
  undefine s.client;
  undefine s.addr;
  undefine s.overwritten;
end;

-- Pending unplanned write-back on a burst
function write_back_pending(a: burst_t): boolean;
begin
  return exists e: client_t do rmw[e].valid & rmw[e].addr = a endexists;
end;

function head_blocked(c: client_t): boolean;
var a: burst_t;
begin
  a := head[c].addr;
  if write_back_pending(a) then return true; endif;
  if head[c].kind = KIND_BYTE & rmw[c].valid then return true; endif;
  for d: client_t do
    if d != c & waiting[d].valid & head[d].addr = a then
      if !ARRIVAL_ORDER | !waiting[c].valid | waiting[c].ahead[d] then
        return true;
      endif;
    endif;
  endfor;
  if SCRUB_BLOCKS_CLIENTS & scrub_state = SCRUB_KNOWN & scrub_corrected
     & !scrub_stale & scrub_addr = a then
    return true;
  endif;
  return false;
end;

procedure start_wait(c: client_t);
begin
  waiting[c].valid := true;
  for d: client_t do
    waiting[c].ahead[d] := d != c & waiting[d].valid & head[d].addr = head[c].addr;
  endfor;
  if c = watched then watched_slots := 0; endif;
end;

procedure end_wait(c: client_t);
begin
  waiting[c].valid := false;
  for d: client_t do
    undefine waiting[c].ahead[d];
    if waiting[d].valid then waiting[d].ahead[c] := false; endif;
  endfor;
  if c = watched then undefine watched_slots; endif;
end;

-- Mark a reserved scrub burst stale on a planned write
procedure planned_write(a: burst_t);
begin
  if scrub_state != SCRUB_IDLE & scrub_addr = a then
    scrub_stale := true;
  endif;
end;

-- Check an access against every open read-modify-write
procedure check_atomic(a: burst_t);
begin
  for e: client_t do
    assert !(rmw[e].valid & rmw[e].read_done & rmw[e].addr = a) "access inside a read-modify-write";
  endfor;
  assert !(pipe[1].op = OP_WRITE_BACK & pipe[1].addr = a) "access planned ahead of a write-back";
end;

-- Flag every read whose data a write to this burst makes old
procedure executed_write(a: burst_t);
begin
  for e: client_t do
    if rmw[e].valid & rmw[e].read_done & rmw[e].addr = a then
      rmw[e].overwritten := true;
    endif;
  endfor;
  if (pipe[1].op = OP_WRITE_BACK | pipe[1].op = OP_SCRUB_WRITE) & pipe[1].addr = a then
    pipe[1].overwritten := true;
  endif;
  if (scrub_state = SCRUB_EXECUTED | scrub_state = SCRUB_KNOWN) & scrub_addr = a then
    scrub_overwritten := true;
  endif;
end;

procedure execute(s: slot_t);
var c: client_t;
begin
  if s.op = OP_IDLE then return; endif;
  if s.op = OP_READ then
    check_atomic(s.addr);
  elsif s.op = OP_WRITE then
    check_atomic(s.addr);
    executed_write(s.addr);
  elsif s.op = OP_RMW_READ then
    check_atomic(s.addr);
    c := s.client;
    assert rmw[c].valid & rmw[c].addr = s.addr "read-modify-write read without its record";
    rmw[c].read_done := true;
    rmw[c].overwritten := false;
  elsif s.op = OP_WRITE_BACK then
    assert !s.overwritten "write-back loses a write";
    executed_write(s.addr);
  elsif s.op = OP_SCRUB_READ then
    assert scrub_state = SCRUB_PLANNED & scrub_addr = s.addr "scrub read out of state";
    scrub_state := SCRUB_EXECUTED;
    scrub_overwritten := false;
  elsif s.op = OP_SCRUB_WRITE then
    assert !s.overwritten "scrub write-back overwrites client data";
  endif;
end;

procedure scrub_move_on();
begin
  scrub_state := SCRUB_IDLE;
  scrub_next := (scrub_addr + 1) % BURSTS;
  undefine scrub_addr;
  undefine scrub_stale;
  undefine scrub_corrected;
  undefine scrub_overwritten;
end;

procedure plan_scrub(var s: slot_t);
var a: burst_t;
begin
  if scrub_state = SCRUB_KNOWN & !scrub_stale & scrub_corrected then
    s.op := OP_SCRUB_WRITE;
    s.addr := scrub_addr;
    s.overwritten := scrub_overwritten;
    scrub_move_on();
    return;
  endif;
  if scrub_state = SCRUB_KNOWN & scrub_stale then
    s.op := OP_SCRUB_READ;
    s.addr := scrub_addr;
    scrub_state := SCRUB_PLANNED;
    scrub_stale := false;
    undefine scrub_corrected;
    undefine scrub_overwritten;
    return;
  endif;
  if scrub_state = SCRUB_KNOWN then
    scrub_move_on();
  endif;
  if scrub_state = SCRUB_IDLE then
    a := scrub_next;
    if write_back_pending(a) then a := (a + 1) % BURSTS; endif;
    s.op := OP_SCRUB_READ;
    s.addr := a;
    scrub_state := SCRUB_PLANNED;
    scrub_addr := a;
    scrub_stale := false;
    undefine scrub_next;
  endif;
end;

procedure plan_client(c: client_t; var s: slot_t);
var a: burst_t;
begin
  if rmw[c].valid & rmw[c].age >= 3 then
    assert rmw[c].read_done "write-back planned before its read ran";
    a := rmw[c].addr;
    s.op := OP_WRITE_BACK;
    s.client := c;
    s.addr := a;
    s.overwritten := rmw[c].overwritten;
    planned_write(a);
    rmw[c].valid := false;
    undefine rmw[c].addr;
    undefine rmw[c].age;
    undefine rmw[c].read_done;
    undefine rmw[c].overwritten;
    return;
  endif;
  if !head[c].valid then return; endif;
  if head_blocked(c) then
    if !waiting[c].valid then start_wait(c); endif;
    return;
  endif;
  a := head[c].addr;
  s.client := c;
  s.addr := a;
  if head[c].kind = KIND_READ then
    s.op := OP_READ;
  elsif head[c].kind = KIND_WRITE then
    s.op := OP_WRITE;
    planned_write(a);
  else
    s.op := OP_RMW_READ;
    rmw[c].valid := true;
    rmw[c].addr := a;
    rmw[c].age := 0;
    rmw[c].read_done := false;
  endif;
  if waiting[c].valid then end_wait(c); endif;
  head[c].valid := false;
  undefine head[c].kind;
  undefine head[c].addr;
end;

procedure plan(o: owner_t; var s: slot_t);
begin
  idle_slot(s);
  if o = OWN_SCRUB then
    plan_scrub(s);
  elsif o != OWN_REFRESH then
    plan_client(client_of(o), s);
  endif;
end;

-- Step one slot boundary: execute slot t, announce and plan slot t + 2,
-- then take the result of the read of slot t - 1
ruleset corrected: boolean do
rule "slot"
  true
==>
var executed_now: boolean;
var next_slot: slot_t;
begin
  executed_now := pipe[0].op = OP_SCRUB_READ;
  execute(pipe[0]);
  pipe[0] := pipe[1];
  idle_slot(pipe[1]);

  for c: client_t do
    if rmw[c].valid then
      assert rmw[c].age < RMW_BOUND "write-back not planned within its bound";
      rmw[c].age := rmw[c].age + 1;
    endif;
  endfor;
  if waiting[watched].valid then
    assert watched_slots < WAIT_BOUND "wait exceeds its bound";
    watched_slots := watched_slots + 1;
  endif;

  if position = 0 & commit_request then
    table_b := true;
    commit_request := false;
  endif;
  plan(owner_of(table_b, position), next_slot);
  pipe[1] := next_slot;
  position := (position + 1) % frame_length(table_b);

  if scrub_state = SCRUB_EXECUTED & !executed_now then
    scrub_state := SCRUB_KNOWN;
    scrub_corrected := corrected;
  endif;
end;
endruleset;

ruleset c: client_t; k: kind_t; a: burst_t do
rule "request"
  !head[c].valid
==>
begin
  head[c].valid := true;
  head[c].kind := k;
  head[c].addr := a;
end;
endruleset;

rule "commit"
  !table_b & !commit_request
==>
begin
  commit_request := true;
end;

ruleset w: client_t do
startstate
begin
  table_b := false;
  commit_request := false;
  position := 0;
  idle_slot(pipe[0]);
  idle_slot(pipe[1]);
  for c: client_t do
    head[c].valid := false;
    undefine head[c].kind;
    undefine head[c].addr;
    waiting[c].valid := false;
    undefine waiting[c].ahead;
    rmw[c].valid := false;
    undefine rmw[c].addr;
    undefine rmw[c].age;
    undefine rmw[c].read_done;
    undefine rmw[c].overwritten;
  endfor;
  scrub_state := SCRUB_IDLE;
  undefine scrub_addr;
  scrub_next := 0;
  undefine scrub_stale;
  undefine scrub_corrected;
  undefine scrub_overwritten;
  watched := w;
  undefine watched_slots;
end;
endruleset;

invariant "one read-modify-write per burst"
  forall e: client_t do forall f: client_t do
    (e != f & rmw[e].valid & rmw[f].valid) -> rmw[e].addr != rmw[f].addr
  endforall endforall;
