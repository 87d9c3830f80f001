-- SIZES

const
  PIPES: 2;
  SLICES: 2;
  KEYS: 2;
  OUTSTANDING: 2;
  PORT_SIZE: 2;
  FIFO_SIZE: 3;       -- one entry kept for a configuration answer

type
  Pipe: 0..PIPES-1;
  SliceId: 0..SLICES-1;
  Key: 0..KEYS-1;
  PortCount: 0..PORT_SIZE;
  FifoCount: 0..FIFO_SIZE;
  Outstanding: 0..OUTSTANDING;

  Kind: enum { UPDATE, READ_COUNTER, WRITE_SLICE_SEED, WRITE_SELECT_SEED };
  Status: enum { ACCUMULATED, COMPLETE, OVERFLOW, REJECTED, CONFIG_DONE };

  Request: record
    valid: boolean;
    kind: Kind;
    pipe: Pipe;
    key: Key;           -- update
    tag: boolean;       -- update order tag
    target: SliceId;    -- slice configuration
  end;

  Result: record
    pipe: Pipe;
    status: Status;
    configuration: boolean;
    key: Key;
    tag: boolean;
    count: 0..2;
  end;

  Port: record
    count: PortCount;
    entry: array [0..PORT_SIZE-1] of Request;
  end;

  Fifo: record
    count: FifoCount;
    entry: array [0..FIFO_SIZE-1] of Result;
  end;

  SliceMode: enum { RUNNING, TESTING };

  UnitState: enum { UNIT_FREE, UNIT_HOLDING, UNIT_SENT, UNIT_ANSWERED };

  SequencerState: enum { SEQ_IDLE, SEQ_DRAINING, SEQ_TESTING };

-- STATE

var
  send_tag: array [Pipe] of array [Key] of boolean;
  receive_tag: array [Pipe] of array [Key] of boolean;
  outstanding: array [Pipe] of Outstanding;
  ingress: array [Pipe] of Request;
  port: array [SliceId] of Port;
  mode: array [SliceId] of SliceMode;
  held: array [SliceId] of array [Key] of boolean;
  command: array [SliceId] of Request;      -- configuration bus, one command
  fifo: array [SliceId] of Fifo;
  top_result: Result;
  top_result_valid: boolean;
  unit: UnitState;
  unit_request: Request;
  hold_slice: array [SliceId] of boolean;
  hold_all: boolean;
  select: 0..1;
  sequencer: SequencerState;

  -- reference state
  reference_held: array [Key] of boolean;

-- HELPERS

function SliceOf(k: Key): SliceId;
begin
  return (k + select) % SLICES;
end;

function SliceIdle(s: SliceId): boolean;
begin
  return port[s].count = 0 & fifo[s].count = 0 & !command[s].valid;
end;

function SliceEmpty(s: SliceId): boolean;
begin
  return forall k: Key do !held[s][k] end;
end;

function AllQuiet(): boolean;
begin
  return (forall p: Pipe do outstanding[p] = 0 & !ingress[p].valid end)
         & (forall s: SliceId do SliceIdle(s) end)
         & !top_result_valid & unit = UNIT_FREE & sequencer = SEQ_IDLE;
end;

procedure ClearRequest(var r: Request);
begin
  undefine r;
  r.valid := false;
end;

procedure PushResult(s: SliceId; r: Result);
begin
  if fifo[s].count = FIFO_SIZE then
    error "slice result FIFO overflow";
  end;
  fifo[s].entry[fifo[s].count] := r;
  fifo[s].count := fifo[s].count + 1;
end;

procedure PopResult(s: SliceId);
begin
  for i: 0..FIFO_SIZE-2 do
    fifo[s].entry[i] := fifo[s].entry[i+1];
  end;
  undefine fifo[s].entry[FIFO_SIZE-1];
  fifo[s].count := fifo[s].count - 1;
end;

procedure Deliver(r: Result);
begin
  if outstanding[r.pipe] = 0 then
    error "result for a pipe with nothing outstanding";
  end;
  if !r.configuration then
    if r.tag != receive_tag[r.pipe][r.key] then
      error "results of one key from one pipe out of order";
    end;
    receive_tag[r.pipe][r.key] := !receive_tag[r.pipe][r.key];
  end;
  outstanding[r.pipe] := outstanding[r.pipe] - 1;
