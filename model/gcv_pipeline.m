-- =============================================================================
-- gcv_pipeline.m  Bank lookup pipeline, cycle by cycle
-- =============================================================================

-- =============================================================================
-- Sizes
-- =============================================================================

const
  LANES         : 2;
  WAYS          : 2;
  SEGMENTS      : 2;
  WORDS         : 2;
  PENDING       : 2;

type
  lane_t        : 0..LANES-1;
  way_t         : 0..WAYS-1;
  segment_t     : 0..SEGMENTS-1;
  word_t        : 0..WORDS-1;
  pending_t     : 0..PENDING-1;
  generation_t  : 0..1;
  queue_count_t : 0..WAYS;
  queue_index_t : 0..WAYS-1;
  busy_t        : 0..1;

  -- arrival choice: 0 none, else segment * WORDS + word + 1
  arrival_t     : 0..SEGMENTS*WORDS;
  -- notice choice: 0 none, else segment + 1
  notice_t      : 0..SEGMENTS;

  slot_state_t  : enum { INVALID, FILLING, VALID, DRAINING };

  slot_t : record
    state       : slot_state_t;
    tag         : segment_t;
    stale       : boolean;
    generation  : generation_t;
    beats       : word_t;
  end;

  -- checker view of one SRAM word
  sram_word_t : record
    written     : boolean;
    segment     : segment_t;
  end;

  compare_t : record
    valid       : boolean;
    segment     : segment_t;
    word        : word_t;
  end;

  pending_entry_t : record
    valid       : boolean;
    way         : way_t;
    word        : word_t;
    generation  : generation_t;
    ready       : boolean;
    segment     : segment_t;
  end;

  burst_t : record
    owed        : boolean;
    sent        : word_t;
    segment     : segment_t;
  end;

  fill_beat_t : record
    valid       : boolean;
    way         : way_t;
    beat        : word_t;
    segment     : segment_t;
  end;

-- =============================================================================
-- State
-- =============================================================================

var
  slots         : array [way_t] of slot_t;
  sram          : array [way_t] of array [word_t] of sram_word_t;
  compare       : array [lane_t] of compare_t;
  older         : lane_t;
  pending       : array [pending_t] of pending_entry_t;
  -- A read of the way is in the back end. Stages 7 to 10 are folded into
  -- one cycle to keep the state space small.
  busy          : array [way_t] of busy_t;
  fetch_queue   : array [queue_index_t] of way_t;
  fetch_count   : queue_count_t;
  bursts        : array [way_t] of burst_t;
  fill_pin      : fill_beat_t;

-- =============================================================================
-- Functions
-- =============================================================================

procedure clear_compare(var entry : compare_t);
begin
  undefine entry;
  entry.valid := false;
end;

procedure clear_pending(var entry : pending_entry_t);
begin
  undefine entry;
  entry.valid := false;
end;

procedure clear_burst(var entry : burst_t);
begin
  undefine entry;
  entry.owed := false;
end;

procedure clear_fill(var entry : fill_beat_t);
begin
  undefine entry;
  entry.valid := false;
end;

procedure clear_slot(w : way_t);
begin
  undefine slots[w];
  slots[w].state := INVALID;
end;

function referenced(w : way_t) : boolean;
begin
  return exists p : pending_t do pending[p].valid & pending[p].way = w end;
end;

function read_in_flight(w : way_t) : boolean;
begin
  return busy[w] > 0;
end;

function matching_way(s : segment_t) : 0..WAYS;
begin
  for w : way_t do
    if slots[w].state != INVALID & slots[w].tag = s then
      return w;
    end;
  end;
  return WAYS;
end;

procedure push_fetch(w : way_t);
begin
  assert fetch_count < WAYS "fetch request queue overflow";
  fetch_queue[fetch_count] := w;
  fetch_count := fetch_count + 1;
end;

procedure start_fill(w : way_t);
begin
  slots[w].state := FILLING;
  slots[w].stale := false;
  slots[w].beats := 0;
  for k : word_t do
    sram[w][k].written := false;
  end;
  push_fetch(w);
end;

procedure check_read(w : way_t; k : word_t; s : segment_t);
begin
  alias word : sram[w][k] do
    assert word.written "lookup read a word not yet written";
    assert word.segment = s "lookup read another segment's data";
  end;
