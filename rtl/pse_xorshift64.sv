module pse_xorshift64 #(
  parameter logic [63:0] DEFAULT_STATE = 64'h1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        advance,
  input  logic        load,
  input  logic [63:0] seed,
  output logic [63:0] state
);

  logic        gated_clk;
  logic [63:0] start;
  logic [63:0] mixed_13;
  logic [63:0] mixed_7;
  logic [63:0] next_state;

  // seed apply
  // a zero seed would lock the generator at zero, so it falls back to the reset state
  always_comb begin
    if (!load) begin
      start = state;
    end else if (seed == '0) begin
      start = DEFAULT_STATE;
    end else begin
      start = seed;
    end
  end

  // step
  assign mixed_13 = start ^ (start << 13);
  assign mixed_7 = mixed_13 ^ (mixed_13 >> 7);
  assign next_state = mixed_7 ^ (mixed_7 << 17);

  // state register
  pse_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (advance),
    .scan_en (scan_en),
    .gclk    (gated_clk)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= DEFAULT_STATE;
    end else begin
      state <= next_state;
    end
  end

endmodule
