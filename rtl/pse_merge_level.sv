module pse_merge_level #(
  parameter int SLOTS = 8,
  parameter int KEY_BITS = 18,
  parameter int BLOCK = 8,
  parameter int DISTANCE = 4
) (
  input  logic [SLOTS*KEY_BITS-1:0] in_keys,
  output logic [SLOTS*KEY_BITS-1:0] out_keys
);

  // odd-even merge of the two sorted halves of each block
  localparam bit HALVES = (2 * DISTANCE == BLOCK);

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    localparam int POSITION = slot % BLOCK;
    localparam int SPAN = POSITION / DISTANCE;
    localparam bit INNER = (POSITION >= DISTANCE) && (POSITION < BLOCK - DISTANCE);
    localparam bit LOW = HALVES ? (SPAN == 0) : (INNER && SPAN % 2 == 1);
    localparam bit HIGH = HALVES ? (SPAN == 1) : (POSITION >= 2 * DISTANCE && SPAN % 2 == 0);

    if (LOW) begin : g_exchange
      pse_compare_exchange #(
        .KEY_BITS (KEY_BITS)
      ) u_exchange (
        .a    (in_keys[slot*KEY_BITS +: KEY_BITS]),
        .b    (in_keys[(slot+DISTANCE)*KEY_BITS +: KEY_BITS]),
        .low  (out_keys[slot*KEY_BITS +: KEY_BITS]),
        .high (out_keys[(slot+DISTANCE)*KEY_BITS +: KEY_BITS])
      );
    end else if (!HIGH) begin : g_pass
      assign out_keys[slot*KEY_BITS +: KEY_BITS] = in_keys[slot*KEY_BITS +: KEY_BITS];
    end
  end

endmodule