end;

-- =============================================================================
-- One clock cycle
-- =============================================================================

ruleset arrival0 : arrival_t; arrival1 : arrival_t; fill : boolean;
        fill_way : way_t; notice : notice_t do

rule "cycle"
  (!fill | (bursts[fill_way].owed & !fill_pin.valid))
  & (fill | fill_way = 0)
==>
var
  sram_busy     : array [word_t] of boolean;
  back_ends     : 0..LANES;
  granted       : array [way_t] of boolean;
  new_fill      : fill_beat_t;
  replayed      : 0..PENDING;
  order         : array [lane_t] of lane_t;
  leaves        : array [lane_t] of boolean;
  hit_way       : array [lane_t] of 0..WAYS;
  allocated     : 0..WAYS;
  allocated_seg : segment_t;
  joins         : array [lane_t] of boolean;
  join_way      : array [lane_t] of way_t;
  join_gen      : array [lane_t] of generation_t;
  free_entries  : 0..PENDING;
  lane          : lane_t;
  way           : 0..WAYS;
  candidate     : 0..WAYS;
  rlast_way     : 0..WAYS;
  noticed       : boolean;
  notice_seg    : segment_t;
  current       : boolean;
  next          : boolean;
begin

  -- Fill data write from the pin register. Reads granted this cycle happen
  -- next cycle on other SRAMs, so they see this write and no later one.
  if fill_pin.valid then
    sram[fill_pin.way][fill_pin.beat].written := true;
    sram[fill_pin.way][fill_pin.beat].segment := fill_pin.segment;
  end;

  noticed := notice != 0;
  if noticed then
    notice_seg := notice - 1;
  end;

  -- Fill beat into the pin register
  clear_fill(new_fill);
  if fill then
    new_fill.valid := true;
    new_fill.way := fill_way;
    new_fill.beat := bursts[fill_way].sent;
    new_fill.segment := bursts[fill_way].segment;
  end;

  -- SRAM arbitration for next cycle: fill first
  for k : word_t do
    sram_busy[k] := false;
  end;
  back_ends := 0;
  for w : way_t do
    granted[w] := false;
  end;
  if new_fill.valid then
    sram_busy[new_fill.beat] := true;
  end;

  -- Ready pending entry next
  replayed := PENDING;
  for p : pending_t do
    if replayed = PENDING & pending[p].valid & pending[p].ready
       & !sram_busy[pending[p].word] then
      replayed := p;
    end;
  end;
  if replayed != PENDING then
    alias entry : pending[replayed] do
      check_read(entry.way, entry.word, entry.segment);
      sram_busy[entry.word] := true;
      granted[entry.way] := true;
      back_ends := back_ends + 1;
    end;
  end;

  -- Tag compare, older lane first
  if compare[0].valid & compare[1].valid then
    order[0] := older;
    order[1] := 1 - older;
  else
    order[0] := 0;
    order[1] := 1;
  end;
  for l : lane_t do
    leaves[l] := false;
    joins[l] := false;
    hit_way[l] := WAYS;
  end;
  allocated := WAYS;
  free_entries := 0;
  for p : pending_t do
    if !pending[p].valid then
      free_entries := free_entries + 1;
    end;
  end;

  -- Hits are found before allocation so that a same-cycle hit protects its way.
  for l : lane_t do
    if compare[l].valid then
      way := matching_way(compare[l].segment);
      if way != WAYS then
        if slots[way].state = VALID then
          hit_way[l] := way;
        end;
      end;
    end;
  end;

  for i : lane_t do
    lane := order[i];
    if compare[lane].valid then
      way := matching_way(compare[lane].segment);
      if way != WAYS then
        if slots[way].state = VALID then
          -- hit
          if !sram_busy[compare[lane].word] & back_ends < LANES then
            check_read(way, compare[lane].word, compare[lane].segment);
            sram_busy[compare[lane].word] := true;
            granted[way] := true;
            back_ends := back_ends + 1;
            leaves[lane] := true;
          end;
        else
          -- join a slot in flight
          if free_entries > 0 then
            free_entries := free_entries - 1;
            joins[lane] := true;
            join_way[lane] := way;
            if slots[way].state = FILLING & !slots[way].stale then
              join_gen[lane] := slots[way].generation;
            else
              join_gen[lane] := 1 - slots[way].generation;
            end;
            leaves[lane] := true;
          end;
        end;
      elsif allocated != WAYS then
        -- the younger lane joins a same-segment allocation
        if allocated_seg = compare[lane].segment & free_entries > 0 then
          free_entries := free_entries - 1;
          joins[lane] := true;
          join_way[lane] := allocated;
          join_gen[lane] := slots[allocated].generation;
          leaves[lane] := true;
        end;
      elsif free_entries > 0 & fetch_count < WAYS then
        -- miss: INVALID way first, else the lowest VALID way
        candidate := WAYS;
        for w : way_t do
          if candidate = WAYS & slots[w].state = INVALID & !referenced(w)
             & !read_in_flight(w) & hit_way[0] != w & hit_way[1] != w then
            candidate := w;
          end;
        end;
        for w : way_t do
          if candidate = WAYS & slots[w].state = VALID & !referenced(w)
             & !read_in_flight(w) & hit_way[0] != w & hit_way[1] != w then
            candidate := w;
          end;
        end;
        if candidate != WAYS then
          allocated := candidate;
          allocated_seg := compare[lane].segment;
          if isundefined(slots[candidate].generation) then
            slots[candidate].generation := 0;
          else
            slots[candidate].generation := 1 - slots[candidate].generation;
          end;
          slots[candidate].tag := allocated_seg;
          start_fill(candidate);
          free_entries := free_entries - 1;
          joins[lane] := true;
          join_way[lane] := candidate;
          join_gen[lane] := slots[candidate].generation;
          leaves[lane] := true;
        end;
      end;
    end;
  end;

  -- Fill write from the pin register
  rlast_way := WAYS;
  if fill_pin.valid then
    alias slot : slots[fill_pin.way] do
      assert slot.state = FILLING "fill beat for a slot that is not filling";
      assert slot.tag = fill_pin.segment "fill beat into a slot of another segment";
      assert slot.beats = fill_pin.beat "fill beat out of burst order";
      if fill_pin.beat = WORDS - 1 then
        rlast_way := fill_pin.way;
        undefine slot.beats;
        if slot.stale | (noticed & slot.tag = notice_seg) then
          slot.state := DRAINING;
        else
          slot.state := VALID;
        end;
      else
        slot.beats := fill_pin.beat + 1;
      end;
    end;
  end;

  -- Notice
  if noticed then
    for w : way_t do
      if w != allocated & w != rlast_way & slots[w].state != INVALID
         & slots[w].tag = notice_seg then
        if slots[w].state = VALID then
          slots[w].state := INVALID;
        elsif slots[w].state = FILLING then
          slots[w].stale := true;
        end;
      end;
    end;
  end;

  -- Pending table update
  if replayed != PENDING then
    clear_pending(pending[replayed]);
  end;
  for l : lane_t do
    if joins[l] then
      for p : pending_t do
        if joins[l] & !pending[p].valid & p != replayed then
          pending[p].valid := true;
          pending[p].way := join_way[l];
          pending[p].word := compare[l].word;
          pending[p].generation := join_gen[l];
          pending[p].ready := false;
          pending[p].segment := compare[l].segment;
          joins[l] := false;
        end;
      end;
      assert !joins[l] "pending table overflow";
    end;
  end;

  -- A waiter written in the RLAST cycle is ready at once.
  if rlast_way != WAYS then
    for p : pending_t do
      if pending[p].valid & pending[p].way = rlast_way
         & pending[p].generation = slots[rlast_way].generation then
        pending[p].ready := true;
      end;
    end;
  end;

  -- Fetch queue to the map port
  if fetch_count > 0 then
    assert !bursts[fetch_queue[0]].owed "ARID reused while a burst is owed";
    bursts[fetch_queue[0]].owed := true;
    bursts[fetch_queue[0]].sent := 0;
    bursts[fetch_queue[0]].segment := slots[fetch_queue[0]].tag;
    for i : 0..WAYS-2 do
      if i + 1 < fetch_count then
        fetch_queue[i] := fetch_queue[i + 1];
      end;
    end;
    undefine fetch_queue[WAYS-1];
    fetch_count := fetch_count - 1;
  end;
  -- Refetch after drain
  for w : way_t do
    if slots[w].state = DRAINING then
      current := exists p : pending_t do
        pending[p].valid & pending[p].way = w
        & pending[p].generation = slots[w].generation end;
      next := exists p : pending_t do
        pending[p].valid & pending[p].way = w
        & pending[p].generation != slots[w].generation end;
      if !current then
        if next then
          slots[w].generation := 1 - slots[w].generation;
          start_fill(w);
        else
          clear_slot(w);
        end;
      end;
    end;
    if slots[w].state = INVALID & !referenced(w) then
      clear_slot(w);
      undefine sram[w];
    end;
  end;

  -- Fill pin and map memory
  if fill then
    if bursts[fill_way].sent = WORDS - 1 then
      clear_burst(bursts[fill_way]);
    else
      bursts[fill_way].sent := bursts[fill_way].sent + 1;
    end;
  end;
  fill_pin := new_fill;

  -- Reads in flight
  for w : way_t do
    if granted[w] then
      busy[w] := 1;
    elsif busy[w] > 0 then
      busy[w] := busy[w] - 1;
    end;
  end;

  -- Compare stage: held lookups stay, free lanes take arrivals
  for l : lane_t do
    if leaves[l] then
      clear_compare(compare[l]);
    end;
  end;
  if compare[1].valid & !compare[0].valid then
    older := 1;
  elsif !compare[0].valid | !compare[1].valid then
    older := 0;
  end;
  if arrival0 != 0 & !compare[0].valid then
    compare[0].valid := true;
    compare[0].segment := (arrival0 - 1) / WORDS;
    compare[0].word := (arrival0 - 1) % WORDS;
  end;
  if arrival1 != 0 & !compare[1].valid then
    compare[1].valid := true;
    compare[1].segment := (arrival1 - 1) / WORDS;
    compare[1].word := (arrival1 - 1) % WORDS;
  end;
  if !(compare[0].valid & compare[1].valid) then
    older := 0;
  end;
