// Covariance unit. For each new depth it reloads a 32-channel shift register
// from the ring once per group and runs four MACs over nine groups of 25
// subarray positions, then writes the 36 terms to the window store (u_win0
// holds even term numbers, u_win1 odd ones, 18 words per depth slot and ten
// slots). For each output depth it sums the diagonal terms of the window,
// forms the loading and the shift, and once the staging register is free it
// sums every term, scales it into the staging register and forms the
// averaged vector from a ring read of the output depth on the same MACs.
module mvbf_cov (
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         scan_en,

  input  logic [15:0]  cfg_loading,
  input  logic [15:0]  cfg_keep,

  input  logic [6:0]   ring_head,
  output logic [6:0]   ring_tail,
  output logic         ring_read,
  output logic [5:0]   ring_read_slot,
  input  logic [511:0] ring_data,
  input  logic         line_accept,
  input  logic         line_start,
  input  logic         line_end,
  output logic         line_queue_full,

  output logic         stage_valid,
  output logic [719:0] stage_matrix,
  input  logic         stage_take,
  output logic [127:0] stage_vector,
  output logic         stage_first,
  output logic         stage_last,
  output logic         stage_zero,
  output logic [15:0]  stage_keep
);

  // local reset
  // The synchronized reset is registered again in every unit, so that the
  // unit's clock gates and port masks see it from a flop close by. keep
  // stops synthesis from merging the units' copies into one flop.
  logic reset;

  (* keep *) always_ff @(posedge core_clk) reset <= core_reset;

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] COVARIANCE = 3'd1;
  localparam logic [2:0] TRACE = 3'd2;
  localparam logic [2:0] FILL = 3'd3;

  localparam logic [1:0] MAC_OFF = 2'd0;
  localparam logic [1:0] MAC_READ = 2'd1;
  localparam logic [1:0] MAC_LOAD = 2'd2;
  localparam logic [1:0] MAC_ISSUE = 2'd3;

  localparam logic [15:0] AVERAGE_SCALE = 16'd2621;

  // term (i, j) is number ROW_START[i] + j
  localparam logic [47:0] ROW_START = {6'd28, 6'd27, 6'd25, 6'd22, 6'd18, 6'd13, 6'd7, 6'd0};

  // diagonal terms by word offset, even ones in u_win0 and odd ones in u_win1
  localparam logic [19:0] DIAGONAL0 = {5'd15, 5'd13, 5'd4, 5'd0};
  localparam logic [19:0] DIAGONAL1 = {5'd17, 5'd16, 5'd10, 5'd7};

  // Four MACs cover row pairs (0, 7), (1, 6), (2, 5) and (3, 4) of the upper
  // triangle in nine groups, and group 8 - mac onwards is the second row.
  function automatic logic [2:0] term_row(input logic [1:0] mac, input logic [3:0] group);
    if (group < 4'd8 - {2'd0, mac}) begin
      return {1'b0, mac};
    end
    return 3'd7 - {1'b0, mac};
  endfunction

  function automatic logic [2:0] term_column(input logic [1:0] mac, input logic [3:0] group);
    if (group < 4'd8 - {2'd0, mac}) begin
      return {1'b0, mac} + group[2:0];
    end
    return group[2:0] - 3'd1;
  endfunction

  function automatic logic [5:0] term_number(input logic [1:0] mac, input logic [3:0] group);
    return ROW_START[6*term_row(mac, group) +: 6] + {3'd0, term_column(mac, group)};
  endfunction

  function automatic logic [3:0] slot_wrap(input logic [3:0] slot);
    return (slot >= 4'd10) ? slot - 4'd10 : slot;
  endfunction

  function automatic logic [7:0] slot_base(input logic [3:0] slot);
    return {slot, 4'd0} + {3'd0, slot, 1'b0};
  endfunction

  // sequencer
  logic [2:0]   phase;
  logic         sequence_clk;
  logic [6:0]   tail;
  logic [2:0]   lead;
  logic [2:0]   behind;
  logic         ended;
  logic [3:0]   window_slot;
  logic         scale_ready;
  logic         depth_last;
  logic [3:0]   depth_slot;

  logic [6:0]   depth_pointer;
  logic         depth_ready;
  logic         window_ready;
  logic         stage_free;
  logic         start_covariance;
  logic         start_trace;
  logic         start_fill;
  logic         covariance_done;
  logic         trace_done;
  logic         fill_done;
  logic         line_done;
  logic [3:0]   window_first;
  logic [3:0]   window_count;

  // line queue
  logic [15:0]  line_loading;
  logic [15:0]  line_keep;
  logic [6:0]   line_last_pointer;
  logic         line_closed;

  // MAC issue
  logic [1:0]   mac_state;
  logic [4:0]   mac_position;
  logic [3:0]   mac_group;
  logic         mac_vector;
  logic [5:0]   mac_slot;
  logic         mac_clk;
  logic         mac_issue;
  logic         mac_last_group;
  logic         read_pending;

  logic [31:0][15:0] channel;
  logic [7:0][15:0] tap;
  logic         channel_clk;

  logic         operand_first;
  logic         operand_last;
  logic [3:0]   operand_group;
  logic         operand_valid;
  logic         product_valid;
  logic         product_first;
  logic         product_last;
  logic [3:0]   product_group;
  logic         sum_last;
  logic [3:0]   sum_group;
  logic         result_ready;
  logic [3:0]   result_group;
  logic         tag_clk;
  logic         result_tag_clk;

  logic [3:0][15:0] operand_a;
  logic [3:0][15:0] operand_b;
  logic [3:0][37:0] result;

  // MAC results
  logic         drain_active;
  logic [1:0]   drain_index;
  logic [5:0]   drain_term;
  logic [37:0]  drain_result;
  logic [36:0]  drain_sum;
  logic [36:0]  drained;
  logic         drain_clk;
  logic         write_term;
  logic         vector_shift;

  // window store
  logic [1:0]   win_enable;
  logic [1:0]   win_write;
  logic [1:0][7:0] win_address;
  logic [63:0]  win_write_data;
  logic [1:0][63:0] win_read_data;

  // window reads
  logic         read_active;
  logic         read_trace;
  logic [4:0]   read_outer;
  logic [3:0]   read_inner;
  logic [3:0]   read_slot;
  logic [3:0]   read_first_slot;
  logic [3:0]   read_count;
  logic         read_clk;
  logic         read_step_last;
  logic         read_end;
  logic         read_mask;
  logic [1:0][4:0] read_offset;
  logic [1:0][7:0] read_address;
  logic [1:0]   read_diagonal;
  logic         read_first;
  logic         read_last;

  logic [7:0]   late_address;
  logic         late_enable;
  logic         late_valid;
  logic         late_mask;
  logic         late_first;
  logic         late_last;
  logic         late_diagonal;

  // per stream: address stage, SRAM stage and data stage tags
  logic [2:0][1:0] tag_valid;
  logic [2:0][1:0] tag_mask;
  logic [2:0][1:0] tag_first;
  logic [2:0][1:0] tag_last;
  logic [2:0][1:0] tag_diagonal;

  logic [1:0][43:0] sum_start;
  logic [1:0][43:0] sum_addend;
  logic [1:0][43:0] sum_partial;
  logic [1:0]   sum_carry;
  logic [43:0]  sum_chosen;
  logic         sum_select;
  logic [43:0]  total;
  logic         total_clk;
  logic         total_valid;
  logic         trace_folded;
  logic [1:0]   sum_done;
  logic         sum_fold;
  logic         trace_ready;

  // loading and scaling
  logic         load_done;
  logic [40:0]  extra;
  logic         scale_up;
  logic [4:0]   scale_shift;
  logic         zero;
  logic         entry_valid;
  logic [19:0]  entry;

  // staging
  logic [5:0]   fill_entries;
  logic [3:0]   fill_vectors;
  logic         matrix_clk;
  logic         vector_clk;
  logic         side_clk;
  logic         fill_clk;

  // line queue
  mvbf_cov_queue u_queue (
    .core_clk(core_clk),
    .core_reset(reset),
    .scan_en(scan_en),
    .cfg_loading(cfg_loading),
    .cfg_keep(cfg_keep),
    .line_accept(line_accept),
    .line_start(line_start),
    .line_end(line_end),
    .ring_head(ring_head),
    .pop(line_done),
    .full(line_queue_full),
    .loading(line_loading),
    .keep(line_keep),
    .last_pointer(line_last_pointer),
    .closed(line_closed)
  );

  // sequencer decisions
  // lead counts the depths from d on whose terms are stored, behind those
  // before d in the window, so the window of d spans behind + lead slots.
  assign depth_pointer = tail + {4'd0, lead};
  assign depth_ready = ~ended & (lead != 3'd5) & (depth_pointer != ring_head);
  assign window_ready = (lead != 3'd0) & ((lead == 3'd5) | ended);
  assign stage_free = ~stage_valid | stage_take;

  assign start_covariance = (phase == IDLE) & ~window_ready & depth_ready;
  assign start_trace = (phase == IDLE) & window_ready & ~scale_ready;
  assign start_fill = (phase == IDLE) & window_ready & scale_ready & stage_free;

  assign window_first = (window_slot >= {1'b0, behind}) ? window_slot - {1'b0, behind} : window_slot + 4'd10 - {1'b0, behind};
  assign window_count = {1'b0, behind} + {1'b0, lead};
  assign line_done = fill_done & ended & (lead == 3'd1);
  assign ring_tail = tail;

  mvbf_clock_gate u_sequence_gate (
    .clk(core_clk),
    .enable((phase == IDLE) | covariance_done | trace_done | fill_done | reset),
    .test_enable(scan_en),
    .gated_clk(sequence_clk)
  );

  always_ff @(posedge sequence_clk) begin
    if (reset) begin
      phase <= IDLE;
      tail <= 7'd0;
      lead <= 3'd0;
      behind <= 3'd0;
      ended <= 1'b0;
      window_slot <= 4'd0;
      scale_ready <= 1'b0;
    end else begin
      if (start_covariance) begin
        phase <= COVARIANCE;
        depth_last <= line_closed & (depth_pointer == line_last_pointer);
        depth_slot <= slot_wrap(window_slot + {1'b0, lead});
      end
      if (start_trace) begin
        phase <= TRACE;
      end
      if (start_fill) begin
        phase <= FILL;
      end
      if (covariance_done) begin
        phase <= IDLE;
        lead <= lead + 3'd1;
        ended <= depth_last;
      end
      if (trace_done) begin
        phase <= IDLE;
        scale_ready <= 1'b1;
      end
      if (fill_done) begin
        phase <= IDLE;
        scale_ready <= 1'b0;
        tail <= tail + 7'd1;
        window_slot <= slot_wrap(window_slot + 4'd1);
        lead <= lead - 3'd1;
        if (line_done) begin
          behind <= 3'd0;
          ended <= 1'b0;
        end else if (behind != 3'd4) begin
          behind <= behind + 3'd1;
        end
      end
    end
  end

  // MAC issue
  // A run is a read of one ring slot, a cycle for the shift register to
  // load, then 25 positions per group. The next group's read is issued two
  // positions before the end, so the register reloads without a gap.
  assign mac_issue = mac_state == MAC_ISSUE;
  assign mac_last_group = mac_group == (mac_vector ? 4'd10 : 4'd8);
  assign ring_read = (mac_state == MAC_READ) | (mac_issue & (mac_position == 5'd23) & ~mac_last_group);
  assign ring_read_slot = mac_slot;

  mvbf_clock_gate u_mac_gate (
    .clk(core_clk),
    .enable(start_covariance | start_fill | (mac_state != MAC_OFF) | reset),
    .test_enable(scan_en),
    .gated_clk(mac_clk)
  );

  always_ff @(posedge mac_clk) begin
    if (reset) begin
      mac_state <= MAC_OFF;
      mac_position <= 5'd0;
      read_pending <= 1'b0;
    end else begin
      read_pending <= ring_read;
      case (mac_state)
        MAC_OFF: begin
          mac_state <= MAC_READ;
          mac_position <= 5'd0;
          mac_vector <= start_fill;
          mac_group <= start_fill ? 4'd9 : 4'd0;
          mac_slot <= start_fill ? tail[5:0] : depth_pointer[5:0];
        end
        MAC_READ: begin
          mac_state <= MAC_LOAD;
        end
        MAC_LOAD: begin
          mac_state <= MAC_ISSUE;
        end
        default: begin
          mac_position <= mac_position + 5'd1;
          if (mac_position == 5'd24) begin
            mac_position <= 5'd0;
            mac_group <= mac_group + 4'd1;
            if (mac_last_group) begin
              mac_state <= MAC_OFF;
            end
          end
        end
      endcase
    end
  end

  // channel shift register
  // Position p holds channel p + l at subarray position l. Only positions 0
  // to 7 are read, and they stay valid through l = 24.
  mvbf_clock_gate u_channel_gate (
    .clk(core_clk),
    .enable(read_pending | mac_issue | reset),
    .test_enable(scan_en),
    .gated_clk(channel_clk)
  );

  always_ff @(posedge channel_clk) begin
    channel <= read_pending ? ring_data : {ring_data[511:496], channel[31:1]};
  end

  // operand taps
  assign tap = channel[7:0];

  // MAC n reads taps n to 7 only, so its B operand is a mux of 8 - n taps.
  for (genvar n = 0; n < 4; n++) begin : g_taps
    logic             second_row;
    logic [2:0]       column;
    logic [7-n:0][15:0] reach;

    assign second_row = mac_group >= 4'(8 - n);
    assign column = second_row ? mac_group[2:0] - 3'd1 - 3'(n) : mac_group[2:0];
    assign reach = tap[7:n];

    always_comb begin
      if (mac_vector) begin
        operand_a[n] = AVERAGE_SCALE;
        operand_b[n] = (mac_group == 4'd10) ? tap[n+4] : tap[n];
      end else begin
        operand_a[n] = second_row ? tap[7-n] : tap[n];
        operand_b[n] = reach[column];
      end
    end
  end

  // MAC tags, shared by the four MACs
  always_ff @(posedge core_clk) begin
    if (reset) begin
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
      sum_last <= 1'b0;
      result_ready <= 1'b0;
    end else begin
      operand_valid <= mac_issue;
      product_valid <= operand_valid;
      sum_last <= product_valid & product_last;
      result_ready <= sum_last;
    end
  end

  mvbf_clock_gate u_tag_gate (
    .clk(core_clk),
    .enable(mac_issue | operand_valid | product_valid | reset),
    .test_enable(scan_en),
    .gated_clk(tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    operand_first <= mac_position == 5'd0;
    operand_last <= mac_position == 5'd24;
    operand_group <= mac_group;
    product_first <= operand_first;
    product_last <= operand_last;
    product_group <= operand_group;
    sum_group <= product_group;
  end

  mvbf_clock_gate u_result_tag_gate (
    .clk(core_clk),
    .enable(sum_last | reset),
    .test_enable(scan_en),
    .gated_clk(result_tag_clk)
  );

  always_ff @(posedge result_tag_clk) begin
    result_group <= sum_group;
  end

  for (genvar n = 0; n < 4; n++) begin : g_mac
    mvbf_cov_mac u_mac (
      .core_clk(core_clk),
      .core_reset(reset),
      .scan_en(scan_en),
      .operand_load(mac_issue),
      .operand_a(operand_a[n]),
      .operand_b(operand_b[n]),
      .product_load(operand_valid),
      .accumulate(product_valid),
      .first(product_first),
      .round(mac_vector),
      .result_load(sum_last),
      .result(result[n])
    );
  end

  // MAC results, one a cycle after each group
  // Each result takes its carry here, then goes to the window store for a
  // covariance group or into the averaged vector.
  assign drain_term = term_number(drain_index, result_group);
  assign drain_result = result[drain_index];
  assign drain_sum = {drain_result[36:19] + {17'd0, drain_result[37]}, drain_result[18:0]};
  assign covariance_done = drain_active & (drain_index == 2'd3) & (result_group == 4'd8);

  always_ff @(posedge core_clk) begin
    if (reset) begin
      drain_active <= 1'b0;
      drain_index <= 2'd0;
      vector_shift <= 1'b0;
    end else begin
      if (result_ready) begin
        drain_active <= 1'b1;
      end else if (drain_index == 2'd3) begin
        drain_active <= 1'b0;
      end
      if (drain_active) begin
        drain_index <= drain_index + 2'd1;
      end
      vector_shift <= drain_active & mac_vector;
    end
  end

  mvbf_clock_gate u_drain_gate (
    .clk(core_clk),
    .enable(drain_active | reset),
    .test_enable(scan_en),
    .gated_clk(drain_clk)
  );

  always_ff @(posedge drain_clk) begin
    drained <= drain_sum;
  end

  assign write_term = drain_active & ~mac_vector;

  // window reads
  // Stream 0 reads u_win0 and stream 1 reads u_win1 one cycle later, so the
  // two sums of a word pair reach the scaling stage one after the other.
  assign read_step_last = read_inner == 4'd8;
  assign read_mask = read_inner < read_count;
  assign read_first = (read_inner == 4'd0) & (~read_trace | (read_outer == 5'd0));
  assign read_last = read_step_last & (~read_trace | (read_outer == 5'd3));
  assign read_end = read_step_last & (read_outer == (read_trace ? 5'd3 : 5'd17));

  always_comb begin
    if (read_trace) begin
      read_offset[0] = DIAGONAL0[5*read_outer[1:0] +: 5];
      read_offset[1] = DIAGONAL1[5*read_outer[1:0] +: 5];
      read_diagonal[0] = 1'b0;
      read_diagonal[1] = 1'b0;
    end else begin
      read_offset[0] = read_outer;
      read_offset[1] = read_outer;
      read_diagonal[0] = (read_outer == 5'd0) | (read_outer == 5'd4) | (read_outer == 5'd13) | (read_outer == 5'd15);
      read_diagonal[1] = (read_outer == 5'd7) | (read_outer == 5'd10) | (read_outer == 5'd16) | (read_outer == 5'd17);
    end
    read_address[0] = slot_base(read_slot) + {3'd0, read_offset[0]};
    read_address[1] = slot_base(read_slot) + {3'd0, read_offset[1]};
  end

  mvbf_clock_gate u_read_gate (
    .clk(core_clk),
    .enable(start_trace | start_fill | read_active | reset),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (reset) begin
      read_active <= 1'b0;
    end else if (!read_active) begin
      read_active <= 1'b1;
      read_trace <= start_trace;
      read_outer <= 5'd0;
      read_inner <= 4'd0;
      read_slot <= window_first;
      read_first_slot <= window_first;
      read_count <= window_count;
    end else begin
      read_inner <= read_inner + 4'd1;
      read_slot <= slot_wrap(read_slot + 4'd1);
      if (read_step_last) begin
        read_inner <= 4'd0;
        read_slot <= read_first_slot;
        read_outer <= read_outer + 5'd1;
        if (read_end) begin
          read_active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    late_address <= read_address[1];
    late_enable <= read_active & read_mask;
    late_mask <= read_mask;
    late_first <= read_first & read_active;
    late_last <= read_last;
    late_diagonal <= read_diagonal[1];
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      late_valid <= 1'b0;
      tag_valid[0] <= 2'd0;
      tag_valid[1] <= 2'd0;
      tag_valid[2] <= 2'd0;
    end else begin
      late_valid <= read_active;
      tag_valid[0] <= {late_valid, read_active};
      tag_valid[1] <= tag_valid[0];
      tag_valid[2] <= tag_valid[1];
    end
  end

  always_ff @(posedge core_clk) begin
    tag_mask[0] <= {late_mask, read_mask};
    tag_first[0] <= {late_first, read_first & read_active};
    tag_last[0] <= {late_last, read_last};
    tag_diagonal[0] <= {late_diagonal, read_diagonal[0]};
    for (int s = 1; s < 3; s++) begin
      tag_mask[s] <= tag_mask[s-1];
      tag_first[s] <= tag_first[s-1];
      tag_last[s] <= tag_last[s-1];
      tag_diagonal[s] <= tag_diagonal[s-1];
    end
  end

  // window store
  // Term writes and window reads never share a cycle, because the last term
  // write of a depth is issued before the sequencer can start a window's reads.
  always_ff @(posedge core_clk) begin
    if (reset) begin
      win_enable[0] <= 1'b0;
      win_enable[1] <= 1'b0;
      win_write[0] <= 1'b0;
      win_write[1] <= 1'b0;
    end else begin
      win_enable[0] <= (write_term & ~drain_term[0]) | (read_active & read_mask);
      win_enable[1] <= (write_term & drain_term[0]) | late_enable;
      win_write[0] <= write_term & ~drain_term[0];
      win_write[1] <= write_term & drain_term[0];
    end
  end

  always_ff @(posedge core_clk) begin
    win_address[0] <= write_term ? slot_base(depth_slot) + {3'd0, drain_term[5:1]} : read_address[0];
    win_address[1] <= write_term ? slot_base(depth_slot) + {3'd0, drain_term[5:1]} : late_address;
  end

  assign win_write_data = {27'd0, drained};

  mvbf_sram_window u_win0 (
    .clk(core_clk),
    .enable(win_enable[0]),
    .write(win_write[0]),
    .address(win_address[0]),
    .write_data(win_write_data),
    .read_data(win_read_data[0])
  );

  mvbf_sram_window u_win1 (
    .clk(core_clk),
    .enable(win_enable[1]),
    .write(win_write[1]),
    .address(win_address[1]),
    .write_data(win_write_data),
    .read_data(win_read_data[1])
  );

  // window sums
  // Reads beyond the end of a clipped window are not issued, and the sums
  // hold through those cycles.
  for (genvar s = 0; s < 2; s++) begin : g_sum
    logic        data_clk;
    logic [36:0] data;
    logic [43:0] term;

    mvbf_clock_gate u_data_gate (
      .clk(core_clk),
      .enable((tag_valid[1][s] & tag_mask[1][s]) | reset),
      .test_enable(scan_en),
      .gated_clk(data_clk)
    );

    always_ff @(posedge data_clk) begin
      data <= win_read_data[s][36:0];
    end

    assign term = {{7{data[36]}}, data};
    assign sum_start[s] = tag_diagonal[2][s] ? {3'd0, extra} : 44'd0;
  end

  assign sum_addend[0] = sum_fold ? total : g_sum[0].term;
  assign sum_addend[1] = g_sum[1].term;

  mvbf_cov_sum u_sum0 (
    .core_clk(core_clk),
    .core_reset(reset),
    .scan_en(scan_en),
    .accumulate((tag_valid[2][0] & tag_mask[2][0]) | sum_fold),
    .first(tag_first[2][0]),
    .start(sum_start[0]),
    .addend(sum_addend[0]),
    .sum(sum_partial[0]),
    .carry(sum_carry[0])
  );

  mvbf_cov_sum u_sum1 (
    .core_clk(core_clk),
    .core_reset(reset),
    .scan_en(scan_en),
    .accumulate(tag_valid[2][1] & tag_mask[2][1]),
    .first(tag_first[2][1]),
    .start(sum_start[1]),
    .addend(sum_addend[1]),
    .sum(sum_partial[1]),
    .carry(sum_carry[1])
  );

  // totals
  // One carry resolution serves both sums, which finish a cycle apart, and
  // its result is registered. The trace pass then adds the second stream's
  // total into the first and takes the first's total as the trace.
  always_ff @(posedge core_clk) begin
    if (reset) begin
      sum_done <= 2'd0;
      total_valid <= 1'b0;
      sum_fold <= 1'b0;
      trace_folded <= 1'b0;
      trace_ready <= 1'b0;
    end else begin
      sum_done <= tag_valid[2] & tag_last[2];
      total_valid <= |sum_done & ~read_trace;
      sum_fold <= sum_done[1] & read_trace;
      trace_folded <= sum_fold;
      trace_ready <= trace_folded;
    end
  end

  assign sum_select = sum_done[1];
  assign sum_chosen = sum_select ? sum_partial[1] : sum_partial[0];

  mvbf_clock_gate u_total_gate (
    .clk(core_clk),
    .enable(|sum_done | trace_folded | reset),
    .test_enable(scan_en),
    .gated_clk(total_clk)
  );

  always_ff @(posedge total_clk) begin
    total <= {sum_chosen[43:22] + {21'd0, sum_carry[sum_select]}, sum_chosen[21:0]};
  end

  // loading and shift
  mvbf_cov_load u_load (
    .core_clk(core_clk),
    .core_reset(reset),
    .scan_en(scan_en),
    .start(trace_ready),
    .trace(total),
    .loading(line_loading),
    .done(load_done),
    .extra(extra),
    .scale_up(scale_up),
    .shift(scale_shift),
    .zero(zero)
  );

  assign trace_done = load_done;

  // scaling
  mvbf_cov_scale u_scale (
    .core_clk(core_clk),
    .core_reset(reset),
    .scan_en(scan_en),
    .scale_up(scale_up),
    .shift(scale_shift),
    .value_valid(total_valid),
    .value(total[40:0]),
    .entry_valid(entry_valid),
    .entry(entry)
  );

  // staging register
  mvbf_clock_gate u_matrix_gate (
    .clk(core_clk),
    .enable(entry_valid | reset),
    .test_enable(scan_en),
    .gated_clk(matrix_clk)
  );

  always_ff @(posedge matrix_clk) begin
    stage_matrix <= {entry, stage_matrix[719:20]};
  end

  // averaged vector, rne(2621 * sum, 16) from sums that start at 2^15
  mvbf_clock_gate u_vector_gate (
    .clk(core_clk),
    .enable(vector_shift | reset),
    .test_enable(scan_en),
    .gated_clk(vector_clk)
  );

  always_ff @(posedge vector_clk) begin
    stage_vector <= {drained[31:17], drained[16] & (drained[15:0] != 16'd0), stage_vector[127:16]};
  end

  mvbf_clock_gate u_side_gate (
    .clk(core_clk),
    .enable(start_fill | reset),
    .test_enable(scan_en),
    .gated_clk(side_clk)
  );

  always_ff @(posedge side_clk) begin
    stage_first <= behind == 3'd0;
    stage_last <= ended & (lead == 3'd1);
    stage_zero <= zero;
    stage_keep <= line_keep;
  end

  // fill progress
  assign fill_done = (phase == FILL) & (fill_entries == 6'd36) & (fill_vectors == 4'd8);

  mvbf_clock_gate u_fill_gate (
    .clk(core_clk),
    .enable(start_fill | entry_valid | vector_shift | reset),
    .test_enable(scan_en),
    .gated_clk(fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    if (reset | start_fill) begin
      fill_entries <= 6'd0;
      fill_vectors <= 4'd0;
    end else begin
      fill_entries <= fill_entries + {5'd0, entry_valid};
      fill_vectors <= fill_vectors + {3'd0, vector_shift};
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
    end else if (fill_done) begin
      stage_valid <= 1'b1;
    end else if (stage_take) begin
      stage_valid <= 1'b0;
    end
  end

endmodule
