module pse_tile_tb;

  import pse_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_CYCLES = 16384;
  localparam int STIMULUS_BITS = 176;
  localparam int EXPECTED_BITS = 188;
  localparam int COMPARED_BITS = 184;
  localparam int SLOT_BITS = 20;
  localparam int REPORT_LIMIT = 4;
  localparam int WATCHDOG_CYCLES = 64;

  // ports

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b0;
  logic test_mode = 1'b1;
  logic [TILE_SCAN_CHAINS-1:0] scan_in = '0;
  logic [TILE_SCAN_CHAINS-1:0] scan_out;
  logic fd_valid = 1'b0;
  logic [GROUP_BITS-1:0] fd_group = '0;
  logic fd_first = 1'b0;
  logic fd_last = 1'b0;
  logic fd_commit = 1'b0;
  logic [WORD_BITS-1:0] fd_entry = '0;
  logic [TIME_BITS-1:0] cfg_dead_time = '0;
  logic seed_we = 1'b0;
  logic [1:0] seed_sel = '0;
  logic [63:0] seed_data = '0;
  logic ev_group_valid;
  logic [GROUP_BITS-1:0] ev_group;
  logic ev_first;
  logic ev_last;
  logic [TILE_SLOTS-1:0] ev_valid;
  logic [TILE_SLOTS*TIME_BITS-1:0] ev_time;
  logic [TILE_SLOTS*TILE_SRC_BITS-1:0] ev_src;

  pse_tile dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .fd_valid       (fd_valid),
    .fd_group       (fd_group),
    .fd_first       (fd_first),
    .fd_last        (fd_last),
    .fd_commit      (fd_commit),
    .fd_entry       (fd_entry),
    .cfg_dead_time  (cfg_dead_time),
    .seed_we        (seed_we),
    .seed_sel       (seed_sel),
    .seed_data      (seed_data),
    .ev_group_valid (ev_group_valid),
    .ev_group       (ev_group),
    .ev_first       (ev_first),
    .ev_last        (ev_last),
    .ev_valid       (ev_valid),
    .ev_time        (ev_time),
    .ev_src         (ev_src)
  );

  // run settings

  real period_ns = 7.8125;
  string case_name = "";
  bit failed = 1'b0;
  int mismatches = 0;

  function automatic void fail(string message);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH ERROR [%s] at %0t: %s", case_name, $realtime, message);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // clock

  initial begin : clock
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.8125;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // case data
  // stimulus line: flags, mode, scan_in, feed flags, group, entry, dead time, seed select, seed data
  // expected line: flags, group flags, group, slot valid, then slots 0 to 7 as time and source

  logic [STIMULUS_BITS-1:0] stimulus [MAX_CYCLES];
  logic [EXPECTED_BITS-1:0] expected [MAX_CYCLES];
  int cycles = 0;

  function automatic bit file_readable(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot read %s", path));
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic read_case();
    string folder;
    folder = {"tests/tile_cases/", case_name, "/"};
    foreach (stimulus[i])
      stimulus[i] = '0;
    foreach (expected[i])
      expected[i] = '0;
    if (!file_readable({folder, "stimulus.hex"}) || !file_readable({folder, "expected.hex"}))
      return;
    $readmemh({folder, "stimulus.hex"}, stimulus);
    $readmemh({folder, "expected.hex"}, expected);

    // every line present up to the one marked last, in both files
    cycles = 0;
    while (cycles < MAX_CYCLES && stimulus[cycles][STIMULUS_BITS-4] && !stimulus[cycles][STIMULUS_BITS-3])
      cycles++;
    if (cycles == MAX_CYCLES || !stimulus[cycles][STIMULUS_BITS-4])
      fail($sformatf("%sstimulus.hex has no last line after %0d lines", folder, cycles));
    cycles++;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (!expected[cycle][EXPECTED_BITS-4] || expected[cycle][EXPECTED_BITS-2] != (cycle == cycles - 1))
        fail($sformatf("%sexpected.hex does not match the %0d stimulus lines at line %0d", folder, cycles, cycle));
    end
    if (cycles < MAX_CYCLES && expected[cycles][EXPECTED_BITS-4])
      fail($sformatf("%sexpected.hex is longer than the %0d stimulus lines", folder, cycles));
  endtask

  // drive and observe

  task automatic apply(logic [STIMULUS_BITS-1:0] line);
    test_mode = line[170];
    scan_en = line[169];
    rst_n = line[168];
    scan_in = line[167:164];
    fd_valid = line[163];
    fd_first = line[162];
    fd_last = line[161];
    fd_commit = line[160];
    fd_group = line[156:148];
    fd_entry = line[147:84];
    cfg_dead_time = line[81:68];
    seed_we = line[67];
    seed_sel = line[65:64];
    seed_data = line[63:0];
  endtask

  function automatic logic [COMPARED_BITS-1:0] observed();
    logic [COMPARED_BITS-1:0] line;
    line = '0;
    line[182:180] = {ev_group_valid, ev_first, ev_last};
    line[176:168] = ev_group;
    line[167:160] = ev_valid;
    for (int slot = 0; slot < TILE_SLOTS; slot++) begin
      line[159 - SLOT_BITS*slot -: SLOT_BITS] = {2'b00, ev_time[slot*TIME_BITS +: TIME_BITS],
                                                 1'b0, ev_src[slot*TILE_SRC_BITS +: TILE_SRC_BITS]};
    end
    return line;
  endfunction

  task automatic compare(int cycle);
    logic [COMPARED_BITS-1:0] want;
    logic [COMPARED_BITS-1:0] seen;
    want = expected[cycle][COMPARED_BITS-1:0];
    seen = observed();
    if (seen !== want) begin
      mismatches++;
      $display("BENCH MISMATCH [%s] cycle %0d at %0t", case_name, cycle, $realtime);
      $display("  expected %h", want);
      $display("  observed %h", seen);
      if (mismatches >= REPORT_LIMIT)
        fail($sformatf("%0d cycles differ from the model, the first shown above", mismatches));
    end
  endtask

  // run

  initial begin : run
    if (!$value$plusargs("case=%s", case_name))
      fail("no +case=NAME given");
    read_case();
    $display("BENCH CASE %s: %0d cycles", case_name, cycles);

    // the first line resets before the first edge, so that every clear sees rst_n fall
    #(period_ns / 4.0);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      apply(stimulus[cycle]);
      #(period_ns / 8.0);
      if (expected[cycle][EXPECTED_BITS-3])
        compare(cycle);
      @(negedge clk);
    end

    if (mismatches != 0)
      fail($sformatf("%0d cycles differ from the model", mismatches));
    $display("BENCH PASS");
    $finish;
  end

  initial begin : watchdog
    #1;
    wait (cycles != 0);
    #((cycles + WATCHDOG_CYCLES) * period_ns);
    fail("watchdog: the run did not end");
  end

endmodule
