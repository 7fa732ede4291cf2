// Port ingress: pin register, route to a shard, four-entry skid queue and a registered req_ready.
// A request taken at the pin edge (cycle 0) sits in the pin register, is routed by flow hash or by the
// handle's shard field and enters the skid queue at cycle 1. The crossbar pops the queue head. Because
// req_ready comes from a flop, gated only by the top's reset register, it is dropped early enough that
// everything in flight still fits the queue.
module top_port_ingress
  import ferret_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                enable,
  input  logic                req_valid,
  output logic                req_ready,
  input  logic [REQ_BITS-1:0] req_data,
  output logic                head_valid,
  output logic [SHARDS-1:0]   head_shard,
  output logic [REQ_BITS-1:0] head_data,
  input  logic                head_pop,
  output logic                cancel_taken
);

  localparam int DEPTH = 4;

  logic                pin_valid;
  logic [REQ_BITS-1:0] pin_data;
  logic                taken;
  logic [1:0]          flow_hash;
  logic [1:0]          route;
  logic [SHARDS-1:0]   route_onehot;
  logic [REQ_BITS-1:0] entry_data [DEPTH];
  logic [SHARDS-1:0]   entry_shard [DEPTH];
  logic [2:0]          count;
  logic [2:0]          in_flight;
  logic                ready_q;

  // Cycle 0: pin register
  assign taken = req_valid & req_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= taken;
    end
  end

  // The data flops load every cycle, so req_valid drives no enable across 96 flops
  always_ff @(posedge clk) begin
    pin_data <= req_data;
  end

  assign cancel_taken = pin_valid & pin_data[REQ_OP];

  // Route: XOR of the sixteen 2-bit pairs of the flow, or the handle's shard
  always_comb begin
    flow_hash = '0;
    for (int k = 0; k < 16; k++) begin
      flow_hash = flow_hash ^ pin_data[REQ_FLOW_LO + 2*k +: 2];
    end
  end

  assign route = pin_data[REQ_OP] ? pin_data[REQ_HANDLE_LO + HANDLE_SHARD_LO +: 2] : flow_hash;
  assign route_onehot = SHARDS'(1) << route;

  // Cycle 1: skid queue, head in entry 0
  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (head_pop) begin
        if (e + 1 < DEPTH && 3'(e + 1) < count) begin
          entry_data[e] <= entry_data[(e + 1) % DEPTH];
          entry_shard[e] <= entry_shard[(e + 1) % DEPTH];
        end else if (pin_valid && 3'(e + 1) == count) begin
          entry_data[e] <= pin_data;
          entry_shard[e] <= route_onehot;
        end
      end else if (pin_valid && 3'(e) == count) begin
        entry_data[e] <= pin_data;
        entry_shard[e] <= route_onehot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
    end else if (pin_valid & ~head_pop) begin
      count <= count + 1'b1;
    end else if (~pin_valid & head_pop) begin
      count <= count - 1'b1;
    end
  end

  assign head_valid = (count != '0);
  assign head_data = entry_data[0];
  assign head_shard = entry_shard[0];

  // Ready for the next edge only if the queue still has room for the pin register, the request taken at
  // this edge and one more, with no pop counted.
  assign in_flight = count + 3'(pin_valid) + 3'(taken);

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= enable & (in_flight < 3'(DEPTH));
    end
  end

  // The flop still loads a ready at the edge where rst rises, and the logic behind the port is in reset
  // from that edge on, so rst drops req_ready itself and no request is taken at the next edge.
  assign req_ready = ready_q & ~rst;

endmodule
