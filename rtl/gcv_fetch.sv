// -----------------------------------------------------------------------------
// gcv_fetch.sv  Map fetch arbiter, AXI4 read master and fill broadcast
// -----------------------------------------------------------------------------

module gcv_fetch
  import gcv_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic [39:0]                            map_base,

  input  logic [BANKS-1:0]                       request_valid,
  output logic [BANKS-1:0]                       request_ready,
  input  logic [BANKS-1:0][5:0]                  request_slot,
  input  logic [BANKS-1:0][SEGMENT_BITS-1:0]     request_segment,

  output logic                                   m_map_arvalid,
  input  logic                                   m_map_arready,
  output logic [39:0]                            m_map_araddr,
  output logic [8:0]                             m_map_arid,
  output logic [7:0]                             m_map_arlen,
  output logic [2:0]                             m_map_arsize,
  output logic [1:0]                             m_map_arburst,
  input  logic                                   m_map_rvalid,
  output logic                                   m_map_rready,
  input  logic [8:0]                             m_map_rid,
  input  logic [255:0]                           m_map_rdata,
  input  logic [1:0]                             m_map_rresp,
  input  logic                                   m_map_rlast,

  output logic                                   fill_valid,
  output logic [2:0]                             fill_bank,
  output logic [5:0]                             fill_slot,
  output logic [255:0]                           fill_data,
  output logic                                   fill_last,
  output logic                                   fill_error,

  output logic                                   fetch_issued,
  output logic                                   error_beat
);

  // A taken request stays visible here for five more cycles: two registers
  // carry the grant to the bank pin, the bank needs two cycles to change its
  // request, and two registers carry that back. The bank is skipped meanwhile.
  localparam logic [2:0] GRANT_HOLDOFF = 3'd5;

  // ---------------------------------------------------------------------------
  // Request registers
  // ---------------------------------------------------------------------------

  logic [BANKS-1:0]                   waiting;
  logic [BANKS-1:0][5:0]              waiting_slot;
  logic [BANKS-1:0][SEGMENT_BITS-1:0] waiting_segment;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= '0;
    end else begin
      waiting <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    waiting_slot    <= request_slot;
    waiting_segment <= request_segment;
  end

  // ---------------------------------------------------------------------------
  // Round-robin grant
  // ---------------------------------------------------------------------------

  // The grant is one-hot. A bank in its holdoff is marked by a register of
  // its own, and the priority is a mask of the banks after the last grant, so
  // the choice needs no rotation and no compare of the counters.
  logic [BANKS-1:0][2:0]   holdoff;
  logic [BANKS-1:0]        blocked;
  logic [BANKS-1:0]        upper;
  logic [BANKS-1:0]        eligible;
  logic [BANKS-1:0]        eligible_upper;
  logic [BANKS-1:0]        first_upper;
  logic [BANKS-1:0]        first_any;
  logic [BANKS-1:0]        grant_onehot;
  logic [BANKS-1:0]        upper_next;
  logic                    grant;
  logic                    stage_valid;
  logic [2:0]              stage_bank;
  logic [5:0]              stage_slot;
  logic [SEGMENT_BITS-1:0] stage_segment;

  assign eligible       = waiting & ~blocked & {BANKS{!stage_valid}};
  assign eligible_upper = eligible & upper;
  assign grant          = |eligible;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      first_upper[bank] = eligible_upper[bank];
      first_any[bank]   = eligible[bank];
      for (int lower = 0; lower < bank; lower++) begin
        first_upper[bank] = first_upper[bank] && !eligible_upper[lower];
        first_any[bank]   = first_any[bank] && !eligible[lower];
      end
    end
    grant_onehot = (|eligible_upper) ? first_upper : first_any;
    for (int bank = 0; bank < BANKS; bank++) begin
      upper_next[bank] = 1'b0;
      for (int lower = 0; lower < bank; lower++) begin
        upper_next[bank] = upper_next[bank] || grant_onehot[lower];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holdoff       <= '0;
      blocked       <= '0;
      upper         <= '0;
      request_ready <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (grant_onehot[bank]) begin
          holdoff[bank] <= GRANT_HOLDOFF;
          blocked[bank] <= 1'b1;
        end else if (blocked[bank]) begin
          holdoff[bank] <= holdoff[bank] - 3'd1;
          blocked[bank] <= holdoff[bank] != 3'd1;
        end
      end
      request_ready <= grant_onehot;
      if (grant) begin
        upper <= upper_next;
      end
    end
  end

  // Request of the granted bank
  logic [2:0]              grant_bank;
  logic [5:0]              grant_slot;
  logic [SEGMENT_BITS-1:0] grant_segment;

  always_comb begin
    grant_bank    = '0;
    grant_slot    = '0;
    grant_segment = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      grant_bank    = grant_bank | ({3{grant_onehot[bank]}} & 3'(bank));
      grant_slot    = grant_slot | ({6{grant_onehot[bank]}} & waiting_slot[bank]);
      grant_segment = grant_segment | ({SEGMENT_BITS{grant_onehot[bank]}} & waiting_segment[bank]);
    end
  end

  always_ff @(posedge clk) begin
    if (grant) begin
      stage_bank    <= grant_bank;
      stage_slot    <= grant_slot;
      stage_segment <= grant_segment;
    end
  end

  // ---------------------------------------------------------------------------
  // Read address channel
  // ---------------------------------------------------------------------------

  // The address registers load only while arvalid is low, so m_map_arready
  // reaches no register but arvalid, through one gate. AXI does not let
  // arvalid fall before the handshake, so that gate cannot be removed. The
  // cost is one idle cycle after each request, against eight data beats.
  logic stage_to_address;
  logic address_was_valid;

  assign stage_to_address = stage_valid && !m_map_arvalid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid       <= 1'b0;
      m_map_arvalid     <= 1'b0;
      address_was_valid <= 1'b0;
    end else begin
      if (grant) begin
        stage_valid <= 1'b1;
      end else if (stage_to_address) begin
        stage_valid <= 1'b0;
      end
      m_map_arvalid     <= stage_to_address || (m_map_arvalid && !m_map_arready);
      address_was_valid <= m_map_arvalid;
    end
  end

  // arvalid falls only after a handshake
  assign fetch_issued = address_was_valid && !m_map_arvalid;

  always_ff @(posedge clk) begin
    if (stage_to_address) begin
      m_map_araddr <= map_base + {6'd0, stage_segment, stage_bank, 8'd0};
      m_map_arid   <= {stage_bank, stage_slot};
    end
  end

  // Constant fields also leave from registers beside the pins
  always_ff @(posedge clk) begin
    m_map_arlen   <= 8'd7;
    m_map_arsize  <= 3'd5;
    m_map_arburst <= 2'd1;
  end

  // ---------------------------------------------------------------------------
  // Read data port registers
  // ---------------------------------------------------------------------------

  // Plain registers at the pins. rready is low through reset, so port_ready
  // clears within the reset.
  logic         port_valid;
  logic         port_ready;
  logic [8:0]   port_id;
  logic [255:0] port_data;
  logic [1:0]   port_response;
  logic         port_last;

  always_ff @(posedge clk) begin
    port_valid    <= m_map_rvalid;
    port_ready    <= m_map_rready;
    port_id       <= m_map_rid;
    port_data     <= m_map_rdata;
    port_response <= m_map_rresp;
    port_last     <= m_map_rlast;
  end

  // ---------------------------------------------------------------------------
  // Fill launch, every beat accepted
  // ---------------------------------------------------------------------------

  // The fill leaves for the nearest column of taps, which pass it on along
  // the spine, so it carries its bank number rather than a valid per bank.

  logic fill_accept;

  assign fill_accept = port_valid && port_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_map_rready <= 1'b0;
      fill_valid   <= '0;
      error_beat   <= 1'b0;
    end else begin
      m_map_rready <= 1'b1;
      fill_valid   <= fill_accept;
      error_beat   <= fill_accept && (port_response != 2'b00);
    end
  end

  always_ff @(posedge clk) begin
    fill_bank  <= port_id[8:6];
    fill_slot  <= port_id[5:0];
    fill_data  <= port_data;
    fill_last  <= port_last;
    fill_error <= port_response != 2'b00;
  end

endmodule
