// Sequencer of the eigen engine: sample state machine, step schedule and the
// registered controls that the banks, operand ports and pivot register act on.
// Each step is a fixed table of issue slots per lane, so every step of every
// sample runs the same pattern, and the pivots of the next step are captured
// while the current step still rotates. The state below plans one cycle ahead,
// and every control output is a flop set from that plan.
module mvbf_eig_control
  import mvbf_pkg::*;
#(
  parameter int STEP_CYCLES = 48,
  parameter int PHASE_W = 6,
  parameter logic [31:0] CAPTURE_PHASE = '0,
  parameter int CAPTURE_FIRST = 0,
  parameter logic [39:0] OWNER = '0
) (
  input  logic                 clk,
  input  logic                 reset,

  input  logic                 stage_valid,
  output logic                 stage_take,
  input  logic                 wgt_ready,

  output logic [LANES*8-1:0]   issue,
  output logic                 load,
  output logic                 exchange,

  output logic                 capture,
  output logic [1:0]           capture_pivot,
  output logic                 capture_staged,

  output logic                 stream,
  output logic [1:0]           stream_lane,
  output logic                 stream_odd
);

  localparam int STEPS = 35;
  localparam int ROTATE_DELAY = LANE_LATENCY + 1;
  localparam int DRAIN_CYCLES = LANE_LATENCY;
  localparam int V_GROUP = 4;

  // issue slot: rotate, row, pair, index
  //   column pair: entry index of banks 2*pair and 2*pair+1
  //   row pair: index = {0, k, r}, entries 2k and 2k+1 of bank 2*pair+r

  function automatic int owner(int pair, int group);
    return int'(OWNER[2 * (pair * 5 + group) +: 2]);
  endfunction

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

  // a block holds an entry that becomes a pivot entry after the exchange
  function automatic bit pivot_block(int pair, int k);
    bit found = 0;
    for (int pivot = 0; pivot < 4; pivot++) begin
      int p = unpermute(2 * pivot);
      int q = unpermute(2 * pivot + 1);
      if (p / 2 == pair && (p / 2 == k || q / 2 == k))
        found = 1;
      if (q / 2 == pair && q / 2 == k)
        found = 1;
    end
    return found;
  endfunction

  // List schedule of one step. Each lane takes the blocks it owns, pivot
  // blocks first, issues both column pairs of a block and its two row pairs
  // once the column results are back. V pairs fill the gaps, and the last
  // slots are kept for V pairs, which may land after the exchange.
  function automatic logic [LANES*STEP_CYCLES*8-1:0] build_schedule();
    logic [LANES*STEP_CYCLES*8-1:0] slots;
    slots = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      int blocks [16];
      int block_count;
      int rotations [32];
      int rotation_count;
      int rows [32];
      int row_ready [32];
      int row_head;
      int row_tail;
      int next_column;
      int next_rotation;

      block_count = 0;
      for (int pass = 0; pass < 2; pass++) begin
        for (int pair = 0; pair < 4; pair++) begin
          for (int k = 0; k < 4; k++) begin
            if (owner(pair, k) == lane && pivot_block(pair, k) == (pass == 0)) begin
              blocks[block_count] = pair * 4 + k;
              block_count++;
            end
          end
        end
      end

      rotation_count = 0;
      for (int pair = 0; pair < 4; pair++) begin
        if (owner(pair, V_GROUP) == lane) begin
          for (int i = 0; i < 8; i++) begin
            rotations[rotation_count] = pair * 8 + i;
            rotation_count++;
          end
        end
      end

      row_head = 0;
      row_tail = 0;
      next_column = 0;
      next_rotation = 0;
      for (int slot = 0; slot < STEP_CYCLES; slot++) begin
        if (row_head < row_tail && row_ready[row_head] <= slot) begin
          int block = rows[row_head] / 2;
          slots[(lane * STEP_CYCLES + slot) * 8 +: 8] = {1'b1, 1'b1, 2'(block / 4), 1'b0, 2'(block % 4), 1'(rows[row_head] % 2)};
          row_head++;
        end else if (next_column < 2 * block_count) begin
          int block = blocks[next_column / 2];
          int r = next_column % 2;
          slots[(lane * STEP_CYCLES + slot) * 8 +: 8] = {1'b1, 1'b0, 2'(block / 4), 4'(2 * (block % 4) + r)};
          if (r == 1) begin
            rows[row_tail] = 2 * block;
            rows[row_tail + 1] = 2 * block + 1;
            row_ready[row_tail] = slot + ROTATE_DELAY;
            row_ready[row_tail + 1] = slot + ROTATE_DELAY;
            row_tail += 2;
          end
          next_column++;
        end else if (next_rotation < rotation_count &&
                     (row_head == row_tail || rotation_count - next_rotation > ROTATE_DELAY)) begin
          int rotation = rotations[next_rotation];
          slots[(lane * STEP_CYCLES + slot) * 8 +: 8] = {1'b1, 1'b0, 2'(rotation / 8), 4'(8 + rotation % 8)};
          next_rotation++;
        end
      end
    end
    return slots;
  endfunction

  localparam logic [LANES*STEP_CYCLES*8-1:0] SCHEDULE = build_schedule();

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    DRAIN,
    STREAM
  } mode_t;

  // plan for the next cycle
  mode_t              mode;
  mode_t              mode_next;
  logic [5:0]         step;
  logic [5:0]         step_next;
  logic [PHASE_W-1:0] phase;
  logic [PHASE_W-1:0] phase_next;
  logic               prefetch;
  logic               prefetch_next;
  logic [2:0]         stream_bank;
  logic [2:0]         stream_bank_next;
  logic [3:0]         stream_word;
  logic [3:0]         stream_word_next;

  logic               last_phase;
  logic               last_word;

  assign last_phase = phase == PHASE_W'(STEP_CYCLES - 1);
  assign last_word = stream_word == 4'd8;

  // Step 0 is the prologue that feeds the staged pivots and ends in the
  // load, steps 1 to 35 rotate. During step 35 the staged pivots of the next
  // window go through the angle unit if the staging register already holds
  // one, so that the load follows the result stream at once.
  always_comb begin
    mode_next = mode;
    step_next = step;
    phase_next = phase;
    prefetch_next = prefetch;
    stream_bank_next = stream_bank;
    stream_word_next = stream_word;
    case (mode)
      IDLE: begin
        if (stage_valid) begin
          mode_next = RUN;
          step_next = '0;
          phase_next = PHASE_W'(CAPTURE_FIRST);
        end
      end
      RUN: begin
        if (step == 6'(STEPS) && phase == PHASE_W'(CAPTURE_FIRST - 1))
          prefetch_next = stage_valid;
        if (last_phase) begin
          phase_next = '0;
          if (step == 6'(STEPS))
            mode_next = DRAIN;
          else
            step_next = step + 6'd1;
        end else begin
          phase_next = phase + PHASE_W'(1);
        end
      end
      DRAIN: begin
        if (phase != PHASE_W'(DRAIN_CYCLES - 1)) begin
          phase_next = phase + PHASE_W'(1);
        end else if (wgt_ready) begin
          mode_next = STREAM;
          stream_bank_next = '0;
          stream_word_next = '0;
        end
      end
      default: begin
        if (last_word) begin
          stream_word_next = '0;
          stream_bank_next = stream_bank + 3'd1;
          if (stream_bank == 3'd7) begin
            if (prefetch) begin
              mode_next = RUN;
              step_next = '0;
              phase_next = PHASE_W'(STEP_CYCLES - 1);
              prefetch_next = 1'b0;
            end else begin
              mode_next = IDLE;
            end
          end
        end else begin
          stream_word_next = stream_word + 4'd1;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      mode <= IDLE;
      step <= '0;
      phase <= '0;
      prefetch <= 1'b0;
      stream_bank <= '0;
      stream_word <= '0;
    end else begin
      mode <= mode_next;
      step <= step_next;
      phase <= phase_next;
      prefetch <= prefetch_next;
      stream_bank <= stream_bank_next;
      stream_word <= stream_word_next;
    end
  end

  // decoded plan
  logic                  running;
  logic                  rotating;
  logic                  capture_slot;
  logic [1:0]            capture_index;
  logic [3:0]            stream_entry;
  logic [2:0]            stream_group;
  logic [LANES*8-1:0]    issue_next;
  logic [1:0]            stream_owner;

  assign running = mode == RUN;
  assign rotating = running && step != '0;

  always_comb begin
    capture_slot = 1'b0;
    capture_index = '0;
    for (int pivot = 0; pivot < 4; pivot++) begin
      if (phase == PHASE_W'(CAPTURE_PHASE[8 * pivot +: 8])) begin
        capture_slot = 1'b1;
        capture_index = 2'(pivot);
      end
    end
  end

  assign stream_entry = stream_word == '0 ? {1'b0, stream_bank} : stream_word + 4'd7;
  assign stream_group = stream_word == '0 ? 3'(stream_bank[2:1]) : 3'(V_GROUP);
  assign stream_owner = OWNER[2 * (int'(stream_bank[2:1]) * 5 + int'(stream_group)) +: 2];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      issue_next[lane * 8 +: 8] = '0;
      if (rotating)
        issue_next[lane * 8 +: 8] = SCHEDULE[(lane * STEP_CYCLES + int'(phase)) * 8 +: 8];
      if (mode == STREAM && stream_owner == 2'(lane))
        issue_next[lane * 8 +: 8] = {2'b00, stream_bank[2:1], stream_entry};
    end
  end

  // registered controls
  always_ff @(posedge clk) begin
    if (reset) begin
      issue <= '0;
      load <= 1'b0;
      exchange <= 1'b0;
      capture <= 1'b0;
      stream <= 1'b0;
    end else begin
      issue <= issue_next;
      load <= running && step == '0 && last_phase;
      exchange <= rotating && last_phase;
      capture <= running && capture_slot && (step != 6'(STEPS) || prefetch);
      stream <= mode == STREAM;
    end
  end

  // select fields, valid with the strobes above
  always_ff @(posedge clk) begin
    capture_pivot <= capture_index;
    capture_staged <= step == '0 || step == 6'(STEPS);
    stream_lane <= stream_owner;
    stream_odd <= stream_bank[0];
  end

  assign stage_take = load;

endmodule
