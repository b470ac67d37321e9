module pse_config
  import pse_part::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          command_valid,
  input  logic          command_commit,
  input  logic          command_restart,
  input  logic [1023:0] command_seeds,
  input  logic [13:0]   command_dead_time,
  input  logic          command_buffer_select,
  input  logic          command_reset_set,
  output logic          command_done,

  output logic          cfg_ready,
  output logic          pend_valid,
  output logic          pend_buffer_select,
  output logic [13:0]   pend_dead_time,
  output logic          cmd_busy,
  output logic          loader_restart,
  output logic [3:0]    seed_we,
  output logic [1:0]    seed_sel,
  output logic [63:0]   seed_data,

  input  logic          sweep_take,
  input  logic          seed_lock,
  input  logic          front_buffer,
  input  logic          sweeping,
  input  logic [15:0]   sweep_count,
  input  logic [15:0]   dropped_triggers,
  input  logic [15:0]   commit_sweep,
  input  logic [LOAD_COUNT_BITS-1:0] load_count,
  input  logic          back_full,

  output logic [STATUS_BITS-1:0] status_word
);

  typedef enum logic [2:0] {
    IDLE,
    LOCK,
    SEED,
    APPLY,
    DONE,
    RELEASE
  } state_t;

  state_t     state;
  logic [3:0] seed_index;
  logic       commit_q;
  logic       restart_q;
  logic       seed_clk;
  logic       pend_clk;

  // command sequence
  // A commit drops pend_valid as it starts and waits in LOCK for one cycle at least, so a
  // sweep accepted on that same edge has raised seed_lock before any seed is written.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      seed_index <= '0;
      commit_q <= 1'b0;
      restart_q <= 1'b0;
      cmd_busy <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (command_valid) begin
            commit_q <= command_commit;
            restart_q <= command_restart;
            cmd_busy <= 1'b1;
            state <= LOCK;
          end
        end

        LOCK: begin
          seed_index <= '0;
          if (!commit_q) begin
            state <= APPLY;
          end else if (!seed_lock) begin
            state <= SEED;
          end
        end

        SEED: begin
          seed_index <= seed_index + 4'd1;
          if (seed_index == 4'd15) begin
            state <= APPLY;
          end
        end

        APPLY: begin
          state <= DONE;
        end

        DONE: begin
          state <= RELEASE;
        end

        RELEASE: begin
          cmd_busy <= 1'b0;
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // seed transfer, one generator per cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_we <= '0;
    end else if (state == SEED) begin
      seed_we <= 4'b0001 << seed_index[3:2];
    end else begin
      seed_we <= '0;
    end
  end

  pse_clock_gate u_seed_gate (
    .clk     (clk),
    .enable  (state == SEED),
    .scan_en (scan_en),
    .gclk    (seed_clk)
  );

  // the refresh after presetn carries the reset set, whose seeds of 0 select each generator's reset state
  always_ff @(posedge seed_clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_sel <= '0;
      seed_data <= '0;
    end else begin
      seed_sel <= seed_index[1:0];
      seed_data <= command_reset_set ? '0 : command_seeds[64*seed_index +: 64];
    end
  end

  // pending set
  // The last seed reaches the tiles on the edge that leaves APPLY, the same edge that
  // raises pend_valid.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pend_valid <= 1'b0;
      cfg_ready <= 1'b0;
    end else if (state == APPLY && commit_q) begin
      pend_valid <= 1'b1;
      cfg_ready <= 1'b1;
    end else if (state == IDLE && command_valid && command_commit) begin
      pend_valid <= 1'b0;
    end else if (sweep_take) begin
      pend_valid <= 1'b0;
    end
  end

  pse_clock_gate u_pend_gate (
    .clk     (clk),
    .enable  (state == APPLY && commit_q),
    .scan_en (scan_en),
    .gclk    (pend_clk)
  );

  always_ff @(posedge pend_clk or negedge rst_n) begin
    if (!rst_n) begin
      pend_dead_time <= '0;
      pend_buffer_select <= 1'b0;
    end else begin
      pend_dead_time <= command_reset_set ? '0 : command_dead_time;
      pend_buffer_select <= !command_reset_set && command_buffer_select;
    end
  end

  // restart pulse and acknowledge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loader_restart <= 1'b0;
      command_done <= 1'b0;
    end else begin
      loader_restart <= state == APPLY && restart_q;
      command_done <= state == APPLY;
    end
  end

  // status gathering
  assign status_word = {commit_sweep, dropped_triggers, sweep_count, load_count,
                        cfg_ready, sweeping, pend_valid, back_full, front_buffer};

  // sequencing rules
  assert property (@(posedge clk) disable iff (!rst_n) state inside {LOCK, SEED, APPLY} |-> command_valid);

  assert property (@(posedge clk) disable iff (!rst_n) seed_we != '0 |-> !pend_valid && !seed_lock);

  assert property (@(posedge clk) disable iff (!rst_n) $onehot0(seed_we));

  assert property (@(posedge clk) disable iff (!rst_n) loader_restart |-> cmd_busy);

endmodule
