// Scan shift through every chain of a level's netlist
`timescale 1ns / 1ps

module scan_shift_tb;
  import scan_chain_pkg::*;

  localparam int RANDOM_BITS = 384;
  localparam int WALK_BITS = 64;
  localparam int PATTERN_BITS = RANDOM_BITS + 2 * WALK_BITS;
  localparam int REPORT_LIMIT = 5;

  // Shift clock of 100 MHz on clk and pclk alike
  localparam real PERIOD_NS = 10.0;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  logic [PATTERN_BITS-1:0] pattern [CHAINS];
  int checked [CHAINS];
  int wrong [CHAINS];
  int unknown [CHAINS];

  scan_dut u_scan_dut (
    .clk(clk),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(PERIOD_NS / 2) clk = ~clk;

  // Pseudo-random bits from a 32-bit Galois LFSR seeded per chain, then a
  // walking one through zeros and a walking zero through ones
  function automatic logic [PATTERN_BITS-1:0] make_pattern(int chain);
    logic [31:0] state;
    logic [PATTERN_BITS-1:0] bits;
    state = 32'hace1_0001 ^ (32'h9e37_79b9 * (chain + 1));
    for (int index = 0; index < RANDOM_BITS; index++) begin
      bits[index] = state[0];
      state = (state >> 1) ^ (state[0] ? 32'h8020_0003 : 32'h0);
    end
    for (int index = 0; index < WALK_BITS; index++) begin
      bits[RANDOM_BITS + index] = (index == WALK_BITS / 2);
      bits[RANDOM_BITS + WALK_BITS + index] = (index != WALK_BITS / 2);
    end
    return bits;
  endfunction

  initial begin
    int longest;
    int failed;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = make_pattern(chain);
      checked[chain] = 0;
      wrong[chain] = 0;
      unknown[chain] = 0;
      if (LENGTH[chain] > longest) begin
        longest = LENGTH[chain];
      end
    end

    // Drive each bit 1 ns after a rising edge and sample 1 ns before the next
    for (int cycle = 0; cycle < longest + PATTERN_BITS; cycle++) begin
      @(posedge clk);
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = (cycle < PATTERN_BITS) ? pattern[chain][cycle] : 1'b0;
      end
      #(PERIOD_NS - 2.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        logic expected;
        index = cycle - LENGTH[chain];
        if (index >= 0 && index < PATTERN_BITS) begin
          expected = pattern[chain][index] ^ INVERT[chain];
          checked[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknown[chain]++;
            if (unknown[chain] + wrong[chain] <= REPORT_LIMIT) begin
              $display("chain %0d: bit %0d is unknown at cycle %0d", chain, index, cycle);
            end
          end else if (scan_out[chain] !== expected) begin
            wrong[chain]++;
            if (unknown[chain] + wrong[chain] <= REPORT_LIMIT) begin
              $display("chain %0d: bit %0d is %b, expected %b, at cycle %0d", chain, index, scan_out[chain],
                       expected, cycle);
            end
          end
        end
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d cycles, %0s, %0d bits checked, %0d wrong, %0d unknown", chain, LENGTH[chain],
               INVERT[chain] ? "inverting" : "non-inverting", checked[chain], wrong[chain], unknown[chain]);
      if (checked[chain] != PATTERN_BITS || wrong[chain] != 0 || unknown[chain] != 0) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $error("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SCAN PASS: %0d chains, %0d bits each, %0d cycles", CHAINS, PATTERN_BITS, longest + PATTERN_BITS);
    end
    $finish;
  end

endmodule
