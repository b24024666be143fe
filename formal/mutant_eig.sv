// Miter of mvbf_eig and its copy with the surviving mutant: the enable of
// u_output_gate stuck at 1, so eig_data loads in every cycle.
//
// Property: equivalence under an observation condition. From any state that
// the two copies share, and for any inputs, stage_take and eig_valid are
// equal in every cycle, and eig_data is equal in every cycle in which
// eig_valid is set. eig_valid follows stream from the cycle before, in which
// the original's gate was open too, so both copies loaded the same word.
// Every other register of the two copies is asserted equal.
//
// The proof script cuts the pivot unit and the rotation lanes, because z3
// does not finish in the time limit with their multipliers and CORDIC stages
// in both copies. A cut unit's outputs are free but assumed equal in the two
// copies, and its inputs are asserted equal, which is sound because both
// copies hold the same unit.
//
// In mvbf the weight unit is the only reader of eig_data, and it issues
// products from eig_data only under eig_valid. Its word register, and lmax
// and beta_tail behind it, also load while its local reset is asserted, so a
// short reset can leave them different, but each is loaded again from a
// valid word before it is read. That step rests on reading mvbf_wgt and is
// not proved here.
//
// may differ: eig_data u_output_gate.u_icg.enable
module mutant_eig (
  input  logic         core_reset,
  input  logic         scan_en,
  input  logic         stage_valid,
  input  logic [719:0] stage_matrix,
  input  logic         wgt_ready
);

  logic core_clk;
  logic start;

  mutant_clock u_clock (
    .clk(core_clk),
    .start(start)
  );

  // outputs of the two copies
  logic        original_stage_take;
  logic        original_eig_valid;
  logic [19:0] original_eig_data;

  logic        mutant_stage_take;
  logic        mutant_eig_valid;
  logic [19:0] mutant_eig_data;

  mvbf_eig original (
    .core_clk(core_clk),
    .core_reset(core_reset),
    .scan_en(scan_en),
    .stage_valid(stage_valid),
    .stage_matrix(stage_matrix),
    .stage_take(original_stage_take),
    .wgt_ready(wgt_ready),
    .eig_valid(original_eig_valid),
    .eig_data(original_eig_data)
  );

  mvbf_eig_mutant mutant (
    .core_clk(core_clk),
    .core_reset(core_reset),
    .scan_en(scan_en),
    .stage_valid(stage_valid),
    .stage_matrix(stage_matrix),
    .stage_take(mutant_stage_take),
    .wgt_ready(wgt_ready),
    .eig_valid(mutant_eig_valid),
    .eig_data(mutant_eig_data)
  );

  // state of the two copies, apart from the output register and its gate
  `define STATE(label, path) \
    if (start) assume (original.path == mutant.path); \
    label: assert (original.path == mutant.path);
  `define CUT_INPUT(label, path) \
    label: assert (original.path == mutant.path);
  `define CUT_OUTPUT(label, path) \
    assume (original.path == mutant.path);

  always_comb begin
    if (start) begin
      assume (original_eig_data == mutant_eig_data);
    end

    // outputs
    output_stage_take: assert (original_stage_take == mutant_stage_take);
    output_eig_valid: assert (original_eig_valid == mutant_eig_valid);
    if (original_eig_valid) begin
      eig_data_valid: assert (original_eig_data == mutant_eig_data);
    end

    `include "mutant_eig_state.svh"
  end

endmodule
