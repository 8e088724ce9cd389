-- Placement and swap pipeline

const
  SLOTS: 2;
  INTERNAL: 4;
  SELECT_OFFSET: 2;
  EGRESS_OFFSET: 3;

  -- The egress-address stage reads slot INTERNAL - 1 at this many cycles
  -- after the swap and replays it one cycle later.
  REPLAY_END: 7;

  -- The state space is cut to fit the five-minute limit. Every input
  -- port has one input slot in use, and the host keeps at most
  -- MIXED_BRANCHES branches when it also removes, or FILL_BRANCHES when
  -- it only adds, clears and swaps.
  IN_SLOTS: 1;
  MIXED_BRANCHES: 3;
  FILL_BRANCHES: 4;

  -- A replay holds the engine for REPLAY_END + 1 cycles, and a remove
  -- reads at most two words per busy slot.
  MAX_WAIT: 12;

type
  InPort: scalarset(2);
  OutPort: scalarset(2);
  InSlot: scalarset(IN_SLOTS);
  OutSlot: scalarset(SLOTS);
  Slot: 0..INTERNAL-1;
  Page: scalarset(2);
  Stage: 0..2;
  Offset: 0..EGRESS_OFFSET;

  -- The three words at one internal slot, one per page pair. A lane is
  -- undefined when no configuration owns it, so stale contents never
  -- enter the state.
  Word: record
    address: array[InPort] of InSlot;
    select: array[OutPort] of InPort;
    egress: array[OutPort] of OutSlot;
  end;

  -- A configuration has the shape of the words, and its defined lanes are
  -- its busy bits (standby) or enable bits (active).
  Config: array[Slot] of Word;

  Request: record
    input: InPort;
    input_slot: InSlot;
    output: OutPort;
    output_slot: OutSlot;
  end;

  RequestMix: enum { FILL_MIX, MIXED_MIX };

  RemovePhase: enum { REMOVE_IDLE, REMOVE_SEARCH, REMOVE_COMPARE, REMOVE_CLEAR };

var
  mix: RequestMix;

  -- frame timing
  slot: Slot;
  since_swap: 0..REPLAY_END;

  -- connection memory
  memory: array[Page] of Config;
  standby_page: Page;
  replay_map: array[Slot] of boolean;
  replaying: boolean;
  replay_valid: array[Stage] of boolean;
  replay_slot: array[Stage] of Slot;
  replay_page: array[Stage] of Page;
  replay_word: array[Stage] of Word;

  -- path assignment
  standby: Config;
  active: Config;
  dirty: array[Slot] of boolean;
  armed: boolean;
  swap_pending: boolean;

  stage2_valid: boolean;
  stage2: Request;
  stage2_taken: array[Slot] of boolean;
  stage2_expected: Slot;

  stage3_valid: boolean;
  stage3: Request;
  stage3_slot: Slot;
  stage3_word: Word;

  remove_phase: RemovePhase;
  remove_output: OutPort;
  remove_output_slot: OutSlot;
  remove_cursor: Slot;
  remove_found: OutSlot;
  remove_source: InPort;

  -- reference model, applied as each request enters, in request order
  reference: Config;
  swap_expected: Config;
  wait_cycles: 0..MAX_WAIT;

-- common functions

function OutputSlotUsed(c: Config; o: OutPort; os: OutSlot): boolean;
begin
  for s: Slot do
    if !isundefined(c[s].egress[o]) then
      if c[s].egress[o] = os then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function SlotTaken(c: Config; i: InPort; o: OutPort; s: Slot): boolean;
begin
  return !isundefined(c[s].address[i]) | !isundefined(c[s].select[o]);
end;

function Other(p: Page): Page;
begin
  for q: Page do
    if q != p then
      return q;
    endif;
  endfor;
end;

function StageOffset(k: Stage): Offset;
begin
  if k = 0 then
    return 0;
  elsif k = 1 then
    return SELECT_OFFSET;
  else
    return EGRESS_OFFSET;
  endif;
end;

function StageSlot(k: Stage): Slot;
begin
  return (slot + INTERNAL - StageOffset(k)) % INTERNAL;
end;

-- A stage keeps the old page until its own delayed frame boundary.
function ActivePage(k: Stage): Page;
begin
  if !isundefined(since_swap) then
    if since_swap < StageOffset(k) then
      return standby_page;
    endif;
  endif;
  return Other(standby_page);
end;

-- The datapath is checked in the frame after each swap, from each stage's
-- own boundary on. Before the boundary a stage still reads the old page,
-- and after that frame no access may reach the active page, so its
-- contents cannot change until the next swap.
function StageChecked(k: Stage): boolean;
begin
  if isundefined(since_swap) then
    return false;
  endif;
  return since_swap >= StageOffset(k);
