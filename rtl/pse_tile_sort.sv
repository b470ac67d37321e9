module pse_tile_sort
  import pse_pkg::*;
(
  input  logic                                           clk,
  input  logic                                           rst_n,
  input  logic [LANES_PER_TILE*LANE_SLOTS-1:0]           lane_valid,
  input  logic [LANES_PER_TILE*LANE_SLOTS*TIME_BITS-1:0] lane_time,
  input  logic                                           lane_half,
  output logic [TILE_SLOTS-1:0]                          ev_valid,
  output logic [TILE_SLOTS*TIME_BITS-1:0]                ev_time,
  output logic [TILE_SLOTS*TILE_SRC_BITS-1:0]            ev_src
);

  localparam int LANE_LIST_SLOTS = LANES_PER_TILE * LANE_SLOTS;
  localparam int KEY_BITS = 1 + TIME_BITS + TILE_SRC_BITS;
  localparam int KEYS_WIDTH = TILE_SLOTS * KEY_BITS;
  localparam logic [KEY_BITS-1:0] EMPTY_KEY = {1'b1, {(KEY_BITS-1){1'b0}}};
  localparam int LEVELS = 3;
  localparam int LEVEL_DISTANCE [LEVELS] = '{4, 2, 1};

  logic [KEYS_WIDTH-1:0] level_keys [LEVELS+1];

  // keys {invalid, time, src}, src cleared in empty slots
  // with one lane the read half takes the lane's place in the src
  for (genvar slot = 0; slot < LANE_LIST_SLOTS; slot++) begin : g_key
    logic                     valid;
    logic [TILE_SRC_BITS-1:0] slot_src;
    logic [TILE_SRC_BITS-1:0] src;

    assign valid = lane_valid[slot];
    assign slot_src = (LANES_PER_TILE == 1) ? {lane_half, 2'(slot)} : TILE_SRC_BITS'(slot);
    assign src = slot_src & {TILE_SRC_BITS{valid}};
    assign level_keys[0][slot*KEY_BITS +: KEY_BITS] = {~valid, lane_time[slot*TIME_BITS +: TIME_BITS], src};
  end

  for (genvar slot = LANE_LIST_SLOTS; slot < TILE_SLOTS; slot++) begin : g_empty
    assign level_keys[0][slot*KEY_BITS +: KEY_BITS] = EMPTY_KEY;
  end

  // merge network, or the single lane's list as it stands
  if (LANES_PER_TILE == 2) begin : g_network
    for (genvar level = 0; level < LEVELS; level++) begin : g_level
      pse_merge_level #(
        .SLOTS    (TILE_SLOTS),
        .KEY_BITS (KEY_BITS),
        .BLOCK    (TILE_SLOTS),
        .DISTANCE (LEVEL_DISTANCE[level])
      ) u_level (
        .in_keys  (level_keys[level]),
        .out_keys (level_keys[level+1])
      );
    end
  end else begin : g_single
    for (genvar level = 0; level < LEVELS; level++) begin : g_level
      assign level_keys[level+1] = level_keys[level];
    end
  end

  // tile output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_valid <= '0;
      ev_time <= '0;
      ev_src <= '0;
    end else begin
      for (int slot = 0; slot < TILE_SLOTS; slot++) begin
        ev_valid[slot] <= ~level_keys[LEVELS][slot*KEY_BITS + KEY_BITS - 1];
        ev_time[slot*TIME_BITS +: TIME_BITS] <= level_keys[LEVELS][slot*KEY_BITS + TILE_SRC_BITS +: TIME_BITS];
        ev_src[slot*TILE_SRC_BITS +: TILE_SRC_BITS] <= level_keys[LEVELS][slot*KEY_BITS +: TILE_SRC_BITS];
      end
    end
  end

  // lane list checks, once the relayed reset is known
  for (genvar slot = 0; slot < LANE_LIST_SLOTS; slot++) begin : g_lane_check
    localparam int INDEX = slot % LANE_SLOTS;

    logic [KEY_BITS-1:0] key;

    assign key = level_keys[0][slot*KEY_BITS +: KEY_BITS];

    lane_empty_zero: assert property (
      @(posedge clk) disable iff (rst_n !== 1'b1)
      lane_valid[slot] || key == EMPTY_KEY
    );

    if (INDEX < LANE_SLOTS - 1) begin : g_pair
      lane_sorted: assert property (
        @(posedge clk) disable iff (rst_n !== 1'b1)
        !lane_valid[slot+1] || key < level_keys[0][(slot+1)*KEY_BITS +: KEY_BITS]
      );
    end
  end

endmodule
