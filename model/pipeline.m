-- One slice, cycle by cycle, against a top that keeps the message rules

const
  TAGS: 2;
  ENTRIES: 2;
  SLOTS: 2;
  QUEUE: 2;
  EPOCHS: 2;
  DRAIN_LIMIT: 16;
  UPDATES: 2;
  CACHED_PREFIX: 0;

type
  tag_t: scalarset(TAGS);
  entry_t: scalarset(ENTRIES);
  slot_t: scalarset(SLOTS);
  prefix_t: 0..1;
  half_t: 0..1;
  stage_t: 1..4;
  queue_index_t: 0..QUEUE-1;
  queue_count_t: 0..QUEUE;
  epoch_t: 0..EPOCHS-1;
  age_t: 0..2;
  offer_t: 0..4;
  covers_t: array [prefix_t] of boolean;

  key_t: record
    prefix: prefix_t;
    half: half_t;
  end;

  -- One way for each set, and prefix p lives in set p. Only the set of
  -- CACHED_PREFIX keeps what is written to it.
  line_t: record
    valid: boolean;
    half: half_t;
    epoch: epoch_t;
    age: age_t;
  end;

  -- L3 holds the word read in L2, L4 also the result of the L3 compare
  stage_rec_t: record
    valid: boolean;
    tag: tag_t;
    key: key_t;
    line: line_t;
    hit: boolean;
  end;

  response_t: record
    valid: boolean;
    tag: tag_t;
    hit: boolean;
    prefix: prefix_t;
    age: age_t;
    before_update: boolean;
  end;

  entry_state_t: enum { E_FREE, E_CREDIT, E_SEARCH, E_ANSWER, E_DONE };

  entry_rec_t: record
    state: entry_state_t;
    key: key_t;
    repeat: boolean;
    marked: boolean;
    search_age: age_t;
    answer_half: half_t;
    answer_age: age_t;
    noinstall: boolean;
    marked_since_fill: boolean;
  end;

  slot_rec_t: record
    valid: boolean;
    tag: tag_t;
    key: key_t;
    entry: entry_t;
    late: boolean;
    answered: boolean;
    age: age_t;
  end;

  write_t: enum { W_NONE, W_FILL, W_CLEAR0, W_CLEAR1, W_SWEEP };
  update_phase_t: enum { U_IDLE, U_OFFERED, U_APPLIED };

var
  stages: array [stage_t] of stage_rec_t;
  output: response_t;
  queue: array [queue_index_t] of response_t;
  queue_count: queue_count_t;
  lines: array [prefix_t] of line_t;
  pending_clear: array [prefix_t] of boolean;
  entries: array [entry_t] of entry_rec_t;
  slots: array [slot_t] of slot_rec_t;
  write_queue_full: boolean;
  write_entry: entry_t;
  search_valid: boolean;
  search_prefix: prefix_t;
  ready: boolean;
  epoch: epoch_t;
  sweep_active: boolean;
  sweep_set: prefix_t;
  sweep_epoch: epoch_t;

  update_phase: update_phase_t;
  update_bump: boolean;
  update_covers: covers_t;
  engine_epoch: epoch_t;
  dirty: array [epoch_t] of boolean;

  updates_left: 0..UPDATES;
  busy: array [tag_t] of boolean;
  rank: array [tag_t] of 0..TAGS-1;
  message_taken: boolean;
  draining: boolean;
  drain_cycles: 0..DRAIN_LIMIT;

-- Functions

function age_up(age: age_t): age_t;
begin
  if age = 2 then return 2; else return age + 1; endif;
end;

function next_epoch(value: epoch_t): epoch_t;
begin
  if value = EPOCHS - 1 then return 0; else return value + 1; endif;
end;

-- Data older by one update is acceptable until that update is applied
function fresh_enough(age: age_t; prefix: prefix_t): boolean;
begin
  return age = 0 | (age = 1 & update_phase = U_OFFERED & update_covers[prefix]);
end;

-- A hit may carry that data until the update is acknowledged
function hit_fresh_enough(age: age_t; prefix: prefix_t): boolean;
begin
  return age = 0 | (age = 1 & update_phase != U_IDLE & update_covers[prefix]);
end;

