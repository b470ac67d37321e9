module pse_tile_tb;

  import pse_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_CYCLES = 16384;
  localparam int STIMULUS_BITS = 176;
  localparam int RECORD_BITS = 204;
  localparam int COMPARED_BITS = 184;
  localparam int SLOT_BITS = 20;
  localparam int REPORT_LIMIT = 4;
  localparam int EVENT_WAIT_CYCLES = 64;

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
  // expected line: flags, cycle of the edge that took the word, group flags, group, slot valid,
  // then slots 0 to 7 as time and source
  // release line 6: clk edges from the edge that takes a word to the one that loads its events

  logic [STIMULUS_BITS-1:0] stimulus [MAX_CYCLES];
  logic [RECORD_BITS-1:0] records [MAX_CYCLES];
  int cycles = 0;
  int record_count = 0;
  int latency = 0;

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

  `include "pse_release.svh"

  task automatic read_release();
    string path;
    path = "tests/tile_cases/release/release.hex";
    read_release_words(path);
    if (failed)
      return;
    latency = int'(release_words[6]);
    if (latency < 1 || latency >= EVENT_WAIT_CYCLES) begin
      fail($sformatf("%s gives a feed-to-event latency of %0d edges", path, latency));
      return;
    end
    $display("BENCH RELEASE %0d.%0d: feed-to-event latency %0d edges", release_words[0][15:8],
             release_words[0][7:0], latency);
  endtask

  task automatic read_case();
    string folder;
    int last_feed;
    folder = {"tests/tile_cases/", case_name, "/"};
    foreach (stimulus[i])
      stimulus[i] = '0;
    foreach (records[i])
      records[i] = '0;
    if (!file_readable({folder, "stimulus.hex"}) || !file_readable({folder, "expected.hex"}))
      return;
    $readmemh({folder, "stimulus.hex"}, stimulus);
    $readmemh({folder, "expected.hex"}, records);

    // every line present up to the one marked last
    cycles = 0;
    while (cycles < MAX_CYCLES && stimulus[cycles][STIMULUS_BITS-4] && !stimulus[cycles][STIMULUS_BITS-3])
      cycles++;
    if (cycles == MAX_CYCLES || !stimulus[cycles][STIMULUS_BITS-4])
      fail($sformatf("%sstimulus.hex has no last line after %0d lines", folder, cycles));
    cycles++;
    record_count = 0;
    while (record_count < MAX_CYCLES && records[record_count][RECORD_BITS-4] && !records[record_count][RECORD_BITS-3])
      record_count++;
    if (record_count == MAX_CYCLES || !records[record_count][RECORD_BITS-4])
      fail($sformatf("%sexpected.hex has no last line after %0d lines", folder, record_count));
    record_count++;

    // words in the order taken, each at an edge that samples fd_valid
    last_feed = -1;
    for (int i = 0; i < record_count; i++) begin
      if (int'(feed_of(i)) <= last_feed || int'(feed_of(i)) >= cycles || !stimulus[feed_of(i)][163])
        fail($sformatf("%sexpected.hex line %0d names cycle %0d, which takes no word", folder, i, feed_of(i)));
      last_feed = int'(feed_of(i));
    end
  endtask

  function automatic int feed_of(int index);
    return int'(records[index][RECORD_BITS-5 -: 16]);
  endfunction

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

  function automatic void report_mismatch(int cycle, logic [COMPARED_BITS-1:0] want, logic [COMPARED_BITS-1:0] seen);
    mismatches++;
    $display("BENCH MISMATCH [%s] cycle %0d at %0t", case_name, cycle, $realtime);
    $display("  expected %h", want);
    $display("  observed %h", seen);
    if (mismatches >= REPORT_LIMIT)
      fail($sformatf("%0d cycles differ from the model, the first shown above", mismatches));
  endfunction

  // words on their way through the tile

  int next_record = 0;
  bit lost [MAX_CYCLES];
  int late_record = -1;
  int late_cycle = 0;

  function automatic int due_of(int index);
    return feed_of(index) + latency + 1;
  endfunction

  // A reset in a cycle after a word was taken clears it, except that with test_mode at 0 the relays
  // take rst_n only at the next edge, so the word due in that very cycle still shows.
  function automatic void reset_cycle(int cycle, bit test_mode_now);
    for (int i = next_record; i < record_count && feed_of(i) < cycle; i++)
      if (due_of(i) > cycle || (test_mode_now && due_of(i) == cycle))
        lost[i] = 1'b1;
  endfunction

  function automatic int oldest_waiting(int cycle);
    for (int i = next_record; i < record_count && feed_of(i) < cycle; i++)
      if (!lost[i])
        return i;
    return -1;
  endfunction

  function automatic void check_latency(int cycle, int index);
    fail($sformatf("feed-to-event latency %0d edges for the word taken at edge %0d (group %0d), the release's is %0d",
                   cycle - 1 - feed_of(index), feed_of(index), records[index][176:168], latency));
  endfunction

  task automatic check_cycle(int cycle, bit in_reset, bit test_mode_now);
    logic [COMPARED_BITS-1:0] seen;
    int waiting;
    seen = observed();
    if (in_reset)
      reset_cycle(cycle, test_mode_now);
    while (next_record < record_count && (lost[next_record] || due_of(next_record) < cycle) && late_record != next_record)
      next_record++;

    // a word whose events did not show when due: measure how late they are
    if (late_record >= 0) begin
      if (seen[182])
        check_latency(cycle, late_record);
      else if (cycle - late_cycle > EVENT_WAIT_CYCLES)
        fail($sformatf("no events for the word taken at edge %0d (group %0d) within %0d edges",
                       feed_of(late_record), records[late_record][176:168], cycle - 1 - feed_of(late_record)));
      return;
    end

    if (next_record < record_count && due_of(next_record) == cycle) begin
      if (!seen[182]) begin
        late_record = next_record;
        late_cycle = cycle;
        return;
      end
      if (seen !== records[next_record][COMPARED_BITS-1:0])
        report_mismatch(cycle, records[next_record][COMPARED_BITS-1:0], seen);
      next_record++;
    end else begin
      if (seen[182]) begin
        waiting = oldest_waiting(cycle);
        if (waiting >= 0)
          check_latency(cycle, waiting);
        else
          fail($sformatf("events after edge %0d for no word taken", cycle - 1));
        return;
      end
      if (seen !== '0)
        report_mismatch(cycle, '0, seen);
    end
  endtask

  // run

  initial begin : run
    logic [STIMULUS_BITS-1:0] line;
    int cycle;
    if (!$value$plusargs("case=%s", case_name))
      fail("no +case=NAME given");
    read_release();
    if (!failed)
      read_case();
    // a failure ends the run at the end of this time step
    if (failed)
      wait (!failed);
    $display("BENCH CASE %s: %0d cycles, %0d words", case_name, cycles, record_count);

    // The first line resets before the first edge, so that every clear sees rst_n fall. After the
    // last line the inputs rest, with its reset and mode, until every word has had its time to show.
    #(period_ns / 4.0);
    cycle = 0;
    while (cycle < cycles || (next_record < record_count && !failed)) begin
      line = stimulus[cycle < cycles ? cycle : cycles - 1];
      if (cycle >= cycles) begin
        line[163:148] = '0;
        line[67] = 1'b0;
      end
      apply(line);
      #(period_ns / 8.0);
      if (cycle > 0)
        check_cycle(cycle, !line[168], line[170]);
      @(negedge clk);
      cycle++;
      if (cycle > cycles + latency + EVENT_WAIT_CYCLES + 2)
        fail($sformatf("%0d words still due after the last line", record_count - next_record));
    end

    if (mismatches != 0)
      fail($sformatf("%0d cycles differ from the model", mismatches));
    $display("BENCH LATENCY %0d edges from word to events, %0d words shown and %0d cut by resets", latency,
             shown_count(), record_count - shown_count());
    $display("BENCH PASS");
    $finish;
  end

  function automatic int shown_count();
    int count;
    count = 0;
    for (int i = 0; i < record_count; i++)
      if (!lost[i])
        count++;
    return count;
  endfunction

  initial begin : watchdog
    #1;
    wait (cycles != 0);
    #((cycles + 2 * EVENT_WAIT_CYCLES + 2) * period_ns);
    fail("watchdog: the run did not end");
  end

endmodule
