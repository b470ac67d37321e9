module pse_dead_time_filter (
  input  logic             clk,
  input  logic             rst_n,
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
  logic [3:0]       valid_e7;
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
  logic [2:0]       count;

  // spacing of every ordered pair
  // the events arrive sorted, so the 14-bit difference of two valid events never wraps
  assign clear_1_0 = 14'(event_time[1] - event_time[0]) >= dead_time;
  assign clear_2_0 = 14'(event_time[2] - event_time[0]) >= dead_time;
  assign clear_2_1 = 14'(event_time[2] - event_time[1]) >= dead_time;
  assign clear_3_0 = 14'(event_time[3] - event_time[0]) >= dead_time;
  assign clear_3_1 = 14'(event_time[3] - event_time[1]) >= dead_time;
  assign clear_3_2 = 14'(event_time[3] - event_time[2]) >= dead_time;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_e7 <= '0;
      time_e7 <= '0;
      clear_1_0_e7 <= 1'b0;
      clear_2_0_e7 <= 1'b0;
      clear_2_1_e7 <= 1'b0;
      clear_3_0_e7 <= 1'b0;
      clear_3_1_e7 <= 1'b0;
      clear_3_2_e7 <= 1'b0;
    end else begin
      valid_e7 <= event_valid;
      time_e7 <= event_time;
      clear_1_0_e7 <= clear_1_0;
      clear_2_0_e7 <= clear_2_0;
      clear_2_1_e7 <= clear_2_1;
      clear_3_0_e7 <= clear_3_0;
      clear_3_1_e7 <= clear_3_1;
      clear_3_2_e7 <= clear_3_2;
    end
  end

  // accept against the last kept event
  // valid events form a prefix, so a valid event 1 always follows a kept event 0
  assign keep[0] = valid_e7[0];
  assign keep[1] = valid_e7[1] && clear_1_0_e7;
  assign keep[2] = valid_e7[2] && (keep[1] ? clear_2_1_e7 : clear_2_0_e7);
  assign keep[3] = valid_e7[3] && (keep[2] ? clear_3_2_e7 : keep[1] ? clear_3_1_e7 : clear_3_0_e7);

  // pack from slot 0 upward
  always_comb begin
    packed_valid = '0;
    packed_time = '0;
    count = '0;
    for (int k = 0; k < 4; k++) begin
      if (keep[k]) begin
        packed_valid[count[1:0]] = 1'b1;
        packed_time[count[1:0]] = time_e7[k];
        count = count + 3'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_time <= '0;
    end else begin
      slot_valid <= packed_valid;
      slot_time <= packed_time;
    end
  end

endmodule
