`timescale 1ns / 1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam time PERIOD = 40ns;
  localparam int WALK = 32;

  function automatic int longest_chain();
    int most = 0;
    for (int chain = FIRST_CHAIN; chain < CHAINS; chain++) begin
      most = (LENGTH[chain] > most) ? LENGTH[chain] : most;
    end
    return most;
  endfunction

  localparam int LONGEST = longest_chain();
  localparam int STREAM = WALK + LONGEST + 64;
  localparam int SHIFTS = LONGEST + STREAM;

  logic              clk = 1'b0;
  logic              rst_n = 1'b1;
  logic              scan_en = 1'b1;
  logic              test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  always #(PERIOD / 2) clk = ~clk;

  // shift mode: both clocks at 40 ns, resets held high
  // SCAN_SHIFT_TOP names the top level (pse_top or pse_top_128x64)
`ifdef SCAN_SHIFT_TOP
  `SCAN_SHIFT_TOP u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pclk           (clk),
    .presetn        (rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .laser_trig     (1'b0),
    .ld_valid       (1'b0),
    .ld_data        ('0),
    .ld_ready       (),
    .apb_psel       (1'b0),
    .apb_penable    (1'b0),
    .apb_pwrite     (1'b0),
    .apb_paddr      ('0),
    .apb_pwdata     ('0),
    .apb_prdata     (),
    .apb_pready     (),
    .apb_pslverr    (),
    .drv_valid      (),
    .drv_group      (),
    .drv_first      (),
    .drv_last       (),
    .drv_slot_valid (),
    .drv_slot_time  (),
    .drv_slot_src   ()
  );
`else
  pse_tile u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .fd_valid       (1'b0),
    .fd_group       ('0),
    .fd_first       (1'b0),
    .fd_last        (1'b0),
    .fd_commit      (1'b0),
    .fd_entry       ('0),
    .cfg_dead_time  ('0),
    .seed_we        (1'b0),
    .seed_sel       ('0),
    .seed_data      ('0),
    .ev_group_valid (),
    .ev_group       (),
    .ev_first       (),
    .ev_last        (),
    .ev_valid       (),
    .ev_time        (),
    .ev_src         ()
  );
`endif

  // walking one, then a pseudo-random stream long enough to refill every chain
  bit [STREAM-1:0] stream [CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic logic [31:0] state = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
      for (int bit_index = 0; bit_index < STREAM; bit_index++) begin
        if (bit_index < WALK) begin
          stream[chain][bit_index] = (bit_index == chain % WALK + 1);
        end else begin
          state ^= state << 13;
          state ^= state >> 17;
          state ^= state << 5;
          stream[chain][bit_index] = state[0];
        end
      end
    end
  end

  function automatic logic expected(int chain, int shift);
    return stream[chain][shift - LENGTH[chain]] ^ INVERTED[chain];
  endfunction

  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];

  initial begin
    int failed;

    for (int chain = 0; chain < CHAINS; chain++) begin
      compared[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end

    #1;
    for (int chain = FIRST_CHAIN; chain < CHAINS; chain++) begin
      scan_in[chain] = stream[chain][0];
    end

    // After n rising edges a chain of length L shows the bit that went in before edge n - L + 1.
    for (int shift = 1; shift <= SHIFTS; shift++) begin
      @(negedge clk);
      for (int chain = FIRST_CHAIN; chain < CHAINS; chain++) begin
        if (shift >= LENGTH[chain] && shift - LENGTH[chain] < STREAM) begin
          compared[chain]++;
          if (scan_out[chain] !== expected(chain, shift)) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0) begin
              first_mismatch[chain] = shift;
            end
          end
        end
        scan_in[chain] = (shift < STREAM) ? stream[chain][shift] : 1'b0;
      end
    end

    failed = 0;
    for (int chain = FIRST_CHAIN; chain < CHAINS; chain++) begin
      $display("chain %0d length %0d relays %0d compared %0d mismatches %0d first at shift %0d",
               chain, LENGTH[chain], RELAYS[chain], compared[chain], mismatches[chain], first_mismatch[chain]);
      if (LENGTH[chain] == 0 || compared[chain] != STREAM || mismatches[chain] != 0) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS - FIRST_CHAIN);
    end else begin
      $display("SCAN SHIFT PASS: %0d chains, %0d shifts of 40 ns", CHAINS - FIRST_CHAIN, SHIFTS);
    end
    $finish;
  end

endmodule
