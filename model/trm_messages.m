-- =====================================================================
-- trm_messages.m  Region manager message-level protocol model
-- =====================================================================

-- ---------------------------------------------------------------------
-- Sizes and design decisions
-- ---------------------------------------------------------------------

const
  REQUESTS      : 2;      -- host requests held by the block (credit)
  PIPE_DEPTH    : 2;      -- requests between S1 and S5
  OUT_DEPTH     : 1;      -- memory request queue toward the front end
  FRONT_DEPTH   : 1;      -- requests accepted by the front end
  STREAM_DEPTH  : 1;      -- beats inside the compression engine
  RELEASE_DEPTH : 3;      -- release queue entries
  LINES         : 1;      -- lines per page

  -- Scope of one run, set by the makefile. All host traffic and every
  -- migration together do not finish in five minutes, so each scope
  -- keeps a part of the traffic:
  --   1  page 0 reads, full and partial writes, page 1 untouched
  --   2  reads of both pages
  --   3  page 0 reads and full writes with core resets, split memory
  --      writes and cmp_abort
  SCOPE         : 1;
  RESETS        : SCOPE = 3;

  -- Each decision below is true in the design. Setting one false
  -- brings back the hazard that it closes, and the model fails.
  HOLD_ENGINE_ON_WRITE      : true;   -- engine waits for a host write in S3 to S5 on its line
  COMPLETE_SPLIT_WRITE      : true;   -- a reset keeps a write whose request or data half has transferred
  RELEASE_AFTER_TABLE_WRITE : true;   -- a migration's release entry waits for its table write to transfer
  SERVE_AFTER_LENGTH_CHECK  : true;   -- page B serves the host only after a good cmp_rx_last
  DRAIN_BEFORE_NEXT         : true;   -- next migration waits for every line read of the last one
  WAIT_FOR_ENGINE_ABORT     : true;   -- the engine holds no old beat when cmp_abort falls
  TAG_EPOCH                 : true;   -- block reads carry the reset epoch
  REPLACE_FETCH             : true;   -- the switch replaces the response of a fetch in flight

-- ---------------------------------------------------------------------
-- Types
-- ---------------------------------------------------------------------

type
  Page    : 0..1;
  Line    : 0..LINES-1;
  Loc     : 0..3;         -- 0 and 1 are frames, 2 and 3 are chunk runs
  Data    : 0..3;         -- bit 0 is the low half line, bit 1 the high half
  Held    : 0..REQUESTS;

  Op      : enum { RD, WF, WP };

  Request : record
    page    : Page;
    line    : Line;
    op      : Op;
    data    : Data;       -- write data (a partial write carries the low half only)
    expect  : Data;       -- read data the host expects
    known   : boolean;    -- false when a reset left the line undefined
  end;

  Action  : enum { TO_MEMORY, TO_MEMORY_MERGE_A, SERVE_A, SERVE_B, MERGE_B_TO_MEMORY };

  Stage   : record
    request  : Request;
    replayed : boolean;
    decided  : boolean;   -- passed S3
    action   : Action;
    loc      : Loc;
  end;

  ReplayEntry : record
    request : Request;
    inpipe  : boolean;
  end;

  Kind    : enum { HOST_READ, HOST_WRITE, TABLE_FETCH, LINE_READ, LINE_WRITE, TABLE_WRITE };

  MemRequest : record
    kind      : Kind;
    loc       : Loc;      -- table writes: new location of the entry
    line      : Line;
    page      : Page;
    data      : Data;
    partial   : boolean;
    expect    : Data;
    known     : boolean;
    epoch     : boolean;
    release   : Loc;      -- table writes: location freed by the switch
    req_sent  : boolean;
    data_sent : boolean;
    has_data  : boolean;
  end;

  WriteData : record
    kind    : Kind;
    loc     : Loc;
    line    : Line;
    page    : Page;
    data    : Data;
    partial : boolean;
  end;

  Beat    : record
    data : Data;
    last : boolean;
  end;

  Owner   : enum { FREE, RESERVED, OWNED, PENDING, RELEASED };
  MigKind : enum { IDLE, DEMOTE, PROMOTE };
  Phase   : enum { STREAM, WRITE_RUN, SERVE, CANCELLING, DRAIN, FAILED };
  LineA   : enum { NOT_READ, READING, IN_A, SENT };
  LineB   : enum { B_EMPTY, B_FULL, B_WRITTEN };

-- ---------------------------------------------------------------------
-- State
-- ---------------------------------------------------------------------

var
  ready        : boolean;     -- invalidation sweep done
  abort        : boolean;     -- cmp_abort
  epoch        : boolean;

  pipe         : array [0..REQUESTS-1] of Stage;
  pipe_count   : Held;
  replay       : array [0..REQUESTS-1] of ReplayEntry;
  replay_count : Held;

  out_queue    : array [0..OUT_DEPTH-1] of MemRequest;
  out_count    : 0..OUT_DEPTH;
  front        : array [0..FRONT_DEPTH-1] of MemRequest;
  front_count  : 0..FRONT_DEPTH;
  orphan       : WriteData;   -- write data that reached the front end before its request
  has_orphan   : boolean;

  stream       : array [0..STREAM_DEPTH-1] of Beat;
  stream_count : 0..STREAM_DEPTH;

  memory       : array [Loc] of array [Line] of Data;
  table        : array [Page] of Loc;
  entry        : array [Page] of Loc;   -- the block's current entry of each page
  cache        : array [Page] of record valid : boolean; loc : Loc; end;
  msr          : array [Page] of record busy : boolean; issued : boolean; replaced : boolean; loc : Loc; end;
  owner        : array [Loc] of record state : Owner; page : Page; end;
  reserved     : 0..RELEASE_DEPTH;
  promote_req  : record valid : boolean; page : Page; end;
  host_done    : boolean;     -- the host has sent its last request

  mig          : record
    kind    : MigKind;
    page    : Page;
    source  : Loc;
    dest    : Loc;
    phase   : Phase;
    a       : array [Line] of LineA;
    b       : array [Line] of LineB;
    reserved: array [Line] of boolean;   -- line kept for its write-out
    sent    : 0..LINES;
    received: 0..LINES;
    tx_done : boolean;
    rx_done : boolean;
    overrun : boolean;
  end;
  buffer_a     : array [Line] of Data;
  buffer_b     : array [Line] of Data;

  golden       : array [Page] of array [Line] of Data;
  known        : array [Page] of array [Line] of boolean;

