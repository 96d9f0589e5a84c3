-- L stage of the write path, one rule firing per clk_core cycle.

const
  PAIR: false;                         -- B0 pair bit
  STREAMS: 2;
  LINES: 2;                            -- adjacent lines of one block
  ENTRIES: 2;
  SLOTS: 4;
  LISTS: 2;
  MAX_VALUE: 7;
  MAX_GEN: 7;
  BOUNDS: false;                       -- wait counters for the liveness bounds
  PENDING_LIMIT: 12;                   -- cycles from pending write creation to append
  STALL_LIMIT: 14;                     -- cycles a write may wait in L with a slot free

type
  stream_t: 0..STREAMS-1;
  line_t: 0..LINES-1;
  entry_t: scalarset(ENTRIES);
  age_t: 0..ENTRIES-1;
  slot_t: scalarset(SLOTS);
  list_t: 0..LISTS-1;
  depth_t: 0..SLOTS;
  part_t: 0..2;                        -- dword 0, dwords 1 to 14, dword 15
  pattern_t: 0..2;                     -- dword 0, dword 15, whole line
  value_t: 0..MAX_VALUE;
  gen_t: 0..MAX_GEN;
  order_t: 0..2*MAX_GEN+1;
  pending_wait_t: 0..PENDING_LIMIT+1;
  stall_t: 0..STALL_LIMIT+1;
  mask_t: array[part_t] of boolean;

  entry_state_t: enum {E_FREE, E_OPEN, E_CLOSING};
  kind_t: enum {K_LINE, K_BARRIER, K_PARTIAL};
  class_t: enum {P_NONE, P_WRITE, P_PARTIAL, P_BARRIER, P_EMPTY_BARRIER, P_EMPTY_WRITE};

  packet_t: record
    class: class_t;
    stream: stream_t;
    line: line_t;
    pattern: pattern_t;
    epoch: boolean;                    -- L only
  end;

  entry_t_r: record
    state: entry_state_t;
    line: line_t;
    stream: stream_t;
    epoch: boolean;
    mask: mask_t;
    slot: slot_t;
    touched: boolean;
    before: boolean;                   -- before-pending
    age: age_t;                        -- 0 is the oldest
  end;

  slot_r: record
    kind: kind_t;
    stream: stream_t;
    line: line_t;
    mask: mask_t;
    data: value_t;                     -- version of the line's data
    gen: gen_t;                        -- barrier count of its list at acceptance
  end;

  pending_r: record
    valid: boolean;
    marked: boolean;
    kind: kind_t;
    empty: boolean;
    slot: slot_t;
    stream: stream_t;
    line: line_t;
    gen: gen_t;
    wait: pending_wait_t;
  end;

  list_r: record
    count: depth_t;
    item: array[0..SLOTS-1] of slot_t;
  end;

  drain_r: record
    active: boolean;                   -- a TLP waits for the continuing line
    list: list_t;
    slot: slot_t;
  end;

var
  l_packet: packet_t;
  entry: array[entry_t] of entry_t_r;
  epoch: array[stream_t] of boolean;
  stale_valid: boolean;                -- barrier in L last cycle
  stale_stream: stream_t;
  pending: array[list_t] of pending_r;
  pending_rr: list_t;
  prefer_pending: boolean;             -- the class that lost the last contest
  free: array[slot_t] of boolean;
  slot: array[slot_t] of slot_r;
  list: array[list_t] of list_r;
  drain: drain_r;
  stall: stall_t;

  -- reference
  host: array[stream_t] of array[line_t] of value_t;
  written: array[stream_t] of array[line_t] of value_t;
  gen: array[list_t] of gen_t;
  issued: array[list_t] of order_t;

-- HELPERS

function list_of(s: stream_t): list_t;
begin
  if PAIR then return 0; endif;
  return s;
end;

function same_group(a: stream_t; b: stream_t): boolean;
begin
  return a = b | PAIR;
end;

