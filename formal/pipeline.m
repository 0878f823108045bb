-- ============================================================================
-- pipeline.m
-- Coprocessor issue and read-modify-write pipeline, cycle by cycle
-- ============================================================================

const
  -- scaled window: 2 lanes, a slot covers 2 words, the window 2 slots
  THREADS        : 2;
  BUFFERS        : 2;
  BANKS          : 2;
  WORDS          : 4;
  WORD_BYTES     : 2;
  BYTES          : 8;
  START_LOADED   : 2;
  LENGTH_LOADED  : 6;
  QUEUE_DEPTH    : 2;
  PROGRAM        : 2;
  ITEMS          : 5;

  -- loader 0 on the write path, rewriters 0 and 1 on the two read paths
  PORTS          : 3;
  LOADER         : 0;
  REWRITER_0     : 1;
  REWRITER_1     : 2;

  -- accesses to windows outside the model per run, shared by loader 0 and
  -- rewriter 1, which reads two consecutive words of its window
  ACCESSES       : 1;
  OUTSIDE_WORDS  : 2;

  -- 8 cycles in the design
  STARVE         : 2;

  -- wait bounds derived from the issue rules
  REWRITER_BOUND : STARVE + PORTS + 1;
  LOADER_BOUND   : STARVE + PORTS + 4;
  THREAD_BOUND   : 2 * (THREADS - 1) + THREADS * PORTS;

  -- stages after the grant
  AD             : 1;
  RD             : 2;
  EC             : 3;
  MV             : 4;
  EN             : 5;
  WB             : 6;

type
  ThreadId      : 0..THREADS-1;
  BufferId      : 0..BUFFERS-1;
  WordId        : 0..WORDS-1;
  WordCount     : 0..WORDS+1;
  BankId        : 0..BANKS-1;
  BankUse       : array [BankId] of 0..PORTS+2;
  Byte          : 0..BYTES-1;
  Length        : 0..BYTES;
  Size          : 1..2;
  Version       : 0..PROGRAM;
  Item          : 0..ITEMS-1;
  Choice        : 0..THREADS*ITEMS;
  ProgramIndex  : 0..PROGRAM-1;
  ProgramCount  : 0..PROGRAM;
  QueueIndex    : 0..QUEUE_DEPTH-1;
  QueueCount    : 0..QUEUE_DEPTH;
  ResponseIndex : 0..THREADS-1;
  ResponseCount : 0..THREADS;
  ReleaseIndex  : 0..THREADS*BUFFERS-1;
  ReleaseCount  : 0..THREADS*BUFFERS;
  Stage         : AD..WB;
  PortId        : 0..PORTS-1;
  Offer         : 0..BANKS;
  Wait          : 0..LOADER_BOUND+1;
  ThreadWait    : 0..THREAD_BOUND+1;
  Countdown     : 0..3;
  ReadPath      : 0..1;

  Kind  : enum { EXTRACT, MODIFY, INSERT, DELETE, RELEASE };
  Part  : enum { ONLY, FIRST, SECOND };
  Phase : enum { HANDED, OWNED, RELEASED, FREE };

  Versions : array [WordId] of Version;
  Mask     : array [WordId] of boolean;

  Window : record
    start   : Byte;
    length  : Length;
    version : Versions;
  end;

  Request : record
    thread  : ThreadId;
    item    : Item;
    index   : ProgramIndex;
  end;

  -- start, length, read and expect are the description and are dropped after
  -- the bank read; data holds the words written at WB
  Slot : record
    thread      : ThreadId;
    buffer      : BufferId;
    item        : Item;
    part        : Part;
    start       : Byte;
    length      : Length;
    read        : Mask;
    expect      : Versions;
    data        : Versions;
    next_start  : Byte;
    next_length : Length;
  end;

  Port : record
    bank     : BankId;
    wait     : Wait;
    reserved : boolean;
    freed    : Countdown;
    left     : 0..OUTSIDE_WORDS-1;
  end;

  Released : record
    thread  : ThreadId;
    buffer  : BufferId;
    start   : Byte;
    length  : Length;
  end;

