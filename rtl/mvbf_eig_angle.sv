// Jacobi angle unit. CORDIC vectoring of (|a_qq - a_pp|, +-2 a_qp) gives
// 2 theta, which read at half scale is theta, and a CORDIC rotation of a
// constant vector by theta gives the Q1.14 cosine and sine. Every stage does
// two iterations, so a pivot takes 1 + 8 + 8 + 1 cycles, and a new pivot can
// enter every cycle. A zero off-diagonal entry gives exactly cosine 1 and
// sine 0.
module mvbf_eig_angle
  import mvbf_pkg::*;
(
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,
  input  logic               in_valid,
  input  logic [ENTRY_W-1:0] a_pp,
  input  logic [ENTRY_W-1:0] a_qp,
  input  logic [ENTRY_W-1:0] a_qq,
  output logic               out_valid,
  output logic [TRIG_W-1:0]  cosine,
  output logic [TRIG_W-1:0]  sine
);

  // The registers are narrower than the nominal 26 (vectoring) and 21
  // (rotation) bits because no value needs more. Vectoring x is never
  // negative and stays below 2^24 (gain 1.65 on a start vector shorter than
  // 2^22.5), and |y| is at most 2^22 at the start and x / 2 after the first
  // iteration. Rotation was run for every theta that a vectoring sign
  // pattern can give, and x stays in [79594, 262150], |y| <= 238782 and
  // |z| <= 114247, as the vectoring angle does.
  localparam int VECTOR_W = 24;
  localparam int ROTATE_W = 19;
  localparam int ANGLE_W = 18;
  localparam int STAGES = 8;

  // 2^18 over the rotation gain, so the result needs no scaling
  localparam logic [ROTATE_W-1:0] ROTATE_X0 = ROTATE_W'(159188);

  // valid pipeline
  logic [ANGLE_LATENCY-1:0] valid;
  logic [ANGLE_LATENCY-1:0] load;
  logic [ANGLE_LATENCY-1:0] stage_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
    end else begin
      valid <= {valid[ANGLE_LATENCY-2:0], in_valid};
    end
  end

  assign load = {valid[ANGLE_LATENCY-2:0], in_valid};
  assign out_valid = valid[ANGLE_LATENCY-1];

  for (genvar stage = 0; stage < ANGLE_LATENCY; stage++) begin : g_gate
    mvbf_clock_gate u_gate (
      .clk(clk),
      .enable(load[stage] | reset),
      .test_enable(scan_en),
      .gated_clk(stage_clk[stage])
    );
  end

  // difference, absolute value and doubling
  logic signed [ENTRY_W:0]   difference;
  logic        [ENTRY_W-1:0] reverse;
  logic signed [ENTRY_W:0]   minus_qp;
  logic        [ENTRY_W-1:0] magnitude;
  logic signed [ENTRY_W:0]   y_start;

  assign difference = $signed(a_qq) - $signed(a_pp);
  assign reverse = a_pp - a_qq;
  assign minus_qp = -$signed(a_qp);
  assign magnitude = difference[ENTRY_W] ? reverse : difference[ENTRY_W-1:0];
  assign y_start = difference[ENTRY_W] ? minus_qp : {a_qp[ENTRY_W-1], a_qp};

  logic [VECTOR_W-1:0] x_start;
  logic [VECTOR_W-1:0] y_start_held;
  logic                bypass_start;

  always_ff @(posedge stage_clk[0]) begin
    x_start <= VECTOR_W'({magnitude, 2'b00});
    y_start_held <= VECTOR_W'({y_start, 3'b000});
    bypass_start <= a_qp == '0;
  end

  // round(atan(2^-i) * 2^16) for vectoring and * 2^17 for rotation
  function automatic int arctangent(input logic rotation, input int index);
    case (index)
      0: return rotation ? 102944 : 51472;
      1: return rotation ? 60771 : 30386;
      2: return rotation ? 32110 : 16055;
      3: return rotation ? 16299 : 8150;
      4: return rotation ? 8181 : 4091;
      5: return rotation ? 4095 : 2047;
      6: return rotation ? 2048 : 1024;
      7: return rotation ? 1024 : 512;
      8: return rotation ? 512 : 256;
      9: return rotation ? 256 : 128;
      10: return rotation ? 128 : 64;
      11: return rotation ? 64 : 32;
      12: return rotation ? 32 : 16;
      13: return rotation ? 16 : 8;
      14: return rotation ? 8 : 4;
      default: return rotation ? 4 : 2;
    endcase
  endfunction

  // Angle of count iterations from index. Bit count - 1 - n of pattern is
  // set where iteration index + n turns clockwise, which adds its angle.
  function automatic int angle_sum(input logic rotation, input int index, input int count, input int pattern);
    int total;

    total = 0;
    for (int n = 0; n < count; n++) begin
      if (pattern[count-1-n]) begin
        total += arctangent(rotation, index + n);
      end else begin
        total -= arctangent(rotation, index + n);
      end
    end
    return total;
  endfunction

  // the same, as a choice among constants
  function automatic logic [ANGLE_W-1:0] angle_choice(input logic rotation, input int index, input int count, input logic [3:0] pattern);
    logic [ANGLE_W-1:0] choice;

    choice = '0;
    for (int option = 0; option < (1 << count); option++) begin
      if (pattern == 4'(option)) begin
        choice = ANGLE_W'(angle_sum(rotation, index, count, option));
      end
    end
    return choice;
  endfunction

  // Vectoring, iterations 2k and 2k + 1. The directions are the signs of y
  // before each iteration, and the second one is known late, so both of its
  // outcomes are formed and one is picked. The angle only collects the
  // directions, so it runs one stage behind.
  logic [VECTOR_W-1:0] vector_x [STAGES];
  logic [VECTOR_W-1:0] vector_y [STAGES];
  logic [1:0]          vector_turn [1:STAGES-1];
  logic [ANGLE_W-1:0]  vector_z [1:STAGES-1];
  logic [ANGLE_W-1:0]  theta;
  logic                bypass [2*STAGES+1];

  assign vector_x[0] = x_start;
  assign vector_y[0] = y_start_held;
  assign vector_z[1] = '0;
  assign bypass[0] = bypass_start;

  for (genvar k = 0; k < STAGES; k++) begin : g_vector
    localparam int I = 2 * k;

    logic                first;
    logic                second;
    logic [VECTOR_W:0]   y_middle;

    // y at or above zero turns clockwise, which adds the angle
    assign first = ~vector_y[k][VECTOR_W-1];

    // sign of y after the first iteration
    assign y_middle = {vector_y[k], 1'b1} + {(vector_x[k] >> I) ^ {VECTOR_W{first}}, first};
    assign second = ~y_middle[VECTOR_W];

    if (k < STAGES - 1) begin : g_step
      logic [VECTOR_W-1:0] x_counter;
      logic [VECTOR_W-1:0] y_counter;
      logic [VECTOR_W-1:0] x_clockwise;
      logic [VECTOR_W-1:0] y_clockwise;

      mvbf_eig_angle_step #(
        .WIDTH(VECTOR_W),
        .SHIFT(I)
      ) u_counter (
        .x(vector_x[k]),
        .y(vector_y[k]),
        .first_clockwise(first),
        .second_clockwise(1'b0),
        .x_out(x_counter),
        .y_out(y_counter)
      );

      mvbf_eig_angle_step #(
        .WIDTH(VECTOR_W),
        .SHIFT(I)
      ) u_clockwise (
        .x(vector_x[k]),
        .y(vector_y[k]),
        .first_clockwise(first),
        .second_clockwise(1'b1),
        .x_out(x_clockwise),
        .y_out(y_clockwise)
      );

      logic [VECTOR_W-1:0] x_held;
      logic [VECTOR_W-1:0] y_held;
      logic [1:0]          turn_held;
      logic                bypass_held;

      always_ff @(posedge stage_clk[k+1]) begin
        x_held <= second ? x_clockwise : x_counter;
        y_held <= second ? y_clockwise : y_counter;
        turn_held <= {first, second};
        bypass_held <= bypass[k];
      end

      assign vector_x[k+1] = x_held;
      assign vector_y[k+1] = y_held;
      assign vector_turn[k+1] = turn_held;
      assign bypass[k+1] = bypass_held;
    end

    // angle of the stage before
    if (k > 0 && k < STAGES - 1) begin : g_angle
      logic [ANGLE_W-1:0] z_held;

      always_ff @(posedge stage_clk[k+1]) begin
        z_held <= vector_z[k] + angle_choice(1'b0, I - 2, 2, {2'b00, vector_turn[k]});
      end

      assign vector_z[k+1] = z_held;
    end

    // the last stage adds its own two angles too, the second one late
    if (k == STAGES - 1) begin : g_theta
      logic [ANGLE_W-1:0] theta_up;
      logic [ANGLE_W-1:0] theta_down;
      logic [ANGLE_W-1:0] theta_held;
      logic               bypass_held;

      assign theta_up = vector_z[k] + angle_choice(1'b0, I - 2, 4, {vector_turn[k], first, 1'b1});
      assign theta_down = vector_z[k] + angle_choice(1'b0, I - 2, 4, {vector_turn[k], first, 1'b0});

      always_ff @(posedge stage_clk[k+1]) begin
        theta_held <= second ? theta_up : theta_down;
        bypass_held <= bypass[k];
      end

      assign theta = theta_held;
      assign bypass[k+1] = bypass_held;
    end
  end

  // Rotation, iterations 2k and 2k + 1. The directions hang on the residual
  // angle alone, so the angle runs one stage ahead and hands both
  // directions of a stage to its x and y as register outputs.
  logic [ROTATE_W-1:0] rotate_x [STAGES+1];
  logic [ROTATE_W-1:0] rotate_y [STAGES+1];
  logic [ANGLE_W-1:0]  rotate_z [STAGES];
  logic                rotate_next [1:STAGES-1];

  assign rotate_x[0] = ROTATE_X0;
  assign rotate_y[0] = '0;
  assign rotate_z[0] = theta;

  for (genvar k = 0; k < STAGES; k++) begin : g_rotate
    localparam int I = 2 * k;

    logic first;
    logic second;

    assign first = rotate_z[k][ANGLE_W-1];

    // a negative residual angle turns clockwise, which adds the angle back
    if (k == 0) begin : g_start
      // The first stage finds its own second direction, and the next two
      // for both of its outcomes.
      logic [ANGLE_W-1:0] z_middle;
      logic [ANGLE_W-1:0] z_turn [2];
      logic [1:0]         third;
      logic [ANGLE_W-1:0] fourth_up [2];
      logic [ANGLE_W-1:0] fourth_down [2];
      logic [1:0]         fourth;

      assign z_middle = theta + angle_choice(1'b1, I, 1, {3'b000, first});
      assign second = z_middle[ANGLE_W-1];

      for (genvar turn = 0; turn < 2; turn++) begin : g_turn
        assign z_turn[turn] = theta + angle_choice(1'b1, I, 2, {2'b00, first, turn == 1});
        assign third[turn] = z_turn[turn][ANGLE_W-1];
        assign fourth_up[turn] = theta + angle_choice(1'b1, I, 3, {1'b0, first, turn == 1, 1'b1});
        assign fourth_down[turn] = theta + angle_choice(1'b1, I, 3, {1'b0, first, turn == 1, 1'b0});
        assign fourth[turn] = third[turn] ? fourth_up[turn][ANGLE_W-1] : fourth_down[turn][ANGLE_W-1];
      end

      logic [ANGLE_W-1:0] z_held;
      logic               next_held;

      always_ff @(posedge stage_clk[STAGES+1]) begin
        z_held <= second ? z_turn[1] : z_turn[0];
        next_held <= second ? fourth[1] : fourth[0];
      end

      assign rotate_z[1] = z_held;
      assign rotate_next[1] = next_held;
    end else begin : g_ahead
      assign second = rotate_next[k];
    end

    if (k > 0 && k < STAGES - 1) begin : g_angle
      logic [ANGLE_W-1:0] z_next;
      logic               third;
      logic [ANGLE_W-1:0] fourth_up;
      logic [ANGLE_W-1:0] fourth_down;
      logic [ANGLE_W-1:0] z_held;
      logic               next_held;

      assign z_next = rotate_z[k] + angle_choice(1'b1, I, 2, {2'b00, first, second});
      assign third = z_next[ANGLE_W-1];
      assign fourth_up = rotate_z[k] + angle_choice(1'b1, I, 3, {1'b0, first, second, 1'b1});
      assign fourth_down = rotate_z[k] + angle_choice(1'b1, I, 3, {1'b0, first, second, 1'b0});

      always_ff @(posedge stage_clk[STAGES+k+1]) begin
        z_held <= z_next;
        next_held <= third ? fourth_up[ANGLE_W-1] : fourth_down[ANGLE_W-1];
      end

      assign rotate_z[k+1] = z_held;
      assign rotate_next[k+1] = next_held;
    end

    logic [ROTATE_W-1:0] x_next;
    logic [ROTATE_W-1:0] y_next;

    mvbf_eig_angle_step #(
      .WIDTH(ROTATE_W),
      .SHIFT(I)
    ) u_step (
      .x(rotate_x[k]),
      .y(rotate_y[k]),
      .first_clockwise(first),
      .second_clockwise(second),
      .x_out(x_next),
      .y_out(y_next)
    );

    logic [ROTATE_W-1:0] x_held;
    logic [ROTATE_W-1:0] y_held;
    logic                bypass_held;

    always_ff @(posedge stage_clk[STAGES+k+1]) begin
      x_held <= x_next;
      y_held <= y_next;
      bypass_held <= bypass[STAGES+k];
    end

    assign rotate_x[k+1] = x_held;
    assign rotate_y[k+1] = y_held;
    assign bypass[STAGES+k+1] = bypass_held;
  end

  // Round to Q1.14, ties to even. The ranges above keep the cosine in
  // [10544, 16384] and |sine| <= 12540, so neither can saturate.
  logic                  cosine_up;
  logic                  sine_up;
  logic [ROTATE_W-5:0]   cosine_round;
  logic [ROTATE_W-5:0]   sine_round;

  assign cosine_up = rotate_x[STAGES][3] & (rotate_x[STAGES][4] | (rotate_x[STAGES][2:0] != '0));
  assign sine_up = rotate_y[STAGES][3] & (rotate_y[STAGES][4] | (rotate_y[STAGES][2:0] != '0));
  assign cosine_round = rotate_x[STAGES][ROTATE_W-1:4] + (ROTATE_W-4)'(cosine_up);
  assign sine_round = rotate_y[STAGES][ROTATE_W-1:4] + (ROTATE_W-4)'(sine_up);

  always_ff @(posedge stage_clk[ANGLE_LATENCY-1]) begin
    if (bypass[2*STAGES]) begin
      cosine <= TRIG_W'(16384);
      sine <= '0;
    end else begin
      cosine <= TRIG_W'(cosine_round);
      sine <= TRIG_W'($signed(sine_round));
    end
  end

endmodule