-- ---------------------------------------------------------------------
-- Functions
-- ---------------------------------------------------------------------

function is_frame(l : Loc) : boolean;
begin
  return l < 2;
end;

function merge(old : Data; partial : boolean; data : Data) : Data;
begin
  if partial then
    return (old / 2) * 2 + data;
  end;
  return data;
end;

function is_write(op : Op) : boolean;
begin
  return op != RD;
end;

function in_scope(p : Page; op : Op) : boolean;
begin
  switch SCOPE
  case 1:
    return p = 0;
  case 2:
    return op = RD;
  else
    return p = 0 & op != WP;
  end;
end;

function held_requests() : Held;
var n : 0..2 * REQUESTS;
begin
  n := replay_count;
  for i : 0..REQUESTS-1 do
    if i < pipe_count then
      if !pipe[i].replayed then n := n + 1; end;
    end;
  end;
  return n;
end;

function first_undecided() : 0..REQUESTS;
var n : 0..REQUESTS;
begin
  n := pipe_count;
  for i : 0..REQUESTS-1 do
    if i < pipe_count & n = pipe_count then
      if !pipe[i].decided then n := i; end;
    end;
  end;
  return n;
end;

-- A write to the line has passed S3 and not yet left S5.
function write_in_flight(p : Page; l : Line) : boolean;
begin
  for i : 0..REQUESTS-1 do
    if i < pipe_count then
      if pipe[i].decided & pipe[i].request.page = p & pipe[i].request.line = l
         & is_write(pipe[i].request.op) then
        return true;
      end;
    end;
  end;
  return false;
end;

function engine_may_touch(p : Page; l : Line) : boolean;
begin
  return !HOLD_ENGINE_ON_WRITE | !write_in_flight(p, l);
end;

function decided_on_page(p : Page) : boolean;
begin
  for i : 0..REQUESTS-1 do
    if i < pipe_count then
      if pipe[i].decided & pipe[i].request.page = p then return true; end;
    end;
  end;
  return false;
end;

function buffer_use_in_flight() : boolean;
begin
  for i : 0..REQUESTS-1 do
    if i < pipe_count then
      if pipe[i].decided & pipe[i].action != TO_MEMORY then return true; end;
    end;
  end;
  return false;
end;

function released_count() : 0..4;
var n : 0..4;
begin
  n := 0;
  for l : Loc do
    if owner[l].state = RELEASED then n := n + 1; end;
  end;
  return n;
end;

function release_space() : 0..RELEASE_DEPTH;
begin
  if released_count() + reserved >= RELEASE_DEPTH then return 0; end;
  return RELEASE_DEPTH - released_count() - reserved;
end;

function reads_outstanding() : boolean;
begin
  for l : Line do
    if mig.a[l] = READING then return true; end;
  end;
  return false;
end;

function same_address(x : MemRequest; y : MemRequest) : boolean;
begin
  if x.kind = TABLE_FETCH | x.kind = TABLE_WRITE then
    return y.kind = TABLE_FETCH | y.kind = TABLE_WRITE;
  end;
  if y.kind = TABLE_FETCH | y.kind = TABLE_WRITE then
    return false;
  end;
  return x.loc = y.loc & x.line = y.line;
end;

function carries_data(k : Kind) : boolean;
begin
  return k = HOST_WRITE | k = LINE_WRITE | k = TABLE_WRITE;
end;

-- ---------------------------------------------------------------------
-- Queue operations
-- ---------------------------------------------------------------------

procedure push_memory(m : MemRequest);
begin
  assert out_count < OUT_DEPTH "memory queue overflow";
  out_queue[out_count] := m;
  out_queue[out_count].req_sent := false;
  out_queue[out_count].data_sent := false;
  out_queue[out_count].has_data := false;
  out_count := out_count + 1;
end;

procedure drop_out(i : 0..OUT_DEPTH-1);
begin
  for j : 0..OUT_DEPTH-1 do
    if j >= i & j + 1 < out_count then out_queue[j] := out_queue[j+1]; end;
  end;
  undefine out_queue[out_count-1];
  out_count := out_count - 1;
end;

procedure drop_front(i : 0..FRONT_DEPTH-1);
begin
  for j : 0..FRONT_DEPTH-1 do
    if j >= i & j + 1 < front_count then front[j] := front[j+1]; end;
  end;
  undefine front[front_count-1];
  front_count := front_count - 1;
end;

procedure drop_pipe_head();
begin
  for j : 0..REQUESTS-1 do
    if j + 1 < pipe_count then pipe[j] := pipe[j+1]; end;
  end;
  undefine pipe[pipe_count-1];
  pipe_count := pipe_count - 1;
