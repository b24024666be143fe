// Weight unit. The 72-word result stream of a window is reduced as it
// arrives to lc_k, beta_k and g_k, kept in eight-entry shift registers. The
// unit then finds the kept set, divides out the quotients u_k, builds N and D
// one 15-bit digit at a time on the multiply-accumulate and divides N by D
// once. The stream of the next window may come in as soon as N and D are
// formed, while the last division and the output handshake are still going.
module mvbf_wgt
  import mvbf_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         scan_en,

  input  logic         stage_take,
  input  logic [127:0] stage_vector,
  input  logic         stage_first,
  input  logic         stage_last,
  input  logic         stage_zero,
  input  logic [15:0]  stage_keep,

  output logic         wgt_ready,
  input  logic         eig_valid,
  input  logic [19:0]  eig_data,

  output logic [31:0]  m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tuser,
  output logic         m_axis_tlast,

  output logic         stat_sample,
  output logic         stat_line
);

  // local reset
  // The synchronized reset is registered again in every unit, so that the
  // unit's clock gates and port masks see it from a flop close by. keep
  // stops synthesis from merging the units' copies into one flop.
  logic reset;

  (* keep *) always_ff @(posedge core_clk) reset <= core_reset;

  // The port mask has a copy of its own, so that the port sees one gate
  // behind a flop.
  logic port_reset;

  (* keep *) always_ff @(posedge core_clk) port_reset <= core_reset;

  localparam int COLUMNS = 8;
  localparam int BETA_W = ENTRY_W + 3;
  localparam int QUOTIENT_W = 40;
  localparam int LAMBDA_W = ENTRY_W - 1;

  // accumulator group start
  localparam logic [1:0] BASE_ACC = 2'd0;
  localparam logic [1:0] BASE_ZERO = 2'd1;
  localparam logic [1:0] BASE_SHIFT = 2'd2;

  // accumulator group kinds, the upper half of a tag
  localparam logic [1:0] KIND_STREAM = 2'd0;
  localparam logic [1:0] KIND_THRESHOLD = 2'd1;
  localparam logic [1:0] KIND_D = 2'd2;
  localparam logic [1:0] KIND_N = 2'd3;

  // side information of the window that the engine loads

  logic side_clk;
  logic [127:0] side_vector;
  logic [15:0] side_keep;
  logic side_first;
  logic side_last;
  logic side_zero;

  mvbf_clock_gate u_side_gate (
    .clk(core_clk),
    .enable(stage_take | reset),
    .test_enable(scan_en),
    .gated_clk(side_clk)
  );

  always_ff @(posedge side_clk) begin
    side_vector <= stage_vector;
    side_keep <= stage_keep;
    side_first <= stage_first;
    side_last <= stage_last;
    side_zero <= stage_zero;
  end

  // position in the stream, 0 for the eigenvalue and 1 to 8 for the vector

  logic [3:0] position;
  logic [2:0] column;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      position <= '0;
      column <= '0;
    end else if (eig_valid) begin
      if (position == 4'd8) begin
        position <= '0;
        column <= column + 3'd1;
      end else begin
        position <= position + 4'd1;
      end
    end
  end

  // The engine loads its next window, and so pulses stage_take, in the same
  // cycle as the last word of the stream. Each product is therefore issued
  // straight from eig_data, while a[] still belongs to the streamed window.
  logic entry_valid;

  assign entry_valid = eig_valid && position != 4'd0;

  // stream input register for the sums and the eigenvalues

  logic lambda_word;
  logic vector_word;
  logic first_word;
  logic entry_first;
  logic word_clk;
  logic [ENTRY_W-1:0] word;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      lambda_word <= 1'b0;
      vector_word <= 1'b0;
      first_word <= 1'b0;
      entry_first <= 1'b0;
    end else begin
      lambda_word <= eig_valid && position == 4'd0;
      vector_word <= entry_valid;
      first_word <= eig_valid && position == 4'd0 && column == 3'd0;
      entry_first <= eig_valid && position == 4'd1;
    end
  end

  mvbf_clock_gate u_word_gate (
    .clk(core_clk),
    .enable(eig_valid | reset),
    .test_enable(scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= eig_data;
  end

  // clamped eigenvalue and the largest of the window

  logic [LAMBDA_W-1:0] lc;
  logic [LAMBDA_W-1:0] lmax;
  logic lmax_clk;

  assign lc = (word[ENTRY_W-1] || word == '0) ? LAMBDA_W'(1) : word[LAMBDA_W-1:0];

  mvbf_clock_gate u_lmax_gate (
    .clk(core_clk),
    .enable(first_word || (lambda_word && lc > lmax) || reset),
    .test_enable(scan_en),
    .gated_clk(lmax_clk)
  );

  always_ff @(posedge lmax_clk) begin
    lmax <= lc;
  end

  // line flags and keep value of the window in the stream

  logic job_clk;
  logic [15:0] job_keep;
  logic job_first;
  logic job_last;
  logic job_zero;

  mvbf_clock_gate u_job_gate (
    .clk(core_clk),
    .enable(first_word | reset),
    .test_enable(scan_en),
    .gated_clk(job_clk)
  );

  always_ff @(posedge job_clk) begin
    job_keep <= side_keep;
    job_first <= side_first;
    job_last <= side_last;
    job_zero <= side_zero;
  end

  // multiply-accumulate

  logic issue_valid;
  logic signed [22:0] issue_x;
  logic signed [15:0] issue_y;
  logic [1:0] issue_base;
  logic issue_last;
  logic [3:0] issue_tag;
  logic [41:0] mac_acc;
  logic mac_done;
  logic [3:0] mac_tag;

  mvbf_wgt_mac u_mac (
    .clk(core_clk),
    .reset(reset),
    .scan_en(scan_en),
    .issue_valid(issue_valid),
    .issue_x(issue_x),
    .issue_y(issue_y),
    .issue_base(issue_base),
    .issue_last(issue_last),
    .issue_tag(issue_tag),
    .acc(mac_acc),
    .done(mac_done),
    .done_tag(mac_tag)
  );

  // g_k = sat(rne(sum, 18), 20) as the column's last product settles

  logic g_capture;
  logic stream_end;
  logic [20:0] g_rounded;
  logic g_round_up;
  logic [ENTRY_W-1:0] g_value;

  assign g_capture = mac_done && mac_tag[3:2] == KIND_STREAM;
  assign stream_end = g_capture && mac_tag[0];
  assign g_round_up = mac_acc[17] & (mac_acc[18] | (|mac_acc[16:0]));
  assign g_rounded = mac_acc[38:18] + 21'(g_round_up);

  always_comb begin
    if (g_rounded[20] != g_rounded[19]) begin
      g_value = g_rounded[20] ? 20'h80000 : 20'h7FFFF;
    end else begin
      g_value = g_rounded[19:0];
    end
  end

  // post-processing sequence

  typedef enum logic [3:0] {
    IDLE,
    THRESHOLD_LOW,
    THRESHOLD_GAP,
    THRESHOLD_HIGH,
    THRESHOLD_WAIT,
    QUOTIENT_START,
    QUOTIENT_WAIT,
    PASS_ISSUE,
    PASS_GAP,
    PASS_WAIT,
    OUTPUT_START,
    OUTPUT_WAIT,
    DELIVER
  } state_t;

  state_t state;
  logic pass_n;
  logic [1:0] digit;
  logic [2:0] index;
  logic stream_ready;
  logic slots_busy;
  logic divider_done;
  logic out_ready;

  logic store_write;
  logic store_rotate;
  logic store_advance;
  logic release_slots;

  assign store_write = state == QUOTIENT_WAIT && divider_done;
  assign store_rotate = state == PASS_ISSUE;
  assign store_advance = store_write | store_rotate;
  assign release_slots = state == OUTPUT_START;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      state <= IDLE;
      pass_n <= 1'b0;
      digit <= '0;
      index <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (stream_ready) begin
            state <= THRESHOLD_LOW;
          end
        end
        THRESHOLD_LOW: begin
          state <= THRESHOLD_GAP;
        end
        THRESHOLD_GAP: begin
          state <= THRESHOLD_HIGH;
        end
        THRESHOLD_HIGH: begin
          state <= THRESHOLD_WAIT;
        end
        THRESHOLD_WAIT: begin
          if (mac_done && mac_tag == {KIND_THRESHOLD, 2'd1}) begin
            state <= QUOTIENT_START;
            index <= '0;
          end
        end
        QUOTIENT_START: begin
          state <= QUOTIENT_WAIT;
        end
        QUOTIENT_WAIT: begin
          if (divider_done) begin
            index <= index + 3'd1;
            if (index == 3'd7) begin
              state <= PASS_ISSUE;
              pass_n <= 1'b0;
              digit <= '0;
            end else begin
              state <= QUOTIENT_START;
            end
          end
        end
        PASS_ISSUE: begin
          index <= index + 3'd1;
          if (index == 3'd7) begin
            state <= PASS_GAP;
          end
        end
        // The idle issue slot between digit groups lets the high half of the
        // accumulator settle before a group starts from the shifted total.
        PASS_GAP: begin
          if (digit != 2'd2) begin
            state <= PASS_ISSUE;
            digit <= digit + 2'd1;
          end else if (!pass_n) begin
            state <= PASS_ISSUE;
            pass_n <= 1'b1;
            digit <= '0;
          end else begin
            state <= PASS_WAIT;
          end
        end
        PASS_WAIT: begin
          if (mac_done && mac_tag == {KIND_N, 2'd2}) begin
            state <= OUTPUT_START;
          end
        end
        OUTPUT_START: begin
          state <= OUTPUT_WAIT;
        end
        OUTPUT_WAIT: begin
          if (divider_done) begin
            state <= DELIVER;
          end
        end
        // DELIVER, and the unused codes
        default: begin
          if (out_ready) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // The engine may start a stream on the cycle after wgt_ready is seen, so
  // the raw eig_valid marks the slots busy at once.
  always_ff @(posedge core_clk) begin
    if (reset) begin
      stream_ready <= 1'b0;
      slots_busy <= 1'b0;
      wgt_ready <= 1'b0;
    end else begin
      if (stream_end) begin
        stream_ready <= 1'b1;
      end else if (state == IDLE) begin
        stream_ready <= 1'b0;
      end
      if (release_slots) begin
        slots_busy <= 1'b0;
      end else if (eig_valid) begin
        slots_busy <= 1'b1;
      end
      wgt_ready <= release_slots | ~(slots_busy | eig_valid);
    end
  end

  // per-column stores, entry 0 is the head

  logic [QUOTIENT_W-1:0] quotient_store [COLUMNS];
  logic [BETA_W-1:0] beta_store [COLUMNS];
  logic [BETA_W-1:0] beta_body [COLUMNS-1];
  logic [BETA_W-1:0] beta_tail;
  logic [ENTRY_W-1:0] g_store [COLUMNS];
  logic [COLUMNS-1:0] kept_store;
  logic [QUOTIENT_W-1:0] divider_result;
  logic [LAMBDA_W-1:0] lc_head;
  logic kept_value;

  assign lc_head = quotient_store[0][LAMBDA_W-1:0];
  assign kept_value = lc_head > mac_acc[LAMBDA_W:1];

  logic quotient_clk;

  mvbf_clock_gate u_quotient_gate (
    .clk(core_clk),
    .enable(lambda_word | store_advance | reset),
    .test_enable(scan_en),
    .gated_clk(quotient_clk)
  );

  always_ff @(posedge quotient_clk) begin
    for (int k = 0; k < COLUMNS - 1; k++) begin
      quotient_store[k] <= quotient_store[k + 1];
    end
    if (lambda_word) begin
      quotient_store[COLUMNS - 1] <= QUOTIENT_W'(lc);
    end else if (store_write) begin
      quotient_store[COLUMNS - 1] <= divider_result;
    end else begin
      quotient_store[COLUMNS - 1] <= quotient_store[0];
    end
  end

  logic beta_shift_clk;
  logic beta_tail_clk;
  logic [BETA_W-1:0] word_extended;

  assign word_extended = BETA_W'(signed'(word));

  mvbf_clock_gate u_beta_shift_gate (
    .clk(core_clk),
    .enable(entry_first | store_advance | reset),
    .test_enable(scan_en),
    .gated_clk(beta_shift_clk)
  );

  mvbf_clock_gate u_beta_tail_gate (
    .clk(core_clk),
    .enable(vector_word | store_advance | reset),
    .test_enable(scan_en),
    .gated_clk(beta_tail_clk)
  );

  always_ff @(posedge beta_shift_clk) begin
    for (int k = 0; k < COLUMNS - 1; k++) begin
      beta_body[k] <= beta_store[k + 1];
    end
  end

  always_ff @(posedge beta_tail_clk) begin
    if (entry_first) begin
      beta_tail <= word_extended;
    end else if (vector_word) begin
      beta_tail <= beta_tail + word_extended;
    end else begin
      beta_tail <= beta_store[0];
    end
  end

  always_comb begin
    for (int k = 0; k < COLUMNS - 1; k++) begin
      beta_store[k] = beta_body[k];
    end
    beta_store[COLUMNS - 1] = beta_tail;
  end

  logic g_clk;

  mvbf_clock_gate u_g_gate (
    .clk(core_clk),
    .enable(g_capture | store_advance | reset),
    .test_enable(scan_en),
    .gated_clk(g_clk)
  );

  always_ff @(posedge g_clk) begin
    for (int k = 0; k < COLUMNS - 1; k++) begin
      g_store[k] <= g_store[k + 1];
    end
    if (g_capture) begin
      g_store[COLUMNS - 1] <= g_value;
    end else begin
      g_store[COLUMNS - 1] <= g_store[0];
    end
  end

  logic kept_clk;

  mvbf_clock_gate u_kept_gate (
    .clk(core_clk),
    .enable(store_advance | reset),
    .test_enable(scan_en),
    .gated_clk(kept_clk)
  );

  always_ff @(posedge kept_clk) begin
    if (store_write) begin
      kept_store <= {kept_value, kept_store[COLUMNS-1:1]};
    end else begin
      kept_store <= {kept_store[0], kept_store[COLUMNS-1:1]};
    end
  end

  // operands of the multiply-accumulate

  logic [15:0] digit_value;
  logic [QUOTIENT_W-1:0] quotient_head;

  assign quotient_head = quotient_store[0];

  always_comb begin
    case (digit)
      2'd0: digit_value = {1'b0, quotient_head[14:0]};
      2'd1: digit_value = {1'b0, quotient_head[29:15]};
      default: digit_value = {{6{quotient_head[39]}}, quotient_head[39:30]};
    endcase
  end

  always_comb begin
    issue_valid = 1'b0;
    issue_x = '0;
    issue_y = '0;
    issue_base = BASE_ACC;
    issue_last = 1'b0;
    issue_tag = '0;
    if (entry_valid) begin
      issue_valid = 1'b1;
      issue_x = 23'(signed'(eig_data));
      issue_y = side_vector[16 * (position - 4'd1) +: 16];
      issue_base = position == 4'd1 ? BASE_ZERO : BASE_ACC;
      issue_last = position == 4'd8;
      issue_tag = {KIND_STREAM, 1'b0, column == 3'd7};
    end else if (state == THRESHOLD_LOW) begin
      // keep does not fit the signed operand, so keep * lmax is formed as
      // two digits, keep[14:0] * lmax and keep[15] * lmax. The total over
      // 2^16 is the threshold that lc_k must exceed.
      issue_valid = 1'b1;
      issue_x = 23'(lmax);
      issue_y = {1'b0, job_keep[14:0]};
      issue_base = BASE_ZERO;
      issue_last = 1'b1;
      issue_tag = {KIND_THRESHOLD, 2'd0};
    end else if (state == THRESHOLD_HIGH) begin
      issue_valid = 1'b1;
      issue_x = 23'(lmax);
      issue_y = {15'b0, job_keep[15]};
      issue_base = BASE_SHIFT;
      issue_last = 1'b1;
      issue_tag = {KIND_THRESHOLD, 2'd1};
    end else if (state == PASS_ISSUE) begin
      issue_valid = 1'b1;
      issue_x = pass_n ? 23'(signed'(g_store[0])) : beta_store[0];
      issue_y = kept_store[0] ? digit_value : 16'd0;
      if (index != 3'd0) begin
        issue_base = BASE_ACC;
      end else if (digit == 2'd0) begin
        issue_base = BASE_ZERO;
      end else begin
        issue_base = BASE_SHIFT;
      end
      issue_last = index == 3'd7;
      issue_tag = {pass_n ? KIND_N : KIND_D, digit};
    end
  end

  // divider

  logic divider_negative;
  logic divisor_bad;

  mvbf_wgt_div u_div (
    .clk(core_clk),
    .reset(reset),
    .scan_en(scan_en),
    .start_quotient(state == QUOTIENT_START),
    .beta(beta_store[0]),
    .lc(lc_head),
    .start_output(state == OUTPUT_START),
    .acc(mac_acc),
    .load_d_low(mac_done && mac_tag == {KIND_D, 2'd0}),
    .load_d_middle(mac_done && mac_tag == {KIND_D, 2'd1}),
    .load_d_top(mac_done && mac_tag == {KIND_D, 2'd2}),
    .load_n_low(mac_done && mac_tag == {KIND_N, 2'd0}),
    .load_n_middle(mac_done && mac_tag == {KIND_N, 2'd1}),
    .load_n_top(mac_done && mac_tag == {KIND_N, 2'd2}),
    .done(divider_done),
    .result(divider_result),
    .negative(divider_negative),
    .divisor_bad(divisor_bad)
  );

  // flags of the sample in the divider, taken as the slots are released

  logic sample_clk;
  logic sample_first;
  logic sample_last;
  logic sample_zero;

  mvbf_clock_gate u_sample_gate (
    .clk(core_clk),
    .enable(release_slots | reset),
    .test_enable(scan_en),
    .gated_clk(sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    sample_first <= job_first;
    sample_last <= job_last;
    sample_zero <= job_zero | divisor_bad;
  end

  // y = sat(result, 24), or 0 for a zero window or D <= 0. When N / 2^15
  // is not below D the first quotient bit is 1 and the result is past 2^32,
  // so the range check also saturates the quotients that ran out of bits.

  logic [OUT_W-1:0] sample;
  logic in_range;

  assign in_range = (&divider_result[39:OUT_W-1]) | ~(|divider_result[39:OUT_W-1]);

  always_comb begin
    if (sample_zero) begin
      sample = '0;
    end else if (!in_range) begin
      sample = divider_negative ? {1'b1, {(OUT_W-1){1'b0}}} : {1'b0, {(OUT_W-1){1'b1}}};
    end else begin
      sample = divider_result[OUT_W-1:0];
    end
  end

  // output register

  mvbf_wgt_out u_out (
    .clk(core_clk),
    .reset(reset),
    .port_reset(port_reset),
    .scan_en(scan_en),
    .in_valid(state == DELIVER),
    .in_sample(sample),
    .in_first(sample_first),
    .in_last(sample_last),
    .in_ready(out_ready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .stat_sample(stat_sample),
    .stat_line(stat_line)
  );

endmodule