end;

procedure CheckLanes(k: Stage; w: Word; e: Word);
begin
  if k = 0 then
    for i: InPort do
      if !isundefined(e.address[i]) then
        assert !isundefined(w.address[i]) "ingress-address lane lost";
        assert w.address[i] = e.address[i] "ingress-address lane holds another branch";
      endif;
    endfor;
  elsif k = 1 then
    for o: OutPort do
      if !isundefined(e.select[o]) then
        assert !isundefined(w.select[o]) "crossbar-select lane lost";
        assert w.select[o] = e.select[o] "crossbar-select lane holds another branch";
      endif;
    endfor;
  else
    for o: OutPort do
      if !isundefined(e.egress[o]) then
        assert !isundefined(w.egress[o]) "egress-address lane lost";
        assert w.egress[o] = e.egress[o] "egress-address lane holds another branch";
      endif;
    endfor;
  endif;
end;

-- Copy the lanes of pair k only.
procedure CopyPair(k: Stage; var target: Word; source: Word);
begin
  if k = 0 then
    target.address := source.address;
  elsif k = 1 then
    target.select := source.select;
  else
    target.egress := source.egress;
  endif;
end;

-- Undefine every lane that no configuration needs in that page. In the
-- frame after a swap every lane owned by either configuration is kept.
-- Outside it, a page needs only the standby branches, and the active
-- page needs them only at clean slots, because the next replay rewrites
-- every dirty slot.
procedure SquashWord(var w: Word; s: Slot; p: Page);
var
  swap_frame: boolean;
  keep: boolean;
begin
  swap_frame := !isundefined(since_swap);
  keep := swap_frame | p = standby_page | !dirty[s];
  for i: InPort do
    if !(swap_frame & !isundefined(active[s].address[i]))
       & !(keep & !isundefined(standby[s].address[i])) then
      undefine w.address[i];
    endif;
  endfor;
  for o: OutPort do
    if !(swap_frame & !isundefined(active[s].select[o]))
       & !(keep & !isundefined(standby[s].select[o])) then
      undefine w.select[o];
      undefine w.egress[o];
    endif;
  endfor;
end;

procedure Squash();
var owned: boolean;
begin
  -- A dirty slot that no standby branch owns replays a word of unowned
  -- lanes, so its bit is dropped.
  for s: Slot do
    owned := false;
    for o: OutPort do
      if !isundefined(standby[s].select[o]) then
        owned := true;
      endif;
    endfor;
    if !owned then
      dirty[s] := false;
    endif;
  endfor;
  for p: Page do
    for s: Slot do
      SquashWord(memory[p][s], s, p);
    endfor;
  endfor;
  for k: Stage do
    if replay_valid[k] then
      SquashWord(replay_word[k], replay_slot[k], replay_page[k]);
    endif;
  endfor;
  if stage3_valid then
    SquashWord(stage3_word, stage3_slot, standby_page);
  endif;
end;

-- Apply one request to the reference configuration.
procedure ReferenceAdd(r: Request; var placed: boolean; var chosen: Slot);
begin
  placed := false;
  undefine chosen;
  if OutputSlotUsed(reference, r.output, r.output_slot) then
    return;
  endif;
  for s: Slot do
    if !placed & !SlotTaken(reference, r.input, r.output, s) then
      placed := true;
      chosen := s;
    endif;
  endfor;
  if placed then
    reference[chosen].address[r.input] := r.input_slot;
    reference[chosen].select[r.output] := r.input;
    reference[chosen].egress[r.output] := r.output_slot;
  endif;
end;

procedure ReferenceRemove(o: OutPort; os: OutSlot);
begin
  for s: Slot do
    if !isundefined(reference[s].egress[o]) then
      if reference[s].egress[o] = os then
        undefine reference[s].address[reference[s].select[o]];
        undefine reference[s].select[o];
        undefine reference[s].egress[o];
      endif;
    endif;
  endfor;
end;

function BranchCount(c: Config): 0..INTERNAL * 2;
var n: 0..INTERNAL * 2;
begin
  n := 0;
  for s: Slot do
    for o: OutPort do
      if !isundefined(c[s].select[o]) then
        n := n + 1;
      endif;
    endfor;
  endfor;
  return n;
end;

