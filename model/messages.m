-- Messages between the slices, the merge table, the TCAM and the update engine

const
  SLICES: 2;
  LOOKUP_SLICE: 0;
  SHARED_PREFIX: 0;
  ENTRIES: 2;
  MERGES: 2;
  TAGS: 1;
  CHANNEL_DEPTH: 2;
  UPDATES: 1;

type
  slice_t: 0..SLICES-1;
  entry_t: scalarset(ENTRIES);
  merge_t: scalarset(MERGES);
  merge_count_t: 0..MERGES;
  limit_t: 1..MERGES;
  tag_t: scalarset(TAGS);
  prefix_t: 0..1;
  half_t: 0..1;
  depth_t: 0..CHANNEL_DEPTH;
  slot_t: 0..CHANNEL_DEPTH-1;

  -- updates made to the table since the data was read, saturating
  age_t: 0..2;

  range_t: half_t;
  covers_t: array [prefix_t] of boolean;

  key_t: record
    prefix: prefix_t;
    half: half_t;
  end;

  answer_t: record
    prefix: prefix_t;
    range: range_t;
    age: age_t;
  end;

  line_t: record
    valid: boolean;
    age: age_t;
  end;

  lookup_state_t: enum { L_FREE, L_WAIT, L_HIT };

  lookup_t: record
    state: lookup_state_t;
    key: key_t;
    entry: entry_t;
    late: boolean;
    age: age_t;
    before_update: boolean;
    strict: boolean;
  end;

  entry_state_t: enum { E_FREE, E_CREDIT, E_SEARCH, E_ANSWER };

  entry_rec_t: record
    state: entry_state_t;
    key: key_t;
    repeat: boolean;
    marked: boolean;
    answer: answer_t;
    marked_since_fill: boolean;
    noinstall: boolean;
  end;

  message_kind_t: enum { M_FILL, M_CLEAR, M_BUMP };

  message_t: record
    kind: message_kind_t;
    answer: answer_t;
    noinstall: boolean;
    covers: covers_t;
  end;

  search_t: record
    valid: boolean;
    key: key_t;
    repeat: boolean;
  end;

  slice_rec_t: record
    lines: array [prefix_t] of array [range_t] of line_t;
    lookups: array [tag_t] of lookup_t;
    entries: array [entry_t] of entry_rec_t;
    search: search_t;
    write_queue_full: boolean;
    write_entry: entry_t;
    channel: array [slot_t] of message_t;
    channel_count: depth_t;
    fill_credits: 0..1;
    applied: boolean;
  end;

  merge_state_t: enum { G_FREE, G_TCAM, G_READ, G_ANSWER };

  merge_rec_t: record
    state: merge_state_t;
    key: key_t;
    mask: array [slice_t] of boolean;
    marked: boolean;
    answer: answer_t;
  end;

  update_phase_t: enum { U_IDLE, U_OFFERED, U_ACCEPTED };

  update_t: record
    phase: update_phase_t;
    bump: boolean;
    covers: covers_t;
    sent: array [slice_t] of boolean;
  end;

var
  slices: array [slice_t] of slice_rec_t;
  merges: array [merge_t] of merge_rec_t;
  search_limit: limit_t;

  -- Entries open above the limit when it was last written, less those freed
  -- since. Only the invariant reads it.
  excess: 0..MERGES-1;
  update: update_t;
  updates_left: 0..UPDATES;

-- Range functions

function covers_half(range: range_t; half: half_t): boolean;
begin
  return range = half;
end;

function answers_key(answer: answer_t; key: key_t): boolean;
begin
  return answer.prefix = key.prefix & covers_half(answer.range, key.half);
end;

function age_up(age: age_t): age_t;
begin
  if age = 2 then return 2; else return age + 1; endif;
end;

-- Data older by one update is acceptable only until that update has been
-- applied in the slice that uses it.
function fresh_enough(age: age_t; prefix: prefix_t; applied: boolean): boolean;
begin
  return age = 0 | (age = 1 & update.phase != U_IDLE & update.covers[prefix] & !applied);
end;

-- Slice functions

procedure push_message(s: slice_t; message: message_t);
begin
  assert slices[s].channel_count < CHANNEL_DEPTH "fill and update channel overflows";
  slices[s].channel[slices[s].channel_count] := message;
  slices[s].channel_count := slices[s].channel_count + 1;
end;

