-- =====================================================================
-- trm_pipeline.m  Region manager pipeline model, cycle by cycle
-- =====================================================================

-- ---------------------------------------------------------------------
-- Sizes and design decisions
-- ---------------------------------------------------------------------

const
  REPLAY_DEPTH : 2;       -- requests held in S0 to S4 and the replay queue
  OUT_DEPTH    : 3;       -- memory request queue as the credit counts it
  READS        : 2;       -- memory reads outstanding
  GAP          : 4;       -- least spacing of host buffer accesses, in cycles
  HOLD_LIMIT   : 32;      -- held cycles of one engine action before it is forced

  -- Each decision below is true in the design. Setting one false
  -- brings back the hazard that it closes, and the model fails.
  HOLD_ENGINE_ON_WRITE  : true;   -- engine waits while a host write to its line is in S3 to S5
  HOLD_SWITCH_ON_WRITE  : true;   -- the switch waits while a host write to the page is in S3 to S5
  REPLAY_AT_SWITCH      : true;   -- S2 to S4 requests of the page go to replay at the switch
  JOIN_WAITING_REPLAY   : true;   -- a request meets waiting replays of its page and queues behind
  SPACE_HOST_ACCESSES   : true;   -- host buffer accesses at least GAP cycles apart
  RECORD_FILL_WAY       : true;   -- a fill of the migrating page updates the slot's way record
  WRITE_WAITS_WRITE_OUT : true;   -- a write waits while its line's write-out is read but not queued
  REPLAY_NEEDS_ENTRY    : true;   -- a replay enters S1 only with a free memory queue entry
  SPARE_QUEUE_ENTRY     : true;   -- the queue holds OUT_DEPTH entries behind its output register
  CANCEL_HELD_DEMOTION  : true;   -- a demotion is cancelled in the HOLD_LIMIT-th held cycle of an action
  RESERVE_HELD_LINE     : true;   -- a promotion reserves its line in the HOLD_LIMIT-th held cycle
  REPLAY_RESERVED_WRITE : true;   -- a write to the reserved line goes to replay and holds nothing

-- ---------------------------------------------------------------------
-- Types
-- ---------------------------------------------------------------------

type
  Page    : 0..1;                 -- page 0 migrates, page 1 shares its set
  Line    : 0..1;
  Gen     : 0..1;                 -- page 0: 0 uncompressed frame, 1 chunk run
  Rank    : 0..REPLAY_DEPTH;
  Count   : 0..HOLD_LIMIT+2;
  Op      : enum { RD, WF, WP };

  Action  : enum { PENDING, TO_MEMORY, MERGE_A, SERVE_A, SERVE_B, MERGE_B, CANCEL, REPLAY, MISS };

  Request : record
    page      : Page;
    line      : Line;
    op        : Op;
    rank      : Rank;             -- older requests to the line still in the block
    replayed  : boolean;
    tag_hit   : boolean;          -- macro read at the S1 to S2 edge
    tag_gen   : Gen;
    action    : Action;           -- S3 decision
    holds     : boolean;          -- a write that holds its line from S4 on
    gen       : Gen;              -- location used at S5
  end;

  Stage   : record
    valid : boolean;
    r     : Request;
  end;

  Entry   : record
    r      : Request;
    inpipe : boolean;
  end;

  Kind    : enum { HOST_READ, HOST_WRITE, FETCH, LINE_READ, LINE_WRITE, TABLE_WRITE };
  Queued  : 0..OUT_DEPTH+1;

  MemReq  : record
    kind : Kind;
    page : Page;
    line : Line;
    gen  : Gen;
  end;

  MigKind : enum { IDLE, DEMOTE, PROMOTE };
  Phase   : enum { ACTIVE, SERVE, CANCELLING, CANCELLED, COMPLETE };
  LineA   : enum { NOT_READ, READING, ARRIVED, SENT };
  LineB   : enum { EMPTY, FULL, READ_OUT, WRITTEN };
  Port    : enum { PORT_FREE, FILL_HOLD, FILL_WRITE, SWITCH_HOLD, SWITCH_WRITE };

-- ---------------------------------------------------------------------
-- State
-- ---------------------------------------------------------------------

var
  stage        : array [0..5] of Stage;
  replay       : array [0..REPLAY_DEPTH-1] of Entry;
  replay_count : 0..REPLAY_DEPTH;

  way          : record valid : boolean; page : Page; gen : Gen; end;
  table_gen    : Gen;             -- page 0 entry in DRAM
  entry_gen    : Gen;             -- page 0 entry in the block
  msr          : record busy : boolean; page : Page; issued : boolean; replaced : boolean; end;
  port         : Port;
  fill         : record page : Page; gen : Gen; end;

  out_queue    : array [0..OUT_DEPTH] of MemReq;
  out_count    : Queued;
  reads        : array [0..READS-1] of MemReq;
  read_count   : 0..READS;
  line_rsp     : record valid : boolean; line : Line; end;

  mig          : record
    kind       : MigKind;
    phase      : Phase;
    cached     : boolean;         -- slot's way record
    a          : array [Line] of LineA;
    b          : array [Line] of LineB;
    read_held  : Count;           -- held cycles of the next line read
    send_held  : Count;           -- held cycles of the next send
    out_held   : Count;           -- held cycles of the next write-out
    reserve    : record valid : boolean; line : Line; end;
    stop_wait  : 0..2;            -- edges until a held-line cancel clears the slot
  end;
  promote_req  : boolean;
  since_access : 0..GAP;          -- cycles since the last host buffer access decision
  host_done    : boolean;
  tick         : boolean;         -- keeps an empty block from counting as a deadlock

  replayed_hold : record valid : boolean; line : Line; end;   -- a holding write sent to replay at S4
  a_missing    : array [Line] of boolean;   -- page A lacks a write that reached the old frame
  engine_wait  : 0..2;            -- edges running on which the host kept the engine off the buffer

