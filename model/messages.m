-- ==================================================================
-- messages.m
-- Messages between contexts, lookup and miss engine
-- ==================================================================

-- Left out to keep the search under five minutes: store, bucket and
-- allocator answer in the step that asks them, L0 and L1 are one step,
-- result_ready, fill_done and flush_done are seen by the insert unit in
-- the step that raises them, enable clears only while the engine is
-- idle, and flows are at most two bytes long.

-- ------------------------------------------------------------------
-- Sizes
-- ------------------------------------------------------------------
const
  CONTEXT_COUNT : 2;
  LAST_ID       : 3;
  LAST_CLASS    : 1;
  LAST_SET      : 3;
  FLOW_BYTES    : 2;
  QUEUE_DEPTH   : 2;
  START_SET     : 1;

type
  Context    : scalarset(CONTEXT_COUNT);
  Id         : 0..LAST_ID;
  Class      : 0..LAST_CLASS;
  NfaSet     : 0..LAST_SET;
  Way        : 0..1;
  Slot       : 0..1;
  Signature  : 0..2;
  Offset     : 0..FLOW_BYTES;
  QueueCount : 0..QUEUE_DEPTH;
  QueueIndex : 0..QUEUE_DEPTH - 1;

-- ------------------------------------------------------------------
-- Abstract NFA
-- ------------------------------------------------------------------
-- Positions p and q with follow[p] = {p, q}, follow[q] = {p},
-- reach[0] = {p, q}, reach[1] = {q}, accept {q} and start {p}. Sets are
-- 0 (empty), 1 {p}, 2 {q} and 3 {p, q}.

function NextSet(current: NfaSet; class: Class): NfaSet;
begin
  switch current
    case 0:
      return 0;
    case 1:
      if class = 0 then return 3; else return 2; end;
    case 2:
      if class = 0 then return 1; else return 0; end;
    else
      if class = 0 then return 3; else return 2; end;
  end;
end;

function Accepting(current: NfaSet): boolean;
begin
  return current = 2 | current = 3;
end;

-- {p} and {p, q} share a signature
function SignatureOf(current: NfaSet): Signature;
begin
  switch current
    case 0: return 0;
    case 2: return 2;
    else    return 1;
  end;
end;

-- ------------------------------------------------------------------
-- Messages and channels
-- ------------------------------------------------------------------
type
  Kind : enum {
    Hit, Miss,                                 -- lookup L1 to L3
    Next, Done, FlushOver,                     -- subset and insert
    Result, Taken, Fill, FillDone,             -- insert and lookup
    FlushRequest, FlushDone, FlushEnd,
    StoreRead, StoreData, StoreWrite, Written, -- store
    Probe, Candidate, Insert, ClearSlots,      -- bucket
    Allocate, Given, NewEpoch                  -- allocator
  };

  Message : record
    full      : boolean;
    kind      : Kind;
    context   : Context;
    id        : Id;
    class     : Class;
    set       : NfaSet;
    next_id   : Id;
    flag      : boolean;
    start     : boolean;
    flow_end  : boolean;
    signature : Signature;
    held      : array[Id] of boolean;
  end;

  Channel : enum { ToInsert, ToSubset, ResultPort, FillPort, FlushPort };

  Fifo : array[0..1] of Message;

-- ------------------------------------------------------------------
-- Agents
-- ------------------------------------------------------------------
type
  ContextState : record
    id         : Id;
    active     : boolean;
    parked     : boolean;
    parked_end : boolean;
    looking    : boolean;
    offset     : Offset;
  end;

  CacheWay : record
    key_id  : Id;
    class   : Class;
    next_id : Id;
    accept  : boolean;
  end;

  MissEntry : record
    context : Context;
    key_id  : Id;
    class   : Class;
  end;

  SubsetStep : enum { SubsetIdle, SubsetWaiting };
  InsertStep : enum { InsertIdle, InsertAnswering, InsertFlushing };
  AllocatorStep : enum { AllocatorReady, AllocatorEmpty };

  -- what the NFA gives for the bytes taken so far
  Flow : record
    open     : boolean;
    length   : Offset;
    expected : NfaSet;
    pending  : boolean;
  end;