procedure pop_message(s: slice_t);
begin
  for i: slot_t do
    if i + 1 < slices[s].channel_count then
      slices[s].channel[i] := slices[s].channel[i + 1];
    endif;
  endfor;
  slices[s].channel_count := slices[s].channel_count - 1;
  undefine slices[s].channel[slices[s].channel_count];
end;

procedure free_lookup(s: slice_t; t: tag_t);
begin
  undefine slices[s].lookups[t];
  slices[s].lookups[t].state := L_FREE;
end;

procedure free_entry(s: slice_t; e: entry_t);
begin
  undefine slices[s].entries[e];
  slices[s].entries[e].state := E_FREE;
end;

-- A miss answer leaves as soon as it is known. The response port order is in
-- the pipeline model.
procedure answer_lookup(s: slice_t; t: tag_t; answer: answer_t);
begin
  alias l: slices[s].lookups[t] do
    assert answers_key(answer, l.key) "answer does not cover the waiting key";
    assert !(l.strict & answer.age > 0) "answer older than the lookup";
  endalias;
  free_lookup(s, t);
end;

function waiters(s: slice_t; e: entry_t): boolean;
begin
  return exists t: tag_t do
    slices[s].lookups[t].state = L_WAIT & slices[s].lookups[t].entry = e
  endexists;
end;

-- Mark every entry and queued hit that an update reaches
procedure apply_update(s: slice_t; covers: covers_t);
begin
  for e: entry_t do
    alias entry: slices[s].entries[e] do
      if entry.state != E_FREE then
        if covers[entry.key.prefix] then
          entry.marked := true;
          if entry.state = E_ANSWER then
            entry.marked_since_fill := true;
          endif;
        endif;
      endif;
    endalias;
  endfor;
  for t: tag_t do
    if slices[s].lookups[t].state = L_HIT then
      slices[s].lookups[t].before_update := true;
    endif;
  endfor;
  slices[s].applied := true;
end;

-- Every copy of an answer ages when the table changes under its prefix
procedure age_everything(covers: covers_t);
begin
  for g: merge_t do
    if (merges[g].state = G_READ | merges[g].state = G_ANSWER) then
      if covers[merges[g].answer.prefix] then
        merges[g].answer.age := age_up(merges[g].answer.age);
      endif;
    endif;
  endfor;
  for s: slice_t do
    for i: slot_t do
      if i < slices[s].channel_count then
        if slices[s].channel[i].kind = M_FILL then
          if covers[slices[s].channel[i].answer.prefix] then
            slices[s].channel[i].answer.age := age_up(slices[s].channel[i].answer.age);
          endif;
        endif;
      endif;
    endfor;
    for e: entry_t do
      if slices[s].entries[e].state = E_ANSWER then
        if covers[slices[s].entries[e].answer.prefix] then
          slices[s].entries[e].answer.age := age_up(slices[s].entries[e].answer.age);
        endif;
      endif;
    endfor;
    for p: prefix_t do
      for r: range_t do
        if slices[s].lines[p][r].valid & covers[p] then
          slices[s].lines[p][r].age := age_up(slices[s].lines[p][r].age);
        endif;
      endfor;
    endfor;
    for t: tag_t do
      alias l: slices[s].lookups[t] do
        if l.state != L_FREE then
          if covers[l.key.prefix] then
            if l.state = L_HIT then
              l.age := age_up(l.age);
            endif;
          endif;
        endif;
      endalias;
    endfor;
  endfor;
end;

-- Initial state

startstate "reset"
begin
  for s: slice_t do
    undefine slices[s];
    for p: prefix_t do
      for r: range_t do
        undefine slices[s].lines[p][r];
        slices[s].lines[p][r].valid := false;
      endfor;
    endfor;
    for t: tag_t do
      free_lookup(s, t);
    endfor;
    for e: entry_t do
      free_entry(s, e);
    endfor;
    slices[s].search.valid := false;
    slices[s].write_queue_full := false;
    slices[s].channel_count := 0;
    slices[s].fill_credits := 1;
    slices[s].applied := false;
  endfor;
  for g: merge_t do
    undefine merges[g];
    merges[g].state := G_FREE;
  endfor;
  search_limit := MERGES;
  excess := 0;
  undefine update;
  update.phase := U_IDLE;
  updates_left := UPDATES;
end;

-- Lookup, hit check and miss dispatch in one step. Any hitting line may be
-- taken, because two ranges of one prefix can both be valid for a short time.

