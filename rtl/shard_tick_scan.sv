// Tick inputs of a wheel shard and the scan request that each opened tick raises
module shard_tick_scan
  import ferret_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 tick_open,
  input  logic [TICK_BITS-1:0] tick_value,
  input  logic [TICK_BITS-1:0] tick_now,
  input  logic                 scan_take,
  output logic                 scan_pending,
  output logic [TICK_BITS-1:0] scan_tick,
  output logic [TICK_BITS-1:0] now,
  output logic [TICK_BITS-1:0] now_next
);

  logic                 open_q;
  logic [TICK_BITS-1:0] value_q;

  // Input registers
  always_ff @(posedge clk) begin
    if (rst) begin
      open_q <= 1'b0;
      value_q <= '0;
      now <= '0;
      now_next <= 1'b1;
    end else begin
      open_q <= tick_open;
      value_q <= tick_value;
      now <= tick_now;
      now_next <= tick_now + 1'b1;
    end
  end

  // One scan per opened tick
  always_ff @(posedge clk) begin
    if (rst) begin
      scan_pending <= 1'b0;
      scan_tick <= '0;
    end else if (open_q) begin
      scan_pending <= 1'b1;
      scan_tick <= value_q;
    end else if (scan_take) begin
      scan_pending <= 1'b0;
    end
  end

endmodule
