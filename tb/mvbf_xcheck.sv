// Four-state check that no control output of mvbf is unknown after reset
`timescale 1ns/1ps
module mvbf_xcheck;

  import mvbf_pkg::*;

  // The APB clock is offset so that its edges never meet a core edge.
  localparam realtime CORE_HALF = 0.5ns;
  localparam realtime APB_HALF = 5.0ns;
  localparam realtime APB_OFFSET = 0.3ns;

  logic         core_clk = 1'b0;
  logic         apb_pclk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         apb_presetn = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [31:0]  apb_pwdata = '0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire          s_axis_tready;
  wire  [31:0]  m_axis_tdata;
  wire          m_axis_tvalid;
  wire          m_axis_tuser;
  wire          m_axis_tlast;
  wire  [7:0]   scan_out;

  int core_reset_ns = 45;
  int apb_reset_ns = 54;
  int check_cycles = 600;
  int unknowns = 0;
  int errors = 0;
  int checked = 0;
  int reads = 0;
  bit released = 1'b0;
  bit reads_done = 1'b0;

  mvbf dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .s_axis_tdata  (256'd0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .s_axis_tuser  (1'b0),
    .s_axis_tlast  (1'b0),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .apb_pclk      (apb_pclk),
    .apb_presetn   (apb_presetn),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  // clocks
  always #(CORE_HALF) core_clk = ~core_clk;

  initial begin
    #(APB_OFFSET);
    forever #(APB_HALF) apb_pclk = ~apb_pclk;
  end

  // Both resets start at power-up, from an unknown state, and last the
  // specification's minimum low time unless a plusarg asks for longer.
  initial begin
    void'($value$plusargs("core_reset_ns=%d", core_reset_ns));
    void'($value$plusargs("apb_reset_ns=%d", apb_reset_ns));
    void'($value$plusargs("check_cycles=%d", check_cycles));
    fork
      #(core_reset_ns * 1ns) core_rst_n = 1'b1;
      #(apb_reset_ns * 1ns) apb_presetn = 1'b1;
    join
    released = 1'b1;
    $display("mvbf_xcheck: resets released at %0t, core %0d ns, APB %0d ns", $realtime, core_reset_ns,
             apb_reset_ns);
  end

  // control outputs, every core cycle in the middle of the cycle
  task automatic expect_known(string name, bit unknown, string value);
    if (unknown) begin
      unknowns++;
      if (unknowns <= 20) begin
        $display("mvbf_xcheck: FAIL %s is %s at %0t", name, value, $realtime);
      end
    end
  endtask

  initial begin
    wait (released);
    for (int cycle = 0; cycle < check_cycles; cycle++) begin
      @(negedge core_clk);
      expect_known("s_axis_tready", $isunknown(s_axis_tready), $sformatf("%b", s_axis_tready));
      expect_known("m_axis_tvalid", $isunknown(m_axis_tvalid), $sformatf("%b", m_axis_tvalid));
      expect_known("m_axis_tuser", $isunknown(m_axis_tuser), $sformatf("%b", m_axis_tuser));
      expect_known("m_axis_tlast", $isunknown(m_axis_tlast), $sformatf("%b", m_axis_tlast));
      expect_known("apb_pready", $isunknown(apb_pready), $sformatf("%b", apb_pready));
      expect_known("apb_pslverr", $isunknown(apb_pslverr), $sformatf("%b", apb_pslverr));
      expect_known("apb_prdata", $isunknown(apb_prdata), $sformatf("%b", apb_prdata));
      expect_known("scan_out", $isunknown(scan_out), $sformatf("%b", scan_out));
      checked++;
    end
    wait (reads_done);
    if (checked != check_cycles || reads != 6) begin
      $display("mvbf_xcheck: FAIL %0d of %0d cycles checked, %0d reads", checked, check_cycles, reads);
      errors++;
    end
    if (unknowns == 0 && errors == 0) begin
      $display("mvbf_xcheck: PASS, %0d core cycles checked after reset, %0d APB reads", checked, reads);
    end else begin
      $display("mvbf_xcheck: FAIL, %0d unknown samples and %0d other errors in %0d core cycles", unknowns,
               errors, checked);
    end
    $finish;
  end

  initial begin
    #100us;
    $display("mvbf_xcheck: FAIL, no result after 100 us");
    $finish;
  end

  // APB reads, driven away from the APB edges
  task automatic apb_read(logic [11:0] address, logic [31:0] expected, bit error_expected);
    int wait_cycles;

    @(negedge apb_pclk);
    apb_paddr = address;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    @(negedge apb_pclk);
    apb_penable = 1'b1;

    // pready is sampled in the low half before the edge that ends the access
    wait_cycles = 0;
    #(APB_HALF / 2);
    while (apb_pready !== 1'b1 && wait_cycles < 16) begin
      @(negedge apb_pclk);
      #(APB_HALF / 2);
      wait_cycles++;
    end
    if (apb_pready !== 1'b1) begin
      $display("mvbf_xcheck: FAIL the read of 0x%03h got no apb_pready", address);
      errors++;
    end else if (apb_prdata !== expected || apb_pslverr !== error_expected) begin
      $display("mvbf_xcheck: FAIL the read of 0x%03h returned 0x%08h, pslverr %b", address, apb_prdata,
               apb_pslverr);
      errors++;
    end
    reads++;
    @(negedge apb_pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_paddr = '0;
  endtask

  initial begin
    wait (released);
    repeat (8) @(posedge apb_pclk);
    apb_read(ADDR_ID, ID_VALUE, 1'b0);
    apb_read(ADDR_LOADING, 32'(LOADING_RESET), 1'b0);
    apb_read(ADDR_KEEP, 32'(KEEP_RESET), 1'b0);
    apb_read(ADDR_SAMPLES, 32'd0, 1'b0);
    apb_read(ADDR_LINES, 32'd0, 1'b0);
    apb_read(12'h004, 32'd0, 1'b1);
    reads_done = 1'b1;
  end

endmodule