end;

procedure ReleaseUnit();
begin
  unit := UNIT_FREE;
  ClearRequest(unit_request);
  for s: SliceId do
    hold_slice[s] := false;
  end;
  hold_all := false;
end;

-- START

startstate "reset"
begin
  for p: Pipe do
    for k: Key do
      send_tag[p][k] := false;
      receive_tag[p][k] := false;
    end;
    outstanding[p] := 0;
    ClearRequest(ingress[p]);
  end;
  for s: SliceId do
    port[s].count := 0;
    for i: 0..PORT_SIZE-1 do
      undefine port[s].entry[i];
    end;
    fifo[s].count := 0;
    for i: 0..FIFO_SIZE-1 do
      undefine fifo[s].entry[i];
    end;
    mode[s] := RUNNING;
    for k: Key do
      held[s][k] := false;
    end;
    ClearRequest(command[s]);
    hold_slice[s] := false;
  end;
  undefine top_result;
  top_result_valid := false;
  unit := UNIT_FREE;
  ClearRequest(unit_request);
  hold_all := false;
  select := 0;
  sequencer := SEQ_IDLE;
  for k: Key do
    reference_held[k] := false;
  end;
end;

-- PIPES

ruleset p: Pipe; kind: Kind; k: Key; target: SliceId do
  rule "pipe sends a request"
    !ingress[p].valid & outstanding[p] < OUTSTANDING & sequencer = SEQ_IDLE
    & (kind != UPDATE -> k = 0)
    & (kind != READ_COUNTER & kind != WRITE_SLICE_SEED -> target = 0)
  ==>
  begin
    ingress[p].valid := true;
    ingress[p].kind := kind;
    ingress[p].pipe := p;
    if kind = UPDATE then
      ingress[p].key := k;
      ingress[p].tag := send_tag[p][k];
      send_tag[p][k] := !send_tag[p][k];
    end;
    if kind = READ_COUNTER | kind = WRITE_SLICE_SEED then
      ingress[p].target := target;
    end;
    outstanding[p] := outstanding[p] + 1;
  end;
endruleset;

-- REQUEST CROSSBAR

ruleset p: Pipe do
  rule "crossbar grants an update"
    ingress[p].valid & ingress[p].kind = UPDATE & !hold_all
    & !hold_slice[SliceOf(ingress[p].key)]
    & port[SliceOf(ingress[p].key)].count < PORT_SIZE
  ==>
  var s: SliceId;
  begin
    s := SliceOf(ingress[p].key);
    port[s].entry[port[s].count] := ingress[p];
    port[s].count := port[s].count + 1;
    ClearRequest(ingress[p]);
  end;

  rule "configuration unit takes a request"
    ingress[p].valid & ingress[p].kind != UPDATE & unit = UNIT_FREE
  ==>
  begin
    unit_request := ingress[p];
    ClearRequest(ingress[p]);
    switch unit_request.kind
    case READ_COUNTER:
      unit := UNIT_SENT;
      if command[unit_request.target].valid then
        error "second configuration command on the bus";
      end;
      command[unit_request.target] := unit_request;
    case WRITE_SLICE_SEED:
      unit := UNIT_HOLDING;
      hold_slice[unit_request.target] := true;
    case WRITE_SELECT_SEED:
      unit := UNIT_HOLDING;
      hold_all := true;
    end;
  end;
endruleset;

-- CONFIGURATION UNIT

rule "slice seed write sent once the slice is idle"
  unit = UNIT_HOLDING & unit_request.kind = WRITE_SLICE_SEED
  & SliceIdle(unit_request.target)
==>
begin
  command[unit_request.target] := unit_request;
  unit := UNIT_SENT;
end;

rule "select seed write applied once every slice is idle"
  unit = UNIT_HOLDING & unit_request.kind = WRITE_SELECT_SEED
  & (forall s: SliceId do SliceIdle(s) end)
  & !top_result_valid
==>
var r: Result;
begin
  if forall s: SliceId do SliceEmpty(s) end then
    select := 1 - select;
    r.status := CONFIG_DONE;
  else
    r.status := REJECTED;
  end;
  r.pipe := unit_request.pipe;
  r.configuration := true;
  undefine r.key;
  undefine r.tag;
  r.count := 0;
  top_result := r;
  top_result_valid := true;
  unit := UNIT_ANSWERED;