end;

procedure drop_replay(i : 0..REQUESTS-1);
begin
  for j : 0..REQUESTS-1 do
    if j >= i & j + 1 < replay_count then replay[j] := replay[j+1]; end;
  end;
  undefine replay[replay_count-1];
  replay_count := replay_count - 1;
end;

procedure clear_stream();
begin
  for i : 0..STREAM_DEPTH-1 do undefine stream[i]; end;
  stream_count := 0;
end;

procedure push_beat(d : Data; last : boolean);
begin
  stream[stream_count].data := d;
  stream[stream_count].last := last;
  stream_count := stream_count + 1;
end;

procedure pop_beat();
begin
  for j : 0..STREAM_DEPTH-1 do
    if j + 1 < stream_count then stream[j] := stream[j+1]; end;
  end;
  undefine stream[stream_count-1];
  stream_count := stream_count - 1;
end;

procedure idle_migration();
begin
  mig.kind := IDLE;
  undefine mig.page;
  undefine mig.source;
  undefine mig.dest;
  undefine mig.phase;
  for l : Line do
    mig.a[l] := NOT_READ;
    mig.b[l] := B_EMPTY;
    mig.reserved[l] := false;
    undefine buffer_a[l];
    undefine buffer_b[l];
  end;
  mig.sent := 0;
  mig.received := 0;
  mig.tx_done := false;
  mig.rx_done := false;
  mig.overrun := false;
end;

procedure host_response(d : Data; expect : Data; is_known : boolean);
begin
  if is_known then
    assert d = expect "read returned data other than the last write in host order";
  end;
end;

-- Both remap copies and an outstanding fetch take the new entry at one edge.
procedure switch_entry(p : Page; l : Loc);
begin
  entry[p] := l;
  if cache[p].valid then cache[p].loc := l; end;
  if msr[p].busy & REPLACE_FETCH then
    msr[p].replaced := true;
    msr[p].loc := l;
  end;
end;

procedure table_write(p : Page; l : Loc; freed : Loc);
var m : MemRequest;
begin
  undefine m;
  m.kind := TABLE_WRITE;
  m.page := p;
  m.loc := l;
  m.release := freed;
  m.epoch := epoch;
  push_memory(m);
end;

procedure post_release(l : Loc);
begin
  assert reserved > 0 "release without a reserved entry";
  reserved := reserved - 1;
  owner[l].state := RELEASED;
  undefine owner[l].page;
end;

-- Bounce a decided-against request into the replay queue.
procedure to_replay(i : 0..REQUESTS-1);
var own : 0..REQUESTS;
begin
  if pipe[i].replayed then
    own := REQUESTS;
    for j : 0..REQUESTS-1 do
      if j < replay_count & own = REQUESTS then
        if replay[j].inpipe & replay[j].request.page = pipe[i].request.page then own := j; end;
      end;
    end;
    assert own < REQUESTS "replayed request lost its entry";
    replay[own].inpipe := false;
  else
    replay[replay_count].request := pipe[i].request;
    replay[replay_count].inpipe := false;
    replay_count := replay_count + 1;
  end;
end;

-- ---------------------------------------------------------------------
-- Host
-- ---------------------------------------------------------------------

ruleset p : Page; l : Line; op : Op do
  rule "host request"
    ready & !host_done & in_scope(p, op)
    & held_requests() < REQUESTS & pipe_count < PIPE_DEPTH
  ==>
  var r : Request;
  begin
    undefine r;
    r.page := p;
    r.line := l;
    r.op := op;
    switch op
    case RD:
      r.known := known[p][l];
      if known[p][l] then r.expect := golden[p][l]; end;
    case WF:
      if known[p][l] then r.data := 3 - golden[p][l]; else r.data := 3; end;
      golden[p][l] := r.data;
      known[p][l] := true;
    case WP:
      if known[p][l] then r.data := 1 - golden[p][l] % 2; else r.data := 1; end;
      if known[p][l] then golden[p][l] := merge(golden[p][l], true, r.data); end;
    end;
    pipe[pipe_count].request := r;
    pipe[pipe_count].replayed := false;
    pipe[pipe_count].decided := false;
    undefine pipe[pipe_count].action;
    undefine pipe[pipe_count].loc;
    pipe_count := pipe_count + 1;
  end;
end;

-- After the host stops, every held request must still complete, or the
-- block stops with nothing enabled, which the checker reports as a deadlock.
rule "host stops"
  !host_done
==>
begin
  host_done := true;
end;

rule "block empty"
  host_done & pipe_count = 0 & replay_count = 0
==>
begin
end;

-- ---------------------------------------------------------------------
-- Replay re-entry
-- ---------------------------------------------------------------------

ruleset i : 0..REQUESTS-1 do
  rule "replay re-enters"
    ready & i < replay_count & pipe_count < PIPE_DEPTH
    & !replay[i].inpipe
    & !msr[replay[i].request.page].busy
  ==>
  var p : Page; older : boolean; younger : boolean;
  begin
    p := replay[i].request.page;
    older := false;
    younger := false;
    for j : 0..REQUESTS-1 do
      if j < replay_count & replay[j].request.page = p then
        if j < i & !replay[j].inpipe then older := true; end;
        if j > i & replay[j].inpipe then younger := true; end;
      end;
    end;
    if !older & !younger then
      replay[i].inpipe := true;
      pipe[pipe_count].request := replay[i].request;
      pipe[pipe_count].replayed := true;
      pipe[pipe_count].decided := false;
      undefine pipe[pipe_count].action;
      undefine pipe[pipe_count].loc;
      pipe_count := pipe_count + 1;
    end;
  end;
