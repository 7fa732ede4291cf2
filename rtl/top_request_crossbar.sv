// Request crossbar: a round-robin arbiter per shard over the eight port heads, and an output register per
// shard. The output register is refilled only once it is empty, so the shard's ready feeds nothing but its
// valid flop; a shard takes at most one request every two cycles in any case.
module top_request_crossbar
  import ferret_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic [PORTS-1:0]           head_valid,
  input  logic [PORTS*SHARDS-1:0]    head_shard,
  input  logic [PORTS*REQ_BITS-1:0]  head_data,
  output logic [PORTS-1:0]           head_pop,
  output logic [SHARDS-1:0]          shard_req_valid,
  input  logic [SHARDS-1:0]          shard_req_ready,
  output logic [SHARDS*REQ_BITS-1:0] shard_req_data,
  output logic [SHARDS*3-1:0]        shard_req_port
);

  logic [PORTS-1:0]    request [SHARDS];
  logic [PORTS-1:0]    grant [SHARDS];
  logic [REQ_BITS-1:0] grant_data [SHARDS];
  logic [2:0]          grant_port [SHARDS];

  // Cycle 1: arbitration
  for (genvar s = 0; s < SHARDS; s++) begin : g_arbiter
    always_comb begin
      for (int p = 0; p < PORTS; p++) begin
        request[s][p] = head_valid[p] & head_shard[p*SHARDS + s] & ~shard_req_valid[s];
      end
    end

    top_rr_arbiter #(
      .WIDTH(PORTS)
    ) u_arbiter (
      .clk(clk),
      .rst(rst),
      .request(request[s]),
      .grant(grant[s])
    );
  end

  always_comb begin
    head_pop = '0;
    for (int s = 0; s < SHARDS; s++) begin
      head_pop = head_pop | grant[s];
    end
  end

  always_comb begin
    for (int s = 0; s < SHARDS; s++) begin
      grant_data[s] = '0;
      grant_port[s] = '0;
      for (int p = 0; p < PORTS; p++) begin
        grant_data[s] = grant_data[s] | ({REQ_BITS{grant[s][p]}} & head_data[p*REQ_BITS +: REQ_BITS]);
        grant_port[s] = grant_port[s] | ({3{grant[s][p]}} & 3'(p));
      end
    end
  end

  // Cycle 2: crossbar output register
  always_ff @(posedge clk) begin
    if (rst) begin
      shard_req_valid <= '0;
    end else begin
      for (int s = 0; s < SHARDS; s++) begin
        if (|grant[s]) begin
          shard_req_valid[s] <= 1'b1;
        end else if (shard_req_ready[s]) begin
          shard_req_valid[s] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SHARDS; s++) begin
      if (|grant[s]) begin
        shard_req_data[s*REQ_BITS +: REQ_BITS] <= grant_data[s];
        shard_req_port[s*3 +: 3] <= grant_port[s];
      end
    end
  end

endmodule