-- A request that enters in this cycle makes its first macro access in the
-- next one, which must not come before the egress-address stage flips.
-- This matters only when a clear has ended the replay. The guards see
-- since_swap before the cycle increments it.
function StagesFlipped(): boolean;
begin
  if isundefined(since_swap) then
    return true;
  endif;
  return since_swap + 2 >= EGRESS_OFFSET;
end;

-- The engine may take a request only in these states. A clear is the
-- one request that may end a replay.
function MayEnter(is_clear: boolean): boolean;
begin
  return !armed & !stage2_valid & remove_phase = REMOVE_IDLE
         & (!replaying | is_clear) & (StagesFlipped() | is_clear);
end;

function Drained(): boolean;
begin
  return !stage2_valid & !stage3_valid & remove_phase = REMOVE_IDLE
         & !replaying & !armed;
end;

-- one core cycle

type RequestKind: enum { NO_REQUEST, ADD_REQUEST, REMOVE_REQUEST, CLEAR_REQUEST, SWAP_REQUEST };

procedure Cycle(kind: RequestKind; r: Request; ing_swap: boolean);
var
  access: array[Stage] of array[Page] of 0..3;
  page: Page;
  word: Word;
  s: Slot;
  found: boolean;
  placed: boolean;
  chosen: Slot;
  writing_slot: Slot;