function hits(s: slice_t; p: prefix_t; h: half_t): boolean;
begin
  return exists r: range_t do
    covers_half(r, h)
    & slices[s].lines[p][r].valid
  endexists;
end;

-- With one update in a run, a lookup accepted after this slice applied it,
-- or after its acknowledgement, must get data no older than the update.
function strict_lookup(s: slice_t; p: prefix_t): boolean;
begin
  return (update.phase = U_IDLE & updates_left = 0)
         | (update.phase = U_ACCEPTED & slices[s].applied & update.covers[p]);
end;

procedure start_lookup(s: slice_t; t: tag_t; p: prefix_t; h: half_t);
begin
  alias l: slices[s].lookups[t] do
    l.key.prefix := p;
    l.key.half := h;
    l.strict := strict_lookup(s, p);
  endalias;
end;

ruleset s: slice_t; t: tag_t; p: prefix_t; h: half_t; r: range_t do
  rule "lookup hits"
    s = LOOKUP_SLICE & slices[s].lookups[t].state = L_FREE
    & covers_half(r, h)
    & slices[s].lines[p][r].valid
  ==>
  begin
    start_lookup(s, t, p, h);
    alias l: slices[s].lookups[t] do
      assert !(l.strict & slices[s].lines[p][r].age > 0) "hit older than the lookup";
      l.state := L_HIT;
      l.age := slices[s].lines[p][r].age;
      l.before_update := false;
      undefine l.strict;
    endalias;
    -- With no update open a queued hit meets nothing, so it leaves at once.
    if update.phase = U_IDLE then
      free_lookup(s, t);
    endif;
  endrule;
endruleset;

function entry_for(s: slice_t; p: prefix_t): entry_t;
begin
  for e: entry_t do
    if slices[s].entries[e].state != E_FREE then
      if slices[s].entries[e].key.prefix = p then
        return e;
      endif;
    endif;
  endfor;
  for e: entry_t do
    if slices[s].entries[e].state = E_FREE then
      return e;
    endif;
  endfor;
  error "no miss entry free";
end;

ruleset s: slice_t; t: tag_t; p: prefix_t; h: half_t do
  rule "lookup misses"
    s = LOOKUP_SLICE & slices[s].lookups[t].state = L_FREE & !hits(s, p, h)
  ==>
  var e: entry_t;
  var key: key_t;
  begin
    key.prefix := p;
    key.half := h;
    start_lookup(s, t, p, h);
    alias l: slices[s].lookups[t] do
      e := entry_for(s, p);
      alias entry: slices[s].entries[e] do
        if entry.state = E_FREE then
          entry.state := E_CREDIT;
          entry.key := key;
          entry.repeat := false;
          entry.marked := false;
          l.state := L_WAIT;
          l.entry := e;
          l.late := false;
        elsif entry.state = E_ANSWER & !entry.marked & answers_key(entry.answer, key) then
          answer_lookup(s, t, entry.answer);
        else
          l.state := L_WAIT;
          l.entry := e;
          l.late := entry.marked | entry.state = E_ANSWER;
        endif;
      endalias;
    endalias;
  endrule;
endruleset;

-- The other slice misses on a prefix that it has no entry for

ruleset s: slice_t; p: prefix_t; h: half_t do
  rule "other slice misses"
    s != LOOKUP_SLICE & p = SHARED_PREFIX
    & !exists e: entry_t do
         slices[s].entries[e].state != E_FREE & slices[s].entries[e].key.prefix = p
       endexists
  ==>
  var e: entry_t;
  begin
    e := entry_for(s, p);
    slices[s].entries[e].state := E_CREDIT;
    slices[s].entries[e].key.prefix := p;
    slices[s].entries[e].key.half := h;
    slices[s].entries[e].repeat := false;
    slices[s].entries[e].marked := false;
  endrule;
endruleset;

-- Search sent against the slice's search credit

ruleset s: slice_t; e: entry_t do
  rule "search sent"
    slices[s].entries[e].state = E_CREDIT & !slices[s].search.valid
  ==>
  begin
    slices[s].search.valid := true;
    slices[s].search.key := slices[s].entries[e].key;
    slices[s].search.repeat := slices[s].entries[e].repeat;
    slices[s].entries[e].state := E_SEARCH;
    undefine slices[s].entries[e].key.half;
    undefine slices[s].entries[e].repeat;
  endrule;
endruleset;

-- Merge table

