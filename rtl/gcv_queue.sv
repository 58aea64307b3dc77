// -----------------------------------------------------------------------------
// gcv_queue.sv  Bank input queue feeding the lookup lanes
// -----------------------------------------------------------------------------

module gcv_queue
  import gcv_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,

  input  logic [DSP_SLOTS-1:0]                     in_valid,
  input  logic [DSP_SLOTS-1:0][31:3]               in_lba,
  input  logic [DSP_SLOTS-1:0][PPA_BITS-1:0]       in_ppa,

  input  logic [LANES_PER_BANK-1:0]                lane_ready,
  input  logic [5:0]                               rob_tail,
  input  logic [1:0]                               rob_space,

  output logic [LANES_PER_BANK-1:0]                out_valid,
  output logic [LANES_PER_BANK-1:0]                out_bypass,
  output logic [LANES_PER_BANK-1:0][31:9]          out_bypass_segment,
  output logic [LANES_PER_BANK-1:0][31:3]          out_lba,
  output logic [LANES_PER_BANK-1:0][PPA_BITS-1:0]  out_ppa,
  output logic [LANES_PER_BANK-1:0][5:0]           out_rob,
  output logic [1:0]                               pop_count
);

  localparam int LANES = LANES_PER_BANK;

  // ---------------------------------------------------------------------------
  // Storage and pointers
  // ---------------------------------------------------------------------------

  // LBA bits 31 to 3, numbered from 0 so that the netlist's register
  // names match the RTL's bit for bit
  logic [28:0]         entry_lba [QUEUE_DEPTH];
  logic [PPA_BITS-1:0] entry_ppa [QUEUE_DEPTH];
  logic [4:0]          read_pointer;
  logic [4:0]          read_pointer_next;
  logic [4:0]          write_pointer;
  logic [5:0]          count;

  // ---------------------------------------------------------------------------
  // Pop selection
  // ---------------------------------------------------------------------------

  // Dispatch slots are packed, so the count is the highest valid plus one
  logic [2:0] in_count;
  always_comb begin
    in_count = '0;
    for (int slot = 0; slot < DSP_SLOTS; slot++) begin
      if (in_valid[slot]) begin
        in_count = 3'(slot + 1);
      end
    end
  end

  // Lanes take entries in age order of their index
  logic [LANES-1:0][1:0] lane_order;
  logic [1:0]            ready_count;
  always_comb begin
    ready_count = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_order[lane] = ready_count;
      if (lane_ready[lane]) begin
        ready_count = ready_count + 2'd1;
      end
    end
  end

  logic [6:0] available;
  logic [1:0] pops;
  logic [1:0] queue_pops;
  logic [1:0] bypass_pops;

  assign available = 7'(count) + 7'(in_count);

  always_comb begin
    pops = ready_count;
    if (rob_space < pops) begin
      pops = rob_space;
    end
    if (available < 7'(pops)) begin
      pops = available[1:0];
    end
  end

  // Entries beyond the queue's count come straight from the pin register
  assign queue_pops  = (count < 6'(pops)) ? count[1:0] : pops;
  assign bypass_pops = pops - queue_pops;
  assign pop_count   = pops;

  // ---------------------------------------------------------------------------
  // Lane outputs
  // ---------------------------------------------------------------------------

  // The two oldest entries, read with registered pointers
  logic [31:3]         head_lba  [2];
  logic [PPA_BITS-1:0] head_ppa  [2];

  assign head_lba[0] = entry_lba[read_pointer];
  assign head_ppa[0] = entry_ppa[read_pointer];
  assign head_lba[1] = entry_lba[read_pointer_next];
  assign head_ppa[1] = entry_ppa[read_pointer_next];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [1:0] pin_slot;

    assign pin_slot = lane_order[lane] - count[1:0];

    assign out_valid[lane]  = lane_ready[lane] && (lane_order[lane] < pops);
    assign out_bypass[lane] = 6'(lane_order[lane]) >= count;

    // The segment of a bypassing entry, apart from the queue read, because
    // it feeds the early tag compare
    assign out_bypass_segment[lane] = in_lba[pin_slot][31:9];
    assign out_rob[lane]    = rob_tail + 6'(lane_order[lane]);

    always_comb begin
      if (6'(lane_order[lane]) < count) begin
        out_lba[lane] = head_lba[lane_order[lane][0]];
        out_ppa[lane] = head_ppa[lane_order[lane][0]];
      end else begin
        out_lba[lane] = in_lba[pin_slot];
        out_ppa[lane] = in_ppa[pin_slot];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Queue writes
  // ---------------------------------------------------------------------------

  logic [2:0] write_count;
  logic [1:0] rotation;

  assign write_count = in_count - 3'(bypass_pops);
  assign rotation    = bypass_pops - write_pointer[1:0];

  // Entry e is written only from column e mod 4, so the input slots are
  // rotated once instead of steering every slot to every entry.
  logic [3:0][31:3]         column_lba;
  logic [3:0][PPA_BITS-1:0] column_ppa;

  always_comb begin
    for (int column = 0; column < 4; column++) begin
      column_lba[column] = in_lba[2'(column) + rotation];
      column_ppa[column] = in_ppa[2'(column) + rotation];
    end
  end

  for (genvar index = 0; index < QUEUE_DEPTH; index++) begin : g_entry
    logic [4:0] offset;

    assign offset = 5'(index) - write_pointer;

    always_ff @(posedge clk) begin
      if (3'(offset) < write_count && offset < 5'd4) begin
        entry_lba[index] <= column_lba[index % 4];
        entry_ppa[index] <= column_ppa[index % 4];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Pointers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer      <= 5'd0;
      read_pointer_next <= 5'd1;
      write_pointer     <= '0;
      count             <= '0;
    end else begin
      read_pointer      <= read_pointer + 5'(queue_pops);
      read_pointer_next <= read_pointer_next + 5'(queue_pops);
      write_pointer     <= write_pointer + 5'(write_count);
      count             <= count + 6'(write_count) - 6'(queue_pops);
    end
  end

endmodule
