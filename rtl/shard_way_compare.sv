// Masked compare of every way of a slot: the deadline against the tick for the scan, and lap, number and context for cancels
module shard_way_compare
  import ferret_pkg::*;
(
  input  logic                       scan,
  input  logic                       forwarded,
  input  logic [ENTRY_BITS-1:0]      key,
  input  logic [WAYS-1:0]            way_bypass,
  input  logic [ENTRY_BITS-1:0]      bypass_entry,
  input  logic [WAYS*ENTRY_BITS-1:0] way_entry,
  output logic [WAYS-1:0]            equal
);

  logic [ENTRY_BITS-1:0] care;
  logic [WAYS-1:0]       equal_read;
  logic                  equal_bypass;

  // Bits that take part
  always_comb begin
    care = '0;
    if (scan) begin
      care[ENTRY_BITS-1:ENTRY_LAP_LO] = '1;
    end else begin
      care[ENTRY_LAP_LO +: LAP_BITS] = '1;
      care[CONTEXT_BITS-1:0] = '1;
      if (forwarded) begin
        care[ENTRY_DEADLINE_LO +: 8] = '1;
      end
    end
  end

  // The pending write's entry is compared beside the read data and chosen after the compare
  always_comb begin
    for (int k = 0; k < WAYS; k++) begin
      equal_read[k] = ~|((way_entry[k*ENTRY_BITS +: ENTRY_BITS] ^ key) & care);
    end
    equal_bypass = ~|((bypass_entry ^ key) & care);
    equal = (way_bypass & {WAYS{equal_bypass}}) | (~way_bypass & equal_read);
  end

endmodule
