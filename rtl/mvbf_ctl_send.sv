// Sending end of a four-phase crossing, with the snapshot that it holds
module mvbf_ctl_send #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             reset,
  input  logic             send,
  input  logic [WIDTH-1:0] value,
  input  logic             acknowledge,
  output logic             request,
  output logic [WIDTH-1:0] data,
  output logic             start,
  output logic             busy
);

  logic acknowledge_sync;
  logic data_clk;

  mvbf_sync u_acknowledge_sync (
    .clk(clk),
    .d(acknowledge),
    .q(acknowledge_sync)
  );

  // handshake
  assign busy = request | acknowledge_sync;
  assign start = send & ~busy & ~reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      request <= 1'b0;
    end else begin
      request <= start | (request & ~acknowledge_sync);
    end
  end

  // snapshot
  // It changes only when a crossing starts, so it is stable whenever the
  // other side can see the request high.
  mvbf_clock_gate u_data_gate (
    .clk(clk),
    .enable(start),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    data <= value;
  end

endmodule