var
  -- --------------------------------------------------------------------------
  -- Windows, start and length registers
  -- --------------------------------------------------------------------------
  bank             : array [ThreadId] of array [BufferId] of Versions;
  phase            : array [ThreadId] of array [BufferId] of Phase;
  current          : array [ThreadId] of BufferId;
  start_register   : array [ThreadId] of Byte;
  length_register  : array [ThreadId] of Length;

  -- --------------------------------------------------------------------------
  -- Engine port, queues, describer
  -- --------------------------------------------------------------------------
  arriving         : Request;
  queue            : array [ThreadId] of array [QueueIndex] of Request;
  queue_count      : array [ThreadId] of QueueCount;
  described_start  : array [ThreadId] of Byte;
  described_length : array [ThreadId] of Length;
  describing       : ThreadId;
  describer_last   : ThreadId;

  -- --------------------------------------------------------------------------
  -- Grant, pipeline, responses
  -- --------------------------------------------------------------------------
  grant_last       : ThreadId;
  pipe             : array [Stage] of Slot;
  boundary         : Version;
  responses        : array [ResponseIndex] of ThreadId;
  response_count   : ResponseCount;

  -- --------------------------------------------------------------------------
  -- Loader and rewriter ports
  -- --------------------------------------------------------------------------
  port             : array [PortId] of Port;
  landing          : array [0..1] of BankId;
  reserve_last     : PortId;
  tie_loser        : ReadPath;
  released         : array [ReleaseIndex] of Released;
  released_count   : ReleaseCount;
  rewrite_done     : WordCount;
  accesses         : 0..ACCESSES;
  offering         : boolean;

  -- --------------------------------------------------------------------------
  -- Programs and sequential reference (not hardware)
  -- --------------------------------------------------------------------------
  issued           : array [ThreadId] of ProgramCount;
  granted          : array [ThreadId] of ProgramCount;
  releases         : array [ThreadId] of 0..BUFFERS;
  waiting          : array [ThreadId] of ThreadWait;
  reference        : array [ThreadId] of array [BufferId] of Window;
  reference_buffer : array [ThreadId] of BufferId;

-- ----------------------------------------------------------------------------
-- Requests
-- ----------------------------------------------------------------------------

-- Offsets and sizes in bytes. With the loaded header (start 2, length 6) the
-- extract covers words 1 and 2, the modify word 1, the insert moves the front
-- over words 0 to 2 in two slots, and the delete moves the back over words 2
-- and 3. After the insert the delete moves the front over words 0 to 2.
function item_kind(i: Item): Kind;
begin
  switch i
  case 0: return EXTRACT;
  case 1: return MODIFY;
  case 2: return INSERT;
  case 3: return DELETE;
  else    return RELEASE;
  endswitch;
end;

function item_offset(i: Item): Length;
begin
  switch i
  case 0:    return 1;
  case 2, 3: return 3;
  else       return 0;
  endswitch;
end;

function item_size(i: Item): Size;
begin
  if i = 0 then
    return 2;
  endif;
  return 1;
end;

function rewrites(i: Item): boolean;
begin
  return item_kind(i) = MODIFY | item_kind(i) = INSERT | item_kind(i) = DELETE;
end;

function responds(i: Item): boolean;
begin
  return item_kind(i) = EXTRACT | item_kind(i) = RELEASE;
end;

function refused(i: Item; l: Length): boolean;
begin
  switch item_kind(i)
  case EXTRACT, MODIFY, DELETE:
    return item_offset(i) + item_size(i) > l;
  case INSERT:
    return item_offset(i) > l | l + item_size(i) > BYTES;
  else
    return false;
  endswitch;
end;

function has_words(i: Item; l: Length): boolean;
begin
  return item_kind(i) != RELEASE & !refused(i, l);
end;

-- the shorter side moves
function front(i: Item; l: Length): boolean;
begin
  if item_kind(i) = INSERT then
    return item_offset(i) * 2 <= l;
  endif;
  return item_offset(i) * 2 + item_size(i) <= l;
end;

function moves_up(i: Item; l: Length): boolean;
begin
  return (item_kind(i) = INSERT & !front(i, l))
       | (item_kind(i) = DELETE & front(i, l));
end;

function span_start(i: Item; s: Byte; l: Length): Byte;
begin
  if item_kind(i) = INSERT & front(i, l) then
    return (s + BYTES - item_size(i)) % BYTES;
  elsif item_kind(i) = DELETE & front(i, l) then
    return s;
  endif;
  return (s + item_offset(i)) % BYTES;
end;

function span_bytes(i: Item; l: Length): Length;
begin
  switch item_kind(i)
  case INSERT:
    if front(i, l) then return item_offset(i) + item_size(i); endif;
    return l - item_offset(i) + item_size(i);
  case DELETE:
    if front(i, l) then return item_offset(i) + item_size(i); endif;
    return l - item_offset(i);
  else
    return item_size(i);
  endswitch;
end;

function first_word(i: Item; s: Byte; l: Length): WordId;
begin
  return span_start(i, s, l) / WORD_BYTES;
end;

function word_count(i: Item; s: Byte; l: Length): WordCount;
begin
  if !has_words(i, l) then
    return 0;
  endif;
  return (span_start(i, s, l) % WORD_BYTES + span_bytes(i, l) + WORD_BYTES - 1) / WORD_BYTES;
end;

function two_slots(i: Item; s: Byte; l: Length): boolean;
begin
  return word_count(i, s, l) > BANKS;
end;

