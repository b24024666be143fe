// Multiply-accumulate of the weight unit: a signed 23 x 16 product added into
// a 42-bit accumulator, one product per cycle. The multiplier is radix-4 Booth
// with a carry-save tree, and the accumulator adds its low half one cycle
// ahead of its high half. A group of products starts from zero or from the
// previous total shifted down by one 15-bit digit, which lets the unit build
// sums wider than the accumulator one digit at a time.
module mvbf_wgt_mac (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,

  input  logic               issue_valid,
  input  logic signed [22:0] issue_x,
  input  logic signed [15:0] issue_y,
  input  logic [1:0]         issue_base,
  input  logic               issue_last,
  input  logic [3:0]         issue_tag,

  output logic [41:0]        acc,
  output logic               done,
  output logic [3:0]         done_tag
);

  localparam int WIDTH = 42;
  localparam int HALF = 21;
  localparam int DIGIT = 15;

  // issue_base codes
  localparam logic [1:0] BASE_ACC = 2'd0;
  localparam logic [1:0] BASE_ZERO = 2'd1;
  localparam logic [1:0] BASE_SHIFT = 2'd2;

  // Each partial product keeps its sign as an inverted top bit, and this
  // constant supplies the missing sign extension of all eight rows.
  function automatic logic [WIDTH-1:0] sign_constant();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int i = 0; i < 8; i++) begin
      total = total - (WIDTH'(1) << (24 + 2 * i));
    end
    return total;
  endfunction

  localparam logic [WIDTH-1:0] SIGN_CONSTANT = sign_constant();

  // Booth recoding and operand register

  logic [7:0] booth_neg_next;
  logic [7:0] booth_one_next;
  logic [7:0] booth_two_next;
  logic [16:0] y_padded;

  assign y_padded = {issue_y, 1'b0};

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      booth_neg_next[i] = y_padded[2 * i + 2];
      booth_one_next[i] = y_padded[2 * i + 1] ^ y_padded[2 * i];
      booth_two_next[i] = (y_padded[2 * i + 2] & ~y_padded[2 * i + 1] & ~y_padded[2 * i])
                        | (~y_padded[2 * i + 2] & y_padded[2 * i + 1] & y_padded[2 * i]);
    end
  end

  logic operand_clk;
  logic [22:0] x_operand;
  logic [7:0] booth_neg;
  logic [7:0] booth_one;
  logic [7:0] booth_two;

  mvbf_clock_gate u_operand_gate (
    .clk(clk),
    .enable(issue_valid | reset),
    .test_enable(scan_en),
    .gated_clk(operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    x_operand <= issue_x;
    booth_neg <= booth_neg_next;
    booth_one <= booth_one_next;
    booth_two <= booth_two_next;
  end

  // control pipeline

  logic valid0;
  logic valid1;
  logic valid2;
  logic last0;
  logic last1;
  logic last2;
  logic last3;
  logic [1:0] base0;
  logic [1:0] base1;
  logic [1:0] base2;
  logic [3:0] tag0;
  logic [3:0] tag1;
  logic [3:0] tag2;
  logic [3:0] tag3;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid0 <= 1'b0;
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      last0 <= 1'b0;
      last1 <= 1'b0;
      last2 <= 1'b0;
      last3 <= 1'b0;
      base0 <= BASE_ACC;
      base1 <= BASE_ACC;
      base2 <= BASE_ACC;
      tag0 <= '0;
      tag1 <= '0;
      tag2 <= '0;
      tag3 <= '0;
    end else begin
      valid0 <= issue_valid;
      valid1 <= valid0;
      valid2 <= valid1;
      last0 <= issue_valid & issue_last;
      last1 <= last0;
      last2 <= last1;
      last3 <= last2;
      base0 <= issue_base;
      base1 <= base0;
      base2 <= base1;
      tag0 <= issue_tag;
      tag1 <= tag0;
      tag2 <= tag1;
      tag3 <= tag2;
    end
  end

  // a group's total is complete on acc while done is high
  assign done = last3;
  assign done_tag = tag3;

  // partial products

  logic [WIDTH-1:0] rows [9];

  always_comb begin
    logic [24:0] product;
    for (int i = 0; i < 8; i++) begin
      if (booth_one[i]) begin
        product = {{2{x_operand[22]}}, x_operand};
      end else if (booth_two[i]) begin
        product = {x_operand[22], x_operand, 1'b0};
      end else begin
        product = '0;
      end
      product = product ^ {25{booth_neg[i]}};
      rows[i] = WIDTH'({~product[24], product[23:0]}) << (2 * i);
      if (i > 0) begin
        rows[i][2 * i - 2] = booth_neg[i - 1];
      end
    end
    rows[8] = SIGN_CONSTANT;
    rows[8][14] = booth_neg[7];
  end

  // carry-save tree, nine rows to two

  function automatic logic [2*WIDTH-1:0] compress(input logic [WIDTH-1:0] a,
                                                  input logic [WIDTH-1:0] b,
                                                  input logic [WIDTH-1:0] c);
    logic [WIDTH-1:0] sum;
    logic [WIDTH-1:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  logic [WIDTH-1:0] level1 [6];
  logic [WIDTH-1:0] level2 [4];
  logic [WIDTH-1:0] level3 [3];
  logic [WIDTH-1:0] tree_sum_next;
  logic [WIDTH-1:0] tree_carry_next;

  assign {level1[1], level1[0]} = compress(rows[0], rows[1], rows[2]);
  assign {level1[3], level1[2]} = compress(rows[3], rows[4], rows[5]);
  assign {level1[5], level1[4]} = compress(rows[6], rows[7], rows[8]);
  assign {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);
  assign {level2[3], level2[2]} = compress(level1[3], level1[4], level1[5]);
  assign {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
  assign level3[2] = level2[3];
  assign {tree_carry_next, tree_sum_next} = compress(level3[0], level3[1], level3[2]);

  logic tree_clk;
  logic [WIDTH-1:0] tree_sum;
  logic [WIDTH-1:0] tree_carry;

  mvbf_clock_gate u_tree_gate (
    .clk(clk),
    .enable(valid0 | reset),
    .test_enable(scan_en),
    .gated_clk(tree_clk)
  );

  always_ff @(posedge tree_clk) begin
    tree_sum <= tree_sum_next;
    tree_carry <= tree_carry_next;
  end

  // low half of the accumulator

  logic [HALF-1:0] low;
  logic [HALF-1:0] high;
  logic [HALF-1:0] low_base;
  logic [HALF-1:0] low_sum;
  logic [HALF-1:0] low_majority;
  logic [HALF:0] low_total;

  // A shifted start reads the high half, which trails by a cycle, so a group
  // must follow the previous one after at least one idle issue cycle.
  always_comb begin
    case (base1)
      BASE_ZERO: low_base = '0;
      BASE_SHIFT: low_base = {high[DIGIT-1:0], low[HALF-1:DIGIT]};
      default: low_base = low;
    endcase
  end

  assign low_sum = low_base ^ tree_sum[HALF-1:0] ^ tree_carry[HALF-1:0];
  assign low_majority = (low_base & tree_sum[HALF-1:0])
                      | (low_base & tree_carry[HALF-1:0])
                      | (tree_sum[HALF-1:0] & tree_carry[HALF-1:0]);
  assign low_total = {1'b0, low_sum} + {1'b0, low_majority[HALF-2:0], 1'b0};

  logic low_clk;
  logic low_carry_save;
  logic low_carry_add;
  logic [HALF-1:0] high_sum_delayed;
  logic [HALF-1:0] high_carry_delayed;

  mvbf_clock_gate u_low_gate (
    .clk(clk),
    .enable(valid1 | reset),
    .test_enable(scan_en),
    .gated_clk(low_clk)
  );

  always_ff @(posedge low_clk) begin
    low <= low_total[HALF-1:0];
    low_carry_add <= low_total[HALF];
    low_carry_save <= low_majority[HALF-1];
    high_sum_delayed <= tree_sum[WIDTH-1:HALF];
    high_carry_delayed <= tree_carry[WIDTH-1:HALF];
  end

  // high half, one cycle behind

  logic [HALF-1:0] high_base;
  logic [HALF-1:0] high_sum;
  logic [HALF-2:0] high_majority;
  logic [HALF-1:0] high_total;

  always_comb begin
    case (base2)
      BASE_ZERO: high_base = '0;
      BASE_SHIFT: high_base = {{DIGIT{high[HALF-1]}}, high[HALF-1:DIGIT]};
      default: high_base = high;
    endcase
  end

  assign high_sum = high_base ^ high_sum_delayed ^ high_carry_delayed;
  // the top carry leaves the accumulator width
  assign high_majority = (high_base[HALF-2:0] & high_sum_delayed[HALF-2:0])
                       | (high_base[HALF-2:0] & high_carry_delayed[HALF-2:0])
                       | (high_sum_delayed[HALF-2:0] & high_carry_delayed[HALF-2:0]);
  assign high_total = high_sum + {high_majority, low_carry_save} + HALF'(low_carry_add);

  logic high_clk;

  mvbf_clock_gate u_high_gate (
    .clk(clk),
    .enable(valid2 | reset),
    .test_enable(scan_en),
    .gated_clk(high_clk)
  );

  always_ff @(posedge high_clk) begin
    high <= high_total;
  end

  assign acc = {high, low};

endmodule