end;

-- ---------------------------------------------------------------------
-- S5 issue: the request leaves the block
-- ---------------------------------------------------------------------

procedure issue();
var r : Request; m : MemRequest; loc : Loc;
begin
  r := pipe[0].request;
  loc := pipe[0].loc;

  switch pipe[0].action
  case SERVE_A:
    host_response(buffer_a[r.line], r.expect, r.known);
  case SERVE_B:
    host_response(buffer_b[r.line], r.expect, r.known);
  else
    if pipe[0].action = TO_MEMORY_MERGE_A then
      buffer_a[r.line] := merge(buffer_a[r.line], r.op = WP, r.data);
    end;
    if pipe[0].action = MERGE_B_TO_MEMORY then
      buffer_b[r.line] := merge(buffer_b[r.line], r.op = WP, r.data);
    end;
    undefine m;
    m.loc := loc;
    m.line := r.line;
    m.page := r.page;
    if r.op = RD then
      assert owner[loc].state = OWNED & owner[loc].page = r.page "host read sent to a location the page does not own";
      m.kind := HOST_READ;
      m.known := r.known;
      if r.known then m.expect := r.expect; end;
    else
      assert (owner[loc].state = OWNED | owner[loc].state = RESERVED) & owner[loc].page = r.page
        "host write sent to a location the page does not own";
      m.kind := HOST_WRITE;
      m.data := r.data;
      m.partial := r.op = WP;
    end;
    push_memory(m);
  end;
  drop_pipe_head();
end;

rule "S5 issues"
  pipe_count > 0 & pipe[0].decided
  & (pipe[0].action = SERVE_A | pipe[0].action = SERVE_B | out_count < OUT_DEPTH)
==>
begin
  issue();
end;

-- ---------------------------------------------------------------------
-- S3 decision
-- ---------------------------------------------------------------------

-- A read leaves at its decision, so it waits for a memory queue entry.
rule "S3 decides"
  first_undecided() < pipe_count
  & (pipe[first_undecided()].request.op = RD -> out_count < OUT_DEPTH)
==>
var i : 0..REQUESTS-1; p : Page; l : Line; op : Op; older : boolean; own : 0..REQUESTS;
    bounce : boolean; line_a : LineA;
begin
  i := first_undecided();
  p := pipe[i].request.page;
  l := pipe[i].request.line;
  op := pipe[i].request.op;
  bounce := false;

  -- older requests of the page still waiting
  older := false;
  own := REQUESTS;
  for j : 0..REQUESTS-1 do
    if j < replay_count then
      if replay[j].request.page = p then
        if pipe[i].replayed then
          if replay[j].inpipe & own = REQUESTS then own := j; end;
          if own = REQUESTS then older := true; end;
        else
          older := true;
        end;
      end;
    end;
  end;

  if older | msr[p].busy then
    bounce := true;
  elsif !cache[p].valid then
    msr[p].busy := true;
    msr[p].issued := false;
    msr[p].replaced := false;
    undefine msr[p].loc;
    bounce := true;
  elsif !is_frame(cache[p].loc) then
    if mig.kind = PROMOTE & mig.page = p
       & (mig.phase = SERVE | (!SERVE_AFTER_LENGTH_CHECK & mig.phase = STREAM & mig.b[l] != B_EMPTY)) then
      if op = RD then pipe[i].action := SERVE_B; else pipe[i].action := MERGE_B_TO_MEMORY; end;
      pipe[i].loc := mig.dest;
      -- a write to the line reserved for its write-out waits for it
      if op != RD & mig.reserved[l] then bounce := true; end;
    else
      if !promote_req.valid & !(mig.kind = PROMOTE & mig.page = p) then
        promote_req.valid := true;
        promote_req.page := p;
      end;
      bounce := true;
    end;
  elsif mig.kind = DEMOTE & mig.page = p
        & (mig.phase = STREAM | mig.phase = WRITE_RUN | mig.phase = CANCELLING) then
    line_a := mig.a[l];
    pipe[i].loc := mig.source;
    if op = RD then
      if line_a = IN_A | line_a = SENT then
        pipe[i].action := SERVE_A;
      else
        pipe[i].action := TO_MEMORY;
      end;
    else
      switch line_a
      case NOT_READ:
        pipe[i].action := TO_MEMORY;
      case READING:
        bounce := true;
      case IN_A:
        pipe[i].action := TO_MEMORY_MERGE_A;
      case SENT:
        -- cancel: the old frame stays complete
        pipe[i].action := TO_MEMORY;
        mig.phase := DRAIN;
      end;
    end;
  else
    pipe[i].action := TO_MEMORY;
    pipe[i].loc := cache[p].loc;
  end;

  if bounce then
    to_replay(i);
    for j : 0..REQUESTS-1 do
      if j >= i & j + 1 < pipe_count then pipe[j] := pipe[j+1]; end;
    end;
    undefine pipe[pipe_count-1];
    pipe_count := pipe_count - 1;
  else
    for j : 0..REQUESTS-1 do
      if j < replay_count then
        if replay[j].request.page = p & replay[j].request.line = l & (!pipe[i].replayed | j < own) then
          error "a request passed an older request to its line";
        end;
      end;
    end;
    pipe[i].decided := true;
    if pipe[i].replayed then
      assert own < REQUESTS "replayed request lost its entry";
      drop_replay(own);
      pipe[i].replayed := false;
    end;
    -- reads have no window between S3 and S5 that matters here
    if op = RD & i = 0 then
      issue();
    end;
  end;
