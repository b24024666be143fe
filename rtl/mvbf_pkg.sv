package mvbf_pkg;

  // rotation lanes, 2 or 3 (one lane misses the 4,096-cycle limit)
  localparam int LANES = 2;

  // fixed latencies, input valid to output valid
  localparam int ANGLE_LATENCY = 18;
  localparam int LANE_LATENCY = 4;

  // number formats
  localparam int SAMPLE_W = 16;
  localparam int ENTRY_W = 20;
  localparam int TRIG_W = 16;
  localparam int OUT_W = 24;

  // APB register offsets
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_LOADING = 12'h008;
  localparam logic [11:0] ADDR_KEEP = 12'h00C;
  localparam logic [11:0] ADDR_APPLY = 12'h010;
  localparam logic [11:0] ADDR_STATUS = 12'h014;
  localparam logic [11:0] ADDR_SAMPLES = 12'h018;
  localparam logic [11:0] ADDR_LINES = 12'h01C;

  localparam logic [31:0] ID_VALUE = 32'h4D56_4246;
  localparam logic [15:0] LOADING_RESET = 16'h0400;
  localparam logic [15:0] KEEP_RESET = 16'h0800;

endpackage
