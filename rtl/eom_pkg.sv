// elara-EOM parameters

package eom_pkg;

  // sizing
  localparam int N_LANES = 8;
  localparam int N_PATTERNS = 16;
  localparam int N_BINS = 32;
  localparam int BINS_PER_ROW = 4;
  localparam int ROWS = N_PATTERNS * N_BINS / BINS_PER_ROW;
  localparam int ROWS_PER_PATTERN = N_BINS / BINS_PER_ROW;

  // field widths
  localparam int SAMPLE_W = 8;
  localparam int BIN_W = 6;
  localparam int PATTERN_W = 4;
  localparam int HIT_W = PATTERN_W + BIN_W;
  localparam int TAG_W = 16;
  localparam int DWELL_W = 29;
  localparam int TIMEOUT_W = 16;
  localparam int PHASE_W = 5;
  localparam int ROW_W = 8;

  // short counters and spill increments
  localparam int COUNT_W = 13;
  localparam int FLAG_BIT = 11;
  localparam int INC_W = 12;
  localparam int SPILL_W = BINS_PER_ROW * INC_W;

  // histogram and result rows
  localparam int HIST_COUNT_W = 32;
  localparam int HIST_ROW_W = BINS_PER_ROW * HIST_COUNT_W;
  localparam int RESULT_ROW_W = 256;
  localparam int CONTOUR_W = 10;

  // elastic buffer
  localparam int FIFO_DEPTH = 16;
  localparam int FIFO_PTR_W = 5;
  localparam int SYNC_STAGES = 3;

  // scan chains
  localparam int LANE_CHAINS = 5;
  localparam int TOP_CHAINS = 5;
  localparam int SCAN_CHAINS = N_LANES * LANE_CHAINS + TOP_CHAINS;

  // lane status flags, as kept per dwell and in the result row
  localparam int FLAG_MISSED_START = 0;
  localparam int FLAG_TAG_SLIP = 1;
  localparam int FLAG_OVERFLOW = 2;
  localparam int FLAG_NO_SLOT = 3;
  localparam int FLAG_RX_RESET = 4;
  localparam int FLAG_STOPPED = 5;
  localparam int LANE_FLAGS_W = 6;

endpackage