end;

-- ---------------------------------------------------------------------
-- Miss status registers
-- ---------------------------------------------------------------------

ruleset p : Page do
  rule "table fetch issued"
    msr[p].busy & !msr[p].issued & out_count < OUT_DEPTH
  ==>
  var m : MemRequest;
  begin
    undefine m;
    m.kind := TABLE_FETCH;
    m.page := p;
    m.epoch := epoch;
    push_memory(m);
    msr[p].issued := true;
  end;

end;

-- ---------------------------------------------------------------------
-- Memory channel and front end
-- ---------------------------------------------------------------------

function first_unsent_request() : 0..OUT_DEPTH;
var n : 0..OUT_DEPTH;
begin
  n := OUT_DEPTH;
  for i : 0..OUT_DEPTH-1 do
    if i < out_count & n = OUT_DEPTH then
      if !out_queue[i].req_sent then n := i; end;
    end;
  end;
  return n;
end;

function first_unsent_data() : 0..OUT_DEPTH;
var n : 0..OUT_DEPTH;
begin
  n := OUT_DEPTH;
  for i : 0..OUT_DEPTH-1 do
    if i < out_count & n = OUT_DEPTH then
      if carries_data(out_queue[i].kind) & !out_queue[i].data_sent then n := i; end;
    end;
  end;
  return n;
end;

function data_of(m : MemRequest) : WriteData;
var w : WriteData;
begin
  undefine w;
  w.kind := m.kind;
  w.page := m.page;
  w.loc := m.loc;
  if m.kind != TABLE_WRITE then
    w.line := m.line;
    w.data := m.data;
  end;
  if m.kind = HOST_WRITE then w.partial := m.partial; end;
  return w;
end;

procedure pair(var m : MemRequest; w : WriteData);
begin
  assert w.kind = m.kind & w.page = m.page & w.loc = m.loc "write data paired with another write request";
  if m.kind != TABLE_WRITE then
    assert w.line = m.line "write data paired with another write request";
  end;
  m.has_data := true;
end;

rule "mem_req transfers"
  first_unsent_request() < OUT_DEPTH & front_count < FRONT_DEPTH
==>
var i : 0..OUT_DEPTH-1; m : MemRequest;
begin
  i := first_unsent_request();
  m := out_queue[i];
  m.req_sent := true;
  m.has_data := false;
  if carries_data(m.kind) & has_orphan then
    pair(m, orphan);
    undefine orphan;
    has_orphan := false;
  end;
  front[front_count] := m;
  front_count := front_count + 1;
  if m.kind = TABLE_WRITE & RELEASE_AFTER_TABLE_WRITE then
    if !isundefined(m.release) then post_release(m.release); end;
  end;
  if carries_data(m.kind) & !RESETS then
    -- without resets the two channels cannot be told apart from one
    front[front_count-1].has_data := true;
    drop_out(i);
  elsif carries_data(m.kind) & !out_queue[i].data_sent then
    out_queue[i].req_sent := true;
  else
    drop_out(i);
  end;
end;

rule "mem_wr transfers"
  RESETS & first_unsent_data() < OUT_DEPTH
==>
var i : 0..OUT_DEPTH-1; w : WriteData; k : 0..FRONT_DEPTH; done : boolean;
begin
  i := first_unsent_data();
  w := data_of(out_queue[i]);
  k := FRONT_DEPTH;
  for j : 0..FRONT_DEPTH-1 do
    if j < front_count & k = FRONT_DEPTH then
      if carries_data(front[j].kind) & !front[j].has_data then k := j; end;
    end;
  end;
  done := true;
  if k < FRONT_DEPTH then
    pair(front[k], w);
  elsif !has_orphan then
    orphan := w;
    has_orphan := true;
  else
    done := false;
  end;
  if done then
    if out_queue[i].req_sent then
      drop_out(i);
    else
      out_queue[i].data_sent := true;
    end;
  end;
end;

-- A fill may take the way of the other page, unless that page migrates.
ruleset i : 0..FRONT_DEPTH-1; evict : boolean do
  rule "front end executes"
    i < front_count & (!carries_data(front[i].kind) | front[i].has_data)
    & !(front[i].kind = LINE_READ & mig.kind = DEMOTE & mig.phase = CANCELLING)
    & (evict -> front[i].kind = TABLE_FETCH & front[i].epoch = epoch
                & cache[1 - front[i].page].valid
                & !(mig.kind != IDLE & mig.page = 1 - front[i].page))
  ==>
  var m : MemRequest; blocked : boolean;
  begin
    m := front[i];
    blocked := false;
    for j : 0..FRONT_DEPTH-1 do
      if j < i then
        if same_address(front[j], m) then blocked := true; end;
      end;
    end;
    if !blocked then
      drop_front(i);
      switch m.kind
      case HOST_READ:
        host_response(memory[m.loc][m.line], m.expect, m.known);
      case HOST_WRITE:
        if !m.partial then
          memory[m.loc][m.line] := m.data;
        elsif !isundefined(memory[m.loc][m.line]) then
          memory[m.loc][m.line] := merge(memory[m.loc][m.line], true, m.data);
        end;
      case LINE_WRITE:
        memory[m.loc][m.line] := m.data;
      case TABLE_WRITE:
        table[m.page] := m.loc;
      case TABLE_FETCH:
        if m.epoch = epoch | !TAG_EPOCH then
          assert msr[m.page].busy & msr[m.page].issued "table response for a free miss register";
          cache[m.page].valid := true;
          if msr[m.page].replaced then
            cache[m.page].loc := msr[m.page].loc;
          else
            cache[m.page].loc := table[m.page];
          end;
          if evict then
            cache[1 - m.page].valid := false;
            undefine cache[1 - m.page].loc;
          end;
          msr[m.page].busy := false;
          msr[m.page].issued := false;
          msr[m.page].replaced := false;
          undefine msr[m.page].loc;
        end;
      case LINE_READ:
        if m.epoch = epoch | !TAG_EPOCH then
          assert mig.kind != IDLE & mig.a[m.line] = READING "line response that no migration expects";
          assert m.loc = mig.source "line response of another migration taken";
          buffer_a[m.line] := memory[m.loc][m.line];
          mig.a[m.line] := IN_A;
        end;
      end;
    end;
  end;
