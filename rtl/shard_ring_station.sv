// Ring station of a wheel shard.
// Every flit from the predecessor lands in the input queue and is taken by the status pipeline in order,
// since a migration goes one hop only and nothing is passed on. Our own flits leave through one output
// register at most once every four cycles, a forwarded cancel ahead of the queued migrations and markers.
// That rate keeps the successor's input queue short, because its pipeline serves the ring first.
module shard_ring_station
  import ferret_pkg::*;
#(
  parameter int RING_DEPTH = 4,
  parameter int INJECT_DEPTH = 4
) (
  input  logic                      clk,
  input  logic                      rst,

  // Ring links
  input  logic                      ring_in_valid,
  input  logic [FLIT_BITS-1:0]      ring_in_data,
  output logic                      ring_out_valid,
  output logic [FLIT_BITS-1:0]      ring_out_data,

  // Head of the input queue, to the status pipeline
  output logic                      head_valid,
  output logic [1:0]                head_kind,
  output logic [TICK_BITS-1:0]      head_deadline,
  output logic [NUMBER_BITS-1:0]    head_number,
  output logic [CONTEXT_BITS-1:0]   head_context,
  input  logic                      head_take,

  // Cancel forwarded from the request queue in this cycle
  output logic                      send_open,
  input  logic                      forward,
  input  logic [LAP_BITS+7:0]       forward_lap_slot,
  input  logic [NUMBER_BITS-1:0]    forward_number,
  input  logic [CONTEXT_BITS-1:0]   forward_context,

  // Migrations and markers from the pipeline's decisions
  input  logic                      migrate,
  input  logic                      marker,
  input  logic [TICK_BITS-1:0]      inject_deadline,
  input  logic [NUMBER_BITS-1:0]    inject_number,
  input  logic [CONTEXT_BITS-1:0]   inject_context,
  output logic                      inject_free2,
  output logic                      inject_free3,

  // Tick drain
  input  logic                      marker_taken,
  input  logic                      scan_done,
  input  logic                      late_idle,
  output logic                      ring_drained
);

  localparam int HELD_BITS = 2 + TICK_BITS + NUMBER_BITS + CONTEXT_BITS;

  // Input queue, loaded straight from the link
  // The predecessor sends at most one flit in four cycles and our pipeline serves the ring first, so this
  // queue holds two flits at most and can't overflow without a ready.
  logic [HELD_BITS-1:0]              ring_held;
  logic [$clog2(RING_DEPTH+1)-1:0]   ring_count;

  shard_input_queue #(
    .WIDTH(HELD_BITS),
    .DEPTH(RING_DEPTH)
  ) u_input_queue (
    .clk(clk),
    .rst(rst),
    .push(ring_in_valid),
    .push_data({ring_in_data[FLIT_KIND_HI:FLIT_KIND_LO], ring_in_data[FLIT_DEADLINE_HI:FLIT_DEADLINE_LO],
                ring_in_data[FLIT_NUMBER_HI:FLIT_NUMBER_LO], ring_in_data[FLIT_CONTEXT_HI:FLIT_CONTEXT_LO]}),
    .pop(head_take),
    .head_valid(head_valid),
    .head(ring_held),
    .count(ring_count)
  );

  assign {head_kind, head_deadline, head_number, head_context} = ring_held;

  // Injection queue, which holds a marker flag in place of the flit kind
  logic [INJECT_DEPTH-1:0] inject_used;
  logic [HELD_BITS-2:0]    inject_head;
  logic                    inject_pop;

  shard_queue #(
    .WIDTH(HELD_BITS - 1),
    .DEPTH(INJECT_DEPTH)
  ) u_inject_queue (
    .clk(clk),
    .rst(rst),
    .push(migrate | marker),
    .push_data({marker, inject_deadline, inject_number, inject_context}),
    .pop(inject_pop),
    .used(inject_used),
    .head(inject_head)
  );

  assign inject_free2 = ~inject_used[INJECT_DEPTH-2];
  assign inject_free3 = ~inject_used[INJECT_DEPTH-3];

  // Output register, one flit in four cycles
  logic [1:0]              gap;
  logic [HELD_BITS-1:0]    out_held;

  assign send_open = gap == '0;
  assign inject_pop = send_open & ~forward & inject_used[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      gap <= '0;
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= forward | inject_pop;
      if (forward || inject_pop) begin
        gap <= 2'd3;
      end else if (gap != '0) begin
        gap <= gap - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (forward) begin
      out_held <= {FLIT_CANCEL, {(TICK_BITS - LAP_BITS - 8){1'b0}}, forward_lap_slot, forward_number, forward_context};
    end else if (inject_pop) begin
      out_held <= {inject_head[HELD_BITS-2] ? FLIT_MARKER : FLIT_MIGRATION, inject_head[HELD_BITS-3:0]};
    end
  end

  always_comb begin
    ring_out_data = '0;
    ring_out_data[FLIT_KIND_HI:FLIT_KIND_LO] = out_held[HELD_BITS-1 -: 2];
    ring_out_data[FLIT_DEADLINE_HI:FLIT_DEADLINE_LO] = out_held[NUMBER_BITS+CONTEXT_BITS +: TICK_BITS];
    ring_out_data[FLIT_NUMBER_HI:FLIT_NUMBER_LO] = out_held[CONTEXT_BITS +: NUMBER_BITS];
    ring_out_data[FLIT_CONTEXT_HI:FLIT_CONTEXT_LO] = out_held[CONTEXT_BITS-1:0];
  end

  // Drained once the tick is scanned, the predecessor's marker has passed the pipeline and no late expiry is left
  logic marker_seen;
  logic scan_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      marker_seen <= 1'b0;
      scan_seen <= 1'b0;
      ring_drained <= 1'b0;
    end else begin
      ring_drained <= 1'b0;
      if (marker_seen && scan_seen && late_idle) begin
        marker_seen <= 1'b0;
        scan_seen <= 1'b0;
        ring_drained <= 1'b1;
      end else begin
        marker_seen <= marker_seen | marker_taken;
        scan_seen <= scan_seen | scan_done;
      end
    end
  end

  // Checks wait for a first reset, since any state is legal before it
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_on <= 1'b1;
    end
  end

  // The marker always finds the entry that arms leave free for it
  always_ff @(posedge clk) begin
    if (!rst && checks_on) begin
      assert (!(marker && !inject_pop && inject_used[INJECT_DEPTH-1]));
    end
  end

endmodule
