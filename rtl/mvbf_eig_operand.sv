// Operand port of one rotation lane: selects the issued pair and its cosine
// and sine for the lane's input registers, and carries the pair's bank
// position along the lane so that the result can be written back. Only the
// entries of the blocks that this lane owns are wired to its multiplexers.
module mvbf_eig_operand
  import mvbf_pkg::*;
#(
  parameter int LANE = 0,
  parameter logic [39:0] OWNER = '0
) (
  input  logic                      clk,

  input  logic [7:0]                issue,
  input  logic                      exchange,
  input  logic [8*16*ENTRY_W-1:0]   entries,
  input  logic [4*2*TRIG_W-1:0]     trig,

  output logic                      lane_valid,
  output logic [ENTRY_W-1:0]        u,
  output logic [ENTRY_W-1:0]        v,
  output logic [TRIG_W-1:0]         cosine,
  output logic [TRIG_W-1:0]         sine,

  output logic [7:0]                target
);

  localparam int V_GROUP = 4;

  logic       rotate;
  logic       row;
  logic [1:0] pair;
  logic [3:0] index;

  assign rotate = issue[7];
  assign row = issue[6];
  assign pair = issue[5:4];
  assign index = issue[3:0];

  // operand multiplexers
  logic [8*16*ENTRY_W-1:0] u_terms;
  logic [8*16*ENTRY_W-1:0] v_terms;

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    for (genvar e = 0; e < 16; e++) begin : g_entry
      localparam int GROUP = e < 8 ? e / 2 : V_GROUP;
      localparam bit OWNED = int'(OWNER[2 * ((bank / 2) * 5 + GROUP) +: 2]) == LANE;
      localparam bit U_COLUMN = bank % 2 == 0;
      localparam bit U_ROW = e < 8 && e % 2 == 0;
      localparam bit V_ROW = e < 8 && e % 2 == 1;

      if (OWNED) begin : g_owned
        logic [ENTRY_W-1:0] value;
        logic               column_select;
        logic               row_select;

        assign value = entries[(bank * 16 + e) * ENTRY_W +: ENTRY_W];
        assign column_select = !row && pair == 2'(bank / 2) && index == 4'(e);
        assign row_select = row && pair == 2'(bank / 2) && index[0] == 1'(bank % 2) && index[2:1] == 2'(e / 2);
        assign u_terms[(bank * 16 + e) * ENTRY_W +: ENTRY_W] =
          {ENTRY_W{(U_COLUMN && column_select) || (U_ROW && row_select)}} & value;
        assign v_terms[(bank * 16 + e) * ENTRY_W +: ENTRY_W] =
          {ENTRY_W{(!U_COLUMN && column_select) || (V_ROW && row_select)}} & value;
      end else begin : g_other
        assign u_terms[(bank * 16 + e) * ENTRY_W +: ENTRY_W] = '0;
        assign v_terms[(bank * 16 + e) * ENTRY_W +: ENTRY_W] = '0;
      end
    end
  end

  always_comb begin
    u = '0;
    v = '0;
    for (int source = 0; source < 128; source++) begin
      u |= u_terms[source * ENTRY_W +: ENTRY_W];
      v |= v_terms[source * ENTRY_W +: ENTRY_W];
    end
  end

  // cosine and sine of the row pivot or of the column pair
  logic [1:0] pivot;

  assign pivot = row ? index[2:1] : pair;
  assign cosine = trig[pivot * 2 * TRIG_W + TRIG_W +: TRIG_W];
  assign sine = trig[pivot * 2 * TRIG_W +: TRIG_W];
  assign lane_valid = rotate;

  // Bank position of each pair in the lane. The exchange flag is set on a pair
  // that is still in flight when the banks move, so its result goes to the
  // moved position.
  localparam int DEPTH = LANE_LATENCY;

  logic [DEPTH-1:0][6:0] position;
  logic [DEPTH-1:0]      moved;

  always_ff @(posedge clk) begin
    position[0] <= issue[6:0];
    moved[0] <= exchange;
    for (int stage = 1; stage < DEPTH; stage++) begin
      position[stage] <= position[stage - 1];
      moved[stage] <= moved[stage - 1] || exchange;
    end
  end

  assign target = {moved[DEPTH-1] || exchange, position[DEPTH-1]};

endmodule