function free_entries(): 0..ENTRIES;
var count: 0..ENTRIES;
begin
  count := 0;
  for e: entry_t do
    if entries[e].state = E_FREE then count := count + 1; endif;
  endfor;
  return count;
end;

function free_slots(): 0..SLOTS;
var count: 0..SLOTS;
begin
  count := 0;
  for w: slot_t do
    if !slots[w].valid then count := count + 1; endif;
  endfor;
  return count;
end;

function entry_for(p: prefix_t): entry_t;
begin
  for e: entry_t do
    if entries[e].state != E_FREE then
      if entries[e].key.prefix = p then return e; endif;
    endif;
  endfor;
  for e: entry_t do
    if entries[e].state = E_FREE then return e; endif;
  endfor;
  error "no miss entry free at L4";
end;

function free_slot(): slot_t;
begin
  for w: slot_t do
    if !slots[w].valid then return w; endif;
  endfor;
  error "no waiting slot free at L4";
end;

-- The top has taken the entry's search, so its fill may come
function fill_due(p: prefix_t): boolean;
begin
  return exists e: entry_t do
    entries[e].state = E_SEARCH & entries[e].key.prefix = p
  endexists & !(search_valid & search_prefix = p);
end;

-- Oldest data that the top can return for a search: every update made since
-- the search was sent, and one more if it is still to be applied here,
-- because a search may join a merge entry that read the table before it.
function fill_age(p: prefix_t): age_t;
var age: age_t;
begin
  age := entries[entry_for(p)].search_age;
  if update_phase = U_OFFERED & update_covers[p] then
    age := age_up(age);
  endif;
  return age;
end;

function update_allowed(): boolean;
begin
  return update_phase = U_OFFERED & (update_bump -> !dirty[next_epoch(engine_epoch)]);
end;

procedure clear_line(p: prefix_t);
begin
  undefine lines[p];
  lines[p].valid := false;
end;

procedure clear_stage(i: stage_t);
begin
  undefine stages[i];
  stages[i].valid := false;
end;

procedure clear_response(var response: response_t);
begin
  undefine response;
  response.valid := false;
end;

procedure free_slot_at(w: slot_t);
begin
  undefine slots[w];
  slots[w].valid := false;
end;

procedure free_entry(e: entry_t);
begin
  undefine entries[e];
  entries[e].state := E_FREE;
end;

-- Rank of a lookup in flight: the number of older ones still in flight
procedure free_tag(t: tag_t);
begin
  for u: tag_t do
    if busy[u] & rank[u] > rank[t] then
      rank[u] := rank[u] - 1;
    endif;
  endfor;
  busy[t] := false;
  undefine rank[t];
end;

function quiescent(): boolean;
begin
  return update_phase = U_IDLE & !search_valid & !write_queue_full
         & forall t: tag_t do !busy[t] endforall
         & forall e: entry_t do entries[e].state = E_FREE endforall;
end;

-- Table change for a new update

procedure age_data(covers: covers_t);
begin
  for p: prefix_t do
    if covers[p] & lines[p].valid then
      lines[p].age := age_up(lines[p].age);
    endif;
  endfor;
  for i: stage_t do
    if i >= 3 & stages[i].valid then
      if covers[stages[i].key.prefix] & stages[i].line.valid then
        stages[i].line.age := age_up(stages[i].line.age);
      endif;
    endif;
  endfor;
  if output.valid then
    if output.hit & covers[output.prefix] then
      output.age := age_up(output.age);
    endif;
  endif;
  for q: queue_index_t do
    if q < queue_count then
      if covers[queue[q].prefix] then
        queue[q].age := age_up(queue[q].age);
      endif;
    endif;
  endfor;
  for e: entry_t do
    if entries[e].state != E_FREE then
      if covers[entries[e].key.prefix] then
        entries[e].search_age := age_up(entries[e].search_age);
        if entries[e].state = E_ANSWER | entries[e].state = E_DONE then
          entries[e].answer_age := age_up(entries[e].answer_age);
        endif;
      endif;
    endif;
  endfor;
  for w: slot_t do
    if slots[w].valid & slots[w].answered then
      if covers[slots[w].key.prefix] then
        slots[w].age := age_up(slots[w].age);
      endif;
    endif;
  endfor;
end;

