// -----------------------------------------------------------------------------
// gcv_top_regs.sv  Head registers: identity, map base, event counters
// -----------------------------------------------------------------------------

module gcv_top_regs
  import gcv_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  ring_clk,
  input  logic                  ring_rst_n,

  input  logic                  ring_in_valid,
  input  logic [FRAME_BITS-1:0] ring_in_frame,
  output logic                  ring_out_valid,
  output logic [FRAME_BITS-1:0] ring_out_frame,

  output logic [39:0]           map_base,

  input  logic                  beats_inc,
  input  logic [3:0]            pairs_inc,
  input  logic                  notice_inc,
  input  logic                  fetch_inc,
  input  logic                  rresp_error_inc,
  input  logic                  victim_inc
);

  // Register numbers
  localparam logic [3:0] HEAD_NODE            = 4'd0;
  localparam logic [5:0] REGISTER_ID          = 6'd0;
  localparam logic [5:0] REGISTER_MAP_BASE_LO = 6'd1;
  localparam logic [5:0] REGISTER_MAP_BASE_HI = 6'd2;
  localparam logic [5:0] REGISTER_FIRST_COUNT = 6'd3;
  localparam int         COUNTERS             = 6;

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
    .node_id        (HEAD_NODE),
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
  // Map base, 256-byte aligned
  // ---------------------------------------------------------------------------

  logic [31:8] map_base_low;
  logic [7:0]  map_base_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_base_low  <= '0;
      map_base_high <= '0;
    end else if (bus_req && bus_write) begin
      if (bus_addr == REGISTER_MAP_BASE_LO) begin
        map_base_low <= bus_wdata[31:8];
      end
      if (bus_addr == REGISTER_MAP_BASE_HI) begin
        map_base_high <= bus_wdata[7:0];
      end
    end
  end

  assign map_base = {map_base_high, map_base_low, 8'd0};

  // ---------------------------------------------------------------------------
  // Event counters, in register order from BEATS_IN
  // ---------------------------------------------------------------------------

  logic [COUNTERS-1:0][3:0]  increment;
  logic [COUNTERS-1:0][31:0] count;

  assign increment = {{3'd0, victim_inc},
                      {3'd0, rresp_error_inc},
                      {3'd0, fetch_inc},
                      {3'd0, notice_inc},
                      pairs_inc,
                      {3'd0, beats_inc}};

  for (genvar index = 0; index < COUNTERS; index++) begin : g_count
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count[index] <= '0;
      end else begin
        count[index] <= count[index] + 32'(increment[index]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read port
  // ---------------------------------------------------------------------------

  logic [31:0] read_value;
  logic [5:0]  count_index;

  assign count_index = bus_addr - REGISTER_FIRST_COUNT;

  always_comb begin
    if (bus_addr == REGISTER_ID) begin
      read_value = REGISTER_ID_BASE | (32'(LANES_PER_BANK) << 8);
    end else if (bus_addr == REGISTER_MAP_BASE_LO) begin
      read_value = {map_base_low, 8'd0};
    end else if (bus_addr == REGISTER_MAP_BASE_HI) begin
      read_value = {24'd0, map_base_high};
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
