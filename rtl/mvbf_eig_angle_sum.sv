// a + b + c + d + e[2] + e[1] + e[0] modulo 2^WIDTH, as two carry-save
// levels and one carry-propagate adder. The single bits fill the free low
// bit of each carry vector and the carry input.
module mvbf_eig_angle_sum #(
  parameter int WIDTH = 24
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic [WIDTH-1:0] c,
  input  logic [WIDTH-1:0] d,
  input  logic [2:0]       e,
  output logic [WIDTH-1:0] sum
);

  logic [WIDTH-1:0] sum1;
  logic [WIDTH-1:0] carry1;
  logic [WIDTH-1:0] sum2;
  logic [WIDTH-1:0] carry2;
  logic [WIDTH:0]   total;

  assign sum1 = a ^ b ^ c;
  assign carry1 = {(a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]), e[2]};

  assign sum2 = sum1 ^ carry1 ^ d;
  assign carry2 = {(sum1[WIDTH-2:0] & carry1[WIDTH-2:0]) | (sum1[WIDTH-2:0] & d[WIDTH-2:0]) | (carry1[WIDTH-2:0] & d[WIDTH-2:0]), e[1]};

  // the extra low bit carries e[0] into the adder
  assign total = {sum2, 1'b1} + {carry2, e[0]};
  assign sum = total[WIDTH:1];

endmodule