-- ---------------------------------------------------------------------
-- Functions
-- ---------------------------------------------------------------------

function is_write(op : Op) : boolean;
begin
  return op != RD;
end;

function held() : 0..8;
var n : 0..8;
begin
  n := 0;
  for i : 0..4 do
    if stage[i].valid then
      if !stage[i].r.replayed then n := n + 1; end;
    end;
  end;
  return n + replay_count;
end;

function in_flight() : 0..8;
var n : 0..8;
begin
  n := 0;
  for i : 0..5 do
    if stage[i].valid then n := n + 1; end;
  end;
  return n;
end;

-- Every request in S0 to S5 keeps an output queue entry, and so does the
-- entry update of a switch from its hold edge. A waiting replay holds none
-- and takes one again when it enters S1.
function reserved() : 0..8;
var n : 0..8;
begin
  n := in_flight();
  if port = SWITCH_HOLD | port = SWITCH_WRITE then n := n + 1; end;
  return n;
end;

function demotion_slot() : boolean;
begin
  return mig.kind = DEMOTE & (mig.phase = ACTIVE | mig.phase = COMPLETE | mig.phase = CANCELLING);
end;

-- S3 sends a write to replay without a buffer access, so it holds nothing:
-- a write to a promotion's page before page B opens, or to the line reserved
-- for its write-out. The slot decides this by page and line, whatever the
-- tag read found.
function replay_holds_nothing(r : Request) : boolean;
begin
  if r.page != 0 | mig.kind != PROMOTE then return false; end;
  if mig.phase = ACTIVE then return true; end;
  if REPLAY_RESERVED_WRITE & mig.reserve.valid then
    if mig.reserve.line = r.line then return true; end;
  end;
  return false;
end;

function write_in_s3_to_s5(l : Line) : boolean;
begin
  if stage[3].valid then
    if stage[3].r.page = 0 & stage[3].r.line = l & is_write(stage[3].r.op)
       & !replay_holds_nothing(stage[3].r) then
      return true;
    end;
  end;
  for i : 4..5 do
    if stage[i].valid then
      if stage[i].r.page = 0 & stage[i].r.line = l & stage[i].r.holds then return true; end;
    end;
  end;
  -- a write sent to replay at S4 holds its line for the edge it would
  -- have spent in S5
  if replayed_hold.valid then
    if replayed_hold.line = l then return true; end;
  end;
  return false;
end;

function engine_may_touch(l : Line) : boolean;
begin
  return !HOLD_ENGINE_ON_WRITE | !write_in_s3_to_s5(l);
end;

-- Page A or page B macros taken by the host at this edge: a read at S4
-- (served read, first half of a partial merge) or a write at S5.
function host_uses_a() : boolean;
begin
  if stage[4].valid then
    if stage[4].r.action = SERVE_A | (stage[4].r.action = MERGE_A & stage[4].r.op = WP) then return true; end;
  end;
  if stage[5].valid then
    if stage[5].r.action = MERGE_A then return true; end;
  end;
  return false;
end;

function host_uses_b() : boolean;
begin
  if stage[4].valid then
    if stage[4].r.action = SERVE_B | (stage[4].r.action = MERGE_B & stage[4].r.op = WP) then return true; end;
  end;
  if stage[5].valid then
    if stage[5].r.action = MERGE_B then return true; end;
  end;
  return false;
end;

function reads_in_flight() : boolean;
begin
  for l : Line do
    if mig.a[l] = READING then return true; end;
  end;
  return line_rsp.valid;
end;

-- The credit counts OUT_DEPTH entries with the output register, and the
-- queue has OUT_DEPTH entries behind it. The entry update of a switch is
-- counted only from the edge after it starts, so its table write can take
-- the one entry more.
function queue_slots() : Queued;
begin
  if SPARE_QUEUE_ENTRY then return OUT_DEPTH + 1; end;
  return OUT_DEPTH;
end;

procedure push_memory(kind : Kind; p : Page; l : Line; g : Gen);
begin
  assert out_count < queue_slots() "memory queue full: a stage after S0 would stall";
  undefine out_queue[out_count];
  out_queue[out_count].kind := kind;
  out_queue[out_count].page := p;
  if kind != FETCH & kind != TABLE_WRITE then out_queue[out_count].line := l; end;
  if kind != FETCH then out_queue[out_count].gen := g; end;
  out_count := out_count + 1;
