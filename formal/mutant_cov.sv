// Miter of mvbf_cov and its copy with the surviving mutant: mac_group[0]
// stuck at 0 in the 'mac_group == 4'd10' compare of MAC 2's operand B.
//
// Property: plain equivalence. From any state that the two copies share and
// in which either the local reset is asserted or the MAC issue state is
// consistent (the start condition below), every output of mvbf_cov is equal
// in every cycle, for any inputs with scan_en at 0. Every state directly after
// a reset edge meets the start condition, so this covers any power-up state
// followed by a reset.
//
// Why it holds: the mutant compare also matches group 11, which only exists
// after a vector run ends and the issue state machine has gone off. MAC 2's
// operand register then loads only while the local reset is asserted, and
// the product, sum and result stages it feeds are all refilled before they
// are read again. The asserts under "MAC pipelines" say exactly that, and
// every other register of the two copies is asserted equal.
//
// MACs 1 to 3 get the same checks. While the local reset is asserted their
// operand registers also load out-of-range taps (reach[column] beyond 7 - n),
// which are undefined and may come out differently in the two copies. MAC 0
// reads every tap in range, and the drain reads it during reset, so its
// registers are compared always.
//
// The proof script cuts the line queue, the loading and scaling units and the
// window SRAMs. A cut unit's outputs are free but assumed equal in the two
// copies, and its inputs are asserted equal, which is sound because both
// copies hold the same unit. It also cuts each MAC's Booth tree, and the
// product is then free apart from the rule under "MAC products".
//
// scan_en is held at 0, as in functional operation (interface specification,
// section Ports). The RTL has no scan chains, and with scan_en at 1 every
// clock gate is open, so the RTL does not model shift.
//
// may differ: g_mac[1].u_mac.b g_mac[1].u_mac.product_sum g_mac[1].u_mac.product_carry g_mac[1].u_mac.low g_mac[1].u_mac.high g_mac[1].u_mac.carry g_mac[1].u_mac.result
// may differ: g_mac[2].u_mac.b g_mac[2].u_mac.product_sum g_mac[2].u_mac.product_carry g_mac[2].u_mac.low g_mac[2].u_mac.high g_mac[2].u_mac.carry g_mac[2].u_mac.result
// may differ: g_mac[3].u_mac.b g_mac[3].u_mac.product_sum g_mac[3].u_mac.product_carry g_mac[3].u_mac.low g_mac[3].u_mac.high g_mac[3].u_mac.carry g_mac[3].u_mac.result
module mutant_cov (
  input  logic         core_reset,
  input  logic         scan_en,
  input  logic [15:0]  cfg_loading,
  input  logic [15:0]  cfg_keep,
  input  logic [6:0]   ring_head,
  input  logic [511:0] ring_data,
  input  logic         line_accept,
  input  logic         line_start,
  input  logic         line_end,
  input  logic         stage_take
);

  logic core_clk;
  logic start;

  mutant_clock u_clock (
    .clk(core_clk),
    .start(start)
  );

  // outputs of the two copies
  logic [6:0]   original_ring_tail;
  logic         original_ring_read;
  logic [5:0]   original_ring_read_slot;
  logic         original_line_queue_full;
  logic         original_stage_valid;
  logic [719:0] original_stage_matrix;
  logic [127:0] original_stage_vector;
  logic         original_stage_first;
  logic         original_stage_last;
  logic         original_stage_zero;
  logic [15:0]  original_stage_keep;

  logic [6:0]   mutant_ring_tail;
  logic         mutant_ring_read;
  logic [5:0]   mutant_ring_read_slot;
  logic         mutant_line_queue_full;
  logic         mutant_stage_valid;
  logic [719:0] mutant_stage_matrix;
  logic [127:0] mutant_stage_vector;
  logic         mutant_stage_first;
  logic         mutant_stage_last;
  logic         mutant_stage_zero;
  logic [15:0]  mutant_stage_keep;

  mvbf_cov original (
    .core_clk(core_clk),
    .core_reset(core_reset),
    .scan_en(scan_en),
    .cfg_loading(cfg_loading),
    .cfg_keep(cfg_keep),
    .ring_head(ring_head),
    .ring_tail(original_ring_tail),
    .ring_read(original_ring_read),
    .ring_read_slot(original_ring_read_slot),
    .ring_data(ring_data),
    .line_accept(line_accept),
    .line_start(line_start),
    .line_end(line_end),
    .line_queue_full(original_line_queue_full),
    .stage_valid(original_stage_valid),
    .stage_matrix(original_stage_matrix),
    .stage_take(stage_take),
    .stage_vector(original_stage_vector),
    .stage_first(original_stage_first),
    .stage_last(original_stage_last),
    .stage_zero(original_stage_zero),
    .stage_keep(original_stage_keep)
  );

  mvbf_cov_mutant mutant (
    .core_clk(core_clk),
    .core_reset(core_reset),
    .scan_en(scan_en),
    .cfg_loading(cfg_loading),
    .cfg_keep(cfg_keep),
    .ring_head(ring_head),
    .ring_tail(mutant_ring_tail),
    .ring_read(mutant_ring_read),
    .ring_read_slot(mutant_ring_read_slot),
    .ring_data(ring_data),
    .line_accept(line_accept),
    .line_start(line_start),
    .line_end(line_end),
    .line_queue_full(mutant_line_queue_full),
    .stage_valid(mutant_stage_valid),
    .stage_matrix(mutant_stage_matrix),
    .stage_take(stage_take),
    .stage_vector(mutant_stage_vector),
    .stage_first(mutant_stage_first),
    .stage_last(mutant_stage_last),
    .stage_zero(mutant_stage_zero),
    .stage_keep(mutant_stage_keep)
  );

  // MAC issue state
  // An issuing run is on groups 0 to 8, or 9 and 10 for the averaged vector.
  logic issue_consistent;

  assign issue_consistent = (original.mac_state == 2'd0)
                          | (original.mac_vector ? (original.mac_group == 4'd9) | (original.mac_group == 4'd10)
                                                 : (original.mac_group <= 4'd8));

  // MAC products
  // The proof script cuts the Booth tree of every MAC, so a product is free
  // apart from this one rule, which any function of the operands keeps.
  for (genvar n = 0; n < 4; n++) begin : g_product
    always_comb begin
      if ((original.g_mac[n].u_mac.a == mutant.g_mac[n].u_mac.a) & (original.g_mac[n].u_mac.b == mutant.g_mac[n].u_mac.b)) begin
        assume (original.g_mac[n].u_mac.tree[4][1:0] == mutant.g_mac[n].u_mac.tree[4][1:0]);
      end
    end
  end

  // MAC pipelines
  // A sum that differs must be restarted by the next accumulation, so that
  // accumulation, from whichever stage it comes, must be a group's first.
  logic next_first;

  assign next_first = original.product_valid ? original.product_first
                    : original.operand_valid ? original.operand_first
                    : (original.mac_state == 2'd3) ? (original.mac_position == 5'd0)
                    : (original.mac_state == 2'd0) | (original.mac_position == 5'd0);

  for (genvar n = 1; n < 4; n++) begin : g_pipeline
    logic operand_equal;
    logic product_equal;
    logic sum_equal;
    logic result_equal;

    assign operand_equal = original.g_mac[n].u_mac.b == mutant.g_mac[n].u_mac.b;
    assign product_equal = (original.g_mac[n].u_mac.product_sum == mutant.g_mac[n].u_mac.product_sum)
                         & (original.g_mac[n].u_mac.product_carry == mutant.g_mac[n].u_mac.product_carry);
    assign sum_equal = (original.g_mac[n].u_mac.low == mutant.g_mac[n].u_mac.low)
                     & (original.g_mac[n].u_mac.high == mutant.g_mac[n].u_mac.high)
                     & (original.g_mac[n].u_mac.carry == mutant.g_mac[n].u_mac.carry);
    assign result_equal = original.g_mac[n].u_mac.result == mutant.g_mac[n].u_mac.result;

    always_comb begin
      if (start) begin
        assume (operand_equal & product_equal & sum_equal & result_equal);
      end
      if (original.operand_valid) begin
        operand_b_loaded: assert (operand_equal);
      end
      if (original.product_valid) begin
        product_loaded: assert (product_equal);
      end
      if (!sum_equal) begin
        sum_restarted: assert (next_first);
      end
      if (original.sum_last) begin
        sum_finished: assert (sum_equal);
      end
      if (original.result_ready | original.drain_active | (original.drain_index != 2'd0)) begin
        result_read: assert (result_equal);
      end
    end
  end

  // state of the two copies, apart from the MAC pipelines
  `define STATE(label, path) \
    if (start) assume (original.path == mutant.path); \
    label: assert (original.path == mutant.path);
  `define CUT_INPUT(label, path) \
    label: assert (original.path == mutant.path);
  `define CUT_OUTPUT(label, path) \
    assume (original.path == mutant.path);

  always_comb begin
    // start condition and functional mode
    assume (scan_en == 1'b0);
    if (start) begin
      assume (original.reset | issue_consistent);
    end

    // outputs
    output_ring_tail: assert (original_ring_tail == mutant_ring_tail);
    output_ring_read: assert (original_ring_read == mutant_ring_read);
    output_ring_read_slot: assert (original_ring_read_slot == mutant_ring_read_slot);
    output_line_queue_full: assert (original_line_queue_full == mutant_line_queue_full);
    output_stage_valid: assert (original_stage_valid == mutant_stage_valid);
    output_stage_matrix: assert (original_stage_matrix == mutant_stage_matrix);
    output_stage_vector: assert (original_stage_vector == mutant_stage_vector);
    output_stage_first: assert (original_stage_first == mutant_stage_first);
    output_stage_last: assert (original_stage_last == mutant_stage_last);
    output_stage_zero: assert (original_stage_zero == mutant_stage_zero);
    output_stage_keep: assert (original_stage_keep == mutant_stage_keep);

    // MAC issue state, after the start
    if (!start) begin
      issue_state: assert (issue_consistent);
    end

    `include "mutant_cov_state.svh"
  end

endmodule