function covers(p: pattern_t; q: part_t): boolean;
begin
  return p = 2 | (p = 0 & q = 0) | (p = 1 & q = 2);
end;

function full(m: mask_t): boolean;
begin
  return forall q: part_t do m[q] end;
end;

-- Data and order are checked at append. Every list drains in order, so
-- the append order of a list is its issue order.
function unappended(s: slot_t): boolean;
begin
  return !free[s] & !isundefined(slot[s].kind);
end;

function holds(s: slot_t; st: stream_t; ln: line_t): boolean;
begin
  if !unappended(s) then return false; endif;
  return slot[s].stream = st & slot[s].line = ln;
end;

function free_slots(): boolean;
begin
  return exists s: slot_t do free[s] end;
end;

function lowest_free_slot(): slot_t;
begin
  for s: slot_t do
    if free[s] then return s; endif;
  endfor;
  for s: slot_t do
    return s;
  endfor;
end;

function valid_entries(): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: entry_t do
    if entry[e].state != E_FREE then n := n + 1; endif;
  endfor;
  return n;
end;

-- REFERENCE UPDATES

procedure write_value(s: slot_t);
var st: stream_t; ln: line_t;
begin
  st := slot[s].stream;
  ln := slot[s].line;
  written[st][ln] := written[st][ln] + 1;
  slot[s].data := written[st][ln];
end;

procedure append_check(s: slot_t);
var st: stream_t; ln: line_t; l: list_t; order: order_t;
begin
  st := slot[s].stream;
  ln := slot[s].line;
  assert slot[s].data > host[st][ln] "older data issued after newer";
  host[st][ln] := slot[s].data;

  l := list_of(st);
  order := 2 * slot[s].gen;
  if slot[s].kind = K_BARRIER then order := order + 1; endif;
  assert order >= issued[l] "write issued across a barrier";
  issued[l] := order;
  undefine slot[s].kind;
  undefine slot[s].line;
  undefine slot[s].mask;
  undefine slot[s].data;
  undefine slot[s].gen;
end;

-- Versions and barrier counts are kept as ranks, which keeps every
-- comparison and makes the state space finite.
procedure squeeze_values();
var used: array[value_t] of boolean; rank: array[value_t] of value_t; n: 0..MAX_VALUE+1;
begin
  for st: stream_t do for ln: line_t do
    for v: value_t do used[v] := false; endfor;
    used[host[st][ln]] := true;
    used[written[st][ln]] := true;
    for s: slot_t do
      if holds(s, st, ln) then used[slot[s].data] := true; endif;
    endfor;
    n := 0;
    for v: value_t do
      if used[v] then rank[v] := n; n := n + 1; endif;
    endfor;
    host[st][ln] := rank[host[st][ln]];
    written[st][ln] := rank[written[st][ln]];
    for s: slot_t do
      if holds(s, st, ln) then slot[s].data := rank[slot[s].data]; endif;
    endfor;
  endfor; endfor;
end;

procedure squeeze_gens();
var low: gen_t;
begin
  for l: list_t do
    low := gen[l];
    for s: slot_t do
      if unappended(s) then
        if list_of(slot[s].stream) = l & slot[s].gen < low then low := slot[s].gen; endif;
      endif;
    endfor;
    if pending[l].valid then
      if pending[l].gen < low then low := pending[l].gen; endif;
    endif;

    if issued[l] < 2 * low then issued[l] := 2 * low; endif;
    issued[l] := issued[l] - 2 * low;
    gen[l] := gen[l] - low;
    for s: slot_t do
      if unappended(s) then
        if list_of(slot[s].stream) = l then slot[s].gen := slot[s].gen - low; endif;
      endif;
    endfor;
    if pending[l].valid then pending[l].gen := pending[l].gen - low; endif;
  endfor;
end;

-- TABLE UPDATES

procedure free_entry(e: entry_t);
begin
  for o: entry_t do
    if entry[o].state != E_FREE & entry[o].age > entry[e].age then
      entry[o].age := entry[o].age - 1;
    endif;
  endfor;
  undefine entry[e];
  entry[e].state := E_FREE;
