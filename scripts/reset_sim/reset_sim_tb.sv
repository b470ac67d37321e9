`timescale 1ns / 1ps

module reset_sim_tb;

  import pse_pkg::*;

  localparam realtime CLK_PERIOD = 7.8125ns;
  localparam realtime PCLK_PERIOD = 20ns;
  localparam int CHECK_FROM_EDGE = 4;

  // minimum lengths, in rising edges of each clock
  int core_clk_edges = 16;
  int core_pclk_edges = 4;
  int apb_pclk_edges = 4;
  int apb_clk_edges = 8;
  int run_cycles = 400;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n;
  logic presetn;

  logic                             ld_ready;
  logic [31:0]                      apb_prdata;
  logic                             apb_pready;
  logic                             apb_pslverr;
  logic                             drv_valid;
  logic [GROUP_BITS-1:0]            drv_group;
  logic                             drv_first;
  logic                             drv_last;
  logic [DRIVE_SLOTS-1:0]           drv_slot_valid;
  logic [DRIVE_SLOTS*TIME_BITS-1:0] drv_slot_time;
  logic [DRIVE_SLOTS*SRC_BITS-1:0]  drv_slot_src;
  logic [SCAN_CHAINS-1:0]           scan_out;

  pse_top u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out),
    .laser_trig     (1'b0),
    .ld_valid       (1'b0),
    .ld_data        ('0),
    .ld_ready       (ld_ready),
    .apb_psel       (1'b0),
    .apb_penable    (1'b0),
    .apb_pwrite     (1'b0),
    .apb_paddr      ('0),
    .apb_pwdata     ('0),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .drv_valid      (drv_valid),
    .drv_group      (drv_group),
    .drv_first      (drv_first),
    .drv_last       (drv_last),
    .drv_slot_valid (drv_slot_valid),
    .drv_slot_time  (drv_slot_time),
    .drv_slot_src   (drv_slot_src)
  );

  // clocks, with a pclk phase drawn from the seed
  realtime pclk_phase;

  initial begin
    pclk_phase = ($urandom % 20000) * 1ps;
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  initial begin
    #(pclk_phase);
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  // edge counters
  int clk_edge = 0;
  int pclk_edge = 0;

  always @(posedge clk) clk_edge++;
  always @(posedge pclk) pclk_edge++;

  function automatic bit core_unknown();
    return $isunknown({ld_ready, drv_valid, drv_first, drv_last, drv_slot_valid, scan_out});
  endfunction

  function automatic bit apb_unknown();
    return $isunknown({apb_pready, apb_pslverr});
  endfunction

  // The specification defines the outputs from the fourth edge after a reset falls, so the checks
  // start there and carry on through the release.
  bit checking = 1'b0;
  bit released = 1'b0;
  int core_check_edge;
  int apb_check_edge;
  int core_release_edge;
  int apb_release_edge;
  int core_checks = 0;
  int apb_checks = 0;
  int core_checks_released = 0;
  int apb_checks_released = 0;
  int unknowns = 0;
  int unknowns_released = 0;

  always @(negedge clk) begin
    if (checking && clk_edge >= core_check_edge) begin
      core_checks++;
      core_checks_released += released && clk_edge >= core_release_edge;
      if (core_unknown()) begin
        unknowns++;
        unknowns_released += released && clk_edge >= core_release_edge;
        if (unknowns <= 10) begin
          $display("%t clk edge %0d: ld_ready %b drv_valid %b drv_first %b drv_last %b drv_slot_valid %h scan_out %h",
                   $realtime, clk_edge, ld_ready, drv_valid, drv_first, drv_last, drv_slot_valid, scan_out);
        end
      end
    end
  end

  always @(negedge pclk) begin
    if (checking && pclk_edge >= apb_check_edge) begin
      apb_checks++;
      apb_checks_released += released && pclk_edge >= apb_release_edge;
      if (apb_unknown()) begin
        unknowns++;
        unknowns_released += released && pclk_edge >= apb_release_edge;
        if (unknowns <= 10) begin
          $display("%t pclk edge %0d: apb_pready %b apb_pslverr %b", $realtime, pclk_edge, apb_pready, apb_pslverr);
        end
      end
    end
  end

  initial begin
    int core_start_clk;
    int core_start_pclk;
    int apb_start_clk;
    int apb_start_pclk;
    bit core_released;
    bit apb_released;

    void'($value$plusargs("core_clk_edges=%d", core_clk_edges));
    void'($value$plusargs("core_pclk_edges=%d", core_pclk_edges));
    void'($value$plusargs("apb_pclk_edges=%d", apb_pclk_edges));
    void'($value$plusargs("apb_clk_edges=%d", apb_clk_edges));
    void'($value$plusargs("run_cycles=%d", run_cycles));
    $display("pclk phase %0.3f ns, rst_n low for %0d clk and %0d pclk edges, presetn for %0d pclk and %0d clk edges",
             pclk_phase / 1ns, core_clk_edges, core_pclk_edges, apb_pclk_edges, apb_clk_edges);

    // every register and both resets start unknown, and both resets fall before the first edge
    #1ps;
    rst_n = 1'b0;
    presetn = 1'b0;
    core_start_clk = clk_edge;
    core_start_pclk = pclk_edge;
    apb_start_clk = clk_edge;
    apb_start_pclk = pclk_edge;
    core_check_edge = clk_edge + CHECK_FROM_EDGE;
    apb_check_edge = pclk_edge + CHECK_FROM_EDGE;
    checking = 1'b1;

    // each reset rises once both of its counts are met
    core_released = 1'b0;
    apb_released = 1'b0;
    while (!core_released || !apb_released) begin
      #(100ps);
      if (!apb_released && pclk_edge - apb_start_pclk >= apb_pclk_edges && clk_edge - apb_start_clk >= apb_clk_edges) begin
        presetn = 1'b1;
        apb_released = 1'b1;
        $display("%t presetn released", $realtime);
      end
      if (!core_released && clk_edge - core_start_clk >= core_clk_edges && pclk_edge - core_start_pclk >= core_pclk_edges) begin
        rst_n = 1'b1;
        core_released = 1'b1;
        $display("%t rst_n released", $realtime);
      end
    end

    core_release_edge = clk_edge + CHECK_FROM_EDGE;
    apb_release_edge = pclk_edge + CHECK_FROM_EDGE;
    released = 1'b1;
    repeat (run_cycles) @(posedge clk);
    @(negedge clk);

    $display("ld_ready %b apb_pready %b drv_valid %b at the end", ld_ready, apb_pready, drv_valid);
    $display("samples: %0d clk and %0d pclk in all, %0d clk and %0d pclk from the fourth edge after the releases",
             core_checks, apb_checks, core_checks_released, apb_checks_released);
    if (core_checks_released == 0 || apb_checks_released == 0) begin
      $error("RESET SIM FAIL: no samples taken");
    end else if (unknowns != 0) begin
      $error("RESET SIM FAIL: %0d samples with an unknown control output, %0d of them after the releases",
             unknowns, unknowns_released);
    end else begin
      $display("RESET SIM PASS: no control output unknown from the fourth edge after the resets fell");
    end
    $finish;
  end

endmodule
