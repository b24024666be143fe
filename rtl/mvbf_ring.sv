// Input and channel ring. Beats enter through a registered-ready skid buffer
// into the beat register, which drives the write data of both ring SRAMs:
// even beats go to u_ring0 and odd beats to u_ring1, at the slot of the depth
// being filled. The covariance unit reads whole depths and returns the oldest
// depth it still needs, so a beat waits only while all 64 slots are held, while
// a read takes the SRAMs, or while a line's first beat has no line queue entry.
module mvbf_ring (
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         scan_en,

  input  logic [255:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tuser,
  input  logic         s_axis_tlast,

  input  logic         cfg_valid,

  output logic [6:0]   ring_head,
  input  logic [6:0]   ring_tail,
  input  logic         ring_read,
  input  logic [5:0]   ring_read_slot,
  output logic [511:0] ring_data,
  output logic         line_accept,
  output logic         line_start,
  output logic         line_end,
  input  logic         line_queue_full
);

  // local reset
  // The synchronized reset is registered again in every unit, so that the
  // unit's clock gates and port masks see it from a flop close by. keep
  // stops synthesis from merging the units' copies into one flop.
  logic reset;

  (* keep *) always_ff @(posedge core_clk) reset <= core_reset;

  // The port mask has a copy of its own, so that the port sees one gate
  // behind a flop.
  logic port_reset;

  (* keep *) always_ff @(posedge core_clk) port_reset <= core_reset;

  logic         ready;
  logic         taken;

  logic         beat_valid;
  logic [255:0] beat_data;
  logic         beat_user;
  logic         beat_last;
  logic         beat_clk;

  logic         skid_valid;
  logic [255:0] skid_data;
  logic         skid_user;
  logic         skid_last;
  logic         skid_clk;

  logic         in_line;
  logic         odd;
  logic         write_clk;

  logic         first_beat;
  logic         drop;
  logic         ring_full;
  logic         slot_free;
  logic         write_allowed;
  logic         beat_write;
  logic         beat_free;
  logic         load_from_skid;
  logic         load_from_port;
  logic         load_skid;
  logic         depth_done;

  logic         ring0_enable;
  logic         ring0_write;
  logic         ring1_enable;
  logic         ring1_write;
  logic [5:0]   ring_address;

  // port handshake
  // The reset gates tready on the way out, because the registered value of
  // the cycle before a reset could otherwise accept a beat in its first cycle.
  assign s_axis_tready = ready & ~port_reset;
  assign taken = s_axis_tvalid & s_axis_tready;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      ready <= 1'b0;
      line_accept <= 1'b0;
    end else begin
      ready <= cfg_valid & beat_free;
      line_accept <= taken & s_axis_tuser;
    end
  end

  // beat state
  assign first_beat = beat_user & ~in_line;
  assign drop = ~beat_user & ~in_line;
  assign ring_full = (ring_head - ring_tail) == 7'd64;
  assign slot_free = odd | ~ring_full;
  assign write_allowed = ~ring_read & slot_free & ~(first_beat & line_queue_full);
  assign beat_write = beat_valid & ~drop & write_allowed;
  assign beat_free = ~beat_valid | drop | write_allowed;

  // skid buffer
  assign load_from_skid = skid_valid & beat_free;
  assign load_from_port = ~skid_valid & beat_free & s_axis_tready;
  assign load_skid = s_axis_tready & ~beat_free;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (load_from_skid) begin
        beat_valid <= 1'b1;
      end else if (load_from_port) begin
        beat_valid <= s_axis_tvalid;
      end else if (beat_free) begin
        beat_valid <= 1'b0;
      end
      if (load_skid) begin
        skid_valid <= s_axis_tvalid;
      end else if (beat_free) begin
        skid_valid <= 1'b0;
      end
    end
  end

  mvbf_clock_gate u_beat_gate (
    .clk(core_clk),
    .enable(load_from_skid | load_from_port | reset),
    .test_enable(scan_en),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= skid_valid ? skid_data : s_axis_tdata;
    beat_user <= skid_valid ? skid_user : s_axis_tuser;
    beat_last <= skid_valid ? skid_last : s_axis_tlast;
  end

  mvbf_clock_gate u_skid_gate (
    .clk(core_clk),
    .enable(load_skid | reset),
    .test_enable(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= s_axis_tdata;
    skid_user <= s_axis_tuser;
    skid_last <= s_axis_tlast;
  end

  // line and depth state
  // A tlast on an even beat closes the depth with the odd half left stale,
  // so that the line still ends and the line queue stays in step.
  assign depth_done = beat_write & (odd | beat_last);
  assign line_start = beat_write & first_beat;
  assign line_end = beat_write & beat_last;

  mvbf_clock_gate u_write_gate (
    .clk(core_clk),
    .enable(beat_write | reset),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (reset) begin
      in_line <= 1'b0;
      odd <= 1'b0;
      ring_head <= 7'd0;
    end else begin
      in_line <= ~beat_last;
      odd <= ~odd & ~beat_last;
      ring_head <= ring_head + {6'd0, depth_done};
    end
  end

  // ring SRAMs
  // A read has priority over a write in the same cycle, and the beat then
  // waits in the beat register for the next cycle.
  assign ring0_write = beat_write & ~odd;
  assign ring1_write = beat_write & odd;
  assign ring0_enable = ring_read | ring0_write;
  assign ring1_enable = ring_read | ring1_write;
  assign ring_address = ring_read ? ring_read_slot : ring_head[5:0];

  mvbf_sram_ring u_ring0 (
    .clk(core_clk),
    .enable(ring0_enable),
    .write(ring0_write),
    .address(ring_address),
    .write_data(beat_data),
    .read_data(ring_data[255:0])
  );

  mvbf_sram_ring u_ring1 (
    .clk(core_clk),
    .enable(ring1_enable),
    .write(ring1_write),
    .address(ring_address),
    .write_data(beat_data),
    .read_data(ring_data[511:256])
  );

endmodule