begin
  for k: Stage do
    for p: Page do
      access[k][p] := 0;
    endfor;
  endfor;

  -- take the swap at slot 0 of the frame after the sampled ing_swap
  if swap_pending & slot = 0 then
    assert standby = swap_expected "swapped-in configuration differs from the requests before the swap";
    active := standby;
    replay_map := dirty;
    for t: Slot do
      dirty[t] := false;
    endfor;
    armed := false;
    swap_pending := false;
    standby_page := Other(standby_page);
    since_swap := 0;
    replaying := true;
    undefine swap_expected;
  elsif !isundefined(since_swap) then
    if since_swap = REPLAY_END then
      undefine since_swap;
    else
      since_swap := since_swap + 1;
    endif;
  endif;
  if !isundefined(since_swap) then
    if since_swap >= EGRESS_OFFSET then
        endif;
  endif;

  -- write back last cycle's replay reads
  for k: Stage do
    if replay_valid[k] then
      assert replay_page[k] != ActivePage(k) "replay wrote the active page";
      access[k][replay_page[k]] := access[k][replay_page[k]] + 1;
      CopyPair(k, memory[replay_page[k]][replay_slot[k]], replay_word[k]);
      replay_valid[k] := false;
      undefine replay_slot[k];
      undefine replay_page[k];
      undefine replay_word[k];
    endif;
  endfor;

  -- read the active page at each stage and check the enabled lanes
  for k: Stage do
    page := ActivePage(k);
    access[k][page] := access[k][page] + 1;
    if isundefined(slot) then
      undefine s;
    else
      s := StageSlot(k);
    endif;
    if StageChecked(k) then
      CheckLanes(k, memory[page][s], active[s]);
    endif;
    if replaying & !isundefined(since_swap) then
      if since_swap >= StageOffset(k) & since_swap < StageOffset(k) + INTERNAL
         & replay_map[s] then
        replay_valid[k] := true;
        replay_slot[k] := s;
        replay_page[k] := Other(page);
        CopyPair(k, replay_word[k], memory[page][s]);
      endif;
    endif;
  endfor;

  -- add stage 3: merge the lanes and write the words back
  undefine writing_slot;
  if stage3_valid then
    writing_slot := stage3_slot;
    word := stage3_word;
    word.address[stage3.input] := stage3.input_slot;
    word.select[stage3.output] := stage3.input;
    word.egress[stage3.output] := stage3.output_slot;
    for k: Stage do
      assert standby_page != ActivePage(k) "engine wrote the active page";
      access[k][standby_page] := access[k][standby_page] + 1;
    endfor;
    memory[standby_page][stage3_slot] := word;
    stage3_valid := false;
    undefine stage3;
    undefine stage3_slot;
    undefine stage3_word;
  endif;

  -- add stage 2: pick the lowest free slot and read the standby words
  if stage2_valid then
    placed := false;
    undefine chosen;
    if !OutputSlotUsed(standby, stage2.output, stage2.output_slot) then
      for t: Slot do
        if !placed & !stage2_taken[t] then
          placed := true;
          chosen := t;
        endif;
      endfor;
    endif;
    if placed then
      assert !isundefined(stage2_expected) "add placed where the reference rejects it";
      assert chosen = stage2_expected "add placed in another slot than first fit";
      cover "add at the last internal slot" chosen = INTERNAL - 1;
      standby[chosen].address[stage2.input] := stage2.input_slot;
      standby[chosen].select[stage2.output] := stage2.input;
      standby[chosen].egress[stage2.output] := stage2.output_slot;
      dirty[chosen] := true;
      for k: Stage do
        assert standby_page != ActivePage(k) "engine read the active page";
        access[k][standby_page] := access[k][standby_page] + 1;
      endfor;
      stage3_valid := true;
      stage3 := stage2;
      stage3_slot := chosen;
      stage3_word := memory[standby_page][chosen];
    else
      assert isundefined(stage2_expected) "add rejected where the reference places it";
    endif;
    stage2_valid := false;
    undefine stage2;
    undefine stage2_taken;
    undefine stage2_expected;
  endif;

  -- remove: search the egress-address words at the output's busy slots
  if remove_phase = REMOVE_CLEAR then
    assert !isundefined(remove_source) "remove read an unowned crossbar-select lane";
    assert !isundefined(standby[remove_cursor].select[remove_output]) "remove cleared a free slot";
    assert remove_source = standby[remove_cursor].select[remove_output] "remove read a wrong input port";
    undefine standby[remove_cursor].address[remove_source];
    undefine standby[remove_cursor].select[remove_output];
    undefine standby[remove_cursor].egress[remove_output];
    remove_phase := REMOVE_IDLE;
    undefine remove_output;
    undefine remove_output_slot;
    undefine remove_cursor;
    undefine remove_found;
    undefine remove_source;
  elsif remove_phase = REMOVE_COMPARE & !isundefined(remove_found) & remove_found = remove_output_slot then
    assert standby_page != ActivePage(1) "remove read the active page";
    access[1][standby_page] := access[1][standby_page] + 1;
    if isundefined(memory[standby_page][remove_cursor].select[remove_output]) then
      undefine remove_source;
    else
      remove_source := memory[standby_page][remove_cursor].select[remove_output];
    endif;
    remove_phase := REMOVE_CLEAR;
  elsif remove_phase = REMOVE_COMPARE | remove_phase = REMOVE_SEARCH then
    if remove_phase = REMOVE_COMPARE then
      found := false;
      for t: Slot do
        if !found & t > remove_cursor & !isundefined(standby[t].select[remove_output]) then
          found := true;
          remove_cursor := t;
        endif;
      endfor;
      assert found "remove found no egress-address lane that matches";
    endif;
    assert standby_page != ActivePage(2) "remove read the active page";
    access[2][standby_page] := access[2][standby_page] + 1;
    if isundefined(memory[standby_page][remove_cursor].egress[remove_output]) then
      undefine remove_found;
    else
      remove_found := memory[standby_page][remove_cursor].egress[remove_output];
    endif;
    remove_phase := REMOVE_COMPARE;
  endif;

  -- take the next request
  switch kind
  case ADD_REQUEST:
    stage2_valid := true;
    stage2 := r;
    for t: Slot do
      stage2_taken[t] := SlotTaken(standby, r.input, r.output, t);
    endfor;
    ReferenceAdd(r, placed, chosen);
    if placed then
      if !isundefined(writing_slot) then
        cover "consecutive adds share an internal slot" chosen = writing_slot;
      endif;
      stage2_expected := chosen;
    else
      undefine stage2_expected;
    endif;
  case REMOVE_REQUEST:
    if OutputSlotUsed(standby, r.output, r.output_slot) then
      remove_phase := REMOVE_SEARCH;
      remove_output := r.output;
      remove_output_slot := r.output_slot;
      found := false;
      for t: Slot do
        if !found & !isundefined(standby[t].select[r.output]) then
          found := true;
          remove_cursor := t;
        endif;
      endfor;
    endif;
    ReferenceRemove(r.output, r.output_slot);
  case CLEAR_REQUEST:
    cover "clear during replay" replaying;
    if !isundefined(since_swap) then
      cover "clear in the cycle after the swap" since_swap = 1;
    endif;
    undefine standby;
    undefine reference;
    for t: Slot do
      replay_map[t] := false;
    endfor;
    replaying := false;
  case SWAP_REQUEST:
    armed := true;
    swap_expected := reference;
  endswitch;

  -- end the replay once the egress-address stage has written its last slot
  if replaying & !isundefined(since_swap) then
    if since_swap = REPLAY_END then
      for t: Slot do
        for p: Page do
          for k: Stage do
            CheckLanes(k, memory[p][t], active[t]);
          endfor;
        endfor;
        replay_map[t] := false;
      endfor;
      replaying := false;
    endif;
  endif;

  -- no single-port macro takes two accesses in one cycle
  for k: Stage do
    for p: Page do
      assert access[k][p] <= 1 "two accesses to one single-port macro in a cycle";
    endfor;
  endfor;

  -- sample ing_swap with the frame pulse, only while armed
  if ing_swap then
    assert slot = INTERNAL - 1 & armed "ing_swap sampled outside the frame pulse";
    swap_pending := true;
  endif;

  -- count the cycles in which the engine cannot take a request
  if armed | MayEnter(false) then
    undefine wait_cycles;
  elsif isundefined(wait_cycles) then
    wait_cycles := 1;
  else
    assert wait_cycles < MAX_WAIT "engine held the request FIFO too long";
    wait_cycles := wait_cycles + 1;
  endif;

  if !isundefined(slot) then
    slot := (slot + 1) % INTERNAL;
  endif;
  Squash();
