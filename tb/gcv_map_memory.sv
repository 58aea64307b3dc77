// -----------------------------------------------------------------------------
// gcv_map_memory.sv  Forward-map AXI4 read slave for the testbench
// -----------------------------------------------------------------------------

module gcv_map_memory (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         m_map_arvalid,
  output logic         m_map_arready,
  input  logic [39:0]  m_map_araddr,
  input  logic [8:0]   m_map_arid,
  input  logic [7:0]   m_map_arlen,
  input  logic [2:0]   m_map_arsize,
  input  logic [1:0]   m_map_arburst,
  output logic         m_map_rvalid,
  input  logic         m_map_rready,
  output logic [8:0]   m_map_rid,
  output logic [255:0] m_map_rdata,
  output logic [1:0]   m_map_rresp,
  output logic         m_map_rlast
);

  import gcv_tb_pkg::*;

  typedef struct packed {
    logic [8:0]  id;
    logic [22:0] seg;
    logic [2:0]  bank;
    longint      due;
    int          beat;
    int          error_beat;
    bit          errored;
    bit          early;
  } burst_t;

  burst_t     bursts[$];
  int         current;
  bit         presenting;
  logic [8:0] ar_held_id;
  logic [39:0] ar_held_addr;
  bit         ar_waiting;
  int         closed;
  int         opened;

  // Words read at AR time, by ARID, for bursts that return the map as it was then
  logic [31:0] early_words[bit [8:0]][64];

  initial begin
    bursts.delete();
    current = 0;
    presenting = 0;
    ar_waiting = 0;
    ar_held_id = '0;
    ar_held_addr = '0;
    closed = 0;
    opened = 0;
    m_map_arready = 0;
    m_map_rvalid = 0;
    m_map_rid = '0;
    m_map_rdata = '0;
    m_map_rresp = '0;
    m_map_rlast = 0;
  end

  function automatic logic [255:0] beat_data(input burst_t burst);
    logic [255:0] data;
    for (int index = 0; index < 8; index++) begin
      if (burst.early) data[32 * index +: 32] = early_words[burst.id][8 * burst.beat + index];
      else data[32 * index +: 32] = map_word(lba_of(burst.seg, burst.bank, 6'(8 * burst.beat + index)));
    end
    return data;
  endfunction

  // ===========================================================================
  // Read address channel
  // ===========================================================================

  task automatic take_request();
    burst_t      burst;
    logic [39:0] offset;
    planned_t    planned;
    notice_t     notice;
    offset = m_map_araddr - map_base;
    if (m_map_arlen != 8'd7 || m_map_arsize != 3'd5 || m_map_arburst != 2'd1) begin
      fail($sformatf("AR id %h: len %0d size %0d burst %0d, expected 7, 5, INCR", m_map_arid, m_map_arlen, m_map_arsize, m_map_arburst));
    end
    if (m_map_araddr[7:0] != 8'h00 || m_map_araddr < map_base || offset[39:34] != 6'd0) begin
      fail($sformatf("AR id %h: address %h outside the map at base %h", m_map_arid, m_map_araddr, map_base));
    end
    if (offset[10:8] != m_map_arid[8:6]) begin
      fail($sformatf("AR id %h: address %h belongs to bank %0d", m_map_arid, m_map_araddr, offset[10:8]));
    end
    foreach (bursts[index]) begin
      if (bursts[index].id == m_map_arid) begin
        fail($sformatf("AR id %h issued again before the RLAST of its previous burst", m_map_arid));
      end
    end
    burst.id = m_map_arid;
    burst.seg = offset[33:11];
    burst.bank = offset[10:8];
    burst.due = cycle + $urandom_range(latency_max, latency_min);
    burst.beat = 0;
    burst.errored = 0;
    burst.error_beat = ($urandom_range(99, 0) < rresp_error_percent) ? $urandom_range(7, 0) : -1;

    // A share of the bursts (early_percent) read the map when the address is
    // taken, so a map write between AR and R is missed as it may be in the
    // interconnect
    burst.early = ($urandom_range(99, 0) < early_percent);
    if (burst.early) begin
      for (int entry = 0; entry < 64; entry++) begin
        early_words[burst.id][entry] = map_word(lba_of(burst.seg, burst.bank, 6'(entry)));
      end
    end

    // A map write planned for this fetch goes out as a notice while the fill is in flight
    fetch_cycle[{burst.seg, burst.bank}] = cycle;
    if (fetch_notices.exists({burst.seg, burst.bank}) && fetch_notices[{burst.seg, burst.bank}].size() > 0) begin
      planned = fetch_notices[{burst.seg, burst.bank}].pop_front();
      notice.lba = planned.lba;
      notice.version = map_write(planned.lba, planned.word, 0);
      notice.gap = 0;
      notice_queue.push_back(notice);
      fetch_notices_pushed++;
    end
    bursts.push_back(burst);
    bursts_requested++;
    map_outstanding = bursts.size();
  endtask

  // ===========================================================================
  // Read data channel
  // ===========================================================================

  task automatic present_beat();
    int ready[$];
    burst_t burst;
    ready.delete();
    foreach (bursts[index]) begin
      if (bursts[index].due <= cycle) ready.push_back(index);
    end
    if (ready.size() == 0 || $urandom_range(99, 0) >= r_valid_percent) return;
    current = ready[$urandom_range(ready.size() - 1, 0)];
    burst = bursts[current];
    presenting = 1;
    m_map_rvalid <= 1;
    m_map_rid <= burst.id;
    m_map_rlast <= (burst.beat == 7);
    if (burst.beat == burst.error_beat) begin
      m_map_rresp <= 2'b10;
      m_map_rdata <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    end else begin
      m_map_rresp <= 2'b00;
      m_map_rdata <= beat_data(burst);
    end
  endtask

  task automatic finish_beat();
    burst_t burst;
    burst = bursts[current];
    if (m_map_rresp != 2'b00) begin
      rresp_error_beats++;
      burst.errored = 1;
    end
    for (int bank = 0; bank < 8; bank++) begin
      if (ecc_watch[bank] && burst.bank == 3'(bank)) begin
        ecc_watch[bank] = 0;
        ecc_target[bank] = {burst.seg, burst.bank, 4'(2 * burst.beat)};
        ecc_target_valid[bank] = 1;
        if (ecc_watch_double[bank]) ecc_suspect[{burst.seg, burst.bank, 4'(2 * burst.beat)}] = 1;
      end
    end
    if (burst.beat == 7) begin
      rlast_count[{burst.seg, burst.bank}] = rlasts_of(lba_of(burst.seg, burst.bank, 6'd0)) + 1;
      rlast_cycles[{burst.seg, burst.bank}].push_back(cycle);
      if (burst.errored) rresp_error_rlast[{burst.seg, burst.bank}] = cycle;
      bursts.delete(current);
    end else begin
      burst.beat++;
      bursts[current] = burst;
    end
    map_outstanding = bursts.size();
  endtask

  // Owed reads are dropped while rst_n is low, as the interconnect does
  always @(posedge clk) begin
    if (!rst_n) begin
      closed = (closed < 1000) ? closed + 1 : closed;
      opened = 0;
      if (closed > CORE_CLOSE_CYCLES && m_map_arvalid === 1'b1) begin
        fail("m_map_arvalid asserted while rst_n is low");
      end
      if (closed > CORE_CLOSE_CYCLES && m_map_rready !== 1'b0) begin
        fail("m_map_rready not 0 while rst_n is low");
      end
      bursts.delete();
      map_outstanding = 0;
      presenting = 0;
      ar_waiting = 0;
      m_map_rvalid <= 0;
      m_map_rlast <= 0;
      m_map_arready <= ($urandom_range(99, 0) < ar_ready_percent);
    end else begin
      closed = 0;
      opened = (opened < 1000) ? opened + 1 : opened;
      if (opened > CORE_OPEN_CYCLES && ($isunknown(m_map_arvalid) || m_map_rready !== 1'b1)) begin
        fail("m_map_arvalid unknown or m_map_rready not 1 with the core out of reset");
      end

      if (ar_waiting && (m_map_arvalid !== 1'b1 || m_map_arid !== ar_held_id || m_map_araddr !== ar_held_addr)) begin
        fail("m_map_ar changed or dropped before m_map_arready");
      end
      ar_waiting = 0;
      if (m_map_arvalid === 1'b1 && m_map_arready) begin
        take_request();
      end else if (m_map_arvalid === 1'b1) begin
        ar_waiting = 1;
        ar_held_id = m_map_arid;
        ar_held_addr = m_map_araddr;
      end
      m_map_arready <= ($urandom_range(99, 0) < ar_ready_percent);

      if (presenting && m_map_rready === 1'b1) begin
        finish_beat();
        presenting = 0;
        m_map_rvalid <= 0;
        m_map_rlast <= 0;
      end
      if (!presenting) begin
        present_beat();
      end
    end
  end

endmodule
