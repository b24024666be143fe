// Block scaling of one registered window sum per cycle. The value is shifted
// right in two steps that keep the dropped bits, and its last bit then rounds
// half to even with saturation to 20 bits. A scaling up by 2^-s (s of 0 or
// below) goes the same way, because the value enters 20 bits up and shifts
// right by 19 + s with no bits to round.
module mvbf_cov_scale (
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        scan_en,
  input  logic        scale_up,
  input  logic [4:0]  shift,
  input  logic        value_valid,
  input  logic [40:0] value,
  output logic        entry_valid,
  output logic [19:0] entry
);

  logic        coarse_clk;
  logic        fine_clk;
  logic [1:0]  valid;

  logic [40:0] aligned;
  logic [40:0] coarse_next;
  logic        coarse_sticky;
  logic [40:0] coarse;
  logic        sticky;

  logic [40:0] fine_next;
  logic [40:0] fine_mask;
  logic [20:0] fine;
  logic        fine_sticky;

  logic [19:0] quotient;
  logic        round_up;
  logic        saturate;

  // stage valids
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      valid <= 2'd0;
    end else begin
      valid <= {valid[0], value_valid};
    end
  end

  assign entry_valid = valid[1];

  // Scaling up applies only when the loaded trace is below 2^19, which
  // bounds the value to 20 bits.
  assign aligned = scale_up ? {value[20:0], 20'd0} : value;

  // shift by whole bytes
  always_comb begin
    case (shift[4:3])
      2'd0: begin
        coarse_next = aligned;
        coarse_sticky = 1'b0;
      end
      2'd1: begin
        coarse_next = {{8{aligned[40]}}, aligned[40:8]};
        coarse_sticky = |aligned[7:0];
      end
      2'd2: begin
        coarse_next = {{16{aligned[40]}}, aligned[40:16]};
        coarse_sticky = |aligned[15:0];
      end
      default: begin
        coarse_next = {{24{aligned[40]}}, aligned[40:24]};
        coarse_sticky = |aligned[23:0];
      end
    endcase
  end

  mvbf_clock_gate u_coarse_gate (
    .clk(core_clk),
    .enable(value_valid | core_reset),
    .test_enable(scan_en),
    .gated_clk(coarse_clk)
  );

  always_ff @(posedge coarse_clk) begin
    coarse <= coarse_next;
    sticky <= coarse_sticky;
  end

  // shift by the remaining bits
  assign fine_next = $signed(coarse) >>> shift[2:0];
  assign fine_mask = ~(41'h1FF_FFFF_FFFF << shift[2:0]);

  mvbf_clock_gate u_fine_gate (
    .clk(core_clk),
    .enable(valid[0] | core_reset),
    .test_enable(scan_en),
    .gated_clk(fine_clk)
  );

  always_ff @(posedge fine_clk) begin
    fine <= fine_next[20:0];
    fine_sticky <= sticky | (|(coarse & fine_mask));
  end

  // round half to even and saturate
  assign quotient = fine[20:1];
  assign round_up = fine[0] & (fine_sticky | quotient[0]);

  // Rounding up the largest positive value is the only way out of 20 bits.
  assign saturate = round_up & (quotient == 20'h7FFFF);
  assign entry = saturate ? quotient : quotient + {19'd0, round_up};

endmodule
