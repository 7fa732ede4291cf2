// Unit bench of the wheel shard: two shards in a ring with a small sequencer model and a scoreboard
module wheel_shard_tb;
  import ferret_pkg::*;

  localparam int N = 2;

  logic clk = 1'b0;
  logic rst;
  real  period_ns = 0.833;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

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

  logic [N-1:0]            ring_in_valid;
  logic [FLIT_BITS-1:0]    ring_in_data [N];

  assign ring_in_valid = {link_valid, ring_valid[1]};
  assign ring_in_data[0] = ring_data[1];
  assign ring_in_data[1] = link_data;

  wheel_shard_pair dut (
    .clk(clk), .rst(rst),
    .req_valid(req_valid), .req_ready(req_ready), .req_data(req_data),
    .rsp_valid(rsp_valid), .rsp_ready(rsp_ready), .rsp_data(rsp_data), .rsp_port(rsp_port),
    .ring_in_valid(ring_in_valid), .ring_in_data(ring_in_data),
    .ring_out_valid(ring_valid), .ring_out_data(ring_data),
    .tick_open(tick_open), .tick_value(tick_value), .tick_now(tick_now),
    .exp_valid(exp_valid), .exp_ready(exp_ready), .exp_mask(exp_mask), .exp_data(exp_data),
    .scan_done(scan_done), .ring_drained(ring_drained), .ready_out(ready_out),
    .stat_event(stat_event), .error_event(error_event), .scan_out(scan_out)
  );

  // Link from shard 0 to shard 1. While held it keeps migrations and markers back in order, and lets
  // cancels pass as if they had overtaken them in shard 0's injection queue. Held flits leave one in four
  // cycles, the rate of a station's output.
  bit                   hold_ring = 1'b0;
  logic [FLIT_BITS-1:0] held [32];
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
    link_data = link_pass ? ring_data[0] : held[held_read % 32];
  end

  // Let the held flits go once the next cancel has passed, so the first leaves four cycles behind it
  bit release_on_cancel = 1'b0;

  always @(posedge clk) begin
    if (release_on_cancel && ring_valid[0] && ring_data[0][FLIT_KIND_HI:FLIT_KIND_LO] == FLIT_CANCEL) begin
      hold_ring = 1'b0;
      release_on_cancel = 1'b0;
    end
  end

  always @(posedge clk) begin
    if (ring_valid[0] && !link_pass) begin
      held[held_write % 32] <= ring_data[0];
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
  int shard_expiries [N];
  int ring_flits = 0;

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
  int  open_limit = 1 << 30;
  bit  [N-1:0] scanned;
  bit  [N-1:0] drained;
  bit  judging = 1'b0;

  always @(posedge clk) begin
    tick_open <= 1'b0;
    tick_now <= TICK_BITS'(now);
    if (judging) begin
      for (int s = 0; s < N; s++) begin
        if (scan_done[s] && (!is_open || scanned[s])) begin
          fail($sformatf("shard %0d scan_done with no tick open or twice in tick %0d", s, opened));
        end
        if (ring_drained[s] && (!is_open || drained[s])) begin
          fail($sformatf("shard %0d ring_drained with no tick open or twice in tick %0d", s, opened));
        end
        if (ring_drained[s] && is_open && !scanned[s]) begin
          fail($sformatf("shard %0d ring_drained before scan_done in tick %0d", s, opened));
        end
      end
    end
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
      end else if (auto_open && opened < now && opened < open_limit && &ready_out) begin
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
  bit pending_arms [longint];
  int repeats [longint];
  int early_expiry [longint];
  bit     contexts_used [longint];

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
            shard_expiries[s]++;
            if (!is_open || deadline != opened) begin
              fail($sformatf("shard %0d expiry of %h for tick %0d while tick %0d open=%0d", s, context_bits, deadline,
                             opened, is_open));
            end else if (repeats.exists(context_bits)) begin
              if (expected[context_bits] != deadline) begin
                fail($sformatf("shard %0d expiry of %h at tick %0d, due at %0d", s, context_bits, deadline,
                               expected[context_bits]));
              end
              repeats[context_bits]--;
              if (repeats[context_bits] == 0) begin
                repeats.delete(context_bits);
              end
            end else if (!expected.exists(context_bits) && pending_arms.exists(context_bits)) begin
              early_expiry[context_bits] = deadline;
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
    if (!rst) begin
      ring_flits += int'(ring_valid[0]) + int'(ring_valid[1]);
    end
  end

  // Outputs quiet in reset
  // The shard registers rst once more inside, so every valid, ready and pulse output must be low from the
  // second edge that samples rst high until the second edge that samples it low.
  logic [1:0] rst_history = '0;

  always @(posedge clk) begin
    if (rst_history[1]) begin
      for (int s = 0; s < N; s++) begin
        if (req_ready[s] || rsp_valid[s] || ring_valid[s] || exp_valid[s] || scan_done[s] || ring_drained[s]
            || error_event[s] || stat_event[s] != '0) begin
          fail($sformatf("shard %0d active in reset: ready %b rsp %b ring %b exp %b scan %b drained %b error %b stat %h",
                         s, req_ready[s], rsp_valid[s], ring_valid[s], exp_valid[s], scan_done[s], ring_drained[s],
                         error_event[s], stat_event[s]));
        end
      end
    end
    rst_history <= {rst_history[0], rst};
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
  bit                  hold_responses = 1'b0;
  bit   [N-1:0]        hold_expiries = '0;
  bit                  slow_ready = 1'b0;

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
      rsp_ready[s] = hold_responses ? 1'b0 : random_ready ? ($urandom_range(3) != 0) : 1'b1;
      exp_ready[s] = hold_expiries[s] ? 1'b0 : slow_ready ? ($urandom_range(3) == 0)
                     : random_ready ? ($urandom_range(3) != 0) : 1'b1;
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
            end else if (early_expiry.exists(arm.context_bits)) begin
              // A held response can let a delay-1 timer expire before its arm is answered
              if (early_expiry[arm.context_bits] != deadline) begin
                fail($sformatf("shard %0d expiry of %h at tick %0d, due at %0d", s, arm.context_bits,
                               early_expiry[arm.context_bits], deadline));
              end
              early_expiry.delete(arm.context_bits);
              deadline_of[arm.context_bits] = deadline;
            end else begin
              expected[arm.context_bits] = deadline;
              deadline_of[arm.context_bits] = deadline;
            end
          end else if (handle != 0) begin
            fail("refused arm with a handle");
          end
          if (status != 0 && early_expiry.exists(arm.context_bits)) begin
            fail($sformatf("shard %0d expiry of refused arm %h", s, arm.context_bits));
          end
          pending_arms.delete(arm.context_bits);
        end
      end
    end
  end

  // Request helpers
  function automatic longint new_context();
    longint value;
    do begin
      value = {$urandom, $urandom} & 64'hff_ffff_ffff;
    end while (value == 0 || contexts_used.exists(value));
    contexts_used[value] = 1'b1;
    return value;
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
    pending_arms[context_bits] = 1'b1;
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

  // Acceptance and tick probes
  int accept_cycle [N];
  int open_cycle;
  int first_beat_cycle;
  bit beat_seen;

  always @(posedge clk) begin
    for (int s = 0; s < N; s++) begin
      if (req_valid[s] && req_ready[s]) begin
        accept_cycle[s] = cycle;
      end
    end
    if (tick_open) begin
      open_cycle = cycle;
      beat_seen = 1'b0;
    end
    if (exp_valid[0] && !beat_seen) begin
      first_beat_cycle = cycle;
      beat_seen = 1'b1;
    end
  end

  // Open the held tick a set number of edges after the shard takes the queued request. The status pipeline
  // reads the slot two edges after the open pulse, so a lead of 2 leaves a direct cancel four cycles to write
  // the status word, and a lead of 5 leaves a forwarded one seven.
  task automatic open_after_accept(int shard, int lead);
    int guard;
    guard = 0;
    @(posedge clk);
    while (!(req_valid[shard] && req_ready[shard]) && guard < 2000) begin
      @(posedge clk);
      guard++;
    end
    if (guard >= 2000) begin
      fail($sformatf("shard %0d never took the request before the held tick", shard));
    end
    repeat (lead) @(posedge clk);
    @(negedge clk);
    open_limit = 1 << 30;
  endtask

  // Reset with every output quiet from the first reset edge until the status clear has finished
  task automatic reset_shards();
    int ready_seen;
    @(negedge clk);
    rst = 1'b1;
    req_valid = '0;
    sent = '0;
    for (int s = 0; s < N; s++) begin
      request_queue[s].delete();
      arm_queue[s].delete();
    end
    expected.delete();
    repeats.delete();
    pending_arms.delete();
    early_expiry.delete();
    now = 0;
    hold_ring = 1'b0;
    held_read = held_write;
    @(posedge clk);
    for (int i = 0; i < 10; i++) begin
      @(negedge clk);
      if (i > 0) begin
        check_quiet("in reset");
      end
    end
    rst = 1'b0;
    judging = 1'b1;
    ready_seen = 0;
    for (int i = 0; i < 400; i++) begin
      @(posedge clk);
      if (|req_ready && !(&ready_out)) begin
        fail("req_ready high before the status clear has finished");
      end
      if (&ready_out && ready_seen == 0) begin
        ready_seen = i;
      end
      @(negedge clk);
      if (!(&ready_out)) begin
        check_quiet("in the status clear");
      end
    end
    if (ready_seen < 256 || ready_seen > 270) begin
      fail($sformatf("ready_out after %0d cycles", ready_seen));
    end
    if (!(&req_ready)) begin
      fail("req_ready low after the clear");
    end
  endtask

  task automatic check_quiet(string when);
    if (rsp_valid != '0 || exp_valid != '0 || ring_valid != '0 || scan_done != '0 || ring_drained != '0
        || error_event != '0 || stat_event[0] != '0 || stat_event[1] != '0) begin
      fail($sformatf("outputs active %s: rsp %b exp %b ring %b scan %b drained %b error %b", when, rsp_valid, exp_valid,
                     ring_valid, scan_done, ring_drained, error_event));
    end
  endtask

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

  task automatic test_directed();
    // Stale state for a second reset: full slots, migrations, a tombstone and beats held back by exp_ready
    for (int i = 0; i < WAYS + 4; i++) begin
      c[i] = new_context();
      arm(0, 3, c[i]);
    end
    for (int i = 0; i < 20; i++) begin
      arm(i % 2, 2 + i % 5, new_context());
    end
    wait_responses();
    cancel_handle(handle_of[c[WAYS]] + 7, c[0]);
    hold_expiries = '1;
    now = now + 3;
    wait_cycles(40);
    reset_shards();
    hold_expiries = '0;
    target = expiries;
    advance(10);
    if (expiries != target) begin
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
    arm(0, 1, c[0]);
    arm(0, 1, c[1]);
    wait_responses();
    open_limit = now;
    now = now + 1;
    cancel(c[0]);
    open_after_accept(0, 2);
    settle();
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
      arm(0, 1, c[i]);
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
    open_limit = now;
    now = now + 1;
    cancel(c[WAYS + 1]);
    open_after_accept(0, 5);
    settle();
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
      arm(0, 1, c[i]);
    end
    wait_responses();
    open_limit = now;
    now = now + 1;
    cancel_handle(handle_of[c[WAYS + 1]] + 5, c[30]);
    cancel_handle(handle_of[c[WAYS + 1]] + 6, c[31]);
    cancel_handle(handle_of[c[WAYS + 1]] + 7, c[31]);
    wait_responses();
    cancel(c[WAYS + 1]);
    open_after_accept(0, 5);
    settle();
    expect_count(1, STAT_SEARCH, base[STAT_SEARCH], 4, "tombstone searches");
    expect_count(1, STAT_MISS, base[STAT_MISS], 1, "tombstone full");
    if (tomb_errors[1] != 1) begin
      fail("no tombstone-full error");
    end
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
    base = stats[1];
    hold_ring = 1'b1;
    for (int i = 0; i < WAYS + 6; i++) begin
      c[i] = new_context();
      arm(0, 60, c[i]);
    end
    wait_responses();
    cancel(c[WAYS + 5]);
    wait_responses();
    hold_ring = 1'b0;
    advance(2);
    expect_count(1, STAT_SEARCH, base[STAT_SEARCH], 1, "overtaking cancel");
    expect_count(1, STAT_MISS, base[STAT_MISS], 0, "overtaking cancel kept as a tombstone");

    // Migrations held on the ring reach shard 1 after its scan. A cancel taken before the scan and one
    // taken between the scan and the drain both wait as tombstones and cancel their timers on arrival,
    // while the fourth migrant leaves as a late event. A cancel between the scan and the drain of a
    // migrant that was stored and delivered counts a miss and takes no tombstone.
    settle();
    base = stats[1];
    tomb_errors_base = tomb_errors[1];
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
    advance(100);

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

    // Late expiries queued at shard 1 while its expiry port is held, then let out at random
    settle();
    base = stats[1];
    hold_ring = 1'b1;
    // Every migration number of the slot is spent, so the late queue must take all of them
    for (int i = 0; i < WAYS + MIG_NUMBERS + 2; i++) begin
      c[i] = new_context();
      arm(0, 1, c[i]);
    end
    wait_responses();
    hold_expiries[1] = 1'b1;
    now = now + 1;
    guard = 0;
    while (!(is_open && opened == now && scanned[1]) && guard < 2000) begin
      @(posedge clk);
      guard++;
    end
    hold_ring = 1'b0;
    wait_cycles(100);
    if (drained[1] || !is_open) begin
      fail("shard 1 drained the tick with its late expiries held");
    end
    slow_ready = 1'b1;
    hold_expiries[1] = 1'b0;
    settle();
    slow_ready = 1'b0;
    target = 0;
    for (int i = 0; i < WAYS + MIG_NUMBERS + 2; i++) begin
      target += (handle_of[c[i]] >> HANDLE_MIGRATED) & 1;
    end
    expect_count(1, STAT_LATE, base[STAT_LATE], target, "late expiries queued behind a held port");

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
      slow_ready = round % 2 == 1;
      wait_cycles($urandom_range(20));
    end
    wait_responses();
    slow_ready = 1'b0;

    // A direct cancel after a forwarded one has read the whole slot: the other ways still show their
    // entries on the bank outputs, and the natives of the same context in other ways must stay armed.
    // Slot A cancels its first native of the context and slot B its second.
    settle();
    open_limit = now;
    for (int k = 0; k < 2; k++) begin
      c[44 + k] = 0;
      for (int i = 0; i < WAYS + 1; i++) begin
        c[k * 16 + i] = new_context();
        arm(0, 20 + k, c[k * 16 + i]);
      end
      wait_responses();
      for (int i = 0; i < WAYS + 1; i++) begin
        if ((handle_of[c[k * 16 + i]] >> HANDLE_MIGRATED & 1) != 0) begin
          c[46 + k] = c[k * 16 + i];
          c[44 + k]++;
        end
      end
      wait_cycles(20);
      // Arms of the context that find the slot full migrate into the full slot of shard 0 and are dropped
      c[40 + k] = new_context();
      c[42 + k] = -1;
      target = 0;
      for (int i = 0; i < WAYS - c[44 + k]; i++) begin
        arm(1, 20 + k, c[40 + k]);
        wait_responses();
        if ((handle_of[c[40 + k]] >> HANDLE_MIGRATED & 1) == 0) begin
          if (target == k) begin
            c[42 + k] = handle_of[c[40 + k]];
          end
          target++;
        end
      end
      if (target > 2) begin
        repeats[c[40 + k]] = target - 2;
      end
    end
    base = stats[1];
    for (int k = 0; k < 2; k++) begin
      cancel(c[46 + k]);
      wait_responses();
      if (c[42 + k] < 0) begin
        fail("no native way for a repeated context");
      end
      cancel_handle(int'(c[42 + k]), c[40 + k]);
      wait_responses();
    end
    expect_count(1, STAT_MISS, base[STAT_MISS], 0, "direct cancels after forwarded ones");
    open_limit = 1 << 30;
    advance(22);
    if (expected.exists(c[40]) || expected.exists(c[41]) || repeats.size() != 0) begin
      fail("a direct cancel cleared another way of its context");
      repeats.delete();
    end

    // A slot full of one context, twice: a cancel clears only the way that its handle names
    settle();
    base = stats[0];
    for (int k = 0; k < 2; k++) begin
      c[k] = new_context();
      c[2 + k] = -1;
      for (int i = 0; i < WAYS; i++) begin
        arm(0, 30 + k, c[k]);
        wait_responses();
        // Slot A cancels its highest native way and slot B its lowest
        if ((handle_of[c[k]] >> HANDLE_MIGRATED & 1) == 0 && (k == 0 || i == 0)) begin
          c[2 + k] = handle_of[c[k]];
        end
      end
      repeats[c[k]] = WAYS - 2;
    end
    for (int k = 0; k < 2; k++) begin
      if (c[2 + k] < 0) begin
        fail("no native way for a repeated context");
      end
      cancel_handle(int'(c[2 + k]), c[k]);
    end
    wait_responses();
    expect_count(0, STAT_MISS, base[STAT_MISS], 0, "cancels of one of many timers of a context");
    advance(32);
    if (expected.exists(c[0]) || expected.exists(c[1]) || repeats.size() != 0) begin
      fail("a cancel of one timer of a context cleared another way");
      repeats.delete();
    end

    // Tombstones in every lap and in slots that differ in one address bit: two cancels overtake their
    // migrants in each of two slots, and all four migrants must meet them
    for (int lap = 0; lap < 5; lap++) begin
      base = stats[1];
      hold_ring = 1'b1;
      for (int k = 0; k < 2; k++) begin
        for (int i = 0; i < WAYS + 2; i++) begin
          c[k * 16 + i] = new_context();
          arm(0, 40 + 32 * k, c[k * 16 + i]);
        end
      end
      wait_responses();
      for (int k = 0; k < 2; k++) begin
        cancel(c[k * 16 + WAYS]);
        cancel(c[k * 16 + WAYS + 1]);
      end
      wait_responses();
      hold_ring = 1'b0;
      advance(2);
      expect_count(1, STAT_SEARCH, base[STAT_SEARCH], 4, "cancels ahead of their migrants");
      expect_count(1, STAT_MISS, base[STAT_MISS], 0, "cancels ahead of their migrants");
      advance(200);
    end

    // Responses held back until the response queue and then the input stop taking arms
    random_ready = 1'b0;
    settle();
    hold_responses = 1'b1;
    for (int i = 0; i < 24; i++) begin
      arm(i % 2, $urandom_range(200, 100), new_context());
    end
    wait_cycles(200);
    if (req_ready != '0) begin
      fail("req_ready still high with every response held");
    end
    hold_responses = 1'b0;
    wait_responses();

    // Cancels that differ from their timer in one context bit or in the lap count a miss and clear nothing
    base = stats[0];
    base_next = stats[1];
    target = 0;
    for (int i = 0; i < 4; i++) begin
      c[i] = new_context();
      arm(0, 150 + i, c[i]);
    end
    wait_responses();
    for (int i = 0; i < 4; i++) begin
      if ((handle_of[c[i]] >> HANDLE_MIGRATED & 1) == 0) begin
        for (int b = i; b < CONTEXT_BITS; b += 4) begin
          cancel_handle(handle_of[c[i]], c[i] ^ (64'd1 << b));
          target++;
        end
        cancel_handle(handle_of[c[i]] ^ (1 << HANDLE_LAP_LO), c[i]);
        target++;
      end
    end
    wait_responses();
    expect_count(0, STAT_MISS, base[STAT_MISS], target, "cancels with another context or lap");

    // Forwarded cancels with another context wait as tombstones and leave the timer due
    for (int i = 0; i < WAYS + 4; i++) begin
      c[i] = new_context();
      arm(0, 170, c[i]);
    end
    wait_responses();
    base_next = stats[1];
    for (int i = WAYS; i < WAYS + 4; i++) begin
      cancel_handle(handle_of[c[i]], c[i] ^ (64'd1 << $urandom_range(TOMB_CONTEXT_BITS - 1)));
    end
    wait_responses();
    expect_count(1, STAT_SEARCH, base_next[STAT_SEARCH], 4, "forwarded cancels with another context");
    expect_count(1, STAT_MISS, base_next[STAT_MISS], 2, "forwarded cancels beyond the two tombstones");

    // Tick open to first beat: the slot is read two edges after the open pulse and its register loaded at
    // edge 3 is seen one edge later here
    settle();
    c[0] = new_context();
    arm(0, 2, c[0]);
    wait_responses();
    advance(2);
    if (first_beat_cycle - open_cycle != 6) begin
      fail($sformatf("first beat %0d cycles after the tick opened", first_beat_cycle - open_cycle));
    end

    advance(260);
    if (expected.size() != 0) begin
      fail($sformatf("%0d timers still due before the slot-wide cancels", expected.size()));
      expected.delete();
    end

    // A full slot in shard 0 and its migrants in every way of the same slot in shard 1. Cancels that
    // differ from a native in one context bit or in the lap, and direct cancels in shard 1 that name each
    // migrated-in way with its timer's own context, must all miss.
    base = stats[0];
    base_next = stats[1];
    for (int i = 0; i < 2 * WAYS; i++) begin
      c[i] = new_context();
      arm(0, 12, c[i]);
    end
    wait_responses();
    for (int k = 0; k < WAYS; k++) begin
      expect_status(c[k], 0, 0, "native of a full slot");
      expect_status(c[WAYS + k], 0, 1, "migrant of a full slot");
    end
    wait_cycles(100);
    expect_count(1, STAT_DROP, base_next[STAT_DROP], 0, "migrants into an empty slot");
    for (int k = 0; k < WAYS; k++) begin
      cancel_handle(handle_of[c[k]], c[k] ^ (64'd1 << (3 * k + 1)));
      cancel_handle(handle_of[c[k]] ^ (1 << HANDLE_LAP_LO), c[k]);
    end
    for (int k = 0; k < WAYS; k++) begin
      int native_handle;
      native_handle = handle_of[c[WAYS + k]] & ~((1 << HANDLE_MIGRATED) | (3 << HANDLE_SHARD_LO) | 15);
      cancel_handle(native_handle | (1 << HANDLE_SHARD_LO) | k, c[WAYS + k]);
    end
    wait_responses();
    expect_count(0, STAT_MISS, base[STAT_MISS], 2 * WAYS, "cancels that differ from a native");
    expect_count(1, STAT_MISS, base_next[STAT_MISS], WAYS, "direct cancels of migrated-in ways");

    // The scan of that slot delivers every migrated-in way while the ring is held, so shard 1 cannot
    // drain the tick. Cancels of all twelve migrants then arrive one after another and each must count a
    // miss, without taking a tombstone.
    advance(11);
    base_next = stats[1];
    tomb_errors_base = tomb_errors[1];
    hold_ring = 1'b1;
    now = now + 1;
    guard = 0;
    while (!(is_open && opened == now && scanned[1]) && guard < 2000) begin
      @(posedge clk);
      guard++;
    end
    if (guard >= 2000) begin
      fail("shard 1 never scanned the slot of its migrants");
    end
    wait_cycles(20);
    for (int k = 0; k < WAYS; k++) begin
      cancel_handle(handle_of[c[WAYS + k]], c[WAYS + k]);
    end
    wait_responses();
    wait_cycles(40);
    if (drained[1] || !is_open) begin
      fail("shard 1 drained the tick with the ring held");
    end
    hold_ring = 1'b0;
    settle();
    expect_count(1, STAT_SEARCH, base_next[STAT_SEARCH], WAYS, "cancels of delivered migrants");
    expect_count(1, STAT_MISS, base_next[STAT_MISS], WAYS, "cancels of delivered migrants");
    if (tomb_errors[1] != tomb_errors_base) begin
      fail("tombstone full after cancels of delivered migrants");
    end
    if (expected.size() != 0) begin
      fail($sformatf("%0d timers of the full slot never expired", expected.size()));
      expected.delete();
    end

    // Beats held at shard 0's pins, one beat and then a full slot: the scan is not done, and the tick stays
    // open, until the last beat has been taken
    for (int count = 3; count <= WAYS; count += WAYS - 3) begin
      settle();
      for (int i = 0; i < count; i++) begin
        arm(0, 2, new_context());
      end
      wait_responses();
      hold_expiries[0] = 1'b1;
      now = now + 2;
      guard = 0;
      while (!(is_open && opened == now) && guard < 2000) begin
        @(posedge clk);
        guard++;
      end
      wait_cycles(60);
      if (scanned[0] || !is_open) begin
        fail($sformatf("shard 0 reported its scan done with %0d expiries held", count));
      end
      hold_expiries[0] = 1'b0;
      settle();
    end

    // A tombstone write in one slot right ahead of a read of another slot's tombstones. Slot A holds
    // tombstones in both entries for two migrants held on the ring, slot B one in entry 0, and a third
    // cancel fills entry 1 of B as the ring is let go. The tick of A opens a cycle later in each round,
    // so that the scan of A, or the first migrant's read of A, falls in the cycle of that write.
    for (int lead = 0; lead < 14; lead++) begin
      settle();
      base_next = stats[1];
      tomb_errors_base = tomb_errors[1];
      for (int i = 0; i < WAYS; i++) begin
        arm(0, 1, new_context());
      end
      for (int i = 0; i < WAYS; i++) begin
        arm(0, 4, new_context());
      end
      wait_responses();
      hold_ring = 1'b1;
      for (int i = 0; i < 4; i++) begin
        c[i] = new_context();
        arm(0, i < 2 ? 1 : 4, c[i]);
      end
      wait_responses();
      for (int i = 0; i < 4; i++) begin
        expect_status(c[i], 0, 1, "held migrant");
      end
      // The first migrant to leave the link meets entry 1 of A
      cancel(c[1]);
      cancel(c[0]);
      cancel(c[2]);
      wait_responses();
      wait_cycles(40);
      open_limit = now;
      now = now + 1;
      release_on_cancel = 1'b1;
      // The tick opens a set number of edges after the arm ahead of the cancel is taken
      arm(0, 2, new_context());
      cancel(c[3]);
      open_after_accept(0, lead);
      settle();
      wait_cycles(40);
      expect_count(1, STAT_SEARCH, base_next[STAT_SEARCH], 4, "cancels ahead of held migrants");
      expect_count(1, STAT_MISS, base_next[STAT_MISS], 0, "cancels ahead of held migrants");
      expect_count(1, STAT_LATE, base_next[STAT_LATE], 0, "held migrants met by tombstones");
      if (tomb_errors[1] != tomb_errors_base) begin
        fail("tombstone full beside held migrants");
      end
      advance(4);
    end

    // A held migrant whose cancel overtook it and wrote its tombstone in the cycle before the migrant reads
    // the slot, so the migrant must meet the tombstone on the write's bypass
    for (int lead = 0; lead < 4; lead++) begin
      settle();
      base_next = stats[1];
      for (int i = 0; i < WAYS; i++) begin
        arm(0, 4, new_context());
      end
      wait_responses();
      hold_ring = 1'b1;
      c[0] = new_context();
      arm(0, 4, c[0]);
      wait_responses();
      expect_status(c[0], 0, 1, "held migrant");
      open_limit = now;
      now = now + 1;
      release_on_cancel = 1'b1;
      arm(0, 2, new_context());
      cancel(c[0]);
      open_after_accept(0, lead);
      settle();
      wait_cycles(40);
      expect_count(1, STAT_SEARCH, base_next[STAT_SEARCH], 1, "cancel just ahead of its migrant");
      expect_count(1, STAT_MISS, base_next[STAT_MISS], 0, "cancel just ahead of its migrant");
      advance(4);
    end

    // Reset in a stream of ring sends, at each offset to a send. Shard 0 sends a flit every fourth edge, a
    // migration from its injection queue or a cancel forwarded from its input register, and at offset 1 the
    // registered reset reaches the ring output on the edge of the next send, which must not leave.
    for (int kind = 0; kind < 2; kind++) begin
      for (int offset = 0; offset < 4; offset++) begin
        settle();
        if (kind == 0) begin
          for (int i = 0; i < WAYS + 12; i++) begin
            arm(0, 5, new_context());
          end
        end else begin
          for (int i = 0; i < WAYS + 8; i++) begin
            c[i] = new_context();
            arm(0, 40, c[i]);
          end
          wait_responses();
          wait_cycles(40);
          for (int i = WAYS; i < WAYS + 8; i++) begin
            cancel(c[i]);
          end
        end
        for (int flits = 0; flits < 3; flits++) begin
          guard = 0;
          do begin
            @(negedge clk);
            guard++;
          end while (!ring_valid[0] && guard < 2000);
        end
        if (guard >= 2000) begin
          fail($sformatf("no flits on the ring before the reset (stream %0d, offset %0d)", kind, offset));
        end
        repeat (offset) @(negedge clk);
        reset_shards();
        advance(2);
      end
    end
  endtask

  // Workload: both shards offered a request in most cycles, a tick due every 64 cycles, and slots that
  // overflow into the other shard. Random arms stay out of every fourth slot, where each shard in turn
  // overfills one slot, so that its migrants always find room and are never dropped.
  localparam int TRAFFIC_CYCLES = 12288;
  localparam int TICK_CYCLES = 64;
  localparam int BURST_ARMS = WAYS + 4;

  longint cancel_pool [N][$];
  int     burst_left [N];
  int     burst_deadline [N];
  bit     burst_used [int];
  int     deadline_load [int];
  int     accepted_arms [N];
  int     accepted_cancels [N];

  always @(posedge clk) begin
    for (int s = 0; s < N; s++) begin
      if (!rst && req_valid[s] && req_ready[s]) begin
        if (req_data[s][REQ_OP]) begin
          accepted_cancels[s]++;
        end else begin
          accepted_arms[s]++;
        end
      end
    end
  end

  // Arms are offered only well clear of a tick falling due, so the deadline that a burst aims at is the
  // one that the shard gives
  task automatic offer_request(int shard, bit arms_allowed);
    int delay;
    longint context_bits;
    if (cancel_pool[shard].size() > 0 && $urandom_range(5) == 0) begin
      int pick;
      pick = $urandom_range(cancel_pool[shard].size() - 1);
      context_bits = cancel_pool[shard][pick];
      cancel_pool[shard].delete(pick);
      if (expected.exists(context_bits) && expected[context_bits] > now + 2) begin
        cancel(context_bits);
        return;
      end
    end
    if (!arms_allowed) begin
      return;
    end
    if (burst_left[shard] == 0 && $urandom_range(31) == 0) begin
      delay = $urandom_range(200, 20);
      delay += (4 * shard - (now + delay) % 8 + 8) % 8;
      if (!burst_used.exists(now + delay)) begin
        burst_used[now + delay] = 1'b1;
        burst_deadline[shard] = now + delay;
        burst_left[shard] = BURST_ARMS;
      end
    end
    if (burst_left[shard] > 0) begin
      delay = burst_deadline[shard] - now;
      burst_left[shard]--;
    end else begin
      delay = ($urandom_range(3) == 0) ? $urandom_range(16, 1) : $urandom_range(256, 17);
      if ((now + delay) % 4 == 0) begin
        delay = delay == 256 ? 255 : delay + 1;
      end
      // Two shards hold 2 * WAYS timers of one deadline between them, so a deadline takes none more past
      // 2 * WAYS - 4 arms (20 at 12 ways, 12 at 8)
      if (deadline_load.exists(now + delay) && deadline_load[now + delay] >= 2 * WAYS - 4) begin
        return;
      end
      deadline_load[now + delay]++;
    end
    context_bits = new_context();
    arm(shard, delay, context_bits);
    cancel_pool[shard].push_back(context_bits);
    if (cancel_pool[shard].size() > 64) begin
      void'(cancel_pool[shard].pop_front());
    end
  endtask

  task automatic test_workload();
    int start;
    int arms_before [N];
    int cancels_before [N];
    int expiries_before;
    random_ready = 1'b1;
    start = cycle;
    arms_before = accepted_arms;
    cancels_before = accepted_cancels;
    expiries_before = shard_expiries[0];
    for (int t = 0; t < TRAFFIC_CYCLES; t++) begin
      if (t % TICK_CYCLES == TICK_CYCLES - 1) begin
        now = now + 1;
      end
      for (int s = 0; s < N; s++) begin
        if (request_queue[s].size() == 0 && $urandom_range(3) != 0) begin
          offer_request(s, t % TICK_CYCLES >= 8 && t % TICK_CYCLES < 48);
        end
      end
      @(posedge clk);
    end
    $display("FIGURE requests_per_kcycle %0d",
             (accepted_arms[0] - arms_before[0] + accepted_cancels[0] - cancels_before[0]) * 1000 / (cycle - start));
    $display("FIGURE expiries_per_kcycle %0d", (shard_expiries[0] - expiries_before) * 1000 / (cycle - start));
    wait_responses();
    random_ready = 1'b0;
    for (int s = 0; s < N; s++) begin
      $display("shard %0d: %0d arms and %0d cancels taken, %0d migrations, %0d drops", s, accepted_arms[s],
               accepted_cancels[s], stats[s][STAT_MIGRATION], stats[s][STAT_DROP]);
      expect_count(s, STAT_DROP, 0, 0, "workload drops");
    end
  endtask

  string test_name = "directed";

  initial begin
    req_valid = '0;
    rsp_ready = '1;
    exp_ready = '1;
    sent = '0;
    tick_open = 1'b0;
    tick_value = '0;
    rst = 1'b1;
    void'($value$plusargs("test=%s", test_name));

    // Counts start from zero, since a random start state also fills the bench's own variables
    for (int s = 0; s < N; s++) begin
      stats[s] = '{default: 0};
      tomb_errors[s] = 0;
      shard_expiries[s] = 0;
      accepted_arms[s] = 0;
      accepted_cancels[s] = 0;
      burst_left[s] = 0;
    end

    // Reset and status clear
    reset_shards();
    advance(2);

    case (test_name)
      "directed": test_directed();
      "workload": test_workload();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // Flush the wheel
    advance(260);
    if (expected.size() != 0) begin
      foreach (expected[key]) begin
        fail($sformatf("timer %h due at %0d never expired", key, expected[key]));
      end
    end

    $display("shard 0 events: %p", stats[0]);
    $display("shard 1 events: %p", stats[1]);
    $display("expiries %0d, ring flits %0d, cycles %0d", expiries, ring_flits, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
