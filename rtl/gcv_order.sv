// -----------------------------------------------------------------------------
// gcv_order.sv  Order buffer, eight entry-slot SRAMs
// -----------------------------------------------------------------------------

module gcv_order (
  input  logic             clk,

  input  logic             write_enable,
  input  logic [6:0]       write_address,
  input  logic [7:0][63:0] write_data,

  input  logic             read_enable,
  input  logic [6:0]       read_address,
  output logic [7:0][63:0] read_data
);

  // Macro i holds entry i of every beat
  gcv_sram_order u_slot0 (
    .clk           (clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data[0]),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[0])
  );

  gcv_sram_order u_slot1 (
    .clk           (clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data[1]),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[1])
  );

  gcv_sram_order u_slot2 (
    .clk           (clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data[2]),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[2])
  );

  gcv_sram_order u_slot3 (
    .clk           (clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data[3]),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[3])
  );

  gcv_sram_order u_slot4 (
    .clk           (clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data[4]),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[4])
  );

  gcv_sram_order u_slot5 (
    .clk           (clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data[5]),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[5])
  );

  gcv_sram_order u_slot6 (
    .clk           (clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data[6]),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[6])
  );

  gcv_sram_order u_slot7 (
    .clk           (clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data[7]),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[7])
  );

endmodule