var
  -- lookup unit
  context          : array[Context] of ContextState;
  reply            : array[Context] of Message;
  cache            : array[Way] of CacheWay;
  cache_valid      : array[Way] of boolean;
  victim           : Way;
  flushing         : boolean;
  flush_done       : boolean;
  enable           : boolean;

  -- subset construction
  queue            : array[QueueIndex] of MissEntry;
  queue_count      : QueueCount;
  subset_step      : SubsetStep;
  flush_seen       : boolean;

  -- set hash and insert
  insert_step      : InsertStep;
  last             : boolean;
  taken            : boolean;
  filled           : boolean;

  -- store, bucket and allocator
  store            : array[Id] of NfaSet;
  bucket_signature : array[Slot] of Signature;
  bucket_id        : array[Slot] of Id;
  bucket_valid     : array[Slot] of boolean;
  bucket_pointer   : Slot;
  allocator_step   : AllocatorStep;
  next_free        : 1..LAST_ID + 1;
  held             : array[Id] of boolean;

  channel          : array[Channel] of Fifo;

  flow             : array[Context] of Flow;
  given            : array[Id] of boolean;
  reloaded         : boolean;

-- ------------------------------------------------------------------
-- Channels
-- ------------------------------------------------------------------
function Empty(): Message;
var m: Message;
begin
  undefine m;
  m.full := false;
  return m;
end;

procedure Send(ch: Channel; var m: Message);
begin
  m.full := true;
  if !channel[ch][0].full then
    channel[ch][0] := m;
  else
    assert !channel[ch][1].full "message sent into a full channel";
    channel[ch][1] := m;
  end;
end;

procedure Take(ch: Channel);
begin
  channel[ch][0] := channel[ch][1];
  channel[ch][1] := Empty();
end;

procedure Unexpected(m: Message);
begin
  error "message not expected in this state";
end;

function InFlight(): boolean;
begin
  return exists c: Context do reply[c].full end;
end;

function Idle(): boolean;
begin
  return !InFlight()
       & (forall c: Context do !context[c].parked end)
       & (forall ch: Channel do !channel[ch][0].full end)
       & queue_count = 0 & subset_step = SubsetIdle & insert_step = InsertIdle
       & !flushing & !flush_seen;
end;

-- ------------------------------------------------------------------
-- Store, bucket and allocator
-- ------------------------------------------------------------------
-- Each answers in the step that asks it.

function Store(m: Message): Message;
var r: Message;
begin
  r := Empty();
  switch m.kind
    case StoreRead:
      r.kind := StoreData;
      r.set := store[m.id];
    case StoreWrite:
      if m.id = 0 then
        Unexpected(m);
      end;
      store[m.id] := m.set;
      r.kind := Written;
  else
    Unexpected(m);
  end;
  return r;
end;

function Bucket(m: Message): Message;
var r: Message; free_slot: boolean; slot: Slot;
begin
  r := Empty();
  switch m.kind
    case Probe:
      r.kind := Candidate;
      r.flag := false;
      for s: Slot do
        if bucket_valid[s] then
          if bucket_signature[s] = m.signature then
            r.flag := true;
            r.id := bucket_id[s];
          end;
        end;
      end;
    case Insert:
      if !(exists s: Slot do bucket_valid[s] & bucket_signature[s] = m.signature end) then
        free_slot := false;
        for s: Slot do
          if !free_slot & !bucket_valid[s] then
            free_slot := true;
            slot := s;
          end;
        end;
        if !free_slot then
          slot := bucket_pointer;
          bucket_pointer := 1 - bucket_pointer;
        end;
        bucket_valid[slot] := true;
        bucket_signature[slot] := m.signature;
        bucket_id[slot] := m.id;
      end;
      r.kind := Written;
    case ClearSlots:
      for s: Slot do
        bucket_valid[s] := false;
        undefine bucket_signature[s];
        undefine bucket_id[s];
      end;
      r.kind := Written;
  else
    Unexpected(m);
  end;
  return r;
end;

procedure SkipHeld();
begin
  while next_free <= LAST_ID & held[next_free] do
    next_free := next_free + 1;
  end;
  if next_free > LAST_ID then
    allocator_step := AllocatorEmpty;
  else
    allocator_step := AllocatorReady;
  end;
end;

