package roc_pkg;

  // fit window depth, the sizing parameter (4 to 8)
  localparam int WINDOW = 6;

  localparam int TS_BITS = 20;
  localparam int HIT_BITS = 48;
  localparam logic [15:0] CHIP_ID = 16'hD1F0;

  // readout timing
  localparam int WARMUP_CYCLES = 32;
  localparam int ALIGN_WINDOW = 6;
  localparam int TIMEOUT_CYCLES = 32;
  localparam int CLOSE_DELAY = 32;

endpackage
