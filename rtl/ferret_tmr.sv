// Ferret-TMR top level: four wheel shards around the request crossbar, and the expiry sequencer on the east edge
module ferret_tmr
  import ferret_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          pclk,
  input  logic                          presetn,
  input  logic [PORTS-1:0]              req_valid,
  output logic [PORTS-1:0]              req_ready,
  input  logic [PORTS*REQ_BITS-1:0]     req_data,
  output logic [PORTS-1:0]              rsp_valid,
  output logic [PORTS*RSP_BITS-1:0]     rsp_data,
  output logic [PORTS-1:0]              exp_valid,
  input  logic [PORTS-1:0]              exp_ready,
  output logic [PORTS*EVENT_BITS-1:0]   exp_data,
  input  logic                          apb_psel,
  input  logic                          apb_penable,
  input  logic                          apb_pwrite,
  input  logic [11:0]                   apb_paddr,
  input  logic [31:0]                   apb_pwdata,
  output logic [31:0]                   apb_prdata,
  output logic                          apb_pready,
  output logic                          apb_pslverr,
  input  logic                          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0]        scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]        scan_out
);

  // Resets
  logic                         clk_reset_n;
  logic                         pclk_reset_n;
  logic                         rst;
  logic                         prst;

  // Ingress and crossbar
  logic                         accept_enable;
  logic [PORTS-1:0]             head_valid;
  logic [PORTS*SHARDS-1:0]      head_shard;
  logic [PORTS*REQ_BITS-1:0]    head_data;
  logic [PORTS-1:0]             head_pop;
  logic [PORTS-1:0]             cancel_taken;
  logic [SHARDS-1:0]            shard_req_valid;
  logic [SHARDS-1:0]            shard_req_ready;
  logic [SHARDS*REQ_BITS-1:0]   shard_req_data;
  logic [SHARDS*3-1:0]          shard_req_port;

  // Responses
  logic [SHARDS-1:0]            shard_rsp_valid;
  logic [SHARDS-1:0]            shard_rsp_ready;
  logic [SHARDS*RSP_BITS-1:0]   shard_rsp_data;
  logic [SHARDS*3-1:0]          shard_rsp_port;

  // Ring and expiry links
  logic [SHARDS-1:0]            ring_valid;
  logic [SHARDS*FLIT_BITS-1:0]  ring_data;
  logic [SHARDS-1:0]            shard_exp_valid;
  logic [SHARDS-1:0]            shard_exp_ready;
  logic [SHARDS*4-1:0]          shard_exp_mask;
  logic [SHARDS*256-1:0]        shard_exp_data;
  logic [SHARDS-1:0]            shard_scan_done;
  logic [SHARDS-1:0]            shard_ring_drained;

  // Tick broadcast, status and events
  logic                         tick_due;
  logic                         tick_open;
  logic [TICK_BITS-1:0]         tick_value;
  logic [TICK_BITS-1:0]         tick_now;
  logic [OWED_BITS-1:0]         tick_owed;
  logic                         tick_is_open;
  logic                         tick_enable;
  logic [12:0]                  prescale;
  logic [SHARDS-1:0]            shard_ready;
  logic                         shards_ready;
  logic [SHARDS*8-1:0]          shard_stat_event;
  logic [SHARDS-1:0]            shard_error_event;
  logic [3:0]                   stat_expired;
  logic                         error_owed_sat;

  // Register access
  logic                         access_start;
  logic                         access_write;
  logic [11:0]                  access_addr;
  logic [12:0]                  access_wdata;
  logic                         access_done;
  logic [31:0]                  access_rdata;
  logic                         access_error;

  // Reset synchronisers, then one register that feeds the partitions and the top
  top_reset_sync u_clk_reset_sync (
    .clk(clk),
    .reset_n(rst_n),
    .sync_reset_n(clk_reset_n)
  );

  always_ff @(posedge clk) begin
    rst <= ~clk_reset_n;
  end

  top_reset_sync u_pclk_reset_sync (
    .clk(pclk),
    .reset_n(presetn),
    .sync_reset_n(pclk_reset_n)
  );

  always_ff @(posedge pclk) begin
    prst <= ~pclk_reset_n;
  end

  // Cycles 0 and 1: pin register, route and skid queue
  for (genvar p = 0; p < PORTS; p++) begin : g_ingress
    top_port_ingress u_ingress (
      .clk(clk),
      .rst(rst),
      .enable(accept_enable),
      .req_valid(req_valid[p]),
      .req_ready(req_ready[p]),
      .req_data(req_data[p*REQ_BITS +: REQ_BITS]),
      .head_valid(head_valid[p]),
      .head_shard(head_shard[p*SHARDS +: SHARDS]),
      .head_data(head_data[p*REQ_BITS +: REQ_BITS]),
      .head_pop(head_pop[p]),
      .cancel_taken(cancel_taken[p])
    );
  end

  // Cycle 2: crossbar output register, cycle 3: shard input register
  top_request_crossbar u_crossbar (
    .clk(clk),
    .rst(rst),
    .head_valid(head_valid),
    .head_shard(head_shard),
    .head_data(head_data),
    .head_pop(head_pop),
    .shard_req_valid(shard_req_valid),
    .shard_req_ready(shard_req_ready),
    .shard_req_data(shard_req_data),
    .shard_req_port(shard_req_port)
  );

  top_response_return u_response (
    .clk(clk),
    .rst(rst),
    .shard_rsp_valid(shard_rsp_valid),
    .shard_rsp_ready(shard_rsp_ready),
    .shard_rsp_data(shard_rsp_data),
    .shard_rsp_port(shard_rsp_port),
    .rsp_valid(rsp_valid),
    .rsp_data(rsp_data)
  );

  // Shard 0, north-west
  wheel_shard u_shard0 (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .scan_in(scan_in[0]),
    .scan_out(scan_out[0]),
    .shard_id(2'd0),
    .req_valid(shard_req_valid[0]),
    .req_ready(shard_req_ready[0]),
    .req_data(shard_req_data[0*REQ_BITS +: REQ_BITS]),
    .req_port(shard_req_port[0*3 +: 3]),
    .rsp_valid(shard_rsp_valid[0]),
    .rsp_ready(shard_rsp_ready[0]),
    .rsp_data(shard_rsp_data[0*RSP_BITS +: RSP_BITS]),
    .rsp_port(shard_rsp_port[0*3 +: 3]),
    .ring_in_valid(ring_valid[3]),
    .ring_in_data(ring_data[3*FLIT_BITS +: FLIT_BITS]),
    .ring_out_valid(ring_valid[0]),
    .ring_out_data(ring_data[0*FLIT_BITS +: FLIT_BITS]),
    .tick_open(tick_open),
    .tick_value(tick_value),
    .tick_now(tick_now),
    .exp_valid(shard_exp_valid[0]),
    .exp_ready(shard_exp_ready[0]),
    .exp_mask(shard_exp_mask[0*4 +: 4]),
    .exp_data(shard_exp_data[0*256 +: 256]),
    .scan_done(shard_scan_done[0]),
    .ring_drained(shard_ring_drained[0]),
    .ready_out(shard_ready[0]),
    .stat_event(shard_stat_event[0*8 +: 8]),
    .error_event(shard_error_event[0])
  );

  // Shard 1, north-east
  wheel_shard u_shard1 (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .scan_in(scan_in[1]),
    .scan_out(scan_out[1]),
    .shard_id(2'd1),
    .req_valid(shard_req_valid[1]),
    .req_ready(shard_req_ready[1]),
    .req_data(shard_req_data[1*REQ_BITS +: REQ_BITS]),
    .req_port(shard_req_port[1*3 +: 3]),
    .rsp_valid(shard_rsp_valid[1]),
    .rsp_ready(shard_rsp_ready[1]),
    .rsp_data(shard_rsp_data[1*RSP_BITS +: RSP_BITS]),
    .rsp_port(shard_rsp_port[1*3 +: 3]),
    .ring_in_valid(ring_valid[0]),
    .ring_in_data(ring_data[0*FLIT_BITS +: FLIT_BITS]),
    .ring_out_valid(ring_valid[1]),
    .ring_out_data(ring_data[1*FLIT_BITS +: FLIT_BITS]),
    .tick_open(tick_open),
    .tick_value(tick_value),
    .tick_now(tick_now),
    .exp_valid(shard_exp_valid[1]),
    .exp_ready(shard_exp_ready[1]),
    .exp_mask(shard_exp_mask[1*4 +: 4]),
    .exp_data(shard_exp_data[1*256 +: 256]),
    .scan_done(shard_scan_done[1]),
    .ring_drained(shard_ring_drained[1]),
    .ready_out(shard_ready[1]),
    .stat_event(shard_stat_event[1*8 +: 8]),
    .error_event(shard_error_event[1])
  );

  // Shard 2, south-east
  wheel_shard u_shard2 (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .scan_in(scan_in[2]),
    .scan_out(scan_out[2]),
    .shard_id(2'd2),
    .req_valid(shard_req_valid[2]),
    .req_ready(shard_req_ready[2]),
    .req_data(shard_req_data[2*REQ_BITS +: REQ_BITS]),
    .req_port(shard_req_port[2*3 +: 3]),
    .rsp_valid(shard_rsp_valid[2]),
    .rsp_ready(shard_rsp_ready[2]),
    .rsp_data(shard_rsp_data[2*RSP_BITS +: RSP_BITS]),
    .rsp_port(shard_rsp_port[2*3 +: 3]),
    .ring_in_valid(ring_valid[1]),
    .ring_in_data(ring_data[1*FLIT_BITS +: FLIT_BITS]),
    .ring_out_valid(ring_valid[2]),
    .ring_out_data(ring_data[2*FLIT_BITS +: FLIT_BITS]),
    .tick_open(tick_open),
    .tick_value(tick_value),
    .tick_now(tick_now),
    .exp_valid(shard_exp_valid[2]),
    .exp_ready(shard_exp_ready[2]),
    .exp_mask(shard_exp_mask[2*4 +: 4]),
    .exp_data(shard_exp_data[2*256 +: 256]),
    .scan_done(shard_scan_done[2]),
    .ring_drained(shard_ring_drained[2]),
    .ready_out(shard_ready[2]),
    .stat_event(shard_stat_event[2*8 +: 8]),
    .error_event(shard_error_event[2])
  );

  // Shard 3, south-west
  wheel_shard u_shard3 (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .scan_in(scan_in[3]),
    .scan_out(scan_out[3]),
    .shard_id(2'd3),
    .req_valid(shard_req_valid[3]),
    .req_ready(shard_req_ready[3]),
    .req_data(shard_req_data[3*REQ_BITS +: REQ_BITS]),
    .req_port(shard_req_port[3*3 +: 3]),
    .rsp_valid(shard_rsp_valid[3]),
    .rsp_ready(shard_rsp_ready[3]),
    .rsp_data(shard_rsp_data[3*RSP_BITS +: RSP_BITS]),
    .rsp_port(shard_rsp_port[3*3 +: 3]),
    .ring_in_valid(ring_valid[2]),
    .ring_in_data(ring_data[2*FLIT_BITS +: FLIT_BITS]),
    .ring_out_valid(ring_valid[3]),
    .ring_out_data(ring_data[3*FLIT_BITS +: FLIT_BITS]),
    .tick_open(tick_open),
    .tick_value(tick_value),
    .tick_now(tick_now),
    .exp_valid(shard_exp_valid[3]),
    .exp_ready(shard_exp_ready[3]),
    .exp_mask(shard_exp_mask[3*4 +: 4]),
    .exp_data(shard_exp_data[3*256 +: 256]),
    .scan_done(shard_scan_done[3]),
    .ring_drained(shard_ring_drained[3]),
    .ready_out(shard_ready[3]),
    .stat_event(shard_stat_event[3*8 +: 8]),
    .error_event(shard_error_event[3])
  );

  // Sequencer
  expiry_sequencer u_sequencer (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .scan_in(scan_in[4]),
    .scan_out(scan_out[4]),
    .tick_due(tick_due),
    .shards_ready(shards_ready),
    .tick_open(tick_open),
    .tick_value(tick_value),
    .tick_now(tick_now),
    .tick_owed(tick_owed),
    .tick_is_open(tick_is_open),
    .shard_exp_valid(shard_exp_valid),
    .shard_exp_ready(shard_exp_ready),
    .shard_exp_mask(shard_exp_mask),
    .shard_exp_data(shard_exp_data),
    .shard_scan_done(shard_scan_done),
    .shard_ring_drained(shard_ring_drained),
    .exp_valid(exp_valid),
    .exp_ready(exp_ready),
    .exp_data(exp_data),
    .stat_expired(stat_expired),
    .error_owed_sat(error_owed_sat)
  );

  assign shards_ready = &shard_ready;

  // The top's own chains, clk (5) and pclk (6), are stitched in the layout
  assign scan_out[5] = 1'b0;
  assign scan_out[6] = 1'b0;

  // Registers and tick prescaler
  top_tick_prescaler u_prescaler (
    .clk(clk),
    .rst(rst),
    .tick_enable(tick_enable),
    .prescale(prescale),
    .tick_due(tick_due)
  );

  top_apb_bridge u_apb_bridge (
    .pclk(pclk),
    .prst(prst),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .clk(clk),
    .rst(rst),
    .access_start(access_start),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_done(access_done),
    .access_rdata(access_rdata),
    .access_error(access_error)
  );

  top_registers u_registers (
    .clk(clk),
    .rst(rst),
    .access_start(access_start),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_done(access_done),
    .access_rdata(access_rdata),
    .access_error(access_error),
    .shard_stat_event(shard_stat_event),
    .shard_error_event(shard_error_event),
    .shard_ready(shard_ready),
    .cancel_taken(cancel_taken),
    .stat_expired(stat_expired),
    .error_owed_sat(error_owed_sat),
    .tick_value(tick_value),
    .tick_owed(tick_owed),
    .tick_is_open(tick_is_open),
    .tick_enable(tick_enable),
    .accept_enable(accept_enable),
    .prescale(prescale)
  );

endmodule