end;

procedure close_entry(e: entry_t);
begin
  entry[e].state := E_CLOSING;
  undefine entry[e].touched;
  undefine entry[e].epoch;
end;

procedure push_list(l: list_t; s: slot_t);
begin
  assert list[l].count < SLOTS "closed list overflow";
  list[l].item[list[l].count] := s;
  list[l].count := list[l].count + 1;
end;

procedure take_slot(s: slot_t; k: kind_t; st: stream_t; ln: line_t);
begin
  assert free[s] "slot taken twice";
  free[s] := false;
  undefine slot[s];
  slot[s].kind := k;
  slot[s].stream := st;
  slot[s].line := ln;
  for q: part_t do slot[s].mask[q] := false; endfor;
  slot[s].gen := gen[list_of(st)];
end;

procedure flip_epochs(st: stream_t);
begin
  for o: stream_t do
    if same_group(o, st) then epoch[o] := !epoch[o]; endif;
  endfor;
end;

-- ONE CYCLE

procedure cycle(arrival: packet_t; tick: boolean; offered: slot_t);
var
  start: array[entry_t] of entry_t_r;
  held: array[entry_t] of boolean;
  ready: array[list_t] of boolean;
  has_line: boolean; line_entry: entry_t;
  has_pending: boolean; pending_list: list_t;
  advance: boolean; creates: boolean; needs_victim: boolean; evict: boolean;
  hit: boolean; hit_entry: entry_t; victim: entry_t;
  port_line: boolean; port_pending: boolean;
  p: packet_t; l: list_t; s: slot_t; e: entry_t; sel: boolean;
  epoch_start: array[stream_t] of boolean;
  no_slot: boolean;
  closed_ahead: boolean;
