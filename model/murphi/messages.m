-- Request, arming and swap messages

const
  -- The four slices are modelled by two, the 8-entry request FIFO by two
  -- entries, and the configuration by one branch.
  FIFO_DEPTH: 2;
  STREAM_DEPTH: 2;

type
  Slice: scalarset(2);
  Branch: scalarset(1);
  Config: array[Branch] of boolean;

  Kind: enum { ADD_REQUEST, REMOVE_REQUEST, CLEAR_REQUEST, SWAP_REQUEST };

  -- A swap carries the configuration that the requests before it build.
  Request: record
    kind: Kind;
    branch: Branch;
    expected: Config;
  end;

  -- One 64-bit AHB write carries one or two requests.
  Write: record
    count: 1..2;
    request: array[0..1] of Request;
  end;

  EngineState: enum { ENGINE_IDLE, ENGINE_ARMED, ENGINE_REPLAY, ENGINE_ENDING };
  MemoryState: enum { MEMORY_ACTIVE, MEMORY_REPLAY };
  MemoryMessage: enum { FLIP, END_REPLAY };
  EngineMessage: enum { REPLAY_DONE, END_ACK };

  Fifo: record
    count: 0..FIFO_DEPTH;
    entry: array[0..FIFO_DEPTH-1] of Request;
  end;

  Engine: record
    state: EngineState;
    in_flight: boolean;
    standby: Config;
    expected: Config;
    swaps: 0..1;
  end;

  MemoryQueue: record
    count: 0..2;
    entry: array[0..1] of MemoryMessage;
  end;

  EngineQueue: record
    count: 0..2;
    entry: array[0..1] of EngineMessage;
  end;

var
  -- host: the writes of its program not yet written to every slice
  host_config: Config;
  stream_count: 0..STREAM_DEPTH;
  stream: array[0..STREAM_DEPTH-1] of Write;
  written: array[Slice] of 0..STREAM_DEPTH;
  bus_slice: Slice;

  -- each slice
  fifo: array[Slice] of Fifo;
  engine: array[Slice] of Engine;
  memory_state: array[Slice] of MemoryState;
  to_memory: array[Slice] of MemoryQueue;
  to_engine: array[Slice] of EngineQueue;

-- common functions

procedure Apply(var c: Config; r: Request);
begin
  switch r.kind
  case ADD_REQUEST:
    c[r.branch] := true;
  case REMOVE_REQUEST:
    c[r.branch] := false;
  case CLEAR_REQUEST:
    for b: Branch do
      c[b] := false;
    endfor;
  else
  endswitch;
end;

procedure SendMemory(s: Slice; m: MemoryMessage);
begin
  assert to_memory[s].count < 2 "connection-memory queue overflow";
  to_memory[s].entry[to_memory[s].count] := m;
  to_memory[s].count := to_memory[s].count + 1;
end;

procedure SendEngine(s: Slice; m: EngineMessage);
begin
  assert to_engine[s].count < 2 "engine queue overflow";
  to_engine[s].entry[to_engine[s].count] := m;
  to_engine[s].count := to_engine[s].count + 1;
end;

procedure PopMemory(s: Slice);
begin
  if to_memory[s].count = 2 then
    to_memory[s].entry[0] := to_memory[s].entry[1];
    undefine to_memory[s].entry[1];
  else
    undefine to_memory[s].entry[0];
  endif;
  to_memory[s].count := to_memory[s].count - 1;
end;

procedure PopEngine(s: Slice);
begin
  if to_engine[s].count = 2 then
    to_engine[s].entry[0] := to_engine[s].entry[1];
    undefine to_engine[s].entry[1];
  else
    undefine to_engine[s].entry[0];
  endif;
  to_engine[s].count := to_engine[s].count - 1;
end;

procedure PopFifo(s: Slice);
begin
  fifo[s].entry[0] := fifo[s].entry[1];
  undefine fifo[s].entry[1];
  fifo[s].count := fifo[s].count - 1;
end;

function HasSwap(w: Write): boolean;
begin
  for n: 0..1 do
    if n < w.count then
      if w.request[n].kind = SWAP_REQUEST then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