end;

-- ---------------------------------------------------------------------
-- Compression engine
-- ---------------------------------------------------------------------

rule "engine discards on cmp_abort"
  abort & stream_count > 0
==>
begin
  clear_stream();
end;

-- ---------------------------------------------------------------------
-- Migration start
-- ---------------------------------------------------------------------

ruleset p : Page; d : Loc do
  rule "demotion starts"
    ready & !abort & mig.kind = IDLE & is_frame(entry[p]) & !is_frame(d)
    & owner[d].state = FREE & release_space() >= 2
    & !buffer_use_in_flight()
  ==>
  begin
    mig.kind := DEMOTE;
    mig.page := p;
    mig.source := entry[p];
    mig.dest := d;
    mig.phase := STREAM;
    owner[d].state := RESERVED;
    owner[d].page := p;
    reserved := reserved + 2;
  end;

  rule "promotion starts"
    ready & !abort & mig.kind = IDLE & promote_req.valid & promote_req.page = p
    & !is_frame(entry[p]) & is_frame(d) & owner[d].state = FREE & release_space() >= 1
    & !buffer_use_in_flight()
  ==>
  begin
    mig.kind := PROMOTE;
    mig.page := p;
    mig.source := entry[p];
    mig.dest := d;
    mig.phase := STREAM;
    owner[d].state := RESERVED;
    owner[d].page := p;
    reserved := reserved + 1;
    promote_req.valid := false;
    undefine promote_req.page;
  end;
end;

-- A pending promotion cancels a demotion that has not begun its run,
-- and only when its own frame and release entry are free.
rule "promotion request cancels demotion"
  mig.kind = DEMOTE & mig.phase = STREAM & promote_req.valid
  & release_space() >= 1
  & exists f : Loc do is_frame(f) & owner[f].state = FREE end
==>
begin
  mig.phase := DRAIN;
end;

-- ---------------------------------------------------------------------
-- Migration engine
-- ---------------------------------------------------------------------

ruleset l : Line do
  rule "line read issued"
    (mig.kind = DEMOTE | mig.kind = PROMOTE) & mig.phase = STREAM & mig.a[l] = NOT_READ
    & out_count < OUT_DEPTH & engine_may_touch(mig.page, l)
  ==>
  var m : MemRequest;
  begin
    assert owner[mig.source].state = OWNED & owner[mig.source].page = mig.page "line read of a location the page does not own";
    undefine m;
    m.kind := LINE_READ;
    m.loc := mig.source;
    m.line := l;
    m.page := mig.page;
    m.epoch := epoch;
    push_memory(m);
    mig.a[l] := READING;
  end;

  rule "page B line written out"
    mig.kind = PROMOTE & (mig.phase = STREAM | mig.phase = SERVE) & mig.b[l] = B_FULL
    & out_count < OUT_DEPTH & engine_may_touch(mig.page, l)
  ==>
  var m : MemRequest;
  begin
    undefine m;
    m.kind := LINE_WRITE;
    m.loc := mig.dest;
    m.line := l;
    m.page := mig.page;
    m.data := buffer_b[l];
    push_memory(m);
    mig.b[l] := B_WRITTEN;
    mig.reserved[l] := false;
  end;

  -- Host writes that hold a demotion's next line read or send for the
  -- bound of held cycles cancel it, whatever the free lists hold. The
  -- model has no cycles, so any held moment may be the last one.
  rule "held line cancels demotion"
    mig.kind = DEMOTE & mig.phase = STREAM & !engine_may_touch(mig.page, l)
    & (mig.a[l] = NOT_READ | (mig.a[l] = IN_A & mig.sent = l))
  ==>
  begin
    mig.phase := CANCELLING;
  end;

  -- At the bound a promotion's write-out keeps its line, and later writes
  -- to it wait in replay until it has gone.
  rule "held write-out reserves its line"
    mig.kind = PROMOTE & mig.phase = SERVE & mig.b[l] = B_FULL & !mig.reserved[l]
    & !engine_may_touch(mig.page, l)
  ==>
  begin
    mig.reserved[l] := true;
  end;

  rule "run line written"
    mig.kind = DEMOTE & mig.phase = WRITE_RUN & mig.b[l] = B_FULL & out_count < OUT_DEPTH
  ==>
  var m : MemRequest;
  begin
    assert owner[mig.dest].state = RESERVED "run write to a location not reserved";
    undefine m;
    m.kind := LINE_WRITE;
    m.loc := mig.dest;
    m.line := l;
    m.page := mig.page;
    m.data := buffer_b[l];
    push_memory(m);
    mig.b[l] := B_WRITTEN;
  end;
end;

