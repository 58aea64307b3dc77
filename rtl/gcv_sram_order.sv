// -----------------------------------------------------------------------------
// gcv_sram_order.sv  Order buffer SRAM, 128 words of 64 bits
// -----------------------------------------------------------------------------

module gcv_sram_order (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data
);

  // A read of the word written in the same cycle returns an undefined value,
  // so callers never read the beat that they are writing.
  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (read_enable),
    .wen_in    (write_enable),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (read_data)
  );

endmodule