begin
  -- REGISTERED VIEW
  for x: entry_t do start[x] := entry[x]; endfor;
  for x: stream_t do epoch_start[x] := epoch[x]; endfor;
  p := l_packet;
  l := 0;
  if p.class != P_NONE then l := list_of(p.stream); endif;

  for x: entry_t do
    held[x] := start[x].state != E_FREE & pending[list_of(start[x].stream)].valid & !start[x].before;
  endfor;

  has_line := false;
  for x: entry_t do
    if start[x].state = E_CLOSING & !held[x] then
      if !has_line | start[x].age < start[line_entry].age then
        line_entry := x;
        has_line := true;
      endif;
    endif;
  endfor;

  for k: list_t do
    ready[k] := pending[k].valid & pending[k].marked
                & !exists x: entry_t do start[x].state != E_FREE & list_of(start[x].stream) = k & start[x].before end;
  endfor;

  -- Stale lines of the marking cycle and idle lines at the tick close in
  -- this cycle, ahead of the write in L.
  closed_ahead := exists x: entry_t do start[x].state = E_OPEN
    & ((stale_valid & same_group(start[x].stream, stale_stream) & start[x].epoch != epoch_start[start[x].stream])
       | (tick & !start[x].touched)) end;

  -- L DECISION
  advance := true;
  creates := false;
  needs_victim := false;
  evict := false;
  hit := false;
  no_slot := false;

  switch p.class
  case P_WRITE:
    assert p.epoch = epoch[p.stream] "write carries a stale epoch";
    for x: entry_t do
      if start[x].state = E_OPEN & start[x].line = p.line & start[x].stream = p.stream
         & start[x].epoch = p.epoch & !(tick & !start[x].touched) then
        assert !hit "two open lines match";
        hit := true;
        hit_entry := x;
      endif;
    endfor;
    if !hit then
      if !free_slots() then
        advance := false;
        no_slot := true;
      elsif !exists x: entry_t do start[x].state = E_FREE end then
        if has_line then
          victim := line_entry;
          needs_victim := true;
        elsif closed_ahead | exists x: entry_t do start[x].state = E_CLOSING end then
          advance := false;
        else
          for x: entry_t do
            if start[x].age = 0 then victim := x; endif;
          endfor;
          if held[victim] then
            advance := false;
          else
            assert !closed_ahead "a miss evicts an open line while a line closed ahead of it waits";
            needs_victim := true;
            evict := true;
          endif;
        endif;
      endif;
    endif;
  case P_PARTIAL, P_BARRIER:
    assert p.epoch = epoch[p.stream] "write carries a stale epoch";
    if pending[l].valid then
      advance := false;
    elsif !free_slots() then
      advance := false;
      no_slot := true;
    else
      creates := true;
    endif;
  case P_EMPTY_BARRIER:
    if pending[l].valid then
      advance := false;
    else
      creates := true;
    endif;
  else
  endswitch;

  -- CLOSE PORT
  port_line := false;
  port_pending := false;
  if !creates then
    if needs_victim then
      has_line := true;
      line_entry := victim;
    endif;

    has_pending := false;
    for k: list_t do
      if !has_pending & ready[(pending_rr + 1 + k) % LISTS] & !pending[(pending_rr + 1 + k) % LISTS].empty then
        has_pending := true;
        pending_list := (pending_rr + 1 + k) % LISTS;
      endif;
    endfor;

    if has_line & has_pending then
      port_pending := prefer_pending;
      port_line := !prefer_pending;
      prefer_pending := port_line;
    else
      port_line := has_line;
      port_pending := has_pending;
    endif;
  endif;

  if needs_victim & !port_line then
    advance := false;
  endif;

  -- STALE MARKING
  if stale_valid then
    for x: entry_t do
      if entry[x].state = E_OPEN then
        if same_group(entry[x].stream, stale_stream) & entry[x].epoch != epoch[entry[x].stream] then
          close_entry(x);
        endif;
      endif;
    endfor;
  endif;

  -- BEFORE-PENDING MARKING
  for k: list_t do
    if pending[k].valid & !pending[k].marked then
      for x: entry_t do
        if entry[x].state = E_CLOSING then
          if list_of(entry[x].stream) = k then entry[x].before := true; endif;
        endif;
      endfor;
      pending[k].marked := true;
    endif;
  endfor;

  -- IDLE TICK
  if tick then
    for x: entry_t do
      if entry[x].state = E_OPEN then
        if !entry[x].touched then
          close_entry(x);
        else
          entry[x].touched := false;
        endif;
      endif;
    endfor;
  endif;

  -- APPEND
  if port_line then
    e := line_entry;
    s := entry[e].slot;
    slot[s].mask := entry[e].mask;
    append_check(s);
    push_list(list_of(entry[e].stream), s);
    free_entry(e);
  endif;
  if port_pending then
    append_check(pending[pending_list].slot);
    push_list(pending_list, pending[pending_list].slot);
    undefine pending[pending_list];
    pending[pending_list].valid := false;
    pending_rr := pending_list;
  endif;

  for k: list_t do
    if ready[k] & pending[k].valid then
      if pending[k].empty then
        undefine pending[k];
        pending[k].valid := false;
      endif;
    endif;
  endfor;

  -- L UPDATE
  if advance then
    switch p.class
    case P_WRITE:
      if hit then
        e := hit_entry;
        s := entry[e].slot;
        entry[e].touched := true;
        for q: part_t do
          if covers(p.pattern, q) then
            entry[e].mask[q] := true;
            slot[s].mask[q] := true;
          endif;
        endfor;
        write_value(s);
        if full(entry[e].mask) then close_entry(e); endif;
      else
        if needs_victim then
          assert entry[victim].state = E_FREE "victim not appended";
        endif;
        for x: entry_t do
          if entry[x].state = E_FREE then e := x; endif;
        endfor;
        s := offered;
        take_slot(s, K_LINE, p.stream, p.line);
        entry[e].age := valid_entries();
        entry[e].state := E_OPEN;
        entry[e].line := p.line;
        entry[e].stream := p.stream;
        entry[e].epoch := p.epoch;
        entry[e].slot := s;
        entry[e].touched := true;
        entry[e].before := false;
        for q: part_t do
          entry[e].mask[q] := covers(p.pattern, q);
          slot[s].mask[q] := covers(p.pattern, q);
        endfor;
        write_value(s);
        if full(entry[e].mask) then close_entry(e); endif;
      endif;

    case P_PARTIAL:
      for x: entry_t do
        if start[x].state = E_OPEN & start[x].line = p.line & start[x].stream = p.stream
           & start[x].epoch = p.epoch & entry[x].state = E_OPEN then
          close_entry(x);
        endif;
      endfor;
      s := offered;
      take_slot(s, K_PARTIAL, p.stream, p.line);
      slot[s].mask[0] := true;
      write_value(s);
      pending[l].valid := true;
      pending[l].marked := false;
      pending[l].kind := K_PARTIAL;
      pending[l].empty := false;
      pending[l].slot := s;
      pending[l].stream := p.stream;
      pending[l].line := p.line;
      pending[l].gen := gen[l];
      pending[l].wait := 0;

    case P_BARRIER:
      s := offered;
      take_slot(s, K_BARRIER, p.stream, p.line);
      slot[s].mask[2] := true;
      write_value(s);
      pending[l].valid := true;
      pending[l].marked := false;
      pending[l].kind := K_BARRIER;
      pending[l].empty := false;
      pending[l].slot := s;
      pending[l].stream := p.stream;
      pending[l].line := p.line;
      pending[l].gen := gen[l];
      pending[l].wait := 0;
      gen[l] := gen[l] + 1;
      flip_epochs(p.stream);

    case P_EMPTY_BARRIER:
      pending[l].valid := true;
      pending[l].marked := false;
      pending[l].kind := K_BARRIER;
      pending[l].empty := true;
      pending[l].stream := p.stream;
      pending[l].gen := gen[l];
      pending[l].wait := 0;
      gen[l] := gen[l] + 1;
      flip_epochs(p.stream);
    else
    endswitch;
  endif;

  -- STALE REGISTER
  stale_valid := advance & (p.class = P_BARRIER | p.class = P_EMPTY_BARRIER);
  if stale_valid then
    stale_stream := p.stream;
  else
    undefine stale_stream;
  endif;

  -- WAIT COUNTERS
  for k: list_t do
    if BOUNDS & pending[k].valid & !(creates & k = l) then
      pending[k].wait := pending[k].wait + 1;
      assert pending[k].wait <= PENDING_LIMIT "pending write not appended in time";
    endif;
  endfor;
  if !BOUNDS | advance | p.class = P_NONE then
    stall := 0;
  elsif no_slot then
    stall := 0;
  else
    stall := stall + 1;
    assert stall <= STALL_LIMIT "write stalled in L";
  endif;

  -- PIPELINE
  -- The arriving packet is the one in D during this cycle. Its epoch is the
  -- one read in D, inverted by the registered bypass select when L held a
  -- barrier of its stream or pair. A packet refused here stays in D and is
  -- offered again.
  if advance then
    if arrival.class = P_NONE | arrival.class = P_EMPTY_WRITE then
      undefine l_packet;
      l_packet.class := P_NONE;
    else
      sel := p.class != P_NONE & (p.class = P_BARRIER | p.class = P_EMPTY_BARRIER);
      if sel then sel := same_group(p.stream, arrival.stream); endif;
      l_packet := arrival;
      l_packet.epoch := epoch_start[arrival.stream] != sel;
    endif;
  endif;
