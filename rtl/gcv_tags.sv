// -----------------------------------------------------------------------------
// gcv_tags.sv  Segment tag array, compare and way allocation
// -----------------------------------------------------------------------------

module gcv_tags
  import gcv_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst_n,

  // Entries entering the tag stage
  input  logic [LANES_PER_BANK-1:0]                  probe_valid,
  input  logic [LANES_PER_BANK-1:0][SEGMENT_BITS-1:0] probe_segment,

  // Tag stage of the lanes
  input  logic [LANES_PER_BANK-1:0]                  lookup_valid,
  input  logic [LANES_PER_BANK-1:0][SEGMENT_BITS-1:0] lookup_segment,
  input  logic [LANES_PER_BANK-1:0]                  lane_older,
  input  logic [LANES_PER_BANK-1:0]                  lane_grant,
  input  logic [LANES_PER_BANK-1:0]                  lane_conflict,
  output logic [LANES_PER_BANK-1:0]                  lookup_advance,
  output logic [LANES_PER_BANK-1:0]                  lookup_read,
  output logic [LANES_PER_BANK-1:0][5:0]             lookup_slot,
  output logic [LANES_PER_BANK-1:0]                  join_valid,
  output logic [LANES_PER_BANK-1:0]                  join_generation,

  // Pending table and lane pipelines
  input  logic [1:0]                                 pending_free,
  input  logic [SETS*WAYS-1:0]                       waiting_generation0,
  input  logic [SETS*WAYS-1:0]                       waiting_generation1,
  input  logic [SETS*WAYS-1:0]                       pipeline_slots,
  input  logic [LANES_PER_BANK-1:0]                  read_valid,
  input  logic [LANES_PER_BANK-1:0][5:0]             read_slot,

  // Fetch requests
  input  logic                                       fetch_room,
  input  logic                                       fetch_room_two,
  output logic                                       fetch_push_valid,
  output logic [5:0]                                 fetch_push_slot,
  output logic [SEGMENT_BITS-1:0]                    fetch_push_segment,

  // Fill beats as they are written
  input  logic                                       fill_valid,
  input  logic [5:0]                                 fill_slot,
  input  logic                                       fill_last,
  input  logic                                       fill_error,
  output logic                                       complete_valid,
  output logic [5:0]                                 complete_slot,
  output logic                                       complete_generation,
  output logic                                       complete_error,

  // Notices and uncorrectable reads
  input  logic                                       notice_valid,
  input  logic [SEGMENT_BITS-1:0]                    notice_segment,
  input  logic [LANES_PER_BANK-1:0]                  invalidate_valid,
  input  logic [LANES_PER_BANK-1:0][5:0]             invalidate_slot,

  // Event counts
  output logic [1:0]                                 hit_count,
  output logic [1:0]                                 miss_count,
  output logic [1:0]                                 join_count,
  output logic                                       stale_count
);

  localparam int LANES    = LANES_PER_BANK;
  localparam int SLOTS    = SETS * WAYS;
  localparam int TAG_BITS = SEGMENT_BITS - 4;

  localparam logic [1:0] INVALID  = 2'd0;
  localparam logic [1:0] FILLING  = 2'd1;
  localparam logic [1:0] VALID    = 2'd2;
  localparam logic [1:0] DRAINING = 2'd3;

  // ---------------------------------------------------------------------------
  // Slot state
  // ---------------------------------------------------------------------------

  logic [SLOTS-1:0][1:0]          state;
  logic [SLOTS-1:0][TAG_BITS-1:0] tag;
  logic [SLOTS-1:0]               stale;
  logic [SLOTS-1:0]               error;
  logic [SLOTS-1:0]               generation;
  logic [SETS-1:0][1:0]           victim;

  // ---------------------------------------------------------------------------
  // Set copies
  // ---------------------------------------------------------------------------

  // The tag stage works from a copy of its set that was read in the cycle
  // before: tag equality, way states and the way that a miss would take.
  // Two copies are read, one for the entry in the tag stage and one for the
  // entry that may replace it. A copy is exact unless the set changed in
  // the cycle it was read, and the lookup then holds for one cycle.
  typedef struct packed {
    logic [WAYS-1:0]      equal;
    logic [WAYS-1:0][1:0] way_state;
    logic [WAYS-1:0]      way_stale;
    logic [WAYS-1:0]      way_generation;
    logic [3:0]           choice;
  } view_t;

  // The set's four tags are selected before the compare, so each segment
  // bit drives four comparators instead of sixty-four.
  function automatic logic [WAYS-1:0] tag_equal(input logic [SEGMENT_BITS-1:0] segment,
                                                input logic [SLOTS-1:0][TAG_BITS-1:0] tags);
    logic [WAYS-1:0] result;
    for (int way = 0; way < WAYS; way++) begin
      result[way] = (tags[{segment[3:0], 2'(way)}] == segment[SEGMENT_BITS-1:4]);
    end
    return result;
  endfunction

  // A way is free for a new segment when it is invalid or valid and no
  // waiter or read in flight refers to it. The choice is {found, evicts, way}.
  function automatic logic [3:0] choose(input logic [3:0] set);
    logic [5:0]      slot;
    logic [WAYS-1:0] usable;
    logic [WAYS-1:0] empty;
    logic [1:0]      way_index;
    logic [1:0]      way;
    logic            evicts;
    for (int index = 0; index < WAYS; index++) begin
      slot          = {set, 2'(index)};
      usable[index] = ((state[slot] == INVALID) || (state[slot] == VALID))
                   && !pipeline_slots[slot]
                   && !waiting_generation0[slot]
                   && !waiting_generation1[slot];
      empty[index]  = usable[index] && (state[slot] == INVALID);
    end
    way    = '0;
    evicts = 1'b0;
    for (int step = WAYS - 1; step >= 0; step--) begin
      way_index = victim[set] + 2'(step);
      if (usable[way_index]) begin
        way    = way_index;
        evicts = 1'b1;
      end
    end
    for (int index = WAYS - 1; index >= 0; index--) begin
      if (empty[index]) begin
        way    = 2'(index);
        evicts = 1'b0;
      end
    end
    return {|usable, evicts, way};
  endfunction

  // Choices of all sets are formed ahead of the set select, which keeps the
  // waiter and pipeline vectors off the copy's multiplexers.
  logic [SETS-1:0][3:0] set_choice;

  always_comb begin
    for (int set = 0; set < SETS; set++) begin
      set_choice[set] = choose(4'(set));
    end
  end

  function automatic view_t read_view(input logic [3:0] set, input logic [WAYS-1:0] equal);
    view_t view;
    logic [5:0] slot;
    view.equal = equal;
    for (int way = 0; way < WAYS; way++) begin
      slot                     = {set, 2'(way)};
      view.way_state[way]      = state[slot];
      view.way_stale[way]      = stale[slot];
      view.way_generation[way] = generation[slot];
    end
    view.choice = set_choice[set];
    return view;
  endfunction

  logic                          allocated;
  logic [5:0]                    allocated_slot;
  logic [TAG_BITS-1:0]           allocated_tag;
  logic [LANES-1:0]              stage_load;
  logic [LANES-1:0]              loaded;
  logic [LANES-1:0]              dirty;
  logic [SETS-1:0]               touched;
  logic [LANES-1:0][3:0]         lookup_set;
  view_t [LANES-1:0]             hold_view;
  view_t [LANES-1:0]             probe_view;
  view_t [LANES-1:0]             view;
  logic [LANES-1:0][WAYS-1:0]    held_equal;

  // The held copy's tag equality takes in the allocation of the cycle
  // before, the only write of a tag.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lookup_set[lane] = lookup_segment[lane][3:0];
      view[lane]       = loaded[lane] ? probe_view[lane] : hold_view[lane];
      dirty[lane]      = touched[lookup_set[lane]];
      held_equal[lane] = view[lane].equal;
      if (allocated && (allocated_slot[5:2] == lookup_set[lane])) begin
        held_equal[lane][allocated_slot[1:0]] = (allocated_tag == lookup_segment[lane][SEGMENT_BITS-1:4]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      hold_view[lane]  <= read_view(lookup_set[lane], held_equal[lane]);
      probe_view[lane] <= read_view(probe_segment[lane][3:0], tag_equal(probe_segment[lane], tag));
      loaded[lane]     <= stage_load[lane];
    end
  end

  // ---------------------------------------------------------------------------
  // Tag compare
  // ---------------------------------------------------------------------------

  logic [LANES-1:0]               found;
  logic [LANES-1:0][1:0]          found_way;
  logic [LANES-1:0][1:0]          found_state;
  logic [LANES-1:0]               found_stale;
  logic [LANES-1:0]               found_generation;
  logic [LANES-1:0]               hit;
  logic [LANES-1:0]               in_flight;
  logic [LANES-1:0]               miss;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      found[lane]            = 1'b0;
      found_way[lane]        = '0;
      found_state[lane]      = INVALID;
      found_stale[lane]      = 1'b0;
      found_generation[lane] = 1'b0;
      for (int way = 0; way < WAYS; way++) begin
        if ((view[lane].way_state[way] != INVALID) && view[lane].equal[way]) begin
          found[lane]            = 1'b1;
          found_way[lane]        = 2'(way);
          found_state[lane]      = view[lane].way_state[way];
          found_stale[lane]      = view[lane].way_stale[way];
          found_generation[lane] = view[lane].way_generation[way];
        end
      end
      hit[lane]       = lookup_valid[lane] && !dirty[lane] && found[lane] && (found_state[lane] == VALID);
      in_flight[lane] = lookup_valid[lane] && !dirty[lane] && found[lane] && (found_state[lane] != VALID);
      miss[lane]      = lookup_valid[lane] && !dirty[lane] && !found[lane];
    end
  end

  // Slots that a lane matches this cycle
  logic [SLOTS-1:0] matched_slots;

  always_comb begin
    matched_slots = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lookup_valid[lane] && found[lane]) begin
        matched_slots[{lookup_set[lane], found_way[lane]}] = 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Refetch and release of draining slots
  // ---------------------------------------------------------------------------

  // Waiters are taken from the registered table, so a slot is released one
  // cycle after its last waiter leaves. A lookup that matches a draining slot
  // keeps it from release, because its join is not yet visible.
  //
  // A refetch takes three cycles: the slots ready for one are registered,
  // the lowest of them is picked, and the pick is applied. This is safe
  // because a draining slot gains no waiter of its completed generation and
  // keeps those of the next, so it stays ready until refetched. A slot that
  // is picked or being applied is left out of the ready register.
  logic [SLOTS-1:0] waiting_current;
  logic [SLOTS-1:0] waiting_next;
  logic [SLOTS-1:0] drained;
  logic [SLOTS-1:0] release_slot;
  logic [SLOTS-1:0] refetch_ready;
  logic             refetch_pick;
  logic [5:0]       refetch_pick_slot;
  logic [SLOTS-1:0] refetch_picked;
  logic             refetch;
  logic [5:0]       refetch_slot;
  logic [SLOTS-1:0] refetch_applied;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      waiting_current[slot] = generation[slot] ? waiting_generation1[slot] : waiting_generation0[slot];
      waiting_next[slot]    = generation[slot] ? waiting_generation0[slot] : waiting_generation1[slot];
      drained[slot]         = (state[slot] == DRAINING) && !waiting_current[slot];
      release_slot[slot]    = drained[slot] && !waiting_next[slot] && !matched_slots[slot];
    end
  end

  always_comb begin
    refetch_pick_slot = '0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (refetch_ready[slot]) begin
        refetch_pick_slot = 6'(slot);
      end
    end
    refetch_pick   = fetch_room_two && (|refetch_ready);
    refetch_picked = refetch_pick ? (SLOTS'(1) << refetch_pick_slot) : '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refetch_ready   <= '0;
      refetch         <= 1'b0;
      refetch_applied <= '0;
    end else begin
      refetch_ready   <= drained & waiting_next & ~refetch_picked & ~refetch_applied;
      refetch         <= refetch_pick;
      refetch_applied <= refetch_picked;
    end
  end

  always_ff @(posedge clk) begin
    refetch_slot <= refetch_pick_slot;
  end

  // ---------------------------------------------------------------------------
  // Way allocation
  // ---------------------------------------------------------------------------

  // The way was chosen with the set's copy. The checks here cover what the
  // copy can't see: a read that entered stage 7 in the cycle before and a
  // hit by another lane in this one. A lane whose choice fails holds and
  // chooses again.
  logic [LANES-1:0]      choice_valid;
  logic [LANES-1:0][1:0] choice_way;
  logic [LANES-1:0]      choice_evicts;

  always_comb begin
    logic [3:0] choice;
    logic [5:0] slot;
    for (int lane = 0; lane < LANES; lane++) begin
      choice              = view[lane].choice;
      choice_valid[lane]  = choice[3];
      choice_evicts[lane] = choice[2];
      choice_way[lane]    = choice[1:0];
      slot                = {lookup_set[lane], choice_way[lane]};
      for (int other = 0; other < LANES; other++) begin
        if (read_valid[other] && (read_slot[other] == slot)) begin
          choice_valid[lane] = 1'b0;
        end
        if ((other != lane) && hit[other]
            && (lookup_set[other] == lookup_set[lane])
            && (found_way[other] == choice_way[lane])) begin
          choice_valid[lane] = 1'b0;
        end
      end
    end
  end

  // Lane order: the oldest valid lane allocates, a younger lane that misses
  // on the same segment joins that allocation, and one that misses on
  // another segment holds.
  logic [LANES-1:0] older_miss;
  logic [LANES-1:0] older_hit;
  logic [LANES-1:0][1:0] older_way;
  logic [LANES-1:0] same_segment;
  logic [LANES-1:0] older_valid;
  logic [LANES-1:0] room;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      older_miss[lane]   = 1'b0;
      older_hit[lane]    = 1'b0;
      same_segment[lane] = 1'b0;
      older_valid[lane]  = 1'b0;
      older_way[lane]    = '0;
      for (int other = 0; other < LANES; other++) begin
        if ((other != lane) && lane_older[other]) begin
          older_valid[lane] = lookup_valid[other];
          older_way[lane]   = choice_way[other];
          older_miss[lane]  = miss[other];
          older_hit[lane]   = hit[other];
          same_segment[lane] = (lookup_segment[other] == lookup_segment[lane]);
        end
      end
      room[lane] = pending_free > 2'(older_valid[lane]);
    end
  end

  logic [LANES-1:0]        allocate_lane;
  logic                    allocate;
  logic [5:0]              allocate_slot;
  logic [SEGMENT_BITS-1:0] allocate_segment;
  logic                    allocate_evicts;

  always_comb begin
    allocate         = 1'b0;
    allocate_slot    = '0;
    allocate_segment = '0;
    allocate_evicts  = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      allocate_lane[lane] = miss[lane]
                         && !older_miss[lane]
                         && choice_valid[lane]
                         && room[lane]
                         && fetch_room
                         && !refetch;
      if (allocate_lane[lane]) begin
        allocate         = 1'b1;
        allocate_slot    = {lookup_set[lane], choice_way[lane]};
        allocate_segment = lookup_segment[lane];
        allocate_evicts  = choice_evicts[lane];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Lane outcomes
  // ---------------------------------------------------------------------------

  logic [LANES-1:0] joins_allocation;
  logic [LANES-1:0] joins_fill;

  always_comb begin
    logic [1:0] miss_way;
    miss_way = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      joins_allocation[lane] = miss[lane] && older_miss[lane] && same_segment[lane] && allocate && room[lane];
      joins_fill[lane]       = in_flight[lane] && room[lane];

      // An older lane's SRAM request counts only when it is a hit
      lookup_read[lane]    = hit[lane] && lane_grant[lane] && !(lane_conflict[lane] && older_hit[lane]);
      join_valid[lane]     = allocate_lane[lane] || joins_allocation[lane] || joins_fill[lane];
      lookup_advance[lane] = lookup_read[lane] || join_valid[lane];

      // A younger lane that joins the older lane's allocation shares its set
      if (miss[lane]) begin
        miss_way              = older_miss[lane] ? older_way[lane] : choice_way[lane];
        lookup_slot[lane]     = {lookup_set[lane], miss_way};
        join_generation[lane] = !view[lane].way_generation[miss_way];
      end else begin
        lookup_slot[lane]     = {lookup_set[lane], found_way[lane]};
        join_generation[lane] = found_generation[lane] ^ !((found_state[lane] == FILLING) && !found_stale[lane]);
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      stage_load[lane] = probe_valid[lane] && (!lookup_valid[lane] || lookup_advance[lane]);
    end
  end

  // ---------------------------------------------------------------------------
  // Fetch request
  // ---------------------------------------------------------------------------

  assign fetch_push_valid   = refetch || allocate;
  assign fetch_push_slot    = refetch ? refetch_slot : allocate_slot;
  assign fetch_push_segment = refetch ? {tag[refetch_slot], refetch_slot[5:2]} : allocate_segment;

  // ---------------------------------------------------------------------------
  // Fill completion
  // ---------------------------------------------------------------------------

  // The event is registered, so waiters become ready one cycle after the
  // slot changes state. A join in either of those cycles is matched against
  // it in the pending table.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      complete_valid <= 1'b0;
    end else begin
      complete_valid <= fill_valid && fill_last;
    end
  end

  always_ff @(posedge clk) begin
    complete_slot       <= fill_slot;
    complete_generation <= generation[fill_slot];
    complete_error      <= error[fill_slot] || fill_error;
  end

  // ---------------------------------------------------------------------------
  // Notice compare
  // ---------------------------------------------------------------------------

  logic [SLOTS-1:0] noticed;

  logic [WAYS-1:0] notice_equal;
  logic [WAYS-1:0] notice_way;
  logic [WAYS-1:0] notice_filling;
  logic [WAYS-1:0] notice_change;

  assign notice_equal = tag_equal(notice_segment, tag);

  always_comb begin
    logic [5:0] slot;
    noticed = '0;
    for (int way = 0; way < WAYS; way++) begin
      slot                = {notice_segment[3:0], 2'(way)};
      notice_way[way]     = notice_valid && (state[slot] != INVALID) && notice_equal[way];
      notice_filling[way] = notice_way[way] && (state[slot] == FILLING);
      notice_change[way]  = notice_way[way] && ((state[slot] == VALID) || (notice_filling[way] && !stale[slot]));
      noticed[slot]       = notice_way[way];
    end
  end

  // ---------------------------------------------------------------------------
  // Slot updates
  // ---------------------------------------------------------------------------

  logic [SLOTS-1:0] invalidated;
  logic [SLOTS-1:0] allocate_here;

  // Write enables decoded per lane, which keeps the lane select off them
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      allocate_here[slot] = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (allocate_lane[lane] && ({lookup_set[lane], choice_way[lane]} == 6'(slot))) begin
          allocate_here[slot] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    invalidated = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (invalidate_valid[lane]) begin
        invalidated[invalidate_slot[lane]] = 1'b1;
      end
    end
  end

  // An allocation wins over a notice to the way's old segment, and a notice
  // in the cycle of RLAST makes the completed fill stale.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= '0;
      stale      <= '0;
      error      <= '0;
      generation <= '0;
      victim     <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (allocate_here[slot]) begin
          state[slot]      <= FILLING;
          stale[slot]      <= 1'b0;
          error[slot]      <= 1'b0;
          generation[slot] <= !generation[slot];
        end else if (refetch && (refetch_slot == 6'(slot))) begin
          state[slot]      <= FILLING;
          stale[slot]      <= 1'b0;
          error[slot]      <= 1'b0;
          generation[slot] <= !generation[slot];
        end else if (release_slot[slot]) begin
          state[slot]      <= INVALID;
        end else if (fill_valid && (fill_slot == 6'(slot))) begin
          if (fill_error) begin
            error[slot] <= 1'b1;
          end
          if (noticed[slot]) begin
            stale[slot] <= 1'b1;
          end
          if (fill_last) begin
            if (stale[slot] || error[slot] || fill_error || noticed[slot]) begin
              state[slot] <= DRAINING;
            end else begin
              state[slot] <= VALID;
            end
          end
        end else if (state[slot] == VALID) begin
          if (noticed[slot] || invalidated[slot]) begin
            state[slot] <= INVALID;
          end
        end else if (state[slot] == FILLING) begin
          if (noticed[slot]) begin
            stale[slot] <= 1'b1;
          end
        end
      end
      if (allocate && allocate_evicts) begin
        victim[allocate_slot[5:2]] <= allocate_slot[1:0] + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (allocate_here[slot]) begin
        tag[slot] <= allocate_segment[SEGMENT_BITS-1:4];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocated <= 1'b0;
    end else begin
      allocated <= allocate;
    end
  end

  always_ff @(posedge clk) begin
    allocated_slot <= allocate_slot;
    allocated_tag  <= allocate_segment[SEGMENT_BITS-1:4];
  end

  // Sets whose slots change at the end of this cycle. Only notices that
  // change a slot count, so that repeated notices don't hold lookups.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      touched <= '1;
    end else begin
      touched <= '0;
      if (allocate) begin
        touched[allocate_slot[5:2]] <= 1'b1;
      end
      if (refetch) begin
        touched[refetch_slot[5:2]] <= 1'b1;
      end
      if (fill_valid && fill_last) begin
        touched[fill_slot[5:2]] <= 1'b1;
      end
      if (|notice_change) begin
        touched[notice_segment[3:0]] <= 1'b1;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (invalidate_valid[lane]) begin
          touched[invalidate_slot[lane][5:2]] <= 1'b1;
        end
      end
      for (int set = 0; set < SETS; set++) begin
        if (|release_slot[WAYS*set +: WAYS]) begin
          touched[set] <= 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Event counts
  // ---------------------------------------------------------------------------

  always_comb begin
    hit_count   = '0;
    join_count  = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      hit_count  = hit_count + 2'(lookup_read[lane]);
      join_count = join_count + 2'(joins_allocation[lane] || joins_fill[lane]);
    end
    miss_count  = 2'(allocate);
    stale_count = |notice_filling;
  end

endmodule
