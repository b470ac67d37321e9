module pse_merge
  import pse_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  input  logic [TILE_SLOTS-1:0]               tile0_ev_valid,
  input  logic [TILE_SLOTS*TIME_BITS-1:0]     tile0_ev_time,
  input  logic [TILE_SLOTS*TILE_SRC_BITS-1:0] tile0_ev_src,
  input  logic [TILE_SLOTS-1:0]               tile1_ev_valid,
  input  logic [TILE_SLOTS*TIME_BITS-1:0]     tile1_ev_time,
  input  logic [TILE_SLOTS*TILE_SRC_BITS-1:0] tile1_ev_src,
  input  logic [TILE_SLOTS-1:0]               tile2_ev_valid,
  input  logic [TILE_SLOTS*TIME_BITS-1:0]     tile2_ev_time,
  input  logic [TILE_SLOTS*TILE_SRC_BITS-1:0] tile2_ev_src,
  input  logic [TILE_SLOTS-1:0]               tile3_ev_valid,
  input  logic [TILE_SLOTS*TIME_BITS-1:0]     tile3_ev_time,
  input  logic [TILE_SLOTS*TILE_SRC_BITS-1:0] tile3_ev_src,

  input  logic                                tile0_ev_group_valid,
  input  logic [GROUP_BITS-1:0]               tile0_ev_group,
  input  logic                                tile0_ev_first,
  input  logic                                tile0_ev_last,

  output logic                                drv_valid,
  output logic [GROUP_BITS-1:0]               drv_group,
  output logic                                drv_first,
  output logic                                drv_last,
  output logic [DRIVE_SLOTS-1:0]              drv_slot_valid,
  output logic [DRIVE_SLOTS*TIME_BITS-1:0]    drv_slot_time,
  output logic [DRIVE_SLOTS*SRC_BITS-1:0]     drv_slot_src
);

  localparam int KEY_BITS = 1 + TIME_BITS + SRC_BITS;
  localparam int KEYS_WIDTH = DRIVE_SLOTS * KEY_BITS;
  localparam logic [KEY_BITS-1:0] EMPTY_KEY = {1'b1, {(KEY_BITS-1){1'b0}}};

  // levels 1 to 4 merge the tile pairs, levels 5 to 9 the two halves
  localparam int LEVELS = 9;
  localparam int LEVEL_BLOCK [LEVELS] = '{16, 16, 16, 16, 32, 32, 32, 32, 32};
  localparam int LEVEL_DISTANCE [LEVELS] = '{8, 4, 2, 1, 16, 8, 4, 2, 1};

  // register stage boundaries
  localparam int E10_LEVELS = 3;
  localparam int E11_LEVELS = 6;

  logic [TILES*TILE_SLOTS-1:0]               tile_valid;
  logic [TILES*TILE_SLOTS*TIME_BITS-1:0]     tile_time;
  logic [TILES*TILE_SLOTS*TILE_SRC_BITS-1:0] tile_src;

  logic [KEYS_WIDTH-1:0] level_in [LEVELS];
  logic [KEYS_WIDTH-1:0] level_out [LEVELS];
  logic [KEYS_WIDTH-1:0] e10_keys;
  logic [KEYS_WIDTH-1:0] e11_keys;
  logic [KEYS_WIDTH-1:0] final_keys;

  logic                  e10_group_valid;
  logic [GROUP_BITS-1:0] e10_group;
  logic                  e10_first;
  logic                  e10_last;
  logic                  e11_group_valid;
  logic [GROUP_BITS-1:0] e11_group;
  logic                  e11_first;
  logic                  e11_last;

  // tile lists in slot order
  assign tile_valid = {tile3_ev_valid, tile2_ev_valid, tile1_ev_valid, tile0_ev_valid};
  assign tile_time = {tile3_ev_time, tile2_ev_time, tile1_ev_time, tile0_ev_time};
  assign tile_src = {tile3_ev_src, tile2_ev_src, tile1_ev_src, tile0_ev_src};

  // keys {invalid, time, 8*tile + src}, tile bits cleared in empty slots
  for (genvar slot = 0; slot < DRIVE_SLOTS; slot++) begin : g_key
    localparam logic [SRC_BITS-TILE_SRC_BITS-1:0] TILE = (SRC_BITS-TILE_SRC_BITS)'(slot / TILE_SLOTS);

    logic                                valid;
    logic [SRC_BITS-TILE_SRC_BITS-1:0]   tile_masked;

    assign valid = tile_valid[slot];
    assign tile_masked = TILE & {(SRC_BITS-TILE_SRC_BITS){valid}};
    assign level_in[0][slot*KEY_BITS +: KEY_BITS] = {~valid, tile_time[slot*TIME_BITS +: TIME_BITS], tile_masked, tile_src[slot*TILE_SRC_BITS +: TILE_SRC_BITS]};
  end

  // merge network
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    pse_merge_level #(
      .SLOTS    (DRIVE_SLOTS),
      .KEY_BITS (KEY_BITS),
      .BLOCK    (LEVEL_BLOCK[level]),
      .DISTANCE (LEVEL_DISTANCE[level])
    ) u_level (
      .in_keys  (level_in[level]),
      .out_keys (level_out[level])
    );

    if (level == E10_LEVELS) begin : g_from_e10
      assign level_in[level] = e10_keys;
    end else if (level == E11_LEVELS) begin : g_from_e11
      assign level_in[level] = e11_keys;
    end else if (level > 0) begin : g_chain
      assign level_in[level] = level_out[level-1];
    end
  end

  assign final_keys = level_out[LEVELS-1];

  // stage registers E10 and E11
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e10_keys <= {DRIVE_SLOTS{EMPTY_KEY}};
      e11_keys <= {DRIVE_SLOTS{EMPTY_KEY}};
    end else begin
      e10_keys <= level_out[E10_LEVELS-1];
      e11_keys <= level_out[E11_LEVELS-1];
    end
  end

  // group fields beside the slots, cleared outside sweeps
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e10_group_valid <= 1'b0;
      e10_group <= '0;
      e10_first <= 1'b0;
      e10_last <= 1'b0;
      e11_group_valid <= 1'b0;
      e11_group <= '0;
      e11_first <= 1'b0;
      e11_last <= 1'b0;
    end else begin
      e10_group_valid <= tile0_ev_group_valid;
      e10_group <= tile0_ev_group & {GROUP_BITS{tile0_ev_group_valid}};
      e10_first <= tile0_ev_first & tile0_ev_group_valid;
      e10_last <= tile0_ev_last & tile0_ev_group_valid;
      e11_group_valid <= e10_group_valid;
      e11_group <= e10_group;
      e11_first <= e10_first;
      e11_last <= e10_last;
    end
  end

  // drive-line registers, wired straight to the ports
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drv_valid <= 1'b0;
      drv_group <= '0;
      drv_first <= 1'b0;
      drv_last <= 1'b0;
      drv_slot_valid <= '0;
      drv_slot_time <= '0;
      drv_slot_src <= '0;
    end else begin
      drv_valid <= e11_group_valid;
      drv_group <= e11_group;
      drv_first <= e11_first;
      drv_last <= e11_last;
      for (int slot = 0; slot < DRIVE_SLOTS; slot++) begin
        drv_slot_valid[slot] <= ~final_keys[slot*KEY_BITS + KEY_BITS - 1];
        drv_slot_time[slot*TIME_BITS +: TIME_BITS] <= final_keys[slot*KEY_BITS + SRC_BITS +: TIME_BITS];
        drv_slot_src[slot*SRC_BITS +: SRC_BITS] <= final_keys[slot*KEY_BITS +: SRC_BITS];
      end
    end
  end

  // tile list checks
  for (genvar slot = 0; slot < DRIVE_SLOTS; slot++) begin : g_tile_check
    localparam int INDEX = slot % TILE_SLOTS;

    logic [KEY_BITS-1:0] key;

    assign key = level_in[0][slot*KEY_BITS +: KEY_BITS];

    tile_empty_zero: assert property (
      @(posedge clk) disable iff (!rst_n)
      tile_valid[slot] || key == EMPTY_KEY
    );

    tile_outside_sweep: assert property (
      @(posedge clk) disable iff (!rst_n)
      tile0_ev_group_valid || !tile_valid[slot]
    );

    if (INDEX < TILE_SLOTS - 1) begin : g_pair
      tile_sorted: assert property (
        @(posedge clk) disable iff (!rst_n)
        !tile_valid[slot+1] || key < level_in[0][(slot+1)*KEY_BITS +: KEY_BITS]
      );
    end
  end

endmodule
