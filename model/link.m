-- Link message model

const
  DEPTH: 2;
  PTR_MOD: 4;
  SEQ_MOD: 8;
  TAGS: 3;
  TAG_AGE: 4;

  -- Resets after power-up, in any order and overlap
  RESETS: 2;

  -- Set to false to let the memory side see a write pointer that a core
  -- reset cleared before it sees core_alive fall. The decision point then
  -- finds a torn pointer and counts entries that were never written.
  POINTER_BEHIND_ALIVE: true;

  -- Set to false to start the core copy of mem_up at 0 after a reset. The
  -- core side then passes WAIT_DOWN on the reset value of its synchronizer
  -- and plans for a memory side that has not yet reset its halves.
  MEM_UP_COPY_PRESET: true;

type
  ptr_t: 0..PTR_MOD-1;
  seq_t: 0..SEQ_MOD-1;
  fifo_t: 0..1;
  tag_index_t: 0..TAGS-1;
  tag_count_t: 0..TAGS;
  owner_t: enum { OWN_C0, OWN_C1, OWN_SCRUB, OWN_REFRESH };
  op_t: enum { OP_IDLE, OP_READ, OP_WRITE };
  link_t: enum { LINK_WAIT_DOWN, LINK_WAIT_UP, LINK_UP };
  phase_t: enum { PHASE_START, PHASE_DECIDE };
  commit_t: enum { COMMIT_NONE, COMMIT_REQUESTED, COMMIT_ANNOUNCED, COMMIT_DONE };
  position_t: 0..3;

  -- live is bookkeeping of the model only: cleared when an entry is popped
  -- or its FIFO is reset, so that a stale entry is recognized
  entry_t: record
    seq: seq_t;
    op: op_t;
    owner: owner_t;
    live: boolean;
  end;

  slot_t: record
    owner: owner_t;
    seq: seq_t;
    expected: boolean;
  end;

var
  -- memory side
  mem_in_reset: boolean;
  mem_init_done: boolean;
  phase: phase_t;
  current_seq: seq_t;
  next_slot: array [0..1] of slot_t;
  decided: op_t;
  read_in_slot: boolean;
  ann_toggle: boolean;
  ann_seq: seq_t;
  ann_owner: owner_t;
  ann_table_b: boolean;
  ann_position: position_t;
  exec_table_b: boolean;
  exec_position: position_t;
  exec_switch_seq: seq_t;
  commit: commit_t;
  rdone_toggle: boolean;
  rdone_seq: seq_t;
  rptr: array [fifo_t] of ptr_t;
  wptr_sync: array [fifo_t] of ptr_t;
  mem_up: boolean;
  alive_sync: boolean;
  core_reset_sync: boolean;
  xrst_pending: boolean;
  link_up_before: boolean;
  busy_sync: boolean;
  enable_sync: boolean;

  -- core side
  core_in_reset: boolean;
  link: link_t;
  mem_up_core: boolean;
  ann_sync: boolean;
  last_ann: seq_t;
  rdone_sync: boolean;
  wptr: array [fifo_t] of ptr_t;
  rptr_core: array [fifo_t] of ptr_t;
  storage: array [fifo_t] of array [0..DEPTH-1] of entry_t;
  tag_count: tag_count_t;
  tag_seq: array [tag_index_t] of seq_t;
  busy: boolean;
  enable_core: boolean;

  -- APB side
  enable: boolean;

  resets_left: 0..RESETS;

  -- set by a core reset until the next memory-side step
  core_reset_recent: boolean;

-- Tables: A is [0 1 S R], B is [0 S R]
function owner_of(b: boolean; p: position_t): owner_t;
begin
  if !b then
    if p = 0 then return OWN_C0; endif;
    if p = 1 then return OWN_C1; endif;
    if p = 2 then return OWN_SCRUB; endif;
    return OWN_REFRESH;
  else
    if p = 0 then return OWN_C0; endif;
    if p = 1 then return OWN_SCRUB; endif;
    return OWN_REFRESH;
  endif;
end;

function frame_length(b: boolean): position_t;
begin
  if b then return 3; else return 4; endif;
end;

function older(a: seq_t; b: seq_t): boolean;
var d: seq_t;
begin
  d := (b + SEQ_MOD - a) % SEQ_MOD;
  return d >= 1 & d <= SEQ_MOD / 2;
end;

function count(w: ptr_t; r: ptr_t): ptr_t;
begin
  return (w + PTR_MOD - r) % PTR_MOD;
end;

function core_xrst(): boolean;
begin
  return core_in_reset | mem_in_reset;
end;

function core_alive(): boolean;
begin
  return !core_xrst();
end;

