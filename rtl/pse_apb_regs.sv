module pse_apb_regs
  import pse_part::*;
(
  input  logic          pclk,
  input  logic          presetn,
  input  logic          scan_en,

  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  input  logic [11:0]   apb_paddr,
  input  logic [31:0]   apb_pwdata,
  output logic [31:0]   apb_prdata,
  output logic          apb_pready,
  output logic          apb_pslverr,

  output logic          command_issue,
  output logic          command_commit,
  output logic          command_restart,
  output logic [1023:0] command_seeds,
  output logic [13:0]   command_dead_time,
  output logic          command_buffer_select,
  output logic          command_reset_set,
  input  logic          command_idle,
  input  logic          command_acknowledged,
  input  logic          core_in_reset,
  input  logic          early_in_reset,

  input  logic [STATUS_BITS-1:0] status_word,
  input  logic          status_snapshot
);

  localparam logic [11:0] CONTROL_ADDR          = 12'h000;
  localparam logic [11:0] DEAD_TIME_ADDR        = 12'h004;
  localparam logic [11:0] BUFFER_SELECT_ADDR    = 12'h008;
  localparam logic [11:0] STATUS_ADDR           = 12'h00C;
  localparam logic [11:0] SWEEP_COUNT_ADDR      = 12'h010;
  localparam logic [11:0] DROPPED_TRIGGERS_ADDR = 12'h014;
  localparam logic [11:0] COMMIT_SWEEP_ADDR     = 12'h018;
  localparam logic [11:0] ID_ADDR               = 12'h01C;

  // transfer start
  // A transfer is taken up at its setup phase, or at its first access cycle when the
  // setup phase fell in reset, so that no access is completed without being decoded.
  logic transfer_open;
  logic start;

  assign start = apb_psel && !transfer_open;

  // address decode
  logic       hit_control;
  logic       hit_dead_time;
  logic       hit_buffer_select;
  logic       hit_status;
  logic       hit_sweep_count;
  logic       hit_dropped_triggers;
  logic       hit_commit_sweep;
  logic       hit_id;
  logic       hit_seed;
  logic [4:0] seed_word;
  logic       mapped;

  assign hit_control          = apb_paddr == CONTROL_ADDR;
  assign hit_dead_time        = apb_paddr == DEAD_TIME_ADDR;
  assign hit_buffer_select    = apb_paddr == BUFFER_SELECT_ADDR;
  assign hit_status           = apb_paddr == STATUS_ADDR;
  assign hit_sweep_count      = apb_paddr == SWEEP_COUNT_ADDR;
  assign hit_dropped_triggers = apb_paddr == DROPPED_TRIGGERS_ADDR;
  assign hit_commit_sweep     = apb_paddr == COMMIT_SWEEP_ADDR;
  assign hit_id               = apb_paddr == ID_ADDR;
  assign hit_seed             = apb_paddr[11:7] == 5'b00010 && apb_paddr[1:0] == 2'b00;
  assign seed_word            = apb_paddr[6:2];

  assign mapped = hit_control || hit_dead_time || hit_buffer_select || hit_status ||
                  hit_sweep_count || hit_dropped_triggers || hit_commit_sweep || hit_id || hit_seed;

  logic control_start;

  assign control_start = start && apb_pwrite && hit_control && apb_pwdata[1:0] != 2'b00;

  // seed registers, one gated clock per word
  logic [1023:0] seeds;

  for (genvar word = 0; word < 32; word++) begin : g_seed_word
    logic        write_enable;
    logic        word_clk;
    logic [31:0] word_q;

    assign write_enable = start && apb_pwrite && hit_seed && seed_word == 5'(word);

    pse_clock_gate u_gate (
      .clk     (pclk),
      .enable  (write_enable),
      .scan_en (scan_en),
      .gclk    (word_clk)
    );

    always_ff @(posedge word_clk or negedge presetn) begin
      if (!presetn) begin
        word_q <= '0;
      end else begin
        word_q <= apb_pwdata;
      end
    end

    assign seeds[32*word +: 32] = word_q;
  end

  // dead time and buffer select
  logic        setting_enable;
  logic        setting_clk;
  logic [13:0] dead_time_q;
  logic        buffer_select_q;

  assign setting_enable = start && apb_pwrite && (hit_dead_time || hit_buffer_select);

  pse_clock_gate u_setting_gate (
    .clk     (pclk),
    .enable  (setting_enable),
    .scan_en (scan_en),
    .gclk    (setting_clk)
  );

  always_ff @(posedge setting_clk or negedge presetn) begin
    if (!presetn) begin
      dead_time_q <= '0;
      buffer_select_q <= 1'b0;
    end else begin
      if (hit_dead_time) begin
        dead_time_q <= apb_pwdata[13:0];
      end
      if (hit_buffer_select) begin
        buffer_select_q <= apb_pwdata[0];
      end
    end
  end

  // ID bits, one tie cell each, so that a later release can move a bit in metal alone
  logic [ID_TIED_BITS-1:0] id_bits;

  for (genvar index = 0; index < ID_TIED_BITS; index++) begin : g_id
    pse_tie #(
      .VALUE (ID_VALUE[index])
    ) u_tie (
      .value (id_bits[index])
    );
  end

  // read mux
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (hit_dead_time) begin
      read_value[13:0] = dead_time_q;
    end
    if (hit_buffer_select) begin
      read_value[0] = buffer_select_q;
    end
    if (hit_status) begin
      read_value[4:0] = status_word[4:0];
      read_value[16 +: LOAD_COUNT_BITS] = status_word[5 +: LOAD_COUNT_BITS];
    end
    if (hit_sweep_count) begin
      read_value[15:0] = status_word[STATUS_BITS-48 +: 16];
    end
    if (hit_dropped_triggers) begin
      read_value[15:0] = status_word[STATUS_BITS-32 +: 16];
    end
    if (hit_commit_sweep) begin
      read_value[15:0] = status_word[STATUS_BITS-16 +: 16];
    end
    if (hit_id) begin
      read_value[ID_TIED_BITS-1:0] = id_bits;
    end
    if (hit_seed) begin
      read_value = seeds[32*seed_word +: 32];
    end
  end

  // command policy
  // A refresh follows every reset. It waits while the core is held in reset, so that it carries the
  // registers as they are when rst_n ends, and the one after presetn, where presetn ends last, carries
  // the reset set.
  // A reset of the core cancels the command in flight, which runs again after the refresh.
  typedef enum logic [1:0] {
    POLICY_IDLE,
    POLICY_ACKNOWLEDGE,
    POLICY_SNAPSHOT
  } policy_t;

  policy_t policy_state;
  logic    refresh_pending;
  logic    reset_set;
  logic    control_pending;
  logic    control_commit;
  logic    control_restart;
  logic    serving_control;
  logic    snapshot_seen;
  logic    issue_refresh;
  logic    issue_control;
  logic    control_complete;

  assign issue_refresh    = policy_state == POLICY_IDLE && command_idle && !core_in_reset && refresh_pending;
  assign issue_control    = policy_state == POLICY_IDLE && command_idle && !core_in_reset && !refresh_pending &&
                            control_pending;

  // The write completes at the second status snapshot after the acknowledge. The core
  // takes that snapshot after it has seen the first one acknowledged, so it was sampled
  // after the command executed.
  assign control_complete = policy_state == POLICY_SNAPSHOT && snapshot_seen && status_snapshot &&
                            !core_in_reset && !refresh_pending;

  // The refresh carries the reset set unless the core's reset is seen after presetn ends. That is judged
  // on the early view of it (early_in_reset), which ends before the first edge of this logic wherever
  // rst_n ends before presetn. The relayed view (core_in_reset) ends a clk edge later and two pclk edges
  // after that, and would take an rst_n that ended first for the later one. rst_n ending in the first two
  // pclk cycles after presetn may go either way; where it counts as the later, an RW write that completes
  // by the seventh pclk edge after presetn rises may reach the refresh.
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      refresh_pending <= 1'b1;
    end else if (core_in_reset) begin
      refresh_pending <= 1'b1;
    end else if (issue_refresh) begin
      refresh_pending <= 1'b0;
    end
  end

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      reset_set <= 1'b1;
    end else if (early_in_reset || issue_refresh) begin
      reset_set <= 1'b0;
    end
  end

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      policy_state <= POLICY_IDLE;
      control_pending <= 1'b0;
      control_commit <= 1'b0;
      control_restart <= 1'b0;
      serving_control <= 1'b0;
      snapshot_seen <= 1'b0;
    end else begin
      if (control_start) begin
        control_pending <= 1'b1;
        control_commit <= apb_pwdata[0];
        control_restart <= apb_pwdata[1];
      end

      case (policy_state)
        POLICY_IDLE: begin
          if (issue_refresh) begin
            serving_control <= 1'b0;
            policy_state <= POLICY_ACKNOWLEDGE;
          end else if (issue_control) begin
            serving_control <= 1'b1;
            policy_state <= POLICY_ACKNOWLEDGE;
          end
        end

        POLICY_ACKNOWLEDGE: begin
          if (core_in_reset) begin
            policy_state <= POLICY_IDLE;
          end else if (command_acknowledged) begin
            snapshot_seen <= 1'b0;
            policy_state <= serving_control ? POLICY_SNAPSHOT : POLICY_IDLE;
          end
        end

        POLICY_SNAPSHOT: begin
          if (status_snapshot) begin
            snapshot_seen <= 1'b1;
          end
          if (core_in_reset || refresh_pending) begin
            policy_state <= POLICY_IDLE;
          end else if (control_complete) begin
            control_pending <= 1'b0;
            policy_state <= POLICY_IDLE;
          end
        end

        default: begin
          policy_state <= POLICY_IDLE;
        end
      endcase
    end
  end

  assign command_issue         = issue_refresh || issue_control;
  assign command_commit        = issue_refresh || control_commit;
  assign command_restart       = !issue_refresh && control_restart;
  assign command_seeds         = seeds;
  assign command_dead_time     = dead_time_q;
  assign command_buffer_select = buffer_select_q;
  assign command_reset_set     = reset_set;

  // bus outputs
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;
  logic        transfer_end;
  logic        read_clk;

  assign transfer_end = !apb_psel || (apb_penable && pready_q);

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      transfer_open <= 1'b0;
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
    end else if (start) begin
      transfer_open <= 1'b1;
      pready_q <= !control_start;
      pslverr_q <= !mapped;
    end else if (transfer_end) begin
      transfer_open <= 1'b0;
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
    end else if (control_complete) begin
      pready_q <= 1'b1;
    end
  end

  // read data, loaded at the start of a transfer and cleared at its end
  pse_clock_gate u_read_gate (
    .clk     (pclk),
    .enable  (start || (transfer_open && transfer_end)),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk or negedge presetn) begin
    if (!presetn) begin
      prdata_q <= '0;
    end else if (start && !apb_pwrite) begin
      prdata_q <= read_value;
    end else begin
      prdata_q <= '0;
    end
  end

  assign apb_pready  = pready_q;
  assign apb_pslverr = pslverr_q;
  assign apb_prdata  = prdata_q;

endmodule
