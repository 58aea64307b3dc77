// -----------------------------------------------------------------------------
// gcv_front.sv  Summary intake, expected PPA and dispatch launch
// -----------------------------------------------------------------------------

module gcv_front
  import gcv_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          port_enable,

  input  logic                          s_sum_tvalid,
  output logic                          s_sum_tready,
  input  logic [255:0]                  s_sum_tdata,
  input  logic                          s_sum_tlast,
  input  logic [31:0]                   s_sum_tuser,

  input  logic [BANKS-1:0][1:0]         credit_return,

  output logic [7:0]                    launch_valid,
  output logic [7:0][2:0]               launch_bank,
  output logic [7:0][1:0]               launch_rank,
  output logic [7:0][31:0]              launch_lba,
  output logic [29:0]                   launch_base,

  output logic                          order_write_enable,
  output logic [6:0]                    order_write_address,
  output logic [7:0][63:0]              order_write_data,
  input  logic                          order_free,

  output logic                          beat_accepted
);

  localparam int ENTRIES      = 8;
  localparam int ORDER_INDEX  = $clog2(OB_BEATS);
  localparam int CREDIT_BITS  = $clog2(QUEUE_DEPTH) + 1;

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------

  // The pins go straight into these registers, without reset or enable, so
  // that the whole period after the port budget is left for the wire. tready
  // is held low through reset, so port_ready clears within the reset.
  logic                          port_valid;
  logic                          port_ready;
  logic [255:0]                  port_data;
  logic                          port_last;
  logic [29:0]                   port_base;

  always_ff @(posedge clk) begin
    port_valid <= s_sum_tvalid;
    port_ready <= s_sum_tready;
    port_data  <= s_sum_tdata;
    port_last  <= s_sum_tlast;
    port_base  <= s_sum_tuser[29:0];
  end

  // ---------------------------------------------------------------------------
  // Bank hash and base PPA
  // ---------------------------------------------------------------------------

  logic                          arrival;
  logic                          victim_open;
  logic [29:0]                   previous_ppa;
  logic [ORDER_INDEX-1:0]        beat_slot;
  logic [ENTRIES-1:0][31:0]      incoming_lba;
  logic [ENTRIES-1:0][2:0]       incoming_bank;
  logic [ENTRIES-1:0]            incoming_unwritten;
  logic [BANKS-1:0][3:0]         incoming_pending;
  logic [29:0]                   incoming_ppa;

  assign arrival = port_valid && port_ready;

  // The first beat of a victim brings its base PPA, later beats follow by 8
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      incoming_lba[entry]       = port_data[32 * entry +: 32];
      incoming_bank[entry]      = bank_of(incoming_lba[entry]);
      incoming_unwritten[entry] = &incoming_lba[entry];
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      incoming_pending[bank] = '0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (!incoming_unwritten[entry] && (incoming_bank[entry] == 3'(bank))) begin
          incoming_pending[bank] = incoming_pending[bank] + 4'd1;
        end
      end
    end
    if (victim_open) begin
      incoming_ppa = previous_ppa + 30'd8;
    end else begin
      incoming_ppa = port_base;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victim_open   <= 1'b0;
      beat_slot     <= '0;
      beat_accepted <= 1'b0;
    end else begin
      if (arrival) begin
        victim_open <= !port_last;
        beat_slot   <= beat_slot + 1'b1;
      end
      beat_accepted <= arrival;
    end
  end

  always_ff @(posedge clk) begin
    if (arrival) begin
      previous_ppa <= incoming_ppa;
    end
  end

  // ---------------------------------------------------------------------------
  // Beat registers: the working beat and two held beats
  // ---------------------------------------------------------------------------

  logic [1:0]                          held_count;
  logic [1:0]                          held_count_next;
  logic [1:0][ENTRIES-1:0][31:0]       held_lba;
  logic [1:0][ENTRIES-1:0][2:0]        held_bank;
  logic [1:0][ENTRIES-1:0]             held_unwritten;
  logic [1:0][BANKS-1:0][3:0]          held_pending;
  logic [1:0][29:0]                    held_ppa;
  logic [1:0]                          held_last;
  logic [1:0][ORDER_INDEX-1:0]         held_slot;

  logic                          work_valid;
  logic                          work_written;
  logic [ENTRIES-1:0]            work_pending;
  logic [ENTRIES-1:0][31:0]      work_lba;
  logic [ENTRIES-1:0][2:0]       work_bank;
  logic [ENTRIES-1:0]            work_unwritten;
  logic [BANKS-1:0][3:0]         work_bank_pending;
  logic [29:0]                   work_ppa;
  logic                          work_last;
  logic [ORDER_INDEX-1:0]        work_slot;

  logic [ENTRIES-1:0]            launch;
  logic                          work_free;
  logic                          work_complete;
  logic [ORDER_INDEX:0]          order_used;
  logic [ORDER_INDEX:0]          order_used_next;
  logic                          tready_next;

  // The working beat is free when it is empty or launches its last entries now
  assign work_free = !work_valid || work_complete;

  always_comb begin
    if (work_free) begin
      held_count_next = (held_count != 2'd0) ? held_count - 2'd1 + 2'(arrival) : 2'd0;
    end else begin
      held_count_next = held_count + 2'(arrival);
    end
  end

  // A beat accepted now arrives one cycle later and must find a place even
  // if the working beat stalls, so tready rises only while the held beats
  // and a possible beat in flight fit in the two held registers together.
  assign order_used_next = order_used - (ORDER_INDEX + 1)'(order_free) + (ORDER_INDEX + 1)'(arrival);
  assign tready_next     = port_enable
                        && ((held_count_next == 2'd0) || ((held_count_next == 2'd1) && !s_sum_tready))
                        && ((order_used_next + (ORDER_INDEX + 1)'(s_sum_tready)) < (ORDER_INDEX + 1)'(OB_BEATS));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_count        <= '0;
      work_valid        <= 1'b0;
      work_written      <= 1'b0;
      work_pending      <= '0;
      work_bank_pending <= '0;
      s_sum_tready      <= 1'b0;
      order_used        <= '0;
    end else begin
      held_count   <= held_count_next;
      s_sum_tready <= tready_next;
      order_used   <= order_used_next;
      if (work_free) begin
        work_valid        <= (held_count != 2'd0) || arrival;
        work_written      <= 1'b0;
        work_pending      <= (held_count != 2'd0) ? ~held_unwritten[0] : ~incoming_unwritten;
        work_bank_pending <= (held_count != 2'd0) ? held_pending[0] : incoming_pending;
      end else begin
        work_written <= 1'b1;
        work_pending <= work_pending & ~launch;
        for (int bank = 0; bank < BANKS; bank++) begin
          work_bank_pending[bank] <= work_bank_pending[bank] - 4'(launched[bank]);
        end
      end
    end
  end

  // Held beats leave in order: the oldest to the working beat, the second
  // moves up behind it.
  always_ff @(posedge clk) begin
    if (held_count == 2'd2) begin
      if (work_free) begin
        held_lba[0]       <= held_lba[1];
        held_bank[0]      <= held_bank[1];
        held_unwritten[0] <= held_unwritten[1];
        held_pending[0]   <= held_pending[1];
        held_ppa[0]       <= held_ppa[1];
        held_last[0]      <= held_last[1];
        held_slot[0]      <= held_slot[1];
      end
    end else if ((held_count == 2'd0) || work_free) begin
      held_lba[0]       <= incoming_lba;
      held_bank[0]      <= incoming_bank;
      held_unwritten[0] <= incoming_unwritten;
      held_pending[0]   <= incoming_pending;
      held_ppa[0]       <= incoming_ppa;
      held_last[0]      <= port_last;
      held_slot[0]      <= beat_slot;
    end
    if (held_count != 2'd2) begin
      held_lba[1]       <= incoming_lba;
      held_bank[1]      <= incoming_bank;
      held_unwritten[1] <= incoming_unwritten;
      held_pending[1]   <= incoming_pending;
      held_ppa[1]       <= incoming_ppa;
      held_last[1]      <= port_last;
      held_slot[1]      <= beat_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (work_free) begin
      if (held_count != 2'd0) begin
        work_lba       <= held_lba[0];
        work_bank      <= held_bank[0];
        work_unwritten <= held_unwritten[0];
        work_ppa       <= held_ppa[0];
        work_last      <= held_last[0];
        work_slot      <= held_slot[0];
      end else begin
        work_lba       <= incoming_lba;
        work_bank      <= incoming_bank;
        work_unwritten <= incoming_unwritten;
        work_ppa       <= incoming_ppa;
        work_last      <= port_last;
        work_slot      <= beat_slot;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Order buffer write, in the working beat's first cycle
  // ---------------------------------------------------------------------------

  logic [ENTRIES-1:0][29:0] work_entry_ppa;
  logic [29:3]              work_ppa_carried;
  logic [3:0]               work_ppa_low;

  // Page k of the beat is at base + k. Only the low three bits add, and the
  // upper bits take one shared increment on a carry.
  assign work_ppa_carried = work_ppa[29:3] + 27'd1;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      work_ppa_low            = {1'b0, work_ppa[2:0]} + 4'(entry);
      work_entry_ppa[entry]   = {work_ppa_low[3] ? work_ppa_carried : work_ppa[29:3], work_ppa_low[2:0]};
      order_write_data[entry] = {work_last && (entry == ENTRIES - 1),
                                 work_unwritten[entry],
                                 work_entry_ppa[entry],
                                 work_lba[entry]};
    end
  end

  assign order_write_enable  = work_valid && !work_written;
  assign order_write_address = work_slot;

  // ---------------------------------------------------------------------------
  // Dispatch selection and credits
  // ---------------------------------------------------------------------------

  logic [BANKS-1:0][CREDIT_BITS-1:0] credit;
  logic [BANKS-1:0][1:0]             credit_returned;
  logic [BANKS-1:0][2:0]             credit_cap;
  logic [BANKS-1:0][2:0]             launched;
  logic [ENTRIES-1:0][2:0]           rank;

  // A bank takes its first min(4, credit) pending entries in page order. The
  // per-bank counts are registers of their own, counted as the beat comes in
  // and lowered by each launch, so the credit loop and the beat's completion,
  // which loads the wide beat registers, start from registers.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (credit[bank] >= CREDIT_BITS'(DSP_SLOTS)) begin
        credit_cap[bank] = 3'(DSP_SLOTS);
      end else begin
        credit_cap[bank] = 3'(credit[bank]);
      end
    end
    for (int entry = 0; entry < ENTRIES; entry++) begin
      rank[entry] = '0;
      for (int earlier = 0; earlier < entry; earlier++) begin
        if (work_pending[earlier] && (work_bank[earlier] == work_bank[entry])) begin
          rank[entry] = rank[entry] + 3'd1;
        end
      end
      launch[entry] = work_valid && work_pending[entry] && (rank[entry] < credit_cap[work_bank[entry]]);
    end
    work_complete = 1'b1;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (!work_valid) begin
        launched[bank] = '0;
      end else if (work_bank_pending[bank] < 4'(credit_cap[bank])) begin
        launched[bank] = work_bank_pending[bank][2:0];
      end else begin
        launched[bank] = credit_cap[bank];
      end
      if (work_bank_pending[bank] > 4'(credit_cap[bank])) begin
        work_complete = 1'b0;
      end
    end
  end

  // Returned credits are registered first because they cross the spine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_returned <= '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        credit[bank] <= CREDIT_BITS'(QUEUE_DEPTH);
      end
    end else begin
      credit_returned <= credit_return;
      for (int bank = 0; bank < BANKS; bank++) begin
        credit[bank] <= credit[bank] - CREDIT_BITS'(launched[bank]) + CREDIT_BITS'(credit_returned[bank]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Launch register, broadcast along the spine
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launch_valid <= '0;
    end else begin
      launch_valid <= launch;
    end
  end

  // The beat's base PPA goes out once and each tap adds the page index
  always_ff @(posedge clk) begin
    launch_base <= work_ppa;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      launch_bank[entry] <= work_bank[entry];
      launch_rank[entry] <= rank[entry][1:0];
      launch_lba[entry]  <= work_lba[entry];
    end
  end

endmodule