function joinable(g: merge_t; p: prefix_t): boolean;
begin
  return (merges[g].state = G_TCAM | merges[g].state = G_READ)
         & merges[g].key.prefix = p & !merges[g].marked;
end;

function open_merges(): merge_count_t;
var count: merge_count_t;
begin
  count := 0;
  for g: merge_t do
    if merges[g].state != G_FREE then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

-- At the limit the act stage holds joins as well as opens
function at_limit(): boolean;
begin
  return open_merges() >= search_limit;
end;

function may_join(s: slice_t; g: merge_t): boolean;
begin
  return slices[s].search.valid & !slices[s].search.repeat
         & joinable(g, slices[s].search.key.prefix)
         & !at_limit();
end;

function may_open(s: slice_t; g: merge_t): boolean;
begin
  return slices[s].search.valid & merges[g].state = G_FREE
         & (slices[s].search.repeat
            | !exists j: merge_t do joinable(j, slices[s].search.key.prefix) endexists)
         & !at_limit();
end;

ruleset s: slice_t; g: merge_t do
  rule "search joins merge entry"
    may_join(s, g)
  ==>
  begin
    assert !merges[g].mask[s] "slice already in the merge entry";
    merges[g].mask[s] := true;
    undefine slices[s].search;
    slices[s].search.valid := false;
  endrule;

  rule "search opens merge entry"
    may_open(s, g)
  ==>
  begin
    merges[g].state := G_TCAM;
    merges[g].key := slices[s].search.key;
    for i: slice_t do
      merges[g].mask[i] := i = s;
    endfor;
    merges[g].marked := false;
    undefine slices[s].search;
    slices[s].search.valid := false;
  endrule;
endruleset;

-- TCAM reads the table at some point, then answers in any order

ruleset g: merge_t do
  rule "TCAM reads table"
    merges[g].state = G_TCAM
  ==>
  begin
    merges[g].state := G_READ;
    merges[g].answer.prefix := merges[g].key.prefix;
    merges[g].answer.range := merges[g].key.half;
    merges[g].answer.age := 0;
  endrule;

  rule "TCAM answers"
    merges[g].state = G_READ
  ==>
  begin
    merges[g].state := G_ANSWER;
  endrule;
endruleset;

-- Fill return, one slice at a time against fill credits

ruleset g: merge_t; s: slice_t do
  rule "fill sent"
    merges[g].state = G_ANSWER & merges[g].mask[s] & slices[s].fill_credits > 0
  ==>
  var message: message_t;
  begin
    undefine message;
    message.kind := M_FILL;
    message.answer := merges[g].answer;
    message.noinstall := merges[g].marked;
    push_message(s, message);
    slices[s].fill_credits := slices[s].fill_credits - 1;
    merges[g].mask[s] := false;
    if !exists i: slice_t do merges[g].mask[i] endexists then
      undefine merges[g];
      merges[g].state := G_FREE;
      if excess > 0 then
        excess := excess - 1;
      endif;
    endif;
  endrule;
endruleset;

-- Search limit register, written at any time

ruleset limit: limit_t do
  rule "search limit written"
    limit != search_limit
  ==>
  begin
    search_limit := limit;
    if open_merges() > limit then
      excess := open_merges() - limit;
    else
      excess := 0;
    endif;
  endrule;
endruleset;

-- Update engine. The table is written before the update is offered.

-- A route at least as long as the index covers one prefix and clears its
-- set. A shorter one bumps the epoch and covers both prefixes or neither.
ruleset long: boolean; both: boolean; p: prefix_t do
  rule "table changed, update offered"
    update.phase = U_IDLE & updates_left > 0
    & (long -> !both)
    & (!long -> p = 0)
  ==>
  begin
    update.phase := U_OFFERED;
    updates_left := updates_left - 1;
    update.bump := !long;
    if long then
      update.covers[p] := true;
      update.covers[1 - p] := false;
    else
      update.covers[0] := both;
      update.covers[1] := both;
    endif;
    age_everything(update.covers);
  endrule;
endruleset;

rule "update accepted"
  update.phase = U_OFFERED
==>
begin
  update.phase := U_ACCEPTED;
  for g: merge_t do
    if merges[g].state != G_FREE then
      if update.covers[merges[g].key.prefix] then
        merges[g].marked := true;
      endif;
    endif;
  endfor;
  for s: slice_t do
    update.sent[s] := false;
  endfor;
endrule;

