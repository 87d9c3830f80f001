-- SIZES

const
  KEYS: 4;
  BANKS: 4;
  STASH_SIZE: 2;
  KICK_SIZE: 2;
  QUEUE_SIZE: 4;
  FIFO_SIZE: 2;
  KICK_LIMIT_MAX: 2;
  SUM_MIN: -2;
  SUM_MAX: 1;
  COUNT_MAX: 3;
  STAGES: 6;
  UPDATES_IN_FLIGHT: 2;
  QUIESCE_CYCLES: 64;
  IDLE_CYCLES: 8;           -- bist_en waits this long after idle

type
  Key: 1..KEYS;
  KeyChoice: 0..KEYS;
  Bank: 0..BANKS-1;
  Way: 0..1;
  Sum: SUM_MIN..SUM_MAX;
  Count: 1..COUNT_MAX;
  StashIndex: 0..STASH_SIZE-1;
  KickIndex: 0..KICK_SIZE-1;
  QueueIndex: 0..QUEUE_SIZE-1;
  QueueCount: 0..QUEUE_SIZE;
  FifoCount: 0..FIFO_SIZE;
  Limit: 0..KICK_LIMIT_MAX;
  Stage: 1..STAGES;

  Payload: record
    key: Key;
    count: Count;
    sum: Sum;
  end;

  Slot: record
    valid: boolean;
    data: Payload;
  end;

  QueueEntry: record
    valid: boolean;
    bank: Bank;
    slot: Slot;
  end;

  StashState: enum { FREE, RESERVED, FULL };

  StashEntry: record
    state: StashState;
    data: Payload;
  end;

  KickEntry: record
    busy: boolean;
    generation: boolean;     -- flips at every allocation, kept while free
    live: boolean;
    data: Payload;
    way: Way;                -- way the record was evicted from
    steps: Limit;            -- evictions made, the chain start included
    pending: boolean;
    stash: StashIndex;
  end;

  Kind: enum { UPDATE, REINSERT, DRAIN };

  Operation: record
    valid: boolean;
    kind: Kind;
    key: Key;
    positive: boolean;       -- lane +1 or -1, fixed by the key
    entry: KickIndex;        -- reinsert
    generation: boolean;     -- reinsert
    stash: StashIndex;       -- drain
  end;

  Location: enum { NOWHERE, IN_SLOT, IN_STASH, IN_KICK };

-- STATE

var
  sram: array [Bank] of Slot;
  queue: array [QueueIndex] of QueueEntry;
  stash: array [StashIndex] of StashEntry;
  kick: array [KickIndex] of KickEntry;
  toggle: Way;
  limit: Limit;
  input: Operation;                        -- S0 request register
  pipe: array [Stage] of Operation;        -- SEL HASH READ DATA CMP ACC
  out_valid: boolean;                      -- OUT
  fifo: FifoCount;
  quiesce: boolean;

  -- reference state
  held: array [Key] of boolean;
  held_count: array [Key] of Count;
  held_sum: array [Key] of Sum;

-- KEY PROPERTIES

-- Every key hashes to bank 0 in way 0 and bank 2 in way 1, so three stored keys
-- already need a chain and the stash.
function Candidate(k: Key; w: Way): Bank;
begin
  if w = 0 then
    return 0;
  else
    return 2;
  end;
end;

function Fanin(k: Key): Count;
begin
  if k = 1 then
    return 3;
  elsif k = 4 then
    return 1;
  else
    return 2;
  end;
end;

function Saturate(s: Sum; positive: boolean): Sum;
begin
  if positive then
    if s = SUM_MAX then return SUM_MAX; else return s + 1; end;
  else
    if s = SUM_MIN then return SUM_MIN; else return s - 1; end;
  end;
end;

-- SLOT VIEW

function SlotView(b: Bank): Slot;
begin
  for i: QueueIndex do
    if queue[i].valid & queue[i].bank = b then
      return queue[i].slot;
    end;
  end;
  return sram[b];
end;

function SlotFull(b: Bank): boolean;
var s: Slot;
begin
  s := SlotView(b);
  return s.valid;
end;

function QueueUsed(): QueueCount;
var n: QueueCount;
begin
  n := 0;
  for i: QueueIndex do
    if queue[i].valid then n := n + 1; end;
  end;
  return n;
end;

