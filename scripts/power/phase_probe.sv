module power_phase_probe;

  timeunit 1ns;
  timeprecision 1ps;

  string phase = "";
  string next_phase;
  int    sweeps_due = 0;

  // the pipeline runs from a trigger edge to the last drive-line batch of its sweep
  always @(posedge pse_tb.clk) begin
    if (!pse_tb.rst_n) begin
      sweeps_due <= 0;
    end else begin
      sweeps_due <= sweeps_due + int'(pse_tb.laser_trig) - int'(pse_tb.drv_valid && pse_tb.drv_last);
    end
  end

  always @(posedge pse_tb.clk) begin
    if (!pse_tb.rst_n || !pse_tb.presetn) begin
      next_phase = "reset";
    end else if (sweeps_due > 0 || pse_tb.laser_trig) begin
      next_phase = (pse_tb.ld_valid && pse_tb.ld_ready) ? "sweep_load" : "sweep";
    end else if (pse_tb.ld_valid && pse_tb.ld_ready) begin
      next_phase = "load";
    end else if (pse_tb.apb_psel) begin
      next_phase = "configuration";
    end else begin
      next_phase = "idle";
    end
    if (next_phase != phase) begin
      phase = next_phase;
      $display("PHASE %s %0d", phase, longint'($realtime * 1000.0));
    end
  end

  final $display("PHASE end %0d", longint'($realtime * 1000.0));

endmodule
