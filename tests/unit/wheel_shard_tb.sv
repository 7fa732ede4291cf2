// Unit bench of the wheel shard: two shards in a ring with a small sequencer model and a scoreboard
module wheel_shard_tb;
  import ferret_pkg::*;

  localparam int N = 2;

  logic clk = 1'b0;
  logic rst;
  always #0.5 clk = ~clk;

  // Shard ports
  logic [N-1:0]            req_valid;
  logic [N-1:0]            req_ready;
  logic [REQ_BITS-1:0]     req_data [N];
  logic [N-1:0]            rsp_valid;
  logic [N-1:0]            rsp_ready;
  logic [RSP_BITS-1:0]     rsp_data [N];
  logic [2:0]              rsp_port [N];
  logic [N-1:0]            ring_valid;
  logic [FLIT_BITS-1:0]    ring_data [N];
  logic                    tick_open;
  logic [TICK_BITS-1:0]    tick_value;
  logic [TICK_BITS-1:0]    tick_now;
  logic [N-1:0]            exp_valid;
  logic [N-1:0]            exp_ready;
  logic [3:0]              exp_mask [N];
  logic [4*EVENT_BITS-1:0] exp_data [N];
  logic [N-1:0]            scan_done;
  logic [N-1:0]            ring_drained;
  logic [N-1:0]            ready_out;
  logic [7:0]              stat_event [N];
  logic [N-1:0]            error_event;
  logic [N-1:0]            scan_out;
  logic                    link_valid;
  logic [FLIT_BITS-1:0]    link_data;

  wheel_shard u_shard0 (
    .clk(clk), .rst(rst), .scan_en(1'b0), .scan_in(1'b0), .scan_out(scan_out[0]), .shard_id(2'd0),
    .req_valid(req_valid[0]), .req_ready(req_ready[0]), .req_data(req_data[0]), .req_port(3'd1),
    .rsp_valid(rsp_valid[0]), .rsp_ready(rsp_ready[0]), .rsp_data(rsp_data[0]), .rsp_port(rsp_port[0]),
    .ring_in_valid(ring_valid[1]), .ring_in_data(ring_data[1]),
    .ring_out_valid(ring_valid[0]), .ring_out_data(ring_data[0]),
    .tick_open(tick_open), .tick_value(tick_value), .tick_now(tick_now),
    .exp_valid(exp_valid[0]), .exp_ready(exp_ready[0]), .exp_mask(exp_mask[0]), .exp_data(exp_data[0]),
    .scan_done(scan_done[0]), .ring_drained(ring_drained[0]), .ready_out(ready_out[0]),
    .stat_event(stat_event[0]), .error_event(error_event[0])
  );

  wheel_shard u_shard1 (
    .clk(clk), .rst(rst), .scan_en(1'b0), .scan_in(1'b0), .scan_out(scan_out[1]), .shard_id(2'd1),
    .req_valid(req_valid[1]), .req_ready(req_ready[1]), .req_data(req_data[1]), .req_port(3'd6),
    .rsp_valid(rsp_valid[1]), .rsp_ready(rsp_ready[1]), .rsp_data(rsp_data[1]), .rsp_port(rsp_port[1]),
    .ring_in_valid(link_valid), .ring_in_data(link_data),
    .ring_out_valid(ring_valid[1]), .ring_out_data(ring_data[1]),
    .tick_open(tick_open), .tick_value(tick_value), .tick_now(tick_now),
    .exp_valid(exp_valid[1]), .exp_ready(exp_ready[1]), .exp_mask(exp_mask[1]), .exp_data(exp_data[1]),
    .scan_done(scan_done[1]), .ring_drained(ring_drained[1]), .ready_out(ready_out[1]),
    .stat_event(stat_event[1]), .error_event(error_event[1])
  );

  // Link from shard 0 to shard 1. While held it keeps migrations and markers back in order, and lets
  // cancels pass as if they had overtaken them in shard 0's injection queue. Held flits leave one in four
  // cycles, the rate of a station's output.
  bit                   hold_ring = 1'b0;
  logic [FLIT_BITS-1:0] held [16];
  int                   held_write = 0;
  int                   held_read = 0;
  int                   link_gap = 0;
  logic                 link_pass;
  logic                 link_release;

  always_comb begin
    link_pass = ring_valid[0] && (ring_data[0][FLIT_KIND_HI:FLIT_KIND_LO] == FLIT_CANCEL
                                  || (!hold_ring && held_write == held_read));
    link_release = !ring_valid[0] && !hold_ring && held_write != held_read && link_gap == 0;
    link_valid = link_pass || link_release;
    link_data = link_pass ? ring_data[0] : held[held_read % 16];
  end

  always @(posedge clk) begin
    if (ring_valid[0] && !link_pass) begin
      held[held_write % 16] <= ring_data[0];
      held_write <= held_write + 1;
    end
    if (link_release) begin
      held_read <= held_read + 1;
    end
    link_gap <= link_valid ? 3 : (link_gap > 0 ? link_gap - 1 : 0);
  end

  // Bookkeeping
  int errors = 0;
  int cycle = 0;
  int stats [N][8];
  int tomb_errors [N];
  int expiries = 0;
  int consumed = 0;
  int ring_peak = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(string what);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, what);
  endtask

  // Sequencer model: opens owed ticks one at a time and closes each on both reports of both shards
  int  now = 0;
  int  opened = 0;
  bit  is_open = 1'b0;
  bit  auto_open = 1'b1;
  bit  [N-1:0] scanned;
  bit  [N-1:0] drained;

  always @(posedge clk) begin
    tick_open <= 1'b0;
    tick_now <= TICK_BITS'(now);
    if (rst) begin
      is_open = 1'b0;
      opened = 0;
    end else begin
      if (is_open) begin
        scanned = scanned | scan_done;
        drained = drained | ring_drained;
        if (&scanned && &drained) begin
          is_open = 1'b0;
        end
      end else if (auto_open && opened < now && &ready_out) begin
        opened = opened + 1;
        is_open = 1'b1;
        scanned = '0;
        drained = '0;
        tick_open <= 1'b1;
        tick_value <= TICK_BITS'(opened);
      end
    end
  end

  // Scoreboard: context to deadline of every timer that must expire
  int expected [longint];
  int deadline_of [longint];
  int handle_of [longint];
  int status_of [longint];
  longint next_context = 40'h1000;

  // Expiry monitor
  always @(posedge clk) begin
    for (int s = 0; s < N; s++) begin
      if (!rst && exp_valid[s] && exp_ready[s]) begin
        for (int l = 0; l < 4; l++) begin
          if (exp_mask[s][l]) begin
            longint context_bits;
            int deadline;
            context_bits = longint'(exp_data[s][l*EVENT_BITS +: CONTEXT_BITS]);
            deadline = int'(exp_data[s][l*EVENT_BITS + CONTEXT_BITS +: TICK_BITS]);
            expiries++;
            if (!is_open || deadline != opened) begin
              fail($sformatf("shard %0d expiry of %h for tick %0d while tick %0d open=%0d", s, context_bits, deadline,
                             opened, is_open));
            end else if (!expected.exists(context_bits)) begin
              fail($sformatf("shard %0d unexpected expiry of %h at tick %0d", s, context_bits, deadline));
            end else if (expected[context_bits] != deadline) begin
              fail($sformatf("shard %0d expiry of %h at tick %0d, due at %0d", s, context_bits, deadline,
                             expected[context_bits]));
            end else begin
              expected.delete(context_bits);
            end
          end
        end
      end
    end
  end

  // Event strobes
  always @(posedge clk) begin
    for (int s = 0; s < N; s++) begin
      if (!rst) begin
        for (int b = 0; b < 8; b++) begin
          stats[s][b] += int'(stat_event[s][b]);
        end
        tomb_errors[s] += int'(error_event[s]);
      end
    end
    ring_peak = int'(u_shard0.u_ring_station.ring_count) > ring_peak ? int'(u_shard0.u_ring_station.ring_count) : ring_peak;
    ring_peak = int'(u_shard1.u_ring_station.ring_count) > ring_peak ? int'(u_shard1.u_ring_station.ring_count) : ring_peak;
    consumed += int'(u_shard0.u_status_pipeline.s2_valid && u_shard0.u_status_pipeline.insert_consume);
    consumed += int'(u_shard1.u_status_pipeline.s2_valid && u_shard1.u_status_pipeline.insert_consume);
  end

  // Request drivers: a queue per shard, one request offered at a time
  typedef struct {
    logic [REQ_BITS-1:0] data;
  } request_t;

  typedef struct {
    longint context_bits;
    int delay;
    int tag;
    int earliest;
  } arm_t;

  logic [REQ_BITS-1:0] request_queue [N][$];
  arm_t                arm_queue [N][$];
  bit   [N-1:0]        sent;
  int                  tag_count = 0;
  bit                  random_ready = 1'b0;

  always @(posedge clk) begin
    for (int s = 0; s < N; s++) begin
      if (req_valid[s] && req_ready[s]) begin
        sent[s] = 1'b1;
      end
    end
  end

  always @(negedge clk) begin
    for (int s = 0; s < N; s++) begin
      if (sent[s]) begin
        req_valid[s] = 1'b0;
        sent[s] = 1'b0;
      end
      if (!req_valid[s] && request_queue[s].size() > 0) begin
        req_data[s] = request_queue[s].pop_front();
        req_valid[s] = 1'b1;
      end
      rsp_ready[s] = random_ready ? ($urandom_range(3) != 0) : 1'b1;
      exp_ready[s] = random_ready ? ($urandom_range(3) != 0) : 1'b1;
    end
  end

  // Response monitor: one response per arm, in arm order within a shard
  always @(posedge clk) begin
    for (int s = 0; s < N; s++) begin
      if (!rst && rsp_valid[s] && rsp_ready[s]) begin
        arm_t arm;
        int status;
        int handle;
        int low;
        int deadline;
        if (arm_queue[s].size() == 0) begin
          fail($sformatf("shard %0d response without an arm", s));
        end else begin
          arm = arm_queue[s].pop_front();
          status = int'(rsp_data[s][RSP_STATUS_HI:RSP_STATUS_LO]);
          handle = int'(rsp_data[s][HANDLE_BITS-1:0]);
          if (int'(rsp_data[s][RSP_TAG_HI:RSP_TAG_LO]) != arm.tag) begin
            fail($sformatf("shard %0d response tag %0d for arm tag %0d", s, rsp_data[s][RSP_TAG_HI:RSP_TAG_LO], arm.tag));
          end
          if (int'(rsp_port[s]) != (s == 0 ? 1 : 6)) begin
            fail("response on the wrong port");
          end
          status_of[arm.context_bits] = status;
          handle_of[arm.context_bits] = handle;
          if (status == 0) begin
            low = handle >> HANDLE_SLOT_LO & 8'hff | (handle >> HANDLE_LAP_LO & 3) << 8;
            deadline = -1;
            for (int d = arm.earliest + arm.delay; d <= now + arm.delay; d++) begin
              if ((d & 10'h3ff) == low) begin
                deadline = d;
              end
            end
            if (deadline < 0 || (handle >> HANDLE_SHARD_LO & 3) != s) begin
              fail($sformatf("shard %0d handle %h does not fit delay %0d", s, handle, arm.delay));
            end else begin
              expected[arm.context_bits] = deadline;
              deadline_of[arm.context_bits] = deadline;
            end
          end else if (handle != 0) begin
            fail("refused arm with a handle");
          end
        end
      end
    end
  end

  // Request helpers
  function automatic longint new_context();
    next_context = next_context + 1;
    return {3'(next_context[2:0]), 37'(next_context)};
  endfunction

  task automatic arm(int shard, int delay, longint context_bits);
    arm_t record;
    logic [REQ_BITS-1:0] data;
    data = '0;
    data[REQ_OP] = 1'b0;
    data[REQ_TAG_HI:REQ_TAG_LO] = TAG_BITS'(tag_count);
    data[REQ_DELAY_HI:REQ_DELAY_LO] = 8'(delay - 1);
    data[REQ_FLOW_HI:REQ_FLOW_LO] = 32'(context_bits);
    data[REQ_CONTEXT_HI:REQ_CONTEXT_LO] = CONTEXT_BITS'(context_bits);
    record.context_bits = context_bits;
    record.delay = delay;
    record.tag = tag_count % 32;
    record.earliest = now;
    tag_count++;
    arm_queue[shard].push_back(record);
    request_queue[shard].push_back(data);
  endtask

  task automatic cancel_handle(int handle, longint context_bits);
    logic [REQ_BITS-1:0] data;
    data = '0;
    data[REQ_OP] = 1'b1;
    data[REQ_HANDLE_HI:REQ_HANDLE_LO] = HANDLE_BITS'(handle);
    data[REQ_CONTEXT_HI:REQ_CONTEXT_LO] = CONTEXT_BITS'(context_bits);
    request_queue[(handle >> HANDLE_SHARD_LO) & 1].push_back(data);
  endtask

  // Cancel a timer that is still due, so it must not expire
  task automatic cancel(longint context_bits);
    cancel_handle(handle_of[context_bits], context_bits);
    expected.delete(context_bits);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_responses();
    int guard;
    guard = 0;
    while ((request_queue[0].size() + request_queue[1].size() + arm_queue[0].size() + arm_queue[1].size() != 0
            || req_valid != '0) && guard < 5000) begin
      @(posedge clk);
      guard++;
    end
    wait_cycles(12);
  endtask

  // Let every tick up to now open and close
  task automatic settle();
    int guard;
    guard = 0;
    while ((opened < now || is_open) && guard < 20000) begin
      @(posedge clk);
      guard++;
    end
    if (guard >= 20000) begin
      fail($sformatf("ticks stuck: opened %0d now %0d open %0d", opened, now, is_open));
    end
    wait_cycles(2);
  endtask

  task automatic advance(int ticks);
    now = now + ticks;
    settle();
  endtask

  task automatic expect_count(int shard, int bit_index, int base, int delta, string what);
    if (stats[shard][bit_index] - base != delta) begin
      fail($sformatf("%s: shard %0d counted %0d, expected %0d", what, shard, stats[shard][bit_index] - base, delta));
    end
  endtask

  task automatic expect_status(longint context_bits, int status, int migrated, string what);
    if (!status_of.exists(context_bits) || status_of[context_bits] != status) begin
      fail($sformatf("%s: status %0d", what, status_of.exists(context_bits) ? status_of[context_bits] : -1));
    end else if (status == 0 && ((handle_of[context_bits] >> HANDLE_MIGRATED) & 1) != migrated) begin
      fail($sformatf("%s: migrated bit of handle %h", what, handle_of[context_bits]));
    end
  endtask

  // Stale state base reset: every status word full and every entry due at an early tick
  for (genvar k = 0; k < WAYS; k++) begin : g_stale
    initial begin
      for (int i = 0; i < SLOTS; i++) begin
        u_shard0.g_way[k].u_way_bank.u_macro.mem[i] = {24'(i % 4 + 1), 40'(i * WAYS + k)};
        u_shard1.g_way[k].u_way_bank.u_macro.mem[i] = {24'(i % 4 + 1), 40'(i * WAYS + k)};
      end
    end
  end

  initial begin
    for (int i = 0; i < SLOTS; i++) begin
      u_shard0.u_status_ram.u_macro.mem[i] = '1;
      u_shard1.u_status_ram.u_macro.mem[i] = '1;
    end
  end

  // Latency probes
  int accept_cycle [N];
  int write_cycle [N];
  int probe_slot [N];

  always @(posedge clk) begin
    for (int s = 0; s < N; s++) begin
      if (req_valid[s] && req_ready[s]) begin
        accept_cycle[s] = cycle;
      end
    end
    if (u_shard0.status_ce && u_shard0.sram_we && int'(u_shard0.sram_addr) == probe_slot[0]) begin
      write_cycle[0] = cycle;
    end
    if (u_shard1.status_ce && u_shard1.sram_we && int'(u_shard1.sram_addr) == probe_slot[1]) begin
      write_cycle[1] = cycle;
    end
  end

  // Slot read to first beat
  int scan_issue_cycle;
  int first_beat_cycle;
  bit beat_seen;

  always @(posedge clk) begin
    if (u_shard0.scan_take) begin
      scan_issue_cycle = cycle;
      beat_seen = 1'b0;
    end
    if (exp_valid[0] && !beat_seen) begin
      first_beat_cycle = cycle;
      beat_seen = 1'b1;
    end
  end

  // Watchdog
  initial begin
    #400000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // Tests
  longint c [64];
  int base [8];
  int base_next [8];
  int target;
  int saved_handle;
  int tomb_errors_base;
  int guard;
  int ready_seen;

  initial begin
    req_valid = '0;
    rsp_ready = '1;
    exp_ready = '1;
    sent = '0;
    tick_open = 1'b0;
    tick_value = '0;
    probe_slot = '{-1, -1};

    // Reset and status clear
    rst = 1'b1;
    wait_cycles(10);
    rst = 1'b0;
    ready_seen = 0;
    for (int i = 0; i < 400; i++) begin
      @(posedge clk);
      if (|req_ready && !(&ready_out)) begin
        fail("req_ready high before the status clear has finished");
      end
      if (&ready_out && ready_seen == 0) begin
        ready_seen = i;
      end
    end
    if (ready_seen < 256 || ready_seen > 270) begin
      fail($sformatf("ready_out after %0d cycles", ready_seen));
    end
    if (!(&req_ready)) begin
      fail("req_ready low after the clear");
    end
    advance(6);
    if (expiries != 0) begin
      fail("stale entries expired after reset");
    end

    // Arms at both shards, expiry at the right tick
    for (int i = 0; i < 10; i++) begin
      c[i] = new_context();
      arm(i % 2, i * 3 + 1, c[i]);
    end
    wait_responses();
    for (int i = 0; i < 10; i++) begin
      expect_status(c[i], 0, 0, "plain arm");
    end
    advance(30);
    if (expected.size() != 0) begin
      fail($sformatf("%0d plain timers never expired", expected.size()));
    end

    // Direct cancel, then a late cancel of an expired timer
    base = stats[0];
    c[0] = new_context();
    c[1] = new_context();
    arm(0, 5, c[0]);
    arm(0, 5, c[1]);
    wait_responses();
    probe_slot[0] = (handle_of[c[0]] >> HANDLE_SLOT_LO) & 8'hff;
    cancel(c[0]);
    wait_responses();
    $display("direct cancel: status written %0d cycles after the shard input register", write_cycle[0] - accept_cycle[0]);
    if (write_cycle[0] - accept_cycle[0] > 4) begin
      fail($sformatf("direct cancel written %0d cycles after the shard input register", write_cycle[0] - accept_cycle[0]));
    end
    probe_slot[0] = -1;
    advance(6);
    cancel_handle(handle_of[c[1]], c[1]);
    wait_responses();
    // Cancels are counted at the west pins, not by the shard
    expect_count(0, STAT_CANCEL, base[STAT_CANCEL], 0, "cancel strobes");
    expect_count(0, STAT_MISS, base[STAT_MISS], 1, "late direct cancel");

    // A late cancel of an expired timer must not clear the next timer of its context in the same way
    c[2] = new_context();
    arm(0, 1, c[2]);
    wait_responses();
    saved_handle = handle_of[c[2]];
    advance(1);
    arm(0, 256, c[2]);
    wait_responses();
    if ((handle_of[c[2]] & 15) != 0) begin
      fail("reused context did not take way 0");
    end
    cancel_handle(saved_handle, c[2]);
    wait_responses();

    // A full slot migrates to the next shard, and a forwarded cancel follows
    base = stats[0];
    for (int i = 0; i < WAYS + 3; i++) begin
      c[i] = new_context();
      arm(0, 20, c[i]);
    end
    wait_responses();
    for (int i = 0; i < WAYS; i++) begin
      expect_status(c[i], 0, 0, "way arm");
    end
    for (int i = WAYS; i < WAYS + 3; i++) begin
      expect_status(c[i], 0, 1, "migrated arm");
      if ((handle_of[c[i]] & 15) != i - WAYS) begin
        fail($sformatf("migration number %0d for the %0dth migration", handle_of[c[i]] & 15, i - WAYS));
      end
    end
    expect_count(0, STAT_MIGRATION, base[STAT_MIGRATION], 3, "migrations");
    base = stats[1];
    probe_slot[1] = (handle_of[c[WAYS + 1]] >> HANDLE_SLOT_LO) & 8'hff;
    cancel(c[WAYS + 1]);
    wait_responses();
    $display("forwarded cancel: status written %0d cycles after the home input register", write_cycle[1] - accept_cycle[0]);
    if (write_cycle[1] - accept_cycle[0] > 7) begin
      fail($sformatf("forwarded cancel written %0d cycles after the home input register", write_cycle[1] - accept_cycle[0]));
    end
    probe_slot[1] = -1;
    expect_count(1, STAT_SEARCH, base[STAT_SEARCH], 1, "searches");
    expect_count(1, STAT_MISS, base[STAT_MISS], 0, "forwarded cancel");
    advance(20);

    // A native timer with the context and low deadline byte of a cancelled migrated timer survives
    target = (now / 256 + 1) * 256;
    c[20] = new_context();
    arm(1, target - now, c[20]);
    wait_responses();
    for (int i = 0; i < WAYS; i++) begin
      c[i] = new_context();
      arm(0, target - now, c[i]);
    end
    arm(0, target - now, c[20]);
    wait_responses();
    expect_status(c[20], 0, 1, "migrated into the slot of a native");
    if ((handle_of[c[20]] & 15) != 0) begin
      fail("first migration of the slot is not number 0");
    end
    cancel_handle(handle_of[c[20]], c[20]);
    wait_responses();

    // Tombstones: two waiting cancels, a third cancel that still finds its timer, a fourth with no room
    base = stats[1];
    c[30] = new_context();
    c[31] = new_context();
    for (int i = 0; i < WAYS + 2; i++) begin
      c[i] = new_context();
      arm(0, 40, c[i]);
    end
    wait_responses();
    cancel_handle(handle_of[c[WAYS + 1]] + 5, c[30]);
    cancel_handle(handle_of[c[WAYS + 1]] + 6, c[31]);
    wait_responses();
    probe_slot[1] = (handle_of[c[WAYS + 1]] >> HANDLE_SLOT_LO) & 8'hff;
    cancel(c[WAYS + 1]);
    wait_responses();
    $display("third forwarded cancel: status written %0d cycles after the home input register", write_cycle[1] - accept_cycle[0]);
    if (write_cycle[1] - accept_cycle[0] > 7) begin
      fail($sformatf("third forwarded cancel written %0d cycles after the home input register", write_cycle[1] - accept_cycle[0]));
    end
    probe_slot[1] = -1;
    cancel_handle(handle_of[c[WAYS + 1]] + 7, c[31]);
    wait_responses();
    expect_count(1, STAT_SEARCH, base[STAT_SEARCH], 4, "tombstone searches");
    expect_count(1, STAT_MISS, base[STAT_MISS], 1, "tombstone full");
    if (tomb_errors[1] != 1) begin
      fail("no tombstone-full error");
    end
    advance(40);
    expect_count(1, STAT_MISS, base[STAT_MISS], 1, "unused tombstones lapse uncounted");

    // A cancel that arrives after its timer expired leaves no tombstone for the next lap
    base = stats[1];
    cancel_handle(handle_of[c[WAYS]], c[WAYS]);
    wait_responses();
    expect_count(1, STAT_MISS, base[STAT_MISS], 1, "late forwarded cancel");
    for (int i = 32; i < 33 + WAYS; i++) begin
      c[i] = new_context();
      arm(0, 256, c[i]);
    end
    wait_responses();
    if ((handle_of[c[32 + WAYS]] >> HANDLE_SLOT_LO & 8'hff) != (handle_of[c[WAYS]] >> HANDLE_SLOT_LO & 8'hff)
        || (handle_of[c[32 + WAYS]] & 15) != 0) begin
      fail("next-lap migration did not reuse slot and number");
    end
    base = stats[1];
    cancel_handle(handle_of[c[32 + WAYS]] + 5, c[30]);
    cancel_handle(handle_of[c[32 + WAYS]] + 6, c[31]);
    wait_responses();
    expect_count(1, STAT_MISS, base[STAT_MISS], 0, "tombstones after the scan freed them");
    if (tomb_errors[1] != 1) begin
      fail("void tombstones still held after the drain");
    end

    // A cancel that overtakes its timer on the ring waits as a tombstone and drops it on arrival
    for (int i = 0; i < WAYS + 6; i++) begin
      c[i] = new_context();
      arm(0, 60, c[i]);
    end
    while (!status_of.exists(c[WAYS + 5])) begin
      @(posedge clk);
    end
    cancel(c[WAYS + 5]);
    wait_responses();
    advance(2);
    if (consumed == 0) begin
      fail("overtaking cancel was not kept as a tombstone");
    end

    // Migrations held on the ring reach shard 1 after its scan. A cancel taken before the scan and one
    // taken between the scan and the drain both wait as tombstones and cancel their timers on arrival,
    // while the fourth migrant leaves as a late event. A cancel between the scan and the drain of a
    // migrant that was stored and delivered counts a miss and takes no tombstone.
    settle();
    base = stats[1];
    tomb_errors_base = tomb_errors[1];
    target = consumed;
    for (int i = 0; i < WAYS + 1; i++) begin
      c[i] = new_context();
      arm(0, 1, c[i]);
    end
    wait_responses();
    hold_ring = 1'b1;
    for (int i = WAYS + 1; i < WAYS + 4; i++) begin
      c[i] = new_context();
      arm(0, 1, c[i]);
    end
    wait_responses();
    for (int i = WAYS; i < WAYS + 4; i++) begin
      expect_status(c[i], 0, 1, "held migration");
    end
    cancel(c[WAYS + 1]);
    wait_responses();
    now = now + 1;
    guard = 0;
    while (!(is_open && opened == now && scanned[1]) && guard < 2000) begin
      @(posedge clk);
      guard++;
    end
    if (guard >= 2000) begin
      fail("shard 1 never scanned the held tick");
    end
    cancel_handle(handle_of[c[WAYS]], c[WAYS]);
    cancel(c[WAYS + 2]);
    wait_responses();
    if (drained[1] || !is_open) begin
      fail("shard 1 drained the tick with its migrations held");
    end
    hold_ring = 1'b0;
    settle();
    if (consumed - target != 2) begin
      fail($sformatf("%0d of two held timers met their tombstones", consumed - target));
    end
    expect_count(1, STAT_LATE, base[STAT_LATE], 1, "late events beside tombstones");
    expect_count(1, STAT_MISS, base[STAT_MISS], 1, "cancels of held and delivered timers");
    expect_count(1, STAT_SEARCH, base[STAT_SEARCH], 3, "searches for held timers");
    if (tomb_errors[1] != tomb_errors_base) begin
      fail("tombstone full beside the held timers");
    end

    // After the drain a cancel of the delivered late timer only counts a miss
    base = stats[1];
    cancel_handle(handle_of[c[WAYS + 3]], c[WAYS + 3]);
    wait_responses();
    expect_count(1, STAT_MISS, base[STAT_MISS], 1, "cancel after the drain");
    if (tomb_errors[1] != tomb_errors_base) begin
      fail("tombstone full after the drain");
    end

    // Owed ticks: an arm past the window is answered retry
    auto_open = 1'b0;
    now = now + 100;
    wait_cycles(4);
    c[0] = new_context();
    c[1] = new_context();
    base = stats[0];
    arm(0, 200, c[0]);
    arm(0, 150, c[1]);
    wait_responses();
    expect_status(c[0], 1, 0, "retry");
    expect_status(c[1], 0, 0, "owed arm");
    expect_count(0, STAT_RETRY, base[STAT_RETRY], 1, "retries");
    auto_open = 1'b1;
    settle();

    // Full: 16 migration numbers per slot, the next shard keeps WAYS of them and drops the rest
    base = stats[0];
    base_next = stats[1];
    for (int i = 0; i < WAYS + MIG_NUMBERS + 1; i++) begin
      c[i] = new_context();
      arm(0, 100, c[i]);
    end
    wait_responses();
    expect_status(c[WAYS + MIG_NUMBERS], 2, 0, "full");
    for (int i = 2 * WAYS; i < WAYS + MIG_NUMBERS; i++) begin
      expected.delete(c[i]);
    end
    expect_count(0, STAT_RETRY, base[STAT_RETRY], 1, "full");
    wait_cycles(100);
    expect_count(1, STAT_DROP, base_next[STAT_DROP], MIG_NUMBERS - WAYS, "drops");

    // Late expiry: migrations still queued when the next shard scans their tick
    settle();
    base = stats[1];
    for (int i = 0; i < WAYS + 6; i++) begin
      c[i] = new_context();
      arm(0, 1, c[i]);
    end
    while (!status_of.exists(c[WAYS + 2])) begin
      @(posedge clk);
    end
    now = now + 1;
    wait_responses();
    settle();
    if (stats[1][STAT_LATE] == base[STAT_LATE]) begin
      fail("no late expiry");
    end

    // Delay 1 and 256 arms on every cycle around ticks, with the ready inputs dropping at random
    random_ready = 1'b1;
    for (int t = 0; t < 4; t++) begin
      for (int i = 0; i < 12; i++) begin
        arm(i % 2, (i % 3 == 0) ? 256 : 1, new_context());
        if (i == 5) begin
          now = now + 1;
        end
        wait_cycles(1);
      end
      wait_responses();
    end

    // Random traffic with cancels well ahead of their deadlines
    for (int round = 0; round < 30; round++) begin
      for (int i = 0; i < 12; i++) begin
        longint context_bits;
        context_bits = new_context();
        c[i] = context_bits;
        arm($urandom_range(1), $urandom_range(256, 3), context_bits);
      end
      wait_responses();
      for (int i = 0; i < 12; i += 3) begin
        if (expected.exists(c[i]) && expected[c[i]] > now + 2) begin
          cancel(c[i]);
        end
      end
      now = now + $urandom_range(3);
      wait_cycles($urandom_range(20));
    end
    wait_responses();

    // Slot read to first beat
    c[0] = new_context();
    random_ready = 1'b0;
    arm(0, 2, c[0]);
    wait_responses();
    advance(2);
    // The register loaded at edge 3 is seen one edge later here
    if (first_beat_cycle - scan_issue_cycle != 4) begin
      fail($sformatf("first beat %0d cycles after the slot read", first_beat_cycle - scan_issue_cycle));
    end

    // Flush the wheel
    advance(260);
    if (expected.size() != 0) begin
      foreach (expected[key]) begin
        fail($sformatf("timer %h due at %0d never expired", key, expected[key]));
      end
    end

    $display("shard 0 events: %p", stats[0]);
    $display("shard 1 events: %p", stats[1]);
    $display("expiries %0d, tombstones consumed %0d, ring queue peak %0d, cycles %0d", expiries, consumed, ring_peak, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
