// -----------------------------------------------------------------------------
// gcv_merge.sv  Result FIFOs, merge head advance and relocation output
// -----------------------------------------------------------------------------

module gcv_merge
  import gcv_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,

  input  logic [BANKS-1:0][LANES_PER_BANK-1:0] result_valid,
  input  logic [BANKS-1:0][LANES_PER_BANK-1:0] result_live,
  input  logic [BANKS-1:0][LANES_PER_BANK-1:0] result_error,
  output logic [BANKS-1:0][3:0]                result_credit,

  input  logic                                 order_written,
  output logic                                 order_read_enable,
  output logic [6:0]                           order_read_address,
  input  logic [7:0][63:0]                     order_read_data,
  output logic                                 order_free,

  output logic                                 m_rel_tvalid,
  input  logic                                 m_rel_tready,
  output logic [511:0]                         m_rel_tdata,
  output logic [63:0]                          m_rel_tkeep,
  output logic                                 m_rel_tlast,
  output logic [7:0]                           m_rel_tuser,

  output logic [3:0]                           pairs_sent,
  output logic                                 victim_sent
);

  localparam int ENTRIES       = 8;
  localparam int RING_BEATS    = 4;
  localparam int RESULT_INDEX  = $clog2(RESULT_DEPTH);
  localparam int DISTANCE_BITS = RESULT_INDEX + 1;
  localparam int ORDER_INDEX   = $clog2(OB_BEATS);

  // ---------------------------------------------------------------------------
  // Result capture
  // ---------------------------------------------------------------------------

  // The returns cross the spine, so they are captured before any logic. No
  // reset here, to keep a gate off the wire. The taps clear their result
  // registers within the reset.
  logic [BANKS-1:0][LANES_PER_BANK-1:0] capture_valid;
  logic [BANKS-1:0][LANES_PER_BANK-1:0] capture_live;
  logic [BANKS-1:0][LANES_PER_BANK-1:0] capture_error;

  always_ff @(posedge clk) begin
    capture_valid <= result_valid;
    capture_live  <= result_live;
    capture_error <= result_error;
  end

  // ---------------------------------------------------------------------------
  // Result FIFOs
  // ---------------------------------------------------------------------------

  logic [BANKS-1:0][RESULT_INDEX-1:0] write_count;
  logic [BANKS-1:0][1:0]              arrivals;
  logic [BANKS-1:0][RESULT_DEPTH-1:0] fifo_live;
  logic [BANKS-1:0][RESULT_DEPTH-1:0] fifo_error;
  logic [BANKS-1:0][RESULT_DEPTH-1:0] fifo_live_next;
  logic [BANKS-1:0][RESULT_DEPTH-1:0] fifo_error_next;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      arrivals[bank] = '0;
      for (int lane = 0; lane < LANES_PER_BANK; lane++) begin
        arrivals[bank] = arrivals[bank] + 2'(capture_valid[bank][lane]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_count <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        write_count[bank] <= write_count[bank] + RESULT_INDEX'(arrivals[bank]);
      end
    end
  end

  // The result numbered s sits at FIFO index s modulo the depth
  always_comb begin
    fifo_live_next  = fifo_live;
    fifo_error_next = fifo_error;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int lane = 0; lane < LANES_PER_BANK; lane++) begin
        if (capture_valid[bank][lane]) begin
          fifo_live_next[bank][write_count[bank] + RESULT_INDEX'(lane)]  = capture_live[bank][lane];
          fifo_error_next[bank][write_count[bank] + RESULT_INDEX'(lane)] = capture_error[bank][lane];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    fifo_live  <= fifo_live_next;
    fifo_error <= fifo_error_next;
  end

  // ---------------------------------------------------------------------------
  // Order buffer read-ahead
  // ---------------------------------------------------------------------------

  logic [ORDER_INDEX:0] written_pointer;
  logic [ORDER_INDEX:0] read_pointer;
  logic [2:0]           ring_count;
  logic                 issue;
  logic                 crossing;
  logic                 read_returning;
  logic [ORDER_INDEX:0] read_pointer_next;

  // ring_count holds beats in flight and in the ring. A beat consumed in this
  // cycle frees its slot before the read issued now can land, so the issue
  // counts it, and four slots then keep up with one beat per cycle.
  assign issue              = (read_pointer != written_pointer) && ((ring_count != 3'(RING_BEATS)) || crossing);
  assign read_pointer_next  = read_pointer + (ORDER_INDEX + 1)'(issue);
  assign order_read_enable  = issue;

  // The macros get their own copy of the pointer, which keeps their 56
  // address pins off the pointer's compare and increment
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_read_address <= '0;
    end else begin
      order_read_address <= read_pointer_next[ORDER_INDEX-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_pointer <= '0;
      read_pointer    <= '0;
      ring_count      <= '0;
      read_returning  <= 1'b0;
    end else begin
      written_pointer <= written_pointer + (ORDER_INDEX + 1)'(order_written);
      read_pointer    <= read_pointer_next;
      ring_count      <= ring_count + 3'(issue) - 3'(crossing);
      read_returning  <= issue;
    end
  end

  // Read data register and bank hash. The front writes the PPA of entry k as
  // entry 0's plus k and the last flag on entry 7 only, so one base and one
  // flag are kept per beat.
  logic                          ahead_valid;
  logic [ENTRIES-1:0]            ahead_unwritten;
  logic                          ahead_last;
  logic [ENTRIES-1:0][2:0]       ahead_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahead_valid <= 1'b0;
    end else begin
      ahead_valid <= read_returning;
    end
  end

  // The macro holds its read data, so this register needs no enable
  always_ff @(posedge clk) begin
    ahead_last <= order_read_data[ENTRIES-1][63];
    for (int entry = 0; entry < ENTRIES; entry++) begin
      ahead_unwritten[entry] <= order_read_data[entry][62];
      ahead_bank[entry]      <= bank_of(order_read_data[entry][31:0]);
    end
  end

  // ---------------------------------------------------------------------------
  // Result numbers and distances
  // ---------------------------------------------------------------------------

  // Each dispatched entry gets the FIFO index of its result and its distance,
  // the number of results of its bank still to be written before its own,
  // which is negative once its result is in the FIFO. Because the FIFO and
  // the ring each hold 32 entries, a distance lies between -32 and 31 and six
  // bits hold it. outstanding is the count of numbered entries less the count
  // of written results, kept modulo 64 like the distances.
  logic [BANKS-1:0][RESULT_INDEX-1:0]    sequence_count;
  logic [BANKS-1:0][DISTANCE_BITS-1:0]   outstanding;
  logic [BANKS-1:0][3:0]                 ahead_total;
  logic [ENTRIES-1:0][2:0]               ahead_rank;
  logic [ENTRIES-1:0][RESULT_INDEX-1:0]  ahead_index;
  logic [ENTRIES-1:0][DISTANCE_BITS-1:0] ahead_distance;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      ahead_rank[entry] = '0;
      for (int earlier = 0; earlier < entry; earlier++) begin
        if (!ahead_unwritten[earlier] && (ahead_bank[earlier] == ahead_bank[entry])) begin
          ahead_rank[entry] = ahead_rank[entry] + 3'd1;
        end
      end
      ahead_index[entry]    = sequence_count[ahead_bank[entry]] + RESULT_INDEX'(ahead_rank[entry]);
      ahead_distance[entry] = outstanding[ahead_bank[entry]] + DISTANCE_BITS'(ahead_rank[entry]);
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      ahead_total[bank] = '0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (ahead_valid && !ahead_unwritten[entry] && (ahead_bank[entry] == 3'(bank))) begin
          ahead_total[bank] = ahead_total[bank] + 4'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sequence_count <= '0;
      outstanding    <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        sequence_count[bank] <= sequence_count[bank] + RESULT_INDEX'(ahead_total[bank]);
        outstanding[bank]    <= outstanding[bank] + DISTANCE_BITS'(ahead_total[bank]) - DISTANCE_BITS'(arrivals[bank]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Entry ring, four beats
  // ---------------------------------------------------------------------------

  logic [1:0]                                            payload_slot;
  logic [1:0]                                            write_slot;
  logic [RING_BEATS-1:0]                                 slot_valid;
  logic [RING_BEATS-1:0][ENTRIES-1:0][31:0]              ring_lba;
  logic [RING_BEATS-1:0][29:0]                           ring_base;
  logic [RING_BEATS-1:0]                                 ring_last;
  logic [RING_BEATS-1:0][ENTRIES-1:0][2:0]               ring_bank;
  logic [RING_BEATS-1:0][ENTRIES-1:0][RESULT_INDEX-1:0]  ring_distance;
  logic [RING_BEATS-1:0][ENTRIES-1:0]                    ring_unwritten;
  logic [RING_BEATS-1:0][ENTRIES-1:0]                    ring_ready;
  logic [RING_BEATS-1:0][ENTRIES-1:0]                    ring_live;
  logic [RING_BEATS-1:0][ENTRIES-1:0]                    ring_error;
  logic [RING_BEATS-1:0][ENTRIES-1:0]                    ring_arriving;
  logic [RING_BEATS-1:0][ENTRIES-1:0]                    arriving_live;
  logic [RING_BEATS-1:0][ENTRIES-1:0]                    arriving_error;
  logic [RING_BEATS-1:0][ENTRIES-1:0][RESULT_INDEX-1:0]  ring_distance_next;

  // The advance loop has a pointer of its own. A second copy with the same
  // value selects the fields that only pass through to the group register,
  // which keeps their fan-out off the loop.
  logic [4:0] head_pointer;
  logic [1:0] head_beat;
  logic [1:0] next_beat;
  logic [2:0] head_offset;
  logic [4:0] select_pointer;
  logic [1:0] select_beat;
  logic [1:0] select_next_beat;
  logic [2:0] select_offset;

  assign head_beat        = head_pointer[4:3];
  assign next_beat        = head_beat + 2'd1;
  assign head_offset      = head_pointer[2:0];
  assign select_beat      = select_pointer[4:3];
  assign select_next_beat = select_beat + 2'd1;
  assign select_offset    = select_pointer[2:0];

  // LBAs and the base PPA go in straight from the macros, one cycle before
  // the hashed fields. The slot was freed when the read was issued.
  always_ff @(posedge clk) begin
    if (read_returning) begin
      ring_base[payload_slot] <= order_read_data[0][61:32];
      for (int entry = 0; entry < ENTRIES; entry++) begin
        ring_lba[payload_slot][entry] <= order_read_data[entry][31:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ahead_valid) begin
      ring_last[write_slot]      <= ahead_last;
      ring_bank[write_slot]      <= ahead_bank;
      ring_unwritten[write_slot] <= ahead_unwritten;
    end
  end

  // A waiting entry's distance counts down by its bank's arrivals, so lane l
  // carries its result when the distance is l. Taken modulo the depth the
  // distance stays exact after the result is in, and credits keep a later
  // arrival from matching it again.
  always_comb begin
    for (int slot = 0; slot < RING_BEATS; slot++) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        logic [2:0] bank;
        bank = ring_bank[slot][entry];
        ring_distance_next[slot][entry] = ring_distance[slot][entry] - RESULT_INDEX'(arrivals[bank]);
        ring_arriving[slot][entry]      = 1'b0;
        arriving_live[slot][entry]      = 1'b0;
        arriving_error[slot][entry]     = 1'b0;
        for (int lane = 0; lane < LANES_PER_BANK; lane++) begin
          if ((ring_distance[slot][entry] == RESULT_INDEX'(lane)) && capture_valid[bank][lane]) begin
            ring_arriving[slot][entry]  = 1'b1;
            arriving_live[slot][entry]  = capture_live[bank][lane];
            arriving_error[slot][entry] = capture_error[bank][lane];
          end
        end
      end
    end
  end

  // A beat lands with its ready bits low and is resolved in the next cycle.
  // Its distances were taken before the last FIFO write, so those results
  // are counted first. Entries whose results are now in the FIFO read their
  // verdicts there, and the next ones take theirs from the capture registers.
  logic                                  fresh_valid;
  logic [1:0]                            fresh_slot;
  logic [ENTRIES-1:0][2:0]               fresh_bank;
  logic [ENTRIES-1:0][RESULT_INDEX-1:0]  fresh_index;
  logic [ENTRIES-1:0][DISTANCE_BITS-1:0] fresh_distance;
  logic [ENTRIES-1:0]                    fresh_stored;
  logic [ENTRIES-1:0][RESULT_INDEX-1:0]  fresh_remaining;
  logic [ENTRIES-1:0][RESULT_INDEX-1:0]  fresh_distance_next;
  logic [ENTRIES-1:0]                    fresh_arriving;
  logic [ENTRIES-1:0]                    fresh_live;
  logic [ENTRIES-1:0]                    fresh_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh_valid <= 1'b0;
    end else begin
      fresh_valid <= ahead_valid;
    end
  end

  // Each entry's row of its bank's FIFO and its bank's last arrivals are
  // selected a cycle ahead, from the FIFO's next state, so that the landing
  // step reads its verdicts by index alone. Read by bank and index in one
  // cycle, the 256 verdicts under each entry took most of the cycle.
  logic [ENTRIES-1:0][RESULT_DEPTH-1:0]  fresh_row_live;
  logic [ENTRIES-1:0][RESULT_DEPTH-1:0]  fresh_row_error;
  logic [ENTRIES-1:0][1:0]               fresh_written;

  always_ff @(posedge clk) begin
    fresh_slot     <= write_slot;
    fresh_bank     <= ahead_bank;
    fresh_index    <= ahead_index;
    fresh_distance <= ahead_distance;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      fresh_row_live[entry]  <= fifo_live_next[ahead_bank[entry]];
      fresh_row_error[entry] <= fifo_error_next[ahead_bank[entry]];
      fresh_written[entry]   <= arrivals[ahead_bank[entry]];
    end
  end

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      logic [2:0]              bank;
      logic [RESULT_INDEX-1:0] written;
      bank                       = fresh_bank[entry];
      written                    = RESULT_INDEX'(fresh_written[entry]);
      fresh_stored[entry]        = fresh_distance[entry][DISTANCE_BITS-1] || (fresh_distance[entry][RESULT_INDEX-1:0] < written);
      fresh_remaining[entry]     = fresh_distance[entry][RESULT_INDEX-1:0] - written;
      fresh_distance_next[entry] = fresh_remaining[entry] - RESULT_INDEX'(arrivals[bank]);
      fresh_arriving[entry]      = 1'b0;
      fresh_live[entry]          = fresh_row_live[entry][fresh_index[entry]];
      fresh_error[entry]         = fresh_row_error[entry][fresh_index[entry]];
      for (int lane = 0; lane < LANES_PER_BANK; lane++) begin
        if (!fresh_stored[entry] && (fresh_remaining[entry] == RESULT_INDEX'(lane)) && capture_valid[bank][lane]) begin
          fresh_arriving[entry] = 1'b1;
          fresh_live[entry]     = capture_live[bank][lane];
          fresh_error[entry]    = capture_error[bank][lane];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      payload_slot <= '0;
      write_slot   <= '0;
      slot_valid   <= '0;
      ring_ready   <= '0;
    end else begin
      payload_slot <= payload_slot + 2'(read_returning);
      write_slot   <= write_slot + 2'(ahead_valid);
      for (int slot = 0; slot < RING_BEATS; slot++) begin
        if (ahead_valid && (write_slot == 2'(slot))) begin
          slot_valid[slot] <= 1'b1;
          ring_ready[slot] <= '0;
        end else if (crossing && (head_beat == 2'(slot))) begin
          slot_valid[slot] <= 1'b0;
          ring_ready[slot] <= '0;
        end else if (fresh_valid && (fresh_slot == 2'(slot))) begin
          ring_ready[slot] <= ring_unwritten[slot] | fresh_stored | fresh_arriving;
        end else begin
          ring_ready[slot] <= {ENTRIES{slot_valid[slot]}} & (ring_ready[slot] | ring_arriving[slot]);
        end
      end
    end
  end

  // The landing beat takes its verdicts and distances from the fresh step,
  // every other beat from its own arrivals.
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < RING_BEATS; slot++) begin
      if (fresh_valid && (fresh_slot == 2'(slot))) begin
        ring_live[slot]     <= fresh_live;
        ring_error[slot]    <= fresh_error;
        ring_distance[slot] <= fresh_distance_next;
      end else begin
        ring_distance[slot] <= ring_distance_next[slot];
        for (int entry = 0; entry < ENTRIES; entry++) begin
          if (ring_arriving[slot][entry]) begin
            ring_live[slot][entry]  <= arriving_live[slot][entry];
            ring_error[slot][entry] <= arriving_error[slot][entry];
          end
        end
      end
    end
  end
  // ---------------------------------------------------------------------------
  // Head advance
  // ---------------------------------------------------------------------------

  // The window is the eight entries from the head pointer: entries from the
  // offset on come from the head beat and the rest from the next beat, and
  // window position i is entry (offset + i) modulo 8. The last flag can only
  // be on entry 7 of the head beat.
  logic [2*ENTRIES-1:0]                 pair_ready;
  logic [ENTRIES-1:0]                   source_next;
  logic [ENTRIES-1:0][1:0]              source_beat;
  logic [ENTRIES-1:0][31:0]             merged_lba;
  logic [ENTRIES-1:0][2:0]              merged_bank;
  logic [ENTRIES-1:0]                   merged_unwritten;
  logic [ENTRIES-1:0]                   merged_live;
  logic [ENTRIES-1:0]                   merged_error;
  logic [ENTRIES-1:0]                   window_ready;
  logic [ENTRIES-1:0]                   window_last;
  logic [ENTRIES-1:0]                   advance;
  logic [4:0]                           head_pointer_next;
  logic                                 room;
  logic                                 run;

  assign pair_ready = {ring_ready[next_beat], ring_ready[head_beat]};

  always_comb begin
    for (int position = 0; position < ENTRIES; position++) begin
      window_ready[position] = pair_ready[4'(head_offset) + 4'(position)];
      window_last[position]  = ring_last[head_beat] && (3'(position) == 3'd7 - head_offset);
    end
    for (int entry = 0; entry < ENTRIES; entry++) begin
      source_next[entry]      = 3'(entry) < select_offset;
      source_beat[entry]      = source_next[entry] ? select_next_beat : select_beat;
      merged_lba[entry]       = ring_lba[source_beat[entry]][entry];
      merged_bank[entry]      = ring_bank[source_beat[entry]][entry];
      merged_unwritten[entry] = ring_unwritten[source_beat[entry]][entry];
      merged_live[entry]      = ring_live[source_beat[entry]][entry];
      merged_error[entry]     = ring_error[source_beat[entry]][entry];
    end
  end

  // Single-cycle loop: leading ready entries, stop after a last flag, pointer
  always_comb begin
    run        = room && window_ready[0];
    advance[0] = run;
    for (int position = 1; position < ENTRIES; position++) begin
      run               = run && window_ready[position] && !window_last[position - 1];
      advance[position] = run;
    end
    head_pointer_next = head_pointer + 5'd8;
    for (int position = ENTRIES - 1; position >= 0; position--) begin
      if (!advance[position]) begin
        head_pointer_next = head_pointer + 5'(position);
      end
    end
  end

  // The head beat is used up when its entry 7 advances. This is taken from
  // the head beat's own bits rather than from the advance chain, because it
  // also drives the order buffer read and must settle early.
  always_comb begin
    crossing = room;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (3'(entry) >= head_offset) begin
        crossing = crossing && ring_ready[head_beat][entry];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_pointer   <= '0;
      select_pointer <= '0;
      order_free     <= 1'b0;
    end else begin
      head_pointer   <= head_pointer_next;
      select_pointer <= head_pointer_next;
      order_free     <= crossing;
    end
  end

  // ---------------------------------------------------------------------------
  // Group register
  // ---------------------------------------------------------------------------

  // Flags are kept in window order, LBAs and PPAs in entry order, so only
  // single bits pass through the rotation. The PPA of entry k is its beat's
  // base plus k.
  logic                        group_valid;
  logic                        group_new;
  logic [2:0]                  group_offset;
  logic [ENTRIES-1:0]          group_take;
  logic                        group_last;
  logic [ENTRIES-1:0][2:0]     group_bank;
  logic [ENTRIES-1:0]          group_unwritten;
  logic [ENTRIES-1:0]          group_live;
  logic [ENTRIES-1:0]          group_error;
  logic [ENTRIES-1:0][31:0]    group_lba;
  logic [ENTRIES-1:0][29:0]    group_ppa;
  logic                        output_ready;

  logic [29:0]                 head_base;
  logic [29:0]                 next_base;
  logic [29:3]                 head_carried;
  logic [29:3]                 next_carried;
  logic [ENTRIES-1:0][29:0]    merged_ppa;
  logic [ENTRIES-1:0][2:0]     window_bank;
  logic [ENTRIES-1:0]          window_unwritten;
  logic [ENTRIES-1:0]          window_live;
  logic [ENTRIES-1:0]          window_error;

  assign room         = !group_valid || output_ready;
  assign head_base    = ring_base[select_beat];
  assign next_base    = ring_base[select_next_beat];
  assign head_carried = head_base[29:3] + 27'd1;
  assign next_carried = next_base[29:3] + 27'd1;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      logic [29:0] base;
      logic [29:3] carried;
      logic [3:0]  low;
      base              = source_next[entry] ? next_base : head_base;
      carried           = source_next[entry] ? next_carried : head_carried;
      low               = {1'b0, base[2:0]} + 4'(entry);
      merged_ppa[entry] = {low[3] ? carried : base[29:3], low[2:0]};
    end
    for (int position = 0; position < ENTRIES; position++) begin
      window_bank[position]      = merged_bank[select_offset + 3'(position)];
      window_unwritten[position] = merged_unwritten[select_offset + 3'(position)];
      window_live[position]      = merged_live[select_offset + 3'(position)];
      window_error[position]     = merged_error[select_offset + 3'(position)];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
      group_new   <= 1'b0;
    end else begin
      if (room) begin
        group_valid <= advance[0];
      end
      group_new <= advance[0];
    end
  end

  always_ff @(posedge clk) begin
    if (room) begin
      group_offset    <= select_offset;
      group_take      <= advance;
      group_last      <= |(advance & window_last);
      group_bank      <= window_bank;
      group_unwritten <= window_unwritten;
      group_live      <= window_live;
      group_error     <= window_error;
      group_lba       <= merged_lba;
      group_ppa       <= merged_ppa;
    end
  end

  // Consumed results go back to their banks as credits
  logic [BANKS-1:0][3:0] consumed;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      consumed[bank] = '0;
      for (int position = 0; position < ENTRIES; position++) begin
        if (group_new && group_take[position] && !group_unwritten[position] && (group_bank[position] == 3'(bank))) begin
          consumed[bank] = consumed[bank] + 4'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_credit <= '0;
    end else begin
      result_credit <= consumed;
    end
  end

  // ---------------------------------------------------------------------------
  // Compaction
  // ---------------------------------------------------------------------------

  logic [ENTRIES-1:0]               keep;
  logic [ENTRIES-1:0][2:0]          keep_lane;
  logic [3:0]                       pair_count;
  logic [ENTRIES-1:0][ENTRIES-1:0]  pick_position;
  logic [ENTRIES-1:0][ENTRIES-1:0]  pick_entry;
  logic [ENTRIES-1:0][63:0]         beat_pair;
  logic [ENTRIES-1:0]               beat_keep;
  logic [ENTRIES-1:0]               beat_error;
  logic                             produce;

  // Lane j takes the window position that holds the j-th kept pair, which
  // is position j or later. That choice is then turned into entry order to
  // select the LBA and PPA.
  always_comb begin
    pair_count = '0;
    for (int position = 0; position < ENTRIES; position++) begin
      keep[position]      = group_take[position] && !group_unwritten[position] && group_live[position];
      keep_lane[position] = pair_count[2:0];
      pair_count          = pair_count + 4'(keep[position]);
    end
    for (int lane = 0; lane < ENTRIES; lane++) begin
      beat_error[lane] = 1'b0;
      for (int position = 0; position < ENTRIES; position++) begin
        pick_position[lane][position] = (position >= lane) && keep[position] && (keep_lane[position] == 3'(lane));
        beat_error[lane]              = beat_error[lane] | (pick_position[lane][position] && group_error[position]);
      end
      for (int entry = 0; entry < ENTRIES; entry++) begin
        pick_entry[lane][entry] = pick_position[lane][3'(entry) - group_offset];
      end
      beat_pair[lane] = '0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        beat_pair[lane] = beat_pair[lane] | ({64{pick_entry[lane][entry]}} & {2'b00, group_ppa[entry], group_lba[entry]});
      end
      beat_keep[lane] = 4'(lane) < pair_count;
    end
    produce = group_valid && ((pair_count != '0) || group_last);
  end

  // ---------------------------------------------------------------------------
  // Output queue, a register and a skid entry
  // ---------------------------------------------------------------------------

  // output_ready is the skid entry's emptiness, a register, so m_rel_tready
  // reaches no further back than these two entries.
  logic                     main_valid;
  logic [ENTRIES-1:0][63:0] main_pair;
  logic [ENTRIES-1:0]       main_keep;
  logic [ENTRIES-1:0]       main_error;
  logic                     main_last;
  logic [3:0]               main_count;
  logic                     skid_valid;
  logic [ENTRIES-1:0][63:0] skid_pair;
  logic [ENTRIES-1:0]       skid_keep;
  logic [ENTRIES-1:0]       skid_error;
  logic                     skid_last;
  logic [3:0]               skid_count;
  logic                     push;
  logic                     pop;

  assign output_ready = !skid_valid;
  assign push         = produce && output_ready;
  assign pop          = main_valid && m_rel_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (skid_valid) begin
        if (pop) begin
          skid_valid <= 1'b0;
        end
      end else if (push && main_valid && !pop) begin
        skid_valid <= 1'b1;
      end
      if (!main_valid || pop) begin
        main_valid <= skid_valid || push;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!main_valid || pop) begin
      if (skid_valid) begin
        main_pair  <= skid_pair;
        main_keep  <= skid_keep;
        main_error <= skid_error;
        main_last  <= skid_last;
        main_count <= skid_count;
      end else begin
        main_pair  <= beat_pair;
        main_keep  <= beat_keep;
        main_error <= beat_error;
        main_last  <= group_last;
        main_count <= pair_count;
      end
    end
    if (!skid_valid) begin
      skid_pair  <= beat_pair;
      skid_keep  <= beat_keep;
      skid_error <= beat_error;
      skid_last  <= group_last;
      skid_count <= pair_count;
    end
  end

  assign m_rel_tvalid = main_valid;
  assign m_rel_tdata  = main_pair;
  assign m_rel_tlast  = main_last;
  assign m_rel_tuser  = main_error;

  always_comb begin
    for (int lane = 0; lane < ENTRIES; lane++) begin
      m_rel_tkeep[8 * lane +: 8] = {8{main_keep[lane]}};
    end
  end

  // Event counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pairs_sent  <= '0;
      victim_sent <= 1'b0;
    end else begin
      pairs_sent  <= pop ? main_count : 4'd0;
      victim_sent <= pop && main_last;
    end
  end

endmodule