function Allocator(m: Message): Message;
var r: Message; id: Id;
begin
  r := Empty();
  switch m.kind
    case Allocate:
      if allocator_step != AllocatorReady then
        Unexpected(m);
      end;
      id := next_free;
      assert !given[id] "id given twice in one epoch";
      for k: Context do
        if context[k].active then
          assert context[k].id != id "id given while a context holds it";
        end;
      end;
      given[id] := true;
      next_free := id + 1;
      SkipHeld();
      r.kind := Given;
      r.id := id;
      r.flag := allocator_step = AllocatorEmpty;
    case NewEpoch:
      for i: Id do
        held[i] := m.held[i];
        given[i] := false;
        -- ids nobody holds are dead until given again
        if i != 0 & !held[i] then
          undefine store[i];
        end;
      end;
      next_free := 1;
      SkipHeld();
      r.kind := Written;
  else
    Unexpected(m);
  end;
  return r;
end;

-- ------------------------------------------------------------------
-- Insert unit handshakes
-- ------------------------------------------------------------------
-- Done tells the subset unit of the flush in the same message, so it
-- never starts a miss that would reach the insert unit during a flush.
procedure Finish();
var m: Message;
begin
  if last then
    m := Empty();
    m.kind := FlushRequest;
    Send(FlushPort, m);
    insert_step := InsertFlushing;
  else
    insert_step := InsertIdle;
  end;
  m := Empty();
  m.kind := Done;
  m.flag := last;
  Send(ToSubset, m);
  undefine last;
  undefine taken;
  undefine filled;
end;

procedure InsertHears(m: Message);
var request: Message; answer: Message;
begin
  switch m.kind
    case Taken:
      if insert_step != InsertAnswering then
        Unexpected(m);
      end;
      if taken then
        Unexpected(m);
      end;
      taken := true;
      if filled then
        Finish();
      end;
    case FillDone:
      if insert_step != InsertAnswering then
        Unexpected(m);
      end;
      if filled then
        Unexpected(m);
      end;
      filled := true;
      if taken then
        Finish();
      end;
    case FlushDone:
      if insert_step != InsertFlushing then
        Unexpected(m);
      end;
      request := Empty();
      request.kind := ClearSlots;
      answer := Bucket(request);
      request := m;
      request.kind := NewEpoch;
      answer := Allocator(request);
      answer := Empty();
      answer.kind := FlushEnd;
      Send(FlushPort, answer);
      answer := Empty();
      answer.kind := FlushOver;
      Send(ToSubset, answer);
      insert_step := InsertIdle;
  else
    Unexpected(m);
  end;
end;

-- ------------------------------------------------------------------
-- Checks at retirement
-- ------------------------------------------------------------------
procedure Retire(c: Context; named: NfaSet; accept: boolean; offset: Offset);
begin
  assert flow[c].pending "a byte retired that was never taken";
  assert offset + 1 = flow[c].length "bytes of a context retired out of order";
  assert named = flow[c].expected "context id names a set the NFA does not give";
  assert accept = Accepting(flow[c].expected) "record does not follow the NFA";
  flow[c].pending := false;
  if !flow[c].open then
    undefine flow[c].length;
    undefine flow[c].expected;
  end;
end;

-- ------------------------------------------------------------------
-- Lookup unit
-- ------------------------------------------------------------------
-- L0 and L1 are one step, the answer waits in reply until L3.
ruleset c: Context; class: Class; start: boolean; flow_end: boolean do
  rule "lookup takes a byte"
    enable & !flushing
    & !context[c].parked & !context[c].looking
    & (start -> (!flow[c].open | flow[c].length = FLOW_BYTES))
    & (!start -> (flow[c].open & flow[c].length < FLOW_BYTES))
  ==>
  var m: Message; hit: boolean;
  begin
    assert !flow[c].pending "two bytes of one context in flight";
    m := Empty();
    m.full := true;
    m.context := c;
    m.class := class;
    m.start := start;
    m.flow_end := flow_end;
    if start then
      m.id := 0;
    else
      m.id := context[c].id;
    end;

    hit := false;
    for w: Way do
      if !hit & cache_valid[w] then
        if cache[w].key_id = m.id & cache[w].class = class then
          hit := true;
          m.next_id := cache[w].next_id;
          m.flag := cache[w].accept;
        end;
      end;
    end;
    if hit then
      m.kind := Hit;
    else
      m.kind := Miss;
    end;
    reply[c] := m;
    context[c].looking := true;

    if start then
      flow[c].expected := NextSet(START_SET, class);
      flow[c].length := 1;
    else
      flow[c].expected := NextSet(flow[c].expected, class);
      flow[c].length := flow[c].length + 1;
    end;
    flow[c].open := !flow_end;
    flow[c].pending := true;
  end;
