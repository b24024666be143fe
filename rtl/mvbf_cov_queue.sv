// Line queue. Each entry holds the configuration set of one line and, once the
// line has ended at the ring, the ring pointer of its last depth. The set of
// every cycle is kept for one cycle, so the set of the first beat's handshake
// cycle can be taken when the ring reports that beat in the next cycle, and
// the pending register holds it while the beat waits for an entry.
module mvbf_cov_queue (
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        scan_en,

  input  logic [15:0] cfg_loading,
  input  logic [15:0] cfg_keep,
  input  logic        line_accept,
  input  logic        line_start,
  input  logic        line_end,
  input  logic [6:0]  ring_head,
  input  logic        pop,

  output logic        full,
  output logic [15:0] loading,
  output logic [15:0] keep,
  output logic [6:0]  last_pointer,
  output logic        closed
);

  logic [31:0] held;
  logic [31:0] pending;
  logic        pending_clk;
  logic [31:0] push_set;

  logic [1:0]  count;
  logic        write_index;
  logic        read_index;
  logic        close_index;
  logic        pointer_clk;


  // set of the last cycle
  always_ff @(posedge core_clk) begin
    held <= {cfg_keep, cfg_loading};
  end

  // pending set
  mvbf_clock_gate u_pending_gate (
    .clk(core_clk),
    .enable(line_accept | core_reset),
    .test_enable(scan_en),
    .gated_clk(pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending <= held;
  end

  // A first beat can be written in the cycle of its own accept flag, and its
  // set then bypasses the pending register.
  assign push_set = line_accept ? held : pending;

  // pointers
  mvbf_clock_gate u_pointer_gate (
    .clk(core_clk),
    .enable(line_start | pop | core_reset),
    .test_enable(scan_en),
    .gated_clk(pointer_clk)
  );

  always_ff @(posedge pointer_clk) begin
    if (core_reset) begin
      count <= 2'd0;
      write_index <= 1'b0;
      read_index <= 1'b0;
    end else begin
      count <= count + {1'b0, line_start} - {1'b0, pop};
      write_index <= write_index ^ line_start;
      read_index <= read_index ^ pop;
    end
  end

  assign full = count[1];

  // A one-beat line opens and closes its entry in the same cycle.
  assign close_index = line_start ? write_index : ~write_index;

  // entries
  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic        set_clk;
    logic        end_clk;
    logic [31:0] set;
    logic [6:0]  last;
    logic        done;

    mvbf_clock_gate u_set_gate (
      .clk(core_clk),
      .enable((line_start & (write_index == 1'(e))) | core_reset),
      .test_enable(scan_en),
      .gated_clk(set_clk)
    );

    always_ff @(posedge set_clk) begin
      set <= push_set;
    end

    mvbf_clock_gate u_end_gate (
      .clk(core_clk),
      .enable((line_start & (write_index == 1'(e))) | (line_end & (close_index == 1'(e))) | core_reset),
      .test_enable(scan_en),
      .gated_clk(end_clk)
    );

    always_ff @(posedge end_clk) begin
      if (core_reset) begin
        done <= 1'b0;
      end else begin
        done <= line_end & (close_index == 1'(e));
      end
      last <= ring_head;
    end
  end

  // head of the queue
  assign loading = read_index ? g_entry[1].set[15:0] : g_entry[0].set[15:0];
  assign keep = read_index ? g_entry[1].set[31:16] : g_entry[0].set[31:16];
  assign last_pointer = read_index ? g_entry[1].last : g_entry[0].last;
  assign closed = read_index ? g_entry[1].done : g_entry[0].done;

endmodule
