// Wheel shard partition.
// The shard holds 256 slots of WAYS timers in one way bank per way, with each slot's status word, migration
// numbers and two tombstones beside them. Requests, ring flits and the tick scan share one status pipeline,
// whose decisions feed the response queue, the ring output and the two-beat expiry bus.
module wheel_shard
  import ferret_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,
  input  logic                      scan_in,
  output logic                      scan_out,
  input  logic [1:0]                shard_id,

  input  logic                      req_valid,
  output logic                      req_ready,
  input  logic [REQ_BITS-1:0]       req_data,
  input  logic [2:0]                req_port,
  output logic                      rsp_valid,
  input  logic                      rsp_ready,
  output logic [RSP_BITS-1:0]       rsp_data,
  output logic [2:0]                rsp_port,

  input  logic                      ring_in_valid,
  input  logic [FLIT_BITS-1:0]      ring_in_data,
  output logic                      ring_out_valid,
  output logic [FLIT_BITS-1:0]      ring_out_data,

  input  logic                      tick_open,
  input  logic [TICK_BITS-1:0]      tick_value,
  input  logic [TICK_BITS-1:0]      tick_now,
  output logic                      exp_valid,
  input  logic                      exp_ready,
  output logic [3:0]                exp_mask,
  output logic [4*EVENT_BITS-1:0]   exp_data,
  output logic                      scan_done,
  output logic                      ring_drained,

  output logic                      ready_out,
  output logic [7:0]                stat_event,
  output logic                      error_event
);

  // Chains are stitched in the layout
  assign scan_out = 1'b0;

  // Local reset and strap registers
  logic       rst_q;
  logic [1:0] shard_id_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
    shard_id_q <= shard_id;
  end

  // Tick inputs
  logic                 scan_pending;
  logic [TICK_BITS-1:0] scan_tick;
  logic [TICK_BITS-1:0] now;
  logic [TICK_BITS-1:0] now_next;
  logic                 scan_take;
  logic [TICK_BITS-1:0] tick_copy;

  shard_tick_scan u_tick_scan (
    .clk(clk),
    .rst(rst_q),
    .tick_open(tick_open),
    .tick_value(tick_value),
    .tick_now(tick_now),
    .scan_take(scan_take),
    .scan_pending(scan_pending),
    .scan_tick(scan_tick),
    .now(now),
    .now_next(now_next)
  );

  // Request path
  logic                    clear_done;
  logic                    pipe_valid;
  logic                    pipe_cancel;
  logic [TAG_BITS-1:0]     pipe_tag;
  logic [7:0]              pipe_delay_m1;
  logic [LAP_BITS-1:0]     pipe_lap;
  logic [7:0]              pipe_slot;
  logic [NUMBER_BITS-1:0]  pipe_index;
  logic [CONTEXT_BITS-1:0] pipe_context;
  logic [2:0]              pipe_port;
  logic                    pipe_take;
  logic                    send_open;
  logic                    forward;
  logic                    rsp_free1;
  logic                    rsp_free2;

  // Decisions
  logic                          cmp_scan;
  logic                          cmp_arm;
  logic                          cmp_fcancel;
  logic                          cmp_marker;
  logic [TICK_BITS-1:0]          cmp_deadline;
  logic [CONTEXT_BITS-1:0]       cmp_context;
  logic [TAG_BITS-1:0]           cmp_tag;
  logic [2:0]                    cmp_port;
  logic [NUMBER_BITS-1:0]        cmp_index;
  logic                          cmp_arm_stored;
  logic                          cmp_arm_migrated;
  logic                          cmp_arm_refused;
  logic                          cmp_arm_retry;
  logic                          cmp_miss;
  logic                          cmp_tomb_full;
  logic                          cmp_insert_drop;
  logic                          cmp_late;
  logic [WAYS-1:0]               cmp_expire;
  logic [WAYS*CONTEXT_BITS-1:0]  cmp_expire_context;

  shard_request_path u_request_path (
    .clk(clk),
    .rst(rst_q),
    .clear_done(clear_done),
    .shard_id(shard_id_q),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_data(req_data),
    .req_port(req_port),
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready),
    .rsp_data(rsp_data),
    .rsp_port(rsp_port),
    .pipe_valid(pipe_valid),
    .pipe_cancel(pipe_cancel),
    .pipe_tag(pipe_tag),
    .pipe_delay_m1(pipe_delay_m1),
    .pipe_lap(pipe_lap),
    .pipe_slot(pipe_slot),
    .pipe_index(pipe_index),
    .pipe_context(pipe_context),
    .pipe_port(pipe_port),
    .pipe_take(pipe_take),
    .send_open(send_open),
    .forward(forward),
    .arm_decided(cmp_arm),
    .arm_stored(cmp_arm_stored),
    .arm_migrated(cmp_arm_migrated),
    .arm_retry(cmp_arm_retry),
    .arm_deadline(cmp_deadline),
    .arm_index(cmp_index),
    .arm_tag(cmp_tag),
    .arm_port(cmp_port),
    .rsp_free1(rsp_free1),
    .rsp_free2(rsp_free2)
  );

  // Ring station
  logic                    ring_valid;
  logic [1:0]              ring_kind;
  logic [TICK_BITS-1:0]    ring_deadline;
  logic [NUMBER_BITS-1:0]  ring_number;
  logic [CONTEXT_BITS-1:0] ring_context;
  logic                    ring_take;
  logic                    inject_free2;
  logic                    inject_free3;
  logic                    late_idle;

  shard_ring_station u_ring_station (
    .clk(clk),
    .rst(rst_q),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .head_valid(ring_valid),
    .head_kind(ring_kind),
    .head_deadline(ring_deadline),
    .head_number(ring_number),
    .head_context(ring_context),
    .head_take(ring_take),
    .send_open(send_open),
    .forward(forward),
    .forward_lap_slot({pipe_lap, pipe_slot}),
    .forward_number(pipe_index),
    .forward_context(pipe_context),
    .migrate(cmp_arm_migrated),
    .marker(cmp_scan),
    .inject_deadline(cmp_deadline),
    .inject_number(cmp_index),
    .inject_context(cmp_context),
    .inject_free2(inject_free2),
    .inject_free3(inject_free3),
    .marker_taken(cmp_marker),
    .scan_done(scan_done),
    .late_idle(late_idle),
    .ring_drained(ring_drained)
  );

  // Status pipeline and its SRAMs
  logic [7:0]                          sram_addr;
  logic                                sram_we;
  logic                                status_ce;
  logic [STATUS_BITS-1:0]              status_wdata;
  logic [STATUS_BITS-1:0]              status_rdata;
  logic [WAYS-1:0]                     way_ce;
  logic [ENTRY_BITS-1:0]               way_wdata;
  logic [WAYS*ENTRY_BITS-1:0]          way_rdata;
  logic [TOMB_ENTRIES-1:0]             tomb_ce;
  logic [TOMB_BITS-1:0]                tomb_wdata;
  logic [TOMB_ENTRIES*TOMB_BITS-1:0]   tomb_rdata;

  shard_status_pipeline u_status_pipeline (
    .clk(clk),
    .rst(rst_q),
    .clear_done(clear_done),
    .tick_next(now_next),
    .scan_pending(scan_pending),
    .scan_tick(scan_tick),
    .scan_take(scan_take),
    .tick_copy(tick_copy),
    .ring_drained(ring_drained),
    .ring_valid(ring_valid),
    .ring_kind(ring_kind),
    .ring_deadline(ring_deadline),
    .ring_number(ring_number),
    .ring_context(ring_context),
    .ring_take(ring_take),
    .req_valid(pipe_valid),
    .req_cancel(pipe_cancel),
    .req_tag(pipe_tag),
    .req_delay_m1(pipe_delay_m1),
    .req_lap(pipe_lap),
    .req_slot(pipe_slot),
    .req_index(pipe_index),
    .req_context(pipe_context),
    .req_port(pipe_port),
    .req_take(pipe_take),
    .rsp_free1(rsp_free1),
    .rsp_free2(rsp_free2),
    .inject_free2(inject_free2),
    .inject_free3(inject_free3),
    .cmp_scan(cmp_scan),
    .cmp_arm(cmp_arm),
    .cmp_fcancel(cmp_fcancel),
    .cmp_marker(cmp_marker),
    .cmp_deadline(cmp_deadline),
    .cmp_context(cmp_context),
    .cmp_tag(cmp_tag),
    .cmp_port(cmp_port),
    .cmp_index(cmp_index),
    .cmp_arm_stored(cmp_arm_stored),
    .cmp_arm_migrated(cmp_arm_migrated),
    .cmp_arm_refused(cmp_arm_refused),
    .cmp_arm_retry(cmp_arm_retry),
    .cmp_miss(cmp_miss),
    .cmp_tomb_full(cmp_tomb_full),
    .cmp_insert_drop(cmp_insert_drop),
    .cmp_late(cmp_late),
    .cmp_expire(cmp_expire),
    .cmp_expire_context(cmp_expire_context),
    .sram_addr(sram_addr),
    .sram_we(sram_we),
    .status_ce(status_ce),
    .status_wdata(status_wdata),
    .status_rdata(status_rdata),
    .way_ce(way_ce),
    .way_wdata(way_wdata),
    .way_rdata(way_rdata),
    .tomb_ce(tomb_ce),
    .tomb_wdata(tomb_wdata),
    .tomb_rdata(tomb_rdata)
  );

  assign ready_out = clear_done;

  sram_256x32 u_status_ram (
    .clk(clk),
    .scan_en(scan_en),
    .ce(status_ce),
    .we(sram_we),
    .addr(sram_addr),
    .wdata(status_wdata),
    .rdata(status_rdata)
  );

  for (genvar k = 0; k < WAYS; k++) begin : g_way
    sram_256x64 u_way_bank (
      .clk(clk),
      .scan_en(scan_en),
      .ce(way_ce[k]),
      .we(sram_we),
      .addr(sram_addr),
      .wdata(way_wdata),
      .rdata(way_rdata[k*ENTRY_BITS +: ENTRY_BITS])
    );
  end

  for (genvar j = 0; j < TOMB_ENTRIES; j++) begin : g_tomb
    sram_256x34 u_tomb_bank (
      .clk(clk),
      .scan_en(scan_en),
      .ce(tomb_ce[j]),
      .we(sram_we),
      .addr(sram_addr),
      .wdata(tomb_wdata),
      .rdata(tomb_rdata[j*TOMB_BITS +: TOMB_BITS])
    );
  end

  // Expiry stage
  shard_expiry_stage u_expiry_stage (
    .clk(clk),
    .rst(rst_q),
    .scan_decided(cmp_scan),
    .expire(cmp_expire),
    .expire_context(cmp_expire_context),
    .scan_tick(cmp_deadline),
    .late_push(cmp_late),
    .late_context(cmp_context),
    .tick_copy(tick_copy),
    .late_idle(late_idle),
    .exp_valid(exp_valid),
    .exp_ready(exp_ready),
    .exp_mask(exp_mask),
    .exp_data(exp_data),
    .scan_done(scan_done)
  );

  // Event strobes. Cancels are counted at the west pins, so the cancel strobe stays low.
  logic [STAT_MIGRATION:STAT_ARMED] stat_low;
  logic [STAT_RETRY:STAT_MISS]      stat_high;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      stat_low <= '0;
      stat_high <= '0;
      error_event <= 1'b0;
    end else begin
      stat_low[STAT_ARMED] <= cmp_arm_stored | cmp_arm_migrated;
      stat_low[STAT_MIGRATION] <= cmp_arm_migrated;
      stat_high[STAT_MISS] <= cmp_miss;
      stat_high[STAT_DROP] <= cmp_insert_drop;
      stat_high[STAT_LATE] <= cmp_late;
      stat_high[STAT_SEARCH] <= cmp_fcancel;
      stat_high[STAT_RETRY] <= cmp_arm_refused;
      error_event <= cmp_tomb_full;
    end
  end

  assign stat_event = {stat_high, 1'b0, stat_low};

endmodule
