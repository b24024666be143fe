// Eigen engine: five sweeps of parallel Jacobi rotations on the staged 8x8
// matrix, then the eigenvalues and eigenvectors as a 72-word stream.
// Eight column banks hold A and V. In each step the lanes rotate the column
// and row pairs of the four pivots from a fixed schedule, and the angle unit
// works on the next step's pivots as soon as their entries are final, so the
// step takes 96 / LANES cycles when the angle loop fits in it. Every step ends
// with the exchange, which moves whole banks, and the matrix rows inside them,
// to their place for the next step in one cycle.
module mvbf_eig
  import mvbf_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         scan_en,

  input  logic         stage_valid,
  input  logic [719:0] stage_matrix,
  output logic         stage_take,

  input  logic         wgt_ready,
  output logic         eig_valid,
  output logic [19:0]  eig_data
);

  // local reset
  // The synchronized reset is registered again in every unit, so that the
  // unit's clock gates and port masks see it from a flop close by. keep
  // stops synthesis from merging the units' copies into one flop.
  logic reset;

  (* keep *) always_ff @(posedge core_clk) reset <= core_reset;

  // Step length and the phases at which the pivot register takes each pivot
  // of the next step. They follow from the schedule in mvbf_eig_control: a
  // pivot is taken once its three entries are final, and its new angle must
  // reach the cosine and sine registers after the last rotation that uses the
  // old one and before the first rotation of the next step that needs it.
  // The values hold for an angle latency of 18 and a lane latency of 4.
  localparam int STEP_CYCLES = LANES == 3 ? 37 : LANES == 2 ? 48 : 96;
  localparam int PHASE_W = STEP_CYCLES > 64 ? 7 : 6;
  localparam logic [31:0] CAPTURE_PHASE = LANES == 3 ? {8'd15, 8'd17, 8'd16, 8'd13} :
                                          LANES == 2 ? {8'd28, 8'd25, 8'd29, 8'd24} :
                                                       {8'd76, 8'd68, 8'd60, 8'd52};
  localparam int CAPTURE_FIRST = LANES == 3 ? 13 : LANES == 2 ? 24 : 52;

  localparam int V_GROUP = 4;

  // inverse of the exchange permutation P = (0 2 4 1 6 3 7 5)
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

  // Lane that owns each block of a bank pair (groups 0 to 3 are the matrix
  // rows 2k and 2k+1, group 4 the V entries). With three lanes the fourth
  // pair is shared out.
  function automatic int owner(int pair, int group);
    if (LANES == 1)
      return 0;
    if (LANES == 2)
      return pair / 2;
    if (pair < 3)
      return pair;
    if (group == V_GROUP)
      return 2;
    return group / 2;
  endfunction

  function automatic logic [39:0] owner_table();
    logic [39:0] table_value;
    for (int pair = 0; pair < 4; pair++)
      for (int group = 0; group < 5; group++)
        table_value[2 * (pair * 5 + group) +: 2] = 2'(owner(pair, group));
    return table_value;
  endfunction

  function automatic logic [31:0] writer_table(int bank);
    logic [31:0] table_value;
    for (int e = 0; e < 16; e++)
      table_value[2 * e +: 2] = 2'(owner(bank / 2, e < 8 ? e / 2 : V_GROUP));
    return table_value;
  endfunction

  function automatic int term(int i, int j);
    int low = i < j ? i : j;
    int high = i < j ? j : i;
    return low * 8 - low * (low - 1) / 2 + high - low;
  endfunction

  localparam logic [39:0] OWNER = owner_table();

  // sequencer
  logic [LANES*8-1:0] issue;
  logic               load;
  logic               exchange;
  logic               capture;
  logic [1:0]         capture_pivot;
  logic               capture_staged;
  logic               stream;
  logic [1:0]         stream_lane;
  logic               stream_odd;

  mvbf_eig_control #(
    .STEP_CYCLES(STEP_CYCLES),
    .PHASE_W(PHASE_W),
    .CAPTURE_PHASE(CAPTURE_PHASE),
    .CAPTURE_FIRST(CAPTURE_FIRST),
    .OWNER(OWNER)
  ) u_control (
    .clk(core_clk),
    .reset(reset),
    .stage_valid(stage_valid),
    .stage_take(stage_take),
    .wgt_ready(wgt_ready),
    .issue(issue),
    .load(load),
    .exchange(exchange),
    .capture(capture),
    .capture_pivot(capture_pivot),
    .capture_staged(capture_staged),
    .stream(stream),
    .stream_lane(stream_lane),
    .stream_odd(stream_odd)
  );

  // banks
  logic [8*16*ENTRY_W-1:0]   entries;
  logic [LANES-1:0]          lane_out_valid;
  logic [LANES*8-1:0]        lane_target;
  logic [LANES*ENTRY_W-1:0]  lane_u_out;
  logic [LANES*ENTRY_W-1:0]  lane_v_out;

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic [8*ENTRY_W-1:0]  load_value;
    logic [16*ENTRY_W-1:0] exchange_value;

    // A[i][bank] from the upper triangle
    for (genvar i = 0; i < 8; i++) begin : g_load
      assign load_value[i * ENTRY_W +: ENTRY_W] = stage_matrix[term(i, bank) * ENTRY_W +: ENTRY_W];
    end

    // A[i][b] moves to A[P(i)][P(b)], V[i][b] to V[i][P(b)]
    for (genvar e = 0; e < 16; e++) begin : g_exchange
      localparam int SOURCE_ENTRY = e < 8 ? unpermute(e) : e;

      assign exchange_value[e * ENTRY_W +: ENTRY_W] =
        entries[(unpermute(bank) * 16 + SOURCE_ENTRY) * ENTRY_W +: ENTRY_W];
    end

    mvbf_eig_bank #(
      .BANK(bank),
      .WRITER(writer_table(bank)),
      .LATE_WRITER(owner(unpermute(bank) / 2, V_GROUP)),
      .LATE_COLUMN(unpermute(bank))
    ) u_bank (
      .clk(core_clk),
      .reset(reset),
      .scan_en(scan_en),
      .load(load),
      .load_value(load_value),
      .exchange(exchange),
      .exchange_value(exchange_value),
      .lane_valid(lane_out_valid),
      .lane_target(lane_target),
      .lane_u(lane_u_out),
      .lane_v(lane_v_out),
      .entries(entries[bank * 16 * ENTRY_W +: 16 * ENTRY_W])
    );
  end

  // pivots and angles
  logic [4*2*TRIG_W-1:0] trig;

  mvbf_eig_pivot u_pivot (
    .clk(core_clk),
    .reset(reset),
    .scan_en(scan_en),
    .capture(capture),
    .capture_pivot(capture_pivot),
    .capture_staged(capture_staged),
    .entries(entries),
    .stage_matrix(stage_matrix),
    .trig(trig)
  );

  // rotation lanes
  logic [LANES*ENTRY_W-1:0] operand_u;
  logic [LANES*ENTRY_W-1:0] operand_v;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic              lane_in_valid;
    logic [TRIG_W-1:0] cosine;
    logic [TRIG_W-1:0] sine;

    mvbf_eig_operand #(
      .LANE(lane),
      .OWNER(OWNER)
    ) u_operand (
      .clk(core_clk),
      .issue(issue[lane * 8 +: 8]),
      .exchange(exchange),
      .entries(entries),
      .trig(trig),
      .lane_valid(lane_in_valid),
      .u(operand_u[lane * ENTRY_W +: ENTRY_W]),
      .v(operand_v[lane * ENTRY_W +: ENTRY_W]),
      .cosine(cosine),
      .sine(sine),
      .target(lane_target[lane * 8 +: 8])
    );

    mvbf_eig_lane u_lane (
      .clk(core_clk),
      .reset(reset),
      .scan_en(scan_en),
      .in_valid(lane_in_valid),
      .u(operand_u[lane * ENTRY_W +: ENTRY_W]),
      .v(operand_v[lane * ENTRY_W +: ENTRY_W]),
      .cosine(cosine),
      .sine(sine),
      .out_valid(lane_out_valid[lane]),
      .u_out(lane_u_out[lane * ENTRY_W +: ENTRY_W]),
      .v_out(lane_v_out[lane * ENTRY_W +: ENTRY_W])
    );
  end

  // Result stream. A word is read through its lane's operand port, and the
  // even bank of a pair comes out as u, the odd one as v.
  logic [ENTRY_W-1:0] stream_value;
  logic               output_clk;

  always_comb begin
    stream_value = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (stream_lane == 2'(lane))
        stream_value = stream_odd ? operand_v[lane * ENTRY_W +: ENTRY_W] : operand_u[lane * ENTRY_W +: ENTRY_W];
    end
  end

  mvbf_clock_gate u_output_gate (
    .clk(core_clk),
    .enable(stream || reset),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    eig_data <= stream_value;
  end

  always_ff @(posedge core_clk) begin
    if (reset)
      eig_valid <= 1'b0;
    else
      eig_valid <= stream;
  end

endmodule