end;

-- INGRESS CHOICES

-- Stream 0 sends dword 0 and whole-line writes, a partial write, a barrier
-- and an empty barrier. Stream 1 sends a dword 0 write to line 1 and an
-- empty barrier. An empty write is dropped in D and looks like no packet.
const
  CHOICES: 10;

type
  choice_t: 0..CHOICES-1;

function packet_of(c: choice_t): packet_t;
var p: packet_t;
begin
  undefine p;
  p.class := P_WRITE;
  p.stream := 0;
  p.line := 0;
  p.pattern := 2;
  switch c
  case 0: p.class := P_NONE;
  case 1: p.pattern := 0;
  case 2:
  case 3: p.line := 1;
  case 4: p.class := P_PARTIAL;
  case 5: p.class := P_BARRIER;
  case 6: p.class := P_EMPTY_BARRIER;
  case 7:
    p.stream := 1;
    p.line := 1;
    p.pattern := 0;
  case 8:
    p.class := P_EMPTY_BARRIER;
    p.stream := 1;
  case 9:
    p.stream := 1;
    p.line := 0;
  endswitch;
  if p.class != P_WRITE then undefine p.pattern; endif;
  if p.class = P_NONE then undefine p.stream; endif;
  if p.class = P_NONE | p.class = P_EMPTY_BARRIER then undefine p.line; endif;
  return p;