end;

-- initial state after reset

procedure Reset();
begin
  undefine slot;
  undefine since_swap;
  undefine memory;
  for p: Page do
    standby_page := p;
  endfor;
  for t: Slot do
    replay_map[t] := false;
    dirty[t] := false;
  endfor;
  replaying := false;
  for k: Stage do
    replay_valid[k] := false;
  endfor;
  undefine replay_slot;
  undefine replay_page;
  undefine replay_word;
  undefine standby;
  undefine active;
  armed := false;
  swap_pending := false;
  stage2_valid := false;
  undefine stage2;
  undefine stage2_taken;
  undefine stage2_expected;
  stage3_valid := false;
  undefine stage3;
  undefine stage3_slot;
  undefine stage3_word;
  remove_phase := REMOVE_IDLE;
  undefine remove_output;
  undefine remove_output_slot;
  undefine remove_cursor;
  undefine remove_found;
  undefine remove_source;
  undefine reference;
  undefine swap_expected;
  undefine wait_cycles;
end;

startstate "reset, adds, clears and swaps"
begin
  Reset();
  mix := FILL_MIX;
end;

startstate "reset, every request"
begin
  Reset();
  mix := MIXED_MIX;
end;

function BranchLimit(): 0..FILL_BRANCHES;
begin
  if mix = FILL_MIX then
    return FILL_BRANCHES;
  endif;
  return MIXED_BRANCHES;
end;

-- ing_swap is offered only with the frame pulse while armed
function SwapSampleAllowed(ing_swap: boolean): boolean;
begin
  if !ing_swap then
    return true;
  endif;
  if !armed then
    return false;
  endif;
  return slot = INTERNAL - 1;
end;

-- one rule per request offered at the head of the request FIFO

ruleset ing_swap: boolean do

  -- The host leaves the engine idle only while it cannot take a request
  -- or stage 3 still writes. A gap at any other time shifts only the
  -- frame phase, which is chosen freely when a swap is armed.
  rule "idle"
    (!MayEnter(false) | stage3_valid)
    & SwapSampleAllowed(ing_swap)
  ==>
  var r: Request;
  begin
    undefine r;
    Cycle(NO_REQUEST, r, ing_swap);
  end;

  ruleset i: InPort; is: InSlot; o: OutPort; os: OutSlot do
    rule "add"
      MayEnter(false) & BranchCount(reference) < BranchLimit() & SwapSampleAllowed(ing_swap)
    ==>
    var r: Request;
    begin
      r.input := i;
      r.input_slot := is;
      r.output := o;
      r.output_slot := os;
      Cycle(ADD_REQUEST, r, ing_swap);
    end;
  endruleset;

  ruleset o: OutPort; os: OutSlot do
    rule "remove"
      mix = MIXED_MIX & MayEnter(false) & SwapSampleAllowed(ing_swap)
    ==>
    var r: Request;
    begin
      undefine r;
      r.output := o;
      r.output_slot := os;
      Cycle(REMOVE_REQUEST, r, ing_swap);
    end;
  endruleset;

  rule "clear"
    MayEnter(true) & SwapSampleAllowed(ing_swap)
  ==>
  var r: Request;
  begin
    undefine r;
    Cycle(CLEAR_REQUEST, r, ing_swap);
  end;

  -- The frame phase is free when the swap is armed.
  ruleset phase: Slot do
    rule "swap"
      Drained() & !ing_swap & (isundefined(slot) | phase = 0)
    ==>
    var r: Request;
    begin
      undefine r;
      Cycle(SWAP_REQUEST, r, false);
      if isundefined(slot) then
        slot := phase;
      endif;
    end;
  endruleset;

endruleset;

-- The stuck-state check finds deadlock. The wait counter bounds every
-- wait of the engine that ing_swap does not end, which is how long the
-- request FIFO can be held.
