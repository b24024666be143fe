// Two CORDIC micro-rotations, by 2^-SHIFT and 2^-(SHIFT+1), with both
// directions given. Each result is one four-operand carry-save sum, so the
// step costs a single carry-propagate adder and still equals the two
// rotations done one after the other, bit for bit.
module mvbf_eig_angle_step #(
  parameter int WIDTH = 24,
  parameter int SHIFT = 0
) (
  input  logic [WIDTH-1:0] x,
  input  logic [WIDTH-1:0] y,
  input  logic             first_clockwise,
  input  logic             second_clockwise,
  output logic [WIDTH-1:0] x_out,
  output logic [WIDTH-1:0] y_out
);

  localparam int NEXT = SHIFT + 1;
  localparam int BOTH = SHIFT + NEXT;

  logic [WIDTH-1:0] first_mask;
  logic [WIDTH-1:0] second_mask;
  logic [WIDTH-1:0] x_first;
  logic [WIDTH-1:0] y_first;
  logic [WIDTH-1:0] x_next;
  logic [WIDTH-1:0] y_next;
  logic [WIDTH-1:0] x_both;
  logic [WIDTH-1:0] y_both;

  // x is never negative here, so it shifts in zeros, while y shifts in its sign
  assign first_mask = {WIDTH{first_clockwise}};
  assign second_mask = {WIDTH{second_clockwise}};
  assign x_first = x >> SHIFT;
  assign y_first = WIDTH'($signed(y) >>> SHIFT);
  assign x_next = x >> NEXT;
  assign y_next = WIDTH'($signed(y) >>> NEXT);

  // shifted out completely in the late stages
  if (BOTH < WIDTH) begin : g_both
    assign x_both = x >> BOTH;
    assign y_both = WIDTH'($signed(y) >>> BOTH);
  end else begin : g_gone
    assign x_both = '0;
    assign y_both = {WIDTH{y[WIDTH-1]}};
  end

  // Carries out of the low NEXT bits of the first rotation's two addends.
  // With them, the first result shifted right equals the sum of the shifted
  // addends, which lets the second rotation join the same sum.
  logic [NEXT+1:0] x_low;
  logic [NEXT+1:0] y_low;

  assign x_low = {1'b0, x[NEXT-1:0], 1'b1} + {1'b0, ~(y_first[NEXT-1:0] ^ first_mask[NEXT-1:0]), ~first_clockwise};
  assign y_low = {1'b0, y[NEXT-1:0], 1'b1} + {1'b0, x_first[NEXT-1:0] ^ first_mask[NEXT-1:0], first_clockwise};

  // x - d1 (y >>> i) - d2 ((y - ...) >>> (i + 1)), with d = -1 for clockwise
  mvbf_eig_angle_sum #(
    .WIDTH(WIDTH)
  ) u_x (
    .a(x),
    .b(~(y_first ^ first_mask)),
    .c(~(y_next ^ second_mask)),
    .d(~(x_both ^ first_mask ^ second_mask)),
    .e({~first_clockwise, ~second_clockwise, y_low[NEXT+1] ^ ~second_clockwise}),
    .sum(x_out)
  );

  // y + d1 (x >> i) + d2 ((x - ...) >> (i + 1))
  mvbf_eig_angle_sum #(
    .WIDTH(WIDTH)
  ) u_y (
    .a(y),
    .b(x_first ^ first_mask),
    .c(x_next ^ second_mask),
    .d(~(y_both ^ first_mask ^ second_mask)),
    .e({first_clockwise, second_clockwise, x_low[NEXT+1] ^ second_clockwise}),
    .sum(y_out)
  );

endmodule