end;

procedure clear_migration();
begin
  mig.kind := IDLE;
  undefine mig.phase;
  undefine mig.cached;
  for l : Line do
    mig.a[l] := NOT_READ;
    mig.b[l] := EMPTY;
    a_missing[l] := false;
  end;
  mig.read_held := 0;
  mig.send_held := 0;
  mig.out_held := 0;
  mig.reserve.valid := false;
  undefine mig.reserve.line;
  undefine mig.stop_wait;
  since_access := GAP;
end;

-- The switch acts on every line, so it waits like any engine action. Its
-- entry update takes the macro port without a look at the memory queue.
function switch_allowed() : boolean;
begin
  return !HOLD_SWITCH_ON_WRITE | (!write_in_s3_to_s5(0) & !write_in_s3_to_s5(1));
end;

function end_possible() : boolean;
begin
  if port != PORT_FREE then return false; end;
  switch mig.kind
  case DEMOTE:
    return (mig.phase = ACTIVE & mig.a[0] = SENT & mig.a[1] = SENT)
           | (mig.phase = COMPLETE & switch_allowed())
           | (mig.phase = CANCELLED & !reads_in_flight());
  case PROMOTE:
    return (mig.phase = ACTIVE & mig.b[0] != EMPTY & mig.b[1] != EMPTY)
           | (mig.phase = SERVE & mig.b[0] = WRITTEN & mig.b[1] = WRITTEN & switch_allowed());
  end;
  return false;
end;

-- Next line of each engine action, 2 when none is left. Line reads, sends
-- and write-outs each go in line order.
function next_read_line() : 0..2;
begin
  if mig.a[0] = NOT_READ then return 0; end;
  if mig.a[1] = NOT_READ then return 1; end;
  return 2;
end;

function next_send_line() : 0..2;
begin
  if mig.a[0] != SENT then return 0; end;
  if mig.a[1] != SENT then return 1; end;
  return 2;
end;

function next_out_line() : 0..2;
begin
  if mig.b[0] = FULL then return 0; end;
  if mig.b[0] != EMPTY & mig.b[1] = FULL then return 1; end;
  return 2;
end;

function out_pending() : boolean;
begin
  return mig.b[0] = READ_OUT | mig.b[1] = READ_OUT;
end;

-- ---------------------------------------------------------------------
-- S3 decision
-- ---------------------------------------------------------------------

function older_waiting(r : Request) : boolean;
var own : boolean;
begin
  own := false;
  for j : 0..REPLAY_DEPTH-1 do
    if j < replay_count then
      if replay[j].r.page = r.page then
        if r.replayed & replay[j].inpipe & !own then
          own := true;
        elsif !own then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

function buffer_slot_free() : boolean;
begin
  return !SPACE_HOST_ACCESSES | since_access = GAP;
end;

function decide(r : Request) : Action;
var l : Line;
begin
  l := r.line;
  if JOIN_WAITING_REPLAY & older_waiting(r) then return REPLAY; end;
  if msr.busy then
    if msr.page = r.page then return REPLAY; end;
  end;
  if !r.tag_hit then
    if msr.busy | port = FILL_HOLD | port = FILL_WRITE then return REPLAY; end;
    -- the only way holds the migrating page, which is never a victim
    if way.valid & way.page != r.page & mig.kind != IDLE & mig.cached then return REPLAY; end;
    return MISS;
  end;
  if r.page = 1 then return TO_MEMORY; end;

  if r.tag_gen = 1 then
    if mig.kind = PROMOTE & mig.phase = SERVE then
      if r.op = RD then
        if buffer_slot_free() then return SERVE_B; end;
        return REPLAY;
      end;
      if WRITE_WAITS_WRITE_OUT & mig.b[l] = READ_OUT then return REPLAY; end;
      if REPLAY_RESERVED_WRITE & mig.reserve.valid then
        if mig.reserve.line = l then return REPLAY; end;
      end;
      if buffer_slot_free() then return MERGE_B; end;
      return REPLAY;
    end;
    return REPLAY;
  end;

  if demotion_slot() then
    switch mig.a[l]
    case NOT_READ:
      return TO_MEMORY;
    case READING:
      if r.op = RD then return TO_MEMORY; end;
      return REPLAY;
    case ARRIVED:
      if buffer_slot_free() then
        if r.op = RD then return SERVE_A; end;
        return MERGE_A;
      end;
      return REPLAY;
    case SENT:
      if r.op = RD then
        if buffer_slot_free() then return SERVE_A; end;
        return REPLAY;
      end;
      return CANCEL;
    end;
  end;
  return TO_MEMORY;
end;

