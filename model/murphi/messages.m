-- Write path ordering protocol at message level.

const
  PAIR: false;                         -- B0 pair bit
  STREAMS: 2;
  LINES: 2;                            -- adjacent lines of one block
  ENTRIES: 2;
  SLOTS: 4;
  LISTS: 2;
  MAX_VALUE: 7;
  MAX_GEN: 7;

type
  stream_t: 0..STREAMS-1;
  line_t: 0..LINES-1;
  entry_t: scalarset(ENTRIES);
  age_t: 0..ENTRIES-1;
  slot_t: scalarset(SLOTS);
  list_t: 0..LISTS-1;
  depth_t: 0..SLOTS;
  half_t: 0..1;                        -- dword 0 side, dword 15 side
  value_t: 0..MAX_VALUE;
  gen_t: 0..MAX_GEN;
  order_t: 0..2*MAX_GEN+1;
  mask_t: array[half_t] of boolean;

  entry_state_t: enum {E_FREE, E_OPEN, E_CLOSING};
  kind_t: enum {K_LINE, K_BARRIER, K_PARTIAL};

  entry_r: record
    state: entry_state_t;
    line: line_t;
    stream: stream_t;
    slot: slot_t;
    before: boolean;
    age: age_t;
  end;

  slot_r: record
    kind: kind_t;
    stream: stream_t;
    line: line_t;
    mask: mask_t;
    data: value_t;                     -- version of the line's data
    gen: gen_t;
  end;

  pending_r: record
    valid: boolean;
    empty: boolean;
    slot: slot_t;
    stream: stream_t;
    gen: gen_t;
  end;

  list_r: record
    count: depth_t;
    item: array[0..SLOTS-1] of slot_t;
  end;

var
  entry: array[entry_t] of entry_r;
  pending: array[list_t] of pending_r;
  free: array[slot_t] of boolean;
  slot: array[slot_t] of slot_r;
  list: array[list_t] of list_r;
  tlp_open: boolean;                   -- a TLP waits for a continuing line
  tlp_list: list_t;
  tlp_slot: slot_t;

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

function unappended(s: slot_t): boolean;
begin
  return !free[s] & !isundefined(slot[s].data);
end;

function free_slots(): boolean;
begin
  return exists s: slot_t do free[s] end;
end;

function any_free_slot(): slot_t;
begin
  for s: slot_t do
    if free[s] then return s; endif;
  endfor;
  error "no free slot";
end;

function free_entries(): boolean;
begin
  return exists e: entry_t do entry[e].state = E_FREE end;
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

function held(e: entry_t): boolean;
begin
  return pending[list_of(entry[e].stream)].valid & !entry[e].before;
end;

function match(st: stream_t; ln: line_t; e: entry_t): boolean;
begin
  return entry[e].state = E_OPEN & entry[e].line = ln & entry[e].stream = st;
end;

-- REFERENCE

procedure write_value(s: slot_t);
begin
  written[slot[s].stream][slot[s].line] := written[slot[s].stream][slot[s].line] + 1;
  slot[s].data := written[slot[s].stream][slot[s].line];
end;

-- Every list drains in order, so its append order is its issue order and
-- data and order are checked at append.
procedure issue(s: slot_t);
var l: list_t; order: order_t;
begin
  assert slot[s].data > host[slot[s].stream][slot[s].line] "older data issued after newer";
  host[slot[s].stream][slot[s].line] := slot[s].data;

  l := list_of(slot[s].stream);
  order := 2 * slot[s].gen;
  if slot[s].kind = K_BARRIER then order := order + 1; endif;
  assert order >= issued[l] "write issued across a barrier";
  issued[l] := order;
  undefine slot[s].data;
  undefine slot[s].gen;
end;

