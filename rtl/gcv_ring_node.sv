// -----------------------------------------------------------------------------
// gcv_ring_node.sv  Register ring node and its clock crossing
// -----------------------------------------------------------------------------

module gcv_ring_node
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

  output logic                  bus_req,
  output logic                  bus_write,
  output logic [5:0]            bus_addr,
  output logic [31:0]           bus_wdata,
  input  logic [31:0]           bus_rdata
);

  logic        request_toggle;
  logic        request_seen;
  logic        acknowledge_toggle;
  logic        acknowledge_seen;
  logic        core_running;
  logic        ring_running;

  logic        request_write;
  logic [5:0]  request_register;
  logic [31:0] request_data;
  logic [31:0] read_data;

  // ---------------------------------------------------------------------------
  // ring_clk side
  // ---------------------------------------------------------------------------

  logic                  ring_clear;
  logic                  busy;
  logic                  take;
  logic                  answer;
  logic [1:0]            in_command;
  logic [3:0]            in_node;
  logic [FRAME_BITS-1:0] answer_frame;

  // Crossings into ring_clk
  gcv_sync u_core_reset_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (rst_n),
    .q     (core_running)
  );

  // The toggles take one stage more than the resets. A reset clears the far
  // toggle one source cycle after it asserts, and this keeps that change from
  // overtaking the reset through the synchronizers and passing for a handshake.
  gcv_sync #(
    .STAGES (3)
  ) u_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (acknowledge_toggle),
    .q     (acknowledge_seen)
  );

  // Either reset clears the handshake (DR-8)
  assign ring_clear = !ring_rst_n || !core_running;

  // Frame decode
  assign in_command = ring_in_frame[43:42];
  assign in_node    = ring_in_frame[41:38];

  // Requests for this node while it is busy or in reset pass unchanged
  assign take = ring_in_valid && !in_command[1] && (in_node == node_id) && !busy && !ring_clear;

  // A response waits for an empty ring cycle, so a passing frame is never lost
  assign answer = busy && (request_toggle == acknowledge_seen) && !ring_in_valid && !ring_clear;

  // Request handshake
  always_ff @(posedge ring_clk) begin
    if (ring_clear) begin
      request_toggle <= 1'b0;
      busy           <= 1'b0;
    end else if (take) begin
      request_toggle <= !request_toggle;
      busy           <= 1'b1;
    end else if (answer) begin
      busy           <= 1'b0;
    end
  end

  // Request held for the clk side
  always_ff @(posedge ring_clk) begin
    if (take) begin
      request_write    <= in_command[0];
      request_register <= ring_in_frame[37:32];
      request_data     <= ring_in_frame[31:0];
    end
  end

  // Response frame
  assign answer_frame = request_write ? {RING_WRITE_RESPONSE, node_id, request_register, request_data}
                                      : {RING_READ_RESPONSE, node_id, request_register, read_data};

  // Ring output
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_frame <= '0;
    end else if (answer) begin
      ring_out_valid <= 1'b1;
      ring_out_frame <= answer_frame;
    end else begin
      ring_out_valid <= ring_in_valid && !take;
      ring_out_frame <= ring_in_frame;
    end
  end

  // ---------------------------------------------------------------------------
  // clk side
  // ---------------------------------------------------------------------------

  logic core_clear;
  logic start;
  logic capture;

  // Crossings into clk
  gcv_sync u_ring_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ring_rst_n),
    .q     (ring_running)
  );

  gcv_sync #(
    .STAGES (3)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_toggle),
    .q     (request_seen)
  );

  // Either reset clears the handshake (DR-8)
  assign core_clear = !rst_n || !ring_running;
  assign start      = (request_seen != acknowledge_toggle) && !bus_req && !capture && !core_clear;

  // Bus access and acknowledge
  always_ff @(posedge clk) begin
    if (core_clear) begin
      bus_req            <= 1'b0;
      capture            <= 1'b0;
      acknowledge_toggle <= 1'b0;
    end else begin
      bus_req <= start;
      capture <= bus_req;
      if (capture) begin
        acknowledge_toggle <= !acknowledge_toggle;
      end
    end
  end

  // Request fields are stable from the toggle onwards, so they are sampled here
  always_ff @(posedge clk) begin
    if (start) begin
      bus_write <= request_write;
      bus_addr  <= request_register;
      bus_wdata <= request_data;
    end
  end

  // Read data held until the next access
  always_ff @(posedge clk) begin
    if (capture) begin
      read_data <= bus_rdata;
    end
  end

endmodule
