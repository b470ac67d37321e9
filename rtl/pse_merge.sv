module pse_merge
  import pse_pkg::*;
  import pse_part::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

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
  input  logic [MAP_GROUP_BITS-1:0]           tile0_ev_group,
  input  logic                                tile0_ev_first,
  input  logic                                tile0_ev_last,

  output logic                                drv_valid,
  output logic [MAP_GROUP_BITS-1:0]           drv_group,
  output logic                                drv_first,
  output logic                                drv_last,
  output logic [DRIVE_SLOTS-1:0]              drv_slot_valid,
  output logic [DRIVE_SLOTS*TIME_BITS-1:0]    drv_slot_time,
  output logic [DRIVE_SLOTS*SRC_BITS-1:0]     drv_slot_src
);

  localparam int DATA_BITS = TIME_BITS + SRC_BITS;
  localparam int KEY_BITS = 1 + DATA_BITS;
  localparam int KEYS_WIDTH = DRIVE_SLOTS * KEY_BITS;

  // levels 1 to 4 merge the tile pairs, levels 5 to 9 the two halves
  localparam int LEVELS = 9;
  localparam int LEVEL_BLOCK [LEVELS] = '{16, 16, 16, 16, 32, 32, 32, 32, 32};
  localparam int LEVEL_DISTANCE [LEVELS] = '{8, 4, 2, 1, 16, 8, 4, 2, 1};

  // register stage boundaries, as whole levels ahead of each stage's registers
  // Level 7 is split at E11: the compare of each half of its keys lies ahead of the E11 registers,
  // the rest of the level after them.
  localparam int E9_LEVELS = 2;
  localparam int E10_LEVELS = 4;
  localparam int E11_LEVELS = 6;
  localparam int SPLIT_LEVEL = E11_LEVELS;
  localparam int SPLIT_BLOCK = LEVEL_BLOCK[SPLIT_LEVEL];
  localparam int SPLIT_DISTANCE = LEVEL_DISTANCE[SPLIT_LEVEL];

  logic [TILES*TILE_SLOTS-1:0]               tile_valid;
  logic [TILES*TILE_SLOTS*TIME_BITS-1:0]     tile_time;
  logic [TILES*TILE_SLOTS*TILE_SRC_BITS-1:0] tile_src;

  logic [KEYS_WIDTH-1:0]  level_in [LEVELS];
  logic [KEYS_WIDTH-1:0]  level_out [LEVELS];
  logic [DRIVE_SLOTS-1:0] empty_in [LEVELS];
  logic [DRIVE_SLOTS-1:0] empty_out [LEVELS];
  logic [KEYS_WIDTH-1:0]  e9_keys;
  logic [KEYS_WIDTH-1:0]  e10_keys;
  logic [KEYS_WIDTH-1:0]  e11_keys;
  logic [DRIVE_SLOTS-1:0] e9_empty;
  logic [DRIVE_SLOTS-1:0] e10_empty;
  logic [DRIVE_SLOTS-1:0] e11_empty;
  logic [DRIVE_SLOTS-1:0] final_valid;
  logic [KEYS_WIDTH-1:0]  final_keys;

  logic                  e9_group_valid;
  logic [MAP_GROUP_BITS-1:0] e9_group;
  logic                  e9_first;
  logic                  e9_last;
  logic                  e10_group_valid;
  logic [MAP_GROUP_BITS-1:0] e10_group;
  logic                  e10_first;
  logic                  e10_last;
  logic                  e11_group_valid;
  logic [MAP_GROUP_BITS-1:0] e11_group;
  logic                  e11_first;
  logic                  e11_last;
  logic                  e9_group_clk;
  logic                  e10_group_clk;
  logic                  e11_group_clk;
  logic                  drive_group_clk;

  // tile lists in slot order
  assign tile_valid = {tile3_ev_valid, tile2_ev_valid, tile1_ev_valid, tile0_ev_valid};
  assign tile_time = {tile3_ev_time, tile2_ev_time, tile1_ev_time, tile0_ev_time};
  assign tile_src = {tile3_ev_src, tile2_ev_src, tile1_ev_src, tile0_ev_src};

  // keys {invalid, time, 8*tile + src}
  for (genvar slot = 0; slot < DRIVE_SLOTS; slot++) begin : g_key
    localparam logic [SRC_BITS-TILE_SRC_BITS-1:0] TILE = (SRC_BITS-TILE_SRC_BITS)'(slot / TILE_SLOTS);

    assign level_in[0][slot*KEY_BITS +: KEY_BITS] = {~tile_valid[slot], tile_time[slot*TIME_BITS +: TIME_BITS], TILE, tile_src[slot*TILE_SRC_BITS +: TILE_SRC_BITS]};
  end

  assign empty_in[0] = ~tile_valid;

  // merge network
  // Every valid key sorts below every empty one, so the slots that hold valid keys after
  // a level follow from the invalid bits alone. The same levels on one-bit keys give them
  // in a few gates, early enough for the slot gates' enables.
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    if (level != SPLIT_LEVEL) begin : g_whole
      pse_merge_level #(
        .SLOTS    (DRIVE_SLOTS),
        .KEY_BITS (KEY_BITS),
        .BLOCK    (LEVEL_BLOCK[level]),
        .DISTANCE (LEVEL_DISTANCE[level])
      ) u_level (
        .in_keys  (level_in[level]),
        .out_keys (level_out[level])
      );
    end

    pse_merge_level #(
      .SLOTS    (DRIVE_SLOTS),
      .KEY_BITS (1),
      .BLOCK    (LEVEL_BLOCK[level]),
      .DISTANCE (LEVEL_DISTANCE[level])
    ) u_empty (
      .in_keys  (empty_in[level]),
      .out_keys (empty_out[level])
    );

    if (level == E9_LEVELS) begin : g_from_e9
      assign level_in[level] = e9_keys;
      assign empty_in[level] = e9_empty;
    end else if (level == E10_LEVELS) begin : g_from_e10
      assign level_in[level] = e10_keys;
      assign empty_in[level] = e10_empty;
    end else if (level == E11_LEVELS) begin : g_from_e11
      assign level_in[level] = e11_keys;
      assign empty_in[level] = e11_empty;
    end else if (level > 0) begin : g_chain
      assign level_in[level] = level_out[level-1];
      assign empty_in[level] = empty_out[level-1];
    end
  end

  // level 7 across the E11 registers
  // The compare is split into the upper and lower halves of the key, whose results are registered
  // beside the keys and joined in E12, so the E11 registers wait for neither the full carry chain
  // nor the wide select. The results load with the group line, so they are fresh whenever either
  // key of the pair holds an event.
  for (genvar slot = 0; slot < DRIVE_SLOTS; slot++) begin : g_split
    localparam int POSITION = slot % SPLIT_BLOCK;
    localparam int SPAN = POSITION / SPLIT_DISTANCE;
    localparam bit INNER = (POSITION >= SPLIT_DISTANCE) && (POSITION < SPLIT_BLOCK - SPLIT_DISTANCE);
    localparam bit LOW = (2 * SPLIT_DISTANCE == SPLIT_BLOCK) ? (SPAN == 0) : (INNER && SPAN % 2 == 1);
    localparam bit HIGH = (2 * SPLIT_DISTANCE == SPLIT_BLOCK) ? (SPAN == 1) : (POSITION >= 2 * SPLIT_DISTANCE && SPAN % 2 == 0);

    if (LOW) begin : g_exchange
      localparam int LOWER_BITS = KEY_BITS / 2;

      logic [KEY_BITS-1:0] early_a;
      logic [KEY_BITS-1:0] early_b;
      logic [KEY_BITS-1:0] a;
      logic [KEY_BITS-1:0] b;
      logic                upper_greater_q;
      logic                upper_equal_q;
      logic                lower_greater_q;
      logic                swap;

      assign early_a = level_out[SPLIT_LEVEL-1][slot*KEY_BITS +: KEY_BITS];
      assign early_b = level_out[SPLIT_LEVEL-1][(slot+SPLIT_DISTANCE)*KEY_BITS +: KEY_BITS];

      always_ff @(posedge e11_group_clk or negedge rst_n) begin
        if (!rst_n) begin
          upper_greater_q <= 1'b0;
          upper_equal_q <= 1'b0;
          lower_greater_q <= 1'b0;
        end else begin
          upper_greater_q <= early_a[KEY_BITS-1:LOWER_BITS] > early_b[KEY_BITS-1:LOWER_BITS];
          upper_equal_q <= early_a[KEY_BITS-1:LOWER_BITS] == early_b[KEY_BITS-1:LOWER_BITS];
          lower_greater_q <= early_a[LOWER_BITS-1:0] > early_b[LOWER_BITS-1:0];
        end
      end

      assign swap = upper_greater_q | (upper_equal_q & lower_greater_q);

      assign a = level_in[SPLIT_LEVEL][slot*KEY_BITS +: KEY_BITS];
      assign b = level_in[SPLIT_LEVEL][(slot+SPLIT_DISTANCE)*KEY_BITS +: KEY_BITS];
      assign level_out[SPLIT_LEVEL][slot*KEY_BITS +: KEY_BITS] = swap ? b : a;
      assign level_out[SPLIT_LEVEL][(slot+SPLIT_DISTANCE)*KEY_BITS +: KEY_BITS] = swap ? a : b;

      // the joined result orders the registered keys wherever one of them holds an event
      split_order: assert property (
        @(posedge clk) disable iff (!rst_n)
        e11_empty[slot] && e11_empty[slot+SPLIT_DISTANCE] || swap == (a > b)
      );
    end else if (!HIGH) begin : g_pass
      assign level_out[SPLIT_LEVEL][slot*KEY_BITS +: KEY_BITS] = level_in[SPLIT_LEVEL][slot*KEY_BITS +: KEY_BITS];
    end
  end

  assign final_keys = level_out[LEVELS-1];
  assign final_valid = ~empty_out[LEVELS-1];

  // slot flags of E9 to E11
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e9_empty <= '1;
      e10_empty <= '1;
      e11_empty <= '1;
    end else begin
      e9_empty <= empty_out[E9_LEVELS-1];
      e10_empty <= empty_out[E10_LEVELS-1];
      e11_empty <= empty_out[E11_LEVELS-1];
    end
  end

  // slot data of E9 to E11, one gate a slot
  // An empty slot takes no edge and keeps the data of its last event, so the next event
  // toggles only the bits that differ. Those data sort last behind the invalid bit.
  for (genvar slot = 0; slot < DRIVE_SLOTS; slot++) begin : g_slot
    logic                 e9_clk;
    logic                 e10_clk;
    logic                 e11_clk;
    logic [DATA_BITS-1:0] e9_data_q;
    logic [DATA_BITS-1:0] e10_data_q;
    logic [DATA_BITS-1:0] e11_data_q;

    pse_clock_gate u_e9_gate (
      .clk     (clk),
      .enable  (~empty_out[E9_LEVELS-1][slot]),
      .scan_en (scan_en),
      .gclk    (e9_clk)
    );

    always_ff @(posedge e9_clk or negedge rst_n) begin
      if (!rst_n) begin
        e9_data_q <= '0;
      end else begin
        e9_data_q <= level_out[E9_LEVELS-1][slot*KEY_BITS +: DATA_BITS];
      end
    end

    pse_clock_gate u_e10_gate (
      .clk     (clk),
      .enable  (~empty_out[E10_LEVELS-1][slot]),
      .scan_en (scan_en),
      .gclk    (e10_clk)
    );

    always_ff @(posedge e10_clk or negedge rst_n) begin
      if (!rst_n) begin
        e10_data_q <= '0;
      end else begin
        e10_data_q <= level_out[E10_LEVELS-1][slot*KEY_BITS +: DATA_BITS];
      end
    end

    pse_clock_gate u_e11_gate (
      .clk     (clk),
      .enable  (~empty_out[E11_LEVELS-1][slot]),
      .scan_en (scan_en),
      .gclk    (e11_clk)
    );

    always_ff @(posedge e11_clk or negedge rst_n) begin
      if (!rst_n) begin
        e11_data_q <= '0;
      end else begin
        e11_data_q <= level_out[E11_LEVELS-1][slot*KEY_BITS +: DATA_BITS];
      end
    end

    assign e9_keys[slot*KEY_BITS +: KEY_BITS] = {e9_empty[slot], e9_data_q};
    assign e10_keys[slot*KEY_BITS +: KEY_BITS] = {e10_empty[slot], e10_data_q};
    assign e11_keys[slot*KEY_BITS +: KEY_BITS] = {e11_empty[slot], e11_data_q};
  end

  // group flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e9_group_valid <= 1'b0;
      e9_first <= 1'b0;
      e9_last <= 1'b0;
      e10_group_valid <= 1'b0;
      e10_first <= 1'b0;
      e10_last <= 1'b0;
      e11_group_valid <= 1'b0;
      e11_first <= 1'b0;
      e11_last <= 1'b0;
    end else begin
      e9_group_valid <= tile0_ev_group_valid;
      e9_first <= tile0_ev_first;
      e9_last <= tile0_ev_last;
      e10_group_valid <= e9_group_valid;
      e10_first <= e9_first;
      e10_last <= e9_last;
      e11_group_valid <= e10_group_valid;
      e11_first <= e10_first;
      e11_last <= e10_last;
    end
  end

  // group address, held between sweeps at E9 to E11
  pse_clock_gate u_e9_group_gate (
    .clk     (clk),
    .enable  (tile0_ev_group_valid),
    .scan_en (scan_en),
    .gclk    (e9_group_clk)
  );

  always_ff @(posedge e9_group_clk or negedge rst_n) begin
    if (!rst_n) begin
      e9_group <= '0;
    end else begin
      e9_group <= tile0_ev_group;
    end
  end

  pse_clock_gate u_e10_group_gate (
    .clk     (clk),
    .enable  (e9_group_valid),
    .scan_en (scan_en),
    .gclk    (e10_group_clk)
  );

  always_ff @(posedge e10_group_clk or negedge rst_n) begin
    if (!rst_n) begin
      e10_group <= '0;
    end else begin
      e10_group <= e9_group;
    end
  end

  pse_clock_gate u_e11_group_gate (
    .clk     (clk),
    .enable  (e10_group_valid),
    .scan_en (scan_en),
    .gclk    (e11_group_clk)
  );

  always_ff @(posedge e11_group_clk or negedge rst_n) begin
    if (!rst_n) begin
      e11_group <= '0;
    end else begin
      e11_group <= e10_group;
    end
  end

  // drive-line flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drv_valid <= 1'b0;
      drv_first <= 1'b0;
      drv_last <= 1'b0;
      drv_slot_valid <= '0;
    end else begin
      drv_valid <= e11_group_valid;
      drv_first <= e11_first;
      drv_last <= e11_last;
      drv_slot_valid <= final_valid;
    end
  end

  // drive-line group, cleared once after the last batch
  pse_clock_gate u_drive_group_gate (
    .clk     (clk),
    .enable  (e11_group_valid | drv_valid),
    .scan_en (scan_en),
    .gclk    (drive_group_clk)
  );

  always_ff @(posedge drive_group_clk or negedge rst_n) begin
    if (!rst_n) begin
      drv_group <= '0;
    end else begin
      drv_group <= e11_group & {MAP_GROUP_BITS{e11_group_valid}};
    end
  end

  // drive-line slots, wired straight to the ports
  // A slot's gate opens for an event and once more after it, so an empty slot reads 0.
  // The clear mask comes from the one-bit levels, so only the AND is added to the compare path.
  for (genvar slot = 0; slot < DRIVE_SLOTS; slot++) begin : g_drive
    logic                 drive_clk;
    logic [TIME_BITS-1:0] time_q;
    logic [SRC_BITS-1:0]  src_q;
    logic [DATA_BITS-1:0] data;

    assign data = final_keys[slot*KEY_BITS +: DATA_BITS] & {DATA_BITS{final_valid[slot]}};

    pse_clock_gate u_gate (
      .clk     (clk),
      .enable  (final_valid[slot] | drv_slot_valid[slot]),
      .scan_en (scan_en),
      .gclk    (drive_clk)
    );

    always_ff @(posedge drive_clk or negedge rst_n) begin
      if (!rst_n) begin
        time_q <= '0;
        src_q <= '0;
      end else begin
        time_q <= data[SRC_BITS +: TIME_BITS];
        src_q <= data[SRC_BITS-1:0];
      end
    end

    assign drv_slot_time[slot*TIME_BITS +: TIME_BITS] = time_q;
    assign drv_slot_src[slot*SRC_BITS +: SRC_BITS] = src_q;
  end

  // tile lists at the inputs: interface rule
  for (genvar slot = 0; slot < DRIVE_SLOTS; slot++) begin : g_tile_check
    localparam int INDEX = slot % TILE_SLOTS;

    logic [KEY_BITS-1:0] key;

    assign key = level_in[0][slot*KEY_BITS +: KEY_BITS];

    tile_empty_zero: assert property (
      @(posedge clk) disable iff (!rst_n)
      tile_valid[slot] || (tile_time[slot*TIME_BITS +: TIME_BITS] == '0 && tile_src[slot*TILE_SRC_BITS +: TILE_SRC_BITS] == '0)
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

  // inner stages: an empty slot keeps its data, and a stage without a group holds no event
  for (genvar slot = 0; slot < DRIVE_SLOTS; slot++) begin : g_inner_check
    e9_empty_held: assert property (
      @(posedge clk) disable iff (!rst_n)
      e9_empty[slot] |-> $stable(g_slot[slot].e9_data_q)
    );

    e10_empty_held: assert property (
      @(posedge clk) disable iff (!rst_n)
      e10_empty[slot] |-> $stable(g_slot[slot].e10_data_q)
    );

    e11_empty_held: assert property (
      @(posedge clk) disable iff (!rst_n)
      e11_empty[slot] |-> $stable(g_slot[slot].e11_data_q)
    );
  end

  e9_empty_outside_sweep: assert property (
    @(posedge clk) disable iff (!rst_n)
    e9_group_valid || e9_empty == '1
  );

  e10_empty_outside_sweep: assert property (
    @(posedge clk) disable iff (!rst_n)
    e10_group_valid || e10_empty == '1
  );

  e11_empty_outside_sweep: assert property (
    @(posedge clk) disable iff (!rst_n)
    e11_group_valid || e11_empty == '1
  );

  // drive lines: interface rule
  for (genvar slot = 0; slot < DRIVE_SLOTS; slot++) begin : g_drive_check
    drive_empty_zero: assert property (
      @(posedge clk) disable iff (!rst_n)
      drv_slot_valid[slot] || (drv_slot_time[slot*TIME_BITS +: TIME_BITS] == '0 && drv_slot_src[slot*SRC_BITS +: SRC_BITS] == '0)
    );

    if (slot < DRIVE_SLOTS - 1) begin : g_pair
      drive_empty_last: assert property (
        @(posedge clk) disable iff (!rst_n)
        drv_slot_valid[slot] || !drv_slot_valid[slot+1]
      );

      drive_sorted: assert property (
        @(posedge clk) disable iff (!rst_n)
        !drv_slot_valid[slot+1] || {drv_slot_time[slot*TIME_BITS +: TIME_BITS], drv_slot_src[slot*SRC_BITS +: SRC_BITS]} <
          {drv_slot_time[(slot+1)*TIME_BITS +: TIME_BITS], drv_slot_src[(slot+1)*SRC_BITS +: SRC_BITS]}
      );
    end
  end

  drive_outside_sweep: assert property (
    @(posedge clk) disable iff (!rst_n)
    drv_valid || (drv_slot_valid == '0 && drv_group == '0 && !drv_first && !drv_last)
  );

endmodule
