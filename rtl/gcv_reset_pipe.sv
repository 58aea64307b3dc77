// -----------------------------------------------------------------------------
// gcv_reset_pipe.sv  Reset synchronizers and copies for head and spine
// -----------------------------------------------------------------------------

module gcv_reset_pipe (
  input  logic clk,
  input  logic ring_clk,
  input  logic rst_n,
  input  logic ring_rst_n,
  input  logic test_mode,

  output logic head_rst_n,
  output logic spine_rst_n,
  output logic port_enable,
  output logic head_ring_rst_n,
  output logic spine_ring_rst_n
);

  // Ports open this many cycles after the head leaves reset, once every
  // partition has seen its own copy released through the taps.
  localparam int PORT_DELAY = 4;

  logic core_synchronized_n;
  logic ring_synchronized_n;

  // ---------------------------------------------------------------------------
  // Synchronizers
  // ---------------------------------------------------------------------------

  gcv_reset_sync u_core_sync (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .q_n       (core_synchronized_n)
  );

  gcv_reset_sync u_ring_sync (
    .clk       (ring_clk),
    .arst_n    (ring_rst_n),
    .test_mode (test_mode),
    .q_n       (ring_synchronized_n)
  );

  // ---------------------------------------------------------------------------
  // Head and spine copies
  // ---------------------------------------------------------------------------

  // Separate registers drive the head logic and the spine, so the long spine
  // wire does not share a buffer tree with the head's own reset.
  always_ff @(posedge clk) begin
    head_rst_n  <= core_synchronized_n;
    spine_rst_n <= core_synchronized_n;
  end

  always_ff @(posedge ring_clk) begin
    head_ring_rst_n  <= ring_synchronized_n;
    spine_ring_rst_n <= ring_synchronized_n;
  end

  // ---------------------------------------------------------------------------
  // Port enable
  // ---------------------------------------------------------------------------

  logic [PORT_DELAY-1:0] release_delay;

  always_ff @(posedge clk) begin
    if (!head_rst_n) begin
      release_delay <= '0;
    end else begin
      release_delay <= {release_delay[PORT_DELAY-2:0], 1'b1};
    end
  end

  assign port_enable = release_delay[PORT_DELAY-1];

endmodule
