module pse_trigger (
  input  logic clk,
  input  logic rst_n,
  input  logic laser_trig,
  output logic trigger
);

  logic capture_q;
  logic relay_east_q;
  logic relay_west_q;

  // capture at the east pin, then two relays toward the sweep
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_q <= 1'b0;
      relay_east_q <= 1'b0;
      relay_west_q <= 1'b0;
    end else begin
      capture_q <= laser_trig;
      relay_east_q <= capture_q;
      relay_west_q <= relay_east_q;
    end
  end

  assign trigger = relay_west_q;

endmodule
