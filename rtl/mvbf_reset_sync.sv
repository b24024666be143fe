module mvbf_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_mode,
  output logic reset
);

  // Assertion is synchronous too, so that the port handshakes that this
  // reset forces low change only on a clock edge.
  logic [1:0] stage;

  always_ff @(posedge clk) begin
    stage <= {stage[0], ~reset_n};
  end

  // test mode takes the reset straight from the port
  assign reset = scan_mode ? ~reset_n : stage[1];

endmodule
