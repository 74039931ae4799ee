-- ==================================================================
-- pipeline.m
-- Lookup pipeline and miss engine, cycle by cycle
-- ==================================================================

-- Left out to keep the search under five minutes: the match FIFO (a
-- result is taken in the cycle it is offered and issue never waits for
-- free entries), flows longer than two bytes, bytes still held in the
-- unpacker when enable clears, and a second table set (a table load
-- instead leaves all state built from the old tables undefined). With
-- at most two held ids the allocator skip settles in two cycles, so a
-- slower skip is not seen.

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
  FreeId     : 1..LAST_ID + 1;
  Class      : 0..LAST_CLASS;
  NfaSet     : 0..LAST_SET;
  Way        : 0..1;
  Slot       : 0..1;
  Signature  : 0..2;
  Offset     : 0..FLOW_BYTES;
  Recent     : 0..3;
  QueueCount : 0..QUEUE_DEPTH;
  QueueIndex : 0..QUEUE_DEPTH - 1;

-- ------------------------------------------------------------------
-- Abstract NFA
-- ------------------------------------------------------------------
-- Positions p and q with follow[p] = {p, q}, follow[q] = {p},
-- reach[0] = {p, q}, reach[1] = {q}, accept {q} and start {p}. Sets are
-- 0 (empty), 1 {p}, 2 {q} and 3 {p, q}. The start set is id 0 and never
-- enters a bucket, so reaching it again takes a new id.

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

function WalkCycles(current: NfaSet): 0..1;
begin
  if current = 0 then return 0; else return 1; end;
end;

-- ------------------------------------------------------------------
-- Design state
-- ------------------------------------------------------------------
type
  ContextState : record
    id         : Id;
    offset     : Offset;
    parked     : boolean;
    parked_end : boolean;
    active     : boolean;
    recent     : Recent;
  end;

  Pick : record
    valid    : boolean;
    context  : Context;
    class    : Class;
    start    : boolean;
    flow_end : boolean;
  end;

  Lookup : record
    valid    : boolean;
    context  : Context;
    key_id   : Id;
    class    : Class;
    offset   : Offset;
    flow_end : boolean;
    hit      : boolean;
    next_id  : Id;
    accept   : boolean;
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

  MissStep : enum {
    MissIdle, MissStoreRead, MissSetRegister, MissWalk, MissFold,
    MissBucket, MissCompare, MissDecide, MissAnswer
  };

  Miss : record
    step            : MissStep;
    walk_left       : 0..1;
    context         : Context;
    key_id          : Id;
    class           : Class;
    current         : NfaSet;
    target          : NfaSet;
    candidate_valid : boolean;
    candidate       : Id;
    found           : boolean;
    result_id       : Id;
    accept          : boolean;
    last            : boolean;
    result_valid    : boolean;
    fill_valid      : boolean;
  end;

  FillStep : enum { FillNone, FillRead, FillModify, FillWrite };

  Design : record
    enable           : boolean;
    context          : array[Context] of ContextState;
    pick             : Pick;
    l2               : Lookup;
    l3               : Lookup;
    cache            : array[Way] of CacheWay;
    cache_valid      : array[Way] of boolean;
    victim           : Way;
    fill_step        : FillStep;
    fill_way         : Way;
    fill_flip        : boolean;
    queue            : array[QueueIndex] of MissEntry;
    queue_count      : QueueCount;
    miss             : Miss;
    store            : array[Id] of NfaSet;
    bucket_signature : array[Slot] of Signature;
    bucket_id        : array[Slot] of Id;
    bucket_valid     : array[Slot] of boolean;
    bucket_pointer   : Slot;
    next_free        : FreeId;
    held             : array[Id] of boolean;
    flush_request    : boolean;
  end;

  -- what the NFA gives for the bytes taken so far
  Flow : record
    open     : boolean;
    length   : Offset;
    expected : NfaSet;
    pending  : boolean;
  end;

var
  d        : Design;
  flow     : array[Context] of Flow;
  given    : array[Id] of boolean;
  reloaded : boolean;

-- ------------------------------------------------------------------
-- Conditions
-- ------------------------------------------------------------------
function FillBlocksIssue(): boolean;
begin
  return (d.miss.fill_valid & d.fill_step = FillNone) | d.fill_step = FillModify;
end;

function IssueAllowed(): boolean;
begin
  return !d.flush_request & !FillBlocksIssue();