procedure WriteSlot(b: Bank; s: Slot);
var done: boolean;
begin
  done := false;
  for i: QueueIndex do
    if !done & queue[i].valid & queue[i].bank = b then
      queue[i].slot := s;
      done := true;
    end;
  end;
  for i: QueueIndex do
    if !done & !queue[i].valid then
      queue[i].valid := true;
      queue[i].bank := b;
      queue[i].slot := s;
      done := true;
    end;
  end;
  if !done then
    error "write queue overflow";
  end;
end;

procedure StoreSlot(b: Bank; r: Payload);
var s: Slot;
begin
  s.valid := true;
  s.data := r;
  WriteSlot(b, s);
end;

procedure FreeSlot(b: Bank);
var s: Slot;
begin
  s.valid := false;
  undefine s.data;
  WriteSlot(b, s);
end;

-- Oldest first, at most two, never into a bank read this cycle.
procedure DrainQueue(read0: Bank; read1: Bank; reading: boolean);
var drained: 0..2;
    next: array [QueueIndex] of QueueEntry;
    n: QueueCount;
begin
  drained := 0;
  n := 0;
  for i: QueueIndex do
    undefine next[i];
    next[i].valid := false;
  end;
  for i: QueueIndex do
    if queue[i].valid then
      if drained < 2 & !(reading & (queue[i].bank = read0 | queue[i].bank = read1)) then
        sram[queue[i].bank] := queue[i].slot;
        drained := drained + 1;
      else
        next[n] := queue[i];
        n := n + 1;
      end;
    end;
  end;
  queue := next;
end;

-- LOOKUP

function Occurrences(k: Key): 0..8;
var n: 0..8;
    s: Slot;
begin
  n := 0;
  for b: Bank do
    s := SlotView(b);
    if s.valid & s.data.key = k then n := n + 1; end;
  end;
  for j: StashIndex do
    if stash[j].state = FULL & stash[j].data.key = k then n := n + 1; end;
  end;
  for e: KickIndex do
    if kick[e].busy & kick[e].live & kick[e].data.key = k then n := n + 1; end;
  end;
  return n;
end;

function FoundRecord(k: Key): Payload;
var s: Slot;
    r: Payload;
begin
  undefine r;
  for b: Bank do
    s := SlotView(b);
    if s.valid & s.data.key = k then r := s.data; end;
  end;
  for j: StashIndex do
    if stash[j].state = FULL & stash[j].data.key = k then r := stash[j].data; end;
  end;
  for e: KickIndex do
    if kick[e].busy & kick[e].live & kick[e].data.key = k then r := kick[e].data; end;
  end;
  return r;
end;

function MatchesReference(k: Key): boolean;
var r: Payload;
begin
  r := FoundRecord(k);
  return r.count = held_count[k] & r.sum = held_sum[k];
end;

function FreeKick(): 0..KICK_SIZE;
begin
  for e: KickIndex do
    if !kick[e].busy then return e; end;
  end;
  return KICK_SIZE;
end;

function FreeStash(): 0..STASH_SIZE;
begin
  for j: StashIndex do
    if stash[j].state = FREE then return j; end;
  end;
  return STASH_SIZE;
end;

procedure ClearKick(e: KickIndex);
var g: boolean;
begin
  g := kick[e].generation;
  undefine kick[e];
  kick[e].busy := false;
  kick[e].generation := g;
end;

procedure ClearStash(j: StashIndex);
begin
  undefine stash[j];
  stash[j].state := FREE;
end;

-- OPERATIONS AT COMMIT

procedure CommitUpdate(op: Operation);
var r: Payload;
    s: Slot;
    b: Bank;
    w: Way;
    e: 0..KICK_SIZE;
    j: 0..STASH_SIZE;
    complete: boolean;
    where: Location;
    place: 0..7;
