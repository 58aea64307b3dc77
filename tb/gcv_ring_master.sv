// -----------------------------------------------------------------------------
// gcv_ring_master.sv  Register ring host for the testbench
// -----------------------------------------------------------------------------

module gcv_ring_master (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  output logic        ring_in_valid,
  output logic [43:0] ring_in_frame,
  input  logic        ring_out_valid,
  input  logic [43:0] ring_out_frame
);

  import gcv_tb_pkg::*;

  bit  busy;
  int  waited;
  int  closed;
  int  opened;

  initial begin
    busy = 0;
    waited = 0;
    closed = 0;
    opened = 0;
    ring_request_pending = 0;
    ring_request_frame = '0;
    ring_response_done = 0;
    ring_response_valid = 0;
    ring_response_frame = '0;
    ring_tolerated_valid = 0;
    ring_tolerated_frame = '0;
    ring_tolerated_request = '0;
    ring_cancel = 0;
    ring_in_valid = 0;
    ring_in_frame = '0;
  end

  // One request at a time. A frame that returns with no request waiting is
  // a stray response, except once for a request caught by a reset, which
  // may come back answered or unchanged.
  always @(posedge ring_clk) begin
    closed = ring_rst_n ? 0 : ((closed < 1000) ? closed + 1 : closed);
    if (closed > RING_CLOSE_CYCLES && ring_out_valid === 1'b1) begin
      fail("ring_out_valid asserted while ring_rst_n is low");
    end
    opened = ring_rst_n ? ((opened < 1000) ? opened + 1 : opened) : 0;
    if (opened > RING_RELEASE_CYCLES && $isunknown(ring_out_valid)) begin
      fail("ring_out_valid unknown with the ring out of reset");
    end

    if (ring_cancel) begin
      ring_cancel = 0;
      busy = 0;
    end

    if (ring_out_valid === 1'b1 && closed == 0) begin
      if (ring_tolerated_valid && (ring_out_frame === ring_tolerated_frame || ring_out_frame === ring_tolerated_request)) begin
        ring_tolerated_valid = 0;
      end else if (busy) begin
        busy = 0;
        ring_response_frame = ring_out_frame;
        ring_response_valid = 1;
        ring_response_done = 1;
      end else begin
        fail($sformatf("ring frame %h returned with no request on the ring", ring_out_frame));
      end
    end else if (busy) begin
      waited++;
      if (waited > RING_TIMEOUT_CYCLES) begin
        busy = 0;
        ring_response_valid = 0;
        ring_response_done = 1;
      end
    end

    ring_in_valid <= 0;
    ring_in_frame <= 44'({$urandom, $urandom});
    if (ring_request_pending && !busy) begin
      ring_request_pending = 0;
      busy = 1;
      waited = 0;
      ring_in_valid <= 1;
      ring_in_frame <= ring_request_frame;
    end
  end

endmodule
