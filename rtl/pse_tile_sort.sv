module pse_tile_sort
  import pse_pkg::*;
(
  input  logic                                           clk,
  input  logic                                           rst_n,
  input  logic                                           scan_en,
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

  logic [KEYS_WIDTH-1:0]      level_keys [LEVELS+1];
  logic [LANE_SLOTS:0]        lane0_holds;
  logic [LANE_SLOTS:0]        lane1_holds;
  logic [TILE_SLOTS-1:0]      merged_valid;

  // keys {invalid, time, src}
  // Empty lane slots keep their last time and their src, and the invalid bit alone sorts them last.
  // With one lane the read half takes the lane's place in the src.
  for (genvar slot = 0; slot < LANE_LIST_SLOTS; slot++) begin : g_key
    logic [TILE_SRC_BITS-1:0] src;

    assign src = (LANES_PER_TILE == 1) ? {lane_half, 2'(slot)} : TILE_SRC_BITS'(slot);
    assign level_keys[0][slot*KEY_BITS +: KEY_BITS] = {~lane_valid[slot], lane_time[slot*TIME_BITS +: TIME_BITS], src};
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

  // valid slots of the merged list
  // Each lane list is a prefix, so slot s is valid when lane 0 holds at least n events and lane 1 at
  // least s + 1 - n for some n. This comes straight from the lane registers, ahead of the network.
  assign lane0_holds = {lane_valid[LANE_SLOTS-1:0], 1'b1};

  if (LANES_PER_TILE == 2) begin : g_lane1_holds
    assign lane1_holds = {lane_valid[2*LANE_SLOTS-1:LANE_SLOTS], 1'b1};
  end else begin : g_lane1_none
    assign lane1_holds = {{LANE_SLOTS{1'b0}}, 1'b1};
  end

  always_comb begin
    merged_valid = '0;
    for (int slot = 0; slot < TILE_SLOTS; slot++) begin
      for (int count = 0; count <= LANE_SLOTS; count++) begin
        if (slot + 1 - count >= 0 && slot + 1 - count <= LANE_SLOTS) begin
          merged_valid[slot] = merged_valid[slot] || (lane0_holds[count] && lane1_holds[slot+1-count]);
        end
      end
    end
  end

  // tile output register
  // Empty slots leave the tile with time 0 and src 0, so the data of a slot is cleared here. Its gate
  // opens for a valid slot and for one that must be cleared after a valid one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_valid <= '0;
    end else begin
      ev_valid <= merged_valid;
    end
  end

  for (genvar slot = 0; slot < TILE_SLOTS; slot++) begin : g_slot
    logic [KEY_BITS-1:0]      key;
    logic                     slot_clk;
    logic [TIME_BITS-1:0]     time_q;
    logic [TILE_SRC_BITS-1:0] src_q;

    assign key = level_keys[LEVELS][slot*KEY_BITS +: KEY_BITS];

    pse_clock_gate u_slot_gate (
      .clk     (clk),
      .enable  (merged_valid[slot] || ev_valid[slot]),
      .scan_en (scan_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        time_q <= '0;
        src_q <= '0;
      end else begin
        time_q <= key[TILE_SRC_BITS +: TIME_BITS] & {TIME_BITS{merged_valid[slot]}};
        src_q <= key[TILE_SRC_BITS-1:0] & {TILE_SRC_BITS{merged_valid[slot]}};
      end
    end

    assign ev_time[slot*TIME_BITS +: TIME_BITS] = time_q;
    assign ev_src[slot*TILE_SRC_BITS +: TILE_SRC_BITS] = src_q;

    slot_gated: assert property (
      @(posedge clk) disable iff (rst_n !== 1'b1)
      $past(merged_valid[slot] || ev_valid[slot])
      || $stable({ev_time[slot*TIME_BITS +: TIME_BITS], ev_src[slot*TILE_SRC_BITS +: TILE_SRC_BITS]})
    );

    // the network sorts the same slots valid
    merged_valid_agrees: assert property (
      @(posedge clk) disable iff (rst_n !== 1'b1)
      merged_valid[slot] == !key[KEY_BITS-1]
    );

    // interface rule at the ports: valid slots first and sorted, empty slots zero
    ev_empty_zero: assert property (
      @(posedge clk) disable iff (rst_n !== 1'b1)
      ev_valid[slot] || (ev_time[slot*TIME_BITS +: TIME_BITS] == '0 && ev_src[slot*TILE_SRC_BITS +: TILE_SRC_BITS] == '0)
    );

    if (slot < TILE_SLOTS - 1) begin : g_pair
      ev_sorted: assert property (
        @(posedge clk) disable iff (rst_n !== 1'b1)
        !ev_valid[slot+1] || (ev_valid[slot] && {ev_time[slot*TIME_BITS +: TIME_BITS], ev_src[slot*TILE_SRC_BITS +: TILE_SRC_BITS]}
                                              < {ev_time[(slot+1)*TIME_BITS +: TIME_BITS], ev_src[(slot+1)*TILE_SRC_BITS +: TILE_SRC_BITS]})
      );
    end
  end

  // lane list checks, once the relayed reset is known
  for (genvar slot = 0; slot < LANE_LIST_SLOTS; slot++) begin : g_lane_check
    localparam int INDEX = slot % LANE_SLOTS;

    logic [KEY_BITS-1:0] key;

    assign key = level_keys[0][slot*KEY_BITS +: KEY_BITS];

    // an empty lane slot keeps the time it had
    lane_empty_held: assert property (
      @(posedge clk) disable iff (rst_n !== 1'b1)
      lane_valid[slot] || $stable(lane_time[slot*TIME_BITS +: TIME_BITS])
    );

    if (INDEX < LANE_SLOTS - 1) begin : g_pair
      lane_sorted: assert property (
        @(posedge clk) disable iff (rst_n !== 1'b1)
        !lane_valid[slot+1] || key < level_keys[0][(slot+1)*KEY_BITS +: KEY_BITS]
      );
    end
  end

endmodule
