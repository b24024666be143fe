// Diagonal loading and shift of one window. A shift-and-add multiplier forms
// T * loading + 2^18 over 16 cycles in a 60-bit sum of three 20-bit parts with
// registered carries, so its upper bits give L = rne(T * loading, 19) after a
// tie check on the low 19. The same sum then forms T' = T + 8 L, and T' is
// shifted left until its bit 44 is set, which counts z = 45 - bitlen(T'). The
// scaling stage rounds by s = 26 - z, so it gets s - 1 for s above 0, and for
// s of 0 or below it gets 19 + s with the value moved up by 20 bits first.
module mvbf_cov_load (
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        scan_en,
  input  logic        start,
  input  logic [43:0] trace,
  input  logic [15:0] loading,
  output logic        done,
  output logic [40:0] extra,
  output logic        scale_up,
  output logic [4:0]  shift,
  output logic        zero
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] MULTIPLY = 3'd1;
  localparam logic [2:0] ROUND = 3'd2;
  localparam logic [2:0] ADD = 3'd3;
  localparam logic [2:0] TOTAL = 3'd4;
  localparam logic [2:0] COUNT = 3'd5;

  logic [2:0]  phase;
  logic [5:0]  step;
  logic        control_clk;
  logic        busy;
  logic        found;
  logic        finish;

  // The add controls are registered, so that the 60-bit adder starts from
  // flops rather than from the step decode.
  logic        adding;
  logic        adding_trace;
  logic [15:0] multiplier;

  logic [59:0] multiple;
  logic        multiple_clk;
  logic        multiple_shift;

  logic [2:0][19:0] part;
  logic [1:0]  part_carry;
  logic        part_clk;
  logic        part_add;
  logic [59:0] base;
  logic [59:0] addend;
  logic [2:0][20:0] part_next;

  logic        tie;
  logic        extra_clk;
  logic        shift_clk;

  // sequence
  // MULTIPLY is 16 add steps and two carry steps, and ADD one add step and
  // two carry steps. COUNT shifts once a cycle until bit 44 is set or all 45
  // bits have gone, and the step count is then the number of leading zeros.
  assign busy = phase != IDLE;
  assign found = multiple[44] | (step == 6'd45);
  assign finish = (phase == COUNT) & found;

  mvbf_clock_gate u_control_gate (
    .clk(core_clk),
    .enable(start | busy | done | core_reset),
    .test_enable(scan_en),
    .gated_clk(control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (core_reset) begin
      phase <= IDLE;
      step <= 6'd0;
      done <= 1'b0;
      adding <= 1'b0;
      adding_trace <= 1'b0;
    end else begin
      done <= finish;
      step <= step + 6'd1;
      adding_trace <= phase == ROUND;
      case (phase)
        IDLE: begin
          step <= 6'd0;
          if (start) begin
            phase <= MULTIPLY;
            adding <= 1'b1;
          end
        end
        MULTIPLY: begin
          if (step == 6'd15) begin
            adding <= 1'b0;
          end
          if (step == 6'd17) begin
            phase <= ROUND;
          end
        end
        ROUND: begin
          phase <= ADD;
          step <= 6'd0;
        end
        ADD: begin
          if (step == 6'd2) begin
            phase <= TOTAL;
          end
        end
        TOTAL: begin
          phase <= COUNT;
          step <= 6'd0;
        end
        default: begin
          if (found) begin
            phase <= IDLE;
            step <= 6'd0;
          end
        end
      endcase
    end
  end

  // multiple of the trace, later the loaded trace
  assign multiple_shift = adding | ((phase == COUNT) & ~found);

  mvbf_clock_gate u_multiple_gate (
    .clk(core_clk),
    .enable(start | (phase == TOTAL) | multiple_shift | core_reset),
    .test_enable(scan_en),
    .gated_clk(multiple_clk)
  );

  always_ff @(posedge multiple_clk) begin
    if (start) begin
      multiple <= {16'd0, trace};
      multiplier <= loading;
    end else if (phase == TOTAL) begin
      multiple <= {15'd0, part[2][4:0], part[1], part[0]};
    end else begin
      multiple <= {multiple[58:0], 1'b0};
      multiplier <= {1'b0, multiplier[15:1]};
    end
  end

  // three-part sum
  // After MULTIPLY the multiple holds the trace shifted up by 16, and the
  // first ADD step takes it from there onto 8 L.
  assign part_add = (phase == MULTIPLY) | (phase == ADD);
  assign base = adding_trace ? {16'd0, extra, 3'd0} : {part[2], part[1], part[0]};
  assign addend = ({60{adding & multiplier[0]}} & multiple) | ({60{adding_trace}} & {16'd0, multiple[59:16]});

  for (genvar p = 0; p < 3; p++) begin : g_part
    if (p == 0) begin : g_low
      assign part_next[p] = {1'b0, base[19:0]} + {1'b0, addend[19:0]};
    end else begin : g_upper
      assign part_next[p] = {1'b0, base[20*p +: 20]} + {1'b0, addend[20*p +: 20]} + {20'd0, part_carry[p-1]};
    end
  end

  mvbf_clock_gate u_part_gate (
    .clk(core_clk),
    .enable(start | part_add | core_reset),
    .test_enable(scan_en),
    .gated_clk(part_clk)
  );

  always_ff @(posedge part_clk) begin
    if (start) begin
      part[0] <= 20'h40000;
      part[1] <= 20'd0;
      part[2] <= 20'd0;
      part_carry <= 2'd0;
    end else begin
      part[0] <= part_next[0][19:0];
      part[1] <= part_next[1][19:0];
      part[2] <= part_next[2][19:0];
      part_carry <= {part_next[1][20], part_next[0][20]};
    end
  end

  // loading term, rounded half to even
  // The sum holds the product plus 2^18, so a tie leaves 19 zero bits.
  assign tie = part[0][18:0] == 19'd0;

  mvbf_clock_gate u_extra_gate (
    .clk(core_clk),
    .enable((phase == ROUND) | core_reset),
    .test_enable(scan_en),
    .gated_clk(extra_clk)
  );

  always_ff @(posedge extra_clk) begin
    extra <= {part[2], part[1], part[0][19] & ~tie};
  end

  // shift of the window
  mvbf_clock_gate u_shift_gate (
    .clk(core_clk),
    .enable(finish | core_reset),
    .test_enable(scan_en),
    .gated_clk(shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    scale_up <= step >= 6'd26;
    shift <= (step >= 6'd26) ? 5'(6'd45 - step) : 5'(6'd25 - step);
    zero <= step == 6'd45;
  end

endmodule
