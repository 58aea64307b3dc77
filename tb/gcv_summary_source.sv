// -----------------------------------------------------------------------------
// gcv_summary_source.sv  Summary stream driver for the testbench
// -----------------------------------------------------------------------------

module gcv_summary_source (
  input  logic         clk,
  input  logic         notice_accepted,
  output logic         s_sum_tvalid,
  input  logic         s_sum_tready,
  output logic [255:0] s_sum_tdata,
  output logic         s_sum_tlast,
  output logic [31:0]  s_sum_tuser
);

  import gcv_tb_pkg::*;

  beat_t beat;
  bit    holding;
  int    idle;
  int    notices_seen;

  initial begin
    holding = 0;
    idle = 0;
    notices_seen = 0;
    beat = '0;
    summary_measure = 0;
    s_sum_tvalid = 0;
    s_sum_tdata = '0;
    s_sum_tlast = 0;
    s_sum_tuser = '0;
  end

  // Beats are held through a reset, so the block is offered a beat while its
  // reset is asserted and again in the first cycle after it ends.
  always @(posedge clk) begin
    if (notice_accepted) begin
      notices_seen++;
    end

    if (holding && s_sum_tvalid && s_sum_tready) begin
      holding = 0;
    end

    if (!holding && summary_queue.size() > 0) begin
      if (idle < summary_queue[0].gap) begin
        idle++;
      end else if (notices_seen >= summary_queue[0].notices_before) begin
        beat = summary_queue.pop_front();
        holding = 1;
        idle = 0;
      end
    end

    summary_busy = holding || summary_queue.size() > 0;
    s_sum_tvalid <= holding;
    if (holding) begin
      s_sum_tdata <= beat.data;
      s_sum_tlast <= beat.last;
      s_sum_tuser <= beat.user;
      summary_measure <= beat.measure;
    end
  end

endmodule
