module pse_cdc_status
  import pse_part::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [STATUS_BITS-1:0] core_status,

  input  logic        pclk,
  input  logic        presetn,
  output logic [STATUS_BITS-1:0] apb_status,
  output logic        apb_snapshot
);

  // core start-up after rst_n
  // Running is raised three cycles after reset and the first sample is taken four cycles
  // later, so the apb side sees running before it captures any sample taken after reset.
  logic [2:0] startup_count;
  logic       running_q;
  logic       sampling;

  assign sampling = startup_count == 3'd7;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      startup_count <= '0;
      running_q <= 1'b0;
    end else begin
      if (!sampling) begin
        startup_count <= startup_count + 3'd1;
      end
      if (startup_count == 3'd3) begin
        running_q <= 1'b1;
      end
    end
  end

  // core sampling, toggle handshake
  logic        request_q;
  logic        acknowledge_q;
  logic        acknowledge_sync;
  logic        load;
  logic [STATUS_BITS-1:0] hold_status;

  pse_sync u_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (acknowledge_q),
    .q     (acknowledge_sync)
  );

  assign load = sampling && request_q == acknowledge_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_q <= 1'b0;
    end else if (load) begin
      request_q <= !request_q;
    end
  end

  // no reset: rst_n alone must not change a sample that the apb side may be capturing
  logic hold_clk;

  pse_clock_gate u_hold_gate (
    .clk     (clk),
    .enable  (load),
    .scan_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_status <= core_status;
  end

  // apb capture
  logic        request_sync;
  logic        running_sync;
  logic        capture;
  logic        primed_q;
  logic        snapshot_load;
  logic [STATUS_BITS-1:0] status_q;

  pse_sync u_request_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (request_q),
    .q     (request_sync)
  );

  pse_sync u_running_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (running_q),
    .q     (running_sync)
  );

  assign capture = request_sync != acknowledge_q;
  assign snapshot_load = running_sync && capture && primed_q;

  // The first capture after presetn may hold a sample taken long before, so it is only
  // acknowledged. While the core is in reset the registers read as its reset values.
  logic status_clk;

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      acknowledge_q <= 1'b0;
      primed_q <= 1'b0;
    end else begin
      acknowledge_q <= request_sync;
      if (capture) begin
        primed_q <= 1'b1;
      end
    end
  end

  pse_clock_gate u_status_gate (
    .clk     (pclk),
    .enable  (!running_sync || (capture && primed_q)),
    .scan_en (scan_en),
    .gclk    (status_clk)
  );

  // The gate opens for a snapshot or while the core is in reset, and every edge that is not a snapshot
  // of the running core clears the word. The synchronized running flag thus reaches the word through
  // one gate, and its synchronizer stage drives no wide fan-out of its own.
  always_ff @(posedge status_clk or negedge presetn) begin
    if (!presetn) begin
      status_q <= '0;
    end else if (snapshot_load) begin
      status_q <= hold_status;
    end else begin
      status_q <= '0;
    end
  end

  assign apb_status   = status_q;
  assign apb_snapshot = capture && primed_q;

  // sample settled one pclk cycle before capture
  assert property (@(posedge pclk) disable iff (!presetn) capture |-> $stable(hold_status));

endmodule
