-- Snoop-filter slice, message level

const
  AGENTS: 2;
  LINES: 2;
  WAYS: 1;
  ENTRIES: 2;

type
  agent_t: 0..AGENTS-1;
  line_t: scalarset(LINES);
  way_t: 0..WAYS-1;
  entry_t: 0..ENTRIES-1;
  agents_t: array [agent_t] of boolean;

  cache_t: enum { invalid, shared, modified };
  opcode_t: enum { read_shared, read_unique, evict };

  -- A request waits for its lookup, then for the home node, then for its data.
  phase_t: enum { idle, issued, looked, filling };

  request_t: record
    phase: phase_t;
    line: line_t;
    opcode: opcode_t;
    before: agents_t;
    invalidate_after: boolean;
  end;

  way_state_t: record
    valid: boolean;
    tag: line_t;
    sharers: agents_t;
    pending: boolean;
  end;

  entry_state_t: record
    valid: boolean;
    way: way_t;
    agent: agent_t;
    tag: line_t;
    answered: boolean;
    present: boolean;
    stale: boolean;
    filled: boolean;
  end;

  -- Probe or response in flight for one table index
  wire_t: enum { quiet, probe, present, absent };

var
  cache: array [agent_t] of array [line_t] of cache_t;
  request: array [agent_t] of request_t;
  back_invalidate: array [line_t] of array [agent_t] of boolean;
  filter: array [way_t] of way_state_t;
  pointer: way_t;
  table: array [entry_t] of entry_state_t;
  wire: array [entry_t] of wire_t;
  clear_queued: array [way_t] of boolean;

-- Filter and table functions

function holds(w: way_t; line: line_t): boolean;
begin
  return filter[w].valid & filter[w].tag = line;
end;

function hit(line: line_t): boolean;
begin
  return exists w: way_t do holds(w, line) end;
end;

function listed(a: agent_t; line: line_t): boolean;
begin
  return exists w: way_t do holds(w, line) & filter[w].sharers[a] end;
end;

function no_sharers(w: way_t): boolean;
begin
  return forall a: agent_t do !filter[w].sharers[a] end;
end;

function names_way(e: entry_t; w: way_t): boolean;
begin
  return table[e].valid & table[e].way = w;
end;

function group_size(w: way_t): 0..ENTRIES;
var count: 0..ENTRIES;
begin
  count := 0;
  for e: entry_t do
    if names_way(e, w) then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function group_answered(w: way_t): boolean;
begin
  return forall e: entry_t do names_way(e, w) -> table[e].answered end;
end;

function free_entries(): 0..ENTRIES;
var count: 0..ENTRIES;
begin
  count := 0;
  for e: entry_t do
    if !table[e].valid then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function open_on(a: agent_t; line: line_t): boolean;
begin
  return (request[a].phase = looked | request[a].phase = filling) &
         request[a].line = line;
end;

procedure free_way(w: way_t);
begin
  filter[w].valid := false;
  undefine filter[w].tag;
  for a: agent_t do
    filter[w].sharers[a] := false;
  endfor;
  filter[w].pending := false;
end;

procedure release(e: entry_t);
begin
  table[e].valid := false;
  undefine table[e].way;
  undefine table[e].agent;
  undefine table[e].tag;
  undefine table[e].answered;
  undefine table[e].present;
  undefine table[e].stale;
  undefine table[e].filled;
end;

procedure idle_request(a: agent_t);
begin
  request[a].phase := idle;
  undefine request[a].line;
  undefine request[a].opcode;
  undefine request[a].before;
  undefine request[a].invalidate_after;
end;

-- Victim choice

function victim(): way_t;
var w: way_t;
begin
  for v: way_t do
    if !filter[v].valid | no_sharers(v) then
      return v;
    endif;
  endfor;
  w := pointer;
  for step: way_t do
    if !filter[w].pending then
      return w;
    endif;
    w := (w + 1) % WAYS;
  endfor;
  return pointer;
end;

-- Lookup at R5

procedure fill(w: way_t; a: agent_t);
begin
  for e: entry_t do
    if names_way(e, w) & table[e].agent = a then
      table[e].filled := true;
    endif;
  endfor;
end;

procedure allocate(a: agent_t; line: line_t);
var w: way_t;
var old: line_t;
begin
  w := victim();

  -- back-invalidation of the displaced line
  if filter[w].valid & !no_sharers(w) then
    old := filter[w].tag;
    pointer := (w + 1) % WAYS;
    for v: agent_t do
      if filter[w].sharers[v] then
        if open_on(v, old) then
          -- Sent only once that agent's own fill has landed, or the fill
          -- would bring the line back behind it.
          request[v].invalidate_after := true;
        else
          assert !back_invalidate[old][v] "second back-invalidation to one agent";
          back_invalidate[old][v] := true;
        endif;
      endif;
    endfor;
  endif;

  -- reuse makes earlier rounds stale
  for e: entry_t do
    if names_way(e, w) then
      table[e].stale := true;
    endif;
  endfor;

  free_way(w);
  filter[w].valid := true;
  filter[w].tag := line;
  filter[w].sharers[a] := true;