-- A write may go to a slice only once every earlier write that carries a
-- swap has reached every slice. Otherwise the bus can stall on a slice
-- that is armed while another slice never receives its swap.
function InOrder(index: 0..STREAM_DEPTH-1): boolean;
begin
  for n: 0..STREAM_DEPTH-1 do
    if n < index & HasSwap(stream[n]) then
      for j: Slice do
        if written[j] <= n then
          return false;
        endif;
      endfor;
    endif;
  endfor;
  return true;
end;

function AllArmed(): boolean;
begin
  for s: Slice do
    if engine[s].state != ENGINE_ARMED then
      return false;
    endif;
  endfor;
  return true;
end;

function Quiet(): boolean;
begin
  if stream_count != 0 | !isundefined(bus_slice) then
    return false;
  endif;
  for s: Slice do
    if fifo[s].count != 0 | engine[s].in_flight | engine[s].state != ENGINE_IDLE
       | memory_state[s] != MEMORY_ACTIVE | to_memory[s].count != 0
       | to_engine[s].count != 0 then
      return false;
    endif;
  endfor;
  return true;
end;

startstate "reset"
begin
  for b: Branch do
    host_config[b] := false;
  endfor;
  stream_count := 0;
  undefine stream;
  for s: Slice do
    written[s] := 0;
    fifo[s].count := 0;
    undefine fifo[s].entry;
    engine[s].state := ENGINE_IDLE;
    engine[s].in_flight := false;
    engine[s].standby := host_config;
    undefine engine[s].expected;
    engine[s].swaps := 0;
    memory_state[s] := MEMORY_ACTIVE;
    to_memory[s].count := 0;
    undefine to_memory[s].entry;
    to_engine[s].count := 0;
    undefine to_engine[s].entry;
  endfor;
  undefine bus_slice;
end;

-- host program: one write of one request, or the pair swap and clear

ruleset kind: Kind; b: Branch do
  rule "host plans a write"
    stream_count < STREAM_DEPTH & isundefined(bus_slice)
  ==>
  var w: Write;
  begin
    undefine w;
    w.count := 1;
    w.request[0].kind := kind;
    if kind = ADD_REQUEST | kind = REMOVE_REQUEST then
      w.request[0].branch := b;
    endif;
    if kind = SWAP_REQUEST then
      w.request[0].expected := host_config;
    endif;
    Apply(host_config, w.request[0]);
    stream[stream_count] := w;
    stream_count := stream_count + 1;
  end;
endruleset;

rule "host plans swap and clear in one write"
  stream_count < STREAM_DEPTH & isundefined(bus_slice)
==>
var w: Write;
begin
  undefine w;
  w.count := 2;
  w.request[0].kind := SWAP_REQUEST;
  w.request[0].expected := host_config;
  w.request[1].kind := CLEAR_REQUEST;
  Apply(host_config, w.request[1]);
  stream[stream_count] := w;
  stream_count := stream_count + 1;
end;

ruleset s: Slice do
  rule "host starts a write to a slice"
    isundefined(bus_slice) & written[s] < stream_count & InOrder(written[s])
  ==>
  begin
    bus_slice := s;
  end;
endruleset;

-- The slave holds the bus in wait states until the FIFO has room for
-- both requests of the write.
ruleset s: Slice do
  rule "slave accepts the write"
    !isundefined(bus_slice) & bus_slice = s
    & fifo[s].count + stream[written[s]].count <= FIFO_DEPTH
  ==>
  var
    w: Write;
    last: boolean;
  begin
    w := stream[written[s]];
    for n: 0..1 do
      if n < w.count then
        fifo[s].entry[fifo[s].count] := w.request[n];
        fifo[s].count := fifo[s].count + 1;
      endif;
    endfor;
    written[s] := written[s] + 1;
    undefine bus_slice;

    -- drop the oldest write once every slice has it
    last := true;
    for j: Slice do
      if written[j] = 0 then
        last := false;
      endif;
    endfor;
    if last then
      stream[0] := stream[1];
      undefine stream[1];
      stream_count := stream_count - 1;
      for j: Slice do
        written[j] := written[j] - 1;
      endfor;
      if stream_count = 0 then
        undefine stream[0];
      endif;
    endif;
  end;
