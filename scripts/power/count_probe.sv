// Edges are counted with both resets released and test_mode low, as the phases are marked.
function automatic bit power_counting();
  return pse_tb.rst_n && pse_tb.presetn && !pse_tb.test_mode;
endfunction

// every clock gate of the design, wherever it is placed and however it is named
module power_gate_count (
  input logic clk,
  input logic enable
);

  longint edges = 0;
  longint open_edges = 0;

  initial power_count_probe.gates_bound++;

  always @(posedge clk) begin
    if (power_counting()) begin
      edges++;
      open_edges += enable;
    end
  end

  final $display("COUNT gate %m %0d %0d", edges, open_edges);

endmodule

bind pse_clock_gate power_gate_count u_power_count (
  .clk    (clk),
  .enable (enable)
);

module power_count_probe;

  import pse_pkg::*;

  localparam int LANE_KEY_BITS = TIME_BITS;
  localparam int TILE_KEY_BITS = TIME_BITS + TILE_SRC_BITS;
  localparam int TOP_KEY_BITS = 1 + TIME_BITS + SRC_BITS;

  // edges of both clocks outside reset; each clock gate counts its own through the bound counter
  int     gates_bound = 0;
  longint clk_edges = 0;
  longint pclk_edges = 0;

  // sram accesses by buffer and tile
  longint sram_reads [2][TILES];
  longint sram_writes [2][TILES];
  longint sweep_starts = 0;

  // data bits of the slot registers: toggles in valid slots, toggles that clear or fill an
  // empty slot, and the toggles there would be if every empty slot held its last data, or if
  // every empty slot were cleared to zero
  typedef struct {
    longint valid_toggles;
    longint empty_toggles;
    longint held_toggles;
    longint cleared_toggles;
    longint slot_cycles;
    longint empty_cycles;
  } slot_count_t;

  slot_count_t lane_slots;
  slot_count_t tile_slots;
  slot_count_t e9_slots;
  slot_count_t e10_slots;
  slot_count_t e11_slots;
  slot_count_t drive_slots;

  logic [LANE_SLOTS*LANE_KEY_BITS-1:0] lane_held [TILES][LANES_PER_TILE];
  logic [LANE_SLOTS*LANE_KEY_BITS-1:0] lane_last [TILES][LANES_PER_TILE];
  logic [LANE_SLOTS-1:0]               lane_valid_last [TILES][LANES_PER_TILE];
  logic [TILE_SLOTS*TILE_KEY_BITS-1:0] tile_held [TILES];
  logic [TILE_SLOTS*TILE_KEY_BITS-1:0] tile_last [TILES];
  logic [TILE_SLOTS-1:0]               tile_valid_last [TILES];
  logic [DRIVE_SLOTS*TOP_KEY_BITS-1:0] top_held [4];
  logic [DRIVE_SLOTS*TOP_KEY_BITS-1:0] top_last [4];

  initial begin
    foreach (sram_reads[b, k]) begin
      sram_reads[b][k] = 0;
      sram_writes[b][k] = 0;
    end
    lane_slots = '{default: 0};
    tile_slots = '{default: 0};
    e9_slots = '{default: 0};
    e10_slots = '{default: 0};
    e11_slots = '{default: 0};
    drive_slots = '{default: 0};
    foreach (lane_held[t, l]) begin
      lane_held[t][l] = '0;
      lane_last[t][l] = '0;
      lane_valid_last[t][l] = '0;
    end
    foreach (tile_held[t]) begin
      tile_held[t] = '0;
      tile_last[t] = '0;
      tile_valid_last[t] = '0;
    end
    foreach (top_held[s]) begin
      top_held[s] = '0;
      top_last[s] = '0;
    end
  end

  // one slot array: count its data toggles and update the held copy
  function automatic void count_slots(inout slot_count_t count, input int slots, input int bits,
                                      input logic [1023:0] valid_now, input logic [1023:0] valid_before,
                                      input logic [4095:0] data_now, input logic [4095:0] data_before,
                                      inout logic [4095:0] held);
    logic [4095:0] mask;
    logic [4095:0] held_next;
    logic [4095:0] cleared_now;
    logic [4095:0] cleared_before;
    for (int slot = 0; slot < slots; slot++) begin
      mask = ((4096'(1) << bits) - 1) << (slot * bits);
      held_next = valid_now[slot] ? ((held & ~mask) | (data_now & mask)) : held;
      cleared_now = valid_now[slot] ? (data_now & mask) : '0;
      cleared_before = valid_before[slot] ? (data_before & mask) : '0;
      if (valid_now[slot] && valid_before[slot])
        count.valid_toggles += $countones((data_now ^ data_before) & mask);
      else
        count.empty_toggles += $countones((data_now ^ data_before) & mask);
      count.held_toggles += $countones((held_next ^ held) & mask);
      count.cleared_toggles += $countones(cleared_now ^ cleared_before);
      held = held_next;
      count.slot_cycles++;
      count.empty_cycles += !valid_now[slot];
    end
  endfunction

  function automatic logic [1023:0] key_valid(input logic [4095:0] keys, input int slots, input int bits);
    logic [1023:0] valid = '0;
    for (int slot = 0; slot < slots; slot++)
      valid[slot] = !keys[slot * bits + bits - 1];
    return valid;
  endfunction

  // top keys without their invalid bit, as the data that an empty slot could hold
  function automatic logic [4095:0] key_data(input logic [4095:0] keys, input int slots, input int bits);
    logic [4095:0] data = keys;
    for (int slot = 0; slot < slots; slot++)
      data[slot * bits + bits - 1] = 1'b0;
    return data;
  endfunction

  always @(posedge pse_tb.clk) begin
    if (power_counting()) begin
      clk_edges++;
      if (pse_tb.dut.u_sweep.accept)
        sweep_starts++;
    end
  end

  always @(posedge pse_tb.pclk) begin
    if (power_counting())
      pclk_edges++;
  end

  `define POWER_TILE(T) \
    always @(posedge pse_tb.clk) begin \
      logic [4095:0] held; \
      if (power_counting()) begin \
        held = 4096'(lane_held[T][0]); \
        count_slots(lane_slots, LANE_SLOTS, LANE_KEY_BITS, 1024'(pse_tb.dut.u_tile``T.g_lane[0].u_lane.out_valid), \
                    1024'(lane_valid_last[T][0]), 4096'(pse_tb.dut.u_tile``T.g_lane[0].u_lane.out_time), \
                    4096'(lane_last[T][0]), held); \
        lane_held[T][0] = held[LANE_SLOTS*LANE_KEY_BITS-1:0]; \
        held = 4096'(lane_held[T][1]); \
        count_slots(lane_slots, LANE_SLOTS, LANE_KEY_BITS, 1024'(pse_tb.dut.u_tile``T.g_lane[1].u_lane.out_valid), \
                    1024'(lane_valid_last[T][1]), 4096'(pse_tb.dut.u_tile``T.g_lane[1].u_lane.out_time), \
                    4096'(lane_last[T][1]), held); \
        lane_held[T][1] = held[LANE_SLOTS*LANE_KEY_BITS-1:0]; \
        held = 4096'(tile_held[T]); \
        count_slots(tile_slots, TILE_SLOTS, TILE_KEY_BITS, 1024'(pse_tb.dut.u_tile``T.ev_valid), 1024'(tile_valid_last[T]), \
                    4096'(tile_data(pse_tb.dut.u_tile``T.ev_time, pse_tb.dut.u_tile``T.ev_src)), 4096'(tile_last[T]), held); \
        tile_held[T] = held[TILE_SLOTS*TILE_KEY_BITS-1:0]; \
      end \
      lane_last[T][0] = pse_tb.dut.u_tile``T.g_lane[0].u_lane.out_time; \
      lane_last[T][1] = pse_tb.dut.u_tile``T.g_lane[1].u_lane.out_time; \
      lane_valid_last[T][0] = pse_tb.dut.u_tile``T.g_lane[0].u_lane.out_valid; \
      lane_valid_last[T][1] = pse_tb.dut.u_tile``T.g_lane[1].u_lane.out_valid; \
      tile_last[T] = tile_data(pse_tb.dut.u_tile``T.ev_time, pse_tb.dut.u_tile``T.ev_src); \
      tile_valid_last[T] = pse_tb.dut.u_tile``T.ev_valid; \
    end

  function automatic logic [TILE_SLOTS*TILE_KEY_BITS-1:0] tile_data(input logic [TILE_SLOTS*TIME_BITS-1:0] times,
                                                                   input logic [TILE_SLOTS*TILE_SRC_BITS-1:0] sources);
    logic [TILE_SLOTS*TILE_KEY_BITS-1:0] data;
    for (int slot = 0; slot < TILE_SLOTS; slot++)
      data[slot*TILE_KEY_BITS +: TILE_KEY_BITS] = {times[slot*TIME_BITS +: TIME_BITS], sources[slot*TILE_SRC_BITS +: TILE_SRC_BITS]};
    return data;
  endfunction

  `POWER_TILE(0)
  `POWER_TILE(1)
  `POWER_TILE(2)
  `POWER_TILE(3)

  // one merge stage or the drive lines, against their keys of the cycle before
  function automatic void count_top_stage(inout slot_count_t count, input int stage,
                                          input logic [DRIVE_SLOTS*TOP_KEY_BITS-1:0] keys);
    logic [4095:0] held;
    held = 4096'(top_held[stage]);
    count_slots(count, DRIVE_SLOTS, TOP_KEY_BITS, key_valid(4096'(keys), DRIVE_SLOTS, TOP_KEY_BITS),
                key_valid(4096'(top_last[stage]), DRIVE_SLOTS, TOP_KEY_BITS), key_data(4096'(keys), DRIVE_SLOTS, TOP_KEY_BITS),
                key_data(4096'(top_last[stage]), DRIVE_SLOTS, TOP_KEY_BITS), held);
    top_held[stage] = held[DRIVE_SLOTS*TOP_KEY_BITS-1:0];
  endfunction

  // merge stage registers and drive lines
  always @(posedge pse_tb.clk) begin
    logic [DRIVE_SLOTS*TOP_KEY_BITS-1:0] drive_keys;
    for (int slot = 0; slot < DRIVE_SLOTS; slot++)
      drive_keys[slot*TOP_KEY_BITS +: TOP_KEY_BITS] = {!pse_tb.drv_slot_valid[slot],
        pse_tb.drv_slot_time[slot*TIME_BITS +: TIME_BITS], pse_tb.drv_slot_src[slot*SRC_BITS +: SRC_BITS]};
    if (power_counting()) begin
      count_top_stage(e9_slots, 0, pse_tb.dut.u_merge.e9_keys);
      count_top_stage(e10_slots, 1, pse_tb.dut.u_merge.e10_keys);
      count_top_stage(e11_slots, 2, pse_tb.dut.u_merge.e11_keys);
      count_top_stage(drive_slots, 3, drive_keys);
    end
    top_last[0] = pse_tb.dut.u_merge.e9_keys;
    top_last[1] = pse_tb.dut.u_merge.e10_keys;
    top_last[2] = pse_tb.dut.u_merge.e11_keys;
    top_last[3] = drive_keys;
  end

  // sram pins as the macros see them
  `define POWER_SRAM(B, K) \
    always @(posedge pse_tb.clk) begin \
      if (power_counting() && pse_tb.dut.u_sram_b``B``_k``K.u_macro.A_MEN) begin \
        if (pse_tb.dut.u_sram_b``B``_k``K.u_macro.A_WEN) \
          sram_writes[B][K]++; \
        else \
          sram_reads[B][K]++; \
      end \
    end

  `POWER_SRAM(0, 0)
  `POWER_SRAM(0, 1)
  `POWER_SRAM(0, 2)
  `POWER_SRAM(0, 3)
  `POWER_SRAM(1, 0)
  `POWER_SRAM(1, 1)
  `POWER_SRAM(1, 2)
  `POWER_SRAM(1, 3)

  function automatic void print_slots(string stage, slot_count_t count);
    $display("COUNT slots %s %0d %0d %0d %0d %0d %0d", stage, count.valid_toggles, count.empty_toggles, count.held_toggles,
             count.cleared_toggles, count.slot_cycles, count.empty_cycles);
  endfunction

  final begin
    $display("COUNT gates %0d", gates_bound);
    $display("COUNT edges clk %0d", clk_edges);
    $display("COUNT edges pclk %0d", pclk_edges);
    $display("COUNT sweeps %0d", sweep_starts);
    foreach (sram_reads[b, k])
      $display("COUNT sram u_sram_b%0d_k%0d %0d %0d", b, k, sram_reads[b][k], sram_writes[b][k]);
    print_slots("lane", lane_slots);
    print_slots("tile", tile_slots);
    print_slots("e9", e9_slots);
    print_slots("e10", e10_slots);
    print_slots("e11", e11_slots);
    print_slots("drive", drive_slots);
  end

endmodule
