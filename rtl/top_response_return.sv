// Response return: a head register and skid per shard, a round-robin merge of the four shards onto each
// west port, and the west output registers. A port sends at most one response a cycle, and a shard whose
// head loses stays held until its port is free.
module top_response_return
  import ferret_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic [SHARDS-1:0]          shard_rsp_valid,
  output logic [SHARDS-1:0]          shard_rsp_ready,
  input  logic [SHARDS*RSP_BITS-1:0] shard_rsp_data,
  input  logic [SHARDS*3-1:0]        shard_rsp_port,
  output logic [PORTS-1:0]           rsp_valid,
  output logic [PORTS*RSP_BITS-1:0]  rsp_data
);

  logic [SHARDS-1:0]   head_valid;
  logic [RSP_BITS-1:0] head_data [SHARDS];
  logic [PORTS-1:0]    head_port [SHARDS];
  logic [SHARDS-1:0]   skid_valid;
  logic [RSP_BITS-1:0] skid_data [SHARDS];
  logic [2:0]          skid_port [SHARDS];

  logic [SHARDS-1:0]   take;
  logic [SHARDS-1:0]   head_free;
  logic [SHARDS-1:0]   head_load;
  logic [SHARDS-1:0]   skid_load;
  logic [SHARDS-1:0]   skid_valid_next;
  logic [SHARDS-1:0]   popped;
  logic [SHARDS-1:0]   request [PORTS];
  logic [SHARDS-1:0]   grant [PORTS];
  logic [RSP_BITS-1:0] grant_data [PORTS];

  // Merge per port
  for (genvar p = 0; p < PORTS; p++) begin : g_merge
    always_comb begin
      for (int s = 0; s < SHARDS; s++) begin
        request[p][s] = head_valid[s] & head_port[s][p];
      end
    end

    top_rr_arbiter #(
      .WIDTH(SHARDS)
    ) u_arbiter (
      .clk(clk),
      .rst(rst),
      .request(request[p]),
      .grant(grant[p])
    );
  end

  always_comb begin
    popped = '0;
    for (int p = 0; p < PORTS; p++) begin
      popped = popped | grant[p];
    end
  end

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      grant_data[p] = '0;
      for (int s = 0; s < SHARDS; s++) begin
        grant_data[p] = grant_data[p] | ({RSP_BITS{grant[p][s]}} & head_data[s]);
      end
    end
  end

  // Head and skid per shard
  always_comb begin
    for (int s = 0; s < SHARDS; s++) begin
      take[s] = shard_rsp_valid[s] & shard_rsp_ready[s];
      head_free[s] = ~head_valid[s] | popped[s];
      head_load[s] = head_free[s] & (skid_valid[s] | take[s]);
      skid_load[s] = take[s] & (skid_valid[s] | ~head_free[s]);
      skid_valid_next[s] = skid_load[s] | (skid_valid[s] & ~head_free[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= '0;
      skid_valid <= '0;
      shard_rsp_ready <= '0;
    end else begin
      skid_valid <= skid_valid_next;
      shard_rsp_ready <= ~skid_valid_next;
      for (int s = 0; s < SHARDS; s++) begin
        if (head_free[s]) begin
          head_valid[s] <= skid_valid[s] | take[s];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SHARDS; s++) begin
      if (skid_load[s]) begin
        skid_data[s] <= shard_rsp_data[s*RSP_BITS +: RSP_BITS];
        skid_port[s] <= shard_rsp_port[s*3 +: 3];
      end
      if (head_load[s] & skid_valid[s]) begin
        head_data[s] <= skid_data[s];
        head_port[s] <= PORTS'(1) << skid_port[s];
      end else if (head_load[s]) begin
        head_data[s] <= shard_rsp_data[s*RSP_BITS +: RSP_BITS];
        head_port[s] <= PORTS'(1) << shard_rsp_port[s*3 +: 3];
      end
    end
  end

  // West output registers
  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_valid <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        rsp_valid[p] <= |grant[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (|grant[p]) begin
        rsp_data[p*RSP_BITS +: RSP_BITS] <= grant_data[p];
      end
    end
  end

endmodule
