// -----------------------------------------------------------------------------
// gcv_rob.sv  Reorder buffer and in-order result port
// -----------------------------------------------------------------------------

module gcv_rob
  import gcv_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic [1:0]                    allocate_count,
  output logic [5:0]                    tail,
  output logic [5:0]                    head,
  output logic [1:0]                    space,

  input  logic [LANES_PER_BANK-1:0]     write_valid,
  input  logic [LANES_PER_BANK-1:0][5:0] write_index,
  input  logic [LANES_PER_BANK-1:0]     write_live,
  input  logic [LANES_PER_BANK-1:0]     write_err,

  input  logic [3:0]                    result_credit,
  output logic [LANES_PER_BANK-1:0]     result_valid,
  output logic [LANES_PER_BANK-1:0]     result_live,
  output logic [LANES_PER_BANK-1:0]     result_err
);

  localparam int LANES = LANES_PER_BANK;

  // ---------------------------------------------------------------------------
  // Entries and pointers
  // ---------------------------------------------------------------------------

  logic [ROB_DEPTH-1:0] done;
  logic [ROB_DEPTH-1:0] live;
  logic [ROB_DEPTH-1:0] err;
  logic [5:0]           head_next;
  logic [6:0]           count;
  logic [1:0]           retired;
  logic [5:0]           credits;

  // ---------------------------------------------------------------------------
  // Retire selection
  // ---------------------------------------------------------------------------

  // A result written this cycle to the head retires at once instead of
  // waiting one cycle in the buffer.
  logic [LANES-1:0] retire;
  logic [LANES-1:0] retire_live;
  logic [LANES-1:0] retire_err;
  logic [1:0]       retire_count;

  logic [1:0][5:0] retire_index;

  assign retire_index[0] = head;
  assign retire_index[1] = head_next;

  always_comb begin
    logic [5:0] index;
    logic       ready;
    logic       in_order;
    in_order     = 1'b1;
    retire_count = '0;
    for (int slot = 0; slot < LANES; slot++) begin
      index             = retire_index[slot];
      ready             = done[index];
      retire_live[slot] = live[index];
      retire_err[slot]  = err[index];
      for (int lane = 0; lane < LANES; lane++) begin
        if (write_valid[lane] && (write_index[lane] == index)) begin
          ready             = 1'b1;
          retire_live[slot] = write_live[lane];
          retire_err[slot]  = write_err[lane];
        end
      end
      in_order     = in_order && ready && (credits > 6'(slot));
      retire[slot] = in_order;
      if (in_order) begin
        retire_count = retire_count + 2'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Entry updates
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (write_valid[lane]) begin
        live[write_index[lane]] <= write_live[lane];
        err[write_index[lane]]  <= write_err[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (write_valid[lane]) begin
          done[write_index[lane]] <= 1'b1;
        end
      end
      for (int slot = 0; slot < LANES; slot++) begin
        if (retire[slot]) begin
          done[retire_index[slot]] <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Pointers and credits
  // ---------------------------------------------------------------------------

  // The occupancy takes the retires one cycle late, so it can only
  // overstate the buffer's use and the space offered to the queue.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head      <= 6'd0;
      head_next <= 6'd1;
      tail      <= '0;
      count     <= '0;
      retired   <= '0;
      credits   <= 6'(RESULT_DEPTH);
    end else begin
      head      <= head + 6'(retire_count);
      head_next <= head_next + 6'(retire_count);
      tail      <= tail + 6'(allocate_count);
      count     <= count + 7'(allocate_count) - 7'(retired);
      retired   <= retire_count;
      credits   <= credits + 6'(result_credit) - 6'(retire_count);
    end
  end

  assign space = ((7'(ROB_DEPTH) - count) < 7'(LANES)) ? 2'(7'(ROB_DEPTH) - count) : 2'(LANES);

  // ---------------------------------------------------------------------------
  // Result port registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= '0;
    end else begin
      result_valid <= retire;
    end
  end

  // Gated by the valid, so the result port never shows an unwritten entry
  always_ff @(posedge clk) begin
    result_live <= retire & retire_live;
    result_err  <= retire & retire_err;
  end

endmodule
