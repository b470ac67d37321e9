// written by scripts/derive_top.py from rtl/pse_top.sv; edit that file, not this one
module pse_top_128x64
  import pse_pkg::*;
  import pse_part::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             pclk,
  input  logic                             presetn,
  input  logic                             scan_en,
  input  logic                             test_mode,
  input  logic [SCAN_CHAINS-1:0]           scan_in,
  output logic [SCAN_CHAINS-1:0]           scan_out,

  input  logic                             laser_trig,

  input  logic                             ld_valid,
  input  logic [WORD_BITS-1:0]             ld_data,
  output logic                             ld_ready,

  input  logic                             apb_psel,
  input  logic                             apb_penable,
  input  logic                             apb_pwrite,
  input  logic [11:0]                      apb_paddr,
  input  logic [31:0]                      apb_pwdata,
  output logic [31:0]                      apb_prdata,
  output logic                             apb_pready,
  output logic                             apb_pslverr,

  output logic                             drv_valid,
  output logic [MAP_GROUP_BITS-1:0]        drv_group,
  output logic                             drv_first,
  output logic                             drv_last,
  output logic [DRIVE_SLOTS-1:0]           drv_slot_valid,
  output logic [DRIVE_SLOTS*TIME_BITS-1:0] drv_slot_time,
  output logic [DRIVE_SLOTS*SRC_BITS-1:0]  drv_slot_src
);

  // resets
  logic                  core_sync_n;
  logic                  apb_sync_n;
  logic [TILES-1:0]      rst_tile_n;
  logic [TILES-1:0]      rst_feeder_n;
  logic                  rst_trigger_n;
  logic                  rst_sweep_n;
  logic                  rst_loader_n;
  logic                  rst_merge_n;
  logic                  rst_config_n;
  logic                  rst_apb_n;
  logic                  relay_clk;
  logic                  relay_state_n;

  // trigger and sweep
  logic                  trigger;
  logic                  sweep_valid;
  logic [MAP_GROUP_BITS-1:0] sweep_addr;
  logic                  sweep_half;
  logic                  sweep_first;
  logic                  sweep_last;
  logic                  sweep_commit;
  logic                  front_buffer;
  logic [TIME_BITS-1:0]  cfg_dead_time;
  logic                  sweep_take;
  logic                  seed_lock;
  logic                  swap;
  logic                  sweeping;
  logic [15:0]           sweep_count;
  logic [15:0]           dropped_triggers;
  logic [15:0]           commit_sweep;

  // host side
  logic                  command_issue;
  logic                  command_commit;
  logic                  command_restart;
  logic [1023:0]         command_seeds;
  logic [TIME_BITS-1:0]  command_dead_time;
  logic                  command_buffer_select;
  logic                  command_reset_set;
  logic                  command_idle;
  logic                  command_acknowledged;
  logic                  apb_core_in_reset;
  logic                  apb_early_in_reset;
  logic                  rst_early_n;
  logic                  core_valid;
  logic                  core_commit;
  logic                  core_restart;
  logic [1023:0]         core_seeds;
  logic [TIME_BITS-1:0]  core_dead_time;
  logic                  core_buffer_select;
  logic                  core_reset_set;
  logic                  core_done;
  logic [STATUS_BITS-1:0] core_status;
  logic [STATUS_BITS-1:0] apb_status;
  logic                  apb_snapshot;

  // configuration
  logic                  cfg_ready;
  logic                  pend_valid;
  logic                  pend_buffer_select;
  logic [TIME_BITS-1:0]  pend_dead_time;
  logic                  cmd_busy;
  logic                  loader_restart;
  logic [TILES-1:0]      seed_we;
  logic [1:0]            seed_sel;
  logic [63:0]           seed_data;

  // loader
  logic [TILES-1:0]      write_strobe;
  logic                  write_buffer;
  logic [MAP_GROUP_BITS-1:0] write_addr;
  logic [WORD_BITS-1:0]  write_data;
  logic [LOAD_COUNT_BITS-1:0] load_count;
  logic                  back_full;

  // sram pins, by buffer and tile
  logic                  sram_enable [2][TILES];
  logic                  sram_write [2][TILES];
  logic [MAP_GROUP_BITS-1:0] sram_addr [2][TILES];
  logic [WORD_BITS-1:0]  sram_rdata [2][TILES];

  // tile feed and results
  logic [TILES-1:0]                     fd_valid;
  logic [MAP_GROUP_BITS-1:0]            fd_group [TILES];
  logic [TILES-1:0]                     fd_half;
  logic [TILES-1:0]                     fd_first;
  logic [TILES-1:0]                     fd_last;
  logic [TILES-1:0]                     fd_commit;
  logic [WORD_BITS-1:0]                 fd_entry [TILES];
  logic                                 tile0_ev_group_valid;
  logic [MAP_GROUP_BITS-1:0]            tile0_ev_group;
  logic                                 tile0_ev_first;
  logic                                 tile0_ev_last;
  logic [TILE_SLOTS-1:0]                ev_valid [TILES];
  logic [TILE_SLOTS*TIME_BITS-1:0]      ev_time [TILES];
  logic [TILE_SLOTS*TILE_SRC_BITS-1:0]  ev_src [TILES];

  // reset synchronizers
  pse_sync u_sync_core (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (core_sync_n)
  );

  pse_sync u_sync_apb (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (1'b1),
    .q     (apb_sync_n)
  );

  // The apb side's early view of the core's reset, ahead of the relays by their clk edge: the synchronizer's
  // output, and in test mode the reset port, as at every relay.
  assign rst_early_n = test_mode ? rst_n : core_sync_n;

  // core reset relays
  // The relays take edges while the synchronized reset is low and once after it rises, then
  // hold 1. The enable reads its own copy of the relays, because their outputs pass rst_n
  // itself in test mode.
  pse_clock_gate u_relay_gate (
    .clk     (clk),
    .enable  (~core_sync_n | ~relay_state_n),
    .scan_en (scan_en),
    .gclk    (relay_clk)
  );

  always_ff @(posedge relay_clk) begin
    relay_state_n <= core_sync_n;
  end

  pse_reset_relay u_relay_tile0 (
    .clk        (relay_clk),
    .test_mode  (test_mode),
    .rst_port_n (rst_n),
    .upstream_n (core_sync_n),
    .rst_used_n (rst_tile_n[0])
  );

  pse_reset_relay u_relay_tile1 (
    .clk        (relay_clk),
    .test_mode  (test_mode),
    .rst_port_n (rst_n),
    .upstream_n (core_sync_n),
    .rst_used_n (rst_tile_n[1])
  );

  pse_reset_relay u_relay_tile2 (
    .clk        (relay_clk),
    .test_mode  (test_mode),
    .rst_port_n (rst_n),
    .upstream_n (core_sync_n),
    .rst_used_n (rst_tile_n[2])
  );

  pse_reset_relay u_relay_tile3 (
    .clk        (relay_clk),
    .test_mode  (test_mode),
    .rst_port_n (rst_n),
    .upstream_n (core_sync_n),
    .rst_used_n (rst_tile_n[3])
  );

  pse_reset_relay u_relay_feeder0 (
    .clk        (relay_clk),
    .test_mode  (test_mode),
    .rst_port_n (rst_n),
    .upstream_n (core_sync_n),
    .rst_used_n (rst_feeder_n[0])
  );

  pse_reset_relay u_relay_feeder1 (
    .clk        (relay_clk),
    .test_mode  (test_mode),
    .rst_port_n (rst_n),
    .upstream_n (core_sync_n),
    .rst_used_n (rst_feeder_n[1])
  );

  pse_reset_relay u_relay_feeder2 (
    .clk        (relay_clk),
    .test_mode  (test_mode),
    .rst_port_n (rst_n),
    .upstream_n (core_sync_n),
    .rst_used_n (rst_feeder_n[2])
  );

  pse_reset_relay u_relay_feeder3 (
    .clk        (relay_clk),
    .test_mode  (test_mode),
    .rst_port_n (rst_n),
    .upstream_n (core_sync_n),
    .rst_used_n (rst_feeder_n[3])
  );

  pse_reset_relay u_relay_trigger (
    .clk        (relay_clk),
    .test_mode  (test_mode),
    .rst_port_n (rst_n),
    .upstream_n (core_sync_n),
    .rst_used_n (rst_trigger_n)
  );

  pse_reset_relay u_relay_sweep (
    .clk        (relay_clk),
    .test_mode  (test_mode),
    .rst_port_n (rst_n),
    .upstream_n (core_sync_n),
    .rst_used_n (rst_sweep_n)
  );

  pse_reset_relay u_relay_loader (
    .clk        (relay_clk),
    .test_mode  (test_mode),
    .rst_port_n (rst_n),
    .upstream_n (core_sync_n),
    .rst_used_n (rst_loader_n)
  );

  pse_reset_relay u_relay_merge (
    .clk        (relay_clk),
    .test_mode  (test_mode),
    .rst_port_n (rst_n),
    .upstream_n (core_sync_n),
    .rst_used_n (rst_merge_n)
  );

  pse_reset_relay u_relay_config (
    .clk        (relay_clk),
    .test_mode  (test_mode),
    .rst_port_n (rst_n),
    .upstream_n (core_sync_n),
    .rst_used_n (rst_config_n)
  );

  // apb reset relay
  pse_reset_relay u_relay_apb (
    .clk        (pclk),
    .test_mode  (test_mode),
    .rst_port_n (presetn),
    .upstream_n (apb_sync_n),
    .rst_used_n (rst_apb_n)
  );

  // trigger capture and relays
  pse_trigger u_trigger (
    .clk        (clk),
    .rst_n      (rst_trigger_n),
    .laser_trig (laser_trig),
    .trigger    (trigger)
  );

  // sweep controller
  pse_sweep u_sweep (
    .clk                (clk),
    .rst_n              (rst_sweep_n),
    .scan_en            (scan_en),
    .trigger            (trigger),
    .cfg_ready          (cfg_ready),
    .pend_valid         (pend_valid),
    .pend_buffer_select (pend_buffer_select),
    .pend_dead_time     (pend_dead_time),
    .sweep_valid        (sweep_valid),
    .sweep_addr         (sweep_addr),
    .sweep_half         (sweep_half),
    .sweep_first        (sweep_first),
    .sweep_last         (sweep_last),
    .sweep_commit       (sweep_commit),
    .front_buffer       (front_buffer),
    .cfg_dead_time      (cfg_dead_time),
    .sweep_take         (sweep_take),
    .seed_lock          (seed_lock),
    .swap               (swap),
    .sweeping           (sweeping),
    .sweep_count        (sweep_count),
    .dropped_triggers   (dropped_triggers),
    .commit_sweep       (commit_sweep)
  );

  // loader
  pse_loader u_loader (
    .clk                (clk),
    .rst_n              (rst_loader_n),
    .scan_en            (scan_en),
    .ld_valid           (ld_valid),
    .ld_data            (ld_data),
    .ld_ready           (ld_ready),
    .cfg_ready          (cfg_ready),
    .cmd_busy           (cmd_busy),
    .pend_valid         (pend_valid),
    .pend_buffer_select (pend_buffer_select),
    .loader_restart     (loader_restart),
    .swap               (swap),
    .front_buffer       (front_buffer),
    .write_strobe       (write_strobe),
    .write_buffer       (write_buffer),
    .write_addr         (write_addr),
    .write_data         (write_data),
    .load_count         (load_count),
    .back_full          (back_full)
  );

  // apb register file
  pse_apb_regs u_apb_regs (
    .pclk                  (pclk),
    .presetn               (rst_apb_n),
    .scan_en               (scan_en),
    .apb_psel              (apb_psel),
    .apb_penable           (apb_penable),
    .apb_pwrite            (apb_pwrite),
    .apb_paddr             (apb_paddr),
    .apb_pwdata            (apb_pwdata),
    .apb_prdata            (apb_prdata),
    .apb_pready            (apb_pready),
    .apb_pslverr           (apb_pslverr),
    .command_issue         (command_issue),
    .command_commit        (command_commit),
    .command_restart       (command_restart),
    .command_seeds         (command_seeds),
    .command_dead_time     (command_dead_time),
    .command_buffer_select (command_buffer_select),
    .command_reset_set     (command_reset_set),
    .command_idle          (command_idle),
    .command_acknowledged  (command_acknowledged),
    .core_in_reset         (apb_core_in_reset),
    .early_in_reset        (apb_early_in_reset),
    .status_word           (apb_status),
    .status_snapshot       (apb_snapshot)
  );

  // command crossing
  pse_cdc_command u_cdc_command (
    .pclk                (pclk),
    .presetn             (rst_apb_n),
    .scan_en             (scan_en),
    .apb_issue           (command_issue),
    .apb_commit          (command_commit),
    .apb_restart         (command_restart),
    .apb_seeds           (command_seeds),
    .apb_dead_time       (command_dead_time),
    .apb_buffer_select   (command_buffer_select),
    .apb_reset_set       (command_reset_set),
    .apb_idle            (command_idle),
    .apb_acknowledged    (command_acknowledged),
    .apb_core_in_reset   (apb_core_in_reset),
    .apb_early_in_reset  (apb_early_in_reset),
    .clk                 (clk),
    .rst_n               (rst_config_n),
    .rst_early_n         (rst_early_n),
    .core_valid          (core_valid),
    .core_commit         (core_commit),
    .core_restart        (core_restart),
    .core_seeds          (core_seeds),
    .core_dead_time      (core_dead_time),
    .core_buffer_select  (core_buffer_select),
    .core_reset_set      (core_reset_set),
    .core_done           (core_done)
  );

  // status crossing
  pse_cdc_status u_cdc_status (
    .clk          (clk),
    .rst_n        (rst_config_n),
    .scan_en      (scan_en),
    .core_status  (core_status),
    .pclk         (pclk),
    .presetn      (rst_apb_n),
    .apb_status   (apb_status),
    .apb_snapshot (apb_snapshot)
  );

  // command execution and seed transfer
  pse_config u_config (
    .clk                   (clk),
    .rst_n                 (rst_config_n),
    .scan_en               (scan_en),
    .command_valid         (core_valid),
    .command_commit        (core_commit),
    .command_restart       (core_restart),
    .command_seeds         (core_seeds),
    .command_dead_time     (core_dead_time),
    .command_buffer_select (core_buffer_select),
    .command_reset_set     (core_reset_set),
    .command_done          (core_done),
    .cfg_ready             (cfg_ready),
    .pend_valid            (pend_valid),
    .pend_buffer_select    (pend_buffer_select),
    .pend_dead_time        (pend_dead_time),
    .cmd_busy              (cmd_busy),
    .loader_restart        (loader_restart),
    .seed_we               (seed_we),
    .seed_sel              (seed_sel),
    .seed_data             (seed_data),
    .sweep_take            (sweep_take),
    .seed_lock             (seed_lock),
    .front_buffer          (front_buffer),
    .sweeping              (sweeping),
    .sweep_count           (sweep_count),
    .dropped_triggers      (dropped_triggers),
    .commit_sweep          (commit_sweep),
    .load_count            (load_count),
    .back_full             (back_full),
    .status_word           (core_status)
  );

  // feeders at the sram pairs
  pse_feeder u_feeder0 (
    .clk          (clk),
    .rst_n        (rst_feeder_n[0]),
    .scan_en      (scan_en),
    .sweep_valid  (sweep_valid),
    .sweep_addr   (sweep_addr),
    .sweep_half   (sweep_half),
    .sweep_buffer (front_buffer),
    .sweep_first  (sweep_first),
    .sweep_last   (sweep_last),
    .sweep_commit (sweep_commit),
    .write_strobe (write_strobe[0]),
    .write_buffer (write_buffer),
    .write_addr   (write_addr),
    .sram0_enable (sram_enable[0][0]),
    .sram0_write  (sram_write[0][0]),
    .sram0_addr   (sram_addr[0][0]),
    .sram0_rdata  (sram_rdata[0][0]),
    .sram1_enable (sram_enable[1][0]),
    .sram1_write  (sram_write[1][0]),
    .sram1_addr   (sram_addr[1][0]),
    .sram1_rdata  (sram_rdata[1][0]),
    .fd_valid     (fd_valid[0]),
    .fd_group     (fd_group[0]),
    .fd_half      (fd_half[0]),
    .fd_first     (fd_first[0]),
    .fd_last      (fd_last[0]),
    .fd_commit    (fd_commit[0]),
    .fd_entry     (fd_entry[0])
  );

  pse_feeder u_feeder1 (
    .clk          (clk),
    .rst_n        (rst_feeder_n[1]),
    .scan_en      (scan_en),
    .sweep_valid  (sweep_valid),
    .sweep_addr   (sweep_addr),
    .sweep_half   (sweep_half),
    .sweep_buffer (front_buffer),
    .sweep_first  (sweep_first),
    .sweep_last   (sweep_last),
    .sweep_commit (sweep_commit),
    .write_strobe (write_strobe[1]),
    .write_buffer (write_buffer),
    .write_addr   (write_addr),
    .sram0_enable (sram_enable[0][1]),
    .sram0_write  (sram_write[0][1]),
    .sram0_addr   (sram_addr[0][1]),
    .sram0_rdata  (sram_rdata[0][1]),
    .sram1_enable (sram_enable[1][1]),
    .sram1_write  (sram_write[1][1]),
    .sram1_addr   (sram_addr[1][1]),
    .sram1_rdata  (sram_rdata[1][1]),
    .fd_valid     (fd_valid[1]),
    .fd_group     (fd_group[1]),
    .fd_half      (fd_half[1]),
    .fd_first     (fd_first[1]),
    .fd_last      (fd_last[1]),
    .fd_commit    (fd_commit[1]),
    .fd_entry     (fd_entry[1])
  );

  pse_feeder u_feeder2 (
    .clk          (clk),
    .rst_n        (rst_feeder_n[2]),
    .scan_en      (scan_en),
    .sweep_valid  (sweep_valid),
    .sweep_addr   (sweep_addr),
    .sweep_half   (sweep_half),
    .sweep_buffer (front_buffer),
    .sweep_first  (sweep_first),
    .sweep_last   (sweep_last),
    .sweep_commit (sweep_commit),
    .write_strobe (write_strobe[2]),
    .write_buffer (write_buffer),
    .write_addr   (write_addr),
    .sram0_enable (sram_enable[0][2]),
    .sram0_write  (sram_write[0][2]),
    .sram0_addr   (sram_addr[0][2]),
    .sram0_rdata  (sram_rdata[0][2]),
    .sram1_enable (sram_enable[1][2]),
    .sram1_write  (sram_write[1][2]),
    .sram1_addr   (sram_addr[1][2]),
    .sram1_rdata  (sram_rdata[1][2]),
    .fd_valid     (fd_valid[2]),
    .fd_group     (fd_group[2]),
    .fd_half      (fd_half[2]),
    .fd_first     (fd_first[2]),
    .fd_last      (fd_last[2]),
    .fd_commit    (fd_commit[2]),
    .fd_entry     (fd_entry[2])
  );

  pse_feeder u_feeder3 (
    .clk          (clk),
    .rst_n        (rst_feeder_n[3]),
    .scan_en      (scan_en),
    .sweep_valid  (sweep_valid),
    .sweep_addr   (sweep_addr),
    .sweep_half   (sweep_half),
    .sweep_buffer (front_buffer),
    .sweep_first  (sweep_first),
    .sweep_last   (sweep_last),
    .sweep_commit (sweep_commit),
    .write_strobe (write_strobe[3]),
    .write_buffer (write_buffer),
    .write_addr   (write_addr),
    .sram0_enable (sram_enable[0][3]),
    .sram0_write  (sram_write[0][3]),
    .sram0_addr   (sram_addr[0][3]),
    .sram0_rdata  (sram_rdata[0][3]),
    .sram1_enable (sram_enable[1][3]),
    .sram1_write  (sram_write[1][3]),
    .sram1_addr   (sram_addr[1][3]),
    .sram1_rdata  (sram_rdata[1][3]),
    .fd_valid     (fd_valid[3]),
    .fd_group     (fd_group[3]),
    .fd_half      (fd_half[3]),
    .fd_first     (fd_first[3]),
    .fd_last      (fd_last[3]),
    .fd_commit    (fd_commit[3]),
    .fd_entry     (fd_entry[3])
  );

  // rate-map srams
  pse_sram_1024x64 u_sram_b0_k0 (
    .clk       (clk),
    .test_mode (test_mode),
    .enable    (sram_enable[0][0]),
    .write     (sram_write[0][0]),
    .addr      (sram_addr[0][0]),
    .wdata     (write_data),
    .rdata     (sram_rdata[0][0])
  );

  pse_sram_1024x64 u_sram_b0_k1 (
    .clk       (clk),
    .test_mode (test_mode),
    .enable    (sram_enable[0][1]),
    .write     (sram_write[0][1]),
    .addr      (sram_addr[0][1]),
    .wdata     (write_data),
    .rdata     (sram_rdata[0][1])
  );

  pse_sram_1024x64 u_sram_b0_k2 (
    .clk       (clk),
    .test_mode (test_mode),
    .enable    (sram_enable[0][2]),
    .write     (sram_write[0][2]),
    .addr      (sram_addr[0][2]),
    .wdata     (write_data),
    .rdata     (sram_rdata[0][2])
  );

  pse_sram_1024x64 u_sram_b0_k3 (
    .clk       (clk),
    .test_mode (test_mode),
    .enable    (sram_enable[0][3]),
    .write     (sram_write[0][3]),
    .addr      (sram_addr[0][3]),
    .wdata     (write_data),
    .rdata     (sram_rdata[0][3])
  );

  pse_sram_1024x64 u_sram_b1_k0 (
    .clk       (clk),
    .test_mode (test_mode),
    .enable    (sram_enable[1][0]),
    .write     (sram_write[1][0]),
    .addr      (sram_addr[1][0]),
    .wdata     (write_data),
    .rdata     (sram_rdata[1][0])
  );

  pse_sram_1024x64 u_sram_b1_k1 (
    .clk       (clk),
    .test_mode (test_mode),
    .enable    (sram_enable[1][1]),
    .write     (sram_write[1][1]),
    .addr      (sram_addr[1][1]),
    .wdata     (write_data),
    .rdata     (sram_rdata[1][1])
  );

  pse_sram_1024x64 u_sram_b1_k2 (
    .clk       (clk),
    .test_mode (test_mode),
    .enable    (sram_enable[1][2]),
    .write     (sram_write[1][2]),
    .addr      (sram_addr[1][2]),
    .wdata     (write_data),
    .rdata     (sram_rdata[1][2])
  );

  pse_sram_1024x64 u_sram_b1_k3 (
    .clk       (clk),
    .test_mode (test_mode),
    .enable    (sram_enable[1][3]),
    .write     (sram_write[1][3]),
    .addr      (sram_addr[1][3]),
    .wdata     (write_data),
    .rdata     (sram_rdata[1][3])
  );

  // tiles
  pse_tile u_tile0 (
    .clk            (clk),
    .rst_n          (rst_tile_n[0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0]),
    .fd_valid       (fd_valid[0]),
    .fd_group       (fd_group[0][GROUP_BITS-1:0]),
    .fd_first       (fd_first[0]),
    .fd_last        (fd_last[0]),
    .fd_commit      (fd_commit[0]),
    .fd_entry       (fd_entry[0]),
    .cfg_dead_time  (cfg_dead_time),
    .seed_we        (seed_we[0]),
    .seed_sel       (seed_sel),
    .seed_data      (seed_data),
    .ev_group_valid (tile0_ev_group_valid),
    .ev_group       (tile0_ev_group[GROUP_BITS-1:0]),
    .ev_first       (tile0_ev_first),
    .ev_last        (tile0_ev_last),
    .ev_valid       (ev_valid[0]),
    .ev_time        (ev_time[0]),
    .ev_src         (ev_src[0])
  );

  pse_tile u_tile1 (
    .clk            (clk),
    .rst_n          (rst_tile_n[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4]),
    .fd_valid       (fd_valid[1]),
    .fd_group       (fd_group[1][GROUP_BITS-1:0]),
    .fd_first       (fd_first[1]),
    .fd_last        (fd_last[1]),
    .fd_commit      (fd_commit[1]),
    .fd_entry       (fd_entry[1]),
    .cfg_dead_time  (cfg_dead_time),
    .seed_we        (seed_we[1]),
    .seed_sel       (seed_sel),
    .seed_data      (seed_data),
    .ev_group_valid (),
    .ev_group       (),
    .ev_first       (),
    .ev_last        (),
    .ev_valid       (ev_valid[1]),
    .ev_time        (ev_time[1]),
    .ev_src         (ev_src[1])
  );

  pse_tile u_tile2 (
    .clk            (clk),
    .rst_n          (rst_tile_n[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8]),
    .fd_valid       (fd_valid[2]),
    .fd_group       (fd_group[2][GROUP_BITS-1:0]),
    .fd_first       (fd_first[2]),
    .fd_last        (fd_last[2]),
    .fd_commit      (fd_commit[2]),
    .fd_entry       (fd_entry[2]),
    .cfg_dead_time  (cfg_dead_time),
    .seed_we        (seed_we[2]),
    .seed_sel       (seed_sel),
    .seed_data      (seed_data),
    .ev_group_valid (),
    .ev_group       (),
    .ev_first       (),
    .ev_last        (),
    .ev_valid       (ev_valid[2]),
    .ev_time        (ev_time[2]),
    .ev_src         (ev_src[2])
  );

  pse_tile u_tile3 (
    .clk            (clk),
    .rst_n          (rst_tile_n[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12]),
    .fd_valid       (fd_valid[3]),
    .fd_group       (fd_group[3][GROUP_BITS-1:0]),
    .fd_first       (fd_first[3]),
    .fd_last        (fd_last[3]),
    .fd_commit      (fd_commit[3]),
    .fd_entry       (fd_entry[3]),
    .cfg_dead_time  (cfg_dead_time),
    .seed_we        (seed_we[3]),
    .seed_sel       (seed_sel),
    .seed_data      (seed_data),
    .ev_group_valid (),
    .ev_group       (),
    .ev_first       (),
    .ev_last        (),
    .ev_valid       (ev_valid[3]),
    .ev_time        (ev_time[3]),
    .ev_src         (ev_src[3])
  );

  // group bits above the tile's
  // They ride beside tile 0's group line from the same feed register, through as many registers
  // (E2 to E8), so that the merge takes every bit of one group at E9.
  if (MAP_GROUP_BITS > GROUP_BITS) begin : g_group_line
    localparam int LINE_STAGES = 7;

    logic [LINE_STAGES-1:0][MAP_GROUP_BITS-GROUP_BITS-1:0] line_q;

    always_ff @(posedge clk or negedge rst_merge_n) begin
      if (!rst_merge_n) begin
        line_q <= '0;
      end else begin
        line_q <= {line_q[LINE_STAGES-2:0], fd_group[0][MAP_GROUP_BITS-1:GROUP_BITS]};
      end
    end

    assign tile0_ev_group[MAP_GROUP_BITS-1:GROUP_BITS] = line_q[LINE_STAGES-1];
  end

  // top merge into the drive-line registers
  pse_merge u_merge (
    .clk                  (clk),
    .rst_n                (rst_merge_n),
    .scan_en              (scan_en),
    .tile0_ev_valid       (ev_valid[0]),
    .tile0_ev_time        (ev_time[0]),
    .tile0_ev_src         (ev_src[0]),
    .tile1_ev_valid       (ev_valid[1]),
    .tile1_ev_time        (ev_time[1]),
    .tile1_ev_src         (ev_src[1]),
    .tile2_ev_valid       (ev_valid[2]),
    .tile2_ev_time        (ev_time[2]),
    .tile2_ev_src         (ev_src[2]),
    .tile3_ev_valid       (ev_valid[3]),
    .tile3_ev_time        (ev_time[3]),
    .tile3_ev_src         (ev_src[3]),
    .tile0_ev_group_valid (tile0_ev_group_valid),
    .tile0_ev_group       (tile0_ev_group),
    .tile0_ev_first       (tile0_ev_first),
    .tile0_ev_last        (tile0_ev_last),
    .drv_valid            (drv_valid),
    .drv_group            (drv_group),
    .drv_first            (drv_first),
    .drv_last             (drv_last),
    .drv_slot_valid       (drv_slot_valid),
    .drv_slot_time        (drv_slot_time),
    .drv_slot_src         (drv_slot_src)
  );

  // top chains are stitched in the layout flow
  assign scan_out[SCAN_CHAINS-1:TILES*TILE_SCAN_CHAINS] = '0;

endmodule
