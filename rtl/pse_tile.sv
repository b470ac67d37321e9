module pse_tile
  import pse_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic                                test_mode,
  input  logic [TILE_SCAN_CHAINS-1:0]         scan_in,
  output logic [TILE_SCAN_CHAINS-1:0]         scan_out,

  input  logic                                fd_valid,
  input  logic [GROUP_BITS-1:0]               fd_group,
  input  logic                                fd_first,
  input  logic                                fd_last,
  input  logic                                fd_commit,
  input  logic [WORD_BITS-1:0]                fd_entry,

  input  logic [TIME_BITS-1:0]                cfg_dead_time,
  input  logic                                seed_we,
  input  logic [1:0]                          seed_sel,
  input  logic [63:0]                         seed_data,

  output logic                                ev_group_valid,
  output logic [GROUP_BITS-1:0]               ev_group,
  output logic                                ev_first,
  output logic                                ev_last,
  output logic [TILE_SLOTS-1:0]               ev_valid,
  output logic [TILE_SLOTS*TIME_BITS-1:0]     ev_time,
  output logic [TILE_SLOTS*TILE_SRC_BITS-1:0] ev_src
);

  localparam int SEEDS = 4;
  localparam int LANE_TIME_BITS = LANE_SLOTS * TIME_BITS;

  // tile input register (E3) to tile output register (E9)
  localparam int GROUP_DELAY = 7;

  logic [LANES_PER_TILE-1:0] rst_lane_n;
  logic                      rst_sort_n;
  logic                      rst_control_n;

  logic [63:0] seed [SEEDS];

  logic                                   line_clk;
  logic [GROUP_DELAY-1:0]                 line_valid;
  logic [GROUP_DELAY-1:0][GROUP_BITS-1:0] line_group;
  logic [GROUP_DELAY-1:0]                 line_first;
  logic [GROUP_DELAY-1:0]                 line_last;

  logic [LANES_PER_TILE*ENTRY_BITS-1:0]      lane_entry;
  logic                                      lane_half;
  logic [LANES_PER_TILE*LANE_SLOTS-1:0]      lane_valid;
  logic [LANES_PER_TILE*LANE_TIME_BITS-1:0]  lane_time;

  // scan chains are stitched in the layout flow
  assign scan_out = '0;

  // reset relays
  for (genvar lane = 0; lane < LANES_PER_TILE; lane++) begin : g_lane_reset
    pse_reset_relay u_reset_relay (
      .clk        (clk),
      .test_mode  (test_mode),
      .rst_port_n (rst_n),
      .upstream_n (rst_n),
      .rst_used_n (rst_lane_n[lane])
    );
  end

  pse_reset_relay u_sort_reset_relay (
    .clk        (clk),
    .test_mode  (test_mode),
    .rst_port_n (rst_n),
    .upstream_n (rst_n),
    .rst_used_n (rst_sort_n)
  );

  pse_reset_relay u_control_reset_relay (
    .clk        (clk),
    .test_mode  (test_mode),
    .rst_port_n (rst_n),
    .upstream_n (rst_n),
    .rst_used_n (rst_control_n)
  );

  // staged seeds, index 2*lane + generator, a gate each
  for (genvar index = 0; index < SEEDS; index++) begin : g_seed
    logic        seed_clk;
    logic [63:0] seed_q;

    pse_clock_gate u_seed_gate (
      .clk     (clk),
      .enable  (seed_we && seed_sel == 2'(index)),
      .scan_en (scan_en),
      .gclk    (seed_clk)
    );

    always_ff @(posedge seed_clk or negedge rst_control_n) begin
      if (!rst_control_n) begin
        seed_q <= '0;
      end else begin
        seed_q <= seed_data;
      end
    end

    assign seed[index] = seed_q;

    seed_gated: assert property (
      @(posedge clk) disable iff (rst_control_n !== 1'b1)
      $past(seed_we && seed_sel == 2'(index)) || $stable(seed[index])
    );
  end

  // group fields ride beside the lanes
  // The fields are 0 outside words, so the line needs its clock only while a word is on it.
  pse_clock_gate u_line_gate (
    .clk     (clk),
    .enable  (fd_valid || line_valid != '0),
    .scan_en (scan_en),
    .gclk    (line_clk)
  );

  always_ff @(posedge clk or negedge rst_control_n) begin
    if (!rst_control_n) begin
      line_valid <= '0;
    end else begin
      line_valid <= {line_valid[GROUP_DELAY-2:0], fd_valid};
    end
  end

  always_ff @(posedge line_clk or negedge rst_control_n) begin
    if (!rst_control_n) begin
      line_group <= '0;
      line_first <= '0;
      line_last <= '0;
    end else begin
      line_group <= {line_group[GROUP_DELAY-2:0], fd_group};
      line_first <= {line_first[GROUP_DELAY-2:0], fd_first};
      line_last <= {line_last[GROUP_DELAY-2:0], fd_last};
    end
  end

  assign ev_group_valid = line_valid[GROUP_DELAY-1];
  assign ev_group = line_group[GROUP_DELAY-1];
  assign ev_first = line_first[GROUP_DELAY-1];
  assign ev_last = line_last[GROUP_DELAY-1];

  // entry and read half
  // At one lane per tile the tile has no half port. Reads come in pairs, half 0 first, and fd_first
  // marks the first, so the half is counted here and delayed to the lane output beside the group.
  if (LANES_PER_TILE == 1) begin : g_half
    logic                   feed_half;
    logic                   next_half_q;
    logic [GROUP_DELAY-1:0] line_half;

    always_ff @(posedge clk or negedge rst_control_n) begin
      if (!rst_control_n) begin
        next_half_q <= 1'b0;
      end else begin
        if (fd_valid) begin
          next_half_q <= ~feed_half;
        end
      end
    end

    always_ff @(posedge line_clk or negedge rst_control_n) begin
      if (!rst_control_n) begin
        line_half <= '0;
      end else begin
        line_half <= {line_half[GROUP_DELAY-2:0], feed_half};
      end
    end

    assign feed_half = ~fd_first & next_half_q;
    assign lane_entry = feed_half ? fd_entry[2*ENTRY_BITS-1:ENTRY_BITS] : fd_entry[ENTRY_BITS-1:0];
    assign lane_half = line_half[GROUP_DELAY-2];

    last_word_half1: assert property (
      @(posedge clk) disable iff (rst_control_n !== 1'b1)
      fd_valid && fd_last |-> feed_half
    );
  end else begin : g_whole
    assign lane_entry = fd_entry;
    assign lane_half = 1'b0;
  end

  // lanes
  for (genvar lane = 0; lane < LANES_PER_TILE; lane++) begin : g_lane
    pse_lane #(
      .LANE (lane)
    ) u_lane (
      .clk           (clk),
      .rst_n         (rst_lane_n[lane]),
      .scan_en       (scan_en),
      .in_valid      (fd_valid),
      .in_first      (fd_first),
      .in_commit     (fd_commit),
      .in_entry      (lane_entry[lane*ENTRY_BITS +: ENTRY_BITS]),
      .cfg_dead_time (cfg_dead_time),
      .seed0         (seed[2*lane]),
      .seed1         (seed[2*lane+1]),
      .out_valid     (lane_valid[lane*LANE_SLOTS +: LANE_SLOTS]),
      .out_time      (lane_time[lane*LANE_TIME_BITS +: LANE_TIME_BITS])
    );
  end

  // tile merge
  pse_tile_sort u_sort (
    .clk        (clk),
    .rst_n      (rst_sort_n),
    .scan_en    (scan_en),
    .lane_valid (lane_valid),
    .lane_time  (lane_time),
    .lane_half  (lane_half),
    .ev_valid   (ev_valid),
    .ev_time    (ev_time),
    .ev_src     (ev_src)
  );

  // no events without a pixel
  // The relayed resets are unknown until their first clock edge, so the checks wait for a known release.
  lanes_idle: assert property (
    @(posedge clk) disable iff (rst_control_n !== 1'b1)
    line_valid[GROUP_DELAY-2] || lane_valid == '0
  );

  // the group line changes only after an edge with its gate open
  line_gated: assert property (
    @(posedge clk) disable iff (rst_control_n !== 1'b1)
    $past(fd_valid || line_valid != '0) || $stable({line_group, line_first, line_last})
  );

endmodule
