module pse_lane
  import pse_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_commit,
  input  logic [31:0] in_entry,
  input  logic [13:0] cfg_dead_time,
  input  logic [63:0] seed0,
  input  logic [63:0] seed1,
  output logic [3:0]  out_valid,
  output logic [55:0] out_time
);

  localparam logic [63:0] DEFAULT_STATE0 = (LANE == 0) ? SEED_DEFAULT_L0_G0 : SEED_DEFAULT_L1_G0;
  localparam logic [63:0] DEFAULT_STATE1 = (LANE == 0) ? SEED_DEFAULT_L0_G1 : SEED_DEFAULT_L1_G1;

  logic             sweep_apply;
  logic             valid_e3;
  logic             apply_e3;
  logic [31:0]      entry_e3;
  logic [13:0]      dead_time_e3;
  logic [63:0]      random0;
  logic [63:0]      random1;
  logic [13:0]      return_time;
  logic [7:0]       probability;
  logic [9:0]       gap;
  logic [7:0]       draw;
  logic [2:0]       jitter;
  logic [15:0]      jittered;
  logic             drawn;
  logic             signal_late;
  logic             apply_e4;
  logic             ambient_on_e4;
  logic [9:0]       gap_e4;
  logic             signal_valid_e4;
  logic [13:0]      signal_time_e4;
  logic             apply_e5;
  logic             ambient_on_e5;
  logic             signal_valid_e5;
  logic [13:0]      signal_time_e5;
  logic [14:0]      gap_a_e5;
  logic [14:0]      gap_b_e5;
  logic [14:0]      gap_c_e5;
  logic [14:0]      arrival1;
  logic [15:0]      arrival2;
  logic [16:0]      arrival3;
  logic [3:1]       ambient_valid;
  logic [3:1]       ahead;
  logic [3:0]       event_valid;
  logic [3:0][13:0] event_time;
  logic [3:0]       event_valid_e6;
  logic [3:0][13:0] event_time_e6;
  logic [13:0]      dead_time_e6;
  logic [3:0][13:0] slot_time;

  // input register and sweep settings
  assign sweep_apply = in_valid && in_first && in_commit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_e3 <= 1'b0;
      apply_e3 <= 1'b0;
      entry_e3 <= '0;
      dead_time_e3 <= '0;
    end else begin
      valid_e3 <= in_valid;
      apply_e3 <= sweep_apply;
      entry_e3 <= in_entry;
      if (sweep_apply) begin
        dead_time_e3 <= cfg_dead_time;
      end
    end
  end

  // generators
  pse_xorshift64 #(
    .DEFAULT_STATE (DEFAULT_STATE0)
  ) u_generator0 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .advance (in_valid),
    .load    (in_first && in_commit),
    .seed    (seed0),
    .state   (random0)
  );

  pse_xorshift64 #(
    .DEFAULT_STATE (DEFAULT_STATE1)
  ) u_generator1 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .advance (in_valid),
    .load    (in_first && in_commit),
    .seed    (seed1),
    .state   (random1)
  );

  // entry fields
  assign return_time = entry_e3[13:0];
  assign probability = entry_e3[21:14];
  assign gap = entry_e3[31:22];

  // ambient samplers
  pse_exp_sampler u_sampler_a (
    .clk      (clk),
    .rst_n    (rst_n),
    .uniform  (random0[23:0]),
    .gap      (gap_e4),
    .gap_time (gap_a_e5)
  );

  pse_exp_sampler u_sampler_b (
    .clk      (clk),
    .rst_n    (rst_n),
    .uniform  (random0[47:24]),
    .gap      (gap_e4),
    .gap_time (gap_b_e5)
  );

  pse_exp_sampler u_sampler_c (
    .clk      (clk),
    .rst_n    (rst_n),
    .uniform  (random1[23:0]),
    .gap      (gap_e4),
    .gap_time (gap_c_e5)
  );

  // signal draw and jitter
  assign draw = random1[31:24];
  assign jitter = random1[34:32];
  assign jittered = {2'b00, return_time} + {{13{jitter[2]}}, jitter};
  assign drawn = draw < probability;
  assign signal_late = !jittered[15] && jittered[14];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apply_e4 <= 1'b0;
      ambient_on_e4 <= 1'b0;
      gap_e4 <= '0;
      signal_valid_e4 <= 1'b0;
      signal_time_e4 <= '0;
    end else begin
      apply_e4 <= apply_e3;
      ambient_on_e4 <= valid_e3 && (gap != '0);
      gap_e4 <= gap;
      signal_valid_e4 <= valid_e3 && drawn && !signal_late;
      signal_time_e4 <= jittered[15] ? '0 : jittered[13:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apply_e5 <= 1'b0;
      ambient_on_e5 <= 1'b0;
      signal_valid_e5 <= 1'b0;
      signal_time_e5 <= '0;
    end else begin
      apply_e5 <= apply_e4;
      ambient_on_e5 <= ambient_on_e4;
      signal_valid_e5 <= signal_valid_e4;
      signal_time_e5 <= signal_time_e4;
    end
  end

  // prefix sum and window
  assign arrival1 = gap_a_e5;
  assign arrival2 = 16'(arrival1) + 16'(gap_b_e5);
  assign arrival3 = 17'(arrival2) + 17'(gap_c_e5);

  assign ambient_valid[1] = ambient_on_e5 && arrival1[14] == 1'b0;
  assign ambient_valid[2] = ambient_on_e5 && arrival2[15:14] == '0;
  assign ambient_valid[3] = ambient_on_e5 && arrival3[16:14] == '0;

  // signal insertion
  // an invalid signal goes last, so the valid events stay a prefix of the list
  assign ahead[1] = !signal_valid_e5 || (ambient_valid[1] && arrival1[13:0] <= signal_time_e5);
  assign ahead[2] = !signal_valid_e5 || (ambient_valid[2] && arrival2[13:0] <= signal_time_e5);
  assign ahead[3] = !signal_valid_e5 || (ambient_valid[3] && arrival3[13:0] <= signal_time_e5);

  always_comb begin
    event_valid[0] = ahead[1] ? ambient_valid[1] : signal_valid_e5;
    event_time[0] = ahead[1] ? arrival1[13:0] : signal_time_e5;

    event_valid[1] = ahead[2] ? ambient_valid[2] : ahead[1] ? signal_valid_e5 : ambient_valid[1];
    event_time[1] = ahead[2] ? arrival2[13:0] : ahead[1] ? signal_time_e5 : arrival1[13:0];

    event_valid[2] = ahead[3] ? ambient_valid[3] : ahead[2] ? signal_valid_e5 : ambient_valid[2];
    event_time[2] = ahead[3] ? arrival3[13:0] : ahead[2] ? signal_time_e5 : arrival2[13:0];

    event_valid[3] = ahead[3] ? signal_valid_e5 : ambient_valid[3];
    event_time[3] = ahead[3] ? signal_time_e5 : arrival3[13:0];
  end

  // the dead time switches with the sweep's first pixel, so the previous sweep keeps its own
  // sweeps that apply a set must start at least four cycles apart, which every 512-cycle sweep does
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_valid_e6 <= '0;
      event_time_e6 <= '0;
      dead_time_e6 <= '0;
    end else begin
      event_valid_e6 <= event_valid;
      event_time_e6 <= event_time;
      if (apply_e5) begin
        dead_time_e6 <= dead_time_e3;
      end
    end
  end

  // dead-time filter and packing
  pse_dead_time_filter u_filter (
    .clk         (clk),
    .rst_n       (rst_n),
    .event_valid (event_valid_e6),
    .event_time  (event_time_e6),
    .dead_time   (dead_time_e6),
    .slot_valid  (out_valid),
    .slot_time   (slot_time)
  );

  assign out_time = slot_time;

endmodule
