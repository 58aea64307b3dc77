-- =============================================================================
-- gcv_messages.m  Bank, fetch and notice message protocol
-- =============================================================================

-- =============================================================================
-- Sizes
-- =============================================================================

const
  SEGMENTS      : 2;
  WAYS          : 2;
  LOOKUPS       : 2;
  BEATS         : 2;
  AGE_LIMIT     : 3;

type
  segment_t     : scalarset(SEGMENTS);
  way_t         : scalarset(WAYS);
  lookup_t      : scalarset(LOOKUPS);
  beat_t        : 0..BEATS-1;
  beat_count_t  : 0..BEATS;
  age_t         : 0..AGE_LIMIT;
  generation_t  : 0..1;
  fetch_count_t : 0..3;
  queue_count_t : 0..WAYS;
  queue_index_t : 0..WAYS-1;

  slot_state_t  : enum { INVALID, FILLING, VALID, DRAINING };
  phase_t       : enum { IDLE, WAITING };

  -- Checker view of one fill beat. Age counts map writes to the segment
  -- since the beat was read from memory.
  word_t : record
    written     : boolean;
    segment     : segment_t;
    age         : age_t;
  end;

  slot_t : record
    state       : slot_state_t;
    tag         : segment_t;
    stale       : boolean;
    err         : boolean;
    generation  : generation_t;
    beats       : beat_count_t;
    data        : array [beat_t] of word_t;
  end;

  lookup_rec_t : record
    phase       : phase_t;
    segment     : segment_t;
    beat        : beat_t;
    way         : way_t;
    generation  : generation_t;
    ready       : boolean;
    err         : boolean;
    age         : age_t;
    fetches     : fetch_count_t;
  end;

  request_t : record
    way         : way_t;
    segment     : segment_t;
  end;

  -- one AR burst owed by the map memory on an ID
  burst_t : record
    owed        : boolean;
    segment     : segment_t;
    sent        : beat_count_t;
  end;

-- =============================================================================
-- State
-- =============================================================================

var
  slots         : array [way_t] of slot_t;
  lookups       : array [lookup_t] of lookup_rec_t;
  fetch_queue   : array [queue_index_t] of request_t;
  fetch_count   : queue_count_t;
  bursts        : array [way_t] of burst_t;
  notice_owed   : array [segment_t] of boolean;
  reset_done    : boolean;

-- =============================================================================
-- Functions
-- =============================================================================

-- Map writes since the last notice accepted for the segment
function notice_age(s : segment_t) : age_t;
begin
  if notice_owed[s] then
    return 1;
  end;
  return 0;
end;

function waits_on(l : lookup_t; w : way_t) : boolean;
begin
  return lookups[l].phase = WAITING & lookups[l].way = w;
end;

function referenced(w : way_t) : boolean;
begin
  return exists l : lookup_t do waits_on(l, w) end;
end;

function matches(w : way_t; s : segment_t) : boolean;
begin
  return slots[w].state != INVALID & slots[w].tag = s;
end;

function allocatable(w : way_t) : boolean;
begin
  return (slots[w].state = INVALID | slots[w].state = VALID) & !referenced(w);
end;

procedure clear_lookup(l : lookup_t);
begin
  undefine lookups[l];
  lookups[l].phase := IDLE;
end;

procedure clear_slot(w : way_t);
begin
  undefine slots[w];
  slots[w].state := INVALID;
end;

-- Idle slots lose their contents to keep equal states equal.
procedure tidy(w : way_t);
begin
  if slots[w].state = INVALID & !referenced(w) then
    clear_slot(w);
  end;
end;

procedure push_fetch(w : way_t; s : segment_t);
begin
  assert fetch_count < WAYS "fetch request queue overflow";
  assert !exists i : queue_index_t do i < fetch_count & fetch_queue[i].way = w end
    "second fetch request for one slot";
  fetch_queue[fetch_count].way := w;
  fetch_queue[fetch_count].segment := s;
  fetch_count := fetch_count + 1;
end;

procedure start_fill(w : way_t);
begin
  slots[w].state := FILLING;
  slots[w].stale := false;
  slots[w].err := false;
  slots[w].beats := 0;
  for b : beat_t do
    slots[w].data[b].written := false;
  end;
  push_fetch(w, slots[w].tag);
end;

-- Refetch after drain
procedure drain(w : way_t);
var
  current : boolean;
  next    : boolean;
