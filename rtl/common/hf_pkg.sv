package hf_pkg;

  // sizes
  localparam int N_COL = 4;
  localparam int N_ENG = 4;
  localparam int N_BINS = 128;
  localparam int N_SLOTS = 4;
  localparam int N_CHAINS = 16;
  localparam int N_LAYERS = 16;
  localparam int WINDOW_REACH = 3;

  // slice timing
  localparam int SLICE_MIN = 560;
  localparam int SWAP_MIN = 524;
  localparam int MAP_DEPTH = 17;
  localparam int OVL_MAX = 19;

  // word widths
  localparam int HIT_W = 48;
  localparam int LHIT_W = 52;
  localparam int COORD_W = 17;
  localparam int ID_W = 12;
  localparam int TAG_W = 11;
  localparam int ENTRY_W = 64;
  localparam int UV_W = 24;
  localparam int UV_RANGE_W = 17;
  localparam int SLOT_W = 2 * UV_RANGE_W + 4;
  localparam int SEG_W = 29;
  localparam int SMEM_W = 32;
  localparam int TRK_W = 32;
  localparam int CFG_AW = 5;
  localparam int CFG_DW = 16;
  localparam int COEF_W = 10;

  // top hit word
  localparam int HIT_X_LSB = 0;
  localparam int HIT_Y_LSB = 16;
  localparam int HIT_LAYER_LSB = 32;
  localparam int HIT_TAG_LSB = 36;
  localparam int HIT_MARKER = 47;

  // engine hit word
  localparam int LHIT_X_LSB = 0;
  localparam int LHIT_Y_LSB = 17;
  localparam int LHIT_LAYER_LSB = 34;
  localparam int LHIT_ID_LSB = 38;
  localparam int LHIT_HIT = 50;
  localparam int LHIT_CLOSE = 51;

  // store entry
  localparam int ENT_U_LSB = 0;
  localparam int ENT_V_LSB = 24;
  localparam int ENT_LAYER_LSB = 48;
  localparam int ENT_ID_LSB = 52;

  // segment
  localparam int SEG_BIN_LSB = 0;
  localparam int SEG_COL_LSB = 7;
  localparam int SEG_DBIN_LSB = 10;
  localparam int SEG_MASK_LSB = 13;

  // end beat flags
  localparam int END_SEG_DROP = 0;
  localparam int END_BIN_FULL = 1;

  // segment memory word
  localparam int SMEM_ENG_LSB = 29;

  // header word
  localparam int HDR_TAG_LSB = 0;
  localparam int HDR_COUNT_LSB = 11;
  localparam int HDR_SEG_DROP = 16;
  localparam int HDR_CHAIN_OVF = 17;
  localparam int HDR_LATE = 18;
  localparam int HDR_LANE_MISSING = 19;
  localparam int HDR_SHORT = 20;
  localparam int HDR_BIN_FULL = 21;

  // engine configuration addresses
  localparam int CFG_C0 = 0;
  localparam int CFG_S0 = 8;
  localparam int CFG_D_OFF = 16;
  localparam int CFG_D_SHIFT = 17;
  localparam int CFG_MISS_MAX = 18;
  localparam int CFG_MISS_HALF = 19;

  // register file
  localparam int REG_CTRL = 12'h000;
  localparam int REG_STATUS = 12'h004;
  localparam int REG_ID = 12'h008;
  localparam int REG_OUT_LAT = 12'h010;
  localparam int REG_LANE_TIMEOUT = 12'h014;
  localparam int REG_OVL_WIN = 12'h018;
  localparam int REG_CHAIN_TOL = 12'h01C;
  localparam int REG_D_OFF = 12'h020;
  localparam int REG_D_SHIFT = 12'h024;
  localparam int REG_MISS_MAX = 12'h028;
  localparam int REG_MISS_HALF = 12'h02C;
  localparam int REG_COL_BASE = 12'h040;
  localparam int REG_CNT_BASE = 12'h080;
  localparam int N_COUNTERS = 12;

  localparam int OUT_LAT_RESET = 1100;
  localparam int LANE_TIMEOUT_RESET = 4096;
  localparam int MISS_MAX_RESET = 2;
  localparam int MISS_HALF_RESET = 2;
  localparam logic [15:0] ID_CODE = 16'h4846;

  // scan
  localparam int ENG_CHAINS = 10;
  localparam int TOP_CHAINS = 16;
  localparam int SCAN_W = N_ENG * ENG_CHAINS + TOP_CHAINS;

endpackage
