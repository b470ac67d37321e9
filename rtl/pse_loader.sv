module pse_loader
  import pse_pkg::*;
  import pse_part::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  ld_valid,
  input  logic [WORD_BITS-1:0]  ld_data,
  output logic                  ld_ready,
  input  logic                  cfg_ready,
  input  logic                  cmd_busy,
  input  logic                  pend_valid,
  input  logic                  pend_buffer_select,
  input  logic                  loader_restart,
  input  logic                  swap,
  input  logic                  front_buffer,
  output logic [TILES-1:0]      write_strobe,
  output logic                  write_buffer,
  output logic [MAP_GROUP_BITS-1:0] write_addr,
  output logic [WORD_BITS-1:0]  write_data,
  output logic [LOAD_COUNT_BITS-1:0] load_count,
  output logic                  back_full
);

  logic                  accept;
  logic                  back_q;
  logic [LOAD_COUNT_BITS-1:0] count_q;
  logic [TILES-1:0]      strobe_q;
  logic                  buffer_q;
  logic [MAP_GROUP_BITS-1:0] addr_q;
  logic [WORD_BITS-1:0]  word_q;
  logic                  word_clk;
  logic                  count_clk;

  // ready rules
  // a pending set that targets the back buffer stops the load, and so does the swap cycle
  // itself, because the count and back buffer change one edge after the sweep takes the set
  assign ld_ready = cfg_ready & ~cmd_busy & ~count_q[LOAD_COUNT_BITS-1] & ~(pend_valid & (pend_buffer_select == back_q)) & ~swap;
  assign accept = ld_valid & ld_ready;

  // count and back buffer
  pse_clock_gate u_count_gate (
    .clk     (clk),
    .enable  (accept | loader_restart | swap),
    .scan_en (scan_en),
    .gclk    (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      back_q <= 1'b1;
      count_q <= '0;
    end else begin
      if (swap) begin
        back_q <= ~front_buffer;
      end
      if (loader_restart | swap) begin
        count_q <= '0;
      end else begin
        count_q <= count_q + 1'b1;
      end
    end
  end

  // write strobes: word i goes to sram i mod 4, address i / 4
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_q <= '0;
    end else begin
      for (int k = 0; k < TILES; k++) begin
        strobe_q[k] <= accept & (count_q[1:0] == 2'(k));
      end
    end
  end

  // word, buffer and address of the write
  pse_clock_gate u_word_gate (
    .clk     (clk),
    .enable  (accept),
    .scan_en (scan_en),
    .gclk    (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_q <= 1'b0;
      addr_q <= '0;
      word_q <= '0;
    end else begin
      buffer_q <= back_q;
      addr_q <= count_q[MAP_GROUP_BITS+1:2];
      word_q <= ld_data;
    end
  end

  assign write_strobe = strobe_q;
  assign write_buffer = buffer_q;
  assign write_addr = addr_q;
  assign write_data = word_q;
  assign load_count = count_q;
  assign back_full = count_q[LOAD_COUNT_BITS-1];

  // writes go to the back buffer only
  write_to_back : assert property (@(posedge clk) disable iff (!rst_n) (strobe_q != '0) |-> (buffer_q != front_buffer));

endmodule