-- Versions and barrier counts are kept as ranks.
procedure squeeze();
var used: array[value_t] of boolean; rank: array[value_t] of value_t; n: 0..MAX_VALUE+1; low: gen_t;
begin
  for st: stream_t do for ln: line_t do
    for v: value_t do used[v] := false; endfor;
    used[host[st][ln]] := true;
    used[written[st][ln]] := true;
    for s: slot_t do
      if unappended(s) then
        if slot[s].stream = st & slot[s].line = ln then used[slot[s].data] := true; endif;
      endif;
    endfor;
    n := 0;
    for v: value_t do
      if used[v] then rank[v] := n; n := n + 1; endif;
    endfor;
    host[st][ln] := rank[host[st][ln]];
    written[st][ln] := rank[written[st][ln]];
    for s: slot_t do
      if unappended(s) then
        if slot[s].stream = st & slot[s].line = ln then slot[s].data := rank[slot[s].data]; endif;
      endif;
    endfor;
  endfor; endfor;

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

-- RECEIVERS

procedure take_slot(s: slot_t; k: kind_t; st: stream_t; ln: line_t);
begin
  assert free[s] "slot taken while owned";
  free[s] := false;
  undefine slot[s];
  slot[s].kind := k;
  slot[s].stream := st;
  slot[s].line := ln;
  slot[s].mask[0] := false;
  slot[s].mask[1] := false;
  slot[s].gen := gen[list_of(st)];
end;

procedure free_slot(s: slot_t);
begin
  assert !free[s] "slot freed twice";
  free[s] := true;
  undefine slot[s];
end;

procedure close_line(e: entry_t);
begin
  assert entry[e].state = E_OPEN "close of a line that is not open";
  entry[e].state := E_CLOSING;
end;

procedure append(l: list_t; s: slot_t);
begin
  assert !free[s] "append of a free slot";
  issue(s);
  assert list[l].count < SLOTS "closed list overflow";
  list[l].item[list[l].count] := s;
  list[l].count := list[l].count + 1;
end;

procedure release_entry(e: entry_t);
begin
  assert entry[e].state = E_CLOSING "append of a line that is not closing";
  for o: entry_t do
    if entry[o].state != E_FREE & entry[o].age > entry[e].age then
      entry[o].age := entry[o].age - 1;
    endif;
  endfor;
  undefine entry[e];
  entry[e].state := E_FREE;
end;

procedure pop(l: list_t);
begin
  assert list[l].count > 0 "drain of an empty list";
  for i: 0..SLOTS-2 do
    if i + 1 < list[l].count then list[l].item[i] := list[l].item[i + 1]; endif;
  endfor;
  list[l].count := list[l].count - 1;
  undefine list[l].item[list[l].count];
end;

procedure create_pending(st: stream_t; empty: boolean; s: slot_t);
var l: list_t;
begin
  l := list_of(st);
  assert !pending[l].valid "second pending write on a list";
  pending[l].valid := true;
  pending[l].empty := empty;
  pending[l].stream := st;
  pending[l].gen := gen[l];
  if !empty then pending[l].slot := s; endif;

  -- lines closed before it go first
  for e: entry_t do
    if entry[e].state = E_CLOSING & list_of(entry[e].stream) = l then entry[e].before := true; endif;
  endfor;
end;

-- COMBINABLE WRITE

-- Stream 1 writes dword 0 of line 1 and whole line 0 only, which meets
-- stream 0 at every shared resource.
function offered(st: stream_t; ln: line_t; half: 0..2): boolean;
begin
  return st = 0 | (ln = 1 & half = 0) | (ln = 0 & half = 2);
end;

