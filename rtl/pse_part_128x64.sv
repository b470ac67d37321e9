package pse_part;

  // map of the 128 x 64 part
  localparam int MAP_GROUPS = 1024;
  localparam int MAP_GROUP_BITS = 10;
  localparam int LOAD_WORDS = 4096;
  localparam int LOAD_COUNT_BITS = 13;

  // status word: three 16-bit counts, the load count and five flags
  localparam int STATUS_BITS = 53 + LOAD_COUNT_BITS;

  // ID: part, major and minor release
  localparam logic [31:0] ID_VALUE = {16'd1, 8'd1, 8'd5};
  localparam int ID_TIED_BITS = 32;

endpackage