endruleset;

-- path-assignment engine

ruleset s: Slice do
  rule "engine takes an add or remove"
    fifo[s].count > 0
    & (fifo[s].entry[0].kind = ADD_REQUEST | fifo[s].entry[0].kind = REMOVE_REQUEST)
    & (engine[s].state = ENGINE_IDLE | engine[s].state = ENGINE_ENDING)
    & !engine[s].in_flight
  ==>
  begin
    Apply(engine[s].standby, fifo[s].entry[0]);
    engine[s].in_flight := true;
    PopFifo(s);
  end;

  rule "engine completes a placement"
    engine[s].in_flight
  ==>
  begin
    engine[s].in_flight := false;
  end;

  -- A clear also ends a replay, and the connection memory confirms it.
  rule "engine takes a clear"
    fifo[s].count > 0 & fifo[s].entry[0].kind = CLEAR_REQUEST
    & engine[s].state != ENGINE_ARMED
  ==>
  begin
    Apply(engine[s].standby, fifo[s].entry[0]);
    if engine[s].state = ENGINE_REPLAY then
      SendMemory(s, END_REPLAY);
      engine[s].state := ENGINE_ENDING;
    endif;
    PopFifo(s);
  end;

  rule "engine arms a swap"
    fifo[s].count > 0 & fifo[s].entry[0].kind = SWAP_REQUEST
    & engine[s].state = ENGINE_IDLE & !engine[s].in_flight
  ==>
  begin
    engine[s].expected := fifo[s].entry[0].expected;
    engine[s].state := ENGINE_ARMED;
    PopFifo(s);
  end;

  rule "engine receives a message"
    to_engine[s].count > 0
  ==>
  begin
    switch to_engine[s].entry[0]
    case REPLAY_DONE:
      if engine[s].state = ENGINE_REPLAY then
        engine[s].state := ENGINE_IDLE;
      elsif engine[s].state = ENGINE_ENDING then
        -- The replay ended on its own while the clear was on its way.
      else
        error "replay done in a state that does not expect it";
      endif;
    case END_ACK:
      if engine[s].state = ENGINE_ENDING then
        engine[s].state := ENGINE_IDLE;
      else
        error "end of replay confirmed in a state that does not expect it";
      endif;
    endswitch;
    PopEngine(s);
  end;
endruleset;

-- frame timing: every slice sees the same pulse and ing_swap

ruleset ing_swap: boolean do
  rule "frame pulse"
    !ing_swap | AllArmed()
  ==>
  begin
    for s: Slice do
      if ing_swap & engine[s].state = ENGINE_ARMED then
        assert engine[s].standby = engine[s].expected
          "swapped-in configuration differs from the requests before the swap";
        undefine engine[s].expected;
        engine[s].swaps := 1 - engine[s].swaps;
        engine[s].state := ENGINE_REPLAY;
        SendMemory(s, FLIP);
      endif;
    endfor;
  end;
endruleset;

-- connection memory: page flip and replay

ruleset s: Slice do
  rule "connection memory receives a message"
    to_memory[s].count > 0
  ==>
  begin
    switch to_memory[s].entry[0]
    case FLIP:
      if memory_state[s] = MEMORY_ACTIVE then
        memory_state[s] := MEMORY_REPLAY;
      else
        error "page flip during a replay";
      endif;
    case END_REPLAY:
      -- A clear that meets the last replay cycle ends nothing more.
      memory_state[s] := MEMORY_ACTIVE;
      SendEngine(s, END_ACK);
    endswitch;
    PopMemory(s);
  end;

  rule "replay reaches the last slot"
    memory_state[s] = MEMORY_REPLAY
  ==>
  begin
    memory_state[s] := MEMORY_ACTIVE;
    SendEngine(s, REPLAY_DONE);
  end;
endruleset;

-- properties

invariant "slices swap in the same frame"
  forall a: Slice do forall c: Slice do
    engine[a].swaps = engine[c].swaps
  endforall endforall;

liveness "every request drains and every swap completes"
  Quiet();
