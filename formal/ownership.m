-- ============================================================================
-- ownership.m
-- Window ownership among loader, threads, coprocessor and rewriter
-- ============================================================================

const
  THREADS     : 2;
  BUFFERS     : 2;
  WORDS       : 2;
  SLOTS       : 4;
  FRAMES      : 8;
  MAX_FLIGHT  : 4;
  MAX_REQ     : 1;
  FIFO_DEPTH  : 2;

type
  ThreadId    : 0..THREADS-1;
  BufId       : 0..BUFFERS-1;
  WordId      : scalarset(WORDS);
  WordCount   : 0..WORDS;
  SlotId      : 0..SLOTS-1;
  FrameId     : 0..FRAMES-1;
  FrameCount  : 0..FRAMES;
  Version     : 0..MAX_REQ;
  ReqCount    : 0..MAX_REQ;
  FifoCount   : 0..FIFO_DEPTH;
  FifoIndex   : 0..FIFO_DEPTH-1;

  BufState    : enum { B_FREE, B_LOADING, B_HANDED, B_OWNED, B_RELEASING, B_RELEASED };
  Op          : enum { OP_EXTRACT, OP_MODIFY, OP_RELEASE };
  Action      : enum { FORWARD, DROP };
  ThreadState : enum { T_WAIT_PACKET, T_RUN, T_WAIT_EXTRACT, T_WAIT_RELEASE };
  RespKind    : enum { R_EXTRACT, R_RELEASE };

  Word : record
    frame   : FrameId;
    version : Version;
  end;

  Request : record
    op      : Op;
    buf     : BufId;
    word    : WordId;
    action  : Action;
  end;

  Response : record
    kind    : RespKind;
    data    : Word;
  end;

  Window  : array [WordId] of Word;
  Golden  : array [WordId] of Version;

var
  -- ----------------------------------------------------------------------------
  -- Reference state (not hardware)
  -- ----------------------------------------------------------------------------
  buf_state     : array [ThreadId] of array [BufId] of BufState;
  buf_frame     : array [ThreadId] of array [BufId] of FrameId;
  golden        : array [ThreadId] of array [BufId] of Golden;
  fate          : array [ThreadId] of array [BufId] of Action;

  -- ----------------------------------------------------------------------------
  -- Header windows
  -- ----------------------------------------------------------------------------
  window        : array [ThreadId] of array [BufId] of Window;

  -- ----------------------------------------------------------------------------
  -- Loader
  -- ----------------------------------------------------------------------------
  loader_next   : FrameCount;
  loader_handoff: FrameCount;
  loader_free   : array [ThreadId] of array [BufId] of boolean;
  loader_landed : array [ThreadId] of array [BufId] of WordCount;

  -- ----------------------------------------------------------------------------
  -- Channels
  -- ----------------------------------------------------------------------------
  -- A channel that carries at most one message per buffer is an array indexed
  -- by buffer, which keeps the bounded multiset canonical.
  bank_write    : array [ThreadId] of array [BufId] of array [WordId] of Word;
  handoff_queue : array [ThreadId] of array [FifoIndex] of BufId;
  handoff_count : array [ThreadId] of FifoCount;
  response      : array [ThreadId] of Response;
  release_msg   : array [ThreadId] of array [BufId] of Action;
  free_msg      : array [ThreadId] of array [BufId] of boolean;

  -- ----------------------------------------------------------------------------
  -- Threads
  -- ----------------------------------------------------------------------------
  thread_state  : array [ThreadId] of ThreadState;
  thread_buf    : array [ThreadId] of BufId;
  thread_reqs   : array [ThreadId] of ReqCount;
  thread_expect : array [ThreadId] of Word;

  -- ----------------------------------------------------------------------------
  -- Coprocessor
  -- ----------------------------------------------------------------------------
  fifo          : array [ThreadId] of array [FifoIndex] of Request;
  fifo_count    : array [ThreadId] of FifoCount;
  cop_buf       : array [ThreadId] of BufId;
  write_back    : array [ThreadId] of array [BufId] of array [WordId] of Word;

  -- ----------------------------------------------------------------------------
  -- Rewriter
  -- ----------------------------------------------------------------------------
  resolved      : FrameCount;
  sent          : FrameCount;
  dropped       : FrameCount;

-- ----------------------------------------------------------------------------
-- Support functions
-- ----------------------------------------------------------------------------

-- Frame k goes to thread k mod 2, buffer (k div 2) mod 2.
function slot_thread(k: FrameCount): ThreadId;
begin
  return (k % SLOTS) % THREADS;