begin
  where := NOWHERE;
  place := 0;
  for c: Bank do
    s := SlotView(c);
    if s.valid & s.data.key = op.key then where := IN_SLOT; place := c; end;
  end;
  for c: StashIndex do
    if stash[c].state = FULL & stash[c].data.key = op.key then where := IN_STASH; place := c; end;
  end;
  for c: KickIndex do
    if kick[c].busy & kick[c].live & kick[c].data.key = op.key then where := IN_KICK; place := c; end;
  end;

  if where != NOWHERE then
    assert held[op.key] "record found that the reference does not hold";
    r := FoundRecord(op.key);
    assert r.count = held_count[op.key] & r.sum = held_sum[op.key] "record differs from the reference";
    complete := r.count + 1 >= Fanin(op.key);
    if !complete then
      r.count := r.count + 1;
    end;
    r.sum := Saturate(r.sum, op.positive);
    if complete then
      held[op.key] := false;
      undefine held_count[op.key];
      undefine held_sum[op.key];
      switch where
      case IN_SLOT: FreeSlot(place);
      case IN_STASH: ClearStash(place);
      case IN_KICK:
        kick[place].live := false;
        undefine kick[place].data.count;
        undefine kick[place].data.sum;
      end;
    else
      held_count[op.key] := r.count;
      held_sum[op.key] := r.sum;
      switch where
      case IN_SLOT: StoreSlot(place, r);
      case IN_STASH: stash[place].data := r;
      case IN_KICK: kick[place].data := r;
      end;
    end;
  else
    assert !held[op.key] "record lost";
    if Fanin(op.key) > 1 then
      r.key := op.key;
      r.count := 1;
      r.sum := Saturate(0, op.positive);
      if !SlotFull(Candidate(op.key, 0)) then
        StoreSlot(Candidate(op.key, 0), r);
        held[op.key] := true;
      elsif !SlotFull(Candidate(op.key, 1)) then
        StoreSlot(Candidate(op.key, 1), r);
        held[op.key] := true;
      else
        e := FreeKick();
        j := FreeStash();
        if limit = 0 then
          if j < STASH_SIZE then
            stash[j].state := FULL;
            stash[j].data := r;
            held[op.key] := true;
          end;
        elsif e < KICK_SIZE & j < STASH_SIZE then
          w := toggle;
          toggle := 1 - toggle;
          b := Candidate(op.key, w);
          s := SlotView(b);
          StoreSlot(b, r);
          held[op.key] := true;
          stash[j].state := RESERVED;
          kick[e].busy := true;
          kick[e].generation := !kick[e].generation;
          kick[e].live := true;
          kick[e].data := s.data;
          kick[e].way := w;
          kick[e].steps := 1;
          kick[e].pending := true;
          kick[e].stash := j;
        end;
      end;
      if held[op.key] then
        held_count[op.key] := 1;
        held_sum[op.key] := r.sum;
      end;
    end;
  end;
end;

procedure CommitReinsert(op: Operation);
var e: KickIndex;
    r: Payload;
    s: Slot;
    a: Way;
    b: Bank;
    j: StashIndex;
begin
  e := op.entry;
  assert kick[e].busy & kick[e].generation = op.generation "reinsert acts on another chain's entry";
  assert kick[e].data.key = op.key "reinsert finds another record";
  j := kick[e].stash;
  assert stash[j].state = RESERVED "chain lost its stash reservation";
  if !kick[e].live then
    ClearKick(e);
    ClearStash(j);
  else
    r := kick[e].data;
    a := 1 - kick[e].way;
    b := Candidate(r.key, a);
    s := SlotView(b);
    if !s.valid then
      StoreSlot(b, r);
      ClearKick(e);
      ClearStash(j);
    elsif kick[e].steps >= limit then
      ClearKick(e);
      stash[j].state := FULL;
      stash[j].data := r;
    else
      StoreSlot(b, r);
      kick[e].data := s.data;
      kick[e].way := a;
      kick[e].steps := kick[e].steps + 1;
      kick[e].pending := true;
    end;
  end;
end;

procedure CommitDrain(op: Operation);
var j: StashIndex;
    r: Payload;
begin
  j := op.stash;
  if stash[j].state = FULL & stash[j].data.key = op.key then
    r := stash[j].data;
    if !SlotFull(Candidate(r.key, 0)) then
      StoreSlot(Candidate(r.key, 0), r);
      ClearStash(j);
    elsif !SlotFull(Candidate(r.key, 1)) then
      StoreSlot(Candidate(r.key, 1), r);
      ClearStash(j);
    end;
  end;
end;

-- PIPELINE CONTROL

function InFlightAfterRead(): 0..3;
var n: 0..3;
begin
  n := 0;
  for t: 4..6 do
    if pipe[t].valid then n := n + 1; end;
  end;
  return n;
end;

