// Sample output register with a skid buffer, so that m_axis_tready reaches
// only the port flops and the unit sees a registered ready.
module mvbf_wgt_out (
  input  logic        clk,
  input  logic        reset,
  input  logic        port_reset,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic [23:0] in_sample,
  input  logic        in_first,
  input  logic        in_last,
  output logic        in_ready,

  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tuser,
  output logic        m_axis_tlast,

  output logic        stat_sample,
  output logic        stat_line
);

  logic skid_valid;
  logic [23:0] skid_sample;
  logic skid_first;
  logic skid_last;

  logic [23:0] port_sample;
  logic port_first;
  logic port_last;

  logic port_valid;
  logic accept;
  logic port_source;
  logic port_idle_load;

  // The valid flop clears one edge after the reset asserts, so the reset
  // also masks the port in that first cycle.
  assign m_axis_tvalid = port_valid & ~port_reset;

  assign in_ready = ~skid_valid;
  assign accept = in_valid & ~skid_valid;
  assign port_source = skid_valid | accept;
  assign port_idle_load = (~port_valid & port_source) | reset;

  // handshake flags

  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid <= 1'b0;
      skid_valid <= 1'b0;
      stat_sample <= 1'b0;
      stat_line <= 1'b0;
    end else begin
      port_valid <= (port_valid & ~m_axis_tready) | port_source;
      skid_valid <= port_source & port_valid & ~m_axis_tready;
      stat_sample <= port_valid & m_axis_tready;
      stat_line <= port_valid & m_axis_tready & port_last;
    end
  end

  // skid buffer

  logic skid_clk;

  mvbf_clock_gate u_skid_gate (
    .clk(clk),
    .enable(accept | reset),
    .test_enable(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_sample <= in_sample;
    skid_first <= in_first;
    skid_last <= in_last;
  end

  // port register, cleared by reset so that no unknown reaches the port

  logic port_clk;

  mvbf_clock_gate u_port_gate (
    .clk(clk),
    .enable((m_axis_tready & port_source) | port_idle_load),
    .test_enable(scan_en),
    .gated_clk(port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (reset) begin
      port_sample <= '0;
      port_first <= 1'b0;
      port_last <= 1'b0;
    end else if (skid_valid) begin
      port_sample <= skid_sample;
      port_first <= skid_first;
      port_last <= skid_last;
    end else begin
      port_sample <= in_sample;
      port_first <= in_first;
      port_last <= in_last;
    end
  end

  assign m_axis_tdata = {{8{port_sample[23]}}, port_sample};
  assign m_axis_tuser = port_first;
  assign m_axis_tlast = port_last;

endmodule