end;

ruleset c: Context do
  rule "lookup retires"
    reply[c].full
  ==>
  var m: Message; offset: Offset;
  begin
    m := reply[c];
    reply[c] := Empty();
    if !context[c].looking then
      Unexpected(m);
    end;
    context[c].looking := false;
    if m.start then
      offset := 0;
    else
      offset := context[c].offset;
    end;

    switch m.kind
      case Hit:
        assert given[m.next_id] "context takes an id of an earlier epoch";
        Retire(c, store[m.next_id], m.flag, offset);
        context[c].active := !m.flow_end;
        if m.flow_end then
          undefine context[c].id;
          undefine context[c].offset;
        else
          context[c].id := m.next_id;
          context[c].offset := offset + 1;
        end;
      case Miss:
        context[c].parked := true;
        context[c].parked_end := m.flow_end;
        context[c].active := true;
        context[c].id := m.id;
        context[c].offset := offset;
        assert queue_count < QUEUE_DEPTH "miss queue overflow";
        queue[queue_count].context := c;
        queue[queue_count].key_id := m.id;
        queue[queue_count].class := m.class;
        queue_count := queue_count + 1;
    else
      Unexpected(m);
    end;
  end;
end;

-- result_ready and fill_done are seen by the insert unit in the same step
rule "lookup takes a result"
  channel[ResultPort][0].full
==>
var m: Message; c: Context; answer: Message;
begin
  m := channel[ResultPort][0];
  Take(ResultPort);
  c := m.context;
  if m.kind != Result | !context[c].parked then
    Unexpected(m);
  end;
  assert given[m.id] "context takes an id of an earlier epoch";
  Retire(c, store[m.id], m.flag, context[c].offset);
  context[c].parked := false;
  context[c].active := !context[c].parked_end;
  if context[c].parked_end then
    undefine context[c].id;
    undefine context[c].offset;
  else
    context[c].id := m.id;
    context[c].offset := context[c].offset + 1;
  end;
  undefine context[c].parked_end;
  answer := Empty();
  answer.kind := Taken;
  InsertHears(answer);
end;

rule "lookup fills the cache"
  channel[FillPort][0].full
==>
var m: Message; chosen: boolean; way: Way; answer: Message;
begin
  m := channel[FillPort][0];
  Take(FillPort);
  if m.kind != Fill then
    Unexpected(m);
  end;

  -- the way holding the key, else an invalid way, else the victim
  chosen := false;
  for w: Way do
    if !chosen & cache_valid[w] then
      if cache[w].key_id = m.id & cache[w].class = m.class then
        chosen := true;
        way := w;
      end;
    end;
  end;
  for w: Way do
    if !chosen & !cache_valid[w] then
      chosen := true;
      way := w;
    end;
  end;
  if !chosen then
    way := victim;
    victim := 1 - victim;
  end;

  cache[way].key_id := m.id;
  cache[way].class := m.class;
  cache[way].next_id := m.next_id;
  cache[way].accept := m.flag;
  cache_valid[way] := true;
  answer := Empty();
  answer.kind := FillDone;
  InsertHears(answer);
end;

rule "lookup hears the flush port"
  channel[FlushPort][0].full
==>
var m: Message;
begin
  m := channel[FlushPort][0];
  Take(FlushPort);
  switch m.kind
    case FlushRequest:
      if flushing then
        Unexpected(m);
      end;
      flushing := true;
      flush_done := false;
    case FlushEnd:
      if !flushing | !flush_done then
        Unexpected(m);
      end;
      flushing := false;
      flush_done := false;
  else
    Unexpected(m);
  end;
end;

rule "lookup flushes the cache"
  flushing & !flush_done & !InFlight()
