// Scan shift of the gate-level netlist, every chain at once
`timescale 1ns/1ps
module mvbf_scan_tb;

  localparam int MAX_CYCLES = 1 << 16;

  logic core_clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;
  logic [7:0] stimulus [MAX_CYCLES];
  string stimulus_file;
  string response_file;
  int cycles;
  int response;

  // Both resets are held inactive and every functional input is held at 0.
  mvbf dut (
    .core_clk      (core_clk),
    .core_rst_n    (1'b1),
    .s_axis_tdata  (256'd0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (),
    .s_axis_tuser  (1'b0),
    .s_axis_tlast  (1'b0),
    .m_axis_tdata  (),
    .m_axis_tvalid (),
    .m_axis_tready (1'b0),
    .m_axis_tuser  (),
    .m_axis_tlast  (),
    .apb_pclk      (apb_pclk),
    .apb_presetn   (1'b1),
    .apb_paddr     (12'd0),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_pwdata    (32'd0),
    .apb_prdata    (),
    .apb_pready    (),
    .apb_pslverr   (),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Each line of the response is scan_out after one more shift edge of both
  // clocks, sampled just before the next edge.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || cycles < 1 || cycles > MAX_CYCLES) begin
      $fatal(1, "mvbf_scan_tb: +cycles=N (1 to %0d) is required", MAX_CYCLES);
    end
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("response=%s", response_file)) begin
      $fatal(1, "mvbf_scan_tb: +stimulus=FILE and +response=FILE are required");
    end
    $readmemb(stimulus_file, stimulus, 0, cycles - 1);
    response = $fopen(response_file, "w");
    if (response == 0) begin
      $fatal(1, "mvbf_scan_tb: cannot write %s", response_file);
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = stimulus[cycle];
      #5;
      core_clk = 1'b1;
      apb_pclk = 1'b1;
      #4;
      $fdisplay(response, "%b", scan_out);
      #1;
      core_clk = 1'b0;
      apb_pclk = 1'b0;
    end
    $fclose(response);
    $display("mvbf_scan_tb: %0d shift cycles", cycles);
    $finish;
  end

endmodule