rule "line sent to engine"
  mig.kind != IDLE & (mig.phase = STREAM | mig.phase = DRAIN) & !mig.tx_done
  & stream_count < STREAM_DEPTH & !abort
==>
var l : Line; d : Data;
begin
  l := mig.sent;
  if mig.phase = DRAIN then
    -- a cancelled stream is fed to its last beat with filler
    d := 0;
    if mig.a[l] = IN_A then mig.a[l] := SENT; end;
    push_beat(d, l = LINES - 1);
    if l = LINES - 1 then mig.tx_done := true; else mig.sent := mig.sent + 1; end;
  elsif mig.a[l] = IN_A & engine_may_touch(mig.page, l) then
    push_beat(buffer_a[l], l = LINES - 1);
    mig.a[l] := SENT;
    if l = LINES - 1 then mig.tx_done := true; else mig.sent := mig.sent + 1; end;
  end;
end;

rule "beat received from engine"
  stream_count > 0 & !abort & !stream[0].last
==>
var k : Line;
begin
  assert mig.kind != IDLE & !mig.rx_done "engine output that no stream expects";
  k := mig.received;
  if mig.phase != DRAIN then
    buffer_b[k] := stream[0].data;
    mig.b[k] := B_FULL;
  end;
  mig.received := mig.received + 1;
  pop_beat();
end;

-- The length check decides at cmp_rx_last. An overrun returns every
-- line and then more beats, so page B is full before the check fails.
ruleset outcome : 0..2 do
  rule "last beat received from engine"
    stream_count > 0 & !abort & stream[0].last
    & (outcome = 2 -> mig.kind = PROMOTE & mig.phase = STREAM)
  ==>
  var k : Line;
  begin
    assert mig.kind != IDLE & !mig.rx_done "engine output that no stream expects";
    k := mig.received;
    if mig.phase != DRAIN then
      buffer_b[k] := stream[0].data;
      mig.b[k] := B_FULL;
    end;
    pop_beat();
    if outcome = 2 then
      mig.overrun := true;
    else
      mig.rx_done := true;
      if mig.phase = STREAM then
        if mig.kind = DEMOTE then
          if outcome = 0 then mig.phase := WRITE_RUN; else mig.phase := DRAIN; end;
        else
          if outcome = 0 then mig.phase := SERVE; else mig.phase := FAILED; end;
        end;
      end;
    end;
  end;
end;

rule "overrun beats received from engine"
  mig.overrun & !abort
==>
begin
  mig.overrun := false;
  mig.rx_done := true;
  mig.phase := FAILED;
end;

rule "demotion switches"
  mig.kind = DEMOTE & mig.phase = WRITE_RUN & out_count < OUT_DEPTH
  & forall l : Line do mig.b[l] = B_WRITTEN end
  & !decided_on_page(mig.page)
==>
begin
  switch_entry(mig.page, mig.dest);
  owner[mig.dest].state := OWNED;
  owner[mig.source].state := PENDING;
  reserved := reserved - 1;
  table_write(mig.page, mig.dest, mig.source);
  if !RELEASE_AFTER_TABLE_WRITE then post_release(mig.source); end;
  idle_migration();
end;

rule "promotion switches"
  mig.kind = PROMOTE & mig.phase = SERVE & out_count < OUT_DEPTH
  & forall l : Line do mig.b[l] = B_WRITTEN end
  & !decided_on_page(mig.page)
==>
begin
  switch_entry(mig.page, mig.dest);
  owner[mig.dest].state := OWNED;
  owner[mig.source].state := PENDING;
  table_write(mig.page, mig.dest, mig.source);
  if !RELEASE_AFTER_TABLE_WRITE then post_release(mig.source); end;
  idle_migration();
end;

-- A held-line cancel reaches the slot some edges later. Until then the
-- slot stays active with its line states frozen.
rule "cancelled slot clears"
  mig.kind = DEMOTE & mig.phase = CANCELLING
==>
begin
  mig.phase := DRAIN;
end;

rule "migration ends without switch"
  mig.kind != IDLE & (mig.phase = DRAIN | mig.phase = FAILED)
  & mig.tx_done & mig.rx_done & !buffer_use_in_flight()
  & (!DRAIN_BEFORE_NEXT | !reads_outstanding())
==>
begin
  if mig.kind = DEMOTE then
    reserved := reserved - 1;
  end;
  post_release(mig.dest);
  idle_migration();
end;

-- ---------------------------------------------------------------------
-- Software and reset
-- ---------------------------------------------------------------------

function referenced(l : Loc) : boolean;
begin
  for i : 0..OUT_DEPTH-1 do
    if i < out_count then
      if out_queue[i].kind != TABLE_FETCH & out_queue[i].kind != TABLE_WRITE & out_queue[i].loc = l then return true; end;
    end;
  end;
  for i : 0..FRONT_DEPTH-1 do
    if i < front_count then
      if front[i].kind != TABLE_FETCH & front[i].kind != TABLE_WRITE & front[i].loc = l then return true; end;
    end;
  end;
  return false;
end;

-- Software takes a location back long after its last request has
-- reached memory, so its contents no longer matter.
ruleset l : Loc do
  rule "software recycles a released location"
    owner[l].state = RELEASED & !referenced(l)
  ==>
  begin
    owner[l].state := FREE;
    for k : Line do undefine memory[l][k]; end;
  end;
end;

rule "invalidation sweep done"
  !ready & (!WAIT_FOR_ENGINE_ABORT | stream_count = 0)
==>
begin
  ready := true;
  abort := false;
end;

