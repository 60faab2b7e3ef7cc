package sdfec_pkg;

  // sizing
  localparam int TEST_PATTERNS = 4;
  localparam int LRP_COUNT = (TEST_PATTERNS <= 4) ? 2 : (TEST_PATTERNS <= 8) ? 3 : 4;

  // frame geometry
  localparam int CW_LEN = 60;
  localparam int CW_BEATS = 15;
  localparam int FRAME_BEATS = 900;
  localparam int FRAME_WORDS = 784;
  localparam int HALF_ITERATIONS = 6;

  // symbol formats
  localparam int REL_W = 6;
  localparam int METRIC_W = 9;

  // cycles from a codeword's cw_start to its first write-back beat
  localparam int SELECT_LATENCY = 22;

  // bound from a codeword's last read to its last extrinsic write
  localparam int MAX_DRAIN = 50;

endpackage