end;

function Idle(): boolean;
begin
  return !d.pick.valid & !d.l2.valid & !d.l3.valid
       & (forall c: Context do !d.context[c].parked end)
       & d.queue_count = 0 & d.miss.step = MissIdle & !d.flush_request;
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
-- One core clock edge
-- ------------------------------------------------------------------
procedure Clock();
var
  o         : Design;
  c         : Context;
  key       : Id;
  fill_done : boolean;
  chosen    : boolean;
  sig       : Signature;
  slot      : Slot;
  free_slot : boolean;
begin
  o := d;

  -- recent picks
  for k: Context do
    if o.context[k].recent > 0 then
      d.context[k].recent := o.context[k].recent - 1;
    end;
  end;

  -- L0 issues nothing unless a pick follows
  d.pick.valid := false;
  undefine d.pick.context;
  undefine d.pick.class;
  undefine d.pick.start;
  undefine d.pick.flow_end;

  -- L1: key, set read, hit
  -- The word and valid bits sampled at this edge decide the hit, so the
  -- compare is made here and L2 only carries it.
  assert !(o.pick.valid & o.fill_step = FillRead) "lookup and fill read the bank together";
  assert !(o.pick.valid & o.fill_step = FillWrite) "lookup reads the bank the fill writes";
  if o.pick.valid then
    c := o.pick.context;
    d.l2.valid := true;
    d.l2.context := c;
    d.l2.class := o.pick.class;
    d.l2.flow_end := o.pick.flow_end;
    if o.pick.start then
      d.l2.key_id := 0;
      d.l2.offset := 0;
    else
      d.l2.key_id := o.context[c].id;
      d.l2.offset := o.context[c].offset;
    end;
    key := d.l2.key_id;
    d.l2.hit := false;
    undefine d.l2.next_id;
    undefine d.l2.accept;
    for w: Way do
      if !d.l2.hit & o.cache_valid[w] then
        if o.cache[w].key_id = key & o.cache[w].class = o.pick.class then
          d.l2.hit := true;
          d.l2.next_id := o.cache[w].next_id;
          d.l2.accept := o.cache[w].accept;
        end;
      end;
    end;
  else
    undefine d.l2;
    d.l2.valid := false;
  end;

  -- L2
  d.l3 := o.l2;

  -- L3: retire a hit or park a miss
  if o.l3.valid then
    c := o.l3.context;
    assert !o.context[c].parked "lookup retires for a parked context";
    if o.l3.hit then
      assert given[o.l3.next_id] "context takes an id of an earlier epoch";
      Retire(c, o.store[o.l3.next_id], o.l3.accept, o.l3.offset);
      d.context[c].active := !o.l3.flow_end;
      if o.l3.flow_end then
        undefine d.context[c].id;
        undefine d.context[c].offset;
      else
        d.context[c].id := o.l3.next_id;
        d.context[c].offset := o.l3.offset + 1;
      end;
    else
      d.context[c].parked := true;
      d.context[c].parked_end := o.l3.flow_end;
      d.context[c].id := o.l3.key_id;
      d.context[c].offset := o.l3.offset;
      d.context[c].active := true;
      assert o.queue_count < QUEUE_DEPTH "miss queue overflow";
    end;
  end;

  -- Result to the context
  if o.miss.result_valid then
    c := o.miss.context;
    assert o.context[c].parked "result for a context that is not parked";
    assert !(o.l3.valid & o.l3.context = c) "result and lookup write one context";
    assert given[o.miss.result_id] "context takes an id of an earlier epoch";
    Retire(c, o.store[o.miss.result_id], o.miss.accept, o.context[c].offset);
    d.context[c].parked := false;
    undefine d.context[c].parked_end;
    d.context[c].active := !o.context[c].parked_end;
    if o.context[c].parked_end then
      undefine d.context[c].id;
      undefine d.context[c].offset;
    else
      d.context[c].id := o.miss.result_id;
      d.context[c].offset := o.context[c].offset + 1;
    end;
    d.miss.result_valid := false;
  end;

  -- Fill read-modify-write
  fill_done := false;
  switch o.fill_step
    case FillNone:
      if o.miss.fill_valid then
        d.fill_step := FillRead;
      end;
    case FillRead:
      d.fill_step := FillModify;
    case FillModify:
      -- way holding the key, else an invalid way, else the victim
      chosen := false;
      d.fill_flip := false;
      for w: Way do
        if !chosen & o.cache_valid[w] then
          if o.cache[w].key_id = o.miss.key_id & o.cache[w].class = o.miss.class then
            chosen := true;
            d.fill_way := w;
          end;
        end;
      end;
      for w: Way do
        if !chosen & !o.cache_valid[w] then
          chosen := true;
          d.fill_way := w;
        end;
      end;
      if !chosen then
        d.fill_way := o.victim;
        d.fill_flip := true;
      end;
      d.fill_step := FillWrite;
    case FillWrite:
      d.cache[o.fill_way].key_id := o.miss.key_id;
      d.cache[o.fill_way].class := o.miss.class;
      d.cache[o.fill_way].next_id := o.miss.result_id;
      d.cache[o.fill_way].accept := o.miss.accept;
      d.cache_valid[o.fill_way] := true;
      if o.fill_flip then
        d.victim := 1 - o.victim;
      end;
      fill_done := true;
      d.fill_step := FillNone;
      undefine d.fill_way;
      undefine d.fill_flip;
  end;

  -- Allocator skips held ids
  if o.next_free <= LAST_ID then
    if o.held[o.next_free] then
      d.next_free := o.next_free + 1;
    end;
  end;

  -- Miss engine
  switch o.miss.step
    case MissIdle:
      if o.queue_count > 0 & !o.flush_request then
        d.miss.step := MissStoreRead;
        d.miss.context := o.queue[0].context;
        d.miss.key_id := o.queue[0].key_id;
        d.miss.class := o.queue[0].class;
      end;
    case MissStoreRead:
      d.miss.current := o.store[o.miss.key_id];
      d.miss.step := MissSetRegister;
    case MissSetRegister:
      d.miss.walk_left := WalkCycles(o.miss.current);
      d.miss.step := MissWalk;
    case MissWalk:
      if o.miss.walk_left = 0 then
        d.miss.target := NextSet(o.miss.current, o.miss.class);
        undefine d.miss.walk_left;
        d.miss.step := MissFold;
      else
        d.miss.walk_left := o.miss.walk_left - 1;
      end;
    case MissFold:
      d.miss.step := MissBucket;
    case MissBucket:
      sig := SignatureOf(o.miss.target);
      d.miss.candidate_valid := false;
      for s: Slot do
        if o.bucket_valid[s] then
          if o.bucket_signature[s] = sig then
            d.miss.candidate_valid := true;
            d.miss.candidate := o.bucket_id[s];
          end;
        end;
      end;
      d.miss.step := MissCompare;
    case MissCompare:
      d.miss.found := false;
      if o.miss.candidate_valid then
        d.miss.found := o.store[o.miss.candidate] = o.miss.target;
      end;
      d.miss.step := MissDecide;
    case MissDecide:
      d.miss.accept := Accepting(o.miss.target);
      if o.miss.found then
        d.miss.result_id := o.miss.candidate;
        d.miss.last := false;
      else
        -- allocate
        assert o.next_free <= LAST_ID "a miss found no free id";
        assert !o.held[o.next_free] "allocator hands out a held id";
        key := o.next_free;
        assert !given[key] "id given twice in one epoch";
        for k: Context do
          if o.context[k].active then
            assert o.context[k].id != key "id given while a context holds it";
          end;
        end;
        given[key] := true;
        d.miss.result_id := key;
        d.store[key] := o.miss.target;
        d.next_free := key + 1;
        d.miss.last := forall i: Id do i <= key | o.held[i] end;

        -- insert unless the signature is present
        sig := SignatureOf(o.miss.target);
        if !(exists s: Slot do o.bucket_valid[s] & o.bucket_signature[s] = sig end) then
          free_slot := false;
          for s: Slot do
            if !free_slot & !o.bucket_valid[s] then
              free_slot := true;
              slot := s;
            end;
          end;
          if !free_slot then
            slot := o.bucket_pointer;
            d.bucket_pointer := 1 - o.bucket_pointer;
          end;
          d.bucket_valid[slot] := true;
          d.bucket_signature[slot] := sig;
          d.bucket_id[slot] := key;
        end;
      end;
      undefine d.miss.current;
      undefine d.miss.candidate_valid;
      undefine d.miss.candidate;
      undefine d.miss.found;
      d.miss.result_valid := true;
      d.miss.fill_valid := true;
      d.miss.step := MissAnswer;
    case MissAnswer:
      if fill_done then
        d.miss.fill_valid := false;
      end;
      -- flush after the last free id, once result and fill are done
      if o.miss.last & !d.miss.result_valid & !d.miss.fill_valid then
        d.flush_request := true;
      end;
      if !d.miss.result_valid & !d.miss.fill_valid then
        undefine d.miss;
        d.miss.step := MissIdle;
        d.miss.result_valid := false;
        d.miss.fill_valid := false;
      end;
  end;

  -- Miss queue, pop then push
  if o.miss.step = MissIdle & d.miss.step = MissStoreRead then
    for i: QueueIndex do
      if i + 1 < o.queue_count then
        d.queue[i] := o.queue[i + 1];
      end;
    end;
    d.queue_count := o.queue_count - 1;
    undefine d.queue[d.queue_count];
  end;
  if o.l3.valid & !o.l3.hit then
    d.queue[d.queue_count].context := o.l3.context;
    d.queue[d.queue_count].key_id := o.l3.key_id;
    d.queue[d.queue_count].class := o.l3.class;
    d.queue_count := d.queue_count + 1;
  end;

  -- Epoch flush once L1 to L3 are empty
  if o.flush_request & !o.pick.valid & !o.l2.valid & !o.l3.valid then
    for w: Way do
      d.cache_valid[w] := false;
      undefine d.cache[w];
    end;
    for i: Id do
      d.held[i] := false;
      given[i] := false;
    end;
    for k: Context do
      if o.context[k].active then
        if o.context[k].id != 0 then
          d.held[o.context[k].id] := true;
        end;
      end;
    end;
    for s: Slot do
      d.bucket_valid[s] := false;
      undefine d.bucket_signature[s];
      undefine d.bucket_id[s];
    end;
    for i: Id do
      if i != 0 & !d.held[i] then
        undefine d.store[i];
      end;
    end;
    d.next_free := 1;
    d.flush_request := false;
  end;
