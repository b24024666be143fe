module mvbf (
  input  logic         core_clk,
  input  logic         core_rst_n,

  // channel input
  input  logic [255:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tuser,
  input  logic         s_axis_tlast,

  // sample output
  output logic [31:0]  m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tuser,
  output logic         m_axis_tlast,

  // registers
  input  logic         apb_pclk,
  input  logic         apb_presetn,
  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // test
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic         core_reset;
  logic         cfg_valid;
  logic [15:0]  cfg_loading;
  logic [15:0]  cfg_keep;

  logic         stage_valid;
  logic [719:0] stage_matrix;
  logic         stage_take;
  logic [127:0] stage_vector;
  logic         stage_first;
  logic         stage_last;
  logic         stage_zero;
  logic [15:0]  stage_keep;

  logic         wgt_ready;
  logic         eig_valid;
  logic [19:0]  eig_data;

  logic         stat_sample;
  logic         stat_line;

  // chains are stitched in the layout
  assign scan_out = 8'h00;

  // ring to covariance unit
  logic [6:0]   ring_head;
  logic [6:0]   ring_tail;
  logic         ring_read;
  logic [5:0]   ring_read_slot;
  logic [511:0] ring_data;
  logic         line_accept;
  logic         line_start;
  logic         line_end;
  logic         line_queue_full;

  mvbf_ctl u_ctl (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .apb_pclk(apb_pclk),
    .apb_presetn(apb_presetn),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .core_reset(core_reset),
    .cfg_valid(cfg_valid),
    .cfg_loading(cfg_loading),
    .cfg_keep(cfg_keep),
    .stat_sample(stat_sample),
    .stat_line(stat_line)
  );

  mvbf_ring u_ring (
    .core_clk(core_clk),
    .core_reset(core_reset),
    .scan_en(scan_en),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .cfg_valid(cfg_valid),
    // ring to covariance unit
    .ring_head(ring_head),
    .ring_tail(ring_tail),
    .ring_read(ring_read),
    .ring_read_slot(ring_read_slot),
    .ring_data(ring_data),
    .line_accept(line_accept),
    .line_start(line_start),
    .line_end(line_end),
    .line_queue_full(line_queue_full)
  );

  mvbf_cov u_cov (
    .core_clk(core_clk),
    .core_reset(core_reset),
    .scan_en(scan_en),
    .cfg_loading(cfg_loading),
    .cfg_keep(cfg_keep),
    // ring to covariance unit
    .ring_head(ring_head),
    .ring_tail(ring_tail),
    .ring_read(ring_read),
    .ring_read_slot(ring_read_slot),
    .ring_data(ring_data),
    .line_accept(line_accept),
    .line_start(line_start),
    .line_end(line_end),
    .line_queue_full(line_queue_full),
    .stage_valid(stage_valid),
    .stage_matrix(stage_matrix),
    .stage_take(stage_take),
    .stage_vector(stage_vector),
    .stage_first(stage_first),
    .stage_last(stage_last),
    .stage_zero(stage_zero),
    .stage_keep(stage_keep)
  );

  mvbf_eig u_eig (
    .core_clk(core_clk),
    .core_reset(core_reset),
    .scan_en(scan_en),
    .stage_valid(stage_valid),
    .stage_matrix(stage_matrix),
    .stage_take(stage_take),
    .wgt_ready(wgt_ready),
    .eig_valid(eig_valid),
    .eig_data(eig_data)
  );

  mvbf_wgt u_wgt (
    .core_clk(core_clk),
    .core_reset(core_reset),
    .scan_en(scan_en),
    .stage_take(stage_take),
    .stage_vector(stage_vector),
    .stage_first(stage_first),
    .stage_last(stage_last),
    .stage_zero(stage_zero),
    .stage_keep(stage_keep),
    .wgt_ready(wgt_ready),
    .eig_valid(eig_valid),
    .eig_data(eig_data),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .stat_sample(stat_sample),
    .stat_line(stat_line)
  );

endmodule
