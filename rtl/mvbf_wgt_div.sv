// Divider of the weight unit, one non-restoring quotient bit per step with
// the exact quotient rounded half to even. The quotients u_k divide by an
// eigenvalue of at most 19 bits and take one cycle a step. The output
// division works on a 66-bit remainder and divisor in three 22-bit chunks
// through the same adder, so each of its steps takes three cycles.
module mvbf_wgt_div (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,

  // u_k = rne(beta * 2^16 / lc)
  input  logic               start_quotient,
  input  logic signed [22:0] beta,
  input  logic [18:0]        lc,

  // y = rne(N * 2^18 / D), from the loaded N and D
  input  logic               start_output,

  // digits and top parts of D and N from the accumulator
  input  logic [41:0]        acc,
  input  logic               load_d_low,
  input  logic               load_d_middle,
  input  logic               load_d_top,
  input  logic               load_n_low,
  input  logic               load_n_middle,
  input  logic               load_n_top,

  output logic               done,
  output logic [39:0]        result,
  output logic               negative,
  output logic               divisor_bad
);

  localparam int CHUNK = 22;
  localparam int QUOTIENT_STEPS = 40;
  localparam int OUTPUT_STEPS = 34;

  typedef enum logic [2:0] {
    IDLE,
    NEGATE,
    STEP,
    CORRECT,
    ROUND
  } state_t;

  state_t state;
  logic wide;
  logic [1:0] chunk;
  logic [5:0] count;
  logic quotient_bit;
  logic shift_bit;
  logic carry;
  logic negate_carry;

  logic [65:0] remainder;
  logic [65:0] divisor;
  logic [39:0] dividend;

  // chunk adder

  logic [CHUNK-1:0] operand_a;
  logic [CHUNK-1:0] operand_b;
  logic carry_in;
  logic [CHUNK:0] chunk_total;
  logic [CHUNK-1:0] chunk_sum;
  logic chunk_carry;
  logic [CHUNK-1:0] narrow_divisor;

  assign narrow_divisor = {{(CHUNK-19){1'b0}}, lc};

  always_comb begin
    operand_a = '0;
    operand_b = '0;
    carry_in = 1'b0;
    case (state)
      NEGATE: begin
        operand_b = remainder[CHUNK-1:0] ^ {CHUNK{negative}};
        carry_in = (chunk == 2'd0) ? negate_carry : carry;
      end
      STEP: begin
        operand_a = {remainder[CHUNK-2:0], (wide && chunk != 2'd0) ? shift_bit : dividend[39]};
        operand_b = (wide ? divisor[CHUNK-1:0] : narrow_divisor) ^ {CHUNK{quotient_bit}};
        carry_in = (wide && chunk != 2'd0) ? carry : quotient_bit;
      end
      // A negative final remainder can equal -D, so it is restored before
      // the sticky bit is formed.
      CORRECT: begin
        operand_a = remainder[CHUNK-1:0];
        operand_b = quotient_bit ? '0 : (wide ? divisor[CHUNK-1:0] : narrow_divisor);
        carry_in = (wide && chunk != 2'd0) ? carry : 1'b0;
      end
      default: begin
        operand_a = '0;
      end
    endcase
  end

  assign chunk_total = {1'b0, operand_a} + {1'b0, operand_b} + (CHUNK+1)'(carry_in);
  assign chunk_sum = chunk_total[CHUNK-1:0];
  assign chunk_carry = chunk_total[CHUNK];

  // Conditional negate and round of the dividend register, shared by the
  // magnitude of beta, the magnitude of the low digit of N and the rounding
  // of both results.

  logic [39:0] increment_in;
  logic increment_invert;
  logic increment_carry_in;
  logic [39:0] increment_total;
  logic sticky;
  logic round_up;

  assign sticky = (|remainder[CHUNK-1:0]) | (wide & (|remainder[65:CHUNK]));
  assign round_up = dividend[0] & (sticky | dividend[1]);

  always_comb begin
    if (state == ROUND) begin
      increment_in = {1'b0, dividend[39:1]};
      increment_invert = negative;
      increment_carry_in = round_up ^ negative;
    end else if (start_quotient) begin
      increment_in = {beta, 17'b0};
      increment_invert = beta[22];
      increment_carry_in = beta[22];
    end else begin
      increment_in = dividend;
      increment_invert = remainder[65];
      increment_carry_in = remainder[65];
    end
  end

  assign increment_total = (increment_in ^ {40{increment_invert}}) + 40'(increment_carry_in);

  // sequence

  logic step_end;
  logic chunk_end;

  assign chunk_end = !wide || chunk == 2'd2;
  assign step_end = state == STEP && chunk_end;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      wide <= 1'b0;
      chunk <= '0;
      count <= '0;
      done <= 1'b0;
    end else begin
      done <= state == ROUND;
      case (state)
        IDLE: begin
          if (start_quotient) begin
            state <= STEP;
            wide <= 1'b0;
            chunk <= '0;
            count <= 6'(QUOTIENT_STEPS - 1);
          end else if (start_output) begin
            state <= NEGATE;
            wide <= 1'b1;
            chunk <= '0;
            count <= 6'(OUTPUT_STEPS - 1);
          end
        end
        NEGATE: begin
          chunk <= (chunk == 2'd2) ? 2'd0 : chunk + 2'd1;
          if (chunk == 2'd2) begin
            state <= STEP;
          end
        end
        STEP: begin
          if (wide) begin
            chunk <= (chunk == 2'd2) ? 2'd0 : chunk + 2'd1;
          end
          if (chunk_end) begin
            count <= count - 6'd1;
            if (count == '0) begin
              state <= CORRECT;
            end
          end
        end
        CORRECT: begin
          if (wide) begin
            chunk <= (chunk == 2'd2) ? 2'd0 : chunk + 2'd1;
          end
          if (chunk_end) begin
            state <= ROUND;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // step flags

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      quotient_bit <= 1'b1;
    end else if (step_end) begin
      quotient_bit <= ~chunk_sum[CHUNK-1];
    end
    shift_bit <= remainder[CHUNK-1];
    carry <= chunk_carry;
    if (state == IDLE && start_quotient) begin
      negative <= beta[22];
    end
    // -N carries out of its low digit only when that digit is zero
    if (state == IDLE && start_output) begin
      negative <= remainder[65];
      negate_carry <= remainder[65] & ~(|dividend[39:25]);
    end
  end

  // remainder, in chunks

  logic rotate;
  logic narrow_write;
  logic remainder_low_clk;
  logic remainder_middle_clk;
  logic remainder_high_clk;

  assign rotate = wide && (state == NEGATE || state == STEP || state == CORRECT);
  assign narrow_write = !wide && (state == STEP || state == CORRECT);

  mvbf_clock_gate u_remainder_low_gate (
    .clk(clk),
    .enable(rotate | narrow_write | start_quotient | load_n_middle | reset),
    .test_enable(scan_en),
    .gated_clk(remainder_low_clk)
  );

  mvbf_clock_gate u_remainder_middle_gate (
    .clk(clk),
    .enable(rotate | narrow_write | start_quotient | load_n_top | reset),
    .test_enable(scan_en),
    .gated_clk(remainder_middle_clk)
  );

  mvbf_clock_gate u_remainder_high_gate (
    .clk(clk),
    .enable(rotate | load_n_top | reset),
    .test_enable(scan_en),
    .gated_clk(remainder_high_clk)
  );

  logic [14:0] remainder_low;
  logic [CHUNK-16:0] remainder_middle;
  logic [65-CHUNK:0] remainder_high;

  always_ff @(posedge remainder_low_clk) begin
    if (rotate) begin
      remainder_low <= remainder[CHUNK+14:CHUNK];
    end else if (narrow_write) begin
      remainder_low <= chunk_sum[14:0];
    end else if (start_quotient) begin
      remainder_low <= '0;
    end else begin
      remainder_low <= acc[14:0];
    end
  end

  always_ff @(posedge remainder_middle_clk) begin
    if (rotate) begin
      remainder_middle <= remainder[2*CHUNK-1:CHUNK+15];
    end else if (narrow_write) begin
      remainder_middle <= chunk_sum[CHUNK-1:15];
    end else if (start_quotient) begin
      remainder_middle <= '0;
    end else begin
      remainder_middle <= acc[CHUNK-16:0];
    end
  end

  always_ff @(posedge remainder_high_clk) begin
    if (rotate) begin
      remainder_high <= {chunk_sum, remainder[65:2*CHUNK]};
    end else begin
      remainder_high <= {{9{acc[41]}}, acc[41:CHUNK-15]};
    end
  end

  assign remainder = {remainder_high, remainder_middle, remainder_low};

  // divisor D, in chunks

  logic divisor_rotate;
  logic divisor_low_clk;
  logic divisor_middle_clk;
  logic divisor_high_clk;

  assign divisor_rotate = wide && (state == STEP || state == CORRECT);

  mvbf_clock_gate u_divisor_low_gate (
    .clk(clk),
    .enable(divisor_rotate | load_d_low | reset),
    .test_enable(scan_en),
    .gated_clk(divisor_low_clk)
  );

  mvbf_clock_gate u_divisor_middle_gate (
    .clk(clk),
    .enable(divisor_rotate | load_d_middle | reset),
    .test_enable(scan_en),
    .gated_clk(divisor_middle_clk)
  );

  mvbf_clock_gate u_divisor_high_gate (
    .clk(clk),
    .enable(divisor_rotate | load_d_top | reset),
    .test_enable(scan_en),
    .gated_clk(divisor_high_clk)
  );

  logic [65:0] divisor_rotated;

  assign divisor_rotated = {divisor[CHUNK-1:0], divisor[65:CHUNK]};

  logic [14:0] divisor_low;
  logic [14:0] divisor_middle;
  logic [35:0] divisor_high;

  always_ff @(posedge divisor_low_clk) begin
    divisor_low <= divisor_rotate ? divisor_rotated[14:0] : acc[14:0];
  end

  always_ff @(posedge divisor_middle_clk) begin
    divisor_middle <= divisor_rotate ? divisor_rotated[29:15] : acc[14:0];
  end

  always_ff @(posedge divisor_high_clk) begin
    divisor_high <= divisor_rotate ? divisor_rotated[65:30] : acc[35:0];
  end

  assign divisor = {divisor_high, divisor_middle, divisor_low};

  assign divisor_bad = divisor[65] | ~(|divisor);

  // dividend bits out at the top, quotient bits in at the bottom

  logic dividend_clk;
  logic dividend_shift;
  logic dividend_load;

  assign dividend_shift = step_end;
  assign dividend_load = state == ROUND || (state == IDLE && (start_quotient || start_output));

  mvbf_clock_gate u_dividend_gate (
    .clk(clk),
    .enable(dividend_shift | dividend_load | load_n_low | reset),
    .test_enable(scan_en),
    .gated_clk(dividend_clk)
  );

  always_ff @(posedge dividend_clk) begin
    if (dividend_shift) begin
      dividend <= {dividend[38:0], ~chunk_sum[CHUNK-1]};
    end else if (dividend_load) begin
      dividend <= increment_total;
    end else begin
      dividend <= {acc[14:0], 25'b0};
    end
  end

  assign result = dividend;

endmodule
