package pse_pkg;

  // sizing
  localparam int LANES_PER_TILE = 2;
  localparam int TILES = 4;
  localparam int LANES = TILES * LANES_PER_TILE;

  // rate-map entry
  localparam int TIME_BITS = 14;
  localparam int PROB_BITS = 8;
  localparam int GAP_BITS = 10;
  localparam int ENTRY_BITS = 32;
  localparam int WORD_BITS = 64;

  // sweep
  localparam int GROUP_BITS = 9;
  localparam int GROUPS = 512;
  localparam int MAP_WORDS = 2048;

  // event slots
  localparam int LANE_SLOTS = 4;
  localparam int TILE_SLOTS = 8;
  localparam int DRIVE_SLOTS = 32;
  localparam int TILE_SRC_BITS = 3;
  localparam int SRC_BITS = 5;

  // scan
  localparam int TILE_SCAN_CHAINS = 4;
  localparam int TOP_SCAN_CHAINS = 4;
  localparam int SCAN_CHAINS = TILES * TILE_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // generator reset states, by lane and generator
  localparam logic [63:0] SEED_DEFAULT_L0_G0 = 64'h9E37_79B9_7F4A_7C15;
  localparam logic [63:0] SEED_DEFAULT_L0_G1 = 64'hBF58_476D_1CE4_E5B9;
  localparam logic [63:0] SEED_DEFAULT_L1_G0 = 64'h94D0_49BB_1331_11EB;
  localparam logic [63:0] SEED_DEFAULT_L1_G1 = 64'hD6E8_FEB8_6659_FD93;

endpackage