function ReadHold(): boolean;
begin
  return pipe[3].valid & QUEUE_SIZE - QueueUsed() < InFlightAfterRead() + 1;
end;

function ResultsReserved(): 0..9;
var n: 0..9;
begin
  n := fifo;
  if out_valid then n := n + 1; end;
  for t: Stage do
    if pipe[t].valid & pipe[t].kind = UPDATE then n := n + 1; end;
  end;
  return n;
end;

function UpdatesInFlight(): 0..9;
var n: 0..9;
begin
  n := 0;
  if input.valid then n := n + 1; end;
  for t: Stage do
    if pipe[t].valid & pipe[t].kind = UPDATE then n := n + 1; end;
  end;
  return n;
end;

function PendingKick(): 0..KICK_SIZE;
begin
  for e: KickIndex do
    if kick[e].busy & kick[e].pending then return e; end;
  end;
  return KICK_SIZE;
end;

-- One drain at a time, because a second one would only find the same full
-- candidates.
function DrainWanted(): boolean;
begin
  return !quiesce & !input.valid & PendingKick() = KICK_SIZE
         & (exists j: StashIndex do stash[j].state = FULL end)
         & !(exists t: Stage do pipe[t].valid & pipe[t].kind = DRAIN end);
end;

function Idle(): boolean;
begin
  return !input.valid & !out_valid & fifo = 0 & QueueUsed() = 0
         & (forall t: Stage do !pipe[t].valid end)
         & (forall e: KickIndex do !kick[e].busy end);
end;

procedure ClearOperation(var op: Operation);
begin
  undefine op;
  op.valid := false;
end;

-- START

-- Limit 1 is started too, because there the chain start alone uses up the
-- limit and the first reinsert that meets a full slot spills.
ruleset start_limit: Limit do
  startstate "reset"
  begin
    for b: Bank do
      undefine sram[b];
      sram[b].valid := false;
    end;
    for i: QueueIndex do
      undefine queue[i];
      queue[i].valid := false;
    end;
    for j: StashIndex do
      ClearStash(j);
    end;
    for e: KickIndex do
      undefine kick[e];
      kick[e].busy := false;
      kick[e].generation := false;
    end;
    toggle := 0;
    limit := start_limit;
    ClearOperation(input);
    for t: Stage do
      ClearOperation(pipe[t]);
    end;
    out_valid := false;
    fifo := 0;
    quiesce := false;
    for k: Key do
      held[k] := false;
      undefine held_count[k];
      undefine held_sum[k];
    end;
  end;
endruleset;

-- ONE CLOCK CYCLE

procedure Cycle(arrival: KeyChoice; result_ready: boolean; pick: StashIndex);
var hold: boolean;
    chosen: Operation;
    e: 0..KICK_SIZE;
    read0: Bank;
    read1: Bank;
    reading: boolean;
begin
  hold := ReadHold();
  ClearOperation(chosen);

  -- SEL
  if !hold then
    e := PendingKick();
    if e < KICK_SIZE then
      chosen.valid := true;
      chosen.kind := REINSERT;
      chosen.key := kick[e].data.key;
      chosen.entry := e;
      chosen.generation := kick[e].generation;
      kick[e].pending := false;
    elsif input.valid then
      if ResultsReserved() < FIFO_SIZE then
        chosen := input;
        ClearOperation(input);
      end;
    elsif DrainWanted() then
      chosen.valid := true;
      chosen.kind := DRAIN;
      chosen.key := stash[pick].data.key;
      chosen.stash := pick;
    end;
  end;

  -- READ banks and write queue drain
  reading := pipe[3].valid & !hold;
  if reading then
    read0 := Candidate(pipe[3].key, 0);
    read1 := Candidate(pipe[3].key, 1);
  else
    read0 := 0;
    read1 := 0;
  end;
  DrainQueue(read0, read1, reading);

  -- result FIFO
  if result_ready & fifo > 0 then
    fifo := fifo - 1;
  end;
  if out_valid then
    assert fifo < FIFO_SIZE "result FIFO overflow";
    fifo := fifo + 1;
    out_valid := false;
  end;

  -- ACC commit
  if pipe[6].valid then
    switch pipe[6].kind
    case UPDATE:
      CommitUpdate(pipe[6]);
      out_valid := true;
    case REINSERT:
      CommitReinsert(pipe[6]);
    case DRAIN:
      CommitDrain(pipe[6]);
    end;
  end;

  -- advance
  pipe[6] := pipe[5];
  pipe[5] := pipe[4];
  if hold then
    ClearOperation(pipe[4]);
  else
    pipe[4] := pipe[3];
    pipe[3] := pipe[2];
    pipe[2] := pipe[1];
    pipe[1] := chosen;
  end;

  -- S0
  if arrival != 0 & !input.valid then
    input.valid := true;
    input.kind := UPDATE;
    input.key := arrival;
    input.positive := arrival != 1;
  end;
