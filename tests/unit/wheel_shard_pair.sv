// Two wheel shards of the unit bench, shard 0 answering port 1 and shard 1 port 6
module wheel_shard_pair
  import ferret_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,

  input  logic [1:0]                req_valid,
  output logic [1:0]                req_ready,
  input  logic [REQ_BITS-1:0]       req_data [2],
  output logic [1:0]                rsp_valid,
  input  logic [1:0]                rsp_ready,
  output logic [RSP_BITS-1:0]       rsp_data [2],
  output logic [2:0]                rsp_port [2],

  input  logic [1:0]                ring_in_valid,
  input  logic [FLIT_BITS-1:0]      ring_in_data [2],
  output logic [1:0]                ring_out_valid,
  output logic [FLIT_BITS-1:0]      ring_out_data [2],

  input  logic                      tick_open,
  input  logic [TICK_BITS-1:0]      tick_value,
  input  logic [TICK_BITS-1:0]      tick_now,
  output logic [1:0]                exp_valid,
  input  logic [1:0]                exp_ready,
  output logic [3:0]                exp_mask [2],
  output logic [4*EVENT_BITS-1:0]   exp_data [2],
  output logic [1:0]                scan_done,
  output logic [1:0]                ring_drained,

  output logic [1:0]                ready_out,
  output logic [7:0]                stat_event [2],
  output logic [1:0]                error_event,
  output logic [1:0]                scan_out
);

  wheel_shard u_shard0 (
    .clk(clk), .rst(rst), .scan_en(1'b0), .scan_in(1'b0), .scan_out(scan_out[0]), .shard_id(2'd0),
    .req_valid(req_valid[0]), .req_ready(req_ready[0]), .req_data(req_data[0]), .req_port(3'd1),
    .rsp_valid(rsp_valid[0]), .rsp_ready(rsp_ready[0]), .rsp_data(rsp_data[0]), .rsp_port(rsp_port[0]),
    .ring_in_valid(ring_in_valid[0]), .ring_in_data(ring_in_data[0]),
    .ring_out_valid(ring_out_valid[0]), .ring_out_data(ring_out_data[0]),
    .tick_open(tick_open), .tick_value(tick_value), .tick_now(tick_now),
    .exp_valid(exp_valid[0]), .exp_ready(exp_ready[0]), .exp_mask(exp_mask[0]), .exp_data(exp_data[0]),
    .scan_done(scan_done[0]), .ring_drained(ring_drained[0]), .ready_out(ready_out[0]),
    .stat_event(stat_event[0]), .error_event(error_event[0])
  );

  wheel_shard u_shard1 (
    .clk(clk), .rst(rst), .scan_en(1'b0), .scan_in(1'b0), .scan_out(scan_out[1]), .shard_id(2'd1),
    .req_valid(req_valid[1]), .req_ready(req_ready[1]), .req_data(req_data[1]), .req_port(3'd6),
    .rsp_valid(rsp_valid[1]), .rsp_ready(rsp_ready[1]), .rsp_data(rsp_data[1]), .rsp_port(rsp_port[1]),
    .ring_in_valid(ring_in_valid[1]), .ring_in_data(ring_in_data[1]),
    .ring_out_valid(ring_out_valid[1]), .ring_out_data(ring_out_data[1]),
    .tick_open(tick_open), .tick_value(tick_value), .tick_now(tick_now),
    .exp_valid(exp_valid[1]), .exp_ready(exp_ready[1]), .exp_mask(exp_mask[1]), .exp_data(exp_data[1]),
    .scan_done(scan_done[1]), .ring_drained(ring_drained[1]), .ready_out(ready_out[1]),
    .stat_event(stat_event[1]), .error_event(error_event[1])
  );

endmodule
