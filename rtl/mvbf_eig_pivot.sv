// Pivot register, angle unit and the cosine and sine registers of the four pivots.
module mvbf_eig_pivot
  import mvbf_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      scan_en,

  input  logic                      capture,
  input  logic [1:0]                capture_pivot,
  input  logic                      capture_staged,
  input  logic [8*16*ENTRY_W-1:0]   entries,
  input  logic [36*ENTRY_W-1:0]     stage_matrix,

  output logic [4*2*TRIG_W-1:0]     trig
);

  // inverse of the exchange permutation
  function automatic int unpermute(int index);
    case (index)
      1: return 3;
      2: return 1;
      3: return 5;
      4: return 2;
      5: return 7;
      6: return 4;
      7: return 6;
      default: return 0;
    endcase
  endfunction

  function automatic int term(int i, int j);
    return i * 8 - i * (i - 1) / 2 + j - i;
  endfunction

  function automatic int position(int bank, int e);
    return (bank * 16 + e) * ENTRY_W;
  endfunction

  // Pivot entries of the next step, read before the exchange moves them
  // (a_pp, a_qp and a_qq), or from the staging register for the first step.
  logic [3*ENTRY_W-1:0] moved_pivot [4];
  logic [3*ENTRY_W-1:0] staged_pivot [4];

  for (genvar k = 0; k < 4; k++) begin : g_source
    localparam int P = unpermute(2 * k);
    localparam int Q = unpermute(2 * k + 1);

    assign moved_pivot[k] = {entries[position(P, P) +: ENTRY_W],
                             entries[position(P, Q) +: ENTRY_W],
                             entries[position(Q, Q) +: ENTRY_W]};
    assign staged_pivot[k] = {stage_matrix[term(2 * k, 2 * k) * ENTRY_W +: ENTRY_W],
                              stage_matrix[term(2 * k, 2 * k + 1) * ENTRY_W +: ENTRY_W],
                              stage_matrix[term(2 * k + 1, 2 * k + 1) * ENTRY_W +: ENTRY_W]};
  end

  // pivot register
  logic [3*ENTRY_W-1:0] pivot;
  logic                 pivot_valid;
  logic [1:0]           pivot_index;
  logic                 pivot_clk;

  mvbf_clock_gate u_pivot_gate (
    .clk(clk),
    .enable(capture || reset),
    .test_enable(scan_en),
    .gated_clk(pivot_clk)
  );

  always_ff @(posedge pivot_clk) begin
    pivot <= capture_staged ? staged_pivot[capture_pivot] : moved_pivot[capture_pivot];
    pivot_index <= capture_pivot;
  end

  always_ff @(posedge clk) begin
    if (reset)
      pivot_valid <= 1'b0;
    else
      pivot_valid <= capture;
  end

  // angle unit
  logic              angle_valid;
  logic [TRIG_W-1:0] angle_cosine;
  logic [TRIG_W-1:0] angle_sine;

  mvbf_eig_angle u_angle (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .in_valid(pivot_valid),
    .a_pp(pivot[3*ENTRY_W-1:2*ENTRY_W]),
    .a_qp(pivot[2*ENTRY_W-1:ENTRY_W]),
    .a_qq(pivot[ENTRY_W-1:0]),
    .out_valid(angle_valid),
    .cosine(angle_cosine),
    .sine(angle_sine)
  );

  // pivot number alongside the angle unit
  logic [ANGLE_LATENCY-1:0][1:0] angle_index;

  always_ff @(posedge clk) begin
    angle_index[0] <= pivot_index;
    for (int stage = 1; stage < ANGLE_LATENCY; stage++)
      angle_index[stage] <= angle_index[stage - 1];
  end

  // Cosine and sine registers, placed between the lanes. A pivot's new
  // angle is written after the current step's last rotation with the old one.
  for (genvar k = 0; k < 4; k++) begin : g_trig
    logic trig_clk;

    mvbf_clock_gate u_trig_gate (
      .clk(clk),
      .enable((angle_valid && angle_index[ANGLE_LATENCY-1] == 2'(k)) || reset),
      .test_enable(scan_en),
      .gated_clk(trig_clk)
    );

    always_ff @(posedge trig_clk) begin
      trig[k * 2 * TRIG_W +: 2 * TRIG_W] <= {angle_cosine, angle_sine};
    end
  end

endmodule