ruleset s: slice_t do
  rule "update sent to slice"
    update.phase = U_ACCEPTED & !update.sent[s]
  ==>
  var message: message_t;
  begin
    undefine message;
    if update.bump then
      message.kind := M_BUMP;
    else
      message.kind := M_CLEAR;
    endif;
    message.covers := update.covers;
    push_message(s, message);
    update.sent[s] := true;
  endrule;
endruleset;

-- Slice takes the head of its channel

function entry_searching(s: slice_t; p: prefix_t): boolean;
begin
  return exists e: entry_t do
    slices[s].entries[e].state = E_SEARCH & slices[s].entries[e].key.prefix = p
  endexists;
end;

ruleset s: slice_t do
  rule "slice takes fill"
    slices[s].channel_count > 0 & slices[s].channel[0].kind = M_FILL
  ==>
  var message: message_t;
  var e: entry_t;
  begin
    message := slices[s].channel[0];
    pop_message(s);
    assert entry_searching(s, message.answer.prefix) "fill finds no searching entry";
    e := entry_for(s, message.answer.prefix);
    assert !slices[s].write_queue_full "write queue overflows";

    for t: tag_t do
      alias l: slices[s].lookups[t] do
        if l.state = L_WAIT then
          if l.entry = e & !l.late & answers_key(message.answer, l.key) then
            answer_lookup(s, t, message.answer);
          endif;
        endif;
      endalias;
    endfor;

    alias entry: slices[s].entries[e] do
      entry.state := E_ANSWER;
      entry.answer := message.answer;
      entry.noinstall := message.noinstall;
      entry.marked_since_fill := false;
    endalias;
    slices[s].write_queue_full := true;
    slices[s].write_entry := e;
  endrule;

  rule "slice applies clear"
    slices[s].channel_count > 0 & slices[s].channel[0].kind = M_CLEAR
  ==>
  var message: message_t;
  begin
    message := slices[s].channel[0];
    pop_message(s);
    assert update.phase = U_ACCEPTED & !update.bump & !slices[s].applied "unexpected clear";
    for p: prefix_t do
      if message.covers[p] then
        for r: range_t do
          undefine slices[s].lines[p][r];
          slices[s].lines[p][r].valid := false;
        endfor;
      endif;
    endfor;
    apply_update(s, message.covers);
  endrule;

  rule "slice applies epoch bump"
    slices[s].channel_count > 0 & slices[s].channel[0].kind = M_BUMP
  ==>
  var message: message_t;
  begin
    message := slices[s].channel[0];
    pop_message(s);
    assert update.phase = U_ACCEPTED & update.bump & !slices[s].applied "unexpected bump";
    for p: prefix_t do
      for r: range_t do
        undefine slices[s].lines[p][r];
        slices[s].lines[p][r].valid := false;
      endfor;
    endfor;
    apply_update(s, message.covers);
  endrule;

  -- Write slot for the queued fill

  -- The entry searches again for one of its remaining waiters, so that any
  -- waiter may come first. The other slice has no lookups of its own and may
  -- search again for either half, or retire.
  ruleset h: half_t; again: boolean do
    rule "fill written or dropped"
      slices[s].write_queue_full
      & (!again -> h = 0)
      & (s = LOOKUP_SLICE ->
           (again = waiters(s, slices[s].write_entry)
            & (again -> exists t: tag_t do
                          slices[s].lookups[t].state = L_WAIT
                          & slices[s].lookups[t].entry = slices[s].write_entry
                          & slices[s].lookups[t].key.half = h
                        endexists)))
    ==>
    var e: entry_t;
    begin
      e := slices[s].write_entry;
      alias entry: slices[s].entries[e] do
        if !entry.noinstall & !entry.marked_since_fill then
          assert fresh_enough(entry.answer.age, entry.answer.prefix, slices[s].applied)
            "stale answer installed";
          if s = LOOKUP_SLICE & entry.answer.prefix != SHARED_PREFIX then
            slices[s].lines[entry.answer.prefix][entry.answer.range].valid := true;
            slices[s].lines[entry.answer.prefix][entry.answer.range].age := entry.answer.age;
          endif;
        endif;
        slices[s].write_queue_full := false;
        undefine slices[s].write_entry;
        slices[s].fill_credits := slices[s].fill_credits + 1;

        if again then
          for t: tag_t do
            if slices[s].lookups[t].state = L_WAIT then
              if slices[s].lookups[t].entry = e then
                slices[s].lookups[t].late := false;
              endif;
            endif;
          endfor;
          entry.state := E_CREDIT;
          entry.key.half := h;
          entry.repeat := true;
          entry.marked := false;
          undefine entry.answer;
          undefine entry.noinstall;
          undefine entry.marked_since_fill;
        else
          free_entry(s, e);
        endif;
      endalias;
    endrule;
  endruleset;

