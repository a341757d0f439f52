-- Snoop-filter slice, lookup pipeline cycle by cycle

const
  BANKS: 1;
  WAYS: 1;
  AGENTS: 1;
  TAGS: 2;
  ENTRIES: 1;
  SLOTS: 3;

  -- An entry leaves the queue at the end of the RETIRE-th cycle after the
  -- edge that loads its write data register.
  RETIRE: 3;

type
  bank_t: 0..BANKS-1;
  way_t: 0..WAYS-1;
  agent_t: 0..AGENTS-1;
  tag_t: 0..TAGS-1;
  entry_t: 0..ENTRIES-1;
  slot_t: 0..SLOTS-1;
  count_t: 0..SLOTS;
  stage_t: 0..5;
  agents_t: array [agent_t] of boolean;

  -- Macro words of one set
  tag_word_t: array [way_t] of record
    valid: boolean;
    tag: tag_t;
  end;
  presence_word_t: array [way_t] of record
    sharers: agents_t;
    pending: boolean;
  end;
  set_t: record
    tags: tag_word_t;
    presence: presence_word_t;
  end;

  update_t: record
    valid: boolean;
    bank: bank_t;
    has_tags: boolean;
    tags: tag_word_t;
    has_presence: boolean;
    presence: presence_word_t;
  end;

  slot_state_t: record
    bank: bank_t;
    has_tags: boolean;
    tags: tag_word_t;
    has_presence: boolean;
    presence: presence_word_t;
    tags_superseded: boolean;
    presence_superseded: boolean;
    issued: boolean;
    countdown: 0..RETIRE;
  end;

  kind_t: enum { read_shared, read_unique, evict, mark_round, clear_round };

  operation_t: record
    valid: boolean;
    kind: kind_t;
    bank: bank_t;
    agent: agent_t;
    tag: tag_t;
    way: way_t;
    set: set_t;
  end;

  entry_state_t: record
    valid: boolean;
    bank: bank_t;
    way: way_t;
    agent: agent_t;
    tag: tag_t;
    answered: boolean;
    present: boolean;
    stale: boolean;
    filled: boolean;
  end;

  walker_kind_t: enum { nothing, mark_way, clear_way };
  offer_t: enum { no_offer, offer_read_shared, offer_read_unique, offer_evict };

var
  ready: boolean;
  stage: array [stage_t] of operation_t;
  decision: update_t;
  commit: update_t;
  queue: array [slot_t] of slot_state_t;
  count: count_t;
  write_register: array [bank_t] of update_t;
  macro: array [bank_t] of set_t;
  reference: array [bank_t] of set_t;
  pointer: array [bank_t] of way_t;
  table: array [entry_t] of entry_state_t;
  clear_queued: array [bank_t] of array [way_t] of boolean;

-- Counts for the reservation rule

function free_slots(): count_t;
begin
  return SLOTS - count;
end;

-- An update waiting in R6 still holds its reservation. Counting only R0 to
-- R5 lets a lookup and a walker operation take the entry that R6 is about
-- to push into.
function in_flight(): 0..7;
var n: 0..7;
begin
  n := 0;
  for i: stage_t do
    if stage[i].valid then
      n := n + 1;
    endif;
  endfor;
  if decision.valid then
    n := n + 1;
  endif;
  return n;
end;

function walker_may_enter(): boolean;
begin
  return !stage[0].valid &
         free_slots() - in_flight() - (ready ? 1 : 0) >= 2;
end;

-- Word merge, used by every bypass

function merge(s: set_t; u: update_t): set_t;
var result: set_t;
begin
  result := s;
  if u.has_tags then
    result.tags := u.tags;
  endif;
  if u.has_presence then
    result.presence := u.presence;
  endif;
  return result;
end;

function queue_bypass(s: set_t; b: bank_t): set_t;
var result: set_t;
begin
  result := s;
  for i: slot_t do
    if i < count then
      if queue[i].bank = b & queue[i].has_tags & !queue[i].tags_superseded then
        result.tags := queue[i].tags;
      endif;
      if queue[i].bank = b & queue[i].has_presence & !queue[i].presence_superseded then
        result.presence := queue[i].presence;
      endif;
    endif;
  endfor;
  return result;
end;

-- Table functions

function names_way(e: entry_t; b: bank_t; w: way_t): boolean;
begin
  return table[e].valid & table[e].bank = b & table[e].way = w;
end;

function group_empty(b: bank_t; w: way_t): boolean;
begin
  return forall e: entry_t do !names_way(e, b, w) end;