-- A replay entry re-enters only when its cause has gone.
function may_reenter(i : 0..REPLAY_DEPTH-1) : boolean;
var r : Request;
begin
  r := replay[i].r;
  for j : 0..REPLAY_DEPTH-1 do
    if j < replay_count & j != i then
      if replay[j].r.page = r.page then
        if j < i & !replay[j].inpipe then return false; end;
        if j > i & replay[j].inpipe then return false; end;
      end;
    end;
  end;
  if msr.busy then
    if msr.page = r.page then return false; end;
  end;
  if r.page = 0 & entry_gen = 1 then
    -- with no promotion asked for, the request goes round to ask for one
    if mig.kind = IDLE & !promote_req then return true; end;
    if REPLAY_RESERVED_WRITE & is_write(r.op) & mig.reserve.valid then
      if mig.reserve.line = r.line then return false; end;
    end;
    return mig.kind = PROMOTE & mig.phase = SERVE
           & !(WRITE_WAITS_WRITE_OUT & is_write(r.op) & mig.b[r.line] = READ_OUT)
           & since_access >= GAP - 3;
  end;
  if r.page = 0 & demotion_slot() then
    if is_write(r.op) & mig.a[r.line] = READING then return false; end;
    if mig.a[r.line] = ARRIVED | mig.a[r.line] = SENT then return since_access >= GAP - 3; end;
  end;
  if way.valid & way.page != r.page & mig.kind != IDLE & mig.cached then return false; end;
  return true;
end;

function host_page(h : 1..5) : Page;
begin
  if h = 5 then return 1; end;
  return 0;
end;

function host_line(h : 1..5) : Line;
begin
  if h = 4 then return 1; end;
  return 0;
end;

function host_op(h : 1..5) : Op;
begin
  switch h
  case 2: return WF;
  case 3: return WP;
  else return RD;
  end;
end;

-- ---------------------------------------------------------------------
-- Clock edge
-- ---------------------------------------------------------------------

