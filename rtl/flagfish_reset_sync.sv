// Three-stage reset synchronizer for one clock domain.
module flagfish_reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic early_reset,
  output logic reset
);

  logic stage1;     // active low, like the pin
  logic stage2;
  logic stage3;

  // Assertion passes all three stages too. The pin then reaches stage1 alone, with no
  // gate in front of it, and every flop of the domain sees a reset aligned to the clock.
  always_ff @(posedge clk) begin
    stage1 <= reset_n;
    stage2 <= stage1;
    stage3 <= stage2;
  end

  assign early_reset = ~stage2;
  assign reset = ~stage3;

endmodule
