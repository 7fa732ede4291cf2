// Bound into every 256-entry SRAM wrapper to log its accesses
module latency_probe #(
  parameter int KIND = 0
) (
  input logic clk,
  input logic ce,
  input logic we,
  input logic [7:0] addr
);

  always @(posedge clk) begin
    if (ce === 1'b1) begin
      latency_probe_pkg::note($sformatf("%m"), KIND, we === 1'b1, int'(addr));
    end
  end

endmodule