end;

function slot_buf(k: FrameCount): BufId;
begin
  return (k % SLOTS) / THREADS;
end;

function write_back_pending(t: ThreadId; b: BufId): boolean;
begin
  return exists w: WordId do !isundefined(write_back[t][b][w].frame) end;
end;

-- A thread is busy from a grant to the last write-back of that request, so
-- it has at most one read-modify-write in flight.
function busy(t: ThreadId): boolean;
begin
  return exists b: BufId do write_back_pending(t, b) end;
end;

procedure push_request(t: ThreadId; r: Request);
begin
  assert fifo_count[t] < FIFO_DEPTH "request FIFO overrun";
  assert r.buf = cop_buf[t] "request for a buffer the thread does not own";
  assert buf_state[t][r.buf] = B_OWNED "request accepted outside OWNED";
  fifo[t][fifo_count[t]] := r;
  fifo_count[t] := fifo_count[t] + 1;
end;

procedure pop_request(t: ThreadId);
begin
  if fifo_count[t] > 1 then
    fifo[t][0] := fifo[t][1];
  endif;
  fifo_count[t] := fifo_count[t] - 1;
  undefine fifo[t][fifo_count[t]];
end;

procedure send_response(t: ThreadId; k: RespKind);
begin
  assert isundefined(response[t].kind) "response channel overrun";
  response[t].kind := k;
end;

procedure check_read(t: ThreadId; b: BufId; w: WordId);
begin
  assert !isundefined(window[t][b][w].frame) "read of stale window data";
  assert window[t][b][w].frame = buf_frame[t][b] "read of another frame's data";
end;

procedure reset_all();
begin
  undefine buf_frame;
  undefine golden;
  undefine fate;
  undefine window;
  undefine loader_landed;
  undefine bank_write;
  undefine handoff_queue;
  undefine response;
  undefine release_msg;
  undefine thread_reqs;
  undefine thread_expect;
  undefine fifo;
  undefine write_back;

  for t: ThreadId do
    for b: BufId do
      buf_state[t][b]   := B_FREE;
      loader_free[t][b] := true;
      free_msg[t][b]    := false;
    end;
    handoff_count[t] := 0;
    thread_state[t]  := T_WAIT_PACKET;
    thread_buf[t]    := 0;
    fifo_count[t]    := 0;
    cop_buf[t]       := 0;
  end;

  loader_next    := 0;
  loader_handoff := 0;
  resolved       := 0;
  sent           := 0;
  dropped        := 0;
end;

startstate
begin
  reset_all();
end;

-- ----------------------------------------------------------------------------
-- Loader
-- ----------------------------------------------------------------------------

-- Every write of the frame is posted at once and the writes land in any order,
-- which covers any delay of the bank ports.
rule "loader starts frame"
  loader_next < FRAMES
  & loader_next - resolved < MAX_FLIGHT
  & loader_free[slot_thread(loader_next)][slot_buf(loader_next)]
==>
var t: ThreadId; b: BufId;
begin
  t := slot_thread(loader_next);
  b := slot_buf(loader_next);
  assert buf_state[t][b] = B_FREE "loader takes a buffer that is not free";
  loader_free[t][b]   := false;
  loader_landed[t][b] := 0;
  buf_state[t][b]     := B_LOADING;
  buf_frame[t][b]     := loader_next;
  for w: WordId do
    golden[t][b][w] := 0;
    assert isundefined(bank_write[t][b][w].frame) "bank write channel overrun";
    bank_write[t][b][w].frame   := loader_next;
    bank_write[t][b][w].version := 0;
  end;
  loader_next := loader_next + 1;
end;

ruleset t: ThreadId; b: BufId; w: WordId do
  rule "loader write lands"
    !isundefined(bank_write[t][b][w].frame)
  ==>
  begin
    assert buf_state[t][b] = B_LOADING "loader write lands outside LOADING";
    window[t][b][w] := bank_write[t][b][w];
    undefine bank_write[t][b][w];
    loader_landed[t][b] := loader_landed[t][b] + 1;
  end;
end;