begin
  if slots[w].state = DRAINING then
    current := exists l : lookup_t do
      waits_on(l, w) & lookups[l].generation = slots[w].generation end;
    next := exists l : lookup_t do
      waits_on(l, w) & lookups[l].generation != slots[w].generation end;
    if !current then
      if next then
        slots[w].generation := 1 - slots[w].generation;
        start_fill(w);
      else
        clear_slot(w);
      end;
    end;
  end;
end;

procedure check_data(l : lookup_t; w : way_t);
begin
  alias word : slots[w].data[lookups[l].beat] do
    assert word.written "lookup read a word not yet written";
    assert word.segment = lookups[l].segment "lookup read another segment's data";
    assert word.age <= lookups[l].age
      "lookup saw a mapping older than a notice accepted before it";
  end;
end;

-- =============================================================================
-- Lookups at the tag compare
-- =============================================================================

ruleset l : lookup_t; s : segment_t; b : beat_t; w : way_t do

  rule "lookup hits"
    lookups[l].phase = IDLE & matches(w, s) & slots[w].state = VALID
  ==>
  begin
    lookups[l].segment := s;
    lookups[l].beat := b;
    lookups[l].age := notice_age(s);
    check_data(l, w);
    clear_lookup(l);
  end;

  rule "lookup joins a fill"
    lookups[l].phase = IDLE & matches(w, s) & slots[w].state != VALID
  ==>
  begin
    lookups[l].phase := WAITING;
    lookups[l].segment := s;
    lookups[l].beat := b;
    lookups[l].way := w;
    lookups[l].ready := false;
    lookups[l].err := false;
    lookups[l].age := notice_age(s);
    lookups[l].fetches := 0;
    if slots[w].state = FILLING & !slots[w].stale then
      lookups[l].generation := slots[w].generation;
    else
      lookups[l].generation := 1 - slots[w].generation;
    end;
  end;

  rule "lookup misses and allocates"
    lookups[l].phase = IDLE
    & !exists v : way_t do matches(v, s) end
    & allocatable(w)
  ==>
  var
    generation : generation_t;
  begin
    if isundefined(slots[w].generation) then
      generation := 0;
    else
      generation := 1 - slots[w].generation;
    end;
    clear_slot(w);
    slots[w].tag := s;
    slots[w].generation := generation;
    start_fill(w);

    lookups[l].phase := WAITING;
    lookups[l].segment := s;
    lookups[l].beat := b;
    lookups[l].way := w;
    lookups[l].generation := generation;
    lookups[l].ready := false;
    lookups[l].err := false;
    lookups[l].age := notice_age(s);
    lookups[l].fetches := 0;
  end;

end;

-- =============================================================================
-- Pending replay
-- =============================================================================

ruleset l : lookup_t do

  rule "waiter is answered"
    lookups[l].phase = WAITING & lookups[l].ready
  ==>
  var
    w : way_t;
  begin
    w := lookups[l].way;
    if !lookups[l].err then
      check_data(l, w);
    end;
    clear_lookup(l);
    drain(w);
    tidy(w);
  end;

end;

-- =============================================================================
-- Fetch unit
-- =============================================================================

rule "fetch unit issues AR"
  fetch_count > 0
==>
begin
  alias request : fetch_queue[0] do
    assert slots[request.way].state = FILLING "AR for a slot that is not filling";
    assert slots[request.way].tag = request.segment "AR for a reallocated slot";
    assert !bursts[request.way].owed "ARID reused while a burst is owed";
    bursts[request.way].owed := true;
    bursts[request.way].segment := request.segment;
    bursts[request.way].sent := 0;
  end;
  for i : 0..WAYS-2 do
    if i + 1 < fetch_count then
      fetch_queue[i] := fetch_queue[i + 1];
    end;
  end;
  undefine fetch_queue[WAYS-1];
  fetch_count := fetch_count - 1;
end;

-- =============================================================================
-- Map memory and fill
-- =============================================================================