ruleset st: stream_t; ln: line_t; half: 0..2 do
  rule "write hit"
    offered(st, ln, half) & exists e: entry_t do match(st, ln, e) end
  ==>
  var s: slot_t;
  begin
    for e: entry_t do
      if match(st, ln, e) then
        s := entry[e].slot;
        if half != 1 then slot[s].mask[0] := true; endif;
        if half != 0 then slot[s].mask[1] := true; endif;
        write_value(s);
        if slot[s].mask[0] & slot[s].mask[1] then close_line(e); endif;
      endif;
    endfor;
    squeeze();
  end;

  rule "write miss"
    offered(st, ln, half) & !exists e: entry_t do match(st, ln, e) end & free_entries() & free_slots()
  ==>
  var s: slot_t; n: age_t;
  begin
    s := any_free_slot();
    take_slot(s, K_LINE, st, ln);
    slot[s].mask[0] := half != 1;
    slot[s].mask[1] := half != 0;
    write_value(s);
    n := valid_entries();
    for e: entry_t do
      if entry[e].state = E_FREE then
        entry[e].state := E_OPEN;
        entry[e].line := ln;
        entry[e].stream := st;
        entry[e].slot := s;
        entry[e].before := false;
        entry[e].age := n;
        if half = 2 then close_line(e); endif;
        squeeze();
        return;
      endif;
    endfor;
  end;
end;

-- LINE CLOSE

ruleset e: entry_t do
  rule "line close idle"
    entry[e].state = E_OPEN
  ==>
  begin
    close_line(e);
  end;

  -- the oldest entry, only when a miss finds every entry open
  rule "line close evict"
    entry[e].state = E_OPEN & entry[e].age = 0 & !free_entries() & !held(e)
    & !exists o: entry_t do entry[o].state = E_CLOSING end
  ==>
  begin
    close_line(e);
  end;
end;

-- PARTIAL WRITE AND BARRIERS

ruleset st: stream_t; ln: line_t do
  rule "partial write"
    st = 0 & !pending[list_of(st)].valid & free_slots()
  ==>
  var s: slot_t;
  begin
    for e: entry_t do
      if match(st, ln, e) then close_line(e); endif;
    endfor;
    s := any_free_slot();
    take_slot(s, K_PARTIAL, st, ln);
    slot[s].mask[0] := true;
    write_value(s);
    create_pending(st, false, s);
    squeeze();
  end;

  rule "barrier write"
    ln = st & !pending[list_of(st)].valid & free_slots()
  ==>
  var s: slot_t;
  begin
    for e: entry_t do
      if entry[e].state = E_OPEN then
        if same_group(entry[e].stream, st) then close_line(e); endif;
      endif;
    endfor;
    s := any_free_slot();
    take_slot(s, K_BARRIER, st, ln);
    slot[s].mask[1] := true;
    write_value(s);
    create_pending(st, false, s);
    gen[list_of(st)] := gen[list_of(st)] + 1;
    squeeze();
  end;
end;

ruleset st: stream_t do
  rule "empty barrier"
    !pending[list_of(st)].valid
  ==>
  var s: slot_t;
  begin
    for e: entry_t do
      if entry[e].state = E_OPEN then
        if same_group(entry[e].stream, st) then close_line(e); endif;
      endif;
    endfor;
    undefine s;
    create_pending(st, true, s);
    gen[list_of(st)] := gen[list_of(st)] + 1;
    squeeze();
  end;
end;

-- APPEND

ruleset e: entry_t do
  rule "append line"
    entry[e].state = E_CLOSING & !held(e)
    & !exists o: entry_t do
        entry[o].state = E_CLOSING & !held(o) & entry[o].age < entry[e].age
        & list_of(entry[o].stream) = list_of(entry[e].stream)
      end
  ==>
  var s: slot_t;
  begin
    s := entry[e].slot;
    append(list_of(entry[e].stream), s);
    release_entry(e);
  end;
end;

ruleset l: list_t do
  rule "append pending"
    pending[l].valid
    & !exists e: entry_t do entry[e].state != E_FREE & list_of(entry[e].stream) = l & entry[e].before end
  ==>
  begin
    if !pending[l].empty then append(l, pending[l].slot); endif;
    undefine pending[l];
    pending[l].valid := false;
  end;
end;

-- DRAIN