end;

function group_answered(b: bank_t; w: way_t): boolean;
begin
  return forall e: entry_t do names_way(e, b, w) -> table[e].answered end;
end;

procedure release(e: entry_t);
begin
  undefine table[e];
  table[e].valid := false;
end;

-- Set functions

function no_sharers(s: set_t; w: way_t): boolean;
begin
  return forall a: agent_t do !s.presence[w].sharers[a] end;
end;

procedure free_way(var s: set_t; w: way_t);
begin
  s.tags[w].valid := false;
  s.tags[w].tag := 0;
  for a: agent_t do
    s.presence[w].sharers[a] := false;
  endfor;
  s.presence[w].pending := false;
end;

function victim(s: set_t; b: bank_t): way_t;
var w: way_t;
begin
  for v: way_t do
    if !s.tags[v].valid | no_sharers(s, v) then
      return v;
    endif;
  endfor;
  w := pointer[b];
  for step: way_t do
    if !s.presence[w].pending then
      return w;
    endif;
    w := (w + 1) % WAYS;
  endfor;
  return pointer[b];
end;

-- Decision at R5

procedure decide(var s: set_t; op: operation_t);
var w: way_t;
var found: boolean;
var placed: boolean;
var probed: boolean;
var tag: tag_t;
var first: boolean;
begin
  switch op.kind

  case read_shared, read_unique:
    found := false;
    for v: way_t do
      if !found & s.tags[v].valid & s.tags[v].tag = op.tag then
        found := true;
        w := v;
      endif;
    endfor;
    if found then
      if op.kind = read_unique then
        for a: agent_t do
          s.presence[w].sharers[a] := false;
        endfor;
      endif;
      s.presence[w].sharers[op.agent] := true;
      for e: entry_t do
        if names_way(e, op.bank, w) & table[e].agent = op.agent then
          table[e].filled := true;
        endif;
      endfor;
    else
      w := victim(s, op.bank);
      if s.tags[w].valid & !no_sharers(s, w) then
        pointer[op.bank] := (w + 1) % WAYS;
      endif;
      for e: entry_t do
        if names_way(e, op.bank, w) then
          table[e].stale := true;
        endif;
      endfor;
      free_way(s, w);
      s.tags[w].valid := true;
      s.tags[w].tag := op.tag;
      s.presence[w].sharers[op.agent] := true;
    endif;

  case evict:
    for v: way_t do
      if s.tags[v].valid & s.tags[v].tag = op.tag then
        s.presence[v].sharers[op.agent] := false;
        if no_sharers(s, v) then
          free_way(s, v);
        endif;
      endif;
    endfor;

  case mark_round:
    w := op.way;
    if s.tags[w].valid & !no_sharers(s, w) & !s.presence[w].pending &
       group_empty(op.bank, w) &
       exists e: entry_t do !table[e].valid end then
      probed := false;
      for a: agent_t do
        placed := !s.presence[w].sharers[a];
        for e: entry_t do
          if !placed & !table[e].valid then
            table[e].valid := true;
            table[e].bank := op.bank;
            table[e].way := w;
            table[e].agent := a;
            table[e].tag := s.tags[w].tag;
            table[e].answered := false;
            table[e].stale := false;
            table[e].filled := false;
            placed := true;
            probed := true;
          endif;
        endfor;
      endfor;
      assert probed "mark allocates nothing";
      s.presence[w].pending := true;
    endif;

  case clear_round:
    w := op.way;
    assert !group_empty(op.bank, w) "clear finds no entries";
    assert group_answered(op.bank, w) "clear releases a live entry";
    first := true;
    for e: entry_t do
      if names_way(e, op.bank, w) & first then
        tag := table[e].tag;
        first := false;
      endif;
    endfor;
    if s.tags[w].valid & s.tags[w].tag = tag then
      for e: entry_t do
        if names_way(e, op.bank, w) then
          if !table[e].present & !table[e].stale & !table[e].filled then
            s.presence[w].sharers[table[e].agent] := false;
          endif;
        endif;
      endfor;
      s.presence[w].pending := false;
      if no_sharers(s, w) then
        free_way(s, w);
      endif;
    endif;
    for e: entry_t do
      if names_way(e, op.bank, w) then
        release(e);
      endif;
    endfor;

  endswitch;
end;

-- Queue

