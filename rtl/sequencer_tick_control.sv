// Tick control: owed ticks, and the opening and closing of one tick at a time
module sequencer_tick_control
  import ferret_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 tick_due,
  input  logic                 shards_ready,
  input  logic [SHARDS-1:0]    scan_done,
  input  logic [SHARDS-1:0]    ring_drained,
  input  logic                 steer_busy,
  output logic                 tick_open,
  output logic [TICK_BITS-1:0] tick_value,
  output logic [TICK_BITS-1:0] tick_now,
  output logic [OWED_BITS-1:0] tick_owed,
  output logic                 tick_is_open,
  output logic                 error_owed_sat
);

  logic              tick_due_q;
  logic              shards_ready_q;
  logic [SHARDS-1:0] scan_done_q;
  logic [SHARDS-1:0] ring_drained_q;
  logic [SHARDS-1:0] scanned;
  logic [SHARDS-1:0] drained;
  logic              owed_full;
  logic              open_now;
  logic              close_now;
  logic              due_lost;
  logic              due_taken;

  // Input registers
  always_ff @(posedge clk) begin
    if (rst) begin
      tick_due_q <= 1'b0;
      shards_ready_q <= 1'b0;
      scan_done_q <= '0;
      ring_drained_q <= '0;
    end else begin
      tick_due_q <= tick_due;
      shards_ready_q <= shards_ready;
      scan_done_q <= scan_done;
      ring_drained_q <= ring_drained;
    end
  end

  // Open and close
  assign owed_full = &tick_owed;
  // Ticks that fall due during the shards' status clear stay owed until it ends
  assign open_now = ~tick_is_open & (tick_owed != '0) & shards_ready_q;
  assign close_now = tick_is_open & (&scanned) & (&drained) & ~steer_busy;

  // A tick that falls due while the count is full is lost, so time stops with it
  assign due_lost = tick_due_q & owed_full & ~open_now;
  assign due_taken = tick_due_q & ~due_lost;

  always_ff @(posedge clk) begin
    if (rst) begin
      tick_is_open <= 1'b0;
      tick_open <= 1'b0;
      tick_value <= '0;
      tick_now <= '0;
      tick_owed <= '0;
      error_owed_sat <= 1'b0;
    end else begin
      tick_open <= open_now;
      error_owed_sat <= due_lost;

      if (open_now) begin
        tick_is_open <= 1'b1;
      end else if (close_now) begin
        tick_is_open <= 1'b0;
      end

      if (open_now) begin
        tick_value <= tick_value + 1'b1;
      end

      if (due_taken) begin
        tick_now <= tick_now + 1'b1;
      end

      if (due_taken & ~open_now) begin
        tick_owed <= tick_owed + 1'b1;
      end else if (~due_taken & open_now) begin
        tick_owed <= tick_owed - 1'b1;
      end
    end
  end

  // Shard reports for the open tick
  always_ff @(posedge clk) begin
    if (rst | open_now) begin
      scanned <= '0;
      drained <= '0;
    end else begin
      scanned <= scanned | scan_done_q;
      drained <= drained | ring_drained_q;
    end
  end

endmodule
