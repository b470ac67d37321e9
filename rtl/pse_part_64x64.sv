package pse_part;

  // map of the 64 x 64 part
  localparam int MAP_GROUPS = 512;
  localparam int MAP_GROUP_BITS = 9;
  localparam int LOAD_WORDS = 2048;
  localparam int LOAD_COUNT_BITS = 12;

  // status word: three 16-bit counts, the load count and five flags
  localparam int STATUS_BITS = 53 + LOAD_COUNT_BITS;

  // ID: part, major and minor release; bits above ID_TIED_BITS read 0
  localparam logic [31:0] ID_VALUE = {16'd0, 8'd1, 8'd4};
  localparam int ID_TIED_BITS = 16;

endpackage
