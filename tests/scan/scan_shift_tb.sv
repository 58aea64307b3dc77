// -----------------------------------------------------------------------------
// scan_shift_tb.sv  Shift known patterns through every scan chain
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam int  PATTERN = 256;
  localparam real HALF    = 5.0;

  logic              clk       = 1'b0;
  logic              ring_clk  = 1'b0;
  logic              scan_en   = 1'b1;
  logic              test_mode = 1'b1;
  logic [CHAINS-1:0] chain_in  = '0;
  logic [CHAINS-1:0] chain_out;

  scan_dut u_dut (
    .clk       (clk),
    .ring_clk  (ring_clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .chain_in  (chain_in),
    .chain_out (chain_out)
  );

  // ---------------------------------------------------------------------------
  // Patterns
  // ---------------------------------------------------------------------------

  // A lone one in zeros, a lone zero in ones, then a pseudo-random stream.
  // Each chain gets its own offsets and seed, so that crossed chains differ.
  bit pattern [CHAINS][PATTERN];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [15:0] lfsr;
      lfsr = 16'hACE1 ^ 16'(chain * 16'h1F35);
      for (int index = 0; index < PATTERN; index++) begin
        if (index < 32) begin
          pattern[chain][index] = (index == 1 + chain % 16);
        end else if (index < 64) begin
          pattern[chain][index] = (index != 33 + chain % 16);
        end else begin
          pattern[chain][index] = lfsr[0];
          lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------

  int mismatches [CHAINS];
  int unknowns   [CHAINS];
  int compared   [CHAINS];

  // Inputs change after the falling edge and outputs are read just ahead of
  // the rising edge. After step bits have entered, the chain's output shows
  // bit (step - length) of its pattern, inverted when its parity is odd.
  task automatic shift(input bit ring);
    int steps;
    steps = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_RING[chain] == ring && CHAIN_LENGTH[chain] + PATTERN > steps) begin
        steps = CHAIN_LENGTH[chain] + PATTERN;
      end
    end

    for (int step = 0; step < steps; step++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        chain_in[chain] = step < PATTERN ? pattern[chain][step] : 1'b0;
      end
      #(HALF - 1.0);

      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        logic expected;
        index = step - CHAIN_LENGTH[chain];
        if (CHAIN_RING[chain] != ring || index < 0 || index >= PATTERN) begin
          continue;
        end
        expected = pattern[chain][index] ^ CHAIN_PARITY[chain];
        compared[chain]++;
        if ($isunknown(chain_out[chain])) begin
          if (unknowns[chain] == 0) begin
            $display("FAIL  chain %0d output is X at bit %0d", chain, index);
          end
          unknowns[chain]++;
        end else if (chain_out[chain] !== expected) begin
          if (mismatches[chain] < 4) begin
            $display("FAIL  chain %0d bit %0d is %b, expected %b", chain, index, chain_out[chain], expected);
          end
          mismatches[chain]++;
        end
      end

      #1.0;
      if (ring) begin
        ring_clk = 1'b1;
      end else begin
        clk = 1'b1;
      end
      #HALF;
      ring_clk = 1'b0;
      clk      = 1'b0;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  logic [CHAINS-1:0] held;
  int               failures;

  initial begin
    #(2.0 * HALF);

    shift(1'b0);

    // The ring clock alone must leave the core chains as they are
    held = chain_out;
    shift(1'b1);

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!CHAIN_RING[chain] && chain_out[chain] !== held[chain]) begin
        $display("FAIL  chain %0d moved while only ring_clk ran", chain);
        failures++;
      end
      if (compared[chain] != PATTERN || mismatches[chain] != 0 || unknowns[chain] != 0) begin
        $display("FAIL  chain %0d (%s, %0d flops, parity %0d): %0d of %0d bits wrong, %0d X",
                 chain, CHAIN_RING[chain] ? "ring_clk" : "clk", CHAIN_LENGTH[chain], CHAIN_PARITY[chain],
                 mismatches[chain], compared[chain], unknowns[chain]);
        failures++;
      end else begin
        $display("PASS  chain %0d (%s, %0d flops, parity %0d): %0d bits", chain,
                 CHAIN_RING[chain] ? "ring_clk" : "clk", CHAIN_LENGTH[chain], CHAIN_PARITY[chain], compared[chain]);
      end
    end

    if (failures > 0) begin
      $error("scan shift: %0d chains failed", failures);
      $display("SCAN SHIFT FAIL");
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
