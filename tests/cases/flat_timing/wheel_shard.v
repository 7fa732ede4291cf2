// A shard cut down to one register between its request and response ports
module wheel_shard (clk, req_valid, rsp_valid);
  input clk;
  input req_valid;
  output rsp_valid;

  DFFHQNx1_ASAP7_75t_R state (.CLK(clk), .D(req_valid), .QN(rsp_valid));
endmodule