endruleset;

-- Responses

ruleset s: slice_t; t: tag_t do
  rule "hit taken"
    slices[s].lookups[t].state = L_HIT
  ==>
  begin
    assert fresh_enough(slices[s].lookups[t].age, slices[s].lookups[t].key.prefix, false)
      "old hit after acknowledgement";
    free_lookup(s, t);
  endrule;
endruleset;

-- Status and acknowledgement

function update_done(s: slice_t): boolean;
begin
  return slices[s].applied
         & !exists t: tag_t do
              slices[s].lookups[t].state = L_HIT & slices[s].lookups[t].before_update
            endexists;
end;

rule "update acknowledged"
  update.phase = U_ACCEPTED & forall s: slice_t do update_done(s) endforall
==>
begin
  undefine update;
  update.phase := U_IDLE;
  for s: slice_t do
    slices[s].applied := false;
    for t: tag_t do
      if slices[s].lookups[t].state = L_HIT then
        slices[s].lookups[t].before_update := false;
      endif;
    endfor;
  endfor;
endrule;

-- Ownership and data

invariant "one miss entry per prefix in a slice"
  forall s: slice_t do forall i: entry_t do forall j: entry_t do
    (i != j & slices[s].entries[i].state != E_FREE & slices[s].entries[j].state != E_FREE)
    -> slices[s].entries[i].key.prefix != slices[s].entries[j].key.prefix
  endforall endforall endforall;

invariant "every waiting lookup has its entry"
  forall s: slice_t do forall t: tag_t do
    slices[s].lookups[t].state = L_WAIT
    -> (slices[s].entries[slices[s].lookups[t].entry].state != E_FREE
        & slices[s].entries[slices[s].lookups[t].entry].key.prefix = slices[s].lookups[t].key.prefix)
  endforall endforall;

invariant "no old line can hit"
  forall s: slice_t do forall p: prefix_t do forall r: range_t do
    slices[s].lines[p][r].valid
    -> fresh_enough(slices[s].lines[p][r].age, p, slices[s].applied)
  endforall endforall endforall;

-- An entry opened under the current limit never takes the count above it, so
-- the count stays within the limit plus the entries left from before the
-- last write.
invariant "no merge entry opened at the limit"
  open_merges() <= search_limit + excess;

invariant "one search per prefix in a slice"
  forall s: slice_t do forall p: prefix_t do
    (exists g: merge_t do
       merges[g].state != G_FREE & merges[g].mask[s] & merges[g].key.prefix = p
     endexists)
    -> !(slices[s].search.valid & slices[s].search.key.prefix = p)
  endforall endforall;

-- Deadlock: a state with work left always has a step of the protocol enabled,
-- without any new lookup or update from outside

function quiescent(): boolean;
begin
  return update.phase = U_IDLE
    & forall g: merge_t do merges[g].state = G_FREE endforall
    & forall s: slice_t do
        slices[s].channel_count = 0 & !slices[s].search.valid & !slices[s].write_queue_full
        & forall t: tag_t do slices[s].lookups[t].state = L_FREE endforall
        & forall e: entry_t do slices[s].entries[e].state = E_FREE endforall
      endforall;
end;

function protocol_step(): boolean;
begin
  return update.phase = U_OFFERED
    | (update.phase = U_ACCEPTED
       & ((exists s: slice_t do !update.sent[s] endexists)
          | forall s: slice_t do update_done(s) endforall))
    | exists g: merge_t do
        merges[g].state = G_TCAM | merges[g].state = G_READ
        | (merges[g].state = G_ANSWER
           & exists s: slice_t do merges[g].mask[s] & slices[s].fill_credits > 0 endexists)
      endexists
    | exists s: slice_t do
        slices[s].channel_count > 0 | slices[s].write_queue_full
        | (exists t: tag_t do slices[s].lookups[t].state = L_HIT endexists)
        | (exists e: entry_t do
             slices[s].entries[e].state = E_CREDIT & !slices[s].search.valid
           endexists)
        | (exists g: merge_t do may_join(s, g) | may_open(s, g) endexists)
      endexists;
end;

invariant "no deadlock"
  !quiescent() -> protocol_step();
