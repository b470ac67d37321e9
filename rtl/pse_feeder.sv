module pse_feeder
  import pse_pkg::*;
  import pse_part::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  sweep_valid,
  input  logic [MAP_GROUP_BITS-1:0] sweep_addr,
  input  logic                  sweep_half,
  input  logic                  sweep_buffer,
  input  logic                  sweep_first,
  input  logic                  sweep_last,
  input  logic                  sweep_commit,
  input  logic                  write_strobe,
  input  logic                  write_buffer,
  input  logic [MAP_GROUP_BITS-1:0] write_addr,
  output logic                  sram0_enable,
  output logic                  sram0_write,
  output logic [MAP_GROUP_BITS-1:0] sram0_addr,
  input  logic [WORD_BITS-1:0]  sram0_rdata,
  output logic                  sram1_enable,
  output logic                  sram1_write,
  output logic [MAP_GROUP_BITS-1:0] sram1_addr,
  input  logic [WORD_BITS-1:0]  sram1_rdata,
  output logic                  fd_valid,
  output logic [MAP_GROUP_BITS-1:0] fd_group,
  output logic                  fd_half,
  output logic                  fd_first,
  output logic                  fd_last,
  output logic                  fd_commit,
  output logic [WORD_BITS-1:0]  fd_entry
);

  // copies of the front select, one for each quarter of the word
  localparam int SELECT_COPIES = 4;
  localparam int SELECT_SPAN = WORD_BITS / SELECT_COPIES;

  logic                     read_valid_q;
  logic                     read_buffer_q;
  logic [MAP_GROUP_BITS-1:0] read_addr_q;
  logic                     read_first_q;
  logic                     read_last_q;
  logic                     read_commit_q;
  logic                     read0;
  logic                     read1;
  logic                     write0;
  logic                     write1;
  logic                     access_valid_q;
  logic                     access_buffer_q;
  logic [MAP_GROUP_BITS-1:0] access_group_q;
  logic                     access_first_q;
  logic                     access_last_q;
  logic                     access_commit_q;
  logic [WORD_BITS-1:0]     read0_data_q;
  logic [WORD_BITS-1:0]     read1_data_q;
  logic                     data_valid_q;
  logic [SELECT_COPIES-1:0] front_select_q;
  logic [MAP_GROUP_BITS-1:0] data_group_q;
  logic                     data_first_q;
  logic                     data_last_q;
  logic                     data_commit_q;

  // stage gates
  // Each stage's fields take an edge while a read arrives and one more after the last, so
  // the group address follows the sweep's 0 between sweeps. The read registers load only
  // for a read of their own buffer, and the front select passes the held word.
  logic read_clk;
  logic access_clk;
  logic data_clk;
  logic read0_clk;
  logic read1_clk;

  pse_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (sweep_valid | read_valid_q),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  pse_clock_gate u_access_gate (
    .clk     (clk),
    .enable  (read_valid_q | access_valid_q),
    .scan_en (scan_en),
    .gclk    (access_clk)
  );

  pse_clock_gate u_read0_gate (
    .clk     (clk),
    .enable  (access_valid_q & ~access_buffer_q),
    .scan_en (scan_en),
    .gclk    (read0_clk)
  );

  pse_clock_gate u_read1_gate (
    .clk     (clk),
    .enable  (access_valid_q & access_buffer_q),
    .scan_en (scan_en),
    .gclk    (read1_clk)
  );

  pse_clock_gate u_data_gate (
    .clk     (clk),
    .enable  (access_valid_q | data_valid_q),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  // valid and flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
      read_first_q <= 1'b0;
      read_last_q <= 1'b0;
      read_commit_q <= 1'b0;
      access_valid_q <= 1'b0;
      access_first_q <= 1'b0;
      access_last_q <= 1'b0;
      access_commit_q <= 1'b0;
      data_valid_q <= 1'b0;
      data_first_q <= 1'b0;
      data_last_q <= 1'b0;
      data_commit_q <= 1'b0;
    end else begin
      read_valid_q <= sweep_valid;
      read_first_q <= sweep_first;
      read_last_q <= sweep_last;
      read_commit_q <= sweep_commit;
      access_valid_q <= read_valid_q;
      access_first_q <= read_first_q;
      access_last_q <= read_last_q;
      access_commit_q <= read_commit_q;
      data_valid_q <= access_valid_q;
      data_first_q <= access_first_q;
      data_last_q <= access_last_q;
      data_commit_q <= access_commit_q;
    end
  end

  // pair copy of the sweep register
  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_buffer_q <= 1'b0;
      read_addr_q <= '0;
    end else begin
      read_buffer_q <= sweep_buffer;
      read_addr_q <= sweep_addr;
    end
  end

  // sram pins
  assign read0 = read_valid_q & ~read_buffer_q;
  assign read1 = read_valid_q & read_buffer_q;
  assign write0 = write_strobe & ~write_buffer;
  assign write1 = write_strobe & write_buffer;

  assign sram0_enable = read0 | write0;
  assign sram0_write = write0;
  assign sram0_addr = write0 ? write_addr : read_addr_q;
  assign sram1_enable = read1 | write1;
  assign sram1_write = write1;
  assign sram1_addr = write1 ? write_addr : read_addr_q;

  // control beside the sram access
  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      access_buffer_q <= 1'b0;
      access_group_q <= '0;
    end else begin
      access_buffer_q <= read_buffer_q;
      access_group_q <= read_addr_q;
    end
  end

  // read registers at the sram pins
  always_ff @(posedge read0_clk or negedge rst_n) begin
    if (!rst_n) begin
      read0_data_q <= '0;
    end else begin
      read0_data_q <= sram0_rdata;
    end
  end

  always_ff @(posedge read1_clk or negedge rst_n) begin
    if (!rst_n) begin
      read1_data_q <= '0;
    end else begin
      read1_data_q <= sram1_rdata;
    end
  end

  // control beside the read registers
  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      front_select_q <= '0;
      data_group_q <= '0;
    end else begin
      front_select_q <= {SELECT_COPIES{access_buffer_q}};
      data_group_q <= access_group_q;
    end
  end

  // front select straight into the tile
  // The read registers drive the tile's feed pins through the select alone, so the tile takes the
  // word at E2. Each select copy serves the quarter of the read registers beside it.
  for (genvar quarter = 0; quarter < SELECT_COPIES; quarter++) begin : g_select
    assign fd_entry[quarter*SELECT_SPAN +: SELECT_SPAN] = front_select_q[quarter] ?
      read1_data_q[quarter*SELECT_SPAN +: SELECT_SPAN] : read0_data_q[quarter*SELECT_SPAN +: SELECT_SPAN];
  end

  // half bit beside the group at one lane per tile
  if (LANES_PER_TILE == 1) begin : g_half
    logic read_half_q;
    logic access_half_q;
    logic data_half_q;

    always_ff @(posedge read_clk or negedge rst_n) begin
      if (!rst_n) begin
        read_half_q <= 1'b0;
      end else begin
        read_half_q <= sweep_half;
      end
    end

    always_ff @(posedge access_clk or negedge rst_n) begin
      if (!rst_n) begin
        access_half_q <= 1'b0;
      end else begin
        access_half_q <= read_half_q;
      end
    end

    always_ff @(posedge data_clk or negedge rst_n) begin
      if (!rst_n) begin
        data_half_q <= 1'b0;
      end else begin
        data_half_q <= access_half_q;
      end
    end

    assign fd_half = data_half_q;
  end else begin : g_whole
    assign fd_half = 1'b0;
  end

  assign fd_valid = data_valid_q;
  assign fd_group = data_group_q;
  assign fd_first = data_first_q;
  assign fd_last = data_last_q;
  assign fd_commit = data_commit_q;

  // tile input rule: no group outside a word
  feed_idle_zero : assert property (@(posedge clk) disable iff (!rst_n) !data_valid_q |-> data_group_q == '0 && !data_first_q && !data_last_q && !data_commit_q);

  // the select copies never differ
  select_copies_equal : assert property (@(posedge clk) disable iff (!rst_n) front_select_q == '0 || front_select_q == '1);

  // a read and a write never meet on one sram
  read_write_apart_b0 : assert property (@(posedge clk) disable iff (!rst_n) !(read0 && write0));
  read_write_apart_b1 : assert property (@(posedge clk) disable iff (!rst_n) !(read1 && write1));

endmodule