end;

procedure lookup(a: agent_t);
var line: line_t;
begin
  line := request[a].line;
  alias r: request[a] do
    if r.opcode = evict then
      for w: way_t do
        if holds(w, line) then
          filter[w].sharers[a] := false;
          if no_sharers(w) then
            free_way(w);
          endif;
        endif;
      endfor;
      idle_request(a);
    else
      r.phase := looked;
      r.invalidate_after := false;
      for v: agent_t do
        r.before[v] := listed(v, line);
      endfor;
      if hit(line) then
        for w: way_t do
          if holds(w, line) then
            if r.opcode = read_unique then
              for v: agent_t do
                filter[w].sharers[v] := false;
              endfor;
            endif;
            filter[w].sharers[a] := true;
            fill(w, a);
          endif;
        endfor;
      else
        allocate(a, line);
      endif;
    endif;
  end;
end;

-- Agents

ruleset a: agent_t; line: line_t do

  rule "read_shared"
    cache[a][line] = invalid & request[a].phase = idle
  ==>
  begin
    request[a].phase := issued;
    request[a].line := line;
    request[a].opcode := read_shared;
  end;

  rule "read_unique"
    cache[a][line] != modified & request[a].phase = idle
  ==>
  begin
    request[a].phase := issued;
    request[a].line := line;
    request[a].opcode := read_unique;
  end;

  -- A dirty line's data reaches memory ahead of the evict.
  rule "explicit evict"
    cache[a][line] != invalid & request[a].phase = idle
  ==>
  begin
    cache[a][line] := invalid;
    request[a].phase := issued;
    request[a].line := line;
    request[a].opcode := evict;
  end;

  rule "silent evict"
    cache[a][line] = shared
  ==>
  begin
    cache[a][line] := invalid;
  end;

  -- Dirty data returns to memory with the acknowledge.
  rule "back-invalidation"
    back_invalidate[line][a]
  ==>
  begin
    cache[a][line] := invalid;
    back_invalidate[line][a] := false;
  end;

endruleset;

ruleset a: agent_t do

  rule "fill lands"
    request[a].phase = filling
  ==>
  var line: line_t;
  begin
    line := request[a].line;
    if request[a].opcode = read_unique then
      assert cache[a][line] != modified "fill for a line already owned";
      cache[a][line] := modified;
    else
      assert cache[a][line] = invalid "shared fill for a line already held";
      cache[a][line] := shared;
    endif;
    if request[a].invalidate_after then
      assert !back_invalidate[line][a] "second back-invalidation to one agent";
      back_invalidate[line][a] := true;
    endif;
    idle_request(a);
  end;

endruleset;

-- Home node

ruleset a: agent_t do

  -- One transaction per line between lookup and fill
  rule "lookup"
    request[a].phase = issued &
    forall v: agent_t do !open_on(v, request[a].line) end
  ==>
  begin
    lookup(a);
  end;

  -- Held while the line is being back-invalidated, which covers results
  -- looked up after the allocation that displaced it.
  rule "dispatch"
    request[a].phase = looked &
    forall v: agent_t do !back_invalidate[request[a].line][v] end
  ==>
  var line: line_t;
  begin
    line := request[a].line;
    for v: agent_t do
      if v != a then
        if request[a].opcode = read_unique then
          if cache[v][line] != invalid then
            assert request[a].before[v] "read_unique leaves an unlisted copy";
            cache[v][line] := invalid;
          endif;
        else
          if cache[v][line] = modified then
            assert request[a].before[v] "read_shared misses a dirty owner";
            cache[v][line] := shared;
          endif;
        endif;
      endif;
    endfor;
    request[a].phase := filling;
    undefine request[a].before;
  end;

endruleset;

-- Walker

