// part under test
`ifdef PSE_PART_128X64
`define PSE_TB_TOP pse_top_128x64
`define PSE_TB_CASES "tests/cases_128x64/"
`else
`define PSE_TB_TOP pse_top
`define PSE_TB_CASES "tests/cases/"
`endif

module pse_tb;

  import pse_pkg::*;
  import pse_part::*;

  timeunit 1ns;
  timeprecision 1ps;

  // at one lane per tile every group is read twice, one drive batch a read
  localparam int READS = 2 / LANES_PER_TILE;
  localparam int BATCHES = MAP_GROUPS * READS;
  localparam int SLOTS_PER_SWEEP = BATCHES * DRIVE_SLOTS;
  localparam int MAX_MAPS = 32;
  localparam int MAX_CONFIGS = 96;
  localparam int MAX_SWEEPS = 80;
  localparam int CONFIG_LINES = 18;
  localparam int NO_CONFIG = 255;
  localparam int ANY_MAP = -1;
  localparam logic [23:0] NO_SLOT = 24'hFFFFFF;

  localparam int SWEEP_PERIOD = BATCHES;
  localparam int READ_TO_DRIVE_LIMIT = 21;
  localparam string CASE_ROOT = `PSE_TB_CASES;
  // the tile's group wraps here, and the part's bits above it ride a line of their own
  localparam int TILE_GROUPS = 1 << GROUP_BITS;
  localparam int WRAP_GROUPS = MAP_GROUPS / TILE_GROUPS;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int APB_RESET_PCLK_CYCLES = 4;
  localparam int RESET_REACH_EDGES = 4;
  localparam int STATUS_AGE_PCLK = 16;
  localparam int APB_WAIT_LIMIT = 5000;
  localparam int RESET_CORE_ITERATIONS = 64;
  localparam int RESET_APB_ITERATIONS = 28;
  localparam int RESET_BOTH_ITERATIONS = 60;
  localparam int RESET_BOTH_LEAD = 10;
  localparam int RESET_BOTH_LAG = 12;
  localparam int REFRESH_RESET_CYCLES = 256;
  localparam int REFRESH_WRITE_CYCLES [2] = '{128, 192};
  localparam int REFRESH_SETUP_EDGES [5] = '{-2, 0, 2, 5, 8};
  // both resets ending apart by less than a clk cycle, presetn last
  localparam int REFRESH_BOTH_LEADS_PS [4] = '{100, 600, 1100, 1600};
  localparam int REFRESH_BOTH_SETUP_EDGES [4] = '{-1, 0, 1, 2};
  localparam int REFRESH_BOTH_CORE_CYCLES = 18;
  localparam int REFRESH_SELECT_ONLY_SET = 33;
  localparam real REFRESH_BOTH_APB_NS = 260.0;
  localparam real REFRESH_BOTH_GAP_MIN_NS = 0.2;
  localparam real REFRESH_BOTH_GAP_MAX_NS = 3.0;
  localparam int REFRESH_BOTH_SEARCH = 64;
  localparam int REFRESH_BOTH_SEARCH_LIMIT = 400;
  localparam int REFRESH_CUT_FIRST = 26;
  localparam int REFRESH_CUT_LAST = 40;
  localparam int REFRESH_TRIGGER_GAP = 200;
  localparam int REFRESH_STATUS_PCLK = 12;
  localparam int UNCONFIGURED_TRIGGERS = 65536 + 7;
  localparam logic [31:0] DROPPED_SATURATED = 32'h0000_FFFF;

  localparam logic [11:0] REG_CONTROL = 12'h000;
  localparam logic [11:0] REG_DEAD_TIME = 12'h004;
  localparam logic [11:0] REG_BUFFER_SELECT = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_SWEEP_COUNT = 12'h010;
  localparam logic [11:0] REG_DROPPED = 12'h014;
  localparam logic [11:0] REG_COMMIT_SWEEP = 12'h018;
  localparam logic [11:0] REG_ID = 12'h01C;
  localparam logic [11:0] REG_SEED = 12'h100;

  localparam logic [31:0] CONTROL_COMMIT = 32'h1;
  localparam logic [31:0] CONTROL_RESTART = 32'h2;

  localparam logic [31:0] STATUS_PENDING = 32'h0000_0004;
  localparam logic [31:0] STATUS_SWEEPING = 32'h0000_0008;
  localparam logic [31:0] STATUS_CORE_READY = 32'h0000_0010;
  localparam logic [31:0] STATUS_LOAD_COUNT = 32'((64'(1) << LOAD_COUNT_BITS) - 1) << 16;
  localparam logic [31:0] STATUS_ALL = STATUS_LOAD_COUNT | 32'h0000_001F;

  // ports

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic scan_en = 1'b0;
  logic test_mode = 1'b1;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic laser_trig = 1'b0;
  logic ld_valid = 1'b0;
  logic [WORD_BITS-1:0] ld_data = '0;
  logic ld_ready;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic drv_valid;
  logic [MAP_GROUP_BITS-1:0] drv_group;
  logic drv_first;
  logic drv_last;
  logic [DRIVE_SLOTS-1:0] drv_slot_valid;
  logic [DRIVE_SLOTS*TIME_BITS-1:0] drv_slot_time;
  logic [DRIVE_SLOTS*SRC_BITS-1:0] drv_slot_src;

  `PSE_TB_TOP dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .laser_trig     (laser_trig),
    .ld_valid       (ld_valid),
    .ld_data        (ld_data),
    .ld_ready       (ld_ready),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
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

  // run settings

  real clk_period_ns = 7.8125;
  string test_name = "";
  string case_name = "";
  int unsigned random_seed = 1;
  bit failed = 1'b0;

  function automatic void fail(string message);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH ERROR [%s] at %0t: %s", test_name, $realtime, message);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  function automatic int urandom_range(int low, int high);
    return low + int'($urandom % unsigned'(high - low + 1));
  endfunction

  // clocks

  initial begin : clock_core
    real period_ns;
    longint unsigned period_fs;
    longint unsigned half_count;
    longint unsigned edge_ps;
    longint unsigned last_ps;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.8125;
    clk_period_ns = period_ns;
    period_fs = longint'(period_ns * 1.0e6 + 0.5);
    half_count = 0;
    last_ps = 0;
    // edges are placed on the exact period, rounded to the picosecond
    forever begin
      half_count = half_count + 1;
      edge_ps = (half_count * period_fs / 2 + 500) / 1000;
      #((edge_ps - last_ps) / 1000.0);
      last_ps = edge_ps;
      clk = ~clk;
    end
  end

  initial begin : clock_apb
    int phase_ps;
    if (!$value$plusargs("pclk_phase_ps=%d", phase_ps))
      phase_ps = 0;
    #(phase_ps / 1000.0);
    forever begin
      #10;
      pclk = ~pclk;
    end
  end

  // release data

  `include "pse_release.svh"

  logic [31:0] id_value = '0;
  bit id_error = 1'b0;
  int trigger_to_accept = 0;
  int trigger_to_read = 0;
  int trigger_to_drive = 0;
  int sweep_done = 0;

  // case data

  logic [WORD_BITS-1:0] map_words [MAX_MAPS*LOAD_WORDS];
  logic [63:0] config_lines [MAX_CONFIGS*CONFIG_LINES];
  logic [31:0] plan_lines [MAX_SWEEPS];
  logic [23:0] expected_slots [MAX_SWEEPS*SLOTS_PER_SWEEP];
  int plan_count = 0;
  int config_count = 0;
  int expected_base [MAX_SWEEPS];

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

  task automatic read_release();
    string path;
    path = {CASE_ROOT, "release/release.hex"};
    read_release_words(path);
    if (failed)
      return;
    id_value = release_words[1];
    id_error = release_words[2][0];
    trigger_to_accept = int'(release_words[3]);
    trigger_to_read = int'(release_words[4]);
    trigger_to_drive = int'(release_words[5]);
    if (trigger_to_accept < 1 || trigger_to_read <= trigger_to_accept || trigger_to_drive <= trigger_to_read)
      fail($sformatf("%s gives trigger edges %0d, %0d and %0d to accept, read and drive", path, trigger_to_accept,
                     trigger_to_read, trigger_to_drive));
    if (trigger_to_drive - trigger_to_read > READ_TO_DRIVE_LIMIT)
      fail($sformatf("%s gives a latency of %0d cycles from read to drive line, over the limit of %0d", path,
                     trigger_to_drive - trigger_to_read, READ_TO_DRIVE_LIMIT));
    if (failed)
      return;
    sweep_done = trigger_to_drive + BATCHES + 4;
    $display("release %0d.%0d: ID %h with pslverr %0d, trigger to accept %0d, read %0d, drive line %0d",
             release_words[0][15:8], release_words[0][7:0], id_value, id_error, trigger_to_accept, trigger_to_read,
             trigger_to_drive);
  endtask

  task automatic read_case();
    string folder;
    int blocks;
    folder = {CASE_ROOT, case_name, "/"};
    foreach (map_words[i])
      map_words[i] = '0;
    foreach (config_lines[i])
      config_lines[i] = '1;
    foreach (plan_lines[i])
      plan_lines[i] = '1;
    foreach (expected_slots[i])
      expected_slots[i] = NO_SLOT;
    if (!file_readable({folder, "maps.hex"}) || !file_readable({folder, "configs.hex"})
        || !file_readable({folder, "plan.hex"}) || !file_readable({folder, "expected.hex"}))
      return;
    $readmemh({folder, "maps.hex"}, map_words);
    $readmemh({folder, "configs.hex"}, config_lines);
    $readmemh({folder, "plan.hex"}, plan_lines);
    $readmemh({folder, "expected.hex"}, expected_slots);

    plan_count = 0;
    while (plan_count < MAX_SWEEPS && plan_lines[plan_count] != '1)
      plan_count++;
    config_count = 0;
    while (config_count < MAX_CONFIGS && config_lines[config_count*CONFIG_LINES + CONFIG_LINES - 1] != '1)
      config_count++;
    blocks = 0;
    for (int p = 0; p < plan_count; p++) begin
      expected_base[p] = blocks * SLOTS_PER_SWEEP;
      if (!plan_lines[p][16])
        blocks++;
    end
    if (plan_count == 0)
      fail({folder, "plan.hex holds no sweep"});
    if (blocks > 0 && expected_slots[blocks*SLOTS_PER_SWEEP-1] == NO_SLOT)
      fail($sformatf("%sexpected.hex is shorter than %0d sweeps", folder, blocks));
    if (blocks < MAX_SWEEPS && expected_slots[blocks*SLOTS_PER_SWEEP] != NO_SLOT)
      fail($sformatf("%sexpected.hex is longer than %0d sweeps", folder, blocks));
    $display("case %s: %0d sweeps, %0d register sets", case_name, plan_count, config_count);
  endtask

  function automatic logic [63:0] config_value(int config_index, int line);
    if (config_index >= config_count)
      fail($sformatf("register set %0d is not in the case", config_index));
    return config_lines[config_index*CONFIG_LINES + line];
  endfunction

  // core side state

  longint cycle = 0;
  longint pcycle = 0;
  event driven;

  longint trigger_edges [longint];
  longint hold_trigger_from = -1;
  longint hold_trigger_to = -1;

  longint core_reset_at = -1;
  longint core_release_at = -1;
  longint core_released_cycle = -1000;
  int core_reset_edges = 0;
  int apb_reset_edges = 0;
  longint apb_released_pcycle = -1000;
  int apb_resets = 0;
  bit writes_stop = 1'b0;

  // loader

  bit load_on = 1'b0;
  int load_map = 0;
  int load_word = 0;
  int load_end = 0;
  longint load_from = 0;
  int load_serial = 0;
  int offered_serial = 0;
  int queued_map [$];
  int queued_first [$];
  int queued_count [$];
  longint words_taken = 0;
  bit ld_ready_low = 1'b0;
  longint ld_ready_low_until = -1;
  string ld_ready_low_reason = "";

  // sweeps

  longint sweep_trigger [$];
  int sweep_plan [$];
  bit sweep_cut [$];
  int plan_next = 0;
  int sweeps_compared = 0;
  int sweeps_cut = 0;
  bit accept_edges [longint];

  bit drive_on = 1'b0;
  longint drive_trigger = 0;
  int drive_plan = 0;
  bit drive_cut = 1'b0;
  int drive_group = 0;
  longint drive_first_edge = 0;
  int wraps_checked = 0;
  int sweeps_wraps_checked = 0;

  longint latency_min = 1 << 30;
  longint latency_max = -1;
  longint sweep_latency = -1;
  longint sweep_cycles_max = 0;

  // APB side state

  logic [31:0] shadow_seed_lo [16];
  logic [31:0] shadow_seed_hi [16];
  logic [31:0] shadow_dead_time = '0;
  logic [31:0] shadow_select = '0;
  longint apb_setup_cycle = 0;
  longint apb_setup_pcycle = 0;
  longint apb_done_cycle = 0;
  longint apb_done_pcycle = 0;
  realtime apb_access_time = 0;
  realtime apb_done_time = 0;
  int apb_waits = 0;
  realtime apb_idle_time = -1.0;
  event apb_setup_event;
  bit background_done = 1'b1;

  initial begin
    foreach (shadow_seed_lo[g]) begin
      shadow_seed_lo[g] = '0;
      shadow_seed_hi[g] = '0;
    end
  end

  // loader words and schedule

  function automatic void load(int map_index, int first, int count, longint from_cycle = 0);
    if (map_index >= MAX_MAPS || first + count > LOAD_WORDS)
      fail($sformatf("load of map %0d words %0d..%0d is outside the case", map_index, first, first + count - 1));
    if (load_on) begin
      queued_map.push_back(map_index);
      queued_first.push_back(first);
      queued_count.push_back(count);
    end else begin
      load_serial++;
      load_on = 1'b1;
      load_map = map_index;
      load_word = first;
      load_end = first + count;
      load_from = from_cycle;
    end
  endfunction

  function automatic void load_stop();
    load_serial++;
    load_on = 1'b0;
    queued_map.delete();
    queued_first.delete();
    queued_count.delete();
  endfunction

  function automatic void loader_take();
    words_taken++;
    // a word left on the port by a load that was since replaced moves nothing
    if (!load_on || offered_serial != load_serial)
      return;
    load_word++;
    if (load_word == load_end) begin
      if (queued_map.size() > 0) begin
        load_map = queued_map.pop_front();
        load_word = queued_first.pop_front();
        load_end = load_word + queued_count.pop_front();
      end else begin
        load_on = 1'b0;
      end
    end
  endfunction

  task automatic load_wait(string what);
    longint limit;
    limit = cycle + 4 * LOAD_WORDS + 4000;
    while (load_on) begin
      @(driven);
      if (cycle > limit)
        fail({"load did not finish: ", what});
    end
  endtask

  task automatic wait_words(longint count);
    longint limit;
    limit = cycle + 4 * LOAD_WORDS;
    while (words_taken < count) begin
      @(driven);
      if (cycle > limit)
        fail($sformatf("loader took %0d words, waiting for %0d", words_taken, count));
    end
  endtask

  task automatic wait_cycle(longint target);
    while (cycle < target)
      @(driven);
  endtask

  function automatic void hold_ready_low(bit on, string reason);
    ld_ready_low = on;
    ld_ready_low_reason = reason;
  endfunction

  // sweeps are scheduled with the plan line they must match

  function automatic void schedule_sweep(longint trigger, int map_index, int config_index, bit cut = 1'b0);
    logic [31:0] line;
    if (plan_next >= plan_count)
      fail($sformatf("sweep %0d is beyond the %0d sweeps of the plan", plan_next, plan_count));
    line = plan_lines[plan_next];
    if (map_index != ANY_MAP && int'(line[7:0]) != map_index)
      fail($sformatf("plan line %0d has map %0d, the bench expects map %0d", plan_next, line[7:0], map_index));
    if (int'(line[15:8]) != config_index)
      fail($sformatf("plan line %0d has set %0d, the bench expects set %0d", plan_next, line[15:8], config_index));
    if (line[16] != cut)
      fail($sformatf("plan line %0d and the bench disagree on a reset in the sweep", plan_next));
    trigger_edges[trigger] = 1;
    accept_edges[trigger] = 1'b1;
    sweep_trigger.push_back(trigger);
    sweep_plan.push_back(plan_next);
    sweep_cut.push_back(cut);
    plan_next++;
  endfunction

  function automatic void schedule_drop(longint trigger);
    trigger_edges[trigger] = 1;
  endfunction

  task automatic sweep_now(int map_index, int config_index);
    longint trigger;
    trigger = cycle + 2;
    schedule_sweep(trigger, map_index, config_index);
    // a pending swap holds ld_ready at 0 up to and including the accept edge
    if (ld_ready_low) begin
      ld_ready_low_until = trigger + trigger_to_accept;
      ld_ready_low = 1'b0;
    end
    wait_cycle(trigger + sweep_done);
  endtask

  function automatic longint last_trigger();
    return sweep_trigger.size() > 0 ? sweep_trigger[$] : -1;
  endfunction

  // A trigger accepted while a commit runs may or may not take the new set. A commit set up after the
  // trigger edge itself is safe, because its request crosses two synchronizer flops before the accept.
  function automatic void check_commit_window(longint setup_cycle, longint done_cycle);
    foreach (accept_edges[edge_number]) begin
      if (edge_number >= setup_cycle && edge_number + trigger_to_accept <= done_cycle + 1)
        fail($sformatf("commit from cycle %0d to %0d overlaps the trigger at edge %0d, so the plan is not certain",
                       setup_cycle, done_cycle, edge_number));
    end
  endfunction

  // core reset bookkeeping at assertion

  function automatic void cut_sweeps();
    if (drive_on) begin
      if (!drive_cut)
        fail($sformatf("core reset cuts sweep %0d (plan line %0d) at group %0d, which the plan has whole",
                       sweeps_compared + sweeps_cut, drive_plan, drive_group));
      drive_on = 1'b0;
      sweeps_cut++;
    end
    while (sweep_trigger.size() > 0) begin
      if (sweep_trigger[0] + trigger_to_accept > cycle)
        fail($sformatf("trigger at edge %0d is scheduled into a core reset", sweep_trigger[0]));
      if (!sweep_cut[0])
        fail($sformatf("core reset cuts plan line %0d, which the plan has whole", sweep_plan[0]));
      void'(sweep_trigger.pop_front());
      void'(sweep_plan.pop_front());
      void'(sweep_cut.pop_front());
      sweeps_cut++;
    end
  endfunction

  // drive inputs at the falling edge of clk

  always @(negedge clk) begin
    if (core_reset_at >= 0 && cycle >= core_reset_at) begin
      rst_n = 1'b0;
      core_reset_at = -1;
      cut_sweeps();
    end
    if (core_release_at >= 0 && cycle >= core_release_at) begin
      rst_n = 1'b1;
      core_release_at = -1;
      core_released_cycle = cycle;
    end
    if (load_on && cycle >= load_from) begin
      ld_valid = 1'b1;
      ld_data = map_words[load_map*LOAD_WORDS + load_word];
      offered_serial = load_serial;
    end else begin
      ld_valid = 1'b0;
      ld_data = '0;
    end
    laser_trig = trigger_edges.exists(cycle + 1)
               || (hold_trigger_from >= 0 && cycle + 1 >= hold_trigger_from && cycle + 1 <= hold_trigger_to);
    ->driven;
  end

  // check outputs at the rising edge of clk; the values seen were loaded at the previous edge

  function automatic void check_slots();
    int base;
    logic [23:0] want;
    logic [23:0] got;
    int mismatches;
    base = expected_base[drive_plan] + drive_group * DRIVE_SLOTS;
    mismatches = 0;
    for (int s = 0; s < DRIVE_SLOTS; s++) begin
      want = expected_slots[base + s];
      got = {4'h0, drv_slot_valid[s], drv_slot_time[s*TIME_BITS +: TIME_BITS], drv_slot_src[s*SRC_BITS +: SRC_BITS]};
      if (got != want) begin
        $display("BENCH ERROR [%s] sweep %0d (plan line %0d) group %0d slot %0d: got valid %0d time %0d src %0d, expected valid %0d time %0d src %0d",
                 test_name, sweeps_compared + sweeps_cut, drive_plan, drive_group, s,
                 got[19], got[18:5], got[4:0], want[19], want[18:5], want[4:0]);
        mismatches++;
      end
    end
    if (mismatches > 0)
      fail($sformatf("%0d slots differ in sweep %0d (plan line %0d) group %0d",
                     mismatches, sweeps_compared + sweeps_cut, drive_plan, drive_group));
  endfunction

  // every sweep and run starts its drive lines at the release's latency, within the limit
  function automatic void check_latency(longint read_to_drive, longint trigger);
    if (read_to_drive > READ_TO_DRIVE_LIMIT)
      fail($sformatf("sweep %0d: latency %0d cycles from read to drive line (trigger at edge %0d), over the limit of %0d",
                     sweeps_compared + sweeps_cut, read_to_drive, trigger, READ_TO_DRIVE_LIMIT));
    if (read_to_drive + trigger_to_read != trigger_to_drive)
      fail($sformatf("sweep %0d: trigger-to-drive latency %0d cycles (%0d from read to drive line, trigger at edge %0d), the release's is %0d",
                     sweeps_compared + sweeps_cut, read_to_drive + trigger_to_read, read_to_drive, trigger,
                     trigger_to_drive));
    sweep_latency = read_to_drive;
  endfunction

  function automatic string wrap_groups_text();
    string text;
    text = "";
    for (int wrap = 1; wrap <= WRAP_GROUPS; wrap++)
      text = {text, wrap == 1 ? "" : wrap == WRAP_GROUPS ? " and " : ", ", $sformatf("%0d", wrap * TILE_GROUPS - 1)};
    return text;
  endfunction

  function automatic void check_drive();
    longint data_edge;
    longint latency;
    data_edge = cycle - 1;
    if (drv_valid) begin
      if (!drive_on) begin
        if (sweep_trigger.size() == 0)
          fail($sformatf("drv_valid at edge %0d with no accepted trigger", data_edge));
        if (!drv_first)
          fail($sformatf("drive lines start at edge %0d without drv_first", data_edge));
        drive_trigger = sweep_trigger.pop_front();
        drive_plan = sweep_plan.pop_front();
        drive_cut = sweep_cut.pop_front();
        drive_on = 1'b1;
        drive_group = 0;
        wraps_checked = 0;
        drive_first_edge = data_edge;
        check_latency(data_edge - drive_trigger - trigger_to_read, drive_trigger);
      end
      if (drv_group != MAP_GROUP_BITS'(drive_group / READS) || drv_first != (drive_group == 0) || drv_last != (drive_group == BATCHES - 1))
        fail($sformatf("sweep %0d group %0d: drv_group %0d, drv_first %0d, drv_last %0d",
                       sweeps_compared + sweeps_cut, drive_group, drv_group, drv_first, drv_last));
      if (drive_group % (TILE_GROUPS * READS) == TILE_GROUPS * READS - 1) begin
        if (drv_group != MAP_GROUP_BITS'((wraps_checked + 1) * TILE_GROUPS - 1))
          fail($sformatf("sweep %0d: drv_group %0d where group %0d is due", sweeps_compared + sweeps_cut, drv_group,
                         (wraps_checked + 1) * TILE_GROUPS - 1));
        wraps_checked++;
      end
      latency = data_edge - (drive_trigger + trigger_to_read + drive_group);
      if (latency != sweep_latency)
        fail($sformatf("sweep %0d group %0d: latency %0d cycles from read to drive line, the sweep's first group's is %0d",
                       sweeps_compared + sweeps_cut, drive_group, latency, sweep_latency));
      if (!drive_cut) begin
        if (latency < latency_min)
          latency_min = latency;
        if (latency > latency_max)
          latency_max = latency;
        check_slots();
      end
      drive_group++;
      if (drive_group == BATCHES) begin
        if (drive_cut)
          fail($sformatf("plan line %0d was to be cut by a core reset, but it ran whole", drive_plan));
        if (wraps_checked != WRAP_GROUPS)
          fail($sformatf("sweep %0d: %0d of the groups %s checked", sweeps_compared + sweeps_cut, wraps_checked,
                         wrap_groups_text()));
        $display("sweep %0d: drv_group %s checked", sweeps_compared + sweeps_cut, wrap_groups_text());
        sweeps_wraps_checked++;
        if (data_edge - drive_first_edge + 1 > sweep_cycles_max)
          sweep_cycles_max = data_edge - drive_first_edge + 1;
        drive_on = 1'b0;
        sweeps_compared++;
      end
    end else begin
      if (drive_on)
        fail($sformatf("sweep %0d: drv_valid fell at group %0d", sweeps_compared + sweeps_cut, drive_group));
      if (drv_group != '0 || drv_first || drv_last || drv_slot_valid != '0 || drv_slot_time != '0 || drv_slot_src != '0)
        fail($sformatf("drive lines not 0 outside a sweep at edge %0d: group %0d first %0d last %0d valid %h time %h src %h",
                       data_edge, drv_group, drv_first, drv_last, drv_slot_valid, drv_slot_time, drv_slot_src));
      if (sweep_trigger.size() > 0 && data_edge > sweep_trigger[0] + trigger_to_read + READ_TO_DRIVE_LIMIT)
        fail($sformatf("no drv_first within %0d cycles of the first read for the trigger at edge %0d (plan line %0d), the release's latency is %0d",
                       READ_TO_DRIVE_LIMIT, sweep_trigger[0], sweep_plan[0], trigger_to_drive - trigger_to_read));
    end
  endfunction

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (ld_valid && ld_ready)
      loader_take();
    if (!rst_n)
      core_reset_edges++;
    else
      core_reset_edges = 0;

    if (!rst_n && core_reset_edges <= RESET_REACH_EDGES) begin
      // reset still on its way to every register
    end else if (!rst_n) begin
      if (ld_ready)
        fail("ld_ready is 1 while rst_n is low");
      if (drv_valid || drv_first || drv_last || drv_group != '0 || drv_slot_valid != '0 || drv_slot_time != '0 || drv_slot_src != '0)
        fail("drive lines are not 0 while rst_n is low");
    end else begin
      if ($isunknown({ld_ready, drv_valid, drv_group, drv_first, drv_last, drv_slot_valid, drv_slot_time, drv_slot_src, scan_out}))
        fail("a core output is unknown after reset");
      if (cycle - core_released_cycle <= 8 && ld_ready)
        fail("ld_ready rose within 8 cycles of the end of rst_n, before any set could reach the core");
      if ((ld_ready_low || cycle <= ld_ready_low_until) && ld_ready)
        fail($sformatf("ld_ready is 1 in the cycle before edge %0d: %s", cycle, ld_ready_low_reason));
      check_drive();
    end
  end

  // APB side checks

  always @(posedge pclk) begin
    pcycle = pcycle + 1;
    if (!presetn)
      apb_reset_edges++;
    else begin
      if (apb_reset_edges > 0)
        apb_released_pcycle = pcycle;
      apb_reset_edges = 0;
    end
    if (!presetn && apb_reset_edges > RESET_REACH_EDGES) begin
      if (apb_pready || apb_prdata != '0 || apb_pslverr)
        fail($sformatf("APB outputs while presetn is low: pready %0d prdata %h pslverr %0d", apb_pready, apb_prdata, apb_pslverr));
    end
    if (presetn && $isunknown({apb_pready, apb_prdata, apb_pslverr}))
      fail("an APB output is unknown after reset");
  end

  // In functional mode presetn is released through two synchronizer flops and a relay, so the APB
  // side stays in reset for at least the first two pclk edges after the port rises.
  int apb_release_edges = 3;

  always @(posedge pclk) begin
    if (!presetn)
      apb_release_edges = 0;
    else if (apb_release_edges < 3)
      apb_release_edges++;
    if (presetn && !test_mode && apb_release_edges <= 2 && apb_pready)
      fail($sformatf("pready is 1 at pclk edge %0d after presetn rose", apb_release_edges));
  end

  // in capture mode every destination takes rst_n itself, so the core outputs clear at once
  bit capture_checks = 1'b0;

  always @(posedge clk) begin
    if (capture_checks && test_mode && !rst_n) begin
      if (ld_ready)
        fail("ld_ready is 1 while rst_n is low in capture mode");
      if (drv_valid || drv_first || drv_last || drv_group != '0 || drv_slot_valid != '0 || drv_slot_time != '0 || drv_slot_src != '0)
        fail("drive lines are not 0 at the first edge of rst_n in capture mode");
    end
  end

  // APB master

  task automatic apb_begin(bit write, logic [11:0] address, logic [31:0] data);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 32'h0;
    apb_setup_cycle = cycle;
    apb_setup_pcycle = pcycle;
    ->apb_setup_event;
  endtask

  // the bus back to idle after a completed transfer
  task automatic apb_release();
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    apb_idle_time = $realtime;
  endtask

  task automatic apb_end(output logic [31:0] read_data, output bit slave_error, output bit aborted);
    int waits;
    read_data = '0;
    slave_error = 1'b0;
    aborted = 1'b0;
    waits = 0;
    @(posedge pclk);
    if (!presetn) begin
      aborted = 1'b1;
      return;
    end
    @(negedge pclk);
    if (!presetn) begin
      aborted = 1'b1;
      return;
    end
    apb_penable = 1'b1;
    apb_access_time = $realtime;
    forever begin
      @(posedge pclk);
      if (!presetn) begin
        aborted = 1'b1;
        return;
      end
      if (apb_pready)
        break;
      waits++;
      if (waits > APB_WAIT_LIMIT)
        fail($sformatf("APB access to %h waits for pready for over %0d cycles", apb_paddr, APB_WAIT_LIMIT));
    end
    read_data = apb_prdata;
    slave_error = apb_pslverr;
    apb_waits = waits;
    apb_done_cycle = cycle;
    apb_done_pcycle = pcycle;
    apb_done_time = $realtime;
    if (apb_paddr != REG_CONTROL && waits > 0 && pcycle - apb_released_pcycle > 8)
      fail($sformatf("APB access to %h took %0d wait states", apb_paddr, waits));
    apb_release();
  endtask

  // back-to-back accesses start on the falling edge where the last one ended
  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] data,
                            output logic [31:0] read_data, output bit slave_error, output bit aborted);
    if ($realtime != apb_idle_time)
      @(negedge pclk);
    if (!presetn) begin
      aborted = 1'b1;
      read_data = '0;
      slave_error = 1'b0;
      return;
    end
    apb_begin(write, address, data);
    apb_end(read_data, slave_error, aborted);
  endtask

  function automatic void shadow_write(logic [11:0] address, logic [31:0] data);
    if (address == REG_DEAD_TIME)
      shadow_dead_time = data & 32'h3FFF;
    else if (address == REG_BUFFER_SELECT)
      shadow_select = data & 32'h1;
    else if (address >= REG_SEED && address < REG_SEED + 12'h080) begin
      if (address[2])
        shadow_seed_hi[address[6:3]] = data;
      else
        shadow_seed_lo[address[6:3]] = data;
    end
  endfunction

  function automatic void shadow_clear();
    shadow_dead_time = '0;
    shadow_select = '0;
    foreach (shadow_seed_lo[g]) begin
      shadow_seed_lo[g] = '0;
      shadow_seed_hi[g] = '0;
    end
  endfunction

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] read_data;
    bit slave_error;
    bit aborted;
    apb_access(1'b1, address, data, read_data, slave_error, aborted);
    if (aborted)
      fail($sformatf("APB write to %h cut by presetn", address));
    if (slave_error)
      fail($sformatf("pslverr on the write to %h", address));
    shadow_write(address, data);
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data);
    bit slave_error;
    bit aborted;
    apb_access(1'b0, address, 32'h0, data, slave_error, aborted);
    if (aborted)
      fail($sformatf("APB read of %h cut by presetn", address));
    if (slave_error)
      fail($sformatf("pslverr on the read of %h", address));
  endtask

  task automatic apb_expect(logic [11:0] address, logic [31:0] value, logic [31:0] mask, string what);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) != (value & mask))
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data, value, mask));
  endtask

  task automatic status_expect(logic [31:0] value, logic [31:0] mask, string what);
    repeat (STATUS_AGE_PCLK)
      @(posedge pclk);
    apb_expect(REG_STATUS, value, mask, what);
  endtask

  function automatic logic [31:0] status_word(bit front, bit back_full, bit pending, bit sweeping, bit core_ready,
                                              int load_count);
    logic [31:0] word;
    word = STATUS_LOAD_COUNT & (32'(load_count) << 16);
    word[4:0] = {core_ready, sweeping, pending, back_full, front};
    return word;
  endfunction

  task automatic counters_expect(int sweeps, int commit_sweep, string what);
    repeat (STATUS_AGE_PCLK)
      @(posedge pclk);
    apb_expect(REG_SWEEP_COUNT, 32'(sweeps), 32'hFFFF, {what, ": SWEEP_COUNT"});
    apb_expect(REG_COMMIT_SWEEP, 32'(commit_sweep), 32'hFFFF, {what, ": COMMIT_SWEEP"});
  endtask

  task automatic wait_core_ready(string what);
    logic [31:0] data;
    int polls;
    repeat (STATUS_AGE_PCLK)
      @(posedge pclk);
    polls = 0;
    do begin
      apb_read(REG_STATUS, data);
      polls++;
      if (polls > 400)
        fail({"CORE_READY stays 0: ", what});
    end while (!data[4]);
  endtask

  // register sets

  function automatic logic [11:0] seed_address(int g, bit high);
    return REG_SEED + 12'(8 * g) + (high ? 12'h4 : 12'h0);
  endfunction

  function automatic logic [31:0] set_register(int config_index, int register);
    logic [63:0] seed;
    if (register < 32) begin
      seed = config_value(config_index, register / 2);
      return register[0] ? seed[63:32] : seed[31:0];
    end
    if (register == 32)
      return 32'(config_value(config_index, 16));
    return 32'(config_value(config_index, 17));
  endfunction

  function automatic logic [11:0] register_address(int register);
    if (register < 32)
      return seed_address(register / 2, register[0]);
    return register == 32 ? REG_DEAD_TIME : REG_BUFFER_SELECT;
  endfunction

  function automatic logic [31:0] shadow_of(int register);
    if (register < 32)
      return register[0] ? shadow_seed_hi[register / 2] : shadow_seed_lo[register / 2];
    return register == 32 ? shadow_dead_time : shadow_select;
  endfunction

  task automatic write_set(int config_index, bit every = 1'b0);
    for (int register = 0; register < 34; register++) begin
      if (every || shadow_of(register) != set_register(config_index, register))
        apb_write(register_address(register), set_register(config_index, register));
    end
  endtask

  // seeds and dead time in random order at random cycles between two edges
  task automatic write_set_spread(int config_index, longint from_cycle, longint to_cycle, bit with_select = 1'b0,
                                  int count = 0);
    int order [34];
    int registers;
    int pick;
    int keep;
    longint at [34];
    longint swap;
    registers = with_select ? 34 : 33;
    if (count == 0)
      count = registers;
    for (int i = 0; i < 34; i++)
      order[i] = i;
    for (int i = registers - 1; i > 0; i--) begin
      pick = urandom_range(0, i);
      keep = order[i];
      order[i] = order[pick];
      order[pick] = keep;
    end
    for (int i = 0; i < count; i++)
      at[i] = from_cycle + longint'(urandom_range(0, int'(to_cycle - from_cycle)));
    for (int i = 0; i < count; i++)
      for (int j = i + 1; j < count; j++)
        if (at[j] < at[i]) begin
          swap = at[i];
          at[i] = at[j];
          at[j] = swap;
        end
    for (int i = 0; i < count; i++) begin
      wait_cycle(at[i]);
      apb_write(register_address(order[i]), set_register(config_index, order[i]));
    end
  endtask

  task automatic commit(bit core_quiet = 1'b1);
    logic [31:0] data;
    bit slave_error;
    bit aborted;
    apb_access(1'b1, REG_CONTROL, CONTROL_COMMIT, data, slave_error, aborted);
    if (aborted || slave_error)
      fail("COMMIT write failed");
    if (core_quiet && apb_done_time - apb_access_time > 64 * clk_period_ns + 8 * 20.0)
      fail($sformatf("COMMIT took %0.1f ns from its access phase, over 64 clk and 8 pclk cycles",
                     apb_done_time - apb_access_time));
    check_commit_window(apb_setup_cycle, apb_done_cycle);
  endtask

  task automatic restart_load();
    logic [31:0] data;
    bit slave_error;
    bit aborted;
    apb_access(1'b1, REG_CONTROL, CONTROL_RESTART, data, slave_error, aborted);
    if (aborted || slave_error)
      fail("LOAD_RESTART write failed");
  endtask

  // ID

  function automatic void id_check(logic [31:0] data, bit slave_error, bit aborted, string what);
    if (aborted)
      fail($sformatf("ID %s: the read was cut by presetn", what));
    if (slave_error != id_error || data != id_value)
      fail($sformatf("ID %s: reads %h with pslverr %0d, expected %h with pslverr %0d", what, data, slave_error,
                     id_value, id_error));
  endfunction

  task automatic id_expect(string what);
    logic [31:0] data;
    bit slave_error;
    bit aborted;
    apb_access(1'b0, REG_ID, 32'h0, data, slave_error, aborted);
    id_check(data, slave_error, aborted, what);
  endtask

  task automatic id_write(string what);
    logic [31:0] data;
    bit slave_error;
    bit aborted;
    apb_access(1'b1, REG_ID, 32'hFFFF_FFFF, data, slave_error, aborted);
    if (aborted || slave_error != id_error || apb_waits != 0)
      fail($sformatf("write to ID %s: pslverr %0d, expected %0d, %0d wait states", what, slave_error, id_error,
                     apb_waits));
    id_expect({what, ", after a write to it"});
  endtask

  task automatic id_after_apb_reset(string what);
    logic [31:0] data;
    bit slave_error;
    bit aborted;
    apb_reset_assert();
    apb_reset_release();
    apb_begin(1'b0, REG_ID, 32'h0);
    apb_end(data, slave_error, aborted);
    id_check(data, slave_error, aborted, what);
  endtask

  // ID read and written among other accesses while a sweep drives its batches
  task automatic id_in_traffic(string what);
    if (!drive_on)
      fail($sformatf("ID %s: no sweep is running", what));
    apb_expect(REG_DEAD_TIME, shadow_dead_time, 32'hFFFF_FFFF, {what, ": DEAD_TIME before ID"});
    id_expect(what);
    apb_expect(REG_BUFFER_SELECT, shadow_select, 32'hFFFF_FFFF, {what, ": BUFFER_SELECT between ID accesses"});
    id_write(what);
    apb_expect(REG_DEAD_TIME, shadow_dead_time, 32'hFFFF_FFFF, {what, ": DEAD_TIME after a write to ID"});
    apb_expect(seed_address(0, 1'b0), shadow_seed_lo[0], 32'hFFFF_FFFF, {what, ": SEED_LO[0] after a write to ID"});
    if (!drive_on)
      fail($sformatf("ID %s: the sweep ended before the accesses", what));
  endtask

  // resets

  task automatic start_resets();
    repeat (APB_RESET_PCLK_CYCLES + 2)
      @(negedge pclk);
    presetn = 1'b1;
    wait_cycle(cycle + 24);
    core_release_at = cycle + 1;
    wait_cycle(cycle + 2);
    wait_core_ready("after the first reset");
  endtask

  task automatic core_reset_pulse(longint at_cycle);
    core_reset_at = at_cycle;
    core_release_at = at_cycle + CORE_RESET_CYCLES;
    wait_cycle(at_cycle + CORE_RESET_CYCLES + 1);
  endtask

  // presetn falls a little after a falling pclk edge, so it never meets the master's own edges
  task automatic apb_reset_assert();
    #1;
    presetn = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    apb_resets++;
    shadow_clear();
  endtask

  task automatic apb_reset_release();
    repeat (APB_RESET_PCLK_CYCLES)
      @(negedge pclk);
    #1;
    presetn = 1'b1;
  endtask

  // the first access after presetn starts in the cycle in which it ends
  task automatic apb_reset_then(bit write, logic [11:0] address, logic [31:0] data, logic [31:0] expected);
    logic [31:0] read_data;
    bit slave_error;
    bit aborted;
    apb_reset_assert();
    apb_reset_release();
    apb_begin(write, address, data);
    apb_end(read_data, slave_error, aborted);
    if (aborted || slave_error)
      fail($sformatf("first access to %h after presetn failed", address));
    if (!write && read_data != expected)
      fail($sformatf("first read of %h after presetn gives %h, expected %h", address, read_data, expected));
    if (address == REG_CONTROL && write)
      check_commit_window(apb_setup_cycle, apb_done_cycle);
  endtask

  // Both resets at their minimum lengths, presetn falling lead clk cycles after rst_n (before it if lead is
  // negative), with a trigger in the first cycle after rst_n and an APB read in the first cycle after presetn.
  task automatic both_resets(longint core_at, int lead);
    logic [31:0] data;
    bit slave_error;
    bit aborted;
    if (cycle >= core_at || cycle >= core_at + lead)
      fail($sformatf("both resets at cycle %0d with presetn %0d cycles later are already due", core_at, lead));
    core_reset_at = core_at;
    core_release_at = core_at + CORE_RESET_CYCLES;
    schedule_drop(core_at + CORE_RESET_CYCLES + 1);
    wait_cycle(core_at + lead);
    @(negedge pclk);
    writes_stop = 1'b1;
    apb_reset_assert();
    apb_reset_release();
    apb_begin(1'b0, REG_DEAD_TIME, 32'h0);
    apb_end(data, slave_error, aborted);
    if (aborted || slave_error || data != 32'h0)
      fail($sformatf("first read after presetn with rst_n %0d cycles ahead: pslverr %0d, data %h", lead,
                     slave_error, data));
    wait_cycle(core_at + CORE_RESET_CYCLES + 1);
  endtask

  // runs

  task automatic prologue(int map_index, int config_index);
    load(map_index, 0, LOAD_WORDS);
    load_wait("first map");
    write_set(config_index, 1'b1);
    commit();
  endtask

  task automatic run_workload();
    longint start;
    longint base;
    int configs [12];
    int maps [12];
    start_resets();
    prologue(0, 1);
    for (int i = 0; i < 12; i++) begin
      configs[i] = i == 0 ? 1 : i == 5 ? 2 : i == 10 ? 3 : NO_CONFIG;
      maps[i] = i < 5 ? 0 : i < 10 ? 1 : 2;
    end
    start = cycle + 4;
    for (int i = 0; i < 12; i++)
      schedule_sweep(start + SWEEP_PERIOD * i, maps[i], configs[i]);
    base = words_taken;
    load(1, 0, LOAD_WORDS);
    load(2, 0, LOAD_WORDS);
    load(3, 0, LOAD_WORDS);

    wait_cycle(start + SWEEP_PERIOD + 10);
    write_set(2);
    id_in_traffic("in sweep 1 after the writes of set 2");
    wait_cycle(start + SWEEP_PERIOD * 4 + 150);
    if (words_taken < base + LOAD_WORDS)
      fail("map 1 is not loaded by the middle of sweep 4");
    commit();
    status_expect(status_word(1, 1, 1, 1, 1, LOAD_WORDS), STATUS_ALL, "sweep 4 with map 1 loaded and set 2 pending");

    wait_cycle(start + SWEEP_PERIOD * 5 + 60);
    status_expect(status_word(0, 0, 0, 1, 1, 0), STATUS_ALL & ~STATUS_LOAD_COUNT, "sweep 5 after the swap");
    counters_expect(6, 6, "sweep 5");
    write_set(3);
    wait_cycle(start + SWEEP_PERIOD * 9 + 150);
    if (words_taken < base + 2 * LOAD_WORDS)
      fail("map 2 is not loaded by the middle of sweep 9");
    commit();

    wait_cycle(start + SWEEP_PERIOD * 11 + sweep_done);
    load_stop();
    counters_expect(12, 11, "after sweep 11");
    apb_expect(REG_DROPPED, 32'h0, 32'hFFFF, "no trigger dropped");
  endtask

  task automatic run_deadtime();
    start_resets();
    prologue(0, 1);
    sweep_now(0, 1);
    for (int config_index = 2; config_index <= 6; config_index++) begin
      write_set(config_index);
      commit();
      sweep_now(0, config_index);
    end
    load(1, 0, LOAD_WORDS);
    load_wait("map 1");
    for (int config_index = 7; config_index <= 8; config_index++) begin
      write_set(config_index);
      commit();
      sweep_now(1, config_index);
    end
    sweep_now(1, NO_CONFIG);
    counters_expect(9, 8, "after the last sweep");
  endtask

  // select commit after a part of a load, with the next word offered and refused
  task automatic loader_offset(int map_index, int offset, int config_index, bit front, int composite);
    longint base;
    base = words_taken;
    if (offset > 0) begin
      load(map_index, 0, offset);
      load_wait($sformatf("%0d words of map %0d", offset, map_index));
    end
    write_set(config_index);
    commit();
    load(map_index, offset % LOAD_WORDS, 1);
    hold_ready_low(1'b1, $sformatf("commit after %0d words selects the back buffer", offset));
    status_expect(status_word(front, offset == LOAD_WORDS, 1, 0, 1, offset), STATUS_ALL,
                  $sformatf("commit after %0d words", offset));
    wait_cycle(cycle + 200);
    load_stop();
    wait_cycle(cycle + 2);
    if (words_taken != base + offset)
      fail($sformatf("loader took %0d words after a commit at %0d", words_taken - base - offset, offset));
    sweep_now(composite, config_index);
  endtask

  task automatic run_loader();
    longint base;
    longint taken;
    start_resets();

    load(0, 0, LOAD_WORDS);
    load_wait("map 0");
    hold_ready_low(1'b1, "buffer 1 is full");
    status_expect(status_word(0, 1, 1, 0, 1, LOAD_WORDS), STATUS_ALL, "full buffer before the first commit");
    write_set(1, 1'b1);
    commit();
    sweep_now(0, 1);
    load(1, 0, LOAD_WORDS);
    load_wait("map 1");
    write_set(2);
    commit();
    sweep_now(1, 2);

    // commit at offsets of a load
    loader_offset(2, 700, 3, 0, 15);
    loader_offset(3, 1, 4, 1, 16);
    loader_offset(4, LOAD_WORDS / 2 + 3, 1, 0, 17);
    loader_offset(5, LOAD_WORDS - 1, 2, 1, 18);
    loader_offset(0, 0, 3, 0, 17);

    // commit while the stream runs on
    write_set(4);
    base = words_taken;
    load(6, 0, LOAD_WORDS);
    wait_words(base + 600);
    commit();
    hold_ready_low(1'b1, "commit in a running load selects the back buffer");
    taken = words_taken - base;
    status_expect(status_word(1, taken == LOAD_WORDS, 1, 0, 1, int'(taken)), STATUS_ALL, "commit in a running load");
    if (words_taken - base != taken)
      fail("loader took words after the commit completed");
    load_stop();
    sweep_now(6, 4);

    // overlong load
    base = words_taken;
    load(7, 0, LOAD_WORDS);
    load(8, 0, LOAD_WORDS);
    wait_words(base + LOAD_WORDS);
    hold_ready_low(1'b1, "buffer full with words waiting");
    status_expect(status_word(0, 1, 0, 0, 1, LOAD_WORDS), STATUS_ALL, "overlong load");
    write_set(3);
    commit();
    wait_cycle(cycle + 100);
    if (words_taken != base + LOAD_WORDS)
      fail($sformatf("loader took words past %0d", LOAD_WORDS));
    sweep_now(7, 3);
    load_wait("map 8 after the swap");
    status_expect(status_word(1, 1, 0, 0, 1, LOAD_WORDS), STATUS_ALL, "map 8 loaded");
    write_set(4);
    commit();
    sweep_now(8, 4);

    // commit and no trigger
    load(9, 0, LOAD_WORDS);
    load_wait("map 9");
    write_set(3);
    commit();
    load(10, 0, 1);
    hold_ready_low(1'b1, "full buffer with a set pending and no trigger");
    wait_cycle(cycle + 3000);
    status_expect(status_word(0, 1, 1, 0, 1, LOAD_WORDS), STATUS_ALL, "no trigger after a full load");
    load_stop();

    // LOAD_RESTART carries the staged values across, but the pending set stays the one committed
    apb_write(REG_DEAD_TIME, shadow_dead_time ^ 32'h0000_0155);
    apb_write(REG_BUFFER_SELECT, shadow_select ^ 32'h0000_0001);
    restart_load();
    status_expect(status_word(0, 0, 1, 0, 1, 0), STATUS_ALL, "LOAD_RESTART with a set pending and others staged");
    sweep_now(9, 3);

    // restart after 100 words, the new map follows at once
    load(10, 0, 100);
    load_wait("100 words of map 10");
    restart_load();
    load(11, 0, LOAD_WORDS);
    load_wait("map 11 after the restart");
    status_expect(status_word(1, 1, 0, 0, 1, LOAD_WORDS), STATUS_ALL, "map 11 after the restart");
    write_set(4);
    commit();
    sweep_now(11, 4);

    // restart of a full buffer
    load(12, 0, LOAD_WORDS);
    load_wait("map 12");
    restart_load();
    status_expect(status_word(0, 0, 0, 0, 1, 0), STATUS_ALL, "restart of a full buffer");
    load(13, 0, LOAD_WORDS);
    load_wait("map 13 after the restart");
    write_set(3);
    commit();
    sweep_now(13, 3);

    // a set that keeps the front buffer leaves the load running
    write_set(1);
    base = words_taken;
    load(14, 0, LOAD_WORDS);
    wait_words(base + 1000);
    commit();
    load_wait("map 14 across a commit");
    status_expect(status_word(1, 1, 1, 0, 1, LOAD_WORDS), STATUS_ALL, "commit of the front buffer in a load");
    sweep_now(13, 1);
    write_set(2);
    commit();
    sweep_now(14, 2);

    counters_expect(15, 15, "after the last sweep");
    apb_expect(REG_DROPPED, 32'h0, 32'hFFFF, "no trigger dropped");
  endtask

  task automatic run_config_phase();
    longint start;
    int configs [14];
    logic [31:0] data;
    start_resets();
    prologue(0, 1);
    for (int i = 0; i < 14; i++)
      configs[i] = i == 0 ? 1 : i == 4 ? 2 : i == 5 ? 3 : i == 11 ? 5 : NO_CONFIG;
    start = cycle + 4;
    for (int i = 0; i < 14; i++)
      schedule_sweep(start + SWEEP_PERIOD * i, 0, configs[i]);

    write_set_spread(2, start + 8, start + SWEEP_PERIOD * 3 - 100);
    wait_cycle(start + SWEEP_PERIOD * 3 + urandom_range(40, 120));
    commit();
    write_set(3);
    // commit just after the trigger of a sweep that applies a set
    wait_cycle(start + SWEEP_PERIOD * 4 + urandom_range(1, 7));
    commit();
    counters_expect(5, 5, "sweep 4 with set 3 pending");

    wait_cycle(start + SWEEP_PERIOD * 5 + 40);
    counters_expect(6, 6, "sweep 5 applies set 3");
    write_set_spread(4, start + SWEEP_PERIOD * 5 + 200, start + SWEEP_PERIOD * 7);
    write_set_spread(5, start + SWEEP_PERIOD * 7 + 50, start + SWEEP_PERIOD * 10);
    wait_cycle(start + SWEEP_PERIOD * 10 + urandom_range(100, 300));
    commit();
    wait_cycle(start + SWEEP_PERIOD * 11 + 40);
    counters_expect(12, 12, "sweep 11 applies set 5");

    write_set_spread(6, start + SWEEP_PERIOD * 11 + 150, start + SWEEP_PERIOD * 13 + 300, 1'b0, 10);
    for (int register = 0; register < 34; register++) begin
      apb_read(register_address(register), data);
      if (data != shadow_of(register))
        fail($sformatf("register %h reads %h, written %h", register_address(register), data, shadow_of(register)));
      if (register == 16)
        id_in_traffic("in sweep 13 amid the read-back");
    end
    wait_cycle(start + SWEEP_PERIOD * 13 + sweep_done);
    counters_expect(14, 12, "after the last sweep");
  endtask

  // ID in a looped rst_n pulse. A COMMIT that the pulse cuts holds the bus until the core has left
  // reset, so the read then waits for it and becomes the first access after the pulse.
  int id_reads_low = 0;
  int id_reads_after = 0;

  task automatic id_in_core_reset(int pulse);
    wait (background_done || rst_n);
    if (!rst_n) begin
      id_expect($sformatf("while rst_n is low in pulse %0d", pulse));
      if (!rst_n)
        id_reads_low++;
      else
        id_reads_after++;
    end else begin
      wait (background_done);
      id_expect($sformatf("after the COMMIT held over pulse %0d", pulse));
      id_reads_after++;
    end
  endtask

  task automatic run_reset_core();
    longint trigger;
    longint reset_cycle;
    longint commit_cycles;
    int offsets;
    int offset;
    start_resets();
    prologue(0, 1);
    sweep_now(0, 1);

    // reset in mid sweep and mid load with set 2 staged
    write_set(2);
    trigger = cycle + 4;
    schedule_sweep(trigger, 0, NO_CONFIG, 1'b1);
    load(1, 0, LOAD_WORDS);
    reset_cycle = trigger + 250;
    core_reset_at = reset_cycle;
    core_release_at = reset_cycle + CORE_RESET_CYCLES;
    schedule_drop(reset_cycle + CORE_RESET_CYCLES + 1);
    schedule_drop(reset_cycle + CORE_RESET_CYCLES + 10);
    wait_cycle(reset_cycle);
    load_stop();
    load(1, 0, LOAD_WORDS, reset_cycle + CORE_RESET_CYCLES);
    hold_ready_low(1'b1, "after rst_n with a set pending that selects the back buffer");
    wait_cycle(reset_cycle + 2);
    apb_expect(REG_DEAD_TIME, 32'd700, 32'hFFFF_FFFF, "APB register read while rst_n is low");
    id_expect("while rst_n is low");
    if (rst_n)
      fail("the ID read meant for rst_n low ended after rst_n rose");
    wait_cycle(reset_cycle + CORE_RESET_CYCLES + 1);
    id_expect("in the first access after rst_n");
    wait_core_ready("after rst_n in mid sweep");
    status_expect(status_word(0, 0, 1, 0, 1, 0), STATUS_ALL, "refresh after rst_n");
    counters_expect(0, 0, "after rst_n");
    // the trigger in the first cycle meets logic still in reset, the one 10 cycles later an unconfigured core
    apb_expect(REG_DROPPED, 32'h1, 32'hFFFF, "one trigger ignored and one dropped after rst_n");
    sweep_now(0, 2);
    load_wait("map 1 after the reset");
    counters_expect(1, 1, "first sweep after rst_n");
    write_set(3);
    commit();
    sweep_now(1, 3);

    // reset at every clk offset of a commit
    write_set(4);
    commit();
    commit_cycles = apb_done_cycle - apb_setup_cycle;
    $display("commit takes %0d clk cycles", commit_cycles);
    sweep_now(1, 4);
    offsets = int'(commit_cycles) + 3;
    if (offsets > RESET_CORE_ITERATIONS)
      fail($sformatf("a commit takes %0d cycles, more offsets than the %0d resets of the case", commit_cycles,
                     RESET_CORE_ITERATIONS));
    for (int i = 0; i < RESET_CORE_ITERATIONS; i++) begin
      offset = i % offsets;
      write_set(5 + i);
      background_done = 1'b0;
      fork
        begin
          commit(1'b0);
          background_done = 1'b1;
        end
      join_none
      @(apb_setup_event);
      @(driven);
      wait_cycle(cycle + offset);
      reset_cycle = cycle + 1;
      core_reset_at = reset_cycle;
      core_release_at = reset_cycle + CORE_RESET_CYCLES;
      schedule_drop(reset_cycle + CORE_RESET_CYCLES + 1);
      wait_cycle(reset_cycle);
      load(0, 0, i % 8 == 3 ? LOAD_WORDS : 1, reset_cycle + CORE_RESET_CYCLES);
      id_in_core_reset(i);
      wait (background_done);
      wait_core_ready($sformatf("reset %0d at offset %0d", i, offset));
      if (i % 8 == 3)
        load_wait("map 0 again after the reset");
      sweep_now(1, 5 + i);
      load_stop();
      counters_expect(1, 1, $sformatf("sweep after reset %0d", i));
    end
    $display("ID read while rst_n is low in %0d of %0d looped pulses, first after the pulse in %0d", id_reads_low,
             RESET_CORE_ITERATIONS, id_reads_after);
    if (id_reads_low + id_reads_after != RESET_CORE_ITERATIONS)
      fail($sformatf("ID was read in %0d of the %0d looped pulses", id_reads_low + id_reads_after,
                     RESET_CORE_ITERATIONS));
    if (id_reads_low == 0)
      fail("no looped pulse had an ID read while rst_n was low");
  endtask

  task automatic run_reset_apb();
    longint start;
    longint commit_pclk;
    int offsets;
    int offset;
    bit stop_writes;
    start_resets();
    prologue(0, 1);
    sweep_now(0, 1);
    load(1, 0, LOAD_WORDS);
    load_wait("map 1");
    write_set(2);
    commit();
    sweep_now(1, 2);

    // presetn in mid sweep, mid load and mid writes
    start = cycle + 4;
    schedule_sweep(start, 1, NO_CONFIG);
    schedule_sweep(start + SWEEP_PERIOD, 1, NO_CONFIG);
    schedule_sweep(start + 2 * SWEEP_PERIOD, 1, 0);
    load(2, 0, LOAD_WORDS);
    stop_writes = 1'b0;
    fork
      begin
        for (int register = 0; register < 34 && !stop_writes; register++) begin
          logic [31:0] read_data;
          bit slave_error;
          bit aborted;
          wait_cycle(cycle + urandom_range(5, 25));
          if (stop_writes)
            break;
          apb_access(1'b1, register_address(register), set_register(3, register), read_data, slave_error, aborted);
          if (aborted)
            break;
          shadow_write(register_address(register), set_register(3, register));
        end
      end
      begin
        wait_cycle(start + SWEEP_PERIOD + 100);
        @(negedge pclk);
        stop_writes = 1'b1;
        apb_reset_then(1'b1, REG_CONTROL, CONTROL_COMMIT, 32'h0);
      end
    join
    apb_expect(REG_DEAD_TIME, 32'h0, 32'hFFFF_FFFF, "DEAD_TIME after presetn");
    apb_expect(REG_BUFFER_SELECT, 32'h0, 32'hFFFF_FFFF, "BUFFER_SELECT after presetn");
    apb_expect(seed_address(5, 1'b0), 32'h0, 32'hFFFF_FFFF, "SEED_LO[5] after presetn");
    apb_expect(seed_address(15, 1'b1), 32'h0, 32'hFFFF_FFFF, "SEED_HI[15] after presetn");
    wait_cycle(start + 2 * SWEEP_PERIOD + sweep_done);
    load_wait("map 2 across presetn");
    counters_expect(5, 5, "after the sweep that applies the reset values");
    write_set(4);
    commit();
    sweep_now(2, 4);

    // presetn at every pclk offset of a commit
    commit();
    commit_pclk = apb_done_pcycle - apb_setup_pcycle;
    $display("commit takes %0d pclk cycles", commit_pclk);
    sweep_now(2, 4);
    offsets = int'(commit_pclk) + 3;
    if (offsets > RESET_APB_ITERATIONS)
      fail($sformatf("a commit takes %0d pclk cycles, more offsets than the %0d resets of the case", commit_pclk,
                     RESET_APB_ITERATIONS));
    for (int i = 0; i < RESET_APB_ITERATIONS; i++) begin
      offset = i % offsets;
      write_set(5 + i);
      background_done = 1'b0;
      fork
        begin
          logic [31:0] read_data;
          bit slave_error;
          bit aborted;
          apb_access(1'b1, REG_CONTROL, CONTROL_COMMIT, read_data, slave_error, aborted);
          if (slave_error)
            fail("pslverr on a COMMIT");
          background_done = 1'b1;
        end
      join_none
      @(apb_setup_event);
      repeat (offset)
        @(negedge pclk);
      if (i % 2 == 0)
        apb_reset_then(1'b1, REG_CONTROL, CONTROL_COMMIT, 32'h0);
      else begin
        apb_reset_then(1'b0, REG_DEAD_TIME, 32'h0, 32'h0);
        repeat (200)
          @(posedge pclk);
        status_expect(STATUS_PENDING | STATUS_CORE_READY, STATUS_PENDING | STATUS_CORE_READY,
                      "refresh after presetn");
      end
      wait (background_done);
      sweep_now(1, 0);
      counters_expect(8 + i, 8 + i, $sformatf("sweep after presetn %0d at offset %0d", i, offset));
    end

    // presetn with the core idle, ID read in the first cycle after it
    @(negedge pclk);
    id_after_apb_reset("in the first access after presetn");
    apb_expect(REG_DEAD_TIME, 32'h0, 32'hFFFF_FFFF, "DEAD_TIME after presetn with ID read first");
    write_set(4);
    commit();
    sweep_now(2, 4);
  endtask

  // refresh after resets

  task automatic front_expect(bit front, string what);
    logic [31:0] data;
    repeat (STATUS_AGE_PCLK)
      @(posedge pclk);
    apb_read(REG_STATUS, data);
    if (data[0] != front)
      fail($sformatf("%s: FRONT %0d, expected %0d", what, data[0], front));
  endtask

  // BUFFER_SELECT written while a long rst_n is low must reach the refresh that follows it
  task automatic select_in_core_reset(bit select, int write_cycles);
    longint reset_cycle;
    string what;
    what = $sformatf("refresh after rst_n, BUFFER_SELECT %0d written %0d cycles into a %0d-cycle reset", select,
                     write_cycles, REFRESH_RESET_CYCLES);
    reset_cycle = cycle + 4;
    core_reset_at = reset_cycle;
    core_release_at = reset_cycle + REFRESH_RESET_CYCLES;
    wait_cycle(reset_cycle + write_cycles);
    apb_write(REG_BUFFER_SELECT, 32'(select));
    if (rst_n || apb_waits != 0)
      fail($sformatf("%s: the write ended with rst_n %0d after %0d wait states", what, rst_n, apb_waits));
    wait_cycle(reset_cycle + REFRESH_RESET_CYCLES + 1);
    wait_core_ready(what);
    sweep_now(0, select ? 1 : 2);
    front_expect(select, what);
  endtask

  // The access phase of a transfer whose setup phase ended while presetn was low. The slave takes it
  // up once out of reset, so the bus is held across the release.
  task automatic apb_end_across_reset();
    int waits;
    @(negedge pclk);
    apb_penable = 1'b1;
    apb_access_time = $realtime;
    waits = 0;
    do begin
      @(posedge pclk);
      waits++;
      if (waits > APB_WAIT_LIMIT)
        fail($sformatf("APB access to %h held across presetn waits for pready", apb_paddr));
    end while (!presetn || !apb_pready);
    if (apb_pslverr)
      fail($sformatf("pslverr on the access to %h held across presetn", apb_paddr));
    apb_done_cycle = cycle;
    apb_done_pcycle = pcycle;
    apb_done_time = $realtime;
    apb_release();
  endtask

  // A BUFFER_SELECT write whose setup phase ends at pclk edge p + setup_edge, p being the first edge
  // after presetn rises, is staged only. The refresh must carry the reset values.
  task automatic select_after_apb_reset(int setup_edge);
    logic [31:0] read_data;
    bit slave_error;
    bit aborted;
    string what;
    what = $sformatf("refresh after presetn, BUFFER_SELECT 1 written with its setup phase ending at p%s%0d",
                     setup_edge < 0 ? "-" : "+", setup_edge < 0 ? -setup_edge : setup_edge);
    @(negedge pclk);
    apb_reset_assert();
    fork
      apb_reset_release();
      begin
        repeat (APB_RESET_PCLK_CYCLES + setup_edge)
          @(negedge pclk);
        apb_begin(1'b1, REG_BUFFER_SELECT, 32'h1);
        if (setup_edge < 0)
          apb_end_across_reset();
        else begin
          apb_end(read_data, slave_error, aborted);
          if (aborted || slave_error)
            fail($sformatf("%s: the write failed", what));
        end
      end
    join
    shadow_write(REG_BUFFER_SELECT, 32'h1);
    wait_cycle(apb_done_cycle + REFRESH_TRIGGER_GAP);
    sweep_now(0, 0);
    front_expect(1'b0, what);
  endtask

  // Both resets, rst_n ending last: presetn falls and rst_n two clk cycles later; presetn ends after its
  // minimum length, and BUFFER_SELECT 1 is written halfway through a 256-cycle rst_n. The refresh carries the
  // APB registers as they are when rst_n ends, the write with them.
  task automatic select_in_both_resets();
    longint reset_cycle;
    string what;
    what = $sformatf("refresh after both resets, rst_n ending last, BUFFER_SELECT 1 written %0d cycles into a %0d-cycle rst_n",
                     REFRESH_RESET_CYCLES / 2, REFRESH_RESET_CYCLES);
    @(negedge pclk);
    apb_reset_assert();
    reset_cycle = cycle + 2;
    core_reset_at = reset_cycle;
    core_release_at = reset_cycle + REFRESH_RESET_CYCLES;
    apb_reset_release();
    wait_cycle(reset_cycle + REFRESH_RESET_CYCLES / 2);
    apb_write(REG_BUFFER_SELECT, 32'h1);
    if (rst_n || !presetn)
      fail($sformatf("%s: the write ended with rst_n %0d and presetn %0d", what, rst_n, presetn));
    wait_cycle(reset_cycle + REFRESH_RESET_CYCLES + 1);
    wait_core_ready(what);
    sweep_now(0, REFRESH_SELECT_ONLY_SET);
    front_expect(1'b1, what);
  endtask

  // Both resets, presetn ending last by lead_ps: rst_n rises 0.3 ns after a rising clk edge, presetn lead_ps
  // later, and the first rising pclk edge after it, p, comes as soon as the clocks allow, but at least
  // REFRESH_BOTH_GAP_MIN_NS and at most _MAX_NS after presetn. A BUFFER_SELECT write whose setup phase ends at p + setup_edge is staged only, since presetn
  // ended last, so the refresh carries the reset set. The edges are found ahead from both clocks' periods.
  realtime pclk_rise_time = 0.0;

  always @(posedge pclk)
    pclk_rise_time = $realtime;

  task automatic select_after_both_resets(int lead_ps, int setup_edge);
    realtime lead;
    realtime start;
    realtime release_time;
    realtime p_time;
    realtime gap;
    realtime begin_time;
    int release_cycles;
    int best_cycles;
    logic [31:0] read_data;
    bit slave_error;
    bit aborted;
    string what;
    lead = lead_ps / 1000.0;
    what = $sformatf("refresh after both resets, presetn %0d ps after rst_n, BUFFER_SELECT 1 written with its setup phase ending at p%s%0d",
                     lead_ps, setup_edge < 0 ? "-" : "+", setup_edge < 0 ? -setup_edge : setup_edge);
    @(negedge pclk);
    apb_reset_assert();
    start = $realtime;
    core_reset_at = cycle + 2;
    wait_cycle(cycle + 3);
    // Of the rising clk edges at least the reset lengths on, within REFRESH_BOTH_SEARCH cycles of the first,
    // the one after which p follows presetn soonest, by at least REFRESH_BOTH_GAP_MIN_NS. The pclk edges
    // fall 0.3125 ns apart against clk at 128 MHz and 1.4284 ns apart at 140 MHz.
    @(posedge clk);
    best_cycles = 0;
    for (int cycles = 1; cycles <= REFRESH_BOTH_SEARCH_LIMIT; cycles++) begin
      realtime edge_time;
      realtime edge_p;
      realtime edge_gap;
      edge_time = $realtime + cycles * clk_period_ns;
      edge_p = pclk_rise_time;
      while (edge_p <= edge_time + 0.3 + lead)
        edge_p += 20.0;
      edge_gap = edge_p - (edge_time + 0.3 + lead);
      if (cycles < REFRESH_BOTH_CORE_CYCLES || edge_time < start + REFRESH_BOTH_APB_NS ||
          edge_p + 20.0 * setup_edge - 10.0 < $realtime + 1.0 || edge_gap < REFRESH_BOTH_GAP_MIN_NS)
        continue;
      if (best_cycles == 0 || edge_gap < gap - 0.001) begin
        best_cycles = cycles;
        release_time = edge_time;
        p_time = edge_p;
        gap = edge_gap;
      end
      if (best_cycles > 0 && cycles >= best_cycles + REFRESH_BOTH_SEARCH)
        break;
    end
    if (best_cycles == 0 || gap > REFRESH_BOTH_GAP_MAX_NS)
      fail($sformatf("%s: no clk edge found for the reset ends", what));
    release_cycles = best_cycles;
    begin_time = p_time + 20.0 * setup_edge - 10.0;
    fork
      begin
        repeat (release_cycles)
          @(posedge clk);
        if ($realtime < release_time - 0.01 || $realtime > release_time + 0.01)
          fail($sformatf("%s: the clk edge came at %0.3f ns, expected at %0.3f", what, $realtime, release_time));
        #0.3;
        rst_n = 1'b1;
        core_released_cycle = cycle;
        #(lead);
        presetn = 1'b1;
      end
      begin
        #(begin_time - $realtime - 0.5);
        @(negedge pclk);
        if ($realtime + 10.0 < p_time + 20.0 * setup_edge - 0.01 || $realtime + 10.0 > p_time + 20.0 * setup_edge + 0.01)
          fail($sformatf("%s: the setup phase ends at %0.3f ns, not at p %0.3f", what, $realtime + 10.0, p_time));
        apb_begin(1'b1, REG_BUFFER_SELECT, 32'h1);
        if (setup_edge < 0)
          apb_end_across_reset();
        else begin
          apb_end(read_data, slave_error, aborted);
          if (aborted || slave_error)
            fail($sformatf("%s: the write failed", what));
        end
      end
    join
    shadow_write(REG_BUFFER_SELECT, 32'h1);
    wait_cycle(apb_done_cycle + REFRESH_TRIGGER_GAP);
    sweep_now(0, 0);
    front_expect(1'b0, what);
  endtask

  // A COMMIT cut by a minimum rst_n pulse that falls offset clk cycles after the write's access phase
  // starts. The write must complete with the set pending, so a trigger at the second clk edge after it
  // is accepted, and a STATUS read 12 pclk cycles after it shows PENDING unless that trigger took the set.
  // Without the trigger the set stays pending until the next COMMIT replaces it.
  task automatic commit_cut_by_core_reset(int config_index, int offset, bit early_trigger);
    realtime setup_time;
    longint trigger;
    logic [31:0] data;
    string what;
    what = $sformatf("COMMIT cut by rst_n %0d cycles into its access phase, %s", offset,
                     early_trigger ? "trigger at the second clk edge after it completes" : "no trigger");
    write_set(config_index, 1'b1);
    background_done = 1'b0;
    fork
      begin
        commit(1'b0);
        background_done = 1'b1;
      end
    join_none
    @(apb_setup_event);
    setup_time = $realtime;
    @(posedge pclk);
    core_reset_at = cycle + offset;
    core_release_at = cycle + offset + CORE_RESET_CYCLES;
    wait (apb_done_time > setup_time);
    if (core_release_at >= 0 || cycle <= core_released_cycle)
      fail($sformatf("%s: the write completed before rst_n ended", what));

    if (early_trigger) begin
      trigger = apb_done_cycle + 2;
      schedule_sweep(trigger, 0, config_index);
      wait_cycle(trigger + trigger_to_drive + 1);
      if (!drive_on)
        fail($sformatf("%s: the trigger sampled at edge %0d, %0d after the write completed, is not accepted",
                       what, trigger, trigger - apb_done_cycle));
    end
    wait (background_done);
    wait (pcycle >= apb_done_pcycle + REFRESH_STATUS_PCLK);
    apb_read(REG_STATUS, data);
    // with the early trigger the snapshot may fall before or after its accept
    if (!data[4] || !(data[2] || (early_trigger && data[3])))
      fail($sformatf("%s: STATUS %0d pclk cycles after the write completed has PENDING %0d, SWEEPING %0d and CORE_READY %0d, expected PENDING %s and CORE_READY 1",
                     what, REFRESH_STATUS_PCLK, data[2], data[3], data[4], early_trigger ? "or SWEEPING" : "1"));

    if (early_trigger) begin
      wait_cycle(trigger + sweep_done);
      counters_expect(1, 1, what);
      apb_expect(REG_DROPPED, 32'h0, 32'hFFFF, {what, ": DROPPED_TRIGGERS"});
    end
  endtask

  // it may follow another run in the same simulation
  task automatic run_reset_refresh();
    int config_index;
    resets_down();
    start_resets();
    prologue(0, 1);
    sweep_now(0, 1);

    // map 0 in both buffers, so that sets differing in the select alone give the same slots
    load(0, 0, LOAD_WORDS);
    load_wait("map 0 into buffer 0");
    write_set(2);
    commit();
    sweep_now(0, 2);

    // writes late in a long rst_n
    foreach (REFRESH_WRITE_CYCLES[i])
      select_in_core_reset(i % 2 == 0, REFRESH_WRITE_CYCLES[i]);

    // writes in the first cycles after presetn
    foreach (REFRESH_SETUP_EDGES[i])
      select_after_apb_reset(REFRESH_SETUP_EDGES[i]);

    // a write between the ends of both resets, rst_n ending last
    select_in_both_resets();

    // writes in the first cycles after both resets, presetn ending a little after rst_n
    foreach (REFRESH_BOTH_LEADS_PS[i])
      foreach (REFRESH_BOTH_SETUP_EDGES[j])
        select_after_both_resets(REFRESH_BOTH_LEADS_PS[i], REFRESH_BOTH_SETUP_EDGES[j]);
    apb_write(REG_BUFFER_SELECT, 32'h0);

    // COMMIT cut by rst_n near its acknowledge, each offset with and without an early trigger
    config_index = 3;
    for (int offset = REFRESH_CUT_FIRST; offset <= REFRESH_CUT_LAST; offset++) begin
      commit_cut_by_core_reset(config_index, offset, 1'b0);
      commit_cut_by_core_reset(config_index + 1, offset, 1'b1);
      config_index += 2;
    end
  endtask

  task automatic run_reset_both_random();
    longint start;
    longint base;
    longint trigger;
    longint reset_cycle;
    longint commit_cycles;
    int offsets;
    int offset;
    int lead;
    // both resets fell at time 0 on random register values and last exactly their minimum lengths
    core_release_at = CORE_RESET_CYCLES;
    #(APB_RESET_PCLK_CYCLES * 20.0);
    presetn = 1'b1;
    wait_cycle(CORE_RESET_CYCLES + 2);
    id_expect("in the first access after both resets at power-on");
    wait_core_ready("after both resets");
    status_expect(status_word(0, 0, 1, 0, 1, 0), STATUS_ALL, "after both resets");
    counters_expect(0, 0, "after both resets");
    apb_expect(REG_DROPPED, 32'h0, 32'hFFFF, "after both resets");
    for (int register = 0; register < 34; register++)
      apb_expect(register_address(register), 32'h0, 32'hFFFF_FFFF, "register after both resets");

    prologue(0, 1);
    start = cycle + 4;
    for (int i = 0; i < 6; i++)
      schedule_sweep(start + SWEEP_PERIOD * i, i < 5 ? 0 : 1, i == 0 ? 1 : i == 5 ? 2 : NO_CONFIG);
    base = words_taken;
    load(1, 0, LOAD_WORDS);
    wait_cycle(start + SWEEP_PERIOD + 10);
    write_set(2);
    wait_cycle(start + SWEEP_PERIOD * 4 + 150);
    if (words_taken < base + LOAD_WORDS)
      fail("map 1 is not loaded by the middle of sweep 4");
    commit();
    commit_cycles = apb_done_cycle - apb_setup_cycle;
    $display("commit takes %0d clk cycles", commit_cycles);
    wait_cycle(start + SWEEP_PERIOD * 5 + sweep_done);
    counters_expect(6, 6, "after the last sweep");

    // both resets with random overlap in mid sweep, mid load and mid register writes
    trigger = cycle + 4;
    schedule_sweep(trigger, 1, NO_CONFIG, 1'b1);
    load(0, 0, LOAD_WORDS);
    reset_cycle = trigger + 200;
    lead = urandom_range(-RESET_BOTH_LEAD, RESET_BOTH_LAG);
    $display("both resets in mid sweep, presetn %0d clk cycles after rst_n", lead);
    writes_stop = 1'b0;
    fork
      begin
        for (int register = 0; register < 34 && !writes_stop; register++) begin
          logic [31:0] read_data;
          bit slave_error;
          bit aborted;
          wait_cycle(cycle + urandom_range(5, 25));
          if (writes_stop)
            break;
          apb_access(1'b1, register_address(register), set_register(3, register), read_data, slave_error, aborted);
          if (aborted)
            break;
          shadow_write(register_address(register), set_register(3, register));
        end
      end
      begin
        wait_cycle(reset_cycle);
        load_stop();
        load(0, 0, LOAD_WORDS, reset_cycle + CORE_RESET_CYCLES);
      end
      begin
        wait_cycle(reset_cycle - RESET_BOTH_LEAD - 1);
        both_resets(reset_cycle, lead);
      end
    join
    id_expect("after both resets in mid sweep");
    wait_core_ready("after both resets in mid sweep");
    load_wait("map 0 after both resets");
    status_expect(status_word(0, 1, 1, 0, 1, LOAD_WORDS), STATUS_ALL, "reset set pending after both resets");
    counters_expect(0, 0, "after both resets in mid sweep");
    apb_expect(REG_DROPPED, 32'h0, 32'hFFFF, "trigger in the first cycle after rst_n is ignored");
    for (int register = 0; register < 34; register++)
      apb_expect(register_address(register), 32'h0, 32'hFFFF_FFFF, "register after both resets in mid sweep");
    sweep_now(1, 0);
    counters_expect(1, 1, "first sweep after both resets");

    // Both resets at every clk offset of a commit, with random overlap. Every second command also restarts
    // the load, which changes no outcome, because rst_n clears the count.
    offsets = int'(commit_cycles) + 3;
    if (offsets > RESET_BOTH_ITERATIONS)
      fail($sformatf("a commit takes %0d cycles, more offsets than the %0d resets of the case", commit_cycles,
                     RESET_BOTH_ITERATIONS));
    for (int i = 0; i < RESET_BOTH_ITERATIONS; i++) begin
      offset = i % offsets;
      write_set(4 + i);
      background_done = 1'b0;
      fork
        begin
          logic [31:0] read_data;
          bit slave_error;
          bit aborted;
          apb_access(1'b1, REG_CONTROL, i % 2 == 1 ? CONTROL_COMMIT | CONTROL_RESTART : CONTROL_COMMIT, read_data,
                     slave_error, aborted);
          if (slave_error)
            fail("pslverr on a COMMIT");
          background_done = 1'b1;
        end
      join_none
      @(apb_setup_event);
      @(driven);
      lead = urandom_range(offset < RESET_BOTH_LEAD ? -offset : -RESET_BOTH_LEAD, RESET_BOTH_LAG);
      both_resets(cycle + 1 + offset, lead);
      wait (background_done);
      wait_core_ready($sformatf("both resets %0d at offset %0d, presetn %0d cycles after rst_n", i, offset, lead));
      status_expect(status_word(0, 0, 1, 0, 1, 0), STATUS_ALL,
                    $sformatf("both resets %0d at offset %0d, presetn %0d cycles after rst_n", i, offset, lead));
      apb_expect(REG_DEAD_TIME, 32'h0, 32'hFFFF_FFFF, "DEAD_TIME after both resets");
      sweep_now(1, 0);
      counters_expect(1, 1, $sformatf("sweep after both resets %0d at offset %0d", i, offset));
      apb_expect(REG_DROPPED, 32'h0, 32'hFFFF, "no trigger counted after both resets");
    end
  endtask

  task automatic run_random();
    longint trigger;
    start_resets();
    prologue(0, 1);
    sweep_now(0, 1);
    for (int k = 1; k <= 4; k++) begin
      load(k, 0, LOAD_WORDS);
      load_wait($sformatf("map %0d", k));
      write_set(1 + k);
      commit();
      trigger = cycle + urandom_range(2, 60);
      schedule_sweep(trigger, k, 1 + k);
      schedule_sweep(trigger + SWEEP_PERIOD + urandom_range(0, 300), k, NO_CONFIG);
      wait_cycle(last_trigger() + sweep_done);
    end
    counters_expect(9, 8, "after the last sweep");
  endtask

  task automatic run_triggers();
    longint start;
    longint pulse;
    longint reset_cycle;
    // the core leaves reset, but with presetn held it gets no set, so every trigger is dropped
    wait_cycle(cycle + 24);
    core_release_at = cycle + 1;
    hold_ready_low(1'b1, "no set has reached the core");
    wait_cycle(cycle + 12);
    hold_trigger_from = cycle + 2;
    hold_trigger_to = hold_trigger_from + UNCONFIGURED_TRIGGERS - 1;
    wait_cycle(hold_trigger_to + 2);
    hold_trigger_from = -1;
    hold_trigger_to = -1;
    wait_cycle(cycle + 30);
    @(negedge pclk);
    presetn = 1'b1;
    hold_ready_low(1'b0, "");
    wait_core_ready("after presetn");
    apb_expect(REG_DROPPED, DROPPED_SATURATED, 32'hFFFF, "DROPPED_TRIGGERS saturates");
    counters_expect(0, 0, "no sweep yet");

    prologue(0, 1);
    start = cycle + 4;
    schedule_sweep(start, 0, 1);
    schedule_drop(start + 1);
    schedule_drop(start + 2);
    schedule_drop(start + 255);
    schedule_drop(start + SWEEP_PERIOD - 1);
    schedule_sweep(start + SWEEP_PERIOD, 0, NO_CONFIG);
    schedule_sweep(start + 2 * SWEEP_PERIOD + 1, 0, NO_CONFIG);
    wait_cycle(start + 2 * SWEEP_PERIOD + 200);
    status_expect(STATUS_SWEEPING, STATUS_SWEEPING, "in the middle of a sweep");
    wait_cycle(start + 2 * SWEEP_PERIOD + 1 + sweep_done);
    status_expect(status_word(1, 0, 0, 0, 1, 0), STATUS_ALL, "idle after three sweeps");

    pulse = cycle + 4;
    schedule_sweep(pulse, 0, NO_CONFIG);
    schedule_drop(pulse + 1);
    schedule_drop(pulse + 2);
    wait_cycle(pulse + sweep_done);
    counters_expect(4, 1, "after the pulses");
    apb_expect(REG_DROPPED, DROPPED_SATURATED, 32'hFFFF, "DROPPED_TRIGGERS stays saturated");

    // rst_n clears the saturated count
    reset_cycle = cycle + 4;
    core_reset_pulse(reset_cycle);
    wait_core_ready("after rst_n with DROPPED_TRIGGERS saturated");
    counters_expect(0, 0, "after rst_n");
    apb_expect(REG_DROPPED, 32'h0, 32'hFFFF, "rst_n clears DROPPED_TRIGGERS");

    // the trigger in the first cycle is ignored, the one 10 cycles later is the first drop
    reset_cycle = cycle + 4;
    schedule_drop(reset_cycle + CORE_RESET_CYCLES + 1);
    schedule_drop(reset_cycle + CORE_RESET_CYCLES + 10);
    core_reset_pulse(reset_cycle);
    wait_core_ready("after the second rst_n");
    counters_expect(0, 0, "after the second rst_n");
    apb_expect(REG_DROPPED, 32'h1, 32'hFFFF, "first drop after rst_n");
  endtask

  task automatic run_registers();
    logic [31:0] pattern;
    logic [11:0] unmapped [8];
    logic [11:0] read_only [4];
    logic [31:0] read_data;
    bit slave_error;
    bit aborted;
    start_resets();

    // reset values
    status_expect(status_word(0, 0, 1, 0, 1, 0), STATUS_ALL, "after reset");
    apb_expect(REG_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL reads 0");
    id_expect("after reset");
    counters_expect(0, 0, "after reset");
    apb_expect(REG_DROPPED, 32'h0, 32'hFFFF_FFFF, "after reset");
    for (int register = 0; register < 34; register++)
      apb_expect(register_address(register), 32'h0, 32'hFFFF_FFFF, "register reset value");

    // widths and read-back
    apb_write(REG_DEAD_TIME, 32'hFFFF_FFFF);
    apb_expect(REG_DEAD_TIME, 32'h0000_3FFF, 32'hFFFF_FFFF, "DEAD_TIME holds 14 bits");
    apb_write(REG_DEAD_TIME, 32'h1234_5678);
    apb_expect(REG_DEAD_TIME, 32'h0000_1678, 32'hFFFF_FFFF, "DEAD_TIME holds 14 bits");
    apb_write(REG_BUFFER_SELECT, 32'hFFFF_FFFE);
    apb_expect(REG_BUFFER_SELECT, 32'h0, 32'hFFFF_FFFF, "BUFFER_SELECT holds 1 bit");
    apb_write(REG_BUFFER_SELECT, 32'h3);
    apb_expect(REG_BUFFER_SELECT, 32'h1, 32'hFFFF_FFFF, "BUFFER_SELECT holds 1 bit");
    for (int g = 0; g < 16; g++) begin
      pattern = 32'h0101_0101 * (g + 1) ^ 32'hA5C3_0F96;
      apb_write(seed_address(g, 1'b0), pattern);
      apb_write(seed_address(g, 1'b1), ~pattern);
    end
    for (int g = 0; g < 16; g++) begin
      pattern = 32'h0101_0101 * (g + 1) ^ 32'hA5C3_0F96;
      apb_expect(seed_address(g, 1'b0), pattern, 32'hFFFF_FFFF, $sformatf("SEED_LO[%0d]", g));
      apb_expect(seed_address(g, 1'b1), ~pattern, 32'hFFFF_FFFF, $sformatf("SEED_HI[%0d]", g));
    end

    // unmapped addresses
    read_only = '{REG_STATUS, REG_SWEEP_COUNT, REG_DROPPED, REG_COMMIT_SWEEP};
    unmapped = '{12'h020, 12'h005, 12'h00A, 12'h080, 12'h180, 12'h107, 12'h800, 12'hFFC};
    foreach (unmapped[i]) begin
      apb_access(1'b0, unmapped[i], 32'h0, read_data, slave_error, aborted);
      if (!slave_error || read_data != '0)
        fail($sformatf("read of unmapped %h: pslverr %0d prdata %h", unmapped[i], slave_error, read_data));
      apb_access(1'b1, unmapped[i], 32'hFFFF_FFFF, read_data, slave_error, aborted);
      if (!slave_error)
        fail($sformatf("write to unmapped %h without pslverr", unmapped[i]));
    end
    apb_expect(REG_DEAD_TIME, 32'h0000_1678, 32'hFFFF_FFFF, "DEAD_TIME after unmapped writes");
    apb_expect(REG_BUFFER_SELECT, 32'h1, 32'hFFFF_FFFF, "BUFFER_SELECT after unmapped writes");
    apb_expect(seed_address(15, 1'b1), ~(32'h0101_0101 * 16 ^ 32'hA5C3_0F96), 32'hFFFF_FFFF,
               "SEED_HI[15] after unmapped writes");
    status_expect(status_word(0, 0, 1, 0, 1, 0), STATUS_ALL, "staged writes reach nothing before a commit");

    // read-only registers and an empty CONTROL write
    foreach (read_only[i]) begin
      apb_access(1'b1, read_only[i], 32'hFFFF_FFFF, read_data, slave_error, aborted);
      if (slave_error || aborted)
        fail($sformatf("write to read-only %h gives pslverr", read_only[i]));
    end
    id_write("among the read-only registers");
    apb_expect(REG_DEAD_TIME, 32'h0000_1678, 32'hFFFF_FFFF, "DEAD_TIME after writes to read-only registers");
    apb_expect(REG_BUFFER_SELECT, 32'h1, 32'hFFFF_FFFF, "BUFFER_SELECT after writes to read-only registers");
    apb_access(1'b1, REG_CONTROL, 32'h0, read_data, slave_error, aborted);
    if (slave_error || aborted || apb_waits != 0)
      fail($sformatf("CONTROL write of 0: pslverr %0d, %0d wait states", slave_error, apb_waits));
    status_expect(status_word(0, 0, 1, 0, 1, 0), STATUS_ALL, "after writes to read-only registers and CONTROL 0");
    counters_expect(0, 0, "after writes to read-only registers");
    apb_expect(REG_DROPPED, 32'h0, 32'hFFFF_FFFF, "after writes to read-only registers");

    // sweeps of the extreme map
    prologue(0, 1);
    sweep_now(0, 1);
    for (int config_index = 2; config_index <= 3; config_index++) begin
      write_set(config_index);
      commit();
      sweep_now(0, config_index);
    end
    counters_expect(3, 3, "after the last sweep");

    // both commands in one CONTROL write
    load(0, 0, 100);
    load_wait("100 words before CONTROL 3");
    apb_write(REG_BUFFER_SELECT, 32'h0);
    apb_access(1'b1, REG_CONTROL, CONTROL_COMMIT | CONTROL_RESTART, read_data, slave_error, aborted);
    if (slave_error || aborted)
      fail("CONTROL write of both commands failed");
    load(0, 100, 1);
    hold_ready_low(1'b1, "CONTROL 3 left a swapping set pending");
    status_expect(status_word(1, 0, 1, 0, 1, 0), STATUS_ALL, "CONTROL with COMMIT and LOAD_RESTART");
    load_stop();
    hold_ready_low(1'b0, "");

    // ID in the first access after a presetn pulse, with a swapping set pending
    @(negedge pclk);
    id_after_apb_reset("in the first access after presetn in the register run");
    apb_expect(REG_DEAD_TIME, 32'h0, 32'hFFFF_FFFF, "DEAD_TIME after presetn in the register run");
  endtask

  // both resets at once, from any state of a previous run
  task automatic resets_down();
    @(negedge pclk);
    apb_reset_assert();
    core_reset_at = cycle + 1;
    wait_cycle(cycle + 2);
  endtask

  // each read of SWEEP_COUNT after presetn shows the reset copy or the count of the core
  task automatic sweep_count_after_apb_reset(int sweeps);
    logic [31:0] data;
    bit slave_error;
    bit aborted;
    int fresh;
    apb_reset_release();
    apb_begin(1'b0, REG_SWEEP_COUNT, 32'h0);
    apb_end(data, slave_error, aborted);
    if (aborted || slave_error)
      fail("first read of SWEEP_COUNT after presetn failed");
    fresh = 0;
    for (int i = 0; i < 24; i++) begin
      // One idle cycle after the first read puts the later reads on the edges where a copy
      // taken from the first capture after presetn, which holds an old sample, would show.
      if (i == 1)
        @(posedge pclk);
      if (i > 0)
        apb_read(REG_SWEEP_COUNT, data);
      if (data[15:0] != 16'(sweeps) && data[15:0] != 16'h0)
        fail($sformatf("SWEEP_COUNT reads %0d in read %0d after presetn, the core has counted %0d", data[15:0], i,
                       sweeps));
      if (data[15:0] == 16'(sweeps))
        fresh++;
    end
    if (fresh == 0)
      fail("SWEEP_COUNT still reads 0 at 48 pclk cycles after presetn");
  endtask

  task automatic run_capture();
    logic [31:0] data;
    bit slave_error;
    bit aborted;
    longint trigger;
    longint release_cycle;
    int held;
    resets_down();
    start_resets();
    prologue(0, 1);
    sweep_now(0, 1);

    // a sweep while presetn is held, with the core's last sample taken before it
    @(negedge pclk);
    apb_reset_assert();
    repeat (20)
      @(posedge pclk);
    sweep_now(0, NO_CONFIG);
    repeat (20)
      @(negedge pclk);
    sweep_count_after_apb_reset(2);
    counters_expect(2, 1, "after the sweep in presetn");
    write_set(1, 1'b1);
    commit();

    // both resets, released in capture mode
    resets_down();
    capture_checks = 1'b1;
    wait_cycle(cycle + RESET_REACH_EDGES);
    test_mode = 1'b1;
    wait_cycle(cycle + CORE_RESET_CYCLES);
    @(negedge pclk);
    apb_reset_release();
    apb_begin(1'b0, REG_DEAD_TIME, 32'h0);
    apb_end(data, slave_error, aborted);
    if (aborted || slave_error || data != 32'h0 || apb_waits != 0)
      fail($sformatf("first read after presetn in capture mode: pslverr %0d, data %h, %0d wait states",
                     slave_error, data, apb_waits));
    // the trigger at the first edge after rst_n meets a running but unconfigured core
    release_cycle = cycle + 2;
    core_release_at = release_cycle;
    schedule_drop(release_cycle + 1);
    wait_cycle(release_cycle + 2);
    wait_core_ready("after both resets in capture mode");
    apb_expect(REG_DROPPED, 32'h1, 32'hFFFF, "trigger after rst_n in capture mode");
    status_expect(status_word(0, 0, 1, 0, 1, 0), STATUS_ALL, "refresh in capture mode");

    // map 1 of the case repeats the words that the disabled SRAMs last delivered
    held = 1;
    write_set(2, 1'b1);
    commit();
    sweep_now(held, 2);
    sweep_now(held, NO_CONFIG);
    counters_expect(2, 1, "two sweeps in capture mode");

    // rst_n in mid sweep
    trigger = cycle + 4;
    schedule_sweep(trigger, held, NO_CONFIG, 1'b1);
    core_reset_at = trigger + 200;
    core_release_at = trigger + 200 + CORE_RESET_CYCLES;
    schedule_drop(trigger + 200 + CORE_RESET_CYCLES + 1);
    wait_cycle(trigger + 200 + CORE_RESET_CYCLES + 2);
    wait_core_ready("after rst_n in capture mode");
    apb_expect(REG_DROPPED, 32'h1, 32'hFFFF, "trigger after rst_n in mid sweep");
    sweep_now(held, 2);
    counters_expect(1, 1, "after rst_n in capture mode");
  endtask

  // watchdog

  initial begin : watchdog
    real limit_us;
    if (!$value$plusargs("watchdog_us=%f", limit_us))
      limit_us = 2500.0;
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: run still going after %0.0f us", limit_us));
  end

  // main

  task automatic close_run();
    wait_cycle(cycle + 40);
    if (drive_on || sweep_trigger.size() > 0)
      fail("a sweep is still due at the end of the run");
    if (plan_next != plan_count)
      fail($sformatf("the run made %0d sweeps, the plan has %0d", plan_next, plan_count));
    if (sweeps_compared + sweeps_cut != plan_count)
      fail($sformatf("%0d sweeps checked and %0d cut, the plan has %0d", sweeps_compared, sweeps_cut, plan_count));
    if (sweeps_wraps_checked != sweeps_compared)
      fail($sformatf("drv_group %s checked in %0d of %0d whole sweeps", wrap_groups_text(), sweeps_wraps_checked,
                     sweeps_compared));
    if (failed)
      return;
    $display("%s: %0d sweeps compared bit-exact, %0d cut by reset, %0d loader words, %0d clk cycles",
             test_name, sweeps_compared, sweeps_cut, words_taken, cycle);
  endtask

  task automatic run_selected();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("case=%s", case_name))
      case_name = test_name;
    // Power-on reset begins in test mode, where every destination takes the reset ports, so no
    // register waits for a relay that still holds a random start value. The resets fall after
    // time 0, so that every asynchronous clear sees an edge.
    #1;
    rst_n = 1'b0;
    presetn = 1'b0;
    fork
      begin
        repeat (4)
          @(posedge clk);
        test_mode = 1'b0;
      end
    join_none
    if ($value$plusargs("seed=%d", random_seed))
      void'($urandom(random_seed));
    read_release();
    if (failed)
      return;
    read_case();
    if (failed)
      return;

    case (test_name)
      "workload": run_workload();
      "deadtime": run_deadtime();
      "loader": run_loader();
      "config_phase": run_config_phase();
      "reset_core": run_reset_core();
      "reset_apb": run_reset_apb();
      "reset_refresh": run_reset_refresh();
      "reset_both_random": run_reset_both_random();
      "random": run_random();
      "triggers": run_triggers();
      "registers": run_registers();
      "capture": run_capture();
      default: fail({"no run named ", test_name});
    endcase
    close_run();
    if (failed)
      return;
    if (test_name == "workload") begin
      if (sweep_cycles_max != BATCHES)
        fail($sformatf("a sweep took %0d cycles from first to last read, not %0d", sweep_cycles_max, BATCHES));
      $display("FIGURE sweep_cycles %0d", sweep_cycles_max);
      $display("FIGURE lanes %0d", TILES * LANES_PER_TILE);
      $display("FIGURE latency_cycles %0d", latency_max);
      $display("FIGURE latency_spread_cycles %0d", latency_max - latency_min);
    end

    // a second run in the same simulation starts from both resets with a case of its own
    if ($value$plusargs("then=%s", test_name)) begin
      case_name = test_name;
      plan_next = 0;
      sweeps_compared = 0;
      sweeps_cut = 0;
      sweeps_wraps_checked = 0;
      read_case();
      if (failed)
        return;
      case (test_name)
        "capture": run_capture();
        "reset_refresh": run_reset_refresh();
        default: fail({"no run named ", test_name});
      endcase
      close_run();
      if (failed)
        return;
    end
    $display("BENCH PASS");
    $finish;
  endtask

  initial begin : main
    run_selected();
  end

endmodule

`undef PSE_TB_TOP
`undef PSE_TB_CASES