function link_up_mem(): boolean;
begin
  return mem_up & alive_sync;
end;

function core_settled(): boolean;
begin
  if core_xrst() then return true; endif;
  return ann_sync = ann_toggle
       & rdone_sync = rdone_toggle
       & mem_up_core = mem_up
       & (forall f: fifo_t do rptr_core[f] = rptr[f] endforall)
       & !(link = LINK_WAIT_DOWN & !mem_up_core)
       & !(link = LINK_WAIT_UP & mem_up_core)
       & enable_core = enable;
end;

function mem_settled(): boolean;
begin
  return (forall f: fifo_t do wptr_sync[f] = wptr[f] endforall)
       & alive_sync = core_alive()
       & core_reset_sync = core_in_reset
       & busy_sync = busy & enable_sync = enable;
end;

-- A slot is expected only while the link stays up from its announcement
procedure forget_expected();
begin
  next_slot[0].expected := false;
  next_slot[1].expected := false;
end;

procedure empty_slot(var s: slot_t);
begin
  s.owner := OWN_REFRESH;
  undefine s.seq;
  s.expected := false;
end;

-- Answer or drop outstanding read tags
procedure pop_tag();
begin
  for i: tag_index_t do
    if i + 1 < tag_count then tag_seq[i] := tag_seq[i + 1]; endif;
  endfor;
  tag_count := tag_count - 1;
  undefine tag_seq[tag_count];
end;

procedure flush_tags();
begin
  tag_count := 0;
  undefine tag_seq;
end;

procedure leave_up();
begin
  if link = LINK_UP then flush_tags(); endif;
  link := LINK_WAIT_DOWN;
  undefine last_ann;
end;

procedure kill_entry(f: fifo_t; i: 0..DEPTH-1);
begin
  storage[f][i].live := false;
  undefine storage[f][i].seq;
  undefine storage[f][i].op;
  undefine storage[f][i].owner;
end;

-- Reset the FIFOs. The core halves are already at 0 here, because the core
-- side pushes nothing between its own reset and the next link up.
procedure reset_crossing();
begin
  for f: fifo_t do
    rptr[f] := 0;
    wptr_sync[f] := 0;
    wptr[f] := 0;
    rptr_core[f] := 0;
    for i: 0..DEPTH-1 do
      kill_entry(f, i);
    endfor;
  endfor;
  mem_up := false;
  xrst_pending := false;
  forget_expected();
end;

procedure push(f: fifo_t; s: seq_t; o: op_t; w: owner_t);
var i: 0..DEPTH-1;
begin
  assert count(wptr[f], rptr_core[f]) < DEPTH "FIFO overflow at the core side";
  i := wptr[f] % DEPTH;
  storage[f][i].seq := s;
  storage[f][i].op := o;
  storage[f][i].owner := w;
  storage[f][i].live := true;
  wptr[f] := (wptr[f] + 1) % PTR_MOD;
end;

-- Drop entries older than s and tell whether the head then holds s
function find_entry(f: fifo_t; s: seq_t): boolean;
var n: ptr_t;
var e: entry_t;
begin
  n := count(wptr_sync[f], rptr[f]);
  assert n <= DEPTH "FIFO count out of range at the memory side";
  while n > 0 do
    e := storage[f][rptr[f] % DEPTH];
    assert e.live "stale entry at the FIFO head";
    if older(e.seq, s) then
      kill_entry(f, rptr[f] % DEPTH);
      rptr[f] := (rptr[f] + 1) % PTR_MOD;
      n := n - 1;
    else
      return e.seq = s;
    endif;
  endwhile;
  return false;
end;

procedure take_entry(f: fifo_t);
begin
  kill_entry(f, rptr[f] % DEPTH);
  rptr[f] := (rptr[f] + 1) % PTR_MOD;
end;

-- Decide slot s + 1 at m = 14 of slot s
procedure decide();
var s: slot_t;
var e: entry_t;
var have_data: boolean;
begin
  s := next_slot[0];
  decided := OP_IDLE;
  if s.owner = OWN_REFRESH | !link_up_mem() | xrst_pending then return; endif;
  if !find_entry(0, s.seq) then
    assert !s.expected | core_reset_recent "expected descriptor missing";
    return;
  endif;
  e := storage[0][rptr[0] % DEPTH];
  take_entry(0);
  assert e.owner = s.owner "descriptor of another owner";
  if e.op = OP_WRITE then
    have_data := find_entry(1, s.seq);
    if have_data then
      take_entry(1);
      decided := OP_WRITE;
    else
      assert !s.expected | core_reset_recent "write data missing";
    endif;
  else
    decided := e.op;
  endif;
end;