-- host: 0 none, 1 to 3 page 0 line 0 (read, full, partial write),
-- 4 page 0 line 1 read, 5 page 1 read
-- engine: starts a migration or ends its stream now, or waits; its
-- line steps happen at the first edge they may
-- memory: 0 nothing, 1 the queue head transfers, 2 and up the read
-- of that index returns
ruleset host : 0..5; engine : boolean; memory : 0..READS+1 do
  rule "clock edge"
    (host > 0 -> !host_done & held() < REPLAY_DEPTH & out_count + reserved() < OUT_DEPTH)
    & (engine -> (mig.kind != IDLE -> end_possible())
                 & (mig.kind = IDLE -> port = PORT_FREE & (entry_gen = 0 -> !host_done) & (entry_gen = 1 -> promote_req)))
    & (memory >= 2 -> memory - 1 <= read_count & !line_rsp.valid)
    & (memory >= 2 -> (reads[memory-2].kind = FETCH -> port = PORT_FREE))
    & (memory = 1 -> out_count > 0)
    & (memory = 1 -> (out_queue[0].kind = HOST_WRITE | out_queue[0].kind = LINE_WRITE
                      | out_queue[0].kind = TABLE_WRITE | read_count < READS))
  ==>
  var
    next       : array [0..5] of Stage;
    r          : Request;
    act        : Action;
    to_replay  : array [2..4] of boolean;
    s1_taken   : boolean;
    s0_moves   : boolean;
    switching  : boolean;
    filling    : boolean;
    engine_a   : boolean;
    engine_b   : boolean;
    e_line     : Line;
    m          : MemReq;
    k          : 0..REPLAY_DEPTH;
    old_port   : Port;
    wants_a    : boolean;
    wants_b    : boolean;
    response   : 0..READS;
    slots_before : 0..8;
    count_before : Queued;
    new_rank   : 0..8;
    accessed   : boolean;
    host_push  : boolean;
    replay_in  : boolean;
    host_in    : boolean;
    internal_ok   : boolean;
    internal_done : boolean;
    want_read  : boolean;
    want_out   : boolean;
    action_line : Line;
    next_line  : 0..2;
    hold_cancel  : boolean;
    hold_reserve : boolean;
    reserve_line : Line;
  begin
    old_port := port;
    slots_before := reserved();
    count_before := out_count;

    -- older requests to the host request's line, counted before the edge
    new_rank := 0;
    if host > 0 then
      for i : 0..4 do
        if stage[i].valid then
          if stage[i].r.page = host_page(host) & stage[i].r.line = host_line(host) then new_rank := new_rank + 1; end;
        end;
      end;
      for j : 0..REPLAY_DEPTH-1 do
        if j < replay_count then
          if replay[j].r.page = host_page(host) & replay[j].r.line = host_line(host) & !replay[j].inpipe then
            new_rank := new_rank + 1;
          end;
        end;
      end;
    end;
    for i : 0..5 do undefine next[i]; next[i].valid := false; end;
    switching := old_port = SWITCH_WRITE;
    filling := old_port = FILL_WRITE;
    accessed := false;
    engine_a := false;
    engine_b := false;

    -- memory side
    response := 0;
    if memory >= 2 then response := memory - 1; end;
    if memory = 1 then
      m := out_queue[0];
      for j : 0..OUT_DEPTH-1 do
        if j + 1 < out_count then out_queue[j] := out_queue[j+1]; end;
      end;
      undefine out_queue[out_count-1];
      out_count := out_count - 1;
      if m.kind = TABLE_WRITE then table_gen := m.gen; end;
      if m.kind = HOST_READ | m.kind = FETCH | m.kind = LINE_READ then
        assert read_count < READS "memory read slots exceeded";
        if m.kind = FETCH then m.gen := table_gen; end;
        reads[read_count] := m;
        read_count := read_count + 1;
      end;
    end;

    if response > 0 then
      m := reads[response-1];
      for j : 0..READS-2 do
        if j >= response - 1 & j + 1 < read_count then reads[j] := reads[j+1]; end;
      end;
      undefine reads[read_count-1];
      read_count := read_count - 1;
      switch m.kind
      case FETCH:
        assert msr.busy & msr.page = m.page & port = PORT_FREE "table response without a waiting miss";
        fill.page := m.page;
        if m.page = 0 then
          if msr.replaced then fill.gen := entry_gen; else fill.gen := m.gen; end;
        else
          fill.gen := 0;
        end;
        port := FILL_HOLD;
      case LINE_READ:
        assert mig.kind != IDLE & mig.a[m.line] = READING "line response that no migration expects";
        line_rsp.valid := true;
        line_rsp.line := m.line;
      end;
    end;

    -- macro port: the fill and the switch own the macros for one edge,
    -- and S1 stays empty for it
    if filling then
      way.valid := true;
      way.page := fill.page;
      way.gen := fill.gen;
      if fill.page = 0 & mig.kind != IDLE & RECORD_FILL_WAY then mig.cached := true; end;
      if fill.page = 1 & mig.kind != IDLE then mig.cached := false; end;
      msr.busy := false;
      undefine msr.page;
      msr.issued := false;
      msr.replaced := false;
      undefine fill;
      port := PORT_FREE;
    end;

    if switching then
      entry_gen := 1 - entry_gen;
      if mig.cached then
        assert way.valid & way.page = 0 "switch writes a way that holds another page";
        way.gen := entry_gen;
      end;
      if msr.busy then
        if msr.page = 0 then msr.replaced := true; end;
      end;
      push_memory(TABLE_WRITE, 0, 0, entry_gen);
      clear_migration();
      port := PORT_FREE;
    end;

    -- engine: S5 and the table write of a switch own the queue's write port
    host_push := switching;
    if stage[5].valid then
      if stage[5].r.action != SERVE_A & stage[5].r.action != SERVE_B then host_push := true; end;
    end;
    want_read := false;
    want_out := false;
    undefine action_line;
    hold_cancel := false;
    hold_reserve := false;
    undefine reserve_line;

    -- held cycles of the next line read, send and write-out, with the
    -- forced end in the HOLD_LIMIT-th of them
    if mig.kind = DEMOTE & mig.phase = ACTIVE then
      next_line := next_read_line();
      if next_line < 2 then
        if !engine_may_touch(next_line) then
          assert mig.read_held < HOLD_LIMIT "line read held past the bound";
          mig.read_held := mig.read_held + 1;
          if mig.read_held = HOLD_LIMIT & CANCEL_HELD_DEMOTION then hold_cancel := true; end;
        end;
      end;
      next_line := next_send_line();
      if next_line < 2 then
        if mig.a[next_line] = ARRIVED & !engine_may_touch(next_line) then
          assert mig.send_held < HOLD_LIMIT "send held past the bound";
          mig.send_held := mig.send_held + 1;
          if mig.send_held = HOLD_LIMIT & CANCEL_HELD_DEMOTION then hold_cancel := true; end;
        end;
      end;
    end;
    -- after the reservation the writes already past S3 still hold the line
    -- for at most two edges
    if mig.kind = PROMOTE & mig.phase = SERVE then
      next_line := next_out_line();
      if next_line < 2 then
        if !engine_may_touch(next_line) then
          if mig.reserve.valid then
            assert mig.out_held < HOLD_LIMIT + 2 "write-out held after its line was reserved";
          else
            assert mig.out_held < HOLD_LIMIT "write-out held past the bound";
          end;
          mig.out_held := mig.out_held + 1;
          if mig.out_held = HOLD_LIMIT & !mig.reserve.valid & RESERVE_HELD_LINE then
            hold_reserve := true;
            reserve_line := next_line;
          end;
        end;
      end;
    end;

    wants_a := false;
    wants_b := false;
    if mig.kind = DEMOTE & mig.phase = ACTIVE then
      wants_a := line_rsp.valid | (mig.a[0] = ARRIVED & engine_may_touch(0))
                 | (mig.a[0] = SENT & mig.a[1] = ARRIVED & engine_may_touch(1));
    end;
    if mig.kind = PROMOTE & mig.phase = ACTIVE then
      wants_b := mig.b[0] = EMPTY | mig.b[1] = EMPTY;
    end;
    if mig.kind = PROMOTE & mig.phase = SERVE & !out_pending() then
      next_line := next_out_line();
      if next_line < 2 then wants_b := engine_may_touch(next_line); end;
    end;
    if switching then
      wants_a := false;
      wants_b := false;
    end;
    if !switching & (mig.kind != IDLE | engine) then
      switch mig.kind
      case IDLE:
        if entry_gen = 0 & !promote_req & port = PORT_FREE & !host_done then
          mig.kind := DEMOTE;
          mig.phase := ACTIVE;
          mig.cached := way.valid & way.page = 0;
          since_access := GAP;
        elsif entry_gen = 1 & promote_req & port = PORT_FREE then
          mig.kind := PROMOTE;
          mig.phase := ACTIVE;
          mig.cached := way.valid & way.page = 0;
          promote_req := false;
          since_access := GAP;
        end;
      case DEMOTE:
        if mig.phase = ACTIVE then
          if line_rsp.valid & !host_uses_a() then
            -- the response register writes page A
            mig.a[line_rsp.line] := ARRIVED;
            engine_a := true;
            line_rsp.valid := false;
            undefine line_rsp.line;
          elsif mig.a[0] = ARRIVED & engine_may_touch(0) & !host_uses_a() then
            assert !a_missing[0] "page A sent to the engine without a host write";
            mig.a[0] := SENT;
            mig.send_held := 0;
            engine_a := true;
          elsif mig.a[0] = SENT & mig.a[1] = ARRIVED & engine_may_touch(1) & !host_uses_a() then
            assert !a_missing[1] "page A sent to the engine without a host write";
            mig.a[1] := SENT;
            mig.send_held := 0;
            engine_a := true;
          else
            -- the line read waits for a queue entry at the end of the edge
            e_line := 0;
            if mig.a[0] != NOT_READ then e_line := 1; end;
            if mig.a[e_line] = NOT_READ & engine_may_touch(e_line) then
              want_read := true;
              action_line := e_line;
            end;
          end;
          -- the slot stays active with its line states frozen for two
          -- more edges, as the cancel passes the engine's state register
          if hold_cancel then
            mig.phase := CANCELLING;
            mig.stop_wait := 2;
            mig.read_held := 0;
            mig.send_held := 0;
          end;
        elsif mig.phase = CANCELLING then
          if mig.stop_wait = 0 then
            mig.phase := CANCELLED;
            undefine mig.stop_wait;
          else
            mig.stop_wait := mig.stop_wait - 1;
          end;
        elsif mig.phase = CANCELLED then
          if line_rsp.valid then
            line_rsp.valid := false;
            mig.a[line_rsp.line] := ARRIVED;
            undefine line_rsp.line;
          end;
        end;
      case PROMOTE:
        if mig.phase = ACTIVE then
          -- decompressed lines land in page B in order
          if mig.b[0] = EMPTY & !host_uses_b() then
            mig.b[0] := FULL;
            engine_b := true;
          elsif mig.b[0] != EMPTY & mig.b[1] = EMPTY & !host_uses_b() then
            mig.b[1] := FULL;
            engine_b := true;
          end;
        else
          -- a line read out waits for a queue entry at the end of the edge,
          -- and the next line is read out only after its request has gone
          if out_pending() then
            want_out := true;
            if mig.b[0] = READ_OUT then action_line := 0; else action_line := 1; end;
          else
            next_line := next_out_line();
            if next_line < 2 then
              if engine_may_touch(next_line) & !host_uses_b() then
                mig.b[next_line] := READ_OUT;
                mig.out_held := 0;
                mig.reserve.valid := false;
                undefine mig.reserve.line;
                engine_b := true;
              end;
            end;
          end;
        end;
      end;
    end;

    -- end of the compression stream, and the switch request
    if engine & !switching & old_port = PORT_FREE & port = PORT_FREE then
      switch mig.kind
      case DEMOTE:
        if mig.phase = ACTIVE & mig.a[0] = SENT & mig.a[1] = SENT then
          mig.phase := COMPLETE;
        elsif mig.phase = COMPLETE & switch_allowed() then
          port := SWITCH_HOLD;
        elsif mig.phase = CANCELLED & !reads_in_flight() then
          clear_migration();
        end;
      case PROMOTE:
        if mig.phase = ACTIVE & mig.b[0] != EMPTY & mig.b[1] != EMPTY then
          mig.phase := SERVE;
        elsif mig.phase = SERVE & mig.b[0] = WRITTEN & mig.b[1] = WRITTEN & switch_allowed() then
          port := SWITCH_HOLD;
        end;
      end;
    end;
    if old_port = SWITCH_HOLD then port := SWITCH_WRITE; end;
    if old_port = FILL_HOLD then port := FILL_WRITE; end;

    assert !(engine_a & host_uses_a()) "host and engine take page A at one edge";
    assert !(engine_b & host_uses_b()) "host and engine take page B at one edge";

    -- the engine must get two of every four buffer edges
    if (wants_a & host_uses_a() & !engine_a) | (wants_b & host_uses_b() & !engine_b) then
      assert engine_wait < 2 "host kept the engine off the buffer for three edges";
      engine_wait := engine_wait + 1;
    else
      engine_wait := 0;
    end;

    -- S5: the request leaves the block
    if stage[5].valid then
      r := stage[5].r;
      assert r.rank = 0 "requests to one line left the block out of host order";
      for i : 0..4 do
        if stage[i].valid then
          if stage[i].r.page = r.page & stage[i].r.line = r.line then
            stage[i].r.rank := stage[i].r.rank - 1;
          end;
        end;
      end;
      for j : 0..REPLAY_DEPTH-1 do
        if j < replay_count then
          if replay[j].r.page = r.page & replay[j].r.line = r.line then
            replay[j].r.rank := replay[j].r.rank - 1;
          end;
        end;
      end;
      -- a merge that passed S4 keeps its edges after a cancelled slot clears
      if r.action = MERGE_A & mig.kind != IDLE then
        assert mig.kind = DEMOTE & mig.a[r.line] = ARRIVED "write merged into page A after its line went to the engine";
      end;
      switch r.action
      case SERVE_A, SERVE_B:
      case MERGE_B:
        assert !(mig.kind = PROMOTE & mig.b[r.line] = READ_OUT)
          "host write to the new frame overtakes the write-out of its line";
        push_memory(HOST_WRITE, 0, r.line, 0);
      else
        if r.page = 0 then
          assert r.gen = entry_gen "request sent to a location its page has left";
        end;
        if r.op = RD then
          push_memory(HOST_READ, r.page, r.line, r.gen);
        else
          push_memory(HOST_WRITE, r.page, r.line, r.gen);
          -- a write that reaches the old frame after page A took the
          -- line, without merging, is lost to the demotion
          if r.page = 0 & r.action != MERGE_A & mig.kind = DEMOTE then
            if mig.a[r.line] != NOT_READ then a_missing[r.line] := true; end;
          end;
        end;
      end;
    end;

    -- S4: into S5 or into the replay queue
    for i : 2..4 do to_replay[i] := false; end;
    for i : 2..4 do
      if stage[i].valid then
        if switching & REPLAY_AT_SWITCH & stage[i].r.page = 0 then to_replay[i] := true; end;
      end;
    end;
    replayed_hold.valid := false;
    undefine replayed_hold.line;
    if stage[4].valid then
      r := stage[4].r;
      if r.action = REPLAY | r.action = MISS then to_replay[4] := true; end;
      if to_replay[4] & r.holds then
        replayed_hold.valid := true;
        replayed_hold.line := r.line;
      end;
      if r.action = MISS then
        if !msr.busy then
          msr.busy := true;
          msr.page := r.page;
          msr.issued := false;
          msr.replaced := false;
        end;
      end;
      if r.action = CANCEL & !to_replay[4] then
        if demotion_slot() then
          mig.phase := CANCELLED;
          undefine mig.stop_wait;
        end;
        r.action := TO_MEMORY;
      end;
      if !to_replay[4] then
        if r.replayed then
          -- the request passed S4, so its entry is free
          k := REPLAY_DEPTH;
          for j : 0..REPLAY_DEPTH-1 do
            if j < replay_count & k = REPLAY_DEPTH then
              if replay[j].inpipe & replay[j].r.page = r.page then k := j; end;
            end;
          end;
          assert k < REPLAY_DEPTH "replayed request lost its entry";
          for j : 0..REPLAY_DEPTH-2 do
            if j >= k & j + 1 < replay_count then replay[j] := replay[j+1]; end;
          end;
          undefine replay[replay_count-1];
          replay_count := replay_count - 1;
          r.replayed := false;
        end;
        if r.page = 0 then r.gen := r.tag_gen; else r.gen := 0; end;
        next[5].valid := true;
        next[5].r := r;
      end;
    end;

    -- requests sent back keep host order: S4 holds the oldest
    for n : 0..2 do
      if to_replay[4 - n] then
        r := stage[4 - n].r;
        if r.replayed then
          k := REPLAY_DEPTH;
          for j : 0..REPLAY_DEPTH-1 do
            if j < replay_count & k = REPLAY_DEPTH then
              if replay[j].inpipe & replay[j].r.page = r.page then k := j; end;
            end;
          end;
          assert k < REPLAY_DEPTH "replayed request lost its entry";
          replay[k].inpipe := false;
          replay[k].r.rank := r.rank;
        else
          assert replay_count < REPLAY_DEPTH "replay queue full: a stage after S0 would stall";
          r.action := PENDING;
          undefine r.tag_hit;
          undefine r.tag_gen;
          undefine r.gen;
          undefine r.holds;
          replay[replay_count].r := r;
          replay[replay_count].inpipe := false;
          replay_count := replay_count + 1;
        end;
      end;
    end;

    -- S3: decide with the slot as it is after this edge
    if stage[3].valid & !to_replay[3] then
      r := stage[3].r;
      act := decide(r);
      if act = SERVE_A | act = SERVE_B | act = MERGE_A | act = MERGE_B then
        accessed := true;
      end;
      -- an access to the compressed page asks for its promotion
      if r.page = 0 & r.tag_hit & act = REPLAY & mig.kind = IDLE then
        if r.tag_gen = 1 then promote_req := true; end;
      end;
      r.action := act;
      r.holds := is_write(r.op) & r.page = 0 & !replay_holds_nothing(r);
      next[4].valid := true;
      next[4].r := r;
    end;

    -- a reservation is seen by S3 from the next edge on
    if hold_reserve then
      mig.reserve.valid := true;
      mig.reserve.line := reserve_line;
    end;
    if accessed then
      since_access := 0;
    elsif since_access < GAP then
      since_access := since_access + 1;
    end;

    -- S2: tag data registered
    if stage[2].valid & !to_replay[2] then
      next[3] := stage[2];
    end;

    -- S1: the macros sample the set index
    if stage[1].valid then
      assert !filling & !switching "macro write and request read at one edge";
      next[2] := stage[1];
      next[2].r.tag_hit := way.valid & way.page = stage[1].r.page;
      if next[2].r.tag_hit then next[2].r.tag_gen := way.gen; else undefine next[2].r.tag_gen; end;
    end;

    -- S1 input: a replay goes ahead of the host request in S0, and only
    -- with a memory queue entry free beyond those held before the edge
    s1_taken := old_port = FILL_HOLD | old_port = SWITCH_HOLD;
    replay_in := false;
    if !s1_taken & (!REPLAY_NEEDS_ENTRY | count_before + slots_before < OUT_DEPTH) then
      for i : 0..REPLAY_DEPTH-1 do
        if !s1_taken & i < replay_count then
          if !replay[i].inpipe & may_reenter(i) then
            replay_in := true;
            replay[i].inpipe := true;
            next[1].valid := true;
            next[1].r := replay[i].r;
            next[1].r.replayed := true;
            s1_taken := true;
          end;
        end;
      end;
    end;
    s0_moves := false;
    if stage[0].valid & !s1_taken then
      next[1] := stage[0];
      s0_moves := true;
    end;
    if stage[0].valid & !s0_moves then
      next[0] := stage[0];
    end;

    -- S0: host request accepted under the credit, which counts the replay
    -- that enters S1 at this edge but not an entry update that starts now
    host_in := false;
    if host > 0 & !next[0].valid & held() < REPLAY_DEPTH
       & count_before + slots_before + (replay_in ? 1 : 0) < OUT_DEPTH then
      host_in := true;
      undefine r;
      r.page := host_page(host);
      r.line := host_line(host);
      r.op := host_op(host);
      r.replayed := false;
      r.action := PENDING;
      r.rank := new_rank;
      next[0].valid := true;
      next[0].r := r;
    end;

    -- engine requests and table fetches: one a edge, with an entry left
    -- beyond the replay and the host request taken at this edge, and only
    -- when S5 does not push
    internal_ok := !host_push
                   & count_before + slots_before + (replay_in ? 1 : 0) + (host_in ? 1 : 0) < OUT_DEPTH;
    internal_done := false;
    if want_read & internal_ok then
      push_memory(LINE_READ, 0, action_line, 0);
      mig.a[action_line] := READING;
      a_missing[action_line] := false;
      mig.read_held := 0;
      internal_done := true;
    elsif want_out & internal_ok then
      push_memory(LINE_WRITE, 0, action_line, 0);
      mig.b[action_line] := WRITTEN;
      internal_done := true;
    end;
    if msr.busy & !msr.issued & internal_ok & !internal_done then
      push_memory(FETCH, msr.page, 0, 0);
      msr.issued := true;
    end;

    stage := next;
    if mig.kind = IDLE then since_access := GAP; end;
  end;