procedure push(u: update_t);
begin
  assert count < SLOTS "update queue overflows";
  for i: slot_t do
    if i < count & queue[i].bank = u.bank then
      if u.has_tags & queue[i].has_tags then
        queue[i].tags_superseded := true;
      endif;
      if u.has_presence & queue[i].has_presence then
        queue[i].presence_superseded := true;
      endif;
    endif;
  endfor;

  undefine queue[count];
  queue[count].bank := u.bank;
  queue[count].has_tags := u.has_tags;
  if u.has_tags then
    queue[count].tags := u.tags;
  endif;
  queue[count].has_presence := u.has_presence;
  if u.has_presence then
    queue[count].presence := u.presence;
  endif;
  queue[count].tags_superseded := false;
  queue[count].presence_superseded := false;
  queue[count].issued := false;
  count := count + 1;
end;

procedure remove(i: slot_t);
begin
  for j: slot_t do
    if j >= i & j + 1 < count then
      queue[j] := queue[j + 1];
    endif;
  endfor;
  count := count - 1;
  undefine queue[count];
end;

procedure retire();
var i: count_t;
begin
  i := 0;
  while i < count do
    if queue[i].issued then
      queue[i].countdown := queue[i].countdown - 1;
      if queue[i].countdown = 0 then
        remove(i);
      else
        i := i + 1;
      endif;
    else
      i := i + 1;
    endif;
  endwhile;
end;

procedure empty_update(var u: update_t);
begin
  undefine u;
  u.valid := false;
end;

procedure empty_operation(var op: operation_t);
begin
  undefine op;
  op.valid := false;
end;

-- One clock edge

procedure cycle(incoming: operation_t; walker: operation_t);
var free: count_t;
var busy: 0..7;
var view: set_t;
var after: set_t;
var b: bank_t;
var next_decision: update_t;
var next_stage: array [stage_t] of operation_t;
var loaded: array [bank_t] of update_t;
var issue: boolean;
begin
  free := free_slots();
  busy := in_flight();

  -- R5 against the sequential reference
  empty_update(next_decision);
  if stage[5].valid then
    b := stage[5].bank;
    view := stage[5].set;
    if commit.valid & commit.bank = b then
      view := merge(view, commit);
    endif;
    if decision.valid & decision.bank = b then
      view := merge(view, decision);
    endif;
    assert view = reference[b] "R5 sees the set out of order";

    after := view;
    decide(after, stage[5]);
    reference[b] := after;
    if after != view then
      next_decision.valid := true;
      next_decision.bank := b;
      next_decision.has_tags := after.tags != view.tags;
      if next_decision.has_tags then
        next_decision.tags := after.tags;
      endif;
      next_decision.has_presence := after.presence != view.presence;
      if next_decision.has_presence then
        next_decision.presence := after.presence;
      endif;
    endif;
  endif;

  -- R4 queue bypass, R1 macro read
  for i: stage_t do
    empty_operation(next_stage[i]);
  endfor;
  if stage[4].valid then
    next_stage[5] := stage[4];
    next_stage[5].set := queue_bypass(stage[4].set, stage[4].bank);
  endif;
  next_stage[4] := stage[3];
  next_stage[3] := stage[2];
  if stage[1].valid then
    next_stage[2] := stage[1];
    next_stage[2].set := macro[stage[1].bank];
  endif;
  if stage[0].valid then
    next_stage[1] := stage[0];
  elsif walker.valid then
    next_stage[1] := walker;
  endif;
  if ready & incoming.valid then
    next_stage[0] := incoming;
  endif;

  -- macro writes
  for k: bank_t do
    if write_register[k].valid then
      assert !(stage[1].valid & stage[1].bank = k) "write meets an R1 read";
      macro[k] := merge(macro[k], write_register[k]);
    endif;
  endfor;

  -- retirement, then write issue into banks with no R1 read next cycle
  retire();
  for k: bank_t do
    empty_update(loaded[k]);
    if !(next_stage[1].valid & next_stage[1].bank = k) then
      issue := false;
      for i: slot_t do
        if !issue & i < count then
          if queue[i].bank = k & !queue[i].issued then
            issue := true;
            queue[i].issued := true;
            queue[i].countdown := RETIRE;
            loaded[k].valid := true;
            loaded[k].bank := k;
            loaded[k].has_tags := queue[i].has_tags;
            if queue[i].has_tags then
              loaded[k].tags := queue[i].tags;
            endif;
            loaded[k].has_presence := queue[i].has_presence;
            if queue[i].has_presence then
              loaded[k].presence := queue[i].presence;
            endif;
          endif;
        endif;
      endfor;
    endif;
  endfor;
  write_register := loaded;

  -- R6 push, commit register
  if decision.valid then
    push(decision);
  endif;
  commit := decision;

  -- registers
  decision := next_decision;
  stage := next_stage;
  ready := free - busy - (ready ? 1 : 0) - (walker.valid ? 1 : 0) >= 1;
