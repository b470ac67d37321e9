module pse_sweep
  import pse_pkg::*;
  import pse_part::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 trigger,
  input  logic                 cfg_ready,
  input  logic                 pend_valid,
  input  logic                 pend_buffer_select,
  input  logic [TIME_BITS-1:0] pend_dead_time,
  output logic                 sweep_valid,
  output logic [MAP_GROUP_BITS-1:0] sweep_addr,
  output logic                 sweep_half,
  output logic                 sweep_first,
  output logic                 sweep_last,
  output logic                 sweep_commit,
  output logic                 front_buffer,
  output logic [TIME_BITS-1:0] cfg_dead_time,
  output logic                 sweep_take,
  output logic                 seed_lock,
  output logic                 swap,
  output logic                 sweeping,
  output logic [15:0]          sweep_count,
  output logic [15:0]          dropped_triggers,
  output logic [15:0]          commit_sweep
);

  // edges from the sweep register to the generators in the tile input stage
  localparam int LOCK_CYCLES = 5;

  logic                  accept;
  logic                  take;
  logic                  valid_q;
  logic [MAP_GROUP_BITS-1:0] addr_q;
  logic                  half_q;
  logic                  step;
  logic                  ending;
  logic                  first_q;
  logic                  last_q;
  logic                  commit_q;
  logic                  front_q;
  logic [TIME_BITS-1:0]  dead_time_q;
  logic                  take_q;
  logic                  swap_q;
  logic [2:0]            lock_count_q;
  logic [15:0]           sweep_count_q;
  logic [15:0]           dropped_q;
  logic [15:0]           commit_sweep_q;
  logic                  drop;
  logic                  addr_clk;
  logic                  set_clk;
  logic                  count_clk;
  logic                  dropped_clk;

  // acceptance
  assign accept = trigger & cfg_ready & (~valid_q | last_q);
  assign take = accept & pend_valid;
  assign drop = trigger & ~accept & ~(&dropped_q);

  // read order
  // at one lane per tile every address is read twice, half 0 then half 1
  if (LANES_PER_TILE == 1) begin : g_half
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        half_q <= 1'b0;
      end else if (valid_q) begin
        half_q <= ~half_q;
      end
    end

    assign step = valid_q & half_q;
    assign ending = valid_q & ~half_q & (addr_q == MAP_GROUP_BITS'(MAP_GROUPS - 1));
  end else begin : g_whole
    assign half_q = 1'b0;
    assign step = valid_q;
    assign ending = valid_q & (addr_q == MAP_GROUP_BITS'(MAP_GROUPS - 2));
  end

  // read address and flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      first_q <= 1'b0;
      last_q <= 1'b0;
      commit_q <= 1'b0;
    end else begin
      valid_q <= accept | (valid_q & ~last_q);
      first_q <= accept;
      last_q <= ending;
      commit_q <= take;
    end
  end

  pse_clock_gate u_addr_gate (
    .clk     (clk),
    .enable  (step),
    .scan_en (scan_en),
    .gclk    (addr_clk)
  );

  always_ff @(posedge addr_clk or negedge rst_n) begin
    if (!rst_n) begin
      addr_q <= '0;
    end else begin
      addr_q <= addr_q + 1'b1;
    end
  end

  // applied set
  pse_clock_gate u_set_gate (
    .clk     (clk),
    .enable  (take),
    .scan_en (scan_en),
    .gclk    (set_clk)
  );

  always_ff @(posedge set_clk or negedge rst_n) begin
    if (!rst_n) begin
      front_q <= 1'b0;
      dead_time_q <= '0;
      commit_sweep_q <= '0;
    end else begin
      front_q <= pend_buffer_select;
      dead_time_q <= pend_dead_time;
      commit_sweep_q <= sweep_count_q + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_q <= 1'b0;
      swap_q <= 1'b0;
    end else begin
      take_q <= take;
      swap_q <= take & (pend_buffer_select ^ front_q);
    end
  end

  // seed guard until the first pixel has loaded the generators
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_count_q <= '0;
    end else if (take) begin
      lock_count_q <= 3'(LOCK_CYCLES);
    end else if (lock_count_q != '0) begin
      lock_count_q <= lock_count_q - 1'b1;
    end
  end

  // counters
  pse_clock_gate u_count_gate (
    .clk     (clk),
    .enable  (accept),
    .scan_en (scan_en),
    .gclk    (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_count_q <= '0;
    end else begin
      sweep_count_q <= sweep_count_q + 1'b1;
    end
  end

  // saturates, so that a polled count never reads as a clean run (specification, Release 1.1)
  pse_clock_gate u_dropped_gate (
    .clk     (clk),
    .enable  (drop),
    .scan_en (scan_en),
    .gclk    (dropped_clk)
  );

  always_ff @(posedge dropped_clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_q <= '0;
    end else begin
      dropped_q <= dropped_q + 1'b1;
    end
  end

  assign sweep_valid = valid_q;
  assign sweep_addr = addr_q;
  assign sweep_half = half_q;
  assign sweep_first = first_q;
  assign sweep_last = last_q;
  assign sweep_commit = commit_q;
  assign front_buffer = front_q;
  assign cfg_dead_time = dead_time_q;
  assign sweep_take = take_q;
  // the lock also covers the cycle that takes the set, so no seed transfer starts on that edge
  assign seed_lock = take | (lock_count_q != '0);
  assign swap = swap_q;
  assign sweeping = valid_q;
  assign sweep_count = sweep_count_q;
  assign dropped_triggers = dropped_q;
  assign commit_sweep = commit_sweep_q;

endmodule
