module pse_reset_relay (
  input  logic clk,
  input  logic test_mode,
  input  logic rst_port_n,
  input  logic upstream_n,
  output logic rst_used_n
);

  logic relay_q;

  // no reset: the relay only carries one
  always_ff @(posedge clk) begin
    relay_q <= upstream_n;
  end

  // in test mode every destination takes the reset port, so a shifted 0 never clears it
  assign rst_used_n = test_mode ? rst_port_n : relay_q;

endmodule