-- IDs are served in any interleaving, each in burst order.
ruleset w : way_t; rresp_err : boolean do

  rule "R beat"
    bursts[w].owed
  ==>
  var
    beat : beat_t;
    s    : segment_t;
  begin
    s := bursts[w].segment;
    beat := bursts[w].sent;
    assert slots[w].state = FILLING "R beat for a slot that is not filling";
    assert slots[w].tag = s "R beat written into a slot of another segment";
    assert slots[w].beats = beat "R beat out of burst order";

    slots[w].data[beat].written := true;
    slots[w].data[beat].segment := s;
    slots[w].data[beat].age := 0;
    if rresp_err then
      slots[w].err := true;
    end;
    slots[w].beats := beat + 1;

    if beat = BEATS - 1 then
      undefine bursts[w];
      bursts[w].owed := false;
      for l : lookup_t do
        if waits_on(l, w) then
          lookups[l].fetches := lookups[l].fetches + 1;
          if lookups[l].generation = slots[w].generation then
            lookups[l].ready := true;
            lookups[l].err := slots[w].err;
          end;
        end;
      end;
      if slots[w].stale | slots[w].err then
        slots[w].state := DRAINING;
      else
        slots[w].state := VALID;
      end;
      drain(w);
      tidy(w);
    else
      bursts[w].sent := beat + 1;
    end;
  end;

end;

-- =============================================================================
-- Notices
-- =============================================================================

ruleset s : segment_t do

  -- A notice is sent only after its map write is visible. A waiter sees at
  -- most two map writes so that ages never saturate below the limit.
  rule "map write"
    !notice_owed[s]
    & forall l : lookup_t do
        lookups[l].phase = IDLE | lookups[l].segment != s | lookups[l].age < 2
      end
  ==>
  begin
    notice_owed[s] := true;
    for l : lookup_t do
      if lookups[l].phase = WAITING & lookups[l].segment = s then
        lookups[l].age := lookups[l].age + 1;
      end;
    end;
    for w : way_t do
      for b : beat_t do
        if !isundefined(slots[w].data[b].written) then
          if slots[w].data[b].written & slots[w].data[b].segment = s
             & slots[w].data[b].age < AGE_LIMIT then
            slots[w].data[b].age := slots[w].data[b].age + 1;
          end;
        end;
      end;
    end;
  end;

  rule "notice reaches the tags"
    notice_owed[s]
  ==>
  begin
    notice_owed[s] := false;
    for w : way_t do
      if matches(w, s) then
        if slots[w].state = VALID then
          slots[w].state := INVALID;
          undefine slots[w].tag;
          undefine slots[w].stale;
          undefine slots[w].err;
          undefine slots[w].beats;
          tidy(w);
        elsif slots[w].state = FILLING then
          slots[w].stale := true;
        end;
      end;
    end;
  end;

end;

-- =============================================================================
-- Core reset
-- =============================================================================

-- rst_n also resets the map port, so the interconnect drops owed reads. One
-- reset is taken so that progress is still checked after it.
rule "rst_n"
  !reset_done
==>
begin
  reset_done := true;
  for w : way_t do
    clear_slot(w);
    undefine bursts[w];
    bursts[w].owed := false;
  end;
  for l : lookup_t do
    clear_lookup(l);
  end;
  undefine fetch_queue;
  fetch_count := 0;
end;

-- =============================================================================
-- Start state
-- =============================================================================

startstate
begin
  for w : way_t do
    clear_slot(w);
    undefine bursts[w];
    bursts[w].owed := false;
  end;
  for l : lookup_t do
    clear_lookup(l);
  end;
  undefine fetch_queue;
  fetch_count := 0;
  for s : segment_t do
    notice_owed[s] := false;
  end;
  reset_done := false;
end;

-- =============================================================================
-- Properties
-- =============================================================================

invariant "one way per segment"
  forall v : way_t do forall w : way_t do
    v = w | slots[v].state = INVALID | slots[w].state = INVALID
    | slots[v].tag != slots[w].tag
  end end;

invariant "a lookup waits for two fetches at most"
  forall l : lookup_t do
    lookups[l].phase = IDLE | lookups[l].ready | lookups[l].fetches < 2
  end;

invariant "a waiter refers to a slot of its segment"
  forall l : lookup_t do
    lookups[l].phase = IDLE
    | (slots[lookups[l].way].state = INVALID & lookups[l].ready)
    | slots[lookups[l].way].tag = lookups[l].segment
  end;

invariant "a filling slot has its fetch queued or owed"
  forall w : way_t do
    slots[w].state != FILLING | bursts[w].owed
    | exists i : queue_index_t do i < fetch_count & fetch_queue[i].way = w end
  end;

liveness "every lookup is answered"
  forall l : lookup_t do lookups[l].phase = IDLE end;
