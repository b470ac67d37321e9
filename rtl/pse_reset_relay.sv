module pse_reset_relay (
  input  logic clk,
  input  logic test_mode,
  input  logic rst_port_n,
  input  logic upstream_n,
  output logic rst_used_n
);

  logic clear_n;
  logic relay_q;

  // assertion passes straight through, release waits one edge
  assign clear_n = test_mode ? rst_port_n : upstream_n;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      relay_q <= 1'b0;
    end else begin
      relay_q <= upstream_n;
    end
  end

  // in test mode every destination takes the reset port, so a shifted 0 never clears it
  assign rst_used_n = test_mode ? rst_port_n : relay_q;

endmodule