-- Handoffs leave in frame order. Writes of different frames can land out of
-- order, so a later frame may be complete before an earlier one.
ruleset k: FrameId do
  rule "loader hands off"
    k < loader_next
    & !isundefined(loader_landed[slot_thread(k)][slot_buf(k)])
    & loader_landed[slot_thread(k)][slot_buf(k)] = WORDS
    & k = loader_handoff
  ==>
  var t: ThreadId; b: BufId;
  begin
    t := slot_thread(k);
    b := slot_buf(k);
    assert buf_state[t][b] = B_LOADING "handoff of a buffer that is not loading";
    assert handoff_count[t] < FIFO_DEPTH "handoff channel overrun";
    handoff_queue[t][handoff_count[t]] := b;
    handoff_count[t] := handoff_count[t] + 1;
    buf_state[t][b]  := B_HANDED;
    undefine loader_landed[t][b];
    loader_handoff   := loader_handoff + 1;
  end;
end;

ruleset t: ThreadId; b: BufId do
  rule "loader receives free"
    free_msg[t][b]
  ==>
  begin
    assert !loader_free[t][b] "free for a buffer the loader already owns";
    assert buf_state[t][b] = B_RELEASED "free for a buffer that is not released";
    free_msg[t][b]    := false;
    loader_free[t][b] := true;
    buf_state[t][b]   := B_FREE;
    undefine buf_frame[t][b];
    undefine golden[t][b];
    undefine fate[t][b];
    -- Stale data is left undefined, so any later read of it is reported.
    undefine window[t][b];
  end;
end;

-- ----------------------------------------------------------------------------
-- Threads
-- ----------------------------------------------------------------------------

ruleset t: ThreadId do
  rule "thread takes packet"
    thread_state[t] = T_WAIT_PACKET & handoff_count[t] > 0
  ==>
  var b: BufId;
  begin
    b := handoff_queue[t][0];
    assert b = thread_buf[t] "handoff out of buffer alternation";
    assert buf_state[t][b] = B_HANDED "handoff of a buffer that is not handed";
    if handoff_count[t] > 1 then
      handoff_queue[t][0] := handoff_queue[t][1];
    endif;
    handoff_count[t] := handoff_count[t] - 1;
    undefine handoff_queue[t][handoff_count[t]];
    buf_state[t][b] := B_OWNED;
    thread_state[t] := T_RUN;
    thread_reqs[t]  := 0;
  end;

  ruleset w: WordId do
    rule "thread issues extract"
      thread_state[t] = T_RUN & thread_reqs[t] < MAX_REQ & fifo_count[t] < FIFO_DEPTH
    ==>
    var r: Request; b: BufId;
    begin
      b := thread_buf[t];
      r.op := OP_EXTRACT; r.buf := b; r.word := w; undefine r.action;
      push_request(t, r);
      thread_expect[t].frame   := buf_frame[t][b];
      thread_expect[t].version := golden[t][b][w];
      thread_reqs[t]  := thread_reqs[t] + 1;
      thread_state[t] := T_WAIT_EXTRACT;
    end;

    rule "thread issues modify"
      thread_state[t] = T_RUN & thread_reqs[t] < MAX_REQ & fifo_count[t] < FIFO_DEPTH
    ==>
    var r: Request; b: BufId;
    begin
      b := thread_buf[t];
      r.op := OP_MODIFY; r.buf := b; r.word := w; undefine r.action;
      push_request(t, r);
      golden[t][b][w] := golden[t][b][w] + 1;
      thread_reqs[t]  := thread_reqs[t] + 1;
    end;
  end;

  ruleset a: Action do
    rule "thread issues release"
      thread_state[t] = T_RUN & fifo_count[t] < FIFO_DEPTH
    ==>
    var r: Request; b: BufId;
    begin
      b := thread_buf[t];
      r.op := OP_RELEASE; r.buf := b; undefine r.word; r.action := a;
      push_request(t, r);
      buf_state[t][b] := B_RELEASING;
      fate[t][b]      := a;
      thread_state[t] := T_WAIT_RELEASE;
      undefine thread_reqs[t];
    end;
  end;

  rule "thread receives response"
    !isundefined(response[t].kind)
  ==>
  begin
    if thread_state[t] = T_WAIT_EXTRACT & response[t].kind = R_EXTRACT then
      assert response[t].data = thread_expect[t] "extract returned wrong data";
      undefine thread_expect[t];
      thread_state[t] := T_RUN;
    elsif thread_state[t] = T_WAIT_RELEASE & response[t].kind = R_RELEASE then
      thread_state[t] := T_WAIT_PACKET;
      thread_buf[t]   := 1 - thread_buf[t];
    else
      error "response that the thread does not expect";
    endif;
    undefine response[t];
  end;
end;

-- ----------------------------------------------------------------------------
-- Coprocessor
-- ----------------------------------------------------------------------------