-- Start slot s + 1 and announce slot s + 3
procedure start_slot();
var n: seq_t;
begin
  if read_in_slot then
    rdone_toggle := !rdone_toggle;
    rdone_seq := current_seq;
  endif;
  read_in_slot := decided = OP_READ;

  if xrst_pending & decided = OP_IDLE then
    reset_crossing();
  endif;

  current_seq := (current_seq + 1) % SEQ_MOD;
  if commit = COMMIT_ANNOUNCED & current_seq = exec_switch_seq then
    exec_table_b := true;
    exec_position := 0;
    commit := COMMIT_DONE;
    undefine exec_switch_seq;
  endif;
  if !isundefined(next_slot[0].seq) then
    assert owner_of(exec_table_b, exec_position) = next_slot[0].owner "slot executed from another table";
    exec_position := (exec_position + 1) % frame_length(exec_table_b);
  endif;
  decided := OP_IDLE;

  -- announce from the new table at its slot 0
  if ann_position = 0 & commit = COMMIT_REQUESTED & !enable_sync & !busy_sync then
    assert !busy "client left without slots while it has work";
    ann_table_b := true;
    commit := COMMIT_ANNOUNCED;
    exec_switch_seq := (current_seq + 2) % SEQ_MOD;
  endif;
  n := (current_seq + 2) % SEQ_MOD;
  next_slot[0] := next_slot[1];
  next_slot[1].owner := owner_of(ann_table_b, ann_position);
  next_slot[1].seq := n;
  next_slot[1].expected := link_up_mem() & link_up_before;
  link_up_before := link_up_mem();
  ann_position := (ann_position + 1) % frame_length(ann_table_b);
  ann_seq := n;
  ann_owner := next_slot[1].owner;
  ann_toggle := !ann_toggle;
end;

rule "memory slot step"
  !mem_in_reset & mem_init_done & core_settled() & (mem_settled() | core_reset_recent)
==>
begin
  if core_reset_sync then xrst_pending := true; endif;
  if phase = PHASE_DECIDE then
    decide();
    phase := PHASE_START;
  else
    start_slot();
    phase := PHASE_DECIDE;
  endif;
  core_reset_recent := false;
end;

-- Initialization takes 200 us, so every core-side copy has settled by then
rule "memory init done"
  !mem_in_reset & !mem_init_done & core_settled()
==>
begin
  mem_init_done := true;
end;

-- mem_up stays low for at least 4 memory cycles, so the core side has seen
-- it low before it rises again
rule "memory side link up"
  !mem_in_reset & mem_init_done & !mem_up & alive_sync & !core_reset_sync & !xrst_pending
  & core_settled()
==>
begin
  mem_up := true;
end;

-- Synchronizer outputs at the memory side
ruleset f: fifo_t do
rule "memory copies write pointer"
  !mem_in_reset & wptr_sync[f] != wptr[f]
  & !(POINTER_BEHIND_ALIVE & core_xrst() & alive_sync)
==>
begin
  wptr_sync[f] := wptr[f];
end;
endruleset;

rule "memory copies core alive"
  !mem_in_reset & alive_sync != core_alive()
==>
begin
  alive_sync := core_alive();
  if !alive_sync then forget_expected(); endif;
end;

rule "memory copies core reset"
  !mem_in_reset & core_reset_sync != core_in_reset
==>
begin
  core_reset_sync := core_in_reset;
  if core_in_reset then xrst_pending := true; endif;
end;

rule "memory copies client state"
  !mem_in_reset & (busy_sync != busy | enable_sync != enable)
==>
begin
  busy_sync := busy;
  enable_sync := enable;
end;

-- Synchronizer outputs at the core side
ruleset f: fifo_t do
rule "core copies read pointer"
  !core_xrst() & rptr_core[f] != rptr[f]
==>
begin
  rptr_core[f] := rptr[f];
end;
endruleset;

rule "core copies memory up"
  !core_xrst() & mem_up_core != mem_up
==>
begin
  mem_up_core := mem_up;
  if !mem_up & link = LINK_UP then leave_up(); endif;
end;

rule "core link step"
  !core_xrst() & ((link = LINK_WAIT_DOWN & !mem_up_core) | (link = LINK_WAIT_UP & mem_up_core))
==>
begin
  if link = LINK_WAIT_DOWN then
    link := LINK_WAIT_UP;
  else
    link := LINK_UP;
  endif;
end;

rule "core copies enable"
  !core_in_reset & enable_core != enable
==>
begin
  enable_core := enable;
end;