-- Response merger: hits first, in order, then one answered waiter

procedure push_hit(response: response_t);
begin
  assert queue_count < QUEUE "response queue overflows";
  queue[queue_count] := response;
  queue_count := queue_count + 1;
end;

procedure pop_hit(var response: response_t);
begin
  response := queue[0];
  for q: queue_index_t do
    if q + 1 < queue_count then
      queue[q] := queue[q + 1];
    endif;
  endfor;
  queue_count := queue_count - 1;
  clear_response(queue[queue_count]);
end;

procedure take_response();
begin
  assert busy[output.tag] "response for a tag not in flight";
  if output.hit then
    assert hit_fresh_enough(output.age, output.prefix) "old hit after acknowledgement";
    for q: queue_index_t do
      if q < queue_count then
        assert rank[queue[q].tag] > rank[output.tag] "hits out of order";
      endif;
    endfor;
  endif;
  free_tag(output.tag);
  clear_response(output);
end;

-- Miss dispatch at L4 (one search for each prefix, late waiters)

procedure dispatch_miss(t: tag_t; key: key_t);
var e: entry_t;
var w: slot_t;
begin
  e := entry_for(key.prefix);
  w := free_slot();
  slots[w].valid := true;
  slots[w].tag := t;
  slots[w].key := key;
  alias entry: entries[e] do
    if entry.state = E_FREE then
      entry.state := E_CREDIT;
      entry.key := key;
      entry.repeat := false;
      entry.marked := false;
      entry.search_age := 0;
      slots[w].entry := e;
      slots[w].late := false;
      slots[w].answered := false;
    elsif (entry.state = E_ANSWER | entry.state = E_DONE)
          & !entry.marked & entry.answer_half = key.half then
      slots[w].answered := true;
      slots[w].age := entry.answer_age;
    else
      slots[w].entry := e;
      slots[w].late := entry.marked | entry.state = E_ANSWER | entry.state = E_DONE;
      slots[w].answered := false;
    endif;
  endalias;
end;

-- Fill from the top, matched by index prefix

procedure take_fill(p: prefix_t; half: half_t; noinstall: boolean);
var e: entry_t;
begin
  assert fill_due(p) "fill without a search";
  assert !write_queue_full "write queue overflows";
  e := entry_for(p);
  alias entry: entries[e] do
    for w: slot_t do
      if slots[w].valid & !slots[w].answered then
        if slots[w].entry = e & !slots[w].late & slots[w].key.half = half then
          slots[w].answered := true;
          slots[w].age := fill_age(p);
          undefine slots[w].entry;
          undefine slots[w].late;
        endif;
      endif;
    endfor;
    entry.state := E_ANSWER;
    entry.answer_half := half;
    entry.answer_age := fill_age(p);
    entry.noinstall := noinstall;
    entry.marked_since_fill := false;
  endalias;
  write_queue_full := true;
  write_entry := e;
end;

-- Set clear or epoch bump applied in this cycle

procedure take_update();
begin
  assert update_allowed() "update not allowed";
  for e: entry_t do
    if entries[e].state != E_FREE then
      if update_covers[entries[e].key.prefix] then
        entries[e].marked := true;
        if entries[e].state = E_ANSWER then
          entries[e].marked_since_fill := true;
        endif;
      endif;
    endif;
  endfor;
  if output.valid & output.hit then
    output.before_update := true;
  endif;
  for q: queue_index_t do
    if q < queue_count then
      queue[q].before_update := true;
    endif;
  endfor;
  if update_bump then
    dirty[engine_epoch] := true;
    engine_epoch := next_epoch(engine_epoch);
    epoch := engine_epoch;
    sweep_active := true;
    sweep_set := 0;
    sweep_epoch := epoch;
  else
    for p: prefix_t do
      if update_covers[p] then
        pending_clear[p] := true;
      endif;
    endfor;
  endif;
  update_phase := U_APPLIED;
end;

-- Write slot, in a cycle in which no lookup reads the macros