ruleset t: ThreadId do
  rule "coprocessor grants extract"
    fifo_count[t] > 0 & fifo[t][0].op = OP_EXTRACT
    & !busy(t)
  ==>
  var b: BufId; w: WordId;
  begin
    b := fifo[t][0].buf;
    w := fifo[t][0].word;
    assert b = cop_buf[t] "grant for a buffer the thread does not own";
    check_read(t, b, w);
    send_response(t, R_EXTRACT);
    response[t].data := window[t][b][w];
    pop_request(t);
  end;

  rule "coprocessor grants modify"
    fifo_count[t] > 0 & fifo[t][0].op = OP_MODIFY
    & !busy(t)
  ==>
  var b: BufId; w: WordId;
  begin
    b := fifo[t][0].buf;
    w := fifo[t][0].word;
    assert b = cop_buf[t] "grant for a buffer the thread does not own";
    check_read(t, b, w);
    write_back[t][b][w].frame   := window[t][b][w].frame;
    write_back[t][b][w].version := window[t][b][w].version + 1;
    pop_request(t);
  end;

  -- Drain rule: a release is granted only when its thread is idle.
  rule "coprocessor grants release"
    fifo_count[t] > 0 & fifo[t][0].op = OP_RELEASE
    & !busy(t) & isundefined(response[t].kind)
  ==>
  var b: BufId;
  begin
    b := fifo[t][0].buf;
    assert b = cop_buf[t] "release of a buffer the thread does not own";
    assert buf_state[t][b] = B_RELEASING "release takes effect outside RELEASING";
    assert isundefined(release_msg[t][b]) "release channel overrun";
    release_msg[t][b] := fifo[t][0].action;
    buf_state[t][b]   := B_RELEASED;
    cop_buf[t]        := 1 - cop_buf[t];
    send_response(t, R_RELEASE);
    pop_request(t);
  end;

  ruleset b: BufId; w: WordId do
    rule "coprocessor writes back"
      !isundefined(write_back[t][b][w].frame)
    ==>
    begin
      assert buf_state[t][b] = B_OWNED | buf_state[t][b] = B_RELEASING
        "write-back outside OWNED or RELEASING";
      window[t][b][w] := write_back[t][b][w];
      undefine write_back[t][b][w];
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Rewriter
-- ----------------------------------------------------------------------------

-- The rewriter drains in rotation and frees a dropped frame without output.
rule "rewriter drains frame"
  resolved < FRAMES
  & !isundefined(release_msg[slot_thread(resolved)][slot_buf(resolved)])
==>
var t: ThreadId; b: BufId;
begin
  t := slot_thread(resolved);
  b := slot_buf(resolved);
  assert buf_state[t][b] = B_RELEASED "release message for a buffer that is not released";
  assert buf_frame[t][b] = resolved "frame leaves out of ingress order";
  assert release_msg[t][b] = fate[t][b] "release action differs from the program";
  if release_msg[t][b] = FORWARD then
    for w: WordId do
      check_read(t, b, w);
      assert window[t][b][w].version = golden[t][b][w] "rewriter reads a stale word";
    end;
    sent := sent + 1;
  else
    dropped := dropped + 1;
  endif;
  assert !free_msg[t][b] "free channel overrun";
  free_msg[t][b] := true;
  resolved       := resolved + 1;
  undefine release_msg[t][b];
end;

-- ----------------------------------------------------------------------------
-- End of run
-- ----------------------------------------------------------------------------

-- Every rule above moves a frame forward and the frame count is bounded, so
-- the graph is acyclic below this rule. Deadlock freedom therefore means that
-- every run ends here with every frame sent or dropped.
rule "all frames resolved"
  resolved = FRAMES
  & forall t: ThreadId do forall b: BufId do buf_state[t][b] = B_FREE end end
==>
begin
  assert sent + dropped = FRAMES "frame neither sent nor dropped";
  reset_all();
end;

-- ----------------------------------------------------------------------------
-- Invariants
-- ----------------------------------------------------------------------------

invariant "frames in flight never exceed the limit"
  loader_next - resolved <= MAX_FLIGHT;

invariant "every resolved frame is counted once"
  sent + dropped = resolved;

invariant "a buffer in use belongs to one frame"
  forall t: ThreadId do forall b: BufId do
    buf_state[t][b] = B_FREE | !isundefined(buf_frame[t][b])
  end end;

invariant "a released buffer has no write-back in flight"
  forall t: ThreadId do forall b: BufId do
    buf_state[t][b] != B_RELEASED | !write_back_pending(t, b)
  end end;
