module pse_compare_exchange #(
  parameter int KEY_BITS = 18
) (
  input  logic [KEY_BITS-1:0] a,
  input  logic [KEY_BITS-1:0] b,
  output logic [KEY_BITS-1:0] low,
  output logic [KEY_BITS-1:0] high
);

  logic swap;

  assign swap = a > b;
  assign low = swap ? b : a;
  assign high = swap ? a : b;

endmodule