procedure write_slot(write: write_t);
var e: entry_t;
var p: prefix_t;
begin
  switch write
  case W_FILL:
    e := write_entry;
    alias entry: entries[e] do
      p := entry.key.prefix;
      if !entry.noinstall & !entry.marked_since_fill then
        assert fresh_enough(entry.answer_age, p) "stale answer installed";
        -- A first search finds its own range installed only if a lookup
        -- missed on a line already written. A search merged at the top into
        -- another slice's search, and a repeat for late waiters, may bring
        -- back a range that is already here.
        assert !(lines[p].valid & lines[p].epoch = epoch & lines[p].half = entry.answer_half
                 & !pending_clear[p] & entry.answer_half = entry.key.half & !entry.repeat)
          "range installed twice";
        if p = CACHED_PREFIX then
          lines[p].valid := true;
          lines[p].half := entry.answer_half;
          lines[p].epoch := epoch;
          lines[p].age := entry.answer_age;
        endif;
      endif;
      entry.state := E_DONE;
      undefine entry.noinstall;
      undefine entry.marked_since_fill;
    endalias;
    write_queue_full := false;
    undefine write_entry;
  case W_CLEAR0:
    clear_line(0);
    pending_clear[0] := false;
  case W_CLEAR1:
    clear_line(1);
    pending_clear[1] := false;
  case W_SWEEP:
    clear_line(sweep_set);
    if sweep_set = 1 then
      if sweep_epoch = engine_epoch then
        for v: epoch_t do dirty[v] := false; endfor;
      endif;
      sweep_active := false;
      undefine sweep_set;
      undefine sweep_epoch;
    else
      sweep_set := 1;
    endif;
  else
  endswitch;
end;

-- An entry whose fill was handled retires, or searches again for the
-- waiters left, once the lookups that read the set before the write have
-- passed L4. The write is in a cycle with L2 empty, so only the lookup then
-- in L3 is left, and it passes L4 in the next cycle.
procedure entries_after_write(written: boolean; e_written: entry_t);
var first: boolean;
begin
  for e: entry_t do
    if entries[e].state = E_DONE & !(written & e = e_written) then
      first := true;
      for w: slot_t do
        if slots[w].valid & !slots[w].answered then
          if slots[w].entry = e then
            if first then
              entries[e].key := slots[w].key;
              first := false;
            endif;
            slots[w].late := false;
          endif;
        endif;
      endfor;
      if first then
        free_entry(e);
      else
        entries[e].state := E_CREDIT;
        entries[e].repeat := true;
        entries[e].marked := false;
        entries[e].search_age := 0;
        undefine entries[e].answer_half;
        undefine entries[e].answer_age;
      endif;
    endif;
  endfor;
end;

-- One clock cycle

