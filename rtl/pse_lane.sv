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
  logic             entry_clk;
  logic             dead_time_e3_clk;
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
  logic             ambient_on;
  logic             signal_drawn;
  logic             fit_clk;
  logic             signal_e4_clk;
  logic             apply_e4;
  logic             ambient_on_e4;
  logic [9:0]       gap_e4;
  logic             signal_valid_e4;
  logic [13:0]      signal_time_e4;
  logic             scale_clk;
  logic             signal_e5_clk;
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
  logic             events_e6_clk;
  logic             last_event_e6_clk;
  logic             dead_time_e6_clk;
  logic [3:0]       event_valid_e6;
  logic [2:0][13:0] event_early_time_e6;
  logic [13:0]      event_last_time_e6;
  logic [3:0][13:0] event_time_e6;
  logic [13:0]      dead_time_e6;
  logic [3:0][13:0] slot_time;

  // input register and sweep settings
  assign sweep_apply = in_valid && in_first && in_commit;

  pse_clock_gate u_entry_gate (
    .clk     (clk),
    .enable  (in_valid),
    .scan_en (scan_en),
    .gclk    (entry_clk)
  );

  pse_clock_gate u_dead_time_e3_gate (
    .clk     (clk),
    .enable  (sweep_apply),
    .scan_en (scan_en),
    .gclk    (dead_time_e3_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_e3 <= 1'b0;
      apply_e3 <= 1'b0;
    end else begin
      valid_e3 <= in_valid;
      apply_e3 <= sweep_apply;
    end
  end

  always_ff @(posedge entry_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_e3 <= '0;
    end else begin
      entry_e3 <= in_entry;
    end
  end

  always_ff @(posedge dead_time_e3_clk or negedge rst_n) begin
    if (!rst_n) begin
      dead_time_e3 <= '0;
    end else begin
      dead_time_e3 <= cfg_dead_time;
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
  // a pixel without ambient events leaves the samplers holding the last pixel's values
  assign ambient_on = valid_e3 && (gap != '0);

  pse_clock_gate u_fit_gate (
    .clk     (clk),
    .enable  (ambient_on),
    .scan_en (scan_en),
    .gclk    (fit_clk)
  );

  pse_clock_gate u_scale_gate (
    .clk     (clk),
    .enable  (ambient_on_e4),
    .scan_en (scan_en),
    .gclk    (scale_clk)
  );

  pse_exp_sampler u_sampler_a (
    .fit_clk   (fit_clk),
    .scale_clk (scale_clk),
    .rst_n     (rst_n),
    .uniform   (random0[23:0]),
    .gap       (gap_e4),
    .gap_time  (gap_a_e5)
  );

  pse_exp_sampler u_sampler_b (
    .fit_clk   (fit_clk),
    .scale_clk (scale_clk),
    .rst_n     (rst_n),
    .uniform   (random0[47:24]),
    .gap       (gap_e4),
    .gap_time  (gap_b_e5)
  );

  pse_exp_sampler u_sampler_c (
    .fit_clk   (fit_clk),
    .scale_clk (scale_clk),
    .rst_n     (rst_n),
    .uniform   (random1[23:0]),
    .gap       (gap_e4),
    .gap_time  (gap_c_e5)
  );

  // signal draw and jitter
  assign draw = random1[31:24];
  assign jitter = random1[34:32];
  assign jittered = {2'b00, return_time} + {{13{jitter[2]}}, jitter};
  assign drawn = draw < probability;
  assign signal_late = !jittered[15] && jittered[14];
  assign signal_drawn = valid_e3 && drawn;

  pse_clock_gate u_signal_e4_gate (
    .clk     (clk),
    .enable  (signal_drawn),
    .scan_en (scan_en),
    .gclk    (signal_e4_clk)
  );

  pse_clock_gate u_signal_e5_gate (
    .clk     (clk),
    .enable  (signal_valid_e4),
    .scan_en (scan_en),
    .gclk    (signal_e5_clk)
  );

  // sampler stage 1 and draw
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apply_e4 <= 1'b0;
      ambient_on_e4 <= 1'b0;
      signal_valid_e4 <= 1'b0;
    end else begin
      apply_e4 <= apply_e3;
      ambient_on_e4 <= ambient_on;
      signal_valid_e4 <= signal_drawn && !signal_late;
    end
  end

  always_ff @(posedge fit_clk or negedge rst_n) begin
    if (!rst_n) begin
      gap_e4 <= '0;
    end else begin
      gap_e4 <= gap;
    end
  end

  always_ff @(posedge signal_e4_clk or negedge rst_n) begin
    if (!rst_n) begin
      signal_time_e4 <= '0;
    end else begin
      signal_time_e4 <= jittered[15] ? '0 : jittered[13:0];
    end
  end

  // sampler stage 2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apply_e5 <= 1'b0;
      ambient_on_e5 <= 1'b0;
      signal_valid_e5 <= 1'b0;
    end else begin
      apply_e5 <= apply_e4;
      ambient_on_e5 <= ambient_on_e4;
      signal_valid_e5 <= signal_valid_e4;
    end
  end

  always_ff @(posedge signal_e5_clk or negedge rst_n) begin
    if (!rst_n) begin
      signal_time_e5 <= '0;
    end else begin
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

  // window register
  // Events 0 to 2 take their gate from any ambient or signal event, and event 3 from both together,
  // because the valid flags themselves come late out of the prefix sum.
  pse_clock_gate u_events_e6_gate (
    .clk     (clk),
    .enable  (ambient_on_e5 || signal_valid_e5),
    .scan_en (scan_en),
    .gclk    (events_e6_clk)
  );

  pse_clock_gate u_last_event_e6_gate (
    .clk     (clk),
    .enable  (ambient_on_e5 && signal_valid_e5),
    .scan_en (scan_en),
    .gclk    (last_event_e6_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_valid_e6 <= '0;
    end else begin
      event_valid_e6 <= event_valid;
    end
  end

  always_ff @(posedge events_e6_clk or negedge rst_n) begin
    if (!rst_n) begin
      event_early_time_e6 <= '0;
    end else begin
      event_early_time_e6 <= event_time[2:0];
    end
  end

  always_ff @(posedge last_event_e6_clk or negedge rst_n) begin
    if (!rst_n) begin
      event_last_time_e6 <= '0;
    end else begin
      event_last_time_e6 <= event_time[3];
    end
  end

  assign event_time_e6 = {event_last_time_e6, event_early_time_e6};

  // the dead time switches with the sweep's first pixel, so the previous sweep keeps its own
  // sweeps that apply a set must start at least four cycles apart, which every 512-cycle sweep does
  pse_clock_gate u_dead_time_e6_gate (
    .clk     (clk),
    .enable  (apply_e5),
    .scan_en (scan_en),
    .gclk    (dead_time_e6_clk)
  );

  always_ff @(posedge dead_time_e6_clk or negedge rst_n) begin
    if (!rst_n) begin
      dead_time_e6 <= '0;
    end else begin
      dead_time_e6 <= dead_time_e3;
    end
  end

  // dead-time filter and packing
  pse_dead_time_filter u_filter (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .event_valid (event_valid_e6),
    .event_time  (event_time_e6),
    .dead_time   (dead_time_e6),
    .slot_valid  (out_valid),
    .slot_time   (slot_time)
  );

  assign out_time = slot_time;

  // gated groups change only after an edge with their gate open
  entry_gated: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    $past(in_valid) || $stable(entry_e3)
  );

  dead_time_e3_gated: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    $past(sweep_apply) || $stable(dead_time_e3)
  );

  fit_gated: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    $past(ambient_on) || $stable(gap_e4)
  );

  signal_e4_gated: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    $past(signal_drawn) || $stable(signal_time_e4)
  );

  scale_gated: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    $past(ambient_on_e4) || $stable({gap_a_e5, gap_b_e5, gap_c_e5})
  );

  signal_e5_gated: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    $past(signal_valid_e4) || $stable(signal_time_e5)
  );

  events_e6_gated: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    $past(ambient_on_e5 || signal_valid_e5) || $stable(event_early_time_e6)
  );

  last_event_e6_gated: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    $past(ambient_on_e5 && signal_valid_e5) || $stable(event_last_time_e6)
  );

  dead_time_e6_gated: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    $past(apply_e5) || $stable(dead_time_e6)
  );

  // the gates of events 0 to 2 and of event 3 cover every valid event
  events_e6_covered: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    (!event_valid[0] || ambient_on_e5 || signal_valid_e5) && (!event_valid[3] || (ambient_on_e5 && signal_valid_e5))
  );

endmodule