end;

-- DRAIN

-- After append only the slot's stream is kept. Piece forming is in the
-- message model, so the drain here pops a list head and frees it with the
-- header, or holds it until the next line of the same stream is packed.
procedure pop(l: list_t);
begin
  for i: 0..SLOTS-2 do
    if i + 1 < list[l].count then list[l].item[i] := list[l].item[i + 1]; endif;
  endfor;
  list[l].count := list[l].count - 1;
  undefine list[l].item[list[l].count];
end;

procedure release(s: slot_t);
begin
  assert !free[s] "slot freed twice";
  free[s] := true;
  undefine slot[s];
end;

-- RULES

ruleset c: choice_t; tick: boolean do
  rule "cycle"
    true
  ==>
  begin
    cycle(packet_of(c), tick, lowest_free_slot());
    squeeze_values();
    squeeze_gens();
  end;
end;

ruleset l: list_t do
  rule "drain TLP"
    list[l].count > 0 & (!drain.active | drain.list = l)
  ==>
  var s: slot_t;
  begin
    s := list[l].item[0];
    pop(l);
    if drain.active then
      assert slot[drain.slot].stream = slot[s].stream "TLP carries two streams";
      release(drain.slot);
      undefine drain;
      drain.active := false;
    endif;
    release(s);
  end;

  rule "drain packs the next line"
    !drain.active & list[l].count > 1 & slot[list[l].item[0]].stream = slot[list[l].item[1]].stream
  ==>
  begin
    drain.active := true;
    drain.list := l;
    drain.slot := list[l].item[0];
    pop(l);
  end;
end;

startstate "reset"
begin
  undefine l_packet;
  l_packet.class := P_NONE;
  for e: entry_t do
    undefine entry[e];
    entry[e].state := E_FREE;
  endfor;
  for s: stream_t do epoch[s] := false; endfor;
  stale_valid := false;
  undefine stale_stream;
  for k: list_t do
    undefine pending[k];
    pending[k].valid := false;
    undefine list[k];
    list[k].count := 0;
    gen[k] := 0;
    issued[k] := 0;
  endfor;
  pending_rr := 0;
  prefer_pending := false;
  for s: slot_t do
    free[s] := true;
    undefine slot[s];
  endfor;
  undefine drain;
  drain.active := false;
  stall := 0;
  for st: stream_t do for ln: line_t do
    host[st][ln] := 0;
    written[st][ln] := 0;
  endfor; endfor;
end;

-- SLOT OWNERSHIP

function owners(s: slot_t): 0..SLOTS+ENTRIES+LISTS+2;
var n: 0..SLOTS+ENTRIES+LISTS+2;
begin
  n := 0;
  if free[s] then n := n + 1; endif;
  for e: entry_t do
    if entry[e].state != E_FREE then
      if entry[e].slot = s then n := n + 1; endif;
    endif;
  endfor;
  for k: list_t do
    if pending[k].valid then
      if !pending[k].empty then
        if pending[k].slot = s then n := n + 1; endif;
      endif;
    endif;
    for i: 0..SLOTS-1 do
      if i < list[k].count then
        if list[k].item[i] = s then n := n + 1; endif;
      endif;
    endfor;
  endfor;
  if drain.active then
    if drain.slot = s then n := n + 1; endif;
  endif;
  return n;
