// A sequencer cut down to an input register and a queue head. Its SPEF
// leaves out the net queue_head, so flat timing must refuse the set.
module expiry_sequencer (clk, shard_exp_valid, exp_valid);
  input clk;
  input shard_exp_valid;
  output exp_valid;
  wire queue_head;

  DFFHQNx1_ASAP7_75t_R queue (.CLK(clk), .D(shard_exp_valid), .QN(queue_head));
  DFFHQNx1_ASAP7_75t_R head (.CLK(clk), .D(queue_head), .QN(exp_valid));
endmodule
