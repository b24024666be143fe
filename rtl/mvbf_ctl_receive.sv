// Receiving end of a four-phase crossing, with the last value received
module mvbf_ctl_receive #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             reset,
  input  logic             clear,
  input  logic             request,
  input  logic [WIDTH-1:0] value,
  output logic             acknowledge,
  output logic [WIDTH-1:0] data,
  output logic             load
);

  logic request_sync;
  logic data_clk;

  mvbf_sync u_request_sync (
    .clk(clk),
    .d(request),
    .q(request_sync)
  );

  // handshake
  assign load = request_sync & ~acknowledge & ~reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_sync;
    end
  end

  // received value
  // The load follows the synchronized request, and the sender holds its
  // snapshot from before the request rises until after the acknowledge
  // falls, so the whole word is stable when it is taken.
  mvbf_clock_gate u_data_gate (
    .clk(clk),
    .enable(load | clear),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (clear) begin
      data <= '0;
    end else begin
      data <= value;
    end
  end

endmodule