-- One TLP of a list's head. A whole line ending at dword 15 may wait for the
-- next line to continue it.
ruleset l: list_t do
  rule "drain piece"
    (tlp_open & tlp_list = l) | (!tlp_open & list[l].count > 0)
  ==>
  var s: slot_t; n: slot_t; continues: boolean;
  begin
    s := list[l].item[0];
    if tlp_open then
      assert slot[s].kind = K_LINE & slot[s].mask[0] "continued line is not a line";
      assert slot[s].stream = slot[tlp_slot].stream "TLP carries two streams";
      free_slot(tlp_slot);
      tlp_open := false;
      undefine tlp_list;
      undefine tlp_slot;
      pop(l);
      free_slot(s);
    else
      pop(l);
      continues := false;
      if slot[s].kind = K_LINE & slot[s].mask[1] & slot[s].line = 0 & list[l].count > 0 then
        n := list[l].item[0];
        continues := slot[n].kind = K_LINE & slot[n].line = 1 & slot[n].mask[0]
                     & slot[n].stream % 2 = slot[s].stream % 2;
      endif;
      if continues then
        tlp_open := true;
        tlp_list := l;
        tlp_slot := s;
      else
        free_slot(s);
      endif;
    endif;
    squeeze();
  end;
end;

startstate "reset"
begin
  for e: entry_t do
    undefine entry[e];
    entry[e].state := E_FREE;
  endfor;
  for l: list_t do
    undefine pending[l];
    pending[l].valid := false;
    undefine list[l];
    list[l].count := 0;
    gen[l] := 0;
    issued[l] := 0;
  endfor;
  for s: slot_t do
    free[s] := true;
    undefine slot[s];
  endfor;
  tlp_open := false;
  undefine tlp_list;
  undefine tlp_slot;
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
  for l: list_t do
    if pending[l].valid then
      if !pending[l].empty then
        if pending[l].slot = s then n := n + 1; endif;
      endif;
    endif;
    for i: 0..SLOTS-1 do
      if i < list[l].count then
        if list[l].item[i] = s then n := n + 1; endif;
      endif;
    endfor;
  endfor;
  if tlp_open then
    if tlp_slot = s then n := n + 1; endif;
  endif;
  return n;
end;

invariant "slot in exactly one place"
  forall s: slot_t do owners(s) = 1 end;

-- DATA

invariant "last value written is issued or in flight"
  forall st: stream_t do forall ln: line_t do
    (exists s: slot_t do unappended(s) & slot[s].stream = st & slot[s].line = ln end)
    | host[st][ln] = written[st][ln]
  end end;

-- ORDER

invariant "one open line per address and stream"
  forall a: entry_t do forall b: entry_t do
    (a != b & entry[a].state = E_OPEN & entry[b].state = E_OPEN)
    -> !(entry[a].line = entry[b].line & entry[a].stream = entry[b].stream)
  end end;

-- REVIEW CASES

cover "R1 new line behind a line closed by a partial write"
  exists a: entry_t do exists b: entry_t do
    a != b & entry[a].state = E_CLOSING & entry[a].before & entry[b].state != E_FREE & !entry[b].before
    & entry[a].line = entry[b].line & entry[a].stream = entry[b].stream
    & pending[list_of(entry[a].stream)].valid & !pending[list_of(entry[a].stream)].empty
    & slot[pending[list_of(entry[a].stream)].slot].kind = K_PARTIAL
  end end;

cover "R5 pair barrier pending with stale lines"
  !PAIR | (pending[0].valid & exists e: entry_t do entry[e].state = E_CLOSING & entry[e].before & entry[e].stream != pending[0].stream end);

cover "C empty barrier behind a closing line"
  exists l: list_t do pending[l].valid & pending[l].empty
    & exists e: entry_t do entry[e].state = E_CLOSING & entry[e].before & list_of(entry[e].stream) = l end end;

cover "D lines of two streams meet in one list"
  !PAIR | (list[0].count >= 2 & slot[list[0].item[0]].stream != slot[list[0].item[1]].stream
    & slot[list[0].item[0]].mask[1] & slot[list[0].item[1]].mask[0]
    & slot[list[0].item[0]].line = 0 & slot[list[0].item[1]].line = 1
    & slot[list[0].item[0]].kind = K_LINE & slot[list[0].item[1]].kind = K_LINE);

cover "packed TLP"
  tlp_open;