end;

-- ------------------------------------------------------------------
-- L0 pick, one byte from the unpacker
-- ------------------------------------------------------------------
procedure Issue(c: Context; class: Class; start: boolean; flow_end: boolean);
begin
  assert !flow[c].pending "two bytes of one context in flight";
  d.pick.valid := true;
  d.pick.context := c;
  d.pick.class := class;
  d.pick.start := start;
  d.pick.flow_end := flow_end;
  d.context[c].recent := 3;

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

-- ------------------------------------------------------------------
-- Rules
-- ------------------------------------------------------------------
rule "cycle"
  true
==>
begin
  Clock();
end;

ruleset c: Context; class: Class; start: boolean; flow_end: boolean do
  rule "cycle with a byte"
    d.enable
    & IssueAllowed() & !d.context[c].parked & d.context[c].recent = 0
    & (start -> (!flow[c].open | flow[c].length = FLOW_BYTES))
    & (!start -> (flow[c].open & flow[c].length < FLOW_BYTES))
  ==>
  begin
    Clock();
    Issue(c, class, start, flow_end);
  end;
end;

-- Bytes already held when enable clears look the same as bytes taken
-- just before, so the unpacker is empty from the clear on.
rule "clear enable"
  d.enable
==>
begin
  d.enable := false;