end;

end;

-- =============================================================================
-- Start state
-- =============================================================================

startstate
begin
  for w : way_t do
    clear_slot(w);
    clear_burst(bursts[w]);
    busy[w] := 0;
  end;
  undefine sram;
  for l : lane_t do
    clear_compare(compare[l]);
  end;
  older := 0;
  for p : pending_t do
    clear_pending(pending[p]);
  end;
  undefine fetch_queue;
  fetch_count := 0;
  clear_fill(fill_pin);
end;

-- =============================================================================
-- Properties
-- =============================================================================

invariant "one way per segment"
  forall v : way_t do forall w : way_t do
    v = w | slots[v].state = INVALID | slots[w].state = INVALID
    | slots[v].tag != slots[w].tag
  end end;

invariant "a waiter refers to a slot of its segment"
  forall p : pending_t do
    !pending[p].valid
    | (slots[pending[p].way].state = INVALID & pending[p].ready)
    | slots[pending[p].way].tag = pending[p].segment
  end;

-- Every waiter depends on a fill in flight, and fills complete whatever the
-- lanes do, so these three invariants stand in for a progress property.
invariant "a waiting entry depends on a fill in flight"
  forall p : pending_t do
    !pending[p].valid | pending[p].ready
    | (slots[pending[p].way].state = FILLING
       & (pending[p].generation = slots[pending[p].way].generation
          | slots[pending[p].way].stale))
    | (slots[pending[p].way].state = DRAINING
       & pending[p].generation != slots[pending[p].way].generation)
  end;

invariant "a draining slot has a ready waiter"
  forall w : way_t do
    slots[w].state != DRAINING
    | exists p : pending_t do
        pending[p].valid & pending[p].way = w & pending[p].ready
        & pending[p].generation = slots[w].generation
      end
  end;

invariant "a filling slot has its burst queued, owed or at the pin"
  forall w : way_t do
    slots[w].state != FILLING | bursts[w].owed
    | (fill_pin.valid & fill_pin.way = w)
    | exists i : queue_index_t do i < fetch_count & fetch_queue[i] = w end
  end;