-- Resets are spaced wider than the longest memory read, so no
-- response of an older epoch survives into the next reset.
rule "core reset"
  RESETS & !host_done
  & !exists i : 0..FRONT_DEPTH-1 do
     i < front_count & (front[i].kind = TABLE_FETCH | front[i].kind = LINE_READ) & front[i].epoch != epoch end
==>
var kept : 0..OUT_DEPTH; survivors : array [0..OUT_DEPTH-1] of MemRequest;
begin
  -- discarded host writes leave their lines undefined
  for i : 0..REQUESTS-1 do
    if i < pipe_count then
      if is_write(pipe[i].request.op) then known[pipe[i].request.page][pipe[i].request.line] := false; end;
    end;
    if i < replay_count then
      if is_write(replay[i].request.op) then known[replay[i].request.page][replay[i].request.line] := false; end;
    end;
    undefine pipe[i];
    undefine replay[i];
  end;
  pipe_count := 0;
  replay_count := 0;

  -- memory queue: only a half-transferred write survives
  kept := 0;
  for i : 0..OUT_DEPTH-1 do
    undefine survivors[i];
    if i < out_count then
      alias m : out_queue[i] do
        if COMPLETE_SPLIT_WRITE & (m.req_sent | m.data_sent) then
          survivors[kept] := m;
          if m.kind = TABLE_WRITE then
            -- the register file forgets the release, software takes the location back
            undefine survivors[kept].release;
          end;
          kept := kept + 1;
        else
          if m.kind = HOST_WRITE then known[m.page][m.line] := false; end;
          if m.kind = TABLE_WRITE then
            -- the switch never reached memory, so the page stays where the table says
            assert owner[m.release].state = PENDING "reset returned a page to a location already released";
            entry[m.page] := m.release;
            owner[m.release].state := OWNED;
            owner[m.loc].state := FREE;
            undefine owner[m.loc].page;
            if is_frame(m.loc) then
              for l : Line do known[m.page][l] := false; end;
            end;
          end;
        end;
      end;
    end;
  end;
  out_queue := survivors;
  out_count := kept;

  -- an abandoned promotion loses the writes merged into page B
  if mig.kind = PROMOTE & mig.phase != STREAM then
    for l : Line do known[mig.page][l] := false; end;
  end;
  if !SERVE_AFTER_LENGTH_CHECK & mig.kind = PROMOTE then
    for l : Line do known[mig.page][l] := false; end;
  end;

  -- the register file is reset: free lists and release queue are empty
  -- until software refills them
  for l : Loc do
    if owner[l].state != OWNED then
      owner[l].state := FREE;
      undefine owner[l].page;
      if !referenced(l) then
        for k : Line do undefine memory[l][k]; end;
      end;
    end;
  end;
  reserved := 0;
  idle_migration();
  promote_req.valid := false;
  undefine promote_req.page;

  for p : Page do
    cache[p].valid := false;
    undefine cache[p].loc;
    msr[p].busy := false;
    msr[p].issued := false;
    msr[p].replaced := false;
    undefine msr[p].loc;
  end;

  epoch := !epoch;
  ready := false;
  abort := true;
end;

-- ---------------------------------------------------------------------
-- Start state
-- ---------------------------------------------------------------------

startstate "page 0 in frame 0, page 1 compressed in run 3"
begin
  ready := true;
  abort := false;
  epoch := false;
  for i : 0..REQUESTS-1 do
    undefine pipe[i];
    undefine replay[i];
  end;
  pipe_count := 0;
  replay_count := 0;
  for i : 0..OUT_DEPTH-1 do undefine out_queue[i]; end;
  out_count := 0;
  for i : 0..FRONT_DEPTH-1 do undefine front[i]; end;
  front_count := 0;
  undefine orphan;
  has_orphan := false;
  clear_stream();
  for l : Loc do
    for k : Line do undefine memory[l][k]; end;
    owner[l].state := FREE;
    undefine owner[l].page;
  end;
  for k : Line do
    memory[0][k] := 0;
    memory[3][k] := 0;
  end;
  owner[0].state := OWNED;
  owner[0].page := 0;
  owner[3].state := OWNED;
  owner[3].page := 1;
  table[0] := 0;
  table[1] := 3;
  entry[0] := 0;
  entry[1] := 3;
  for p : Page do
    cache[p].valid := false;
    undefine cache[p].loc;
    msr[p].busy := false;
    msr[p].issued := false;
    msr[p].replaced := false;
    undefine msr[p].loc;
    for l : Line do
      golden[p][l] := 0;
      known[p][l] := true;
    end;
  end;
  reserved := 0;
  host_done := false;
  promote_req.valid := false;
  undefine promote_req.page;
  idle_migration();
end;

-- ---------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------

invariant "a cached entry equals the current entry"
  forall p : Page do cache[p].valid -> cache[p].loc = entry[p] end;

invariant "each page owns exactly its entry's location"
  forall p : Page do owner[entry[p]].state = OWNED & owner[entry[p]].page = p end
  & forall l : Loc do
      owner[l].state = OWNED -> entry[owner[l].page] = l
    end;

invariant "the table matches the entry once its write has reached memory"
  forall p : Page do
    (!exists i : 0..OUT_DEPTH-1 do i < out_count & out_queue[i].kind = TABLE_WRITE & out_queue[i].page = p end
     & !exists i : 0..FRONT_DEPTH-1 do i < front_count & front[i].kind = TABLE_WRITE & front[i].page = p end)
    -> table[p] = entry[p]
  end;

invariant "release entries stay within the queue"
  released_count() + reserved <= RELEASE_DEPTH;

