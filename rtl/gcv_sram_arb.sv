// -----------------------------------------------------------------------------
// gcv_sram_arb.sv  Map SRAM port arbitration and port multiplexers
// -----------------------------------------------------------------------------

module gcv_sram_arb
  import gcv_pkg::*;
(
  // Requests for the next cycle's ports
  input  logic                                fill_next_valid,
  input  logic                                fill_next_pair,
  input  logic                                replay_valid,
  input  logic                                replay_read,
  input  logic [1:0]                          replay_sram,
  input  logic [LANES_PER_BANK-1:0]           lane_valid,
  input  logic [LANES_PER_BANK-1:0][1:0]      lane_sram,
  input  logic [LANES_PER_BANK-1:0][31:5]     lane_word,
  input  logic [LANES_PER_BANK-1:0][5:0]      lane_rob,
  input  logic [5:0]                          rob_head,

  output logic                                replay_grant,
  output logic [LANES_PER_BANK-1:0]           replay_lane,
  output logic [LANES_PER_BANK-1:0]           lane_grant,
  output logic [LANES_PER_BANK-1:0]           lane_conflict,
  output logic [LANES_PER_BANK-1:0]           lane_older,

  // This cycle's accesses
  input  logic                                fill_write_valid,
  input  logic                                fill_write_pair,
  input  logic [7:0]                          fill_write_address,
  input  logic [ECC_WORD_BITS-1:0]            fill_write_low,
  input  logic [ECC_WORD_BITS-1:0]            fill_write_high,
  input  logic [LANES_PER_BANK-1:0]           read_valid,
  input  logic [LANES_PER_BANK-1:0][1:0]      read_sram,
  input  logic [LANES_PER_BANK-1:0][7:0]      read_address,

  output logic [3:0]                          sram_enable,
  output logic [3:0]                          sram_write,
  output logic [3:0][7:0]                     sram_address,
  output logic [3:0][ECC_WORD_BITS-1:0]       sram_write_data
);

  localparam int LANES = LANES_PER_BANK;

  // ---------------------------------------------------------------------------
  // Lane age
  // ---------------------------------------------------------------------------

  // Distance from the reorder buffer head orders the lanes, since every
  // entry in flight lies within one buffer length of it.
  logic [LANES-1:0][5:0]       age;
  logic [LANES-1:0][LANES-1:0] older;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      age[lane] = lane_rob[lane] - rob_head;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      for (int other = 0; other < LANES; other++) begin
        older[lane][other] = (lane != other) && (age[lane] < age[other]);
      end
    end
  end

  // Oldest valid lane, for allocation priority
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_older[lane] = lane_valid[lane];
      for (int other = 0; other < LANES; other++) begin
        if (lane_valid[other] && older[other][lane]) begin
          lane_older[lane] = 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Grants: fill, then replay, then lanes oldest first
  // ---------------------------------------------------------------------------

  logic [3:0] fill_busy;

  assign fill_busy = !fill_next_valid ? 4'b0000 : (fill_next_pair ? 4'b1100 : 4'b0011);

  assign replay_grant = replay_valid && !(replay_read && fill_busy[replay_sram]);

  // The replay takes an idle back end, else the youngest lane's
  always_comb begin
    logic found;
    logic youngest;
    found       = 1'b0;
    replay_lane = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (!found && !lane_valid[lane]) begin
        replay_lane[lane] = replay_grant;
        found             = 1'b1;
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      youngest = 1'b1;
      for (int other = 0; other < LANES; other++) begin
        if (older[lane][other]) begin
          youngest = 1'b0;
        end
      end
      if (!found && youngest) begin
        replay_lane[lane] = replay_grant;
        found             = 1'b1;
      end
    end
  end

  logic [3:0] replay_busy;

  assign replay_busy = (replay_grant && replay_read) ? (4'b0001 << replay_sram) : 4'b0000;

  // The tag compare runs in the same cycle, so a conflict with an older
  // lane is reported apart and counts only if that lane turns out to hit.
  // Two lanes that read the same word of the same segment share the read.
  logic [LANES-1:0] lane_request;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_request[lane] = lane_valid[lane] && !replay_lane[lane];
    end
    for (int lane = 0; lane < LANES; lane++) begin
      lane_grant[lane] = lane_request[lane]
                      && !fill_busy[lane_sram[lane]]
                      && !replay_busy[lane_sram[lane]];
      lane_conflict[lane] = 1'b0;
      for (int other = 0; other < LANES; other++) begin
        if (lane_request[other] && older[other][lane]
            && (lane_sram[other] == lane_sram[lane])
            && (lane_word[other] != lane_word[lane])) begin
          lane_conflict[lane] = 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Port multiplexers
  // ---------------------------------------------------------------------------

  // Even words of a fill beat go to SRAMs 0 and 2, odd words to 1 and 3
  always_comb begin
    for (int sram = 0; sram < 4; sram++) begin
      sram_write[sram]      = fill_write_valid && (fill_write_pair == (sram >= 2));
      sram_enable[sram]     = sram_write[sram];
      sram_address[sram]    = fill_write_address;
      sram_write_data[sram] = (sram % 2 == 1) ? fill_write_high : fill_write_low;
      for (int lane = 0; lane < LANES; lane++) begin
        if (read_valid[lane] && (read_sram[lane] == 2'(sram))) begin
          sram_enable[sram]  = 1'b1;
          sram_address[sram] = read_address[lane];
        end
      end
    end
  end

endmodule
