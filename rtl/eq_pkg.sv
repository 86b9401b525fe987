// Romansh-EQ shared sizes, formats and tap groups

package eq_pkg;

  // array
  localparam int TILES = 12;
  localparam int TILE_LANES = 4;
  localparam int LANES = TILES * TILE_LANES;

  // FFE length, set once here after trial synthesis
  localparam int FFE_TAPS = 10;
  localparam int CURSOR = 2;

  // link hops to the oldest sample a lane needs, and the stages they add beyond two
  localparam int LINK_HOPS = (FFE_TAPS + 2) / 4;
  localparam int STAGE_SHIFT = LINK_HOPS - 2;

  // number formats
  localparam int SAMPLE_WIDTH = 7;
  localparam int COEF_WIDTH = 8;
  localparam int SEGMENT_WIDTH = 4;
  localparam int PRODUCT_WIDTH = 11;
  localparam int SUM_WIDTH = 18;
  localparam int ROUND_SHIFT = 5;
  localparam int Y_WIDTH = 9;
  localparam int ERROR_WIDTH = 12;
  localparam int BIN_WIDTH = 8;
  localparam int GRAD_WIDTH = 4;
  localparam int INTEGRATOR_WIDTH = 20;
  localparam int GRAD_SUM_WIDTH = 7;

  // tile buses
  localparam int SMP_BUS = TILE_LANES * SAMPLE_WIDTH;
  localparam int WINDOW = (LINK_HOPS + 1) * TILE_LANES;
  localparam int GRAD_TERMS = FFE_TAPS + 1;
  localparam int GRAD_BUS = GRAD_TERMS * GRAD_WIDTH;
  localparam int MAP_BUS = 8;
  localparam int CAND_BUS = 4 * TILE_LANES * 2;

  // precision groups
  localparam int GROUPS = 3;
  localparam int NO_GROUP = GROUPS;

  // scan
  localparam int TILE_SCAN_CHAINS = 4;
  localparam int TOP_SCAN_CHAINS = 9;

  // histograms
  localparam int HIST_DEPTH = 256;
  localparam int HIST_WIDTH = 32;
  localparam int PAM_LEVELS = 4;

  // tap k: near group at distance 1 from the cursor, middle at 2, far beyond
  function automatic int tap_group(input int tap);
    int distance;
    distance = (tap > CURSOR) ? (tap - CURSOR) : (CURSOR - tap);
    if (distance == 0) return NO_GROUP;
    if (distance == 1) return 0;
    if (distance == 2) return 1;
    return 2;
  endfunction

endpackage
