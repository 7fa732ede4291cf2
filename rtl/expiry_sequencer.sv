// Expiry sequencer partition.
// We open ticks one at a time, broadcast each to the shards, and close it once every shard has reported
// its scan and its ring drained and all of its expiries sit in the port queues. Expiries from the four
// shard buses are steered to their east ports in two stages and drain through one SRAM queue per port.
module expiry_sequencer
  import ferret_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                          scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                          scan_out,
  input  logic                          tick_due,
  input  logic                          shards_ready,
  output logic                          tick_open,
  output logic [TICK_BITS-1:0]          tick_value,
  output logic [TICK_BITS-1:0]          tick_now,
  output logic [OWED_BITS-1:0]          tick_owed,
  output logic                          tick_is_open,
  input  logic [SHARDS-1:0]             shard_exp_valid,
  output logic [SHARDS-1:0]             shard_exp_ready,
  input  logic [SHARDS*4-1:0]           shard_exp_mask,
  input  logic [SHARDS*256-1:0]         shard_exp_data,
  input  logic [SHARDS-1:0]             shard_scan_done,
  input  logic [SHARDS-1:0]             shard_ring_drained,
  output logic [PORTS-1:0]              exp_valid,
  input  logic [PORTS-1:0]              exp_ready,
  output logic [PORTS*EVENT_BITS-1:0]   exp_data,
  output logic [3:0]                    stat_expired,
  output logic                          error_owed_sat
);

  logic                        rst_q;
  logic                        steer_busy;
  logic [PORTS-1:0]            port_accept;
  logic [PORTS-1:0]            steer_valid;
  logic [PORTS*EVENT_BITS-1:0] steer_event;
  logic [PORTS-1:0]            expired;
  logic [3:0]                  expired_count;

  // Chains are stitched in the layout
  assign scan_out = 1'b0;

  // Local reset register
  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  sequencer_tick_control u_tick_control (
    .clk(clk),
    .rst(rst_q),
    .tick_due(tick_due),
    .shards_ready(shards_ready),
    .scan_done(shard_scan_done),
    .ring_drained(shard_ring_drained),
    .steer_busy(steer_busy),
    .tick_open(tick_open),
    .tick_value(tick_value),
    .tick_now(tick_now),
    .tick_owed(tick_owed),
    .tick_is_open(tick_is_open),
    .error_owed_sat(error_owed_sat)
  );

  // Cycles 4 and 5: beat slots, cycle 6: grants, cycle 7: steer registers
  sequencer_merge_steer u_merge_steer (
    .clk(clk),
    .rst(rst_q),
    .shard_exp_valid(shard_exp_valid),
    .shard_exp_ready(shard_exp_ready),
    .shard_exp_mask(shard_exp_mask),
    .shard_exp_data(shard_exp_data),
    .port_accept(port_accept),
    .steer_valid(steer_valid),
    .steer_event(steer_event),
    .busy(steer_busy)
  );

  // Cycle 8: queue head, cycle 9: east output register
  for (genvar q = 0; q < PORTS; q++) begin : g_queue
    sequencer_port_queue u_queue (
      .clk(clk),
      .rst(rst_q),
      .scan_en(scan_en),
      .write_valid(steer_valid[q]),
      .write_event(steer_event[q*EVENT_BITS +: EVENT_BITS]),
      .accept(port_accept[q]),
      .exp_valid(exp_valid[q]),
      .exp_ready(exp_ready[q]),
      .exp_data(exp_data[q*EVENT_BITS +: EVENT_BITS])
    );
  end

  // Events that left the east pins, two cycles late
  always_comb begin
    expired_count = '0;
    for (int q = 0; q < PORTS; q++) begin
      expired_count = expired_count + 4'(expired[q]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      expired <= '0;
      stat_expired <= '0;
    end else begin
      expired <= exp_valid & exp_ready;
      stat_expired <= expired_count;
    end
  end

endmodule