==>
var m: Message;
begin
  for w: Way do
    cache_valid[w] := false;
    undefine cache[w];
  end;
  m := Empty();
  m.kind := FlushDone;
  for i: Id do
    m.held[i] := false;
  end;
  for k: Context do
    if context[k].active then
      if context[k].id != 0 then
        m.held[context[k].id] := true;
      end;
    end;
  end;
  flush_done := true;
  InsertHears(m);
end;

-- ------------------------------------------------------------------
-- Subset construction
-- ------------------------------------------------------------------
rule "subset starts a miss"
  subset_step = SubsetIdle & queue_count > 0 & !flush_seen
==>
var request: Message; data: Message; m: Message;
begin
  request := Empty();
  request.kind := StoreRead;
  request.id := queue[0].key_id;
  data := Store(request);

  m := Empty();
  m.kind := Next;
  m.context := queue[0].context;
  m.id := queue[0].key_id;
  m.class := queue[0].class;
  m.set := NextSet(data.set, queue[0].class);
  Send(ToInsert, m);

  for i: QueueIndex do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
  subset_step := SubsetWaiting;
end;

rule "subset hears the insert unit"
  channel[ToSubset][0].full
==>
var m: Message;
begin
  m := channel[ToSubset][0];
  Take(ToSubset);
  switch m.kind
    case Done:
      if subset_step != SubsetWaiting then
        Unexpected(m);
      end;
      subset_step := SubsetIdle;
      flush_seen := m.flag;
    case FlushOver:
      if !flush_seen then
        Unexpected(m);
      end;
      flush_seen := false;
  else
    Unexpected(m);
  end;
end;

-- ------------------------------------------------------------------
-- Set hash and insert
-- ------------------------------------------------------------------
rule "insert takes a set"
  channel[ToInsert][0].full
==>
var m: Message; request: Message; answer: Message; found: boolean; result_id: Id;
begin
  m := channel[ToInsert][0];
  Take(ToInsert);
  if m.kind != Next | insert_step != InsertIdle then
    Unexpected(m);
  end;

  -- bucket, then a full compare of the candidate
  request := Empty();
  request.kind := Probe;
  request.signature := SignatureOf(m.set);
  answer := Bucket(request);
  found := false;
  if answer.flag then
    result_id := answer.id;
    request := Empty();
    request.kind := StoreRead;
    request.id := result_id;
    answer := Store(request);
    found := answer.set = m.set;
  end;

  -- allocate, store, insert
  if found then
    last := false;
  else
    request := Empty();
    request.kind := Allocate;
    answer := Allocator(request);
    result_id := answer.id;
    last := answer.flag;
    request := Empty();
    request.kind := StoreWrite;
    request.id := result_id;
    request.set := m.set;
    answer := Store(request);
    request := Empty();
    request.kind := Insert;
    request.id := result_id;
    request.signature := SignatureOf(m.set);
    answer := Bucket(request);
  end;

  -- result and fill leave together
  answer := Empty();
  answer.kind := Result;
  answer.context := m.context;
  answer.id := result_id;
  answer.flag := Accepting(m.set);
  Send(ResultPort, answer);
  answer := Empty();
  answer.kind := Fill;
  answer.id := m.id;
  answer.class := m.class;
  answer.next_id := result_id;
  answer.flag := Accepting(m.set);
  Send(FillPort, answer);
  taken := false;
  filled := false;
  insert_step := InsertAnswering;
end;


-- ------------------------------------------------------------------
-- Host
-- ------------------------------------------------------------------
-- Enable is cleared only with the engine idle. Draining after a clear
-- looks the same as a pause in traffic and is left to the cycle model.
rule "clear enable"
  enable & Idle()
==>
begin
  enable := false;
end;

-- A table load leaves every id, cache way and bucket slot built from
-- the old tables undefined, so any later use of one is an error.
rule "load tables"
  !enable & Idle() & !reloaded
==>
begin
  for w: Way do
    undefine cache[w];
  end;
  for s: Slot do
    undefine bucket_signature[s];
    undefine bucket_id[s];
  end;
  for k: Context do
    undefine context[k].id;
    undefine context[k].offset;
    undefine flow[k].expected;
  end;
  for i: Id do
    if i != 0 then
      undefine store[i];
    end;
  end;
  reloaded := true;
end;

rule "set enable"
  !enable & Idle()