-- Write the descriptor, write data and read tag of one slot
procedure plan(o: op_t);
begin
  push(0, ann_seq, o, ann_owner);
  if o = OP_WRITE then push(1, ann_seq, OP_WRITE, ann_owner); endif;
  if o = OP_READ then
    assert tag_count < TAGS "read tag overflow";
    tag_seq[tag_count] := ann_seq;
    tag_count := tag_count + 1;
  endif;
end;

-- Take an announcement; plan it only while the link is up
ruleset o: op_t do
rule "core takes announcement"
  !core_in_reset & ann_sync != ann_toggle
==>
begin
  ann_sync := ann_toggle;
  if link = LINK_UP & !core_xrst() then
    if !isundefined(last_ann) then
      assert ann_seq = (last_ann + 1) % SEQ_MOD "announcement lost or repeated";
    endif;
    last_ann := ann_seq;
    for i: tag_index_t do
      if i < tag_count then
        assert (ann_seq + SEQ_MOD - tag_seq[i]) % SEQ_MOD < TAG_AGE + 2 "read tag never answered";
      endif;
    endfor;
    while tag_count > 0 & (ann_seq + SEQ_MOD - tag_seq[0]) % SEQ_MOD >= TAG_AGE do
      pop_tag();
    endwhile;
    if ann_owner = OWN_C0 then
      plan(o);
    elsif ann_owner = OWN_SCRUB then
      plan(OP_READ);
    elsif ann_owner = OWN_C1 & busy then
      plan(OP_WRITE);
      busy := false;
    elsif ann_owner = OWN_C1 then
      plan(OP_IDLE);
    endif;
  endif;
end;
endruleset;

rule "core takes read return"
  !core_xrst() & rdone_sync != rdone_toggle
==>
begin
  rdone_sync := rdone_toggle;
  if link = LINK_UP then
    while tag_count > 0 & older(tag_seq[0], rdone_seq) do
      pop_tag();
    endwhile;
    if tag_count > 0 & tag_seq[0] = rdone_seq then
      pop_tag();
    endif;
  endif;
end;

rule "client 1 request"
  !core_in_reset & link = LINK_UP & enable_core & !busy
==>
begin
  busy := true;
end;

rule "disable client 1"
  enable & commit = COMMIT_NONE
==>
begin
  enable := false;
end;

-- A commit reaches the memory side after several APB and memory cycles, so
-- the enable and busy levels have crossed by then
rule "commit table B"
  !enable & commit = COMMIT_NONE & !mem_in_reset
  & enable_core = enable & enable_sync = enable & busy_sync = busy
==>
begin
  commit := COMMIT_REQUESTED;
end;

procedure assert_core_reset();
begin
  core_in_reset := true;
  core_reset_recent := true;
  for f: fifo_t do
    wptr[f] := 0;
    rptr_core[f] := 0;
  endfor;
  leave_up();
  mem_up_core := MEM_UP_COPY_PRESET;
  rdone_sync := false;
  ann_sync := false;
  flush_tags();
  busy := false;
  enable_core := false;
end;

procedure assert_mem_reset();
begin
  mem_in_reset := true;
  mem_init_done := false;
  reset_crossing();
  leave_up();
  mem_up_core := false;
  rdone_sync := false;
  phase := PHASE_START;
  current_seq := 0;
  empty_slot(next_slot[0]);
  empty_slot(next_slot[1]);
  decided := OP_IDLE;
  read_in_slot := false;
  ann_toggle := false;
  ann_seq := 0;
  ann_owner := OWN_REFRESH;
  ann_table_b := false;
  ann_position := 0;
  exec_table_b := false;
  exec_position := 0;
  rdone_toggle := false;
  rdone_seq := 0;
  alive_sync := false;
  core_reset_sync := false;
  link_up_before := false;
  if commit != COMMIT_NONE then commit := COMMIT_DONE; endif;
  undefine exec_switch_seq;
end;

-- Resets, each on its own
rule "core reset asserted"
  !core_in_reset & resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  assert_core_reset();
end;

-- The minimum length lets the memory side see the reset and drop mem_up
-- before it ends
rule "core reset released"
  core_in_reset & core_reset_sync & !alive_sync
==>
begin
  core_in_reset := false;
end;

rule "memory reset asserted"
  !mem_in_reset & resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  assert_mem_reset();
end;

rule "memory reset released"
  mem_in_reset
==>
begin
  mem_in_reset := false;
end;

startstate
begin
  commit := COMMIT_NONE;
  resets_left := RESETS;
  enable := true;
  undefine last_ann;
  link := LINK_WAIT_DOWN;
  wptr[0] := 0;
  wptr[1] := 0;
  assert_mem_reset();
  assert_core_reset();
  busy_sync := false;
  enable_sync := true;
end;
