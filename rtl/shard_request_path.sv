// Request path of a wheel shard.
// Requests from the crossbar land in a two-entry input queue. Arms and direct cancels wait there for the
// status pipeline, while a cancel of a migrated timer goes straight from the queue head to the ring. Each
// arm's response joins a queue whose head is the response output register.
module shard_request_path
  import ferret_pkg::*;
#(
  parameter int RSP_DEPTH = 4
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      clear_done,
  input  logic [1:0]                shard_id,

  // Port
  input  logic                      req_valid,
  output logic                      req_ready,
  input  logic [REQ_BITS-1:0]       req_data,
  input  logic [2:0]                req_port,
  output logic                      rsp_valid,
  input  logic                      rsp_ready,
  output logic [RSP_BITS-1:0]       rsp_data,
  output logic [2:0]                rsp_port,

  // Head for the status pipeline
  output logic                      pipe_valid,
  output logic                      pipe_cancel,
  output logic [TAG_BITS-1:0]       pipe_tag,
  output logic [7:0]                pipe_delay_m1,
  output logic [LAP_BITS-1:0]       pipe_lap,
  output logic [7:0]                pipe_slot,
  output logic [NUMBER_BITS-1:0]    pipe_index,
  output logic [CONTEXT_BITS-1:0]   pipe_context,
  output logic [2:0]                pipe_port,
  input  logic                      pipe_take,

  // Forward to the ring
  input  logic                      send_open,
  output logic                      forward,

  // Arm decision
  input  logic                      arm_decided,
  input  logic                      arm_stored,
  input  logic                      arm_migrated,
  input  logic                      arm_retry,
  input  logic [TICK_BITS-1:0]      arm_deadline,
  input  logic [NUMBER_BITS-1:0]    arm_index,
  input  logic [TAG_BITS-1:0]       arm_tag,
  input  logic [2:0]                arm_port,
  output logic                      rsp_free1,
  output logic                      rsp_free2
);

  localparam int HELD_BITS = 1 + TAG_BITS + 8 + HANDLE_BITS + CONTEXT_BITS + 3;

  // Input queue
  logic                 push;
  logic                 pop;
  logic                 head_valid;
  logic [HELD_BITS-1:0] head;
  logic [1:0]           count;
  logic [1:0]           count_next;
  logic                 head_op;
  logic [HANDLE_BITS-1:0] head_handle;

  assign push = req_valid & req_ready;

  shard_input_queue #(
    .WIDTH(HELD_BITS),
    .DEPTH(2)
  ) u_input_queue (
    .clk(clk),
    .rst(rst),
    .push(push),
    .push_data({req_data[REQ_OP], req_data[REQ_TAG_HI:REQ_TAG_LO], req_data[REQ_DELAY_HI:REQ_DELAY_LO],
                req_data[REQ_HANDLE_HI:REQ_HANDLE_LO], req_data[REQ_CONTEXT_HI:REQ_CONTEXT_LO], req_port}),
    .pop(pop),
    .head_valid(head_valid),
    .head(head),
    .count(count)
  );

  assign {head_op, pipe_tag, pipe_delay_m1, head_handle, pipe_context, pipe_port} = head;
  assign pipe_cancel = head_op;
  assign pipe_lap = head_handle[HANDLE_LAP_HI:HANDLE_LAP_LO];
  assign pipe_slot = head_handle[HANDLE_SLOT_HI:HANDLE_SLOT_LO];
  assign pipe_index = head_handle[HANDLE_INDEX_HI:HANDLE_INDEX_LO];

  // A cancel of a migrated timer leaves for the ring from the head
  logic head_forward;

  assign head_forward = head_op & head_handle[HANDLE_MIGRATED];
  assign pipe_valid = head_valid & ~head_forward;
  assign forward = head_valid & head_forward & send_open;
  assign pop = pipe_take | forward;

  // Ready is registered, so it promises room for one more request at the next edge
  assign count_next = count + 2'(push) - 2'(pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      req_ready <= 1'b0;
    end else begin
      req_ready <= clear_done & (count_next < 2'd2);
    end
  end

  // Responses
  logic [1:0]             status;
  logic [HANDLE_BITS-1:0] handle;
  logic [RSP_DEPTH-1:0]   rsp_used;
  logic [RSP_BITS+2:0]    rsp_head;

  always_comb begin
    status = arm_retry ? STATUS_RETRY : STATUS_FULL;
    handle = '0;
    if (arm_stored || arm_migrated) begin
      status = STATUS_ARMED;
      handle[HANDLE_LAP_HI:HANDLE_LAP_LO] = arm_deadline[9:8];
      handle[HANDLE_MIGRATED] = arm_migrated;
      handle[HANDLE_SHARD_HI:HANDLE_SHARD_LO] = shard_id;
      handle[HANDLE_SLOT_HI:HANDLE_SLOT_LO] = arm_deadline[7:0];
      handle[HANDLE_INDEX_HI:HANDLE_INDEX_LO] = arm_index;
    end
  end

  shard_queue #(
    .WIDTH(RSP_BITS + 3),
    .DEPTH(RSP_DEPTH)
  ) u_response_queue (
    .clk(clk),
    .rst(rst),
    .push(arm_decided),
    .push_data({arm_port, arm_tag, status, handle}),
    .pop(rsp_valid & rsp_ready),
    .used(rsp_used),
    .head(rsp_head)
  );

  assign rsp_valid = rsp_used[0];
  assign {rsp_port, rsp_data} = rsp_head;
  assign rsp_free1 = ~rsp_used[RSP_DEPTH-1];
  assign rsp_free2 = ~rsp_used[RSP_DEPTH-2];

endmodule