end;

ruleset arrival: KeyChoice; result_ready: boolean; pick: StashIndex do
  rule "cycle"
    (arrival != 0 -> UpdatesInFlight() < UPDATES_IN_FLIGHT)
    & (DrainWanted() & !ReadHold() -> stash[pick].state = FULL)
    & (!(DrainWanted() & !ReadHold()) -> pick = 0)
  ==>
  begin
    Cycle(arrival, result_ready, pick);
  end;
endruleset;

-- QUIESCE

-- From every state the top may raise quiesce, hold new requests and take
-- every result. That run is deterministic, so it is played out here and the
-- state restored. The slice must become idle and stay idle, so that MBIST
-- entry and seed writes can neither hang nor meet a late operation.
rule "quiesce reaches idle"
  true
==>
var saved_sram: array [Bank] of Slot;
    saved_queue: array [QueueIndex] of QueueEntry;
    saved_stash: array [StashIndex] of StashEntry;
    saved_kick: array [KickIndex] of KickEntry;
    saved_toggle: Way;
    saved_input: Operation;
    saved_pipe: array [Stage] of Operation;
    saved_out_valid: boolean;
    saved_fifo: FifoCount;
    saved_held: array [Key] of boolean;
    saved_held_count: array [Key] of Count;
    saved_held_sum: array [Key] of Sum;
    cycles: 0..QUIESCE_CYCLES;
begin
  saved_sram := sram;
  saved_queue := queue;
  saved_stash := stash;
  saved_kick := kick;
  saved_toggle := toggle;
  saved_input := input;
  saved_pipe := pipe;
  saved_out_valid := out_valid;
  saved_fifo := fifo;
  saved_held := held;
  saved_held_count := held_count;
  saved_held_sum := held_sum;

  quiesce := true;
  cycles := 0;
  while !Idle() & cycles < QUIESCE_CYCLES do
    Cycle(0, true, 0);
    cycles := cycles + 1;
  end;
  assert Idle() "quiesced slice does not become idle";
  for t: 1..IDLE_CYCLES do
    Cycle(0, true, 0);
    assert Idle() "quiesced slice leaves idle";
  end;
  quiesce := false;

  sram := saved_sram;
  queue := saved_queue;
  stash := saved_stash;
  kick := saved_kick;
  toggle := saved_toggle;
  input := saved_input;
  pipe := saved_pipe;
  out_valid := saved_out_valid;
  fifo := saved_fifo;
  held := saved_held;
  held_count := saved_held_count;
  held_sum := saved_held_sum;
end;

-- PROPERTIES

invariant "every held record is stored once with the reference's sums"
  forall k: Key do
    (held[k] -> Occurrences(k) = 1 & MatchesReference(k))
    & (!held[k] -> Occurrences(k) = 0)
  end;

invariant "fan-in 1 records are never stored"
  !held[4];

invariant "write queue within its reservation"
  QueueUsed() + InFlightAfterRead() <= QUEUE_SIZE;

invariant "one stash reservation for each chain"
  forall j: StashIndex do
    stash[j].state = RESERVED ->
      exists e: KickIndex do kick[e].busy & kick[e].stash = j end
  end
  & forall e: KickIndex do
    kick[e].busy -> stash[kick[e].stash].state = RESERVED
  end
  & forall e: KickIndex do
    forall f: KickIndex do
      (e != f & kick[e].busy & kick[f].busy) -> kick[e].stash != kick[f].stash
    end
  end;

invariant "at most one step of a chain in flight"
  forall e: KickIndex do
    (exists t: Stage do pipe[t].valid & pipe[t].kind = REINSERT & pipe[t].entry = e end)
    -> (kick[e].busy & !kick[e].pending)
  end;