end;

-- Inputs of one cycle

ruleset offer: offer_t; b: bank_t; tag: tag_t; a: agent_t;
        walking: walker_kind_t; wb: bank_t; w: way_t do
  rule "cycle"
    (offer = no_offer -> (b = 0 & tag = 0 & a = 0)) &
    (offer = offer_read_unique -> AGENTS > 1) &
    (offer != no_offer -> ready) &
    (walking = nothing -> (wb = 0 & w = 0)) &
    (walking != nothing -> walker_may_enter()) &
    (walking = mark_way ->
       forall k: bank_t do forall v: way_t do !clear_queued[k][v] end end) &
    (walking = clear_way -> clear_queued[wb][w])
  ==>
  var incoming: operation_t;
  var walker: operation_t;
  begin
    empty_operation(incoming);
    if offer != no_offer then
      incoming.valid := true;
      incoming.bank := b;
      incoming.tag := tag;
      incoming.agent := a;
      switch offer
        case offer_read_shared: incoming.kind := read_shared;
        case offer_read_unique: incoming.kind := read_unique;
        case offer_evict: incoming.kind := evict;
      endswitch;
    endif;

    empty_operation(walker);
    if walking != nothing then
      walker.valid := true;
      walker.bank := wb;
      walker.way := w;
      walker.kind := (walking = mark_way ? mark_round : clear_round);
      if walking = clear_way then
        clear_queued[wb][w] := false;
      endif;
    endif;

    cycle(incoming, walker);
  end;
endruleset;

-- Probe responses, taken between edges

ruleset e: entry_t; present: boolean do
  rule "response"
    table[e].valid & !table[e].answered
  ==>
  begin
    table[e].answered := true;
    table[e].present := present;
    if group_answered(table[e].bank, table[e].way) then
      assert !clear_queued[table[e].bank][table[e].way] "second clear for one way";
      clear_queued[table[e].bank][table[e].way] := true;
    endif;
  end;
endruleset;

startstate "reset sweep done"
begin
  ready := false;
  for i: stage_t do
    empty_operation(stage[i]);
  endfor;
  empty_update(decision);
  empty_update(commit);
  undefine queue;
  count := 0;
  for k: bank_t do
    empty_update(write_register[k]);
    for w: way_t do
      free_way(macro[k], w);
      clear_queued[k][w] := false;
    endfor;
    pointer[k] := 0;
  endfor;
  reference := macro;
  for e: entry_t do
    release(e);
  endfor;
end;

-- Properties

invariant "reservations cover the queue"
  free_slots() - in_flight() - (ready ? 1 : 0) >= 0;

invariant "one live queue entry per word"
  forall i: slot_t do forall j: slot_t do
    (i < j & j < count & queue[i].bank = queue[j].bank) ->
    (!(queue[i].has_tags & !queue[i].tags_superseded &
       queue[j].has_tags & !queue[j].tags_superseded) &
     !(queue[i].has_presence & !queue[i].presence_superseded &
       queue[j].has_presence & !queue[j].presence_superseded))
  end end;

invariant "pending way has a round"
  forall k: bank_t do forall w: way_t do
    (reference[k].tags[w].valid & reference[k].presence[w].pending) ->
    !group_empty(k, w)
  end end;

liveness "queue drains"
  count = 0 & in_flight() = 0;

liveness "probe rounds end"
  forall e: entry_t do !table[e].valid end;

-- Reached

cover "R6 bypass"
  stage[5].valid & decision.valid & decision.bank = stage[5].bank;

cover "commit register bypass"
  stage[5].valid & commit.valid & commit.bank = stage[5].bank;

cover "queue bypass"
  stage[4].valid &
  exists i: slot_t do i < count & queue[i].bank = stage[4].bank end;

cover "write held by an R1 read"
  stage[0].valid &
  exists i: slot_t do
    i < count & queue[i].bank = stage[0].bank & !queue[i].issued
  end;

cover "walker held by reservations"
  !stage[0].valid & !walker_may_enter();

cover "answer for a reallocated way"
  exists e: entry_t do table[e].valid & table[e].answered & table[e].stale end;
