package meq_pkg;

  // sizing
  localparam int TAPS = 18;
  localparam int TAPS_PER_CYCLE = (TAPS + 3) / 4;
  localparam int HIST_BURST = (TAPS + 1) / 2;
  localparam int TAP_ADDR_W = 5;

  // word widths
  localparam int SAMPLE_W = 10;
  localparam int TAP_W = 12;
  localparam int ACC_W = 16;
  localparam int PSUM_W = 13;
  localparam int SOFT_W = 14;
  localparam int ERR_W = 8;
  localparam int HIST_W = 8;
  localparam int FILTER_SHIFT = 10;

  // frame timing, in core cycles at the pins
  localparam int FRAME_CYCLES = 17;
  localparam int FRAMES = 256;
  localparam int SYMBOLS = 1024;
  localparam int READ_PHASE = 7;
  localparam int PSUM_LATENCY = 12;
  localparam int HIST_MAX_AGE = 768;
  localparam int LANE_WATCHDOG = 34;

  // register file
  localparam logic [15:0] ID_CODE = 16'h4D51;
  localparam logic [7:0] ID_VERSION = 8'h01;

endpackage
