// Shift of a pseudo-random pattern through every scan chain of the stitched netlist.
`timescale 1ns/1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam real SHIFT_PERIOD = 10.0;
  localparam int PATTERN_BITS = 96;

  // The clocks run at the same period with a phase apart, since they are unrelated.
  logic [CLOCKS-1:0] shift_clock = '0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  `include "dut.svh"

  for (genvar c = 0; c < CLOCKS; c++) begin : gen_clock
    initial begin
      #(SHIFT_PERIOD * c / (2 * CLOCKS));
      forever #(SHIFT_PERIOD / 2) shift_clock[c] = ~shift_clock[c];
    end
  end

  // CHAINS
  // Each bit goes in while the chain's clock is low. After as many rising edges as the
  // chain has flops it must appear at scan_out, inverted when the chain holds an odd
  // number of inverting elements. Earlier samples hold the unknown start state.
  int failed_chains = 0;
  int finished_chains = 0;

  for (genvar i = 0; i < CHAINS; i++) begin : gen_chain
    localparam int LENGTH = CHAIN_LENGTH[i];
    localparam int CLOCK = CHAIN_CLOCK[i];

    logic pattern [LENGTH + PATTERN_BITS];
    int mismatches = 0;

    initial begin
      logic [31:0] state;
      logic expected;

      state = 32'h9E37_79B9 ^ (i * 32'h0101_0101 + 1);
      for (int k = 0; k < LENGTH + PATTERN_BITS; k++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[k] = state[0];
      end

      for (int shifted = 0; shifted < LENGTH + PATTERN_BITS; shifted++) begin
        if (shifted >= LENGTH) begin
          expected = pattern[shifted - LENGTH] ^ 1'(CHAIN_INVERTS[i]);
          if (scan_out[i] !== expected) begin
            mismatches++;
            if (mismatches <= 3) begin
              $display("chain %0d: after %0d shifts scan_out is %b, expected %b", i, shifted, scan_out[i], expected);
            end
          end
        end
        scan_in[i] = pattern[shifted];
        @(posedge shift_clock[CLOCK]);
        @(negedge shift_clock[CLOCK]);
      end

      $display("chain %0d: %0d flops on %s, %s, %0d of %0d bits wrong", i, LENGTH, CLOCK_NAME[CLOCK],
               CHAIN_INVERTS[i] ? "inverting" : "not inverting", mismatches, PATTERN_BITS);
      if (mismatches != 0) begin
        failed_chains++;
      end
      finished_chains++;
    end
  end

  // VERDICT
  initial begin
    wait (finished_chains == CHAINS);
    if (failed_chains != 0) begin
      $error("%0d of %0d chains failed the shift", failed_chains, CHAINS);
      $display("SCAN SHIFT FAIL");
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