-- Slots run from the moving end: a move up takes the lowest words of the
-- span first, a move down the highest.
function in_part(i: Item; s: Byte; l: Length; p: Part; w: WordId): boolean;
var k: WordId; c: WordCount;
begin
  c := word_count(i, s, l);
  k := (w + WORDS - first_word(i, s, l)) % WORDS;
  if k >= c then
    return false;
  elsif c <= BANKS then
    return p = ONLY;
  elsif moves_up(i, l) then
    return (p = FIRST & k < BANKS) | (p = SECOND & k >= BANKS);
  endif;
  return (p = FIRST & k >= c - BANKS) | (p = SECOND & k < c - BANKS);
end;

function writes(i: Item; s: Byte; l: Length; p: Part; w: WordId): boolean;
begin
  return rewrites(i) & in_part(i, s, l, p, w);
end;

-- last word of the first slot for a move up, its first word for a move down
function boundary_word(i: Item; s: Byte; l: Length): WordId;
begin
  if moves_up(i, l) then
    return (first_word(i, s, l) + BANKS - 1) % WORDS;
  endif;
  return (first_word(i, s, l) + word_count(i, s, l) - BANKS) % WORDS;
end;

function new_start(i: Item; s: Byte; l: Length): Byte;
begin
  if refused(i, l) | !front(i, l) then
    return s;
  elsif item_kind(i) = INSERT then
    return (s + BYTES - item_size(i)) % BYTES;
  elsif item_kind(i) = DELETE then
    return (s + item_size(i)) % BYTES;
  endif;
  return s;
end;

function new_length(i: Item; l: Length): Length;
begin
  if refused(i, l) then
    return l;
  elsif item_kind(i) = INSERT then
    return l + item_size(i);
  elsif item_kind(i) = DELETE then
    return l - item_size(i);
  endif;
  return l;
end;

function holds_header(s: Byte; l: Length; w: WordId): boolean;
begin
  return (w * WORD_BYTES + BYTES - s) % BYTES < l
       | (w * WORD_BYTES + 1 + BYTES - s) % BYTES < l;
end;

function header_word(s: Byte; k: WordCount): WordId;
begin
  return (s / WORD_BYTES + k) % WORDS;
end;

function header_words(s: Byte; l: Length): WordCount;
begin
  return (s % WORD_BYTES + l + WORD_BYTES - 1) / WORD_BYTES;
end;

-- ----------------------------------------------------------------------------
-- Sequential reference
-- ----------------------------------------------------------------------------

procedure reference_apply(t: ThreadId; i: Item);
var b: BufferId; s: Byte; l: Length;
begin
  if item_kind(i) = RELEASE then
    reference_buffer[t] := 1 - reference_buffer[t];
  elsif rewrites(i) then
    b := reference_buffer[t];
    s := reference[t][b].start;
    l := reference[t][b].length;
    for w: WordId do
      if writes(i, s, l, ONLY, w) | writes(i, s, l, FIRST, w) | writes(i, s, l, SECOND, w) then
        if isundefined(reference[t][b].version[w]) then
          reference[t][b].version[w] := 1;
        else
          reference[t][b].version[w] := reference[t][b].version[w] + 1;
        endif;
      endif;
    end;
    reference[t][b].start  := new_start(i, s, l);
    reference[t][b].length := new_length(i, l);
    for w: WordId do
      if !holds_header(reference[t][b].start, reference[t][b].length, w) then
        undefine reference[t][b].version[w];
      endif;
    end;
  endif;
end;

-- the slot's words and their versions before the request, and for a second
-- slot also the version of the boundary word
procedure describe_slot(var slot: Slot);
var r: Window; word: WordId;
begin
  r := reference[slot.thread][reference_buffer[slot.thread]];
  undefine slot.expect;
  for w: WordId do
    slot.read[w] := in_part(slot.item, slot.start, slot.length, slot.part, w);
    if slot.read[w] & !isundefined(r.version[w]) then
      slot.expect[w] := r.version[w];
    endif;
  end;
  if slot.part = SECOND then
    word := boundary_word(slot.item, slot.start, slot.length);
    if !isundefined(r.version[word]) then
      slot.expect[word] := r.version[word];
    endif;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Thread state from registers
-- ----------------------------------------------------------------------------

-- From the grant to the end of the last write-back, or to the end of the
-- cycle in which the engine takes the response.
function busy(t: ThreadId): boolean;
begin
  return exists stage: Stage do
           !isundefined(pipe[stage].thread) & pipe[stage].thread = t
         end
       | exists i: ResponseIndex do i < response_count & responses[i] = t end;
end;

-- registered eligibility
function eligible(t: ThreadId): boolean;
begin
  if queue_count[t] = 0 | isundefined(described_length[t]) then
    return false;
  endif;
  return !busy(t);