end;

-- A table load leaves every id, cache way and bucket slot built from
-- the old tables undefined, so any later use of one is an error.
rule "load tables"
  !d.enable & Idle() & !reloaded
==>
begin
  Clock();
  for w: Way do
    undefine d.cache[w];
  end;
  for s: Slot do
    undefine d.bucket_signature[s];
    undefine d.bucket_id[s];
  end;
  for k: Context do
    undefine d.context[k].id;
    undefine d.context[k].offset;
    undefine flow[k].expected;
  end;
  for i: Id do
    if i != 0 then
      undefine d.store[i];
    end;
  end;
  reloaded := true;
end;

rule "set enable"
  !d.enable & Idle()
==>
begin
  Clock();
  d.enable := true;
  for w: Way do
    d.cache_valid[w] := false;
    undefine d.cache[w];
  end;
  for k: Context do
    d.context[k].active := false;
    undefine d.context[k].id;
    undefine d.context[k].offset;
    flow[k].open := false;
    undefine flow[k].length;
    undefine flow[k].expected;
  end;
  for s: Slot do
    d.bucket_valid[s] := false;
    undefine d.bucket_signature[s];
    undefine d.bucket_id[s];
  end;
  for i: Id do
    d.held[i] := false;
    given[i] := false;
    if i != 0 then
      undefine d.store[i];
    end;
  end;
  d.next_free := 1;
  reloaded := false;
