// APB slave and registers. The response is registered in the setup phase, so
// every transfer completes in its first access cycle, and a write takes
// effect at the end of that cycle. An APPLY write, or the end of a reset of
// either domain, asks the configuration crossing to send LOADING and KEEP.
module mvbf_ctl_regs
  import mvbf_pkg::*;
(
  input  logic        clk,
  input  logic        scan_en,
  input  logic        reset,
  input  logic        link_reset,

  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic [15:0] loading,
  output logic [15:0] keep,
  output logic        send,
  input  logic        start,
  input  logic        busy,
  input  logic        held,
  input  logic [31:0] samples,
  input  logic [31:0] lines
);

  logic        ready;
  logic        respond;
  logic        write;
  logic        write_loading;
  logic        write_keep;
  logic        write_apply;
  logic        pending;
  logic        resend;
  logic [31:0] read_data;
  logic        error;
  logic        loading_clk;
  logic        keep_clk;
  logic        response_clk;

  // transfer phases
  // The registered ready is masked by the reset itself, because in the
  // first cycle of a reset it may still hold a completion.
  assign respond = apb_psel & ~ready;
  assign apb_pready = ready & ~reset;
  assign write = apb_psel & apb_penable & apb_pwrite & ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      ready <= 1'b0;
    end else begin
      ready <= respond;
    end
  end

  // address decode
  assign write_loading = write & (apb_paddr == ADDR_LOADING);
  assign write_keep = write & (apb_paddr == ADDR_KEEP);
  assign write_apply = write & (apb_paddr == ADDR_APPLY);

  always_comb begin
    read_data = 32'h0000_0000;
    error = apb_pwrite;
    case (apb_paddr)
      ADDR_ID: begin
        read_data = ID_VALUE;
      end
      ADDR_LOADING: begin
        read_data[15:0] = loading;
        error = 1'b0;
      end
      ADDR_KEEP: begin
        read_data[15:0] = keep;
        error = 1'b0;
      end
      ADDR_APPLY: begin
        read_data[0] = pending;
        error = 1'b0;
      end
      ADDR_STATUS: begin
        read_data[0] = send | busy;
        read_data[1] = held;
      end
      ADDR_SAMPLES: begin
        read_data = samples;
      end
      ADDR_LINES: begin
        read_data = lines;
      end
      default: begin
        error = 1'b1;
      end
    endcase
  end

  // configuration registers
  mvbf_clock_gate u_loading_gate (
    .clk(clk),
    .enable(write_loading | reset),
    .test_enable(scan_en),
    .gated_clk(loading_clk)
  );

  always_ff @(posedge loading_clk) begin
    if (reset) begin
      loading <= LOADING_RESET;
    end else begin
      loading <= apb_pwdata[15:0];
    end
  end

  mvbf_clock_gate u_keep_gate (
    .clk(clk),
    .enable(write_keep | reset),
    .test_enable(scan_en),
    .gated_clk(keep_clk)
  );

  always_ff @(posedge keep_clk) begin
    if (reset) begin
      keep <= KEEP_RESET;
    end else begin
      keep <= apb_pwdata[15:0];
    end
  end

  // apply requests
  // A write in the cycle that a crossing starts stays pending, so it costs
  // at most one extra crossing of the same values.
  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= 1'b0;
    end else begin
      pending <= write_apply | (pending & ~start);
    end
  end

  always_ff @(posedge clk) begin
    if (link_reset) begin
      resend <= 1'b1;
    end else begin
      resend <= resend & ~start;
    end
  end

  assign send = pending | resend;

  // response
  mvbf_clock_gate u_response_gate (
    .clk(clk),
    .enable(respond | reset),
    .test_enable(scan_en),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (reset) begin
      apb_prdata <= 32'h0000_0000;
      apb_pslverr <= 1'b0;
    end else begin
      apb_prdata <= read_data;
      apb_pslverr <= error;
    end
  end

endmodule
