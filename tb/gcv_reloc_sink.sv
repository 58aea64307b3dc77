// -----------------------------------------------------------------------------
// gcv_reloc_sink.sv  Relocation stream sink with back-pressure
// -----------------------------------------------------------------------------

module gcv_reloc_sink (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         m_rel_tvalid,
  output logic         m_rel_tready,
  input  logic [511:0] m_rel_tdata,
  input  logic [63:0]  m_rel_tkeep,
  input  logic         m_rel_tlast,
  input  logic [7:0]   m_rel_tuser
);

  import gcv_tb_pkg::*;

  bit           waiting;
  logic [584:0] held;
  int           closed;

  initial begin
    waiting = 0;
    held = '0;
    closed = 0;
    m_rel_tready = 0;
  end

  // A presented beat must stay, unchanged, until it is taken
  always @(posedge clk) begin
    if (!rst_n) begin
      closed = (closed < 1000) ? closed + 1 : closed;
      if (closed > CORE_CLOSE_CYCLES && m_rel_tvalid !== 1'b0) begin
        fail("m_rel_tvalid not 0 while rst_n is low");
      end
      waiting = 0;
    end else begin
      closed = 0;
      if (waiting && (m_rel_tvalid !== 1'b1 || {m_rel_tdata, m_rel_tkeep, m_rel_tlast, m_rel_tuser} !== held)) begin
        fail("m_rel beat changed or withdrawn before m_rel_tready");
      end
      waiting = (m_rel_tvalid === 1'b1) && !m_rel_tready;
      held = {m_rel_tdata, m_rel_tkeep, m_rel_tlast, m_rel_tuser};
    end
    m_rel_tready <= ($urandom_range(99, 0) < rel_ready_percent);
  end

endmodule
