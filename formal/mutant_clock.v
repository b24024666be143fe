// Formal clock of the mutant proofs
// core_clk toggles at every solver step, so one core cycle is two steps, and
// start is set in the first step only.
module mutant_clock (
  output reg clk,
  output reg start
);

  initial clk = 1'b0;
  initial start = 1'b1;

  always @($global_clock) begin
    clk <= !clk;
    start <= 1'b0;
  end

endmodule