end;

invariant "slot in exactly one place"
  forall s: slot_t do owners(s) = 1 end;

-- DATA

invariant "last value written is issued or in flight"
  forall st: stream_t do forall ln: line_t do
    (exists s: slot_t do holds(s, st, ln) end) | host[st][ln] = written[st][ln]
  end end;

invariant "no copy newer than the last write"
  forall s: slot_t do
    unappended(s) -> slot[s].data <= written[slot[s].stream][slot[s].line]
  end;

-- TABLE

invariant "one open line per address, stream and epoch"
  forall a: entry_t do forall b: entry_t do
    (a != b & entry[a].state = E_OPEN & entry[b].state = E_OPEN)
    -> !(entry[a].line = entry[b].line & entry[a].stream = entry[b].stream & entry[a].epoch = entry[b].epoch)
  end end;

invariant "old epoch lines are open only in the cycle after the barrier"
  forall e: entry_t do
    (entry[e].state = E_OPEN & entry[e].epoch != epoch[entry[e].stream])
    -> (stale_valid & same_group(stale_stream, entry[e].stream))
  end;

invariant "before-pending only on closing lines"
  forall e: entry_t do
    (entry[e].state = E_OPEN -> !entry[e].before)
  end;

invariant "ages are a permutation"
  forall a: entry_t do forall b: entry_t do
    (a != b & entry[a].state != E_FREE & entry[b].state != E_FREE) -> entry[a].age != entry[b].age
  end end;

invariant "a pending list holds only its streams"
  forall k: list_t do pending[k].valid -> list_of(pending[k].stream) = k end;

-- REVIEW CASES

-- R1: partial write closed X, X waits, the next full write to X opened a new line
cover "R1" exists a: entry_t do exists b: entry_t do
    a != b & entry[a].state = E_CLOSING & entry[a].before & entry[b].state = E_CLOSING
    & full(entry[b].mask) & !entry[b].before
    & entry[a].line = entry[b].line & entry[a].stream = entry[b].stream
    & pending[list_of(entry[a].stream)].valid & pending[list_of(entry[a].stream)].kind = K_PARTIAL
    & pending[list_of(entry[a].stream)].line = entry[a].line
  end end;

-- R3: barrier of a stream with no lines waits while the other stream
-- evicts, which needs separate lists
cover "R3" PAIR | exists k: list_t do
    pending[k].valid & pending[k].marked
    & (forall e: entry_t do entry[e].state != E_FREE & list_of(entry[e].stream) != k end)
    & l_packet.class = P_WRITE & list_of(l_packet.stream) != k
  end;

-- R5: pair barrier pending with stale lines, partner barrier waits in L
cover "R5" !PAIR | (pending[0].valid & pending[0].kind = K_BARRIER
    & (exists e: entry_t do entry[e].state = E_CLOSING & entry[e].before end)
    & (l_packet.class = P_BARRIER | l_packet.class = P_EMPTY_BARRIER)
    & l_packet.stream != pending[0].stream);

-- Case A: old line A closing, the same line rewritten whole behind it
cover "A" exists a: entry_t do exists b: entry_t do
    a != b & entry[a].state = E_CLOSING & entry[b].state = E_CLOSING & full(entry[b].mask)
    & entry[a].line = entry[b].line & entry[a].stream = entry[b].stream & entry[a].age < entry[b].age
    & !full(entry[a].mask)
  end end;

-- Case C: empty barrier pending behind a closing line of its list
cover "C" exists k: list_t do
    pending[k].valid & pending[k].empty
    & exists e: entry_t do entry[e].state = E_CLOSING & entry[e].before & list_of(entry[e].stream) = k end
  end;

-- packing while a miss allocates
cover "packed TLP open while L allocates"
  drain.active & l_packet.class = P_WRITE;
