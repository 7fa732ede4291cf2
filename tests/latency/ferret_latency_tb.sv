// Probe bench for the two latency bounds, from every port to every shard
`timescale 1ns/1ps

bind sram_256x32 latency_probe #(.KIND(latency_probe_pkg::KIND_STATUS)) u_latency_probe (
  .clk(clk), .ce(ce), .we(we), .addr(addr));
bind sram_256x34 latency_probe #(.KIND(latency_probe_pkg::KIND_TOMBSTONE)) u_latency_probe (
  .clk(clk), .ce(ce), .we(we), .addr(addr));
bind sram_256x64 latency_probe #(.KIND(latency_probe_pkg::KIND_WAY)) u_latency_probe (
  .clk(clk), .ce(ce), .we(we), .addr(addr));

module ferret_latency_tb;

  import ferret_pkg::*;
  import latency_probe_pkg::*;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic [PORTS-1:0] req_valid = '0;
  logic [PORTS-1:0] req_ready;
  logic [PORTS*REQ_BITS-1:0] req_data = '0;
  logic [PORTS-1:0] rsp_valid;
  logic [PORTS*RSP_BITS-1:0] rsp_data;
  logic [PORTS-1:0] exp_valid;
  logic [PORTS-1:0] exp_ready = '1;
  logic [PORTS*EVENT_BITS-1:0] exp_data;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [SCAN_CHAINS-1:0] scan_out;

  ferret_tmr dut (
    .clk(clk),
    .pclk(pclk),
    .rst_n(rst_n),
    .presetn(presetn),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_data(req_data),
    .rsp_valid(rsp_valid),
    .rsp_data(rsp_data),
    .exp_valid(exp_valid),
    .exp_ready(exp_ready),
    .exp_data(exp_data),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  real clk_period_ns = 0.833;
  int errors = 0;
  bit [36:0] serial = 37'd1;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever begin
      #(clk_period_ns / 2.0) clk = ~clk;
    end
  end

  initial begin
    forever begin
      #5.0 pclk = ~pclk;
    end
  end

  // The cycle count moves on the falling edge, so the probes and the bench agree at the rising one
  always @(negedge clk) begin
    latency_probe_pkg::cycle = latency_probe_pkg::cycle + 1;
  end

  // Events seen at the east pins: cycle of the rising edge that takes them, deadline, port
  typedef struct {
    int cycle;
    int deadline;
    int port;
  } event_t;

  event_t events[$];

  always @(posedge clk) begin
    for (int q = 0; q < PORTS; q++) begin
      if (rst_n && exp_valid[q] && exp_ready[q]) begin
        event_t seen;
        seen.cycle = latency_probe_pkg::cycle;
        seen.deadline = int'(exp_data[EVENT_BITS*q+40 +: 24]);
        seen.port = q;
        events.push_back(seen);
      end
    end
  end

  task automatic apb_write(bit [11:0] address, bit [31:0] wdata);
    int waited = 0;
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b1;
    apb_paddr <= address;
    apb_pwdata <= wdata;
    @(posedge pclk);
    apb_penable <= 1'b1;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < 300);
    if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0) begin
      $error("APB write to %03h failed", address);
      errors++;
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic apb_read(bit [11:0] address, output bit [31:0] rdata);
    int waited = 0;
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
    apb_paddr <= address;
    @(posedge pclk);
    apb_penable <= 1'b1;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < 300);
    rdata = apb_prdata;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  function automatic bit [31:0] flow_for(int shard);
    bit [31:0] flow = $urandom();
    bit [1:0] hash = '0;
    for (int i = 0; i < 16; i++) begin
      hash ^= flow[2*i +: 2];
    end
    flow[1:0] = flow[1:0] ^ hash ^ 2'(shard);
    return flow;
  endfunction

  function automatic bit [39:0] new_context(int port);
    serial++;
    return {3'(port), serial};
  endfunction

  // Offer one request on a port and return the cycle that took it, and the arm's response
  task automatic issue(input int port, input bit [95:0] data, output int accepted, output bit [23:0] response);
    int waited = 0;
    @(negedge clk);
    req_valid[port] = 1'b1;
    req_data[REQ_BITS*port +: REQ_BITS] = data;
    do begin
      @(posedge clk);
      waited++;
    end while (!req_ready[port] && waited < 1000);
    accepted = latency_probe_pkg::cycle;
    @(negedge clk);
    req_valid[port] = 1'b0;
    response = '0;
    if (!data[REQ_OP]) begin
      waited = 0;
      while (!rsp_valid[port] && waited < 200) begin
        @(posedge clk);
        waited++;
      end
      response = rsp_data[RSP_BITS*port +: RSP_BITS];
      if (!rsp_valid[port]) begin
        $error("port %0d: no response", port);
        errors++;
      end
    end
    repeat (24) @(negedge clk);
  endtask

  task automatic arm(input int port, input int shard, input int delay, input bit [39:0] event_context,
                     output int accepted, output bit [16:0] handle);
    bit [23:0] response;
    issue(port, {1'b0, 5'd0, 8'(delay - 1), 10'd0, flow_for(shard), event_context}, accepted, response);
    handle = response[16:0];
    if ($test$plusargs("verbose")) begin
      $display("cycle %0d: port %0d shard %0d delay %0d: response %06h", accepted, port, shard, delay, response);
    end
    if (response[18:17] != STATUS_ARMED) begin
      $error("arm on port %0d for shard %0d answered status %0d", port, shard, response[18:17]);
      errors++;
    end
  endtask

  task automatic cancel(input int port, input bit [16:0] handle, input bit [39:0] event_context,
                        output int accepted);
    bit [23:0] response;
    issue(port, {1'b1, 6'd0, handle, 32'd0, event_context}, accepted, response);
  endtask

  // First write to the status word or a tombstone of the slot in the shard, from the cycle that took the request
  function automatic int update_latency(int accepted, int shard, int slot);
    foreach (accesses[i]) begin
      if (accesses[i].cycle >= accepted && accesses[i].shard == shard && accesses[i].write &&
          accesses[i].kind != KIND_WAY && accesses[i].address == slot) begin
        return accesses[i].cycle - accepted;
      end
    end
    return -1;
  endfunction

  function automatic int max_of(int a, int b);
    return (a > b) ? a : b;
  endfunction

  function automatic void report(string kind, int port, int shard, int cycles);
    if (cycles < 0) begin
      $display("LATENCY %s %0d %0d none", kind, port, shard);
    end else begin
      $display("LATENCY %s %0d %0d %0d", kind, port, shard, cycles);
    end
  endfunction

  initial begin
    int accepted;
    bit [16:0] handle;
    bit [16:0] natives[WAYS];
    bit [16:0] migrants[3];
    bit [39:0] contexts[WAYS];
    bit [39:0] migrant_contexts[3];
    bit [39:0] event_context;
    bit [31:0] status;
    int deadline_of[int];
    int full_slot_of[int];

    #100.0;
    presetn = 1'b1;
    rst_n = 1'b1;
    do begin
      apb_read(12'h010, status);
    end while (!status[0]);

    // Requests only: with ticks stopped every deadline is the delay itself, and no scan interferes
    apb_write(12'h004, 64);
    apb_write(12'h000, 32'h2);

    // Direct arm and cancel
    for (int port = 0; port < PORTS; port++) begin
      for (int shard = 0; shard < SHARDS; shard++) begin
        event_context = new_context(port);
        arm(port, shard, 250, event_context, accepted, handle);
        report("arm", port, shard, update_latency(accepted, shard, handle[11:4]));
        cancel(port, handle, event_context, accepted);
        report("cancel", port, shard, update_latency(accepted, shard, handle[11:4]));
      end
    end

    // Migrated cancel: the home slot is full, the migrant lives in the next shard
    for (int port = 0; port < PORTS; port++) begin
      for (int shard = 0; shard < SHARDS; shard++) begin
        automatic int delay = 140 + port * SHARDS + shard;
        automatic int next = (shard + 1) % SHARDS;
        for (int i = 0; i < WAYS; i++) begin
          arm((port + i) % PORTS, shard, delay, new_context(i), accepted, natives[i]);
        end
        event_context = new_context(port);
        arm(port, shard, delay, event_context, accepted, handle);
        if (!handle[14]) begin
          $error("arm into a full slot of shard %0d did not migrate", shard);
          errors++;
        end
        cancel(port, handle, event_context, accepted);
        report("migrated_cancel", port, shard, update_latency(accepted, next, handle[11:4]));
      end
    end

    // Third migrated cancel: both tombstones of the next shard's slot in use, the migrant live
    for (int port = 0; port < PORTS; port++) begin
      for (int shard = 0; shard < SHARDS; shard++) begin
        automatic int delay = 180 + port * SHARDS + shard;
        automatic int next = (shard + 1) % SHARDS;
        for (int i = 0; i < WAYS; i++) begin
          contexts[i] = new_context(i);
          arm((port + i) % PORTS, next, delay, contexts[i], accepted, natives[i]);
        end
        for (int i = 0; i < WAYS; i++) begin
          arm((port + i) % PORTS, shard, delay, new_context(i), accepted, handle);
        end
        for (int i = 0; i < 2; i++) begin
          migrant_contexts[i] = new_context(i);
          arm((port + i) % PORTS, shard, delay, migrant_contexts[i], accepted, migrants[i]);
        end
        for (int i = 0; i < 2; i++) begin
          cancel((port + i) % PORTS, migrants[i], migrant_contexts[i], accepted);
        end
        cancel((port + 3) % PORTS, natives[0], contexts[0], accepted);
        migrant_contexts[2] = new_context(port);
        arm((port + 2) % PORTS, shard, delay, migrant_contexts[2], accepted, migrants[2]);
        cancel(port, migrants[2], migrant_contexts[2], accepted);
        report("third_cancel", port, shard, update_latency(accepted, next, migrants[2][11:4]));
      end
    end

    // Slot read to the east pins: one timer per tick, from every shard to every port
    for (int shard = 0; shard < SHARDS; shard++) begin
      for (int port = 0; port < PORTS; port++) begin
        automatic int delay = 2 + shard * PORTS + port;
        arm((port + shard) % PORTS, shard, delay, new_context(port), accepted, handle);
        deadline_of[delay] = shard;
      end
    end

    // A full slot per shard and port, so the shard sends every beat. Way w goes to port port+w, so beats
    // that share a port arrive two cycles apart and never wait in its queue.
    for (int shard = 0; shard < SHARDS; shard++) begin
      for (int port = 0; port < PORTS; port++) begin
        automatic int delay = 2 + SHARDS * PORTS + shard * PORTS + port;
        for (int w = 0; w < WAYS; w++) begin
          arm((port + w) % PORTS, shard, delay, new_context((port + w) % PORTS), accepted, handle);
        end
        full_slot_of[delay] = shard;
      end
    end

    events.delete();
    apb_write(12'h000, 32'h3);
    repeat ((2 * SHARDS * PORTS + 8) * 64) @(negedge clk);
    foreach (deadline_of[deadline]) begin
      automatic int shard = deadline_of[deadline];
      automatic int port = (deadline - 2) % PORTS;
      automatic int latency = -1;
      foreach (events[i]) begin
        if (events[i].deadline == deadline && events[i].port == port) begin
          automatic int read_cycle = -1;
          foreach (accesses[j]) begin
            if (accesses[j].shard == shard && !accesses[j].write && accesses[j].address == deadline % 256 &&
                accesses[j].cycle < events[i].cycle && accesses[j].cycle > events[i].cycle - 64 && read_cycle < 0) begin
              read_cycle = accesses[j].cycle;
            end
          end
          if (read_cycle >= 0) begin
            latency = events[i].cycle - 1 - read_cycle;
          end
        end
      end
      report("expiry", port, shard, latency);
    end

    foreach (full_slot_of[deadline]) begin
      automatic int shard = full_slot_of[deadline];
      automatic int port = (deadline - 2) % PORTS;
      automatic int seen = 0;
      automatic int last_cycle = -1;
      automatic int read_cycle = -1;
      foreach (events[i]) begin
        if (events[i].deadline == deadline) begin
          seen++;
          last_cycle = max_of(last_cycle, events[i].cycle);
        end
      end
      foreach (accesses[j]) begin
        if (accesses[j].shard == shard && !accesses[j].write && accesses[j].address == deadline % 256 &&
            accesses[j].cycle < last_cycle && accesses[j].cycle > last_cycle - 64 && read_cycle < 0) begin
          read_cycle = accesses[j].cycle;
        end
      end
      if (seen != WAYS) begin
        $error("full slot of shard %0d for tick %0d gave %0d events, expected %0d", shard, deadline, seen, WAYS);
        errors++;
      end
      report("expiry_last", port, shard, (seen == WAYS && read_cycle >= 0) ? last_cycle - 1 - read_cycle : -1);
    end

    if (errors == 0) begin
      $display("LATENCY DONE");
    end else begin
      $display("LATENCY FAILED");
    end
    $finish;
  end

  initial begin
    #2_000_000.0;
    $display("LATENCY FAILED: watchdog");
    $finish;
  end

endmodule