procedure clock(offer: offer_t; response_ready: boolean; write: write_t);
var response: response_t;
var clear_before: covers_t;
var epoch_before: epoch_t;
var hit4: boolean;
var t: tag_t;
var key: key_t;
var in_flight: 0..4;
var rank_new: 0..TAGS-1;
var e_written: entry_t;
begin
  -- response port
  if output.valid & response_ready then
    take_response();
  endif;

  -- L4: recheck against the pending-clear map and the epoch, then select
  hit4 := false;
  if stages[4].valid then
    alias s4: stages[4] do
      hit4 := s4.hit & !pending_clear[s4.key.prefix] & s4.line.epoch = epoch;
      if hit4 then
        undefine response;
        response.valid := true;
        response.tag := s4.tag;
        response.hit := true;
        response.prefix := s4.key.prefix;
        response.age := s4.line.age;
        response.before_update := false;
      else
        dispatch_miss(s4.tag, s4.key);
      endif;
    endalias;
  endif;

  -- output register
  if !output.valid then
    if queue_count > 0 then
      pop_hit(output);
      if hit4 then push_hit(response); endif;
    elsif hit4 then
      output := response;
    else
      for w: slot_t do
        if !output.valid & slots[w].valid & slots[w].answered then
          output.valid := true;
          output.tag := slots[w].tag;
          output.hit := false;
          output.prefix := slots[w].key.prefix;
          output.age := slots[w].age;
          output.before_update := false;
          free_slot_at(w);
        endif;
      endfor;
    endif;
  elsif hit4 then
    push_hit(response);
  endif;

  -- write slot. The pending-clear bit of a set falls at the end of its write
  -- cycle, so L3 compares against the map as it was before the write.
  clear_before := pending_clear;
  epoch_before := epoch;
  if write = W_FILL then
    e_written := write_entry;
  endif;
  write_slot(write);
  entries_after_write(write = W_FILL, e_written);

  -- search register
  if search_valid then
    search_valid := false;
    undefine search_prefix;
  endif;
  if !search_valid then
    for e: entry_t do
      if !search_valid & entries[e].state = E_CREDIT then
        search_valid := true;
        search_prefix := entries[e].key.prefix;
        entries[e].state := E_SEARCH;
        entries[e].search_age := 0;
      endif;
    endfor;
  endif;

  -- pipeline advance: L3 compare, L2 read
  if stages[3].valid then
    stages[4] := stages[3];
    alias l: stages[3].line do
      stages[4].hit := l.valid & l.half = stages[3].key.half & l.epoch = epoch_before
                       & !clear_before[stages[3].key.prefix];
    endalias;
  else
    clear_stage(4);
  endif;
  if stages[2].valid then
    stages[3] := stages[2];
    stages[3].line := lines[stages[2].key.prefix];
  else
    clear_stage(3);
  endif;
  stages[2] := stages[1];
  clear_stage(1);

  -- L0: lookup accepted this cycle
  if offer > 0 then
    assert ready "lookup accepted while not ready";
    key.prefix := (offer - 1) / 2;
    key.half := (offer - 1) % 2;
    rank_new := 0;
    for u: tag_t do
      if !busy[u] then t := u; else rank_new := rank_new + 1; endif;
    endfor;
    busy[t] := true;
    rank[t] := rank_new;
    stages[1].valid := true;
    stages[1].tag := t;
    stages[1].key := key;
  endif;

  -- ready for the next cycle, from the lookups that will be in L1 to L4
  in_flight := 0;
  for i: stage_t do
    if stages[i].valid then in_flight := in_flight + 1; endif;
  endfor;
  ready := !draining
           & free_entries() > in_flight & free_slots() > in_flight
           & QUEUE - queue_count > in_flight
           & exists u: tag_t do !busy[u] endexists;

  -- update done once every hit counted for it has left
  if update_phase = U_APPLIED
     & !(output.valid & output.hit & output.before_update)
     & !exists q: queue_index_t do q < queue_count & queue[q].before_update endexists then
    update_phase := U_IDLE;
    undefine update_bump;
    undefine update_covers;
  endif;

  if draining & drain_cycles < DRAIN_LIMIT & !quiescent() then
    drain_cycles := drain_cycles + 1;
  endif;
  message_taken := false;
end;

startstate "reset"
begin
  for i: stage_t do clear_stage(i); endfor;
  clear_response(output);
  for q: queue_index_t do clear_response(queue[q]); endfor;
  queue_count := 0;
  for p: prefix_t do
    clear_line(p);
    pending_clear[p] := false;
  endfor;
  for e: entry_t do free_entry(e); endfor;
  for w: slot_t do free_slot_at(w); endfor;
  write_queue_full := false;
  undefine write_entry;
  search_valid := false;
  undefine search_prefix;
  ready := true;
  epoch := 0;
  sweep_active := false;
  undefine sweep_set;
  undefine sweep_epoch;
  update_phase := U_IDLE;
  undefine update_bump;
  undefine update_covers;
  engine_epoch := 0;
  for v: epoch_t do dirty[v] := false; endfor;
  for t: tag_t do
    busy[t] := false;
    undefine rank[t];
  endfor;
  updates_left := UPDATES;
  message_taken := false;
  draining := false;
  drain_cycles := 0;
end;

-- The table changes, then the update is offered. Long routes clear the set
-- of one prefix. A short route bumps the epoch and covers both prefixes or
-- neither.

ruleset long: boolean; both: boolean; p: prefix_t do
  rule "table changed"
    !draining & update_phase = U_IDLE & updates_left > 0
    & (long -> !both) & (!long -> p = 0)
  ==>
  begin
    update_phase := U_OFFERED;
    updates_left := updates_left - 1;
    update_bump := !long;
    if long then
      update_covers[p] := true;
      update_covers[1 - p] := false;
    else
      update_covers[0] := both;
      update_covers[1] := both;
    endif;
    age_data(update_covers);
  endrule;
endruleset;

-- From here on no lookup or update is offered, and the top answers at once

