// Rotation lane. Each cycle it takes one pair (u, v) with a cosine and sine
// and returns c u - s v and s u + c v, each rounded by 14 bits half to even
// and saturated to 20 bits. Each output is one radix-4 Booth carry-save tree
// over both of its products, so the sum needs no adder of its own. The four
// stages are the input register, the partial products and the tree, the
// carry-propagate adder, and the tie correction with saturation.
module mvbf_eig_lane
  import mvbf_pkg::*;
(
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,
  input  logic               in_valid,
  input  logic [ENTRY_W-1:0] u,
  input  logic [ENTRY_W-1:0] v,
  input  logic [TRIG_W-1:0]  cosine,
  input  logic [TRIG_W-1:0]  sine,
  output logic               out_valid,
  output logic [ENTRY_W-1:0] u_out,
  output logic [ENTRY_W-1:0] v_out
);

  localparam int DIGITS = TRIG_W / 2;
  localparam int ROW_W = ENTRY_W + 1;
  localparam int SUM_W = ENTRY_W + TRIG_W + 1;
  localparam int ROWS = 2 * DIGITS + 1;
  localparam int FRACTION = 14;

  // the carry-save tree takes the rows from 17 to 2 in six levels
  localparam int LEVELS = 6;

  // Each row carries an inverted sign bit instead of a sign extension, and
  // the constant row adds the -2^20 per row that this leaves out. It also
  // holds 2^13 for the rounding and the +1 of both negated top digits.
  localparam longint DIGIT_WEIGHTS = ((longint'(1) << (2 * DIGITS)) - 1) / 3;
  localparam logic [SUM_W-1:0] OFFSET = SUM_W'((longint'(1) << (FRACTION - 1)) - 2 * DIGIT_WEIGHTS * (longint'(1) << ENTRY_W));

  // valid pipeline
  logic [LANE_LATENCY-1:0] valid;
  logic [LANE_LATENCY-1:0] load;
  logic [LANE_LATENCY-1:0] stage_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
    end else begin
      valid <= {valid[LANE_LATENCY-2:0], in_valid};
    end
  end

  assign load = {valid[LANE_LATENCY-2:0], in_valid};
  assign out_valid = valid[LANE_LATENCY-1];

  for (genvar stage = 0; stage < LANE_LATENCY; stage++) begin : g_gate
    mvbf_clock_gate u_gate (
      .clk(clk),
      .enable(load[stage] | reset),
      .test_enable(scan_en),
      .gated_clk(stage_clk[stage])
    );
  end

  // input registers
  logic [ENTRY_W-1:0] u_held;
  logic [ENTRY_W-1:0] v_held;
  logic [TRIG_W-1:0]  cosine_held;
  logic [TRIG_W-1:0]  sine_held;

  always_ff @(posedge stage_clk[0]) begin
    u_held <= u;
    v_held <= v;
    cosine_held <= cosine;
    sine_held <= sine;
  end

  // Booth digits, from bits 2k + 1, 2k and 2k - 1
  logic [TRIG_W:0] cosine_bits;
  logic [TRIG_W:0] sine_bits;
  logic [DIGITS-1:0] cosine_one;
  logic [DIGITS-1:0] cosine_two;
  logic [DIGITS-1:0] sine_one;
  logic [DIGITS-1:0] sine_two;
  logic [DIGITS-1:0] cosine_negative;
  logic [DIGITS-1:0] sine_negative;
  logic [DIGITS-1:0] sine_positive;

  assign cosine_bits = {cosine_held, 1'b0};
  assign sine_bits = {sine_held, 1'b0};

  for (genvar k = 0; k < DIGITS; k++) begin : g_digit
    assign cosine_one[k] = cosine_bits[2*k+1] ^ cosine_bits[2*k];
    assign cosine_two[k] = (cosine_bits[2*k+2] & ~cosine_bits[2*k+1] & ~cosine_bits[2*k]) | (~cosine_bits[2*k+2] & cosine_bits[2*k+1] & cosine_bits[2*k]);
    assign sine_one[k] = sine_bits[2*k+1] ^ sine_bits[2*k];
    assign sine_two[k] = (sine_bits[2*k+2] & ~sine_bits[2*k+1] & ~sine_bits[2*k]) | (~sine_bits[2*k+2] & sine_bits[2*k+1] & sine_bits[2*k]);
    assign cosine_negative[k] = cosine_bits[2*k+2];
    assign sine_negative[k] = sine_bits[2*k+2];
    assign sine_positive[k] = ~sine_bits[2*k+2];
  end

  // Partial product of one digit, inverted when negative. The digit's +1
  // goes into the next row, or into the constant row for the top digit.
  function automatic logic [ROW_W-1:0] partial(
    input logic [ENTRY_W-1:0] multiplicand,
    input logic               one,
    input logic               two,
    input logic               negative
  );
    logic [ROW_W-1:0] magnitude;

    magnitude = ({ROW_W{one}} & {multiplicand[ENTRY_W-1], multiplicand}) | ({ROW_W{two}} & {multiplicand, 1'b0});
    return magnitude ^ {ROW_W{negative}};
  endfunction

  // rows of u_out (c u and -s v) and of v_out (s u and c v)
  logic [SUM_W-1:0] u_rows [ROWS];
  logic [SUM_W-1:0] v_rows [ROWS];

  for (genvar k = 0; k < DIGITS; k++) begin : g_row
    logic [ROW_W-1:0] cu;
    logic [ROW_W-1:0] sv;
    logic [ROW_W-1:0] su;
    logic [ROW_W-1:0] cv;
    logic [SUM_W-1:0] cu_place;
    logic [SUM_W-1:0] sv_place;
    logic [SUM_W-1:0] su_place;
    logic [SUM_W-1:0] cv_place;

    assign cu = partial(u_held, cosine_one[k], cosine_two[k], cosine_negative[k]);
    assign sv = partial(v_held, sine_one[k], sine_two[k], sine_positive[k]);
    assign su = partial(u_held, sine_one[k], sine_two[k], sine_negative[k]);
    assign cv = partial(v_held, cosine_one[k], cosine_two[k], cosine_negative[k]);

    assign cu_place = SUM_W'({~cu[ROW_W-1], cu[ROW_W-2:0]}) << (2 * k);
    assign sv_place = SUM_W'({~sv[ROW_W-1], sv[ROW_W-2:0]}) << (2 * k);
    assign su_place = SUM_W'({~su[ROW_W-1], su[ROW_W-2:0]}) << (2 * k);
    assign cv_place = SUM_W'({~cv[ROW_W-1], cv[ROW_W-2:0]}) << (2 * k);

    if (k == 0) begin : g_first
      assign u_rows[0] = cu_place;
      assign u_rows[1] = sv_place;
      assign v_rows[0] = su_place;
      assign v_rows[1] = cv_place;
    end else begin : g_next
      assign u_rows[2*k] = cu_place | (SUM_W'(cosine_negative[k-1]) << (2 * k - 2));
      assign u_rows[2*k+1] = sv_place | (SUM_W'(sine_positive[k-1]) << (2 * k - 2));
      assign v_rows[2*k] = su_place | (SUM_W'(sine_negative[k-1]) << (2 * k - 2));
      assign v_rows[2*k+1] = cv_place | (SUM_W'(cosine_negative[k-1]) << (2 * k - 2));
    end
  end

  // the +1 of both top digits, as a two-bit sum
  logic [1:0] u_top;
  logic [1:0] v_top;

  assign u_top = {1'b0, cosine_negative[DIGITS-1]} + {1'b0, sine_positive[DIGITS-1]};
  assign v_top = {1'b0, sine_negative[DIGITS-1]} + {1'b0, cosine_negative[DIGITS-1]};
  assign u_rows[ROWS-1] = OFFSET | (SUM_W'(u_top) << (2 * DIGITS - 2));
  assign v_rows[ROWS-1] = OFFSET | (SUM_W'(v_top) << (2 * DIGITS - 2));

  // carry-save tree, three rows to two at each level
  function automatic int rows_at(input int level);
    int count;

    count = ROWS;
    for (int n = 0; n < level; n++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic logic [SUM_W-2:0] majority(
    input logic [SUM_W-1:0] a,
    input logic [SUM_W-1:0] b,
    input logic [SUM_W-1:0] c
  );
    return (a[SUM_W-2:0] & b[SUM_W-2:0]) | (a[SUM_W-2:0] & c[SUM_W-2:0]) | (b[SUM_W-2:0] & c[SUM_W-2:0]);
  endfunction

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int GROUPS = rows_at(level) / 3;
    localparam int REST = rows_at(level) % 3;

    logic [SUM_W-1:0] u_in [ROWS];
    logic [SUM_W-1:0] v_in [ROWS];
    logic [SUM_W-1:0] u_next [ROWS];
    logic [SUM_W-1:0] v_next [ROWS];

    for (genvar row = 0; row < rows_at(level); row++) begin : g_in
      if (level == 0) begin : g_first
        assign u_in[row] = u_rows[row];
        assign v_in[row] = v_rows[row];
      end else begin : g_after
        assign u_in[row] = g_level[level-1].u_next[row];
        assign v_in[row] = g_level[level-1].v_next[row];
      end
    end

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      assign u_next[2*group] = u_in[3*group] ^ u_in[3*group+1] ^ u_in[3*group+2];
      assign u_next[2*group+1] = {majority(u_in[3*group], u_in[3*group+1], u_in[3*group+2]), 1'b0};
      assign v_next[2*group] = v_in[3*group] ^ v_in[3*group+1] ^ v_in[3*group+2];
      assign v_next[2*group+1] = {majority(v_in[3*group], v_in[3*group+1], v_in[3*group+2]), 1'b0};
    end

    for (genvar row = 0; row < REST; row++) begin : g_pass
      assign u_next[2*GROUPS+row] = u_in[3*GROUPS+row];
      assign v_next[2*GROUPS+row] = v_in[3*GROUPS+row];
    end
  end

  logic [SUM_W-1:0] u_sum_row;
  logic [SUM_W-1:0] u_carry_row;
  logic [SUM_W-1:0] v_sum_row;
  logic [SUM_W-1:0] v_carry_row;

  always_ff @(posedge stage_clk[1]) begin
    u_sum_row <= g_level[LEVELS-1].u_next[0];
    u_carry_row <= g_level[LEVELS-1].u_next[1];
    v_sum_row <= g_level[LEVELS-1].v_next[0];
    v_carry_row <= g_level[LEVELS-1].v_next[1];
  end

  // carry-propagate add, keep the upper part and a tie flag
  logic [SUM_W-1:0] u_sum;
  logic [SUM_W-1:0] v_sum;
  logic [SUM_W-FRACTION-1:0] u_rounded;
  logic [SUM_W-FRACTION-1:0] v_rounded;
  logic u_tie;
  logic v_tie;

  assign u_sum = u_sum_row + u_carry_row;
  assign v_sum = v_sum_row + v_carry_row;

  always_ff @(posedge stage_clk[2]) begin
    u_rounded <= u_sum[SUM_W-1:FRACTION];
    v_rounded <= v_sum[SUM_W-1:FRACTION];
    u_tie <= u_sum[FRACTION-1:0] == '0;
    v_tie <= v_sum[FRACTION-1:0] == '0;
  end

  // A tie was rounded up above, so an odd result steps back to even.
  // Clearing the low bit never moves a value across the saturation limits.
  function automatic logic [ENTRY_W-1:0] limit(
    input logic [SUM_W-FRACTION-1:0] value,
    input logic                      tie
  );
    logic high_same;

    high_same = (&value[SUM_W-FRACTION-1:ENTRY_W-1]) | ~(|value[SUM_W-FRACTION-1:ENTRY_W-1]);
    if (high_same) begin
      return {value[ENTRY_W-1:1], value[0] & ~tie};
    end else begin
      return {value[SUM_W-FRACTION-1], {(ENTRY_W-1){~value[SUM_W-FRACTION-1]}}};
    end
  endfunction

  always_ff @(posedge stage_clk[3]) begin
    u_out <= limit(u_rounded, u_tie);
    v_out <= limit(v_rounded, v_tie);
  end

endmodule