end;

function rewrite_in_flight(t: ThreadId): boolean;
begin
  return exists s: Stage do
           !isundefined(pipe[s].thread) & pipe[s].thread = t & rewrites(pipe[s].item)
         end;
end;

-- ----------------------------------------------------------------------------
-- Lanes and ports
-- ----------------------------------------------------------------------------

-- the slot granted in the previous cycle reads in this cycle
function slot_reads_bank(b: BankId): boolean;
begin
  return !isundefined(pipe[AD].thread)
       & exists w: WordId do w % BANKS = b & pipe[AD].read[w] end;
end;

-- the slot granted four cycles ago writes at the end of the cycle in which
-- a loader write taken now lands
function slot_writes_bank(b: BankId): boolean;
begin
  return !isundefined(pipe[MV].thread)
       & exists w: WordId do w % BANKS = b & !isundefined(pipe[MV].data[w]) end;
end;

function valid(p: PortId): boolean;
begin
  return !isundefined(port[p].bank);
end;

function starved(p: PortId): boolean;
begin
  return valid(p) & port[p].wait >= STARVE;
end;

function freed_now(p: PortId): boolean;
begin
  return valid(p) & port[p].reserved & port[p].freed = 0;
end;

function path_of(p: PortId): ReadPath;
begin
  return p - REWRITER_0;
end;

-- order of the two read paths when both choose one bank
function goes_first(p: PortId; q: PortId): boolean;
begin
  if freed_now(p) then return true; endif;
  if freed_now(q) then return false; endif;
  return path_of(p) = tie_loser;
end;

function wait_bound(p: PortId): Wait;
begin
  if p = LOADER then
    return LOADER_BOUND;
  endif;
  return REWRITER_BOUND;
end;

function rewriting(): boolean;
begin
  return released_count > 0;
end;

procedure bank_read(t: ThreadId; b: BufferId; w: WordId; var use: BankUse; var value: Version);
begin
  use[w % BANKS] := use[w % BANKS] + 1;
  -- EBR read during write is undefined
  assert isundefined(pipe[WB].thread) | pipe[WB].thread != t | pipe[WB].buffer != b
         | isundefined(pipe[WB].data[w])
    "read of a row in the cycle in which its write lands";
  if isundefined(bank[t][b][w]) then
    undefine value;
  else
    value := bank[t][b][w];
  endif;
end;

-- Words that hold no header byte leave the state, except those that the slot
-- in AD still reads.
procedure drop_outside(t: ThreadId; b: BufferId);
begin
  if phase[t][b] != FREE then
    for w: WordId do
      if !holds_header(reference[t][b].start, reference[t][b].length, w)
         & !(!isundefined(pipe[AD].thread) & pipe[AD].thread = t & pipe[AD].buffer = b
             & pipe[AD].read[w]) then
        undefine bank[t][b][w];
      endif;
    end;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Programs
-- ----------------------------------------------------------------------------

function choice_thread(c: Choice): ThreadId;
begin
  return (c - 1) / ITEMS;
end;

function choice_item(c: Choice): Item;
begin
  return (c - 1) % ITEMS;
end;

-- request_space counts the request in IN and Q as well
function may_issue(c: Choice): boolean;
var t: ThreadId; pending: QueueCount;
begin
  if c = 0 then
    return true;
  endif;
  t := choice_thread(c);
  pending := queue_count[t];
  if !isundefined(arriving.thread) & arriving.thread = t then
    pending := pending + 1;
  endif;
  return issued[t] < PROGRAM & releases[t] < BUFFERS & pending < QUEUE_DEPTH;
end;

function finished(): boolean;
begin
  return forall t: ThreadId do
           (issued[t] = PROGRAM | releases[t] = BUFFERS) & queue_count[t] = 0
         end
       & forall s: Stage do isundefined(pipe[s].thread) end
       & response_count = 0
       & isundefined(arriving.thread)
       & !rewriting()
       & forall p: PortId do !valid(p) end
       & forall k: 0..1 do isundefined(landing[k]) end;
end;

-- Outside accesses start only while a slot is in flight, to keep the run
-- short. Into an empty pipeline an access is taken in its first cycle unless
-- it ties with rewriter 0.
function may_offer(p: PortId): boolean;
begin
  return p != REWRITER_0 & !valid(p) & accesses > 0
       & exists s: Stage do !isundefined(pipe[s].thread) end;
end;

function may_start(): boolean;
begin
  return !valid(REWRITER_0) & rewriting() & rewrite_done = 0;
end;

function can_offer(): boolean;
begin
  return may_offer(LOADER) | may_offer(REWRITER_1) | may_start();
end;

procedure offer(p: PortId; o: Offer);
begin
  if o != BANKS then
    port[p].bank     := o;
    port[p].wait     := 0;
    port[p].reserved := false;
    if p = REWRITER_1 then
      port[p].left := OUTSIDE_WORDS - 1;
    endif;
    accesses := accesses - 1;
  endif;