end;

rule "host stops"
  !host_done
==>
begin
  host_done := true;
end;

rule "block empty"
  host_done & replay_count = 0 & in_flight() = 0
==>
begin
  tick := !tick;
end;

-- ---------------------------------------------------------------------
-- Start state
-- ---------------------------------------------------------------------

startstate "page 0 uncompressed, nothing cached"
begin
  for i : 0..5 do undefine stage[i]; stage[i].valid := false; end;
  for i : 0..REPLAY_DEPTH-1 do undefine replay[i]; end;
  replay_count := 0;
  undefine way;
  way.valid := false;
  table_gen := 0;
  entry_gen := 0;
  undefine msr;
  msr.busy := false;
  msr.issued := false;
  msr.replaced := false;
  port := PORT_FREE;
  undefine fill;
  for i : 0..OUT_DEPTH do undefine out_queue[i]; end;
  out_count := 0;
  for i : 0..READS-1 do undefine reads[i]; end;
  read_count := 0;
  undefine line_rsp;
  line_rsp.valid := false;
  promote_req := false;
  host_done := false;
  tick := false;
  engine_wait := 0;
  replayed_hold.valid := false;
  undefine replayed_hold.line;
  clear_migration();
end;

-- ---------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------

invariant "a cached entry of page 0 equals its current entry"
  (way.valid & way.page = 0 & port != SWITCH_WRITE) -> way.gen = entry_gen;

invariant "the credit holds"
  held() <= REPLAY_DEPTH;
