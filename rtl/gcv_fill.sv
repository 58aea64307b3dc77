// -----------------------------------------------------------------------------
// gcv_fill.sv  Fetch requests and fill beat writes
// -----------------------------------------------------------------------------

module gcv_fill
  import gcv_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // Fill beat from the pin register
  input  logic                          beat_valid,
  input  logic [5:0]                    beat_slot,
  input  logic [255:0]                  beat_data,
  input  logic                          beat_last,
  input  logic                          beat_error,

  // ECC error injection
  input  logic                          inject_armed,
  input  logic [6:0]                    inject_position_a,
  input  logic [6:0]                    inject_position_b,
  input  logic                          inject_flip_a,
  input  logic                          inject_flip_b,
  output logic                          inject_done,

  // SRAM ports wanted in the next cycle
  output logic                          next_valid,
  output logic                          next_pair,

  // SRAM write in this cycle
  output logic                          write_valid,
  output logic                          write_pair,
  output logic [7:0]                    write_address,
  output logic [ECC_WORD_BITS-1:0]      write_low,
  output logic [ECC_WORD_BITS-1:0]      write_high,
  output logic [5:0]                    write_slot,
  output logic                          write_last,
  output logic                          write_error,

  // Fetch request queue
  input  logic                          fetch_push_valid,
  input  logic [5:0]                    fetch_push_slot,
  input  logic [SEGMENT_BITS-1:0]       fetch_push_segment,
  output logic                          fetch_room,
  output logic                          fetch_room_two,

  // Fetch request port
  input  logic                          fetch_ready,
  output logic                          fetch_valid,
  output logic [5:0]                    fetch_slot,
  output logic [SEGMENT_BITS-1:0]       fetch_segment
);

  localparam int SLOTS         = SETS * WAYS;
  localparam int FETCH_DEPTH   = 16;

  // ---------------------------------------------------------------------------
  // Beat count per slot
  // ---------------------------------------------------------------------------

  logic [SLOTS-1:0][2:0] beat_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= '0;
    end else if (beat_valid) begin
      if (beat_last) begin
        beat_count[beat_slot] <= 3'd0;
      end else begin
        beat_count[beat_slot] <= beat_count[beat_slot] + 3'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Beat register
  // ---------------------------------------------------------------------------

  logic         beat_q_valid;
  logic [5:0]   beat_q_slot;
  logic [2:0]   beat_q_number;
  logic [255:0] beat_q_data;
  logic         beat_q_last;
  logic         beat_q_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_q_valid <= 1'b0;
    end else begin
      beat_q_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_q_slot   <= beat_slot;
    beat_q_number <= beat_count[beat_slot];
    beat_q_data   <= beat_data;
    beat_q_last   <= beat_last;
    beat_q_error  <= beat_error;
  end

  // Beat k holds words 2k and 2k+1, in SRAMs 0 and 1 for even k, else 2 and 3
  assign next_valid = beat_q_valid;
  assign next_pair  = beat_q_number[0];

  // ---------------------------------------------------------------------------
  // Encoding and injection
  // ---------------------------------------------------------------------------

  logic [ECC_DATA_BITS-1:0] low_data;
  logic [ECC_DATA_BITS-1:0] high_data;
  logic [ECC_WORD_BITS-1:0] low_word;
  logic [ECC_WORD_BITS-1:0] high_word;
  logic [ECC_WORD_BITS-1:0] flip;

  // PPAs sit in bits 29:0 of each 32-bit map entry
  always_comb begin
    for (int index = 0; index < 4; index++) begin
      low_data[PPA_BITS*index +: PPA_BITS]  = beat_q_data[32*index +: PPA_BITS];
      high_data[PPA_BITS*index +: PPA_BITS] = beat_q_data[128 + 32*index +: PPA_BITS];
    end
  end

  gcv_ecc_enc u_ecc_enc_low (
    .data (low_data),
    .word (low_word)
  );

  gcv_ecc_enc u_ecc_enc_high (
    .data (high_data),
    .word (high_word)
  );

  assign inject_done = inject_armed && beat_q_valid;

  always_comb begin
    flip = '0;
    if (inject_done) begin
      flip[inject_position_a] = inject_flip_a;
      if (inject_flip_b) begin
        flip[inject_position_b] = !flip[inject_position_b];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Write register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= beat_q_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_pair    <= beat_q_number[0];
    write_address <= {beat_q_slot, beat_q_number[2:1]};
    write_low     <= low_word ^ flip;
    write_high    <= high_word;
    write_slot    <= beat_q_slot;
    write_last    <= beat_q_last;
    write_error   <= beat_q_error;
  end

  // ---------------------------------------------------------------------------
  // Fetch request queue
  // ---------------------------------------------------------------------------

  logic [FETCH_DEPTH-1:0][5:0]              queue_slot;
  logic [FETCH_DEPTH-1:0][SEGMENT_BITS-1:0] queue_segment;
  logic [3:0]                               queue_read;
  logic [3:0]                               queue_write;
  logic [4:0]                               queue_count;
  logic                                     queue_pop;
  logic                                     taken;
  logic                                     shown;

  // Requests are registered before the queue write, which keeps the write
  // decode off the tag stage. A registered request counts as queued.
  logic                    push_valid;
  logic [5:0]              push_slot;
  logic [SEGMENT_BITS-1:0] push_segment;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_valid <= 1'b0;
    end else begin
      push_valid <= fetch_push_valid;
    end
  end

  always_ff @(posedge clk) begin
    push_slot    <= fetch_push_slot;
    push_segment <= fetch_push_segment;
  end

  assign fetch_room     = (queue_count + 5'(push_valid)) < 5'(FETCH_DEPTH);
  assign fetch_room_two = (queue_count + 5'(push_valid)) < 5'(FETCH_DEPTH - 1);

  always_ff @(posedge clk) begin
    if (push_valid) begin
      queue_slot[queue_write]    <= push_slot;
      queue_segment[queue_write] <= push_segment;
    end
  end

  // fch_ready is registered at the pin, so a request shown last cycle and
  // still held is the one that the head took.
  assign taken     = fetch_ready && shown;
  assign queue_pop = (!fetch_valid || taken) && (queue_count != 5'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_read  <= '0;
      queue_write <= '0;
      queue_count <= '0;
      fetch_valid <= 1'b0;
      shown       <= 1'b0;
    end else begin
      queue_read  <= queue_read + 4'(queue_pop);
      queue_write <= queue_write + 4'(push_valid);
      queue_count <= queue_count + 5'(push_valid) - 5'(queue_pop);
      if (!fetch_valid || taken) begin
        fetch_valid <= queue_pop;
      end
      shown <= fetch_valid && !taken;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      fetch_slot    <= queue_slot[queue_read];
      fetch_segment <= queue_segment[queue_read];
    end
  end

endmodule