==>
begin
  enable := true;
  for w: Way do
    cache_valid[w] := false;
    undefine cache[w];
  end;
  for k: Context do
    context[k].active := false;
    undefine context[k].id;
    undefine context[k].offset;
    flow[k].open := false;
    undefine flow[k].length;
    undefine flow[k].expected;
  end;
  for s: Slot do
    bucket_valid[s] := false;
    undefine bucket_signature[s];
    undefine bucket_id[s];
  end;
  for i: Id do
    held[i] := false;
    given[i] := false;
    if i != 0 then
      undefine store[i];
    end;
  end;
  next_free := 1;
  allocator_step := AllocatorReady;
  reloaded := false;
end;

-- ------------------------------------------------------------------
-- Reset
-- ------------------------------------------------------------------
startstate
begin
  for k: Context do
    undefine context[k];
    context[k].active := false;
    context[k].parked := false;
    context[k].looking := false;
    reply[k] := Empty();
    undefine flow[k];
    flow[k].open := false;
    flow[k].pending := false;
  end;
  for w: Way do
    undefine cache[w];
    cache_valid[w] := false;
  end;
  victim := 0;
  flushing := false;
  flush_done := false;
  enable := true;
  undefine queue;
  queue_count := 0;
  subset_step := SubsetIdle;
  flush_seen := false;
  insert_step := InsertIdle;
  undefine last;
  undefine taken;
  undefine filled;
  undefine store;
  store[0] := START_SET;
  for s: Slot do
    bucket_valid[s] := false;
    undefine bucket_signature[s];
    undefine bucket_id[s];
  end;
  bucket_pointer := 0;
  allocator_step := AllocatorReady;
  next_free := 1;
  for i: Id do
    held[i] := false;
    given[i] := false;
  end;
  for ch: Channel do
    channel[ch][0] := Empty();
    channel[ch][1] := Empty();
  end;
  reloaded := false;
end;

-- ------------------------------------------------------------------
-- Properties
-- ------------------------------------------------------------------
invariant "context id names the set of its bytes"
  forall c: Context do
    (context[c].active & !flow[c].pending & !reloaded)
      -> store[context[c].id] = flow[c].expected
  end;

invariant "context holds an id exactly while its flow is open"
  forall c: Context do
    !flow[c].pending -> context[c].active = flow[c].open
  end;

invariant "context holds only ids of this epoch"
  forall c: Context do
    (context[c].active & !reloaded)
      -> (context[c].id = 0 | given[context[c].id] | held[context[c].id])
  end;

invariant "held ids are never given"
  forall i: Id do
    held[i] -> !given[i]
  end;

invariant "cache entries name ids of this epoch"
  forall w: Way do
    (cache_valid[w] & !reloaded)
      -> ((cache[w].key_id = 0 | given[cache[w].key_id] | held[cache[w].key_id])
          & given[cache[w].next_id])
  end;

invariant "cache entries follow the NFA"
  forall w: Way do
    (cache_valid[w] & !reloaded)
      -> (NextSet(store[cache[w].key_id], cache[w].class) = store[cache[w].next_id]
          & cache[w].accept = Accepting(store[cache[w].next_id]))
  end;

invariant "one way per key"
  !reloaded -> !(cache_valid[0] & cache_valid[1]
    & cache[0].key_id = cache[1].key_id & cache[0].class = cache[1].class);

invariant "bucket slots name ids of this epoch"
  forall s: Slot do
    (bucket_valid[s] & !reloaded)
      -> (given[bucket_id[s]] & SignatureOf(store[bucket_id[s]]) = bucket_signature[s])
  end;

-- ------------------------------------------------------------------
-- Coverage
-- ------------------------------------------------------------------
cover "flush with a miss queued"
  flushing & queue_count > 0;

cover "flush waits for a lookup in flight"
  flushing & !flush_done & InFlight();

cover "result taken before its fill"
  insert_step = InsertAnswering & taken & !filled;

cover "fill done before its result is taken"
  insert_step = InsertAnswering & filled & !taken;

cover "lookup answered between result and fill"
  insert_step = InsertAnswering & taken & !filled
  & (exists c: Context do reply[c].full & reply[c].kind = Miss end);

cover "enable set after a table load"
  reloaded & !enable & Idle();
