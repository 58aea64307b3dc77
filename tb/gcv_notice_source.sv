// -----------------------------------------------------------------------------
// gcv_notice_source.sv  Map-update notice driver for the testbench
// -----------------------------------------------------------------------------

module gcv_notice_source (
  input  logic        clk,
  input  logic        rst_n,
  output logic        s_upd_valid,
  input  logic        s_upd_ready,
  output logic [31:0] s_upd_lba
);

  import gcv_tb_pkg::*;

  notice_t notice;
  bit      holding;
  int      idle;

  initial begin
    holding = 0;
    idle = 0;
    notice = '0;
    s_upd_valid = 0;
    s_upd_lba = '0;
  end

  always @(posedge clk) begin
    if (holding && s_upd_valid && s_upd_ready) begin
      holding = 0;
      if (rst_n) begin
        map_commit(notice.lba, notice.version);
        notices_accepted++;
        notices_by_bank[bank_of(notice.lba)]++;
      end
    end

    if (!holding && notice_queue.size() > 0) begin
      if (idle < notice_queue[0].gap) begin
        idle++;
      end else begin
        notice = notice_queue.pop_front();
        holding = 1;
        idle = 0;
      end
    end

    notice_busy = holding || notice_queue.size() > 0;
    s_upd_valid <= holding;
    if (holding) begin
      s_upd_lba <= notice.lba;
    end
  end

endmodule
