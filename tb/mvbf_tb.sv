// Self-checking top-level testbench of mvbf
module mvbf_tb;

  // case memories
  localparam int BEATS_MAX = 1024;
  localparam int LINES_MAX = 32;
  localparam int SETS_MAX = 16;
  localparam int EXPECT_MAX = 2048;
  localparam int SENT_MAX = 1024;

  // clocks: the APB clock gets a phase that never meets a core edge
  localparam real APB_PERIOD = 10.0;
  localparam real APB_PHASE = 3.3;

  // reset lengths and crossing bounds, in APB and core clock periods
  localparam int CORE_RESET_APB = 4;
  localparam int CORE_RESET_CORE = 5;
  localparam int APB_RESET_APB = 5;
  localparam int APB_RESET_CORE = 4;
  localparam int APPLY_BOUND_APB = 8;
  localparam int APPLY_BOUND_CORE = 12;
  localparam int CORE_RELEASE_BOUND_APB = 4;
  localparam int CORE_RELEASE_BOUND_CORE = 7;
  localparam int APB_RELEASE_BOUND_APB = 4;
  localparam int APB_RELEASE_BOUND_CORE = 4;
  localparam int COPY_BOUND_APB = 12;
  localparam int COPY_BOUND_CORE = 8;

  // In simulation a reset synchronizer changes its output on the second edge
  // after the port. No port may complete a transfer while the logic behind
  // it is in reset, so the handshakes must be low before the third edge. On
  // release the flops are still cleared at the second edge, so they stay low
  // before the third one too.
  localparam int RESET_EDGES = 2;
  localparam int RELEASE_EDGES = 3;

  // The ring, covariance unit, engine, weight unit and both stream port masks
  // act on a registered copy of the synchronized core reset, one edge later.
  localparam int UNIT_RESET_EDGES = RESET_EDGES + 1;
  localparam int UNIT_RELEASE_EDGES = RELEASE_EDGES + 1;

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_LOADING = 12'h008;
  localparam logic [11:0] ADDR_KEEP = 12'h00C;
  localparam logic [11:0] ADDR_APPLY = 12'h010;
  localparam logic [11:0] ADDR_STATUS = 12'h014;
  localparam logic [11:0] ADDR_SAMPLES = 12'h018;
  localparam logic [11:0] ADDR_LINES = 12'h01C;
  localparam logic [31:0] ID_VALUE = 32'h4D56_4246;
  localparam logic [31:0] LOADING_RESET = 32'h0000_0400;
  localparam logic [31:0] KEEP_RESET = 32'h0000_0800;

  // throughput limit of the sustained run, cycles a sample
  localparam int CYCLES_PER_SAMPLE_LIMIT = 4096;

  // output modes
  localparam int OUT_READY = 0;
  localparam int OUT_RANDOM = 1;
  localparam int OUT_STALL = 2;

  // ports
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic [255:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic         s_axis_tuser = 1'b0;
  logic         s_axis_tlast = 1'b0;
  logic [31:0]  m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b0;
  logic         m_axis_tuser;
  logic         m_axis_tlast;
  logic         apb_pclk = 1'b0;
  logic         apb_presetn = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  mvbf dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .apb_pclk(apb_pclk),
    .apb_presetn(apb_presetn),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run options
  string test_name = "workload";
  string sweep_kind = "core";
  string reset_domain = "core";
  int seed = 1;
  int sweep_step = 1;
  real core_reset_ns = 0.0;
  real apb_reset_ns = 0.0;
  int core_reset_min = 0;
  real core_period = 1.0;

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(APB_PHASE);
    forever #(APB_PERIOD / 2.0) apb_pclk = ~apb_pclk;
  end

  // errors
  int errors = 0;
  int sweep_offset = -1;

  function automatic void fail(string message);
    $display("BENCH FAIL %0t: %s", $realtime, message);
    if (errors == 0)
      $display("  state: %0d beats accepted, %0d samples seen, %0d due, %0d beats unsent, s_axis_tready %0b, m_axis_tvalid %0b",
               beats_accepted, samples_seen, due_queue.size(), send_queue.size(), s_axis_tready, m_axis_tvalid);
    if (errors == 0 && sweep_offset >= 0)
      $display("  sweep %s, reset %0d core cycles after the APPLY transfer", sweep_kind, sweep_offset);
    errors = errors + 1;
    if (errors >= 12) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  // random numbers of our own, so a run repeats on every simulator
  logic [31:0] random_state = 32'h1234_5678;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  // case data
  logic [255:0] beat_memory [BEATS_MAX];
  logic [31:0]  line_memory [LINES_MAX + 1];
  logic [31:0]  set_memory [SETS_MAX];
  logic [23:0]  expect_memory [EXPECT_MAX];
  int line_count = 0;
  int set_count = 0;
  int depth_count = 0;
  int line_first [LINES_MAX];
  int line_depths [LINES_MAX];
  logic [15:0] set_loading [SETS_MAX];
  logic [15:0] set_keep [SETS_MAX];

  task automatic load_case(string name);
    string prefix;
    prefix = {"tests/cases/", name};
    line_memory[0] = '0;
    $readmemh({prefix, "_lines.hex"}, line_memory);
    $readmemh({prefix, "_sets.hex"}, set_memory);
    $readmemh({prefix, "_beats.hex"}, beat_memory);
    $readmemh({prefix, "_expect.hex"}, expect_memory);
    line_count = int'(line_memory[0][15:0]);
    set_count = int'(line_memory[0][31:16]);
    if (line_count < 1 || line_count > LINES_MAX || set_count < 1 || set_count > SETS_MAX) begin
      fail($sformatf("case %s: unreadable line table (%0d lines, %0d sets)", name, line_count, set_count));
      $finish;
    end
    depth_count = 0;
    for (int n = 0; n < line_count; n++) begin
      line_first[n] = int'(line_memory[n + 1][31:16]);
      line_depths[n] = int'(line_memory[n + 1][15:0]);
      if (line_first[n] != depth_count || line_depths[n] < 1) begin
        fail($sformatf("case %s: line %0d malformed", name, n));
        $finish;
      end
      depth_count += line_depths[n];
    end
    for (int s = 0; s < set_count; s++) begin
      set_loading[s] = set_memory[s][15:0];
      set_keep[s] = set_memory[s][31:16];
    end
    if (2 * depth_count > BEATS_MAX || set_count * depth_count > EXPECT_MAX) begin
      fail($sformatf("case %s: too large for the bench memories", name));
      $finish;
    end
    $display("case %s: %0d lines, %0d depths, %0d sets", name, line_count, depth_count, set_count);
  endtask

  function automatic logic [23:0] expected_sample(int set, int line, int depth);
    return expect_memory[set * depth_count + line_first[line] + depth];
  endfunction

  // beats waiting to be offered, and line sent
  typedef struct packed {
    int   beat;
    int   sent;
    int   depth;
    logic user;
    logic last;
    logic odd;
  } beat_t;

  typedef struct packed {
    int sent;
    int depth;
  } sample_t;

  beat_t   send_queue [$];
  sample_t due_queue [$];
  int      sent_count = 0;
  int      sent_line [SENT_MAX];
  int      sent_mask [SENT_MAX];
  logic    sent_started [SENT_MAX];
  logic    sent_done [SENT_MAX];

  // configuration seen by the bench: the set in LOADING and KEEP, and the
  // sets that the core may hold at this moment (a bit a set)
  int register_set = 0;
  int core_mask = 1;

  // core side state
  longint core_cycle = 0;
  logic   core_port_before = 1'b1;
  int     core_since_fall = 1000000;
  int     core_since_rise = 1000000;
  logic   core_judging = 1'b0;
  logic   drop_mode = 1'b0;
  logic   core_holds_set = 1'b0;
  logic   core_waits_set = 1'b0;
  real    ready_deadline = 0.0;
  logic   random_pins = 1'b0;
  logic   offered = 1'b0;
  int     beats_accepted = 0;
  int     samples_seen = 0;
  int     out_mode = OUT_STALL;
  int     out_stretch = 0;
  logic   out_stretch_level = 1'b0;
  int     out_long_per_100k = 0;
  int     input_gap_percent = 0;
  logic   input_hold = 1'b0;
  int     samples_since_reset = 0;
  int     lines_open = 0;
  int     lines_since_reset = 0;
  int     quiet_output_cycles = 0;
  int     ready_low_cycles = 0;
  longint sample_cycles [$];
  logic   sample_lasts [$];
  logic   stalled_before = 1'b0;
  logic [34:0] stalled_value = '0;

  function automatic real apply_bound();
    return APPLY_BOUND_APB * APB_PERIOD + APPLY_BOUND_CORE * core_period;
  endfunction

  function automatic real core_release_bound();
    return CORE_RELEASE_BOUND_APB * APB_PERIOD + CORE_RELEASE_BOUND_CORE * core_period;
  endfunction

  function automatic real apb_release_bound();
    return APB_RELEASE_BOUND_APB * APB_PERIOD + APB_RELEASE_BOUND_CORE * core_period;
  endfunction

  function automatic logic core_in_reset();
    return !core_rst_n || core_since_rise <= UNIT_RELEASE_EDGES || core_since_fall <= UNIT_RESET_EDGES;
  endfunction

  // output sample check
  function automatic void check_sample();
    sample_t due;
    int line;
    int mask;
    int kept;
    logic [23:0] value;
    string candidates;
    if (due_queue.size() == 0) begin
      fail($sformatf("output sample %08h (user %0b last %0b) with no sample due",
                     m_axis_tdata, m_axis_tuser, m_axis_tlast));
      return;
    end
    due = due_queue.pop_front();
    line = sent_line[due.sent];
    mask = sent_mask[due.sent];
    value = m_axis_tdata[23:0];
    kept = 0;
    candidates = "";
    for (int s = 0; s < set_count; s++) begin
      if (mask[s]) begin
        candidates = {candidates, $sformatf(" %06h (set %0d)", expected_sample(s, line, due.depth), s)};
        if (expected_sample(s, line, due.depth) == value)
          kept |= 1 << s;
      end
    end
    if (m_axis_tdata[31:24] != {8{m_axis_tdata[23]}})
      fail($sformatf("sample %08h is not sign-extended", m_axis_tdata));
    if (kept == 0)
      fail($sformatf("line index %0d (case line %0d) depth %0d: sample %06h, expected%s",
                     due.sent, line, due.depth, value, candidates));
    else
      sent_mask[due.sent] = kept;
    if (m_axis_tuser != (due.depth == 0))
      fail($sformatf("line index %0d depth %0d: tuser %0b", due.sent, due.depth, m_axis_tuser));
    if (m_axis_tlast != (due.depth == line_depths[line] - 1))
      fail($sformatf("line index %0d depth %0d: tlast %0b", due.sent, due.depth, m_axis_tlast));
    if (due.depth == line_depths[line] - 1) begin
      sent_done[due.sent] = 1'b1;
      lines_open = lines_open - 1;
    end
  endfunction

  // accepted input beat
  function automatic void take_beat(beat_t beat);
    sample_t due;
    if (beat.user) begin
      drop_mode = 1'b0;
      sent_mask[beat.sent] = core_mask;
      sent_started[beat.sent] = 1'b1;
      lines_open = lines_open + 1;
    end
    if (drop_mode || beat.sent < 0)
      return;
    if (beat.odd) begin
      due.sent = beat.sent;
      due.depth = beat.depth;
      due_queue.push_back(due);
    end
  endfunction

  // core side, one step an edge
  always @(posedge core_clk) begin : core_side
    logic s_transfer;
    logic m_transfer;
    logic free;
    beat_t beat;

    core_cycle = core_cycle + 1;

    // reset port, as seen before this edge
    if (!core_rst_n && core_port_before)
      core_since_fall = 1;
    else if (core_since_fall < 1000000)
      core_since_fall = core_since_fall + 1;
    if (core_rst_n && !core_port_before)
      core_since_rise = 1;
    else if (core_since_rise < 1000000)
      core_since_rise = core_since_rise + 1;
    core_port_before = core_rst_n;

    s_transfer = s_axis_tvalid && s_axis_tready;
    m_transfer = m_axis_tvalid && m_axis_tready;

    if (core_judging) begin
      // handshakes low in reset and while the units release
      if (core_since_fall > UNIT_RESET_EDGES && (!core_rst_n || core_since_rise <= UNIT_RELEASE_EDGES)) begin
        if (m_axis_tvalid)
          fail($sformatf("m_axis_tvalid high at edge %0d after core_rst_n fell%s", core_since_fall,
                         core_rst_n ? $sformatf(", %0d after it rose", core_since_rise) : ""));
        if (s_axis_tready)
          fail($sformatf("s_axis_tready high at edge %0d after core_rst_n fell%s", core_since_fall,
                         core_rst_n ? $sformatf(", %0d after it rose", core_since_rise) : ""));
      end

      // output samples and their handshake
      if (m_axis_tvalid && due_queue.size() == 0 && !core_in_reset())
        fail($sformatf("m_axis_tvalid high with no sample due (tdata %08h)", m_axis_tdata));
      if (stalled_before && !core_in_reset()) begin
        if (!m_axis_tvalid)
          fail("m_axis_tvalid fell without a transfer");
        else if ({m_axis_tuser, m_axis_tlast, m_axis_tdata, 1'b1} != stalled_value)
          fail($sformatf("m_axis changed while stalled: %0b %0b %08h", m_axis_tuser, m_axis_tlast, m_axis_tdata));
      end
      if (m_transfer) begin
        samples_seen = samples_seen + 1;
        check_sample();
        samples_since_reset = samples_since_reset + 1;
        if (m_axis_tlast)
          lines_since_reset = lines_since_reset + 1;
        sample_cycles.push_back(core_cycle);
        sample_lasts.push_back(m_axis_tlast);
      end

      // no stuck output
      if (due_queue.size() > 0 && !m_axis_tvalid && !core_in_reset())
        quiet_output_cycles = quiet_output_cycles + 1;
      else
        quiet_output_cycles = 0;
      if (quiet_output_cycles > 30000) begin
        fail("no output sample offered for 30,000 cycles while samples are due");
        $finish;
      end

      // The ring has room and the line queue holds every open line, so a
      // beat inside a line must not wait long. With three lines open the
      // last first beat may sit in the block waiting for a queue entry.
      if (s_axis_tvalid && !s_axis_tready && !s_axis_tuser && !drop_mode && core_holds_set
          && !core_in_reset() && due_queue.size() < 32 && lines_open <= 2
          && send_queue.size() > 0 && send_queue[0].sent >= 0)
        ready_low_cycles = ready_low_cycles + 1;
      else
        ready_low_cycles = 0;
      // the core holds a set within a bound of the later release
      if (core_waits_set && ready_deadline > 0.0 && $realtime > ready_deadline) begin
        fail($sformatf("s_axis_tready still low %0.1f ns after the release of the reset", core_release_bound()));
        $finish;
      end
      if (ready_low_cycles > 16) begin
        fail($sformatf("s_axis_tready low for 16 cycles with %0d depths in flight", due_queue.size()));
        ready_low_cycles = 0;
      end
    end
    stalled_before = m_axis_tvalid && !m_axis_tready;
    stalled_value = {m_axis_tuser, m_axis_tlast, m_axis_tdata, 1'b1};

    if (s_axis_tready && !core_in_reset()) begin
      core_holds_set = 1'b1;
      core_waits_set = 1'b0;
    end
    if (core_since_rise == 1) begin
      core_waits_set = 1'b1;
      ready_deadline = apb_presetn ? $realtime + core_release_bound() + 3 * core_period : 0.0;
    end

    // input beat accepted
    free = !s_axis_tvalid || !offered;
    if (s_transfer && offered) begin
      beat = send_queue.pop_front();
      beats_accepted = beats_accepted + 1;
      if (core_judging)
        take_beat(beat);
      free = 1'b1;
    end else if (s_transfer) begin
      free = 1'b1;
    end

    // the core reset has acted: flush everything in flight
    if (core_since_fall == UNIT_RESET_EDGES) begin
      if (!core_judging)
        $display("%0t: core reset has acted, checks start", $realtime);
      core_judging = 1'b1;
      due_queue.delete();
      lines_open = 0;
      drop_mode = 1'b1;
      core_holds_set = 1'b0;
      samples_since_reset = 0;
      lines_since_reset = 0;
      stalled_before = 1'b0;
    end

    // next beat
    if (random_pins) begin
      offered = 1'b0;
      s_axis_tvalid <= random_word() % 2 == 0;
      s_axis_tuser <= random_word() % 4 == 0;
      s_axis_tlast <= random_word() % 4 == 0;
      s_axis_tdata <= {8{random_word()}};
    end else if (free) begin
      if (send_queue.size() > 0 && !input_hold && random_range(0, 99) >= input_gap_percent) begin
        beat = send_queue[0];
        offered = 1'b1;
        s_axis_tvalid <= 1'b1;
        s_axis_tuser <= beat.user;
        s_axis_tlast <= beat.last;
        if (beat.beat >= 0)
          s_axis_tdata <= beat_memory[beat.beat];
        else
          s_axis_tdata <= {8{random_word()}};
      end else begin
        offered = 1'b0;
        s_axis_tvalid <= 1'b0;
        s_axis_tuser <= 1'b0;
        s_axis_tlast <= 1'b0;
      end
    end

    // output ready
    if (random_pins) begin
      m_axis_tready <= random_word() % 2 == 0;
    end else if (out_mode == OUT_READY) begin
      m_axis_tready <= 1'b1;
    end else if (out_mode == OUT_STALL) begin
      m_axis_tready <= 1'b0;
    end else begin
      if (out_stretch > 0) begin
        out_stretch = out_stretch - 1;
        m_axis_tready <= out_stretch_level;
      end else if (random_range(0, 99999) < out_long_per_100k) begin
        out_stretch = random_range(2000, 6000);
        out_stretch_level = 1'b0;
        m_axis_tready <= 1'b0;
      end else begin
        m_axis_tready <= random_word() % 2 == 0;
      end
    end
  end

  // APB side
  logic   apb_port_before = 1'b1;
  int     apb_since_fall = 1000000;
  int     apb_since_rise = 1000000;
  logic   apb_judging = 1'b0;
  int     apb_done_count = 0;
  logic [31:0] apb_done_rdata = '0;
  logic   apb_done_slverr = 1'b0;
  longint apb_done_core_cycle = 0;
  real    apb_done_time = 0.0;

  always @(posedge apb_pclk) begin : apb_side
    if (!apb_presetn && apb_port_before)
      apb_since_fall = 1;
    else if (apb_since_fall < 1000000)
      apb_since_fall = apb_since_fall + 1;
    if (apb_presetn && !apb_port_before)
      apb_since_rise = 1;
    else if (apb_since_rise < 1000000)
      apb_since_rise = apb_since_rise + 1;
    apb_port_before = apb_presetn;

    if (apb_judging) begin
      if (apb_since_fall > RESET_EDGES && (!apb_presetn || apb_since_rise <= RELEASE_EDGES) && apb_pready)
        fail($sformatf("apb_pready high at edge %0d after apb_presetn fell", apb_since_fall));
      if (apb_psel && apb_penable && !apb_pready && apb_presetn && apb_since_rise > RELEASE_EDGES
          && apb_since_fall > RESET_EDGES)
        fail($sformatf("wait state on an APB transfer to %03h out of reset", apb_paddr));
    end
    if (apb_psel && apb_penable && apb_pready && !random_pins) begin
      apb_done_count = apb_done_count + 1;
      apb_done_rdata = apb_prdata;
      apb_done_slverr = apb_pslverr;
      apb_done_core_cycle = core_cycle;
      apb_done_time = $realtime;
    end
    if (apb_since_rise == 1 && core_waits_set)
      ready_deadline = $realtime + core_release_bound() + 3 * core_period;
    if (apb_since_fall == RESET_EDGES && !apb_judging) begin
      $display("%0t: APB reset has acted, checks start", $realtime);
      apb_judging = 1'b1;
    end
  end

  // APB transfers, driven on the falling edge
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic slverr,
                            input int max_waits = 0, input logic start_now = 1'b0);
    int count;
    int waits;
    if (!start_now)
      @(negedge apb_pclk);
    count = apb_done_count;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(posedge apb_pclk);
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(negedge apb_pclk);
      if (apb_done_count != count)
        break;
      waits = waits + 1;
      if (waits > max_waits + 16) begin
        fail($sformatf("APB transfer to %03h never completed", address));
        break;
      end
    end
    if (waits > max_waits && apb_done_count != count)
      fail($sformatf("APB transfer to %03h took %0d wait states, at most %0d allowed", address, waits, max_waits));
    rdata = apb_done_rdata;
    slverr = apb_done_slverr;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data,
                           input logic expect_error = 1'b0, input int max_waits = 0,
                           input logic start_now = 1'b0);
    logic [31:0] rdata;
    logic slverr;
    apb_access(1'b1, address, data, rdata, slverr, max_waits, start_now);
    if (slverr != expect_error)
      fail($sformatf("write of %08h to %03h: pslverr %0b, expected %0b", data, address, slverr, expect_error));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data,
                          input logic expect_error = 1'b0, input int max_waits = 0,
                          input logic start_now = 1'b0);
    logic slverr;
    apb_access(1'b0, address, 32'h0, data, slverr, max_waits, start_now);
    if (slverr != expect_error)
      fail($sformatf("read of %03h: pslverr %0b, expected %0b", address, slverr, expect_error));
  endtask

  task automatic apb_check(input logic [11:0] address, input logic [31:0] expected,
                           input int max_waits = 0, input logic start_now = 1'b0);
    logic [31:0] data;
    apb_read(address, data, 1'b0, max_waits, start_now);
    if (data != expected)
      fail($sformatf("read of %03h gave %08h, expected %08h", address, data, expected));
  endtask

  // configuration sets
  task automatic write_set(int set);
    apb_write(ADDR_LOADING, {16'h0, set_loading[set]});
    apb_write(ADDR_KEEP, {16'h0, set_keep[set]});
    register_set = set;
  endtask

  // after the delay the core holds the register values, unless they change
  task automatic narrow_after(real delay);
    int set;
    set = register_set;
    fork
      begin
        #(delay);
        if (register_set == set)
          core_mask = 1 << set;
      end
    join_none
  endtask

  task automatic apply();
    // a line may take the new set from the moment the write starts
    core_mask = core_mask | (1 << register_set);
    apb_write(ADDR_APPLY, 32'h1);
    narrow_after(apply_bound() - ($realtime - apb_done_time));
  endtask

  // two clear reads of STATUS a crossing apart: the core holds the register values
  task automatic wait_applied();
    logic [31:0] status;
    int clear_reads;
    clear_reads = 0;
    for (int tries = 0; tries < 200 && clear_reads < 2; tries++) begin
      apb_read(ADDR_STATUS, status);
      if (status[31:2] != 0)
        fail($sformatf("STATUS reads %08h, unused bits set", status));
      if (status[1:0] == 2'b10) begin
        clear_reads = clear_reads + 1;
        if (clear_reads < 2)
          repeat (8) @(negedge apb_pclk);
      end else begin
        clear_reads = 0;
      end
    end
    if (clear_reads < 2)
      fail("the configuration crossing did not complete");
    core_mask = 1 << register_set;
  endtask

  // input lines
  function automatic int new_sent(int line);
    int index;
    index = sent_count;
    if (sent_count >= SENT_MAX - 1) begin
      fail("bench error: too many lines sent");
      return 0;
    end
    sent_count = sent_count + 1;
    sent_line[index] = line;
    sent_mask[index] = 0;
    sent_started[index] = 1'b0;
    sent_done[index] = 1'b0;
    return index;
  endfunction

  // beats first .. first + count - 1 of a sent line
  function automatic void queue_beats(int index, int first, int count);
    beat_t beat;
    int line;
    line = sent_line[index];
    for (int b = first; b < first + count && b < 2 * line_depths[line]; b++) begin
      beat.beat = 2 * line_first[line] + b;
      beat.sent = index;
      beat.depth = b / 2;
      beat.odd = b % 2 == 1;
      beat.user = b == 0;
      beat.last = b == 2 * line_depths[line] - 1;
      send_queue.push_back(beat);
    end
  endfunction

  function automatic int send_line(int line);
    int index;
    index = new_sent(line);
    queue_beats(index, 0, 2 * line_depths[line]);
    return index;
  endfunction

  function automatic void send_junk(int count);
    beat_t beat;
    for (int b = 0; b < count; b++) begin
      beat.beat = -1;
      beat.sent = -1;
      beat.depth = 0;
      beat.odd = 1'b0;
      beat.user = 1'b0;
      beat.last = 1'b0;
      send_queue.push_back(beat);
    end
  endfunction

  task automatic wait_core_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_started(int index);
    int waited;
    waited = 0;
    while (!sent_started[index] && waited < 200000) begin
      @(negedge core_clk);
      waited = waited + 1;
    end
    if (!sent_started[index])
      fail($sformatf("first beat of line index %0d never accepted", index));
  endtask

  // every beat sent and every due sample seen, then a quiet stretch
  task automatic wait_drained(int quiet = 200);
    int waited;
    waited = 0;
    while ((send_queue.size() > 0 || due_queue.size() > 0) && waited < 400000) begin
      @(negedge core_clk);
      waited = waited + 1;
    end
    if (send_queue.size() > 0 || due_queue.size() > 0)
      fail($sformatf("not drained: %0d beats unsent, %0d samples due", send_queue.size(), due_queue.size()));
    wait_core_cycles(quiet);
  endtask

  task automatic wait_output_valid();
    int waited;
    waited = 0;
    while (!m_axis_tvalid && waited < 100000) begin
      @(negedge core_clk);
      waited = waited + 1;
    end
    if (!m_axis_tvalid)
      fail("no output sample became valid");
  endtask

  // counters cross continuously, so read them after a quiet stretch
  task automatic check_counters();
    repeat (20) @(negedge apb_pclk);
    apb_check(ADDR_SAMPLES, samples_since_reset);
    apb_check(ADDR_LINES, lines_since_reset);
  endtask

  // During a core reset SAMPLES and LINES keep the last copy from before it,
  // which may miss the samples of one copy time before the fall.
  task automatic check_counters_held(int samples, int lines);
    logic [31:0] data;
    longint since;
    int recent_samples;
    int recent_lines;
    since = core_cycle - longint'($ceil((COPY_BOUND_APB * APB_PERIOD + COPY_BOUND_CORE * core_period) / core_period))
            - longint'(core_since_fall);
    recent_samples = 0;
    recent_lines = 0;
    foreach (sample_cycles[i]) begin
      if (sample_cycles[i] >= since) begin
        recent_samples = recent_samples + 1;
        if (sample_lasts[i])
          recent_lines = recent_lines + 1;
      end
    end
    apb_read(ADDR_SAMPLES, data);
    if (int'(data) > samples || int'(data) < samples - recent_samples)
      fail($sformatf("SAMPLES reads %0d during a core reset, the count before it was %0d", data, samples));
    apb_read(ADDR_LINES, data);
    if (int'(data) > lines || int'(data) < lines - recent_lines)
      fail($sformatf("LINES reads %0d during a core reset, the count before it was %0d", data, lines));
  endtask

  function automatic void report_lines(int first_sent);
    for (int i = first_sent; i < sent_count; i++)
      if (sent_done[i])
        $display("line index %0d (case line %0d): sets %b", i, sent_line[i], sent_mask[i][SETS_MAX-1:0]);
  endfunction

  // resets
  task automatic apb_reset_pulse(real length);
    @(negedge apb_pclk);
    apb_presetn = 1'b0;
    register_set = 0;
    core_mask = core_mask | 1;
    #(length);
    apb_presetn = 1'b1;
    narrow_after(apb_release_bound());
  endtask

  // after an APB reset the registers hold their reset values; the first
  // transfer starts in the first cycle after the release
  task automatic check_apb_reset_values(logic first_now);
    apb_check(ADDR_LOADING, LOADING_RESET, 4, first_now);
    apb_check(ADDR_KEEP, KEEP_RESET);
  endtask

  task automatic power_on(logic random_start, int core_cycles, real apb_length);
    if (random_start) begin
      // let the block run from its power-up state under random inputs
      core_rst_n = 1'b1;
      apb_presetn = 1'b1;
      random_pins = 1'b1;
      repeat (40) begin
        @(negedge apb_pclk);
        apb_psel = random_word() % 2 == 0;
        apb_penable = random_word() % 2 == 0;
        apb_pwrite = random_word() % 2 == 0;
        apb_paddr = random_word() % 64;
        apb_pwdata = random_word();
      end
      @(negedge apb_pclk);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      wait_core_cycles(random_range(0, 9));
      random_pins = 1'b0;
      core_rst_n = 1'b0;
      apb_presetn = 1'b0;
      fork
        begin
          #(apb_length);
          apb_presetn = 1'b1;
        end
        begin
          wait_core_cycles(core_cycles);
          core_rst_n = 1'b1;
        end
      join
    end else begin
      fork
        begin
          wait_core_cycles(core_cycles);
          core_rst_n = 1'b1;
        end
        begin
          #(apb_length);
          apb_presetn = 1'b1;
        end
      join
    end
    register_set = 0;
    core_mask = 1;
    repeat (RELEASE_EDGES + 1) @(negedge apb_pclk);
    wait_applied();
    $display("%0t: out of reset, the core holds the reset values", $realtime);
  endtask

  // tests

  task automatic test_workload();
    int first;
    longint spacing;
    int intervals;
    power_on(1'b0, core_reset_min, apb_reset_ns);
    out_mode = OUT_READY;
    first = sent_count;
    for (int n = 0; n < line_count; n++)
      void'(send_line(n));
    wait_drained();
    check_counters();

    // steady state: leave out the first three samples
    intervals = sample_cycles.size() - 4;
    if (intervals < 4) begin
      fail("too few samples to measure the sample spacing");
    end else begin
      spacing = (sample_cycles[sample_cycles.size() - 1] - sample_cycles[3] + intervals - 1) / intervals;
      $display("FIGURE cycles_per_sample %0d", spacing);
      if (spacing > CYCLES_PER_SAMPLE_LIMIT)
        fail($sformatf("%0d cycles a sample, the limit is %0d", spacing, CYCLES_PER_SAMPLE_LIMIT));
    end
  endtask

  task automatic test_lines();
    power_on(1'b0, core_reset_min + 3, apb_reset_ns + 20.0);
    out_mode = OUT_RANDOM;
    out_long_per_100k = 12;
    input_gap_percent = 40;
    for (int n = 0; n < line_count; n++) begin
      if (random_range(0, 2) == 0)
        send_junk(random_range(1, 5));
      void'(send_line(n));
    end
    wait_drained();
    check_counters();
  endtask

  // Each line is queued while the set before it crosses, so its first beat
  // meets the crossing at a random point and the line may take either set,
  // but all of its depths must take the same one. The input runs far ahead
  // of the engine, so every set changes while older lines are still inside.
  task automatic test_config();
    int lines_sent [LINES_MAX];
    int first;
    power_on(1'b0, core_reset_min, apb_reset_ns);
    out_mode = OUT_READY;
    first = sent_count;
    lines_sent[0] = send_line(0);
    for (int n = 1; n < 6; n++) begin
      wait_started(lines_sent[n - 1]);
      write_set(n);
      fork
        begin
          apply();
          if (n == 3) begin
            // a second apply while the first crossing runs is kept pending
            write_set(4);
            apply();
          end
          wait_applied();
        end
        begin
          wait_core_cycles(random_range(0, 60));
          lines_sent[n] = send_line(n);
          wait_started(lines_sent[n]);
        end
      join
    end

    // register writes without APPLY leave the core set alone
    write_set(6);
    lines_sent[6] = send_line(6);
    wait_started(lines_sent[6]);
    apply();
    wait_applied();
    lines_sent[7] = send_line(7);
    wait_drained();
    report_lines(first);
    check_counters();
  endtask

  // coherent echo, noise, a_pp > a_qq, a tiny line (block shift up) and a
  // saturated output at the reset values; all-zero, full-scale constant,
  // zero D, saturation the other way and a saturated scaled entry at zero
  // loading; then keep 0
  task automatic test_cases();
    power_on(1'b0, core_reset_min, apb_reset_ns);
    out_mode = OUT_READY;
    void'(send_line(0));
    void'(send_line(1));
    void'(send_line(2));
    void'(send_line(7));
    void'(send_line(8));
    wait_drained(10);
    write_set(1);
    apply();
    wait_applied();
    void'(send_line(3));
    void'(send_line(4));
    void'(send_line(5));
    void'(send_line(6));
    void'(send_line(8));
    void'(send_line(9));
    wait_drained(10);
    write_set(2);
    apply();
    wait_applied();
    void'(send_line(4));
    void'(send_line(3));
    void'(send_line(6));
    wait_drained();
    check_counters();
  endtask

  // small signals, so every window scales up by 2^-s with s from 0 down to
  // -6; each set in turn
  task automatic test_scaling();
    power_on(1'b0, core_reset_min, apb_reset_ns);
    out_mode = OUT_RANDOM;
    for (int s = 0; s < set_count; s++) begin
      if (s > 0) begin
        write_set(s);
        apply();
        wait_applied();
      end
      for (int n = 0; n < line_count; n++)
        void'(send_line(n));
      wait_drained(10);
    end
    check_counters();
  endtask

  // assert the core reset with new input held back, so that the first beat
  // queued meanwhile is offered from the first cycle after the release
  task automatic core_reset_fall();
    @(negedge core_clk);
    input_hold = 1'b1;
    core_rst_n = 1'b0;
    core_mask = 1 << register_set;
  endtask

  task automatic core_reset_rise(int cycles_low);
    wait_core_cycles(cycles_low - 1);
    input_hold = 1'b0;
    wait_core_cycles(1);
    core_rst_n = 1'b1;
  endtask

  task automatic test_reset_core();
    int cut;
    int first;
    int held_samples;
    int held_lines;
    logic [31:0] status;
    power_on(1'b0, core_reset_min, apb_reset_ns);
    write_set(1);
    apply();
    wait_applied();
    first = sent_count;

    // minimum reset with the output stalled and a line half in; the new
    // register values reach the core through the crossing after the release
    out_mode = OUT_STALL;
    void'(send_line(0));
    cut = new_sent(1);
    queue_beats(cut, 0, 3);
    wait_output_valid();
    wait_drained_input();
    write_set(2);
    wait_core_cycles(random_range(0, 20));
    core_reset_fall();
    queue_beats(cut, 3, 100);
    void'(send_line(2));
    core_reset_rise(core_reset_min);
    out_mode = OUT_READY;
    wait_drained();
    check_counters();

    // long reset that cuts a line after its first sample, status read meanwhile
    cut = send_line(3);
    wait_samples(samples_since_reset + 1);
    held_samples = samples_since_reset;
    held_lines = lines_since_reset;
    core_reset_fall();
    void'(send_line(4));
    repeat (30) @(negedge apb_pclk);
    apb_read(ADDR_STATUS, status);
    if (status[1])
      fail($sformatf("STATUS %08h says the core holds a set during a core reset", status));
    check_counters_held(held_samples, held_lines);
    core_reset_rise(2);
    wait_drained();
    check_counters();

    // minimum reset somewhere in the processing of a line, then a first beat
    // offered from the first cycle after the release
    out_mode = OUT_RANDOM;
    cut = send_line(5);
    wait_drained_input();
    wait_core_cycles(random_range(0, 3000));
    core_reset_fall();
    void'(send_line(0));
    core_reset_rise(core_reset_min);
    wait_drained();
    apb_check(ADDR_LOADING, {16'h0, set_loading[2]});
    apb_check(ADDR_KEEP, {16'h0, set_keep[2]});
    check_counters();

    // minimum resets at random points of the covariance and engine work
    out_mode = OUT_READY;
    repeat (16) begin
      cut = send_line(random_range(0, line_count - 1));
      wait_started(cut);
      wait_core_cycles(random_range(0, 1200));
      core_reset_fall();
      core_reset_rise(core_reset_min);
    end
    void'(send_line(1));
    wait_drained();
    check_counters();
    report_lines(first);
  endtask

  task automatic wait_drained_input();
    int waited;
    waited = 0;
    while (send_queue.size() > 0 && waited < 100000) begin
      @(negedge core_clk);
      waited = waited + 1;
    end
    if (send_queue.size() > 0)
      fail("input beats not accepted");
  endtask

  task automatic wait_samples(int count);
    int waited;
    waited = 0;
    while (samples_since_reset < count && waited < 100000) begin
      @(negedge core_clk);
      waited = waited + 1;
    end
    if (samples_since_reset < count)
      fail("output samples missing");
  endtask

  task automatic test_reset_apb();
    int first;
    power_on(1'b0, core_reset_min, apb_reset_ns);
    write_set(1);
    apply();
    wait_applied();
    first = sent_count;

    // minimum APB reset in mid-traffic with the output stalled
    out_mode = OUT_RANDOM;
    for (int n = 0; n < 3; n++)
      void'(send_line(n));
    wait_samples(1);
    wait_output_valid();
    out_mode = OUT_STALL;
    wait_core_cycles(random_range(0, 30));
    apb_reset_pulse(apb_reset_ns);
    check_apb_reset_values(1'b1);
    apb_check(ADDR_ID, ID_VALUE);
    apb_check(ADDR_APPLY, 32'h0);
    out_mode = OUT_READY;
    wait_applied();
    void'(send_line(3));
    wait_drained();

    // longer APB reset, a write in the first cycle after release
    out_mode = OUT_RANDOM;
    void'(send_line(4));
    wait_samples(samples_since_reset + 1);
    apb_reset_pulse(apb_reset_ns + 70.0);
    apb_write(ADDR_LOADING, {16'h0, set_loading[1]}, 1'b0, 4, 1'b1);
    apb_check(ADDR_LOADING, {16'h0, set_loading[1]});
    apb_check(ADDR_KEEP, KEEP_RESET);
    apb_write(ADDR_KEEP, {16'h0, set_keep[1]});
    register_set = 1;
    core_mask = core_mask | 2;
    wait_drained(10);
    apply();
    wait_applied();
    void'(send_line(5));
    wait_drained();

    // SAMPLES right after an APB reset, with a count in the core
    // The domain leaves reset at the second or third APB edge after the port
    // rises. The first copy needs a crossing that the core starts only when it
    // sees the release, and its request then passes a two-stage synchronizer,
    // so no copy can land before the third edge out of reset. A read set up at
    // the fourth edge after the port rises must still return 0.
    apb_reset_pulse(apb_reset_ns);
    repeat (3) @(posedge apb_pclk);
    @(negedge apb_pclk);
    apb_check(ADDR_SAMPLES, 32'h0, 0, 1'b1);
    wait_applied();
    check_counters();
    report_lines(first);
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [11:0] unmapped [8];
    power_on(1'b0, core_reset_min + 10, apb_reset_ns + 100.0);

    // reset values
    apb_check(ADDR_ID, ID_VALUE);
    apb_check(ADDR_LOADING, LOADING_RESET);
    apb_check(ADDR_KEEP, KEEP_RESET);
    apb_check(ADDR_APPLY, 32'h0);
    apb_check(ADDR_STATUS, 32'h2);
    apb_check(ADDR_SAMPLES, 32'h0);
    apb_check(ADDR_LINES, 32'h0);

    // read and write, unused bits read 0
    apb_write(ADDR_LOADING, 32'hFFFF_FFFF);
    apb_check(ADDR_LOADING, 32'h0000_FFFF);
    apb_write(ADDR_KEEP, 32'hA5A5_0000);
    apb_check(ADDR_KEEP, 32'h0000_0000);
    apb_write(ADDR_LOADING, {16'hC3C3, set_loading[1]});
    apb_write(ADDR_KEEP, {16'h3C3C, set_keep[1]});
    register_set = 1;
    apb_check(ADDR_LOADING, {16'h0, set_loading[1]});
    apb_check(ADDR_KEEP, {16'h0, set_keep[1]});

    // read-only registers refuse writes
    apb_write(ADDR_ID, 32'h0, 1'b1);
    apb_write(ADDR_STATUS, 32'hFFFF_FFFF, 1'b1);
    apb_write(ADDR_SAMPLES, 32'hFFFF_FFFF, 1'b1);
    apb_write(ADDR_LINES, 32'hFFFF_FFFF, 1'b1);
    apb_check(ADDR_ID, ID_VALUE);
    apb_check(ADDR_STATUS, 32'h2);
    apb_check(ADDR_SAMPLES, 32'h0);
    apb_check(ADDR_LINES, 32'h0);

    // unmapped addresses, including aliases of mapped ones
    unmapped[0] = 12'h004;
    unmapped[1] = 12'h020;
    unmapped[2] = 12'h024;
    unmapped[3] = 12'h808;
    unmapped[4] = 12'h40C;
    unmapped[5] = 12'h110;
    unmapped[6] = 12'h03C;
    unmapped[7] = 12'hFFC;
    foreach (unmapped[i]) begin
      apb_read(unmapped[i], data, 1'b1);
      apb_write(unmapped[i], 32'h0000_0001, 1'b1);
    end
    apb_check(ADDR_LOADING, {16'h0, set_loading[1]});
    apb_check(ADDR_KEEP, {16'h0, set_keep[1]});
    apb_check(ADDR_APPLY, 32'h0);
    apb_check(ADDR_STATUS, 32'h2);

    // the written set reaches the core only through APPLY
    out_mode = OUT_READY;
    void'(send_line(0));
    wait_drained();
    apply();
    wait_applied();
    apb_check(ADDR_APPLY, 32'h0);
    void'(send_line(0));
    wait_drained();
    check_counters();
    report_lines(0);
  endtask

  // resets swept over the cycles of one configuration crossing
  task automatic launch_reset(string kind, int offset, int count);
    // wait for the APPLY transfer, then for the offset in core cycles
    while (apb_done_count == count)
      @(negedge core_clk);
    while (core_cycle < apb_done_core_cycle + offset)
      @(negedge core_clk);
    if (kind == "core") begin
      core_rst_n = 1'b0;
      core_mask = 1 << register_set;
      wait_core_cycles(core_reset_min);
      core_rst_n = 1'b1;
    end else if (kind == "apb" || kind == "both") begin
      apb_presetn = 1'b0;
      register_set = 0;
      core_mask = core_mask | 1;
      if (kind == "both") begin
        core_rst_n = 1'b0;
        core_mask = 1;
      end
      fork
        begin
          if (kind == "both") begin
            wait_core_cycles(core_reset_min);
            core_rst_n = 1'b1;
          end
        end
        begin
          #(apb_reset_ns);
          apb_presetn = 1'b1;
        end
      join
      narrow_after(kind == "both" ? core_release_bound() : apb_release_bound());
    end else begin
      // release: the core reset was asserted before the APPLY
      core_mask = 1 << register_set;
      core_rst_n = 1'b1;
    end
  endtask

  // core cycles from the APPLY transfer to the first STATUS read that shows
  // the crossing done, an upper bound of the crossing
  task automatic measure_crossing(output int length);
    logic [31:0] status;
    longint start;
    write_set(1);
    apply();
    start = apb_done_core_cycle;
    status = 32'h1;
    for (int tries = 0; tries < 50 && status[0]; tries++)
      apb_read(ADDR_STATUS, status);
    length = int'(apb_done_core_cycle - start);
    wait_applied();
  endtask

  task automatic test_reset_sweep();
    int length;
    int set;
    int count;
    int first;
    power_on(1'b1, core_reset_min, apb_reset_ns);
    out_mode = OUT_READY;
    measure_crossing(length);
    $display("sweep %s over %0d core cycles from the APPLY transfer", sweep_kind, length);
    first = sent_count;
    set = register_set;
    for (int offset = 0; offset < length; offset += sweep_step) begin
      set = set % (set_count - 1) + 1;
      sweep_offset = offset;
      if (sweep_kind == "release") begin
        @(negedge core_clk);
        core_rst_n = 1'b0;
        wait_core_cycles(core_reset_min);
      end
      write_set(set);
      count = apb_done_count;
      fork
        launch_reset(sweep_kind, offset, count);
        apply();
      join
      if (sweep_kind == "apb" || sweep_kind == "both") begin
        // the setup phase meets the first APB edge after the release
        check_apb_reset_values(1'b1);
        void'(send_line(offset % line_count));
        wait_applied();
      end else begin
        apb_check(ADDR_LOADING, {16'h0, set_loading[set]});
        void'(send_line(offset % line_count));
      end
      wait_drained(20);
    end
    report_lines(first);
    check_counters();
  endtask

  // watchdog and run control
  initial begin : main
    longint limit_ns;
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("sweep=%s", sweep_kind));
    void'($value$plusargs("domain=%s", reset_domain));
    void'($value$plusargs("step=%d", sweep_step));
    core_reset_ns = CORE_RESET_APB * APB_PERIOD + CORE_RESET_CORE * core_period;
    apb_reset_ns = APB_RESET_APB * APB_PERIOD + APB_RESET_CORE * core_period;
    void'($value$plusargs("core_reset_ns=%f", core_reset_ns));
    void'($value$plusargs("apb_reset_ns=%f", apb_reset_ns));
    core_reset_min = int'($ceil(core_reset_ns / core_period));
    random_state = 32'h9E37_79B9 ^ seed;
    if (sweep_step < 1)
      sweep_step = 1;
    $display("mvbf_tb: test %s, seed %0d, core period %0.3f ns", test_name, seed, core_period);
    $display("minimum resets: core %0d cycles, APB %0.1f ns", core_reset_min, apb_reset_ns);

    if (test_name == "reset")
      load_case({"reset_", reset_domain});
    else
      load_case(test_name);
    limit_ns = 64'd20000 + 64'd6000 * depth_count * (set_count + 2);
    if (test_name == "reset_sweep")
      limit_ns = 64'd1000000;
    fork
      begin
        #(limit_ns * 1.0);
        fail($sformatf("watchdog: test %s still running after %0d ns", test_name, limit_ns));
        $finish;
      end
    join_none

    case (test_name)
      "workload": test_workload();
      "lines": test_lines();
      "config": test_config();
      "cases": test_cases();
      "scaling": test_scaling();
      "reset": if (reset_domain == "apb") test_reset_apb(); else test_reset_core();
      "registers": test_registers();
      "reset_sweep": test_reset_sweep();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("%0t: %0d lines sent, %0d samples checked since the last core reset",
             $realtime, sent_count, samples_since_reset);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
