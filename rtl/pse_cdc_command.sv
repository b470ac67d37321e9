module pse_cdc_command (
  input  logic          pclk,
  input  logic          presetn,
  input  logic          scan_en,
  input  logic          apb_issue,
  input  logic          apb_commit,
  input  logic          apb_restart,
  input  logic [1023:0] apb_seeds,
  input  logic [13:0]   apb_dead_time,
  input  logic          apb_buffer_select,
  input  logic          apb_reset_set,
  output logic          apb_idle,
  output logic          apb_acknowledged,
  output logic          apb_core_in_reset,
  output logic          apb_early_in_reset,

  input  logic          clk,
  input  logic          rst_n,
  input  logic          rst_early_n,
  output logic          core_valid,
  output logic          core_commit,
  output logic          core_restart,
  output logic [1023:0] core_seeds,
  output logic [13:0]   core_dead_time,
  output logic          core_buffer_select,
  output logic          core_reset_set,
  input  logic          core_done
);

  // start-up after presetn
  // Wait until the synchronizers below have been refilled, so that a command that the core
  // took just before presetn is seen as busy before the hold registers are loaded again.
  logic [1:0] startup_count;
  logic       started;

  assign started = startup_count == 2'd3;

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      startup_count <= '0;
    end else if (!started) begin
      startup_count <= startup_count + 2'd1;
    end
  end

  // hold registers
  logic          hold_clk;
  logic          hold_commit;
  logic          hold_restart;
  logic [1023:0] hold_seeds;
  logic [13:0]   hold_dead_time;
  logic          hold_buffer_select;
  logic          hold_reset_set;

  pse_clock_gate u_hold_gate (
    .clk     (pclk),
    .enable  (apb_issue),
    .scan_en (scan_en),
    .gclk    (hold_clk)
  );

  // no reset: the core may still be reading these while presetn is low, and every
  // request loads them one cycle before it is raised
  always_ff @(posedge hold_clk) begin
    hold_commit <= apb_commit;
    hold_restart <= apb_restart;
    hold_seeds <= apb_seeds;
    hold_dead_time <= apb_dead_time;
    hold_buffer_select <= apb_buffer_select;
    hold_reset_set <= apb_reset_set;
  end

  // request, raised one cycle after the hold registers load
  // A reset of the core withdraws it, so that the core never runs after its reset a command that
  // was loaded before.
  logic launch_q;
  logic request_q;
  logic acknowledge_sync;
  logic busy_sync;
  logic live_sync;

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      launch_q <= 1'b0;
      request_q <= 1'b0;
    end else begin
      launch_q <= apb_issue;
      if (launch_q) begin
        request_q <= 1'b1;
      end else if (acknowledge_sync || apb_core_in_reset) begin
        request_q <= 1'b0;
      end
    end
  end

  assign apb_acknowledged = request_q && acknowledge_sync;
  assign apb_idle = started && !launch_q && !request_q && !acknowledge_sync && !busy_sync;
  assign apb_core_in_reset = !live_sync;

  // core side
  logic request_sync;
  logic busy_q;
  logic acknowledge_q;

  pse_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_q),
    .q     (request_sync)
  );

  // busy from the request seen until it is withdrawn, acknowledge after execution
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      acknowledge_q <= 1'b0;
    end else if (!busy_q) begin
      busy_q <= request_sync;
    end else if (!acknowledge_q) begin
      acknowledge_q <= core_done;
    end else if (!request_sync) begin
      busy_q <= 1'b0;
      acknowledge_q <= 1'b0;
    end
  end

  assign core_valid         = busy_q && !acknowledge_q;
  assign core_commit        = hold_commit;
  assign core_restart       = hold_restart;
  assign core_seeds         = hold_seeds;
  assign core_dead_time     = hold_dead_time;
  assign core_buffer_select = hold_buffer_select;
  assign core_reset_set     = hold_reset_set;

  // back to the apb side
  pse_sync u_acknowledge_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (acknowledge_q),
    .q     (acknowledge_sync)
  );

  pse_sync u_busy_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (busy_q),
    .q     (busy_sync)
  );

  // The core's reset reaches the apb side at once and ends there two pclk edges after the core's,
  // so no completion or request of the apb side lags it.
  pse_sync u_live_sync (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (live_sync)
  );

  // The core's reset as its synchronizer passes it (rst_early_n), a clk edge ahead of the relays: low at
  // once with rst_n, and ending here two pclk edges after that synchronizer, two clk edges after rst_n.
  // Which of the two resets ended last is judged on this view. With pclk's 20 ns period it ends before
  // the fourth pclk edge after presetn, the apb logic's first, wherever rst_n ends before presetn.
  logic early_sync;

  pse_sync u_early_sync (
    .clk   (pclk),
    .rst_n (rst_early_n),
    .d     (1'b1),
    .q     (early_sync)
  );

  assign apb_early_in_reset = !early_sync;

  // handshake rules
  logic [1041:0] hold_payload;

  assign hold_payload = {hold_commit, hold_restart, hold_seeds, hold_dead_time, hold_buffer_select, hold_reset_set};

  assert property (@(posedge pclk) disable iff (!presetn) apb_issue |-> apb_idle);

  assert property (@(posedge pclk) disable iff (!presetn) request_q |-> $stable(hold_payload));

  assert property (@(posedge clk) disable iff (!rst_n) busy_q && $past(busy_q) |-> $stable(hold_payload));

  assert property (@(posedge clk) disable iff (!rst_n) core_done |-> core_valid);

endmodule
