// -----------------------------------------------------------------------------
// gcv_pending.sv  Pending table of lookups waiting for fills
// -----------------------------------------------------------------------------

module gcv_pending
  import gcv_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,

  // Joins from the tag stage
  input  logic [LANES_PER_BANK-1:0]                join_valid,
  input  logic [LANES_PER_BANK-1:0][5:0]           join_slot,
  input  logic [LANES_PER_BANK-1:0]                join_generation,
  input  logic [LANES_PER_BANK-1:0][5:0]           join_rob,
  input  logic [LANES_PER_BANK-1:0][3:0]           join_word,
  input  logic [LANES_PER_BANK-1:0][1:0]           join_entry,
  input  logic [LANES_PER_BANK-1:0][PPA_BITS-1:0]  join_ppa,
  input  logic [LANES_PER_BANK-1:0]                lane_older,
  output logic [1:0]                               free,

  // Fill completion
  input  logic                                     complete_valid,
  input  logic [5:0]                               complete_slot,
  input  logic                                     complete_generation,
  input  logic                                     complete_error,

  // Waiters by slot and generation
  output logic [SETS*WAYS-1:0]                     waiting_generation0,
  output logic [SETS*WAYS-1:0]                     waiting_generation1,

  // Replay candidate
  output logic                                     replay_valid,
  output logic [5:0]                               replay_rob,
  output logic [5:0]                               replay_slot,
  output logic [3:0]                               replay_word,
  output logic [1:0]                               replay_entry,
  output logic [PPA_BITS-1:0]                      replay_ppa,
  output logic                                     replay_error,
  input  logic                                     replay_grant
);

  localparam int LANES   = LANES_PER_BANK;
  localparam int ENTRIES = PENDING_DEPTH;

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------

  logic [ENTRIES-1:0]                valid;
  logic [ENTRIES-1:0]                ready;
  logic [ENTRIES-1:0]                error;
  logic [ENTRIES-1:0]                generation;
  logic [ENTRIES-1:0][5:0]           slot;
  logic [ENTRIES-1:0][5:0]           rob;
  logic [ENTRIES-1:0][3:0]           word;
  logic [ENTRIES-1:0][1:0]           entry;
  logic [ENTRIES-1:0][PPA_BITS-1:0]  ppa;

  // older[i][j] is set when entry i was written before entry j
  logic [ENTRIES-1:0][ENTRIES-1:0]   older;

  logic [ENTRIES-1:0]                candidate;

  // ---------------------------------------------------------------------------
  // Join register
  // ---------------------------------------------------------------------------

  // Joins are written into the table one cycle after the tag stage, to keep
  // the table's write decode off the tag compare path. Until then they count
  // as waiters and as used entries. The completion event arrives one cycle
  // after RLAST, so a lookup that joins in the RLAST cycle meets it here.
  logic [LANES-1:0]                joined;
  logic [LANES-1:0][5:0]           joined_slot;
  logic [LANES-1:0]                joined_generation;
  logic [LANES-1:0][5:0]           joined_rob;
  logic [LANES-1:0][3:0]           joined_word;
  logic [LANES-1:0][1:0]           joined_entry;
  logic [LANES-1:0][PPA_BITS-1:0]  joined_ppa;
  logic [LANES-1:0]                joined_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      joined <= '0;
    end else begin
      joined <= join_valid;
    end
  end

  always_ff @(posedge clk) begin
    joined_slot       <= join_slot;
    joined_generation <= join_generation;
    joined_rob        <= join_rob;
    joined_word       <= join_word;
    joined_entry      <= join_entry;
    joined_ppa        <= join_ppa;
    joined_first      <= lane_older;
  end

  // ---------------------------------------------------------------------------
  // Free entries
  // ---------------------------------------------------------------------------

  // The count of used entries is registered and may lag by the replays of
  // the last cycle, which only makes it cautious.
  logic [4:0]       used_count;
  logic [4:0]       used_next;
  logic [4:0]       free_count;
  logic [1:0][3:0]  free_index;

  always_comb begin
    used_next  = '0;
    free_index = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      if (valid[index]) begin
        used_next = used_next + 5'd1;
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (joined[lane]) begin
        used_next = used_next + 5'd1;
      end
    end
    for (int index = ENTRIES - 1; index >= 0; index--) begin
      if (!valid[index]) begin
        free_index[1] = free_index[0];
        free_index[0] = 4'(index);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used_count <= '0;
    end else begin
      used_count <= used_next;
    end
  end

  always_comb begin
    free_count = 5'(ENTRIES) - used_count;
    for (int lane = 0; lane < LANES; lane++) begin
      if (joined[lane]) begin
        free_count = free_count - 5'd1;
      end
    end
  end

  assign free = (free_count < 5'(LANES)) ? free_count[1:0] : 2'(LANES);

  // The first joined lane takes the first free entry
  logic [ENTRIES-1:0]            insert;
  logic [ENTRIES-1:0]            insert_first;
  logic [ENTRIES-1:0][LANES-1:0] insert_lane;

  always_comb begin
    logic [0:0] rank;
    rank         = '0;
    insert       = '0;
    insert_first = '0;
    insert_lane  = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (joined[lane]) begin
        insert[free_index[rank]]            = 1'b1;
        insert_first[free_index[rank]]      = joined_first[lane];
        insert_lane[free_index[rank]][lane] = 1'b1;
        rank = 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Entry updates
  // ---------------------------------------------------------------------------

  logic [ENTRIES-1:0] completes;
  logic [LANES-1:0]   joined_completes;

  always_comb begin
    for (int index = 0; index < ENTRIES; index++) begin
      completes[index] = complete_valid
                      && (slot[index] == complete_slot)
                      && (generation[index] == complete_generation);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      joined_completes[lane] = complete_valid
                            && (joined_slot[lane] == complete_slot)
                            && (joined_generation[lane] == complete_generation);
    end
  end

  // Readiness is latched and kept whatever happens to the slot later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      ready <= '0;
    end else begin
      for (int index = 0; index < ENTRIES; index++) begin
        if (replay_grant && candidate[index]) begin
          valid[index] <= 1'b0;
          ready[index] <= 1'b0;
        end else if (insert[index]) begin
          valid[index] <= 1'b1;
          for (int lane = 0; lane < LANES; lane++) begin
            if (insert_lane[index][lane]) begin
              ready[index] <= joined_completes[lane];
            end
          end
        end else if (valid[index] && completes[index]) begin
          ready[index] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < ENTRIES; index++) begin
      if (insert[index]) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (insert_lane[index][lane]) begin
            error[index]      <= complete_error && joined_completes[lane];
            generation[index] <= joined_generation[lane];
            slot[index]       <= joined_slot[lane];
            rob[index]        <= joined_rob[lane];
            word[index]       <= joined_word[lane];
            entry[index]      <= joined_entry[lane];
            ppa[index]        <= joined_ppa[lane];
          end
        end
      end else if (valid[index] && completes[index]) begin
        error[index] <= complete_error;
      end
    end
  end

  // Age order of entries written in the same cycle follows the lanes
  always_ff @(posedge clk) begin
    for (int row = 0; row < ENTRIES; row++) begin
      for (int column = 0; column < ENTRIES; column++) begin
        if (insert[row]) begin
          older[row][column] <= insert[column] && insert_first[row] && !insert_first[column];
        end else if (insert[column]) begin
          older[row][column] <= valid[row];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Waiters by slot
  // ---------------------------------------------------------------------------

  always_comb begin
    waiting_generation0 = '0;
    waiting_generation1 = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      if (valid[index]) begin
        if (generation[index]) begin
          waiting_generation1[slot[index]] = 1'b1;
        end else begin
          waiting_generation0[slot[index]] = 1'b1;
        end
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (joined[lane]) begin
        if (joined_generation[lane]) begin
          waiting_generation1[joined_slot[lane]] = 1'b1;
        end else begin
          waiting_generation0[joined_slot[lane]] = 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Replay candidate
  // ---------------------------------------------------------------------------

  // The oldest ready entry other than the one presented now is registered
  // for the next cycle, so a granted candidate is followed without a gap.
  // Entries are totally ordered by age, so the pick is one-hot and selects
  // its fields with an AND-OR instead of an encoder and a multiplexer.
  logic [ENTRIES-1:0] eligible;
  logic [ENTRIES-1:0] oldest;
  logic               pick_valid;

  always_comb begin
    for (int index = 0; index < ENTRIES; index++) begin
      eligible[index] = valid[index] && ready[index] && !(replay_valid && candidate[index]);
    end
    for (int index = 0; index < ENTRIES; index++) begin
      oldest[index] = eligible[index];
      for (int other = 0; other < ENTRIES; other++) begin
        if (eligible[other] && older[other][index]) begin
          oldest[index] = 1'b0;
        end
      end
    end
    pick_valid = |oldest;
  end

  logic [5:0]          pick_rob;
  logic [5:0]          pick_slot;
  logic [3:0]          pick_word;
  logic [1:0]          pick_entry;
  logic [PPA_BITS-1:0] pick_ppa;
  logic                pick_error;

  always_comb begin
    pick_rob   = '0;
    pick_slot  = '0;
    pick_word  = '0;
    pick_entry = '0;
    pick_ppa   = '0;
    pick_error = 1'b0;
    for (int index = 0; index < ENTRIES; index++) begin
      pick_rob   = pick_rob   | ({6{oldest[index]}} & rob[index]);
      pick_slot  = pick_slot  | ({6{oldest[index]}} & slot[index]);
      pick_word  = pick_word  | ({4{oldest[index]}} & word[index]);
      pick_entry = pick_entry | ({2{oldest[index]}} & entry[index]);
      pick_ppa   = pick_ppa   | ({PPA_BITS{oldest[index]}} & ppa[index]);
      pick_error = pick_error | (oldest[index] & error[index]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_valid <= 1'b0;
      candidate    <= '0;
    end else if (!replay_valid || replay_grant) begin
      replay_valid <= pick_valid;
      candidate    <= oldest;
    end
  end

  always_ff @(posedge clk) begin
    if (!replay_valid || replay_grant) begin
      replay_rob   <= pick_rob;
      replay_slot  <= pick_slot;
      replay_word  <= pick_word;
      replay_entry <= pick_entry;
      replay_ppa   <= pick_ppa;
      replay_error <= pick_error;
    end
  end

endmodule
