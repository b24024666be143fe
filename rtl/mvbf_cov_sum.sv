// Window sum accumulator, 44 bits in two 22-bit halves. The carry out of the
// low half is added to the high half one cycle later, so the total is the
// sum output plus the pending carry at bit 22.
module mvbf_cov_sum (
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        scan_en,
  input  logic        accumulate,
  input  logic        first,
  input  logic [43:0] start,
  input  logic [43:0] addend,
  output logic [43:0] sum,
  output logic        carry
);

  logic        sum_clk;
  logic [21:0] low;
  logic [21:0] high;
  logic [43:0] base;
  logic [22:0] low_next;
  logic [21:0] high_next;

  assign base = first ? start : {high, low};
  assign low_next = {1'b0, base[21:0]} + {1'b0, addend[21:0]};
  assign high_next = base[43:22] + addend[43:22] + {21'd0, carry & ~first};

  mvbf_clock_gate u_sum_gate (
    .clk(core_clk),
    .enable(accumulate | core_reset),
    .test_enable(scan_en),
    .gated_clk(sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    low <= low_next[21:0];
    carry <= low_next[22];
    high <= high_next;
  end

  assign sum = {high, low};

endmodule