end;

-- SLICES

ruleset s: SliceId; overflow: boolean do
  rule "slice applies an update"
    port[s].count > 0 & fifo[s].count < FIFO_SIZE - 1
  ==>
  var q: Request;
      r: Result;
  begin
    q := port[s].entry[0];
    for i: 0..PORT_SIZE-2 do
      port[s].entry[i] := port[s].entry[i+1];
    end;
    undefine port[s].entry[PORT_SIZE-1];
    port[s].count := port[s].count - 1;

    if mode[s] != RUNNING then
      error "update reached a slice under test";
    end;
    if SliceOf(q.key) != s then
      error "update reached a slice that does not own its key";
    end;
    if held[s][q.key] != reference_held[q.key] then
      error "record split between slices";
    end;

    r.pipe := q.pipe;
    r.configuration := false;
    r.key := q.key;
    r.tag := q.tag;
    if held[s][q.key] then
      held[s][q.key] := false;
      reference_held[q.key] := false;
      r.status := COMPLETE;
      r.count := 2;
    elsif overflow then
      r.status := OVERFLOW;
      r.count := 0;
    else
      held[s][q.key] := true;
      reference_held[q.key] := true;
      r.status := ACCUMULATED;
      r.count := 1;
    end;
    PushResult(s, r);
  end;
endruleset;

ruleset s: SliceId do
  rule "slice answers a configuration command"
    command[s].valid
  ==>
  var r: Result;
  begin
    if mode[s] != RUNNING then
      error "configuration command to a slice under test";
    end;
    r.pipe := command[s].pipe;
    r.configuration := true;
    undefine r.key;
    undefine r.tag;
    r.count := 0;
    if command[s].kind = WRITE_SLICE_SEED then
      if port[s].count != 0 then
        error "seed write reached a slice with requests queued";
      end;
      if SliceEmpty(s) then
        r.status := CONFIG_DONE;
      else
        r.status := REJECTED;
      end;
    else
      r.status := CONFIG_DONE;
    end;
    ClearRequest(command[s]);
    PushResult(s, r);
  end;
endruleset;

-- RESULT CROSSBAR

ruleset p: Pipe; s: SliceId do
  rule "pipe takes a slice result"
    fifo[s].count > 0 & fifo[s].entry[0].pipe = p
  ==>
  var r: Result;
  begin
    r := fifo[s].entry[0];
    PopResult(s);
    Deliver(r);
    if r.configuration then
      if unit != UNIT_SENT then
        error "configuration answer while none was awaited";
      end;
      ReleaseUnit();
    end;
  end;
endruleset;

ruleset p: Pipe do
  rule "pipe takes a result made by the top"
    top_result_valid & top_result.pipe = p
  ==>
  begin
    if unit != UNIT_ANSWERED then
      error "configuration answer while none was awaited";
    end;
    Deliver(top_result);
    undefine top_result;
    top_result_valid := false;
    ReleaseUnit();
  end;
endruleset;

-- MBIST SEQUENCER

rule "TAP requests MBIST"
  sequencer = SEQ_IDLE
==>
begin
  sequencer := SEQ_DRAINING;
end;

rule "sequencer raises bist_en"
  sequencer = SEQ_DRAINING
  & (forall p: Pipe do !ingress[p].valid end)
  & (forall s: SliceId do SliceIdle(s) end)
  & !top_result_valid & unit = UNIT_FREE
==>
begin
  for s: SliceId do
    mode[s] := TESTING;
  end;
  sequencer := SEQ_TESTING;
end;

rule "test ends and the slices sweep"
  sequencer = SEQ_TESTING
==>
begin
  for s: SliceId do
    mode[s] := RUNNING;
    for k: Key do
      held[s][k] := false;
    end;
  end;
  for k: Key do
    reference_held[k] := false;
  end;
  sequencer := SEQ_IDLE;
end;

-- PROPERTIES

invariant "a record is held by one slice, the one its key selects"
  forall k: Key do
    forall s: SliceId do
      held[s][k] -> (reference_held[k] & SliceOf(k) = s)
    end
  end;

invariant "nothing reaches a slice under test"
  forall s: SliceId do
    mode[s] = TESTING -> SliceIdle(s)
  end;

liveness "every request can be answered"
  AllQuiet();
