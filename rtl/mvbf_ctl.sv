// Control unit. LOADING and KEEP cross to the core as one held snapshot on a
// four-phase handshake, and the core's sample and line counters cross back
// the same way, continuously. Each end of a handshake is reset while either
// domain is in reset, as far as that end can see, so that a reset of one
// domain alone flushes both ends and the next crossing starts clean.
module mvbf_ctl (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        apb_pclk,
  input  logic        apb_presetn,
  input  logic        scan_en,
  input  logic        scan_mode,

  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        core_reset,
  output logic        cfg_valid,
  output logic [15:0] cfg_loading,
  output logic [15:0] cfg_keep,
  input  logic        stat_sample,
  input  logic        stat_line
);

  logic        apb_reset;
  logic        core_reset_seen;
  logic        apb_reset_seen;
  logic        apb_link_reset;
  logic        core_link_reset;
  logic        held;

  logic [15:0] loading;
  logic [15:0] keep;
  logic        send;
  logic        config_start;
  logic        config_busy;
  logic        config_request;
  logic        config_acknowledge;
  logic [31:0] config_data;
  logic        config_load;

  logic [31:0] samples;
  logic [31:0] lines;
  logic        samples_clk;
  logic        lines_clk;
  logic        status_request;
  logic        status_acknowledge;
  logic [63:0] status_data;
  logic [63:0] status_copy;

  // reset synchronizers
  mvbf_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .reset_n(core_rst_n),
    .scan_mode(scan_mode),
    .reset(core_reset)
  );

  mvbf_reset_sync u_apb_reset_sync (
    .clk(apb_pclk),
    .reset_n(apb_presetn),
    .scan_mode(scan_mode),
    .reset(apb_reset)
  );

  // each domain's reset as the other one sees it
  mvbf_sync u_core_reset_seen (
    .clk(apb_pclk),
    .d(core_reset),
    .q(core_reset_seen)
  );

  mvbf_sync u_apb_reset_seen (
    .clk(core_clk),
    .d(apb_reset),
    .q(apb_reset_seen)
  );

  assign apb_link_reset = apb_reset | core_reset_seen;
  assign core_link_reset = core_reset | apb_reset_seen;

  // registers
  mvbf_ctl_regs u_regs (
    .clk(apb_pclk),
    .scan_en(scan_en),
    .reset(apb_reset),
    .link_reset(apb_link_reset),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .loading(loading),
    .keep(keep),
    .send(send),
    .start(config_start),
    .busy(config_busy),
    .held(held),
    .samples(status_copy[31:0]),
    .lines(status_copy[63:32])
  );

  // configuration crossing
  mvbf_ctl_send #(
    .WIDTH(32)
  ) u_config_send (
    .clk(apb_pclk),
    .scan_en(scan_en),
    .reset(apb_link_reset),
    .send(send),
    .value({keep, loading}),
    .acknowledge(config_acknowledge),
    .request(config_request),
    .data(config_data),
    .start(config_start),
    .busy(config_busy)
  );

  mvbf_ctl_receive #(
    .WIDTH(32)
  ) u_config_receive (
    .clk(core_clk),
    .scan_en(scan_en),
    .reset(core_link_reset),
    .clear(1'b0),
    .request(config_request),
    .value(config_data),
    .acknowledge(config_acknowledge),
    .data({cfg_keep, cfg_loading}),
    .load(config_load)
  );

  // An APB reset leaves the core's set valid, because the crossing that
  // follows its release replaces the set whole.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      cfg_valid <= 1'b0;
    end else begin
      cfg_valid <= cfg_valid | config_load;
    end
  end

  mvbf_sync u_held_sync (
    .clk(apb_pclk),
    .d(cfg_valid),
    .q(held)
  );

  // output counters
  mvbf_clock_gate u_samples_gate (
    .clk(core_clk),
    .enable(stat_sample | core_reset),
    .test_enable(scan_en),
    .gated_clk(samples_clk)
  );

  always_ff @(posedge samples_clk) begin
    if (core_reset) begin
      samples <= 32'd0;
    end else begin
      samples <= samples + 32'd1;
    end
  end

  mvbf_clock_gate u_lines_gate (
    .clk(core_clk),
    .enable(stat_line | core_reset),
    .test_enable(scan_en),
    .gated_clk(lines_clk)
  );

  always_ff @(posedge lines_clk) begin
    if (core_reset) begin
      lines <= 32'd0;
    end else begin
      lines <= lines + 32'd1;
    end
  end

  // status crossing
  mvbf_ctl_send #(
    .WIDTH(64)
  ) u_status_send (
    .clk(core_clk),
    .scan_en(scan_en),
    .reset(core_link_reset),
    .send(1'b1),
    .value({lines, samples}),
    .acknowledge(status_acknowledge),
    .request(status_request),
    .data(status_data),
    .start(),
    .busy()
  );

  mvbf_ctl_receive #(
    .WIDTH(64)
  ) u_status_receive (
    .clk(apb_pclk),
    .scan_en(scan_en),
    .reset(apb_link_reset),
    .clear(apb_reset),
    .request(status_request),
    .value(status_data),
    .acknowledge(status_acknowledge),
    .data(status_copy),
    .load()
  );

endmodule