end;

-- ------------------------------------------------------------------
-- Reset
-- ------------------------------------------------------------------
startstate
begin
  undefine d;
  d.enable := true;
  for k: Context do
    d.context[k].parked := false;
    d.context[k].active := false;
    d.context[k].recent := 0;
    flow[k].open := false;
    flow[k].pending := false;
  end;
  d.pick.valid := false;
  d.l2.valid := false;
  d.l3.valid := false;
  for w: Way do
    d.cache_valid[w] := false;
  end;
  d.victim := 0;
  d.fill_step := FillNone;
  d.queue_count := 0;
  d.miss.step := MissIdle;
  d.miss.result_valid := false;
  d.miss.fill_valid := false;
  d.store[0] := START_SET;
  for s: Slot do
    d.bucket_valid[s] := false;
  end;
  d.bucket_pointer := 0;
  d.next_free := 1;
  for i: Id do
    d.held[i] := false;
    given[i] := false;
  end;
  d.flush_request := false;
  reloaded := false;
end;

-- ------------------------------------------------------------------
-- Properties
-- ------------------------------------------------------------------
invariant "context id names the set of its bytes"
  forall c: Context do
    (d.context[c].active & !flow[c].pending & !reloaded)
      -> d.store[d.context[c].id] = flow[c].expected
  end;

invariant "context holds an id exactly while its flow is open"
  forall c: Context do
    !flow[c].pending -> d.context[c].active = flow[c].open
  end;

invariant "context holds only ids of this epoch"
  forall c: Context do
    (d.context[c].active & !reloaded)
      -> (d.context[c].id = 0 | given[d.context[c].id] | d.held[d.context[c].id])
  end;

invariant "held ids are never given"
  forall i: Id do
    d.held[i] -> !given[i]
  end;

invariant "cache entries name ids of this epoch"
  forall w: Way do
    (d.cache_valid[w] & !reloaded)
      -> ((d.cache[w].key_id = 0 | given[d.cache[w].key_id] | d.held[d.cache[w].key_id])
          & given[d.cache[w].next_id])
  end;

invariant "cache entries follow the NFA"
  forall w: Way do
    (d.cache_valid[w] & !reloaded)
      -> (NextSet(d.store[d.cache[w].key_id], d.cache[w].class)
            = d.store[d.cache[w].next_id]
          & d.cache[w].accept = Accepting(d.store[d.cache[w].next_id]))
  end;

invariant "one way per key"
  !reloaded -> !(d.cache_valid[0] & d.cache_valid[1]
    & d.cache[0].key_id = d.cache[1].key_id & d.cache[0].class = d.cache[1].class);

invariant "bucket slots name ids of this epoch"
  forall s: Slot do
    (d.bucket_valid[s] & !reloaded)
      -> (given[d.bucket_id[s]] & SignatureOf(d.store[d.bucket_id[s]]) = d.bucket_signature[s])
  end;

invariant "one slot per signature"
  !reloaded -> !(d.bucket_valid[0] & d.bucket_valid[1] & d.bucket_signature[0] = d.bucket_signature[1]);

-- ------------------------------------------------------------------
-- Coverage
-- ------------------------------------------------------------------
cover "flush while a context holds an id"
  d.flush_request
  & (exists c: Context do d.context[c].active & !d.context[c].parked & d.context[c].id != 0 end);

cover "flush with a miss queued"
  d.flush_request & d.queue_count > 0;

cover "two ids held"
  d.held[1] & d.held[2] | d.held[1] & d.held[3] | d.held[2] & d.held[3];

cover "two misses queued"
  d.queue_count = QUEUE_DEPTH;

cover "lookup reads the set inside a fill"
  d.fill_step = FillModify & d.pick.valid;

cover "fill evicts the victim way"
  d.fill_step = FillWrite & d.fill_flip;

cover "bucket full"
  d.bucket_valid[0] & d.bucket_valid[1];

cover "enable set after a table load"
  reloaded & !d.enable & Idle();