rule "drain starts"
  !draining & update_phase = U_IDLE
==>
begin
  draining := true;
  ready := false;
endrule;

-- In a drain the writer takes every free slot, clears first, then the fill,
-- then the sweep
function drain_write(): write_t;
begin
  if stages[2].valid then return W_NONE; endif;
  if pending_clear[0] then return W_CLEAR0; endif;
  if pending_clear[1] then return W_CLEAR1; endif;
  if write_queue_full then return W_FILL; endif;
  if sweep_active then return W_SWEEP; endif;
  return W_NONE;
end;

function write_legal(write: write_t): boolean;
begin
  if draining then return write = drain_write(); endif;
  switch write
  case W_NONE: return true;
  case W_FILL: return !stages[2].valid & write_queue_full;
  case W_CLEAR0: return !stages[2].valid & pending_clear[0];
  case W_CLEAR1: return !stages[2].valid & pending_clear[1];
  case W_SWEEP: return !stages[2].valid & sweep_active;
  endswitch;
end;

-- In a drain the top sends whatever it owes, at once
function nothing_due(): boolean;
begin
  return !update_allowed()
         & (write_queue_full | !(fill_due(0) | fill_due(1)));
end;

-- The top takes each search in the cycle after it is sent. Search credits
-- are in the message model.
ruleset offer: offer_t; response_ready: boolean; write: write_t do
  rule "cycle"
    (offer > 0 -> ready)
    & write_legal(write)
    & (draining -> (response_ready & (message_taken | nothing_due())))
  ==>
  begin
    clock(offer, response_ready, write);
  endrule;
endruleset;

-- The fill and update channel delivers at most one message before each
-- cycle. It is taken at the clock edge, ahead of the cycle's own logic.

rule "update arrives"
  !message_taken & update_allowed()
  & (draining -> (write_queue_full | !(fill_due(0) | fill_due(1))))
==>
begin
  take_update();
  message_taken := true;
endrule;

ruleset p: prefix_t; h: half_t; noinstall: boolean do
  rule "fill arrives"
    !message_taken & !write_queue_full & fill_due(p)
    & (entries[entry_for(p)].repeat -> h = entries[entry_for(p)].key.half)
    & (!fresh_enough(fill_age(p), p) -> noinstall)
    & (draining -> (h = entries[entry_for(p)].key.half
                    & (noinstall -> !fresh_enough(fill_age(p), p))
                    & (p = 1 -> !fill_due(0))))
  ==>
  begin
    take_fill(p, h, noinstall);
    message_taken := true;
  endrule;
endruleset;

-- Checks

invariant "no old line can hit"
  forall p: prefix_t do
    (lines[p].valid & lines[p].epoch = epoch & !pending_clear[p])
    -> fresh_enough(lines[p].age, p)
  endforall;

invariant "one miss entry per prefix"
  forall i: entry_t do forall j: entry_t do
    (i != j & entries[i].state != E_FREE & entries[j].state != E_FREE)
    -> entries[i].key.prefix != entries[j].key.prefix
  endforall endforall;

invariant "every waiter has its entry"
  forall w: slot_t do
    (slots[w].valid & !slots[w].answered)
    -> (entries[slots[w].entry].state != E_FREE
        & entries[slots[w].entry].key.prefix = slots[w].key.prefix)
  endforall;

function places(t: tag_t): 0..8;
var count: 0..8;
begin
  count := 0;
  for i: stage_t do
    if stages[i].valid then
      if stages[i].tag = t then count := count + 1; endif;
    endif;
  endfor;
  if output.valid then
    if output.tag = t then count := count + 1; endif;
  endif;
  for q: queue_index_t do
    if q < queue_count then
      if queue[q].tag = t then count := count + 1; endif;
    endif;
  endfor;
  for w: slot_t do
    if slots[w].valid then
      if slots[w].tag = t then count := count + 1; endif;
    endif;
  endfor;
  return count;
end;

invariant "every lookup in flight is held exactly once"
  forall t: tag_t do
    (busy[t] -> places(t) = 1) & (!busy[t] -> places(t) = 0)
  endforall;

invariant "no deadlock: a drain empties the slice"
  drain_cycles = DRAIN_LIMIT -> quiescent();
