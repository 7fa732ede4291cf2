// The top's input register and its five partitions, chained
module ferret_tmr (clk, req_valid, exp_valid);
  input clk;
  input req_valid;
  output exp_valid;
  wire request;
  wire shard0_out;
  wire shard1_out;
  wire shard2_out;
  wire shard3_out;

  DFFHQNx1_ASAP7_75t_R ingress (.CLK(clk), .D(req_valid), .QN(request));
  wheel_shard u_shard0 (.clk(clk), .req_valid(request), .rsp_valid(shard0_out));
  wheel_shard u_shard1 (.clk(clk), .req_valid(shard0_out), .rsp_valid(shard1_out));
  wheel_shard u_shard2 (.clk(clk), .req_valid(shard1_out), .rsp_valid(shard2_out));
  wheel_shard u_shard3 (.clk(clk), .req_valid(shard2_out), .rsp_valid(shard3_out));
  expiry_sequencer u_sequencer (.clk(clk), .shard_exp_valid(shard3_out), .exp_valid(exp_valid));
endmodule
