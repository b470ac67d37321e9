module pse_dead_time_filter (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [3:0]       event_valid,
  input  logic [3:0][13:0] event_time,
  input  logic [13:0]      dead_time,
  output logic [3:0]       slot_valid,
  output logic [3:0][13:0] slot_time
);

  logic             clear_1_0;
  logic             clear_2_0;
  logic             clear_2_1;
  logic             clear_3_0;
  logic             clear_3_1;
  logic             clear_3_2;
  logic             early_e7_clk;
  logic             last_e7_clk;
  logic [3:0]       valid_e7;
  logic [2:0][13:0] early_time_e7;
  logic [13:0]      last_time_e7;
  logic [3:0][13:0] time_e7;
  logic             clear_1_0_e7;
  logic             clear_2_0_e7;
  logic             clear_2_1_e7;
  logic             clear_3_0_e7;
  logic             clear_3_1_e7;
  logic             clear_3_2_e7;
  logic [3:0]       keep;
  logic [3:0]       packed_valid;
  logic [3:0][13:0] packed_time;

  // spacing of every ordered pair
  // the events arrive sorted, so the 14-bit difference of two valid events never wraps
  assign clear_1_0 = 14'(event_time[1] - event_time[0]) >= dead_time;
  assign clear_2_0 = 14'(event_time[2] - event_time[0]) >= dead_time;
  assign clear_2_1 = 14'(event_time[2] - event_time[1]) >= dead_time;
  assign clear_3_0 = 14'(event_time[3] - event_time[0]) >= dead_time;
  assign clear_3_1 = 14'(event_time[3] - event_time[1]) >= dead_time;
  assign clear_3_2 = 14'(event_time[3] - event_time[2]) >= dead_time;

  // first stage
  // valid events form a prefix, so event 0 opens the gate of events 0 to 2
  pse_clock_gate u_early_e7_gate (
    .clk     (clk),
    .enable  (event_valid[0]),
    .scan_en (scan_en),
    .gclk    (early_e7_clk)
  );

  pse_clock_gate u_last_e7_gate (
    .clk     (clk),
    .enable  (event_valid[3]),
    .scan_en (scan_en),
    .gclk    (last_e7_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_e7 <= '0;
    end else begin
      valid_e7 <= event_valid;
    end
  end

  always_ff @(posedge early_e7_clk or negedge rst_n) begin
    if (!rst_n) begin
      early_time_e7 <= '0;
      clear_1_0_e7 <= 1'b0;
      clear_2_0_e7 <= 1'b0;
      clear_2_1_e7 <= 1'b0;
    end else begin
      early_time_e7 <= event_time[2:0];
      clear_1_0_e7 <= clear_1_0;
      clear_2_0_e7 <= clear_2_0;
      clear_2_1_e7 <= clear_2_1;
    end
  end

  always_ff @(posedge last_e7_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_time_e7 <= '0;
      clear_3_0_e7 <= 1'b0;
      clear_3_1_e7 <= 1'b0;
      clear_3_2_e7 <= 1'b0;
    end else begin
      last_time_e7 <= event_time[3];
      clear_3_0_e7 <= clear_3_0;
      clear_3_1_e7 <= clear_3_1;
      clear_3_2_e7 <= clear_3_2;
    end
  end

  assign time_e7 = {last_time_e7, early_time_e7};

  // accept against the last kept event
  // valid events form a prefix, so a valid event 1 always follows a kept event 0
  assign keep[0] = valid_e7[0];
  assign keep[1] = valid_e7[1] && clear_1_0_e7;
  assign keep[2] = valid_e7[2] && (keep[1] ? clear_2_1_e7 : clear_2_0_e7);
  assign keep[3] = valid_e7[3] && (keep[2] ? clear_3_2_e7 : keep[1] ? clear_3_1_e7 : clear_3_0_e7);

  // pack from slot 0 upward
  // Event 0 is kept whenever any event is, and slot 3 is filled only when all four are kept, so those
  // two slots take their event straight. Empty slots are left as they come and never loaded.
  assign packed_valid[0] = keep[0];
  assign packed_valid[1] = keep[1] || keep[2] || keep[3];
  assign packed_valid[2] = (keep[1] && keep[2]) || (keep[1] && keep[3]) || (keep[2] && keep[3]);
  assign packed_valid[3] = keep[1] && keep[2] && keep[3];

  assign packed_time[0] = time_e7[0];
  assign packed_time[1] = keep[1] ? time_e7[1] : keep[2] ? time_e7[2] : time_e7[3];
  assign packed_time[2] = (keep[1] && keep[2]) ? time_e7[2] : time_e7[3];
  assign packed_time[3] = time_e7[3];

  // lane output register, one gate a slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= packed_valid;
    end
  end

  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    logic        slot_clk;
    logic [13:0] time_q;

    pse_clock_gate u_slot_gate (
      .clk     (clk),
      .enable  (packed_valid[slot]),
      .scan_en (scan_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        time_q <= '0;
      end else begin
        time_q <= packed_time[slot];
      end
    end

    assign slot_time[slot] = time_q;

    slot_gated: assert property (
      @(posedge clk) disable iff (rst_n !== 1'b1)
      $past(packed_valid[slot]) || $stable(slot_time[slot])
    );
  end

  // gated groups change only after an edge with their gate open
  early_e7_gated: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    $past(event_valid[0]) || $stable({early_time_e7, clear_1_0_e7, clear_2_0_e7, clear_2_1_e7})
  );

  last_e7_gated: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    $past(event_valid[3]) || $stable({last_time_e7, clear_3_0_e7, clear_3_1_e7, clear_3_2_e7})
  );

  // valid events come as a prefix, which the gate of events 0 to 2 and the packing rest on
  events_prefix: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    (!event_valid[1] || event_valid[0]) && (!event_valid[2] || event_valid[1]) && (!event_valid[3] || event_valid[2])
  );

endmodule
