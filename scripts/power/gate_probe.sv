module power_gate_probe (
  input logic clk,
  input logic gclk
);

  longint clk_edges = 0;
  longint open_edges = 0;

  always @(posedge clk) begin
    clk_edges++;
  end

  always @(posedge gclk) begin
    open_edges++;
  end

  final begin
    $display("GATE %m clk %0d open %0d", clk_edges, open_edges);
  end

endmodule

module power_held_probe
  import pse_pkg::*;
#(
  parameter int KEY_BITS = 20
) (
  input logic                            clk,
  input logic [DRIVE_SLOTS*KEY_BITS-1:0] e10_keys,
  input logic [DRIVE_SLOTS*KEY_BITS-1:0] e11_keys
);

  localparam int DATA_BITS = KEY_BITS - 1;

  // data toggles of each slot as built (empty slots held) and as release 1.2 cleared them
  longint held_toggles [2][DRIVE_SLOTS];
  longint cleared_toggles [2][DRIVE_SLOTS];
  longint valid_cycles [2][DRIVE_SLOTS];
  longint cycles = 0;
  logic [KEY_BITS-1:0] last_keys [2][DRIVE_SLOTS];
  logic [DATA_BITS-1:0] last_cleared [2][DRIVE_SLOTS];

  task automatic count(input int stage, input logic [DRIVE_SLOTS*KEY_BITS-1:0] keys);
    for (int slot = 0; slot < DRIVE_SLOTS; slot++) begin
      logic [KEY_BITS-1:0] key;
      logic [DATA_BITS-1:0] cleared;
      key = keys[slot*KEY_BITS +: KEY_BITS];
      cleared = key[DATA_BITS] ? '0 : key[DATA_BITS-1:0];
      held_toggles[stage][slot] += $countones(key[DATA_BITS-1:0] ^ last_keys[stage][slot][DATA_BITS-1:0]);
      cleared_toggles[stage][slot] += $countones(cleared ^ last_cleared[stage][slot]);
      valid_cycles[stage][slot] += !key[DATA_BITS];
      last_keys[stage][slot] = key;
      last_cleared[stage][slot] = cleared;
    end
  endtask

  initial begin
    foreach (held_toggles[stage, slot]) begin
      held_toggles[stage][slot] = 0;
      cleared_toggles[stage][slot] = 0;
      valid_cycles[stage][slot] = 0;
      last_keys[stage][slot] = '0;
      last_cleared[stage][slot] = '0;
    end
  end

  always @(posedge clk) begin
    count(0, e10_keys);
    count(1, e11_keys);
    cycles++;
  end

  final begin
    foreach (held_toggles[stage, slot]) begin
      $display("HELD E1%0d slot %0d held %0d cleared %0d valid_cycles %0d cycles %0d", stage, slot,
        held_toggles[stage][slot], cleared_toggles[stage][slot], valid_cycles[stage][slot], cycles);
    end
  end

endmodule

bind pse_clock_gate power_gate_probe u_gate_probe (.clk(clk), .gclk(gclk));
bind pse_merge power_held_probe #(.KEY_BITS(1 + TIME_BITS + SRC_BITS)) u_held_probe (.clk(clk), .e10_keys(e10_keys), .e11_keys(e11_keys));