end;

procedure check_window(t: ThreadId; b: BufferId);
begin
  for w: WordId do
    if !isundefined(reference[t][b].version[w]) then
      assert !isundefined(bank[t][b][w]) & bank[t][b][w] = reference[t][b].version[w]
        "window differs from the sequential result";
    endif;
  end;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

procedure reset_all();
begin
  undefine arriving;
  undefine queue;
  undefine described_start;
  undefine described_length;
  undefine describing;
  undefine pipe;
  undefine boundary;
  undefine responses;
  undefine landing;
  undefine released;
  undefine waiting;
  undefine bank;
  undefine reference;
  undefine port;

  for t: ThreadId do
    for b: BufferId do
      reference[t][b].start  := START_LOADED;
      reference[t][b].length := LENGTH_LOADED;
      for w: WordId do
        if holds_header(START_LOADED, LENGTH_LOADED, w) then
          reference[t][b].version[w] := 0;
          bank[t][b][w] := 0;
        endif;
      end;
    end;
    phase[t][0]         := OWNED;
    phase[t][1]         := HANDED;
    current[t]          := 0;
    start_register[t]   := START_LOADED;
    length_register[t]  := LENGTH_LOADED;
    queue_count[t]      := 0;
    issued[t]           := 0;
    granted[t]          := 0;
    releases[t]         := 0;
    reference_buffer[t] := 0;
  end;
  for p: PortId do
    port[p].reserved := false;
  end;

  describer_last := THREADS - 1;
  grant_last     := THREADS - 1;
  reserve_last   := PORTS - 1;
  tie_loser      := 0;
  response_count := 0;
  released_count := 0;
  rewrite_done   := 0;
  accesses       := ACCESSES;
  offering       := false;
end;

startstate
begin
  reset_all();
end;

-- ----------------------------------------------------------------------------
-- Outside accesses
-- ----------------------------------------------------------------------------

-- An access holds until it is taken. Rewriter 0 starts a released window in
-- any cycle from the one after the release grant, as it waits for room in
-- its transmit FIFO at a frame boundary.
ruleset loader_bank: Offer; rewriter_bank: Offer; start: boolean do
  rule "outside access or frame start"
    offering
    & (loader_bank = BANKS | may_offer(LOADER))
    & (rewriter_bank = BANKS | may_offer(REWRITER_1))
    & (loader_bank = BANKS | rewriter_bank = BANKS | accesses > 1)
    & (!start | may_start())
  ==>
  begin
    offer(LOADER, loader_bank);
    offer(REWRITER_1, rewriter_bank);
    if start then
      port[REWRITER_0].bank := header_word(released[0].start, 0) % BANKS;
      port[REWRITER_0].wait := 0;
    endif;
    offering := false;
  end;
end;

-- ----------------------------------------------------------------------------
-- Clock
-- ----------------------------------------------------------------------------

