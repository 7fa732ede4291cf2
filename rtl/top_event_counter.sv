// Event counter: 32 bits, wrapping, with a registered increment
module top_event_counter #(
  parameter int STEP_BITS = 4
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic [STEP_BITS-1:0] increment,
  output logic [31:0]          count
);

  logic [STEP_BITS-1:0] increment_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      increment_q <= '0;
      count <= '0;
    end else begin
      increment_q <= increment;
      count <= count + 32'(increment_q);
    end
  end

endmodule
