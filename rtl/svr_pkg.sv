package svr_pkg;

  localparam int COEF_WIDTH = 14;

  localparam int LANES = 4;
  localparam int LANE_SAMPLES = 4;
  localparam int SUM_WIDTH = 12;

  localparam int LANE_SCAN_CHAINS = 8;
  localparam int TOP_SCAN_CHAINS = 40;

endpackage
