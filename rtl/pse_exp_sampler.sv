module pse_exp_sampler (
  input  logic        fit_clk,
  input  logic        scale_clk,
  input  logic        rst_n,
  input  logic [23:0] uniform,
  input  logic [9:0]  gap,
  output logic [14:0] gap_time
);

  // ln(2) in Q16
  localparam logic [15:0] LN2 = 16'd45426;

  // ln(1 + j/64) in Q16 at the segment starts
  localparam logic [15:0] C0 [64] = '{
    16'd0,     16'd1016,  16'd2017,  16'd3002,  16'd3973,  16'd4930,  16'd5873,  16'd6802,
    16'd7719,  16'd8623,  16'd9515,  16'd10394, 16'd11262, 16'd12119, 16'd12965, 16'd13800,
    16'd14624, 16'd15438, 16'd16242, 16'd17037, 16'd17821, 16'd18597, 16'd19364, 16'd20121,
    16'd20870, 16'd21611, 16'd22343, 16'd23067, 16'd23783, 16'd24492, 16'd25193, 16'd25886,
    16'd26573, 16'd27252, 16'd27924, 16'd28589, 16'd29248, 16'd29900, 16'd30546, 16'd31185,
    16'd31818, 16'd32445, 16'd33067, 16'd33682, 16'd34292, 16'd34896, 16'd35494, 16'd36087,
    16'd36675, 16'd37258, 16'd37835, 16'd38407, 16'd38975, 16'd39537, 16'd40095, 16'd40648,
    16'd41196, 16'd41740, 16'd42280, 16'd42815, 16'd43345, 16'd43872, 16'd44394, 16'd44912
  };

  // segment slopes, C0[j + 1] - C0[j]
  localparam logic [9:0] C1 [64] = '{
    10'd1016, 10'd1001, 10'd985,  10'd971,  10'd957,  10'd943,  10'd929,  10'd917,
    10'd904,  10'd892,  10'd879,  10'd868,  10'd857,  10'd846,  10'd835,  10'd824,
    10'd814,  10'd804,  10'd795,  10'd784,  10'd776,  10'd767,  10'd757,  10'd749,
    10'd741,  10'd732,  10'd724,  10'd716,  10'd709,  10'd701,  10'd693,  10'd687,
    10'd679,  10'd672,  10'd665,  10'd659,  10'd652,  10'd646,  10'd639,  10'd633,
    10'd627,  10'd622,  10'd615,  10'd610,  10'd604,  10'd598,  10'd593,  10'd588,
    10'd583,  10'd577,  10'd572,  10'd568,  10'd562,  10'd558,  10'd553,  10'd548,
    10'd544,  10'd540,  10'd535,  10'd530,  10'd527,  10'd522,  10'd518,  10'd514
  };

  logic [24:0] operand;
  logic [4:0]  zeros;
  logic [24:0] shifted_16;
  logic [24:0] shifted_8;
  logic [24:0] shifted_4;
  logic [24:0] shifted_2;
  logic [24:0] mantissa;
  logic [5:0]  segment;
  logic [11:0] fraction;
  logic [21:0] slope_product;
  logic [15:0] log_mantissa;
  logic [4:0]  zeros_e4;
  logic [15:0] log_mantissa_e4;
  logic [20:0] octaves;
  logic [20:0] neg_log;
  logic [30:0] scaled;

  // leading zeros and normalise
  // the forced low one keeps the operand nonzero, so at most 24 zeros are found
  assign operand = {uniform, 1'b1};

  assign zeros[4] = operand[24:9] == '0;
  assign shifted_16 = zeros[4] ? {operand[8:0], 16'd0} : operand;

  assign zeros[3] = shifted_16[24:17] == '0;
  assign shifted_8 = zeros[3] ? {shifted_16[16:0], 8'd0} : shifted_16;

  assign zeros[2] = shifted_8[24:21] == '0;
  assign shifted_4 = zeros[2] ? {shifted_8[20:0], 4'd0} : shifted_8;

  assign zeros[1] = shifted_4[24:23] == '0;
  assign shifted_2 = zeros[1] ? {shifted_4[22:0], 2'd0} : shifted_4;

  assign zeros[0] = !shifted_2[24];
  assign mantissa = zeros[0] ? {shifted_2[23:0], 1'b0} : shifted_2;

  // segment fit
  assign segment = mantissa[23:18];
  assign fraction = mantissa[17:6];
  assign slope_product = C1[segment] * fraction;
  assign log_mantissa = C0[segment] + 16'(slope_product[21:12]);

  always_ff @(posedge fit_clk or negedge rst_n) begin
    if (!rst_n) begin
      zeros_e4 <= '0;
      log_mantissa_e4 <= '0;
    end else begin
      zeros_e4 <= zeros;
      log_mantissa_e4 <= log_mantissa;
    end
  end

  // e ln 2 less the mantissa term
  assign octaves = (21'(zeros_e4) + 21'd1) * 21'(LN2);
  assign neg_log = octaves - 21'(log_mantissa_e4);

  // scale and truncate
  assign scaled = 31'(neg_log) * 31'(gap);

  always_ff @(posedge scale_clk or negedge rst_n) begin
    if (!rst_n) begin
      gap_time <= '0;
    end else begin
      gap_time <= scaled[30:16];
    end
  end

endmodule
