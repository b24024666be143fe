// Covariance multiply-accumulate. The product of the two operands is formed as
// a radix-4 Booth carry-save tree in the first stage, and the second stage adds
// both rows into a 37-bit accumulator whose low 19 bits pass their carry to the
// high part one cycle later. Every Booth row carries its sign as an inverted
// bit, so the rows are never negative and the accumulator starts each sum at
// minus 25 times their common offset instead of at zero. The result keeps the
// last carry apart, in bit 37, for the reader to add at bit 19.
module mvbf_cov_mac (
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        scan_en,
  input  logic        operand_load,
  input  logic [15:0] operand_a,
  input  logic [15:0] operand_b,
  input  logic        product_load,
  input  logic        accumulate,
  input  logic        first,
  input  logic        round,
  input  logic        result_load,
  output logic [37:0] result
);

  localparam int ROWS = 9;
  localparam int LEVELS = 4;
  // rows at each level of the tree, level 0 in the low bits
  localparam logic [19:0] COUNT = {4'd2, 4'd3, 4'd4, 4'd6, 4'd9};

  // minus 25 offsets of 0xAAAA0000 modulo 2^37, and 2^15 more for rounding
  localparam logic [36:0] START = 37'h0F_5566_0000;
  localparam logic [36:0] START_ROUND = 37'h0F_5566_8000;

  logic        operand_clk;
  logic        product_clk;
  logic        sum_clk;
  logic        result_clk;

  logic [15:0] a;
  logic [15:0] b;

  logic [16:0] booth_bits;
  logic [7:0]  negative;
  logic [7:0][17:0] booth_row;
  logic [LEVELS:0][ROWS-1:0][31:0] tree;

  logic [31:0] product_sum;
  logic [31:0] product_carry;

  logic [36:0] base;
  logic [36:0] row_sum;
  logic [36:0] row_carry;
  logic [36:0] majority;
  logic [36:0] sum_bits;
  logic [36:0] carry_bits;
  logic [18:0] low;
  logic [17:0] high;
  logic        carry;
  logic [19:0] low_next;
  logic [17:0] high_next;

  // operands
  mvbf_clock_gate u_operand_gate (
    .clk(core_clk),
    .enable(operand_load | core_reset),
    .test_enable(scan_en),
    .gated_clk(operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    a <= operand_a;
    b <= operand_b;
  end

  // Booth rows
  assign booth_bits = {b, 1'b0};

  for (genvar k = 0; k < 8; k++) begin : g_booth
    logic        one;
    logic        two;
    logic [17:0] magnitude;
    logic [17:0] value;

    assign one = booth_bits[2*k+1] ^ booth_bits[2*k];
    assign two = (booth_bits[2*k+2] & ~booth_bits[2*k+1] & ~booth_bits[2*k])
               | (~booth_bits[2*k+2] & booth_bits[2*k+1] & booth_bits[2*k]);
    assign negative[k] = booth_bits[2*k+2];
    assign magnitude = one ? {{2{a[15]}}, a} : (two ? {a[15], a, 1'b0} : 18'd0);
    assign value = magnitude ^ {18{negative[k]}};
    assign booth_row[k] = {~value[17], value[16:0]};
  end

  // tree inputs: each row with the increment of the row below it
  for (genvar k = 0; k < 8; k++) begin : g_input
    if (k == 0) begin : g_first
      assign tree[0][k] = {14'd0, booth_row[k]};
    end else begin : g_next
      assign tree[0][k] = ({14'd0, booth_row[k]} << (2 * k)) | ({31'd0, negative[k-1]} << (2 * k - 2));
    end
  end

  assign tree[0][8] = {17'd0, negative[7], 14'd0};

  // carry-save reduction, three rows into two
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int GROUPS = int'(COUNT[4*level +: 4]) / 3;
    localparam int REST = int'(COUNT[4*level +: 4]) % 3;
    localparam int NEXT = int'(COUNT[4*level+4 +: 4]);

    // The rows sum to less than 2^32, so no carry leaves bit 31.
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic [31:0] x;
      logic [31:0] y;
      logic [31:0] z;
      logic [31:0] carries;

      assign x = tree[level][3*g];
      assign y = tree[level][3*g+1];
      assign z = tree[level][3*g+2];
      assign carries = (x & y) | (x & z) | (y & z);
      assign tree[level+1][2*g] = x ^ y ^ z;
      assign tree[level+1][2*g+1] = {carries[30:0], 1'b0};
    end

    for (genvar r = 0; r < REST; r++) begin : g_pass
      assign tree[level+1][2*GROUPS+r] = tree[level][3*GROUPS+r];
    end

    for (genvar r = NEXT; r < ROWS; r++) begin : g_unused
      assign tree[level+1][r] = 32'd0;
    end
  end

  mvbf_clock_gate u_product_gate (
    .clk(core_clk),
    .enable(product_load | core_reset),
    .test_enable(scan_en),
    .gated_clk(product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_sum <= tree[LEVELS][0];
    product_carry <= tree[LEVELS][1];
  end

  // accumulator
  assign base = first ? (round ? START_ROUND : START) : {high, low};
  assign row_sum = {5'd0, product_sum};
  assign row_carry = {5'd0, product_carry};
  assign sum_bits = base ^ row_sum ^ row_carry;
  assign majority = (base & row_sum) | (base & row_carry) | (row_sum & row_carry);
  assign carry_bits = {majority[35:0], 1'b0};
  assign low_next = {1'b0, sum_bits[18:0]} + {1'b0, carry_bits[18:0]};
  assign high_next = sum_bits[36:19] + carry_bits[36:19] + {17'd0, carry & ~first};

  mvbf_clock_gate u_sum_gate (
    .clk(core_clk),
    .enable(accumulate | core_reset),
    .test_enable(scan_en),
    .gated_clk(sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    low <= low_next[18:0];
    carry <= low_next[19];
    high <= high_next;
  end

  // finished sum
  mvbf_clock_gate u_result_gate (
    .clk(core_clk),
    .enable(result_load | core_reset),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    result <= {carry, high, low};
  end

endmodule
