// -----------------------------------------------------------------------------
// gcv_pkg.sv  Shared parameters, bank hash and SEC-DED code
// -----------------------------------------------------------------------------

package gcv_pkg;

  // --- Sizes -----------------------------------------------------------------

  // Lookup lanes per bank, 1 or 2. Every other lane count derives from this.
  localparam int LANES_PER_BANK = 1;

  localparam int BANKS          = 8;
  localparam int DSP_SLOTS      = 4;
  localparam int QUEUE_DEPTH    = 32;
  localparam int RESULT_DEPTH   = 32;
  localparam int ROB_DEPTH      = 64;
  localparam int PENDING_DEPTH  = 16;
  localparam int SETS           = 16;
  localparam int WAYS           = 4;
  localparam int OB_BEATS       = 128;

  // --- Map word --------------------------------------------------------------

  localparam int PPA_BITS       = 30;
  localparam int LBA_BITS       = 32;
  localparam int SEGMENT_BITS   = 23;
  localparam int ECC_DATA_BITS  = 120;
  localparam int ECC_CHECK_BITS = 8;
  localparam int ECC_WORD_BITS  = 128;

  // --- Register ring ---------------------------------------------------------

  localparam int          FRAME_BITS          = 44;
  localparam logic [1:0]  RING_READ           = 2'd0;
  localparam logic [1:0]  RING_WRITE          = 2'd1;
  localparam logic [1:0]  RING_READ_RESPONSE  = 2'd2;
  localparam logic [1:0]  RING_WRITE_RESPONSE = 2'd3;
  localparam logic [31:0] REGISTER_ID_BASE    = 32'h4743_0000;

  // --- Bank hash -------------------------------------------------------------

  // LBA[2:0] XOR the 3-bit fold of the segment number LBA[31:9]
  function automatic logic [2:0] bank_of(input logic [31:0] lba);
    logic [2:0] fold;
    fold = {1'b0, lba[31:30]};
    for (int group = 0; group < 7; group++) begin
      fold = fold ^ lba[9 + 3 * group +: 3];
    end
    return lba[2:0] ^ fold;
  endfunction

  // --- SEC-DED (128,120) -----------------------------------------------------

  // Column of data bit index: the (index+1)-th value in 1..127 that is not a power of two
  function automatic logic [6:0] ecc_code(input int index);
    int count;
    logic [6:0] code;
    count = 0;
    code = '0;
    for (int value = 1; value < 128; value++) begin
      if ((value & (value - 1)) != 0) begin
        if (count == index) begin
          code = 7'(value);
        end
        count++;
      end
    end
    return code;
  endfunction

  // Data bits covered by check bit check_index (0..6)
  function automatic logic [ECC_DATA_BITS-1:0] ecc_check_mask(input logic [2:0] check_index);
    logic [ECC_DATA_BITS-1:0] mask;
    logic [6:0] code;
    for (int index = 0; index < ECC_DATA_BITS; index++) begin
      code = ecc_code(index);
      mask[index] = code[check_index];
    end
    return mask;
  endfunction

  // Check bit 7 covers the data and check[6:0]. Folding check[6:0] back into
  // the data leaves the bits whose column has an even weight, which keeps the
  // tree as shallow as the others.
  function automatic logic [ECC_DATA_BITS-1:0] ecc_parity_mask();
    logic [ECC_DATA_BITS-1:0] mask;
    for (int index = 0; index < ECC_DATA_BITS; index++) begin
      mask[index] = ~^ecc_code(index);
    end
    return mask;
  endfunction

endpackage
