// One column bank of the eigen engine: column BANK of A (entries 0 to 7) and of V (entries 8 to 15).
module mvbf_eig_bank
  import mvbf_pkg::*;
#(
  parameter int BANK = 0,
  parameter logic [31:0] WRITER = '0,
  parameter int LATE_WRITER = 0,
  parameter int LATE_COLUMN = 0
) (
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       scan_en,

  input  logic                       load,
  input  logic [8*ENTRY_W-1:0]       load_value,
  input  logic                       exchange,
  input  logic [16*ENTRY_W-1:0]      exchange_value,

  input  logic [LANES-1:0]           lane_valid,
  input  logic [LANES*8-1:0]         lane_target,
  input  logic [LANES*ENTRY_W-1:0]   lane_u,
  input  logic [LANES*ENTRY_W-1:0]   lane_v,

  output logic [16*ENTRY_W-1:0]      entries
);

  localparam int PAIR = BANK / 2;
  localparam bit ODD = BANK % 2 == 1;
  localparam int LATE_PAIR = LATE_COLUMN / 2;
  localparam bit LATE_ODD = LATE_COLUMN % 2 == 1;

  // Write-back target of a lane: post, row, pair, index. A column result
  // takes u in the even bank and v in the odd one, a row result u in the
  // even entry and v in the odd one. A V result whose rotation was still in
  // the lane at the exchange (post set) goes to the bank and entry where the
  // exchange moved its column.
  for (genvar e = 0; e < 16; e++) begin : g_entry
    localparam int W = int'(WRITER[2 * e +: 2]);

    logic [7:0]         target;
    logic               column_hit;
    logic               row_hit;
    logic               late_hit;
    logic               write;
    logic               enable;
    logic [ENTRY_W-1:0] column_value;
    logic [ENTRY_W-1:0] row_value;
    logic [ENTRY_W-1:0] late_value;
    logic [ENTRY_W-1:0] start_value;
    logic [ENTRY_W-1:0] value_next;
    logic [ENTRY_W-1:0] value;
    logic               gated_clk;

    assign target = lane_target[W * 8 +: 8];
    assign column_hit = lane_valid[W] && !target[7] && !target[6] && target[5:4] == 2'(PAIR) && target[3:0] == 4'(e);
    assign column_value = ODD ? lane_v[W * ENTRY_W +: ENTRY_W] : lane_u[W * ENTRY_W +: ENTRY_W];

    if (e < 8) begin : g_matrix
      assign row_hit = lane_valid[W] && !target[7] && target[6] && target[5:4] == 2'(PAIR) &&
                       target[2:1] == 2'(e / 2) && target[0] == ODD;
      assign row_value = e % 2 == 1 ? lane_v[W * ENTRY_W +: ENTRY_W] : lane_u[W * ENTRY_W +: ENTRY_W];
      assign late_hit = 1'b0;
      assign late_value = '0;
      assign start_value = load_value[e * ENTRY_W +: ENTRY_W];
    end else begin : g_vector
      logic [7:0] late_target;

      assign row_hit = 1'b0;
      assign row_value = '0;
      assign late_target = lane_target[LATE_WRITER * 8 +: 8];
      assign late_hit = lane_valid[LATE_WRITER] && late_target[7] && !late_target[6] &&
                        late_target[5:4] == 2'(LATE_PAIR) && late_target[3:0] == 4'(e);
      assign late_value = LATE_ODD ? lane_v[LATE_WRITER * ENTRY_W +: ENTRY_W] : lane_u[LATE_WRITER * ENTRY_W +: ENTRY_W];
      // V starts as 2^18 times the identity
      assign start_value = e - 8 == BANK ? ENTRY_W'(1 << 18) : '0;
    end

    // one mux level: load, exchange, lane write-back
    assign write = column_hit || row_hit || late_hit;
    assign value_next = ({ENTRY_W{load}} & start_value) |
                        ({ENTRY_W{exchange && !write}} & exchange_value[e * ENTRY_W +: ENTRY_W]) |
                        ({ENTRY_W{column_hit}} & column_value) |
                        ({ENTRY_W{row_hit}} & row_value) |
                        ({ENTRY_W{late_hit}} & late_value);
    assign enable = reset || load || exchange || write;

    mvbf_clock_gate u_gate (
      .clk(clk),
      .enable(enable),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= value_next;
    end

    assign entries[e * ENTRY_W +: ENTRY_W] = value;
  end

endmodule