ruleset w: way_t do

  rule "mark"
    filter[w].valid & !no_sharers(w) & !filter[w].pending &
    group_size(w) = 0 &
    free_entries() > 0
  ==>
  var placed: boolean;
  begin
    for a: agent_t do
      placed := !filter[w].sharers[a];
      for e: entry_t do
        if !placed & !table[e].valid then
          table[e].valid := true;
          table[e].way := w;
          table[e].agent := a;
          table[e].tag := filter[w].tag;
          table[e].answered := false;
          undefine table[e].present;
          table[e].stale := false;
          table[e].filled := false;

          assert wire[e] = quiet "probe sent while the entry's last one is out";
          wire[e] := probe;
          placed := true;
        endif;
      endfor;
    endfor;
    filter[w].pending := true;
  end;

  rule "clear"
    clear_queued[w]
  ==>
  var tag: line_t;
  var first: boolean;
  begin
    assert group_size(w) > 0 "clear finds no entries";
    assert group_answered(w) "clear releases a live entry";

    first := true;
    for e: entry_t do
      if names_way(e, w) & first then
        tag := table[e].tag;
        first := false;
      endif;
    endfor;

    if holds(w, tag) then
      for e: entry_t do
        if names_way(e, w) then
          if !table[e].present & !table[e].stale & !table[e].filled then
            filter[w].sharers[table[e].agent] := false;
          endif;
        endif;
      endfor;
      filter[w].pending := false;
      if no_sharers(w) then
        free_way(w);
      endif;
    endif;

    for e: entry_t do
      if names_way(e, w) then
        release(e);
      endif;
    endfor;
    clear_queued[w] := false;
  end;

endruleset;

-- Probe network

ruleset e: entry_t do

  -- Present for a line held or asked for, so that a probe cannot overtake
  -- the data of a fill.
  rule "probe answered"
    wire[e] = probe
  ==>
  var a: agent_t;
  var line: line_t;
  begin
    a := table[e].agent;
    line := table[e].tag;
    if cache[a][line] != invalid |
       request[a].phase != idle & request[a].line = line &
       request[a].opcode != evict then
      wire[e] := present;
    else
      wire[e] := absent;
    endif;
  end;

  rule "response"
    wire[e] = present | wire[e] = absent
  ==>
  var w: way_t;
  begin
    if table[e].valid & !table[e].answered then
      table[e].answered := true;
      table[e].present := wire[e] = present;
      w := table[e].way;
      if group_answered(w) then
        assert !clear_queued[w] "second clear for one way";
        clear_queued[w] := true;
      endif;
    endif;
    wire[e] := quiet;
  end;

endruleset;

startstate "reset"
begin
  for a: agent_t do
    for line: line_t do
      cache[a][line] := invalid;
      back_invalidate[line][a] := false;
    endfor;
    idle_request(a);
  endfor;
  for w: way_t do
    free_way(w);
    clear_queued[w] := false;
  endfor;
  pointer := 0;
  for e: entry_t do
    release(e);
    wire[e] := quiet;
  endfor;
end;

-- Safety

invariant "no lost sharer"
  forall a: agent_t do forall line: line_t do
    (cache[a][line] != invalid |
     open_on(a, line) & request[a].opcode != evict)
    ->
    (listed(a, line) |
     back_invalidate[line][a] |
     open_on(a, line) & request[a].invalidate_after |
     exists v: agent_t do
       v != a & request[v].phase = looked & request[v].line = line &
       request[v].opcode = read_unique & request[v].before[a]
     end)
  end end;

invariant "one owner"
  forall line: line_t do forall a: agent_t do forall v: agent_t do
    (a != v & cache[a][line] = modified) -> cache[v][line] = invalid
  end end end;

invariant "pending way has a round"
  forall w: way_t do
    (filter[w].valid & filter[w].pending) -> group_size(w) > 0
  end;

invariant "every message names a live entry"
  forall e: entry_t do
    wire[e] != quiet -> (table[e].valid & !table[e].answered)
  end;

invariant "queued clear has a complete round"
  forall w: way_t do
    clear_queued[w] -> (group_size(w) > 0 & group_answered(w))
  end;

-- Progress

liveness "probe rounds end"
  forall e: entry_t do !table[e].valid end;

liveness "requests complete"
  forall a: agent_t do request[a].phase = idle end;

-- Reached

cover "absent answer spared by a fill"
  exists e: entry_t do
    table[e].valid & table[e].answered & !table[e].present & table[e].filled
  end;

cover "answer for a reallocated way"
  exists e: entry_t do table[e].valid & table[e].answered & table[e].stale end;

cover "mark waits for an earlier round"
  exists w: way_t do
    filter[w].valid & !no_sharers(w) & !filter[w].pending & group_size(w) > 0
  end;

-- The rest need a second way, or more lines than ways.

cover "mark finds the table full"
  WAYS = 1 |
  exists w: way_t do
    filter[w].valid & !no_sharers(w) & !filter[w].pending &
    group_size(w) = 0 & free_entries() = 0
  end;

cover "result held behind a back-invalidation"
  LINES <= WAYS |
  exists a: agent_t do
    request[a].phase = looked &
    exists v: agent_t do back_invalidate[request[a].line][v] end
  end;

cover "back-invalidation waits for a fill"
  LINES <= WAYS |
  exists a: agent_t do
    (request[a].phase = looked | request[a].phase = filling) &
    request[a].invalidate_after
  end;