ruleset choice: Choice; take: boolean do
  rule "clock"
    !offering & may_issue(choice) & (!take | response_count > 0)
  ==>
  var
    second_cycle : boolean;
    reserving    : boolean;
    have_grant   : boolean;
    leaving      : boolean;
    tie          : boolean;
    tie_freed    : boolean;
    wrote        : boolean;
    g            : ThreadId;
    u            : ThreadId;
    q            : PortId;
    slot         : Slot;
    granted_slot : Slot;
    was_eligible : array [ThreadId] of boolean;
    undescribed  : array [ThreadId] of boolean;
    able         : array [PortId] of boolean;
    taken        : array [PortId] of boolean;
    read_use     : BankUse;
    write_use    : BankUse;
    read_mask    : Mask;
    value        : Version;
    incoming     : Version;
    target       : Released;
    word         : WordId;
    t            : ThreadId;
    b            : BufferId;
    i            : Item;
    s            : Byte;
    l            : Length;
  begin
    slot := pipe[AD];

    -- ------------------------------------------------------------------------
    -- Grant, from registered state
    -- ------------------------------------------------------------------------
    for v: ThreadId do
      was_eligible[v] := eligible(v);
      undescribed[v]  := queue_count[v] > 0 & isundefined(described_length[v]);
    end;

    second_cycle := !isundefined(slot.thread) & slot.part = FIRST;
    reserving := !second_cycle & exists p: PortId do starved(p) & !port[p].reserved end;

    have_grant := false;
    if second_cycle then
      g := slot.thread;
      have_grant := true;
    elsif !reserving then
      for k := 1 to THREADS do
        u := (grant_last + k) % THREADS;
        if !have_grant & was_eligible[u] then
          g := u;
          have_grant := true;
        endif;
      end;
    endif;
    leaving := have_grant
             & (second_cycle
                | !two_slots(queue[g][0].item, described_start[g], described_length[g]));

    -- ------------------------------------------------------------------------
    -- Loader and rewriter ports
    -- ------------------------------------------------------------------------
    able[LOADER]     := valid(LOADER) & !slot_writes_bank(port[LOADER].bank);
    able[REWRITER_0] := valid(REWRITER_0) & !slot_reads_bank(port[REWRITER_0].bank);
    able[REWRITER_1] := valid(REWRITER_1) & !slot_reads_bank(port[REWRITER_1].bank);
    taken := able;
    tie := able[REWRITER_0] & able[REWRITER_1]
         & port[REWRITER_0].bank = port[REWRITER_1].bank;
    tie_freed := freed_now(REWRITER_0) | freed_now(REWRITER_1);
    if tie then
      if goes_first(REWRITER_0, REWRITER_1) then
        taken[REWRITER_1] := false;
      else
        taken[REWRITER_0] := false;
      endif;
    endif;

    for p: PortId do
      if freed_now(p) then
        assert taken[p] "a reserved port is not taken in the cycle freed for it";
      endif;
    end;

    -- ------------------------------------------------------------------------
    -- Bank ports: writes landing at the end of this cycle
    -- ------------------------------------------------------------------------
    for k: BankId do
      read_use[k]  := 0;
      write_use[k] := 0;
    end;
    if !isundefined(pipe[WB].thread) then
      for w: WordId do
        if !isundefined(pipe[WB].data[w]) then
          write_use[w % BANKS] := write_use[w % BANKS] + 1;
        endif;
      end;
    endif;
    if !isundefined(landing[1]) then
      write_use[landing[1]] := write_use[landing[1]] + 1;
    endif;

    -- ------------------------------------------------------------------------
    -- AD: bank read of the slot granted in the previous cycle
    -- ------------------------------------------------------------------------
    if !isundefined(slot.thread) then
      t := slot.thread;
      b := slot.buffer;
      i := slot.item;
      s := slot.start;
      l := slot.length;
      read_mask := slot.read;
      undefine slot.data;
      for w: WordId do
        if slot.read[w] then
          assert phase[t][b] = OWNED "slot reads a window that its thread does not hold";
          bank_read(t, b, w, read_use, value);
          if !isundefined(slot.expect[w]) then
            assert !isundefined(value) & value = slot.expect[w]
              "slot reads a word other than its latest write";
          endif;
          if rewrites(i) then
            if isundefined(value) then
              slot.data[w] := 1;
            else
              slot.data[w] := value + 1;
            endif;
          endif;
          if slot.part = FIRST & w = boundary_word(i, s, l) then
            if isundefined(value) then undefine boundary; else boundary := value; endif;
          endif;
        endif;
      end;

      -- The second slot builds its word next to the first slot's words from
      -- the old boundary word.
      if slot.part = SECOND then
        word := boundary_word(i, s, l);
        if isundefined(boundary) then undefine incoming; else incoming := boundary; endif;
        if !isundefined(slot.expect[word]) then
          assert !isundefined(incoming) & incoming = slot.expect[word]
            "second slot takes a boundary word other than the old one";
        endif;
        undefine boundary;
      endif;

      for w: WordId do
        if read_mask[w] & slot.part != ONLY then
          assert !(slot.part = FIRST & writes(i, s, l, SECOND, w))
               & !(slot.part = SECOND & writes(i, s, l, FIRST, w))
            "slot reads a word that the other slot of its edit writes";
        endif;
      end;
    endif;

    -- ------------------------------------------------------------------------
    -- Rewriter and loader accesses
    -- ------------------------------------------------------------------------
    if taken[REWRITER_0] then
      target := released[0];
      word := header_word(target.start, rewrite_done);
      assert phase[target.thread][target.buffer] = RELEASED
        "rewriter reads a window that is not released";
      assert target.start = reference[target.thread][target.buffer].start
           & target.length = reference[target.thread][target.buffer].length
        "released start and length differ from the sequential result";
      bank_read(target.thread, target.buffer, word, read_use, value);
      assert !isundefined(value) & value = reference[target.thread][target.buffer].version[word]
        "rewriter reads a word other than its final version";
    endif;
    if taken[REWRITER_1] then
      read_use[port[REWRITER_1].bank] := read_use[port[REWRITER_1].bank] + 1;
    endif;

    for k: BankId do
      assert read_use[k] <= 1 "bank read port used twice in one cycle";
      assert write_use[k] <= 1 "bank write port used twice in one cycle";
    end;

    -- ------------------------------------------------------------------------
    -- WB: bank write at the end of the cycle
    -- ------------------------------------------------------------------------
    if !isundefined(pipe[WB].thread) then
      t := pipe[WB].thread;
      b := pipe[WB].buffer;
      for w: WordId do
        if !isundefined(pipe[WB].data[w]) then
          assert phase[t][b] = OWNED "write-back lands in a window that its thread does not hold";
          bank[t][b][w] := pipe[WB].data[w];
        endif;
      end;
    endif;

    -- ------------------------------------------------------------------------
    -- Responses, in grant order from g+5
    -- ------------------------------------------------------------------------
    if take then
      for k: ResponseIndex do
        if k + 1 < response_count then
          responses[k] := responses[k + 1];
        endif;
      end;
      response_count := response_count - 1;
      undefine responses[response_count];
    endif;
    if !isundefined(pipe[MV].thread) & responds(pipe[MV].item) then
      assert response_count < THREADS "response buffer overrun";
      responses[response_count] := pipe[MV].thread;
      response_count := response_count + 1;
    endif;

    -- ------------------------------------------------------------------------
    -- DC and DS: describe from the registered request, start and length
    -- ------------------------------------------------------------------------
    if !isundefined(describing) then
      t := describing;
      described_start[t]  := start_register[t];
      described_length[t] := length_register[t];
      undefine describing;
    endif;
    for k := 1 to THREADS do
      u := (describer_last + k) % THREADS;
      if isundefined(describing) & undescribed[u] then
        describing := u;
      endif;
    end;
    if !isundefined(describing) then
      describer_last := describing;
    endif;

    -- ------------------------------------------------------------------------
    -- Grant effects
    -- ------------------------------------------------------------------------
    undefine granted_slot;
    if second_cycle then
      granted_slot := slot;
      granted_slot.part := SECOND;
      undefine granted_slot.data;
      undefine granted_slot.next_start;
      undefine granted_slot.next_length;
      describe_slot(granted_slot);
    elsif have_grant then
      i := queue[g][0].item;
      s := described_start[g];
      l := described_length[g];
      assert queue[g][0].index = granted[g] "requests of a thread granted out of program order";
      assert current[g] = reference_buffer[g]
           & s = reference[g][current[g]].start & l = reference[g][current[g]].length
        "request described with a start and length that are not final";
      granted[g] := granted[g] + 1;
      grant_last := g;

      granted_slot.thread := g;
      granted_slot.buffer := current[g];
      granted_slot.item   := i;
      granted_slot.start  := s;
      granted_slot.length := l;
      if two_slots(i, s, l) then
        granted_slot.part := FIRST;
      else
        granted_slot.part := ONLY;
      endif;
      describe_slot(granted_slot);

      -- A release takes effect at the end of its grant cycle.
      if item_kind(i) = RELEASE then
        assert !rewrite_in_flight(g) "release granted while a read-modify-write of its window is in flight";
        b := current[g];
        phase[g][b] := RELEASED;
        released[released_count].thread := g;
        released[released_count].buffer := b;
        released[released_count].start  := s;
        released[released_count].length := l;
        released_count := released_count + 1;
        current[g] := 1 - b;
        if phase[g][1 - b] = HANDED then
          phase[g][1 - b] := OWNED;
          granted_slot.next_start  := START_LOADED;
          granted_slot.next_length := LENGTH_LOADED;
        endif;
      else
        granted_slot.next_start  := new_start(i, s, l);
        granted_slot.next_length := new_length(i, l);
      endif;
    endif;

    -- A request leaves the queue at the grant of its last slot. Its head may
    -- have been picked again by the describer, and the description formed in
    -- this cycle goes with it.
    if leaving then
      reference_apply(g, granted_slot.item);
      if queue_count[g] > 1 then
        queue[g][0] := queue[g][1];
      endif;
      queue_count[g] := queue_count[g] - 1;
      undefine queue[g][queue_count[g]];
      undefine described_start[g];
      undefine described_length[g];
    endif;

    -- ------------------------------------------------------------------------
    -- Pipeline advance
    -- ------------------------------------------------------------------------
    wrote := !isundefined(pipe[WB].thread);
    if wrote then
      t := pipe[WB].thread;
      b := pipe[WB].buffer;
    endif;
    pipe[WB] := pipe[EN];
    if !isundefined(pipe[MV].thread) & responds(pipe[MV].item) then
      undefine pipe[EN];
    else
      pipe[EN] := pipe[MV];
    endif;
    pipe[MV] := pipe[EC];
    pipe[EC] := pipe[RD];
    pipe[RD] := slot;
    if !isundefined(slot.thread) then
      undefine pipe[RD].start;
      undefine pipe[RD].length;
      undefine pipe[RD].read;
      undefine pipe[RD].expect;
    endif;
    pipe[AD] := granted_slot;

    -- start and length of the slot granted in this cycle
    if !isundefined(pipe[AD].thread) & pipe[AD].part != SECOND then
      if isundefined(pipe[AD].next_length) then
        undefine start_register[pipe[AD].thread];
        undefine length_register[pipe[AD].thread];
      else
        start_register[pipe[AD].thread]  := pipe[AD].next_start;
        length_register[pipe[AD].thread] := pipe[AD].next_length;
      endif;
    endif;

    if wrote then
      drop_outside(t, b);
    endif;
    if leaving then
      drop_outside(g, pipe[AD].buffer);
    endif;

    -- ------------------------------------------------------------------------
    -- Port state
    -- ------------------------------------------------------------------------
    -- a tie that a freed cycle decides leaves the order of later ties
    if tie & !tie_freed then
      if taken[REWRITER_0] then
        tie_loser := path_of(REWRITER_1);
      else
        tie_loser := path_of(REWRITER_0);
      endif;
    endif;

    if reserving then
      undefine q;
      for k := 1 to PORTS do
        if isundefined(q) & starved((reserve_last + k) % PORTS)
           & !port[(reserve_last + k) % PORTS].reserved then
          q := (reserve_last + k) % PORTS;
        endif;
      end;
      reserve_last := q;
    endif;

    if isundefined(landing[0]) then
      undefine landing[1];
    else
      landing[1] := landing[0];
    endif;
    if taken[LOADER] then
      landing[0] := port[LOADER].bank;
    else
      undefine landing[0];
    endif;

    for p: PortId do
      if taken[p] then
        if p = REWRITER_1 & port[p].left > 0 then
          port[p].bank := 1 - port[p].bank;
          port[p].left := port[p].left - 1;
          port[p].wait := 0;
        else
          undefine port[p];
        endif;
        port[p].reserved := false;
      elsif valid(p) then
        port[p].wait := port[p].wait + 1;
        assert port[p].wait <= wait_bound(p) "a starved port waits longer than its bound";
        if reserving & q = p then
          port[p].reserved := true;
          if p = LOADER then
            port[p].freed := 3;
          else
            port[p].freed := 0;
          endif;
        elsif port[p].reserved & port[p].freed > 0 then
          port[p].freed := port[p].freed - 1;
        endif;
      endif;
    end;

    -- rewriter 0 reads the oldest released window word by word
    if taken[REWRITER_0] then
      rewrite_done := rewrite_done + 1;
      if rewrite_done = header_words(released[0].start, released[0].length) then
        t := released[0].thread;
        b := released[0].buffer;
        phase[t][b] := FREE;
        undefine bank[t][b];
        undefine reference[t][b];
        for k: ReleaseIndex do
          if k + 1 < released_count then
            released[k] := released[k + 1];
          endif;
        end;
        released_count := released_count - 1;
        undefine released[released_count];
        rewrite_done := 0;
      endif;
    endif;
    if !valid(REWRITER_0) & rewriting() & rewrite_done > 0 then
      port[REWRITER_0].bank := header_word(released[0].start, rewrite_done) % BANKS;
      port[REWRITER_0].wait := 0;
    endif;

    -- ------------------------------------------------------------------------
    -- Bounded wait of eligible threads
    -- ------------------------------------------------------------------------
    for v: ThreadId do
      if was_eligible[v] & !(have_grant & g = v) then
        if isundefined(waiting[v]) then
          waiting[v] := 1;
        else
          waiting[v] := waiting[v] + 1;
        endif;
        assert waiting[v] <= THREAD_BOUND "an eligible thread waits longer than its bound";
      else
        undefine waiting[v];
      endif;
    end;

    -- ------------------------------------------------------------------------
    -- Q and IN: engine port
    -- ------------------------------------------------------------------------
    if !isundefined(arriving.thread) then
      t := arriving.thread;
      assert queue_count[t] < QUEUE_DEPTH "request queue overrun";
      queue[t][queue_count[t]] := arriving;
      queue_count[t] := queue_count[t] + 1;
    endif;
    undefine arriving;
    if choice != 0 then
      t := choice_thread(choice);
      arriving.thread := t;
      arriving.item   := choice_item(choice);
      arriving.index  := issued[t];
      issued[t] := issued[t] + 1;
      if item_kind(arriving.item) = RELEASE then
        releases[t] := releases[t] + 1;
      endif;
    endif;

    offering := can_offer();
  end;
end;

-- ----------------------------------------------------------------------------
-- End of run
-- ----------------------------------------------------------------------------

rule "programs complete"
  !offering & finished()
==>
begin
  for t: ThreadId do
    for b: BufferId do
      if phase[t][b] = OWNED then
        check_window(t, b);
      endif;
    end;
    if phase[t][current[t]] = OWNED then
      assert start_register[t] = reference[t][current[t]].start
           & length_register[t] = reference[t][current[t]].length
        "start and length differ from the sequential result";
    endif;
  end;
  reset_all();
end;
