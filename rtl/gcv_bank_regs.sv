// -----------------------------------------------------------------------------
// gcv_bank_regs.sv  Bank registers: identity, ECC injection, event counters
// -----------------------------------------------------------------------------

module gcv_bank_regs
  import gcv_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  ring_clk,
  input  logic                  ring_rst_n,
  input  logic [3:0]            node_id,

  input  logic                  ring_in_valid,
  input  logic [FRAME_BITS-1:0] ring_in_frame,
  output logic                  ring_out_valid,
  output logic [FRAME_BITS-1:0] ring_out_frame,

  output logic [6:0]            inject_pos_a,
  output logic [6:0]            inject_pos_b,
  output logic                  inject_flip_a,
  output logic                  inject_flip_b,
  output logic                  inject_armed,
  input  logic                  inject_done,

  input  logic [1:0]            hit_inc,
  input  logic [1:0]            miss_inc,
  input  logic [1:0]            join_inc,
  input  logic [1:0]            corrected_inc,
  input  logic [1:0]            uncorrectable_inc,
  input  logic [1:0]            fill_error_inc,
  input  logic                  stale_inc,
  input  logic                  notice_inc
);

  // Register numbers
  localparam logic [5:0] REGISTER_ID          = 6'd0;
  localparam logic [5:0] REGISTER_ECC_INJECT  = 6'd1;
  localparam logic [5:0] REGISTER_FIRST_COUNT = 6'd2;
  localparam int         COUNTERS             = 8;

  logic        bus_req;
  logic        bus_write;
  logic [5:0]  bus_addr;
  logic [31:0] bus_wdata;
  logic [31:0] bus_rdata;

  gcv_ring_node u_ring_node (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .node_id        (node_id),
    .ring_in_valid  (ring_in_valid),
    .ring_in_frame  (ring_in_frame),
    .ring_out_valid (ring_out_valid),
    .ring_out_frame (ring_out_frame),
    .bus_req        (bus_req),
    .bus_write      (bus_write),
    .bus_addr       (bus_addr),
    .bus_wdata      (bus_wdata),
    .bus_rdata      (bus_rdata)
  );

  // ---------------------------------------------------------------------------
  // ECC injection
  // ---------------------------------------------------------------------------

  logic inject_write;

  assign inject_write = bus_req && bus_write && (bus_addr == REGISTER_ECC_INJECT);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_pos_a  <= '0;
      inject_pos_b  <= '0;
      inject_flip_a <= 1'b0;
      inject_flip_b <= 1'b0;
      inject_armed  <= 1'b0;
    end else if (inject_write) begin
      inject_pos_a  <= bus_wdata[6:0];
      inject_pos_b  <= bus_wdata[14:8];
      inject_flip_a <= bus_wdata[16];
      inject_flip_b <= bus_wdata[17];
      inject_armed  <= bus_wdata[31];
    end else if (inject_done) begin
      inject_armed  <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Event counters, in register order from HITS
  // ---------------------------------------------------------------------------

  // Each counter is kept as two halves with the carry between them
  // registered, which keeps a 32-bit carry chain out of one cycle. The value
  // is the high half plus the pending carry, joined to the low half, and is
  // formed only on the read path.
  logic [COUNTERS-1:0][1:0]  increment;
  logic [COUNTERS-1:0][15:0] count_low;
  logic [COUNTERS-1:0][15:0] count_high;
  logic [COUNTERS-1:0]       carry;
  logic [COUNTERS-1:0][31:0] count;

  assign increment = {{1'b0, notice_inc},
                      {1'b0, stale_inc},
                      fill_error_inc,
                      uncorrectable_inc,
                      corrected_inc,
                      join_inc,
                      miss_inc,
                      hit_inc};

  for (genvar index = 0; index < COUNTERS; index++) begin : g_count
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count_low[index]  <= '0;
        count_high[index] <= '0;
        carry[index]      <= 1'b0;
      end else begin
        {carry[index], count_low[index]} <= 17'(count_low[index]) + 17'(increment[index]);
        count_high[index]                <= count_high[index] + 16'(carry[index]);
      end
    end

    assign count[index] = {count_high[index] + 16'(carry[index]), count_low[index]};
  end

  // ---------------------------------------------------------------------------
  // Read port
  // ---------------------------------------------------------------------------

  logic [31:0] read_value;
  logic [5:0]  count_index;

  assign count_index = bus_addr - REGISTER_FIRST_COUNT;

  always_comb begin
    if (bus_addr == REGISTER_ID) begin
      read_value = REGISTER_ID_BASE | (32'(LANES_PER_BANK) << 8) | 32'(node_id);
    end else if (bus_addr == REGISTER_ECC_INJECT) begin
      read_value = {inject_armed, 13'd0, inject_flip_b, inject_flip_a,
                    1'b0, inject_pos_b, 1'b0, inject_pos_a};
    end else if (count_index < 6'(COUNTERS)) begin
      read_value = count[count_index[2:0]];
    end else begin
      read_value = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (bus_req) begin
      bus_rdata <= read_value;
    end
  end

endmodule
