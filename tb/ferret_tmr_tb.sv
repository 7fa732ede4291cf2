// Top-level testbench of Ferret-TMR, checked against the interface specification
`timescale 1ns/1ps

module ferret_tmr_tb;

  import ferret_pkg::*;

  localparam int REG_CTRL = 12'h000;
  localparam int REG_PRESCALE = 12'h004;
  localparam int REG_TICK = 12'h008;
  localparam int REG_OWED = 12'h00C;
  localparam int REG_STATUS = 12'h010;
  localparam int REG_ERROR = 12'h014;
  localparam int REG_ARMS = 12'h020;
  localparam int REG_MIGRATIONS = 12'h024;
  localparam int REG_CANCELS = 12'h028;
  localparam int REG_MISSES = 12'h02C;
  localparam int REG_DROPS = 12'h030;
  localparam int REG_EXPIRIES = 12'h034;
  localparam int REG_LATE = 12'h038;
  localparam int REG_SEARCHES = 12'h03C;
  localparam int REG_RETRIES = 12'h040;

  localparam int LIVE = 0;
  localparam int GONE = 1;
  localparam int FREE = 2;

  // Outputs are ignored this many cycles after rst_n falls, to let the reset through its synchroniser
  localparam int RESET_GRACE = 8;
  // Jitter allowed on the read phase of an uncontended arm (one cycle of waiting plus one of shard skew)
  localparam int JITTER = 2;
  // The specification's bound from the west pin to the status update
  localparam int CANCEL_BOUND = 11;
  localparam int NEVER = 32'h3fff_ffff;
  // Events that one port queue holds
  localparam int QUEUE_EVENTS = 128;
  // Cycles over which the workload measures the expiry rate, one queue's depth
  localparam int EXPIRY_WINDOW = 128;

  // Pins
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
  logic [PORTS-1:0] exp_ready = '0;
  logic [PORTS*EVENT_BITS-1:0] exp_data;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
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
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run control
  string test_name = "smoke";
  int unsigned seed = 1;
  int unsigned rng_state = 32'h1234_5678;
  real clk_period_ns = 0.833;
  real pclk_period_ns = 10.0;
  int errors = 0;
  bit verbose = 1'b0;
  int cycle = 0;
  int pcycle = 0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH ERROR cycle %0d: %s", cycle, message);
    $error("cycle %0d: %s", cycle, message);
  endfunction

  function automatic int unsigned rand32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int rand_range(int low, int high);
    return low + int'(rand32() % unsigned'(high - low + 1));
  endfunction

  function automatic int max2(int a, int b);
    return (a > b) ? a : b;
  endfunction

  function automatic int min2(int a, int b);
    return (a < b) ? a : b;
  endfunction

  function automatic int popcount16(int value);
    int count = 0;
    for (int i = 0; i < 16; i++) begin
      count += (value >> i) & 1;
    end
    return count;
  endfunction

  // Request and handle formats
  function automatic int flow_shard(bit [31:0] flow);
    bit [1:0] hash = '0;
    for (int i = 0; i < 16; i++) begin
      hash ^= flow[2*i +: 2];
    end
    return int'(hash);
  endfunction

  function automatic bit [31:0] flow_for(int shard);
    bit [31:0] flow = rand32();
    flow[1:0] = flow[1:0] ^ 2'(flow_shard(flow)) ^ 2'(shard);
    return flow;
  endfunction

  // Contexts come from a generator of their own, so that the other draws of a run stay as they were
  bit [63:0] context_state = 64'h2545_f491_4f6c_dd1d;
  bit        contexts_used [bit [36:0]];

  function automatic bit [39:0] new_context(int port);
    bit [36:0] value;
    do begin
      context_state ^= context_state << 13;
      context_state ^= context_state >> 7;
      context_state ^= context_state << 17;
      value = context_state[36:0];
    end while (contexts_used.exists(value));
    contexts_used[value] = 1'b1;
    return {3'(port), value};
  endfunction

  function automatic int shard_key(int shard, int deadline);
    return (shard << 24) | (deadline & 32'h00ff_ffff);
  endfunction

  // Tick model. An uncontended arm accepted at cycle c sees tick k when c >= start(k), where
  // start(k) = start(k0) + (k - k0) * PRESCALE and start(k0) lies in [tick_base_low, tick_base_high].
  int tick_first = 1;
  int tick_base_low = NEVER;
  int tick_base_high = NEVER;
  int tick_period = 4096;
  int old_start_low[int];
  int old_start_high[int];

  function automatic int ticks_seen(int c, int base);
    if (base >= NEVER || c < base) begin
      return tick_first - 1;
    end
    return tick_first + (c - base) / tick_period;
  endfunction

  function automatic int now_low(int c);
    return ticks_seen(c, tick_base_high);
  endfunction

  function automatic int now_high(int c);
    return ticks_seen(c, tick_base_low);
  endfunction

  function automatic int start_low(int k);
    if (k <= 0) begin
      return 0;
    end
    if (k < tick_first) begin
      return old_start_low.exists(k) ? old_start_low[k] : 0;
    end
    if (tick_base_low >= NEVER) begin
      return NEVER;
    end
    return tick_base_low + (k - tick_first) * tick_period;
  endfunction

  function automatic int start_high(int k);
    if (k <= 0) begin
      return 0;
    end
    if (k < tick_first) begin
      return old_start_high.exists(k) ? old_start_high[k] : 0;
    end
    if (tick_base_high >= NEVER) begin
      return NEVER;
    end
    return tick_base_high + (k - tick_first) * tick_period;
  endfunction

  function automatic void tick_reset();
    tick_first = 1;
    tick_base_low = NEVER;
    tick_base_high = NEVER;
    tick_period = 4096;
    old_start_low.delete();
    old_start_high.delete();
  endfunction

  // Narrow the tick phase with an uncontended arm that saw tick m when accepted at cycle c
  function automatic void tick_observe(int c, int m);
    int low;
    int high;
    if (m < tick_first) begin
      low = c + 1 - JITTER;
      high = NEVER;
    end else begin
      low = c - (m + 1 - tick_first) * tick_period + 1 - JITTER;
      high = c - (m - tick_first) * tick_period + JITTER;
    end
    if (low > tick_base_low || tick_base_low >= NEVER) begin
      tick_base_low = (tick_base_low >= NEVER) ? low : max2(tick_base_low, low);
    end
    tick_base_high = min2(tick_base_high, high);
    if (tick_base_low > tick_base_high) begin
      fail($sformatf("arm accepted at cycle %0d saw tick %0d, which no steady tick of %0d cycles explains",
                     c, m, tick_period));
      tick_base_low = c - (m - tick_first) * tick_period - tick_period;
      tick_base_high = c - (m - tick_first) * tick_period + tick_period;
    end
  endfunction

  // Keep the windows of earlier ticks when PRESCALE changes
  function automatic void tick_rebase(int next_tick, int period, int base_low, int base_high);
    for (int k = max2(1, next_tick - 300); k < next_tick; k++) begin
      old_start_low[k] = start_low(k);
      old_start_high[k] = start_high(k);
    end
    tick_first = next_tick;
    tick_period = period;
    tick_base_low = base_low;
    tick_base_high = base_high;
  endfunction

  // Owed ticks as the bench can bound them
  bit wheel_prompt = 1'b1;
  int opened_floor = 0;
  int opened_ceiling = -1;
  int highest_event_deadline = 0;
  int last_event_cycle = 0;

  function automatic int opened_low(int c);
    int value = max2(opened_floor, highest_event_deadline);
    if (wheel_prompt) begin
      value = max2(value, now_low(c - 24));
    end
    return value;
  endfunction

  function automatic int opened_high(int c);
    if (opened_ceiling >= 0) begin
      return min2(opened_ceiling, now_high(c));
    end
    return now_high(c);
  endfunction

  // Requests
  typedef struct {
    bit cancel;
    bit [95:0] data;
    int id;
    int delay;
    int home;
    bit exact;
    int slack;
    bit [39:0] user_context;
    bit [16:0] handle;
  } request_t;

  typedef struct {
    bit busy;
    bit accepted;
    request_t request;
    int accept_cycle;
  } pending_t;

  typedef struct {
    int status;
    bit [16:0] handle;
    bit [39:0] user_context;
    int deadline;
    int cycle;
    int accept_cycle;
  } result_t;

  request_t port_queue[PORTS][$];
  request_t presented[PORTS];
  bit presenting[PORTS];
  pending_t pending_arm[PORTS][32];
  result_t results[int];
  int next_request_id = 1;
  int contention_slack = 16;

  // Timers, keyed by handle
  typedef struct {
    bit [16:0] handle;
    bit [39:0] user_context;
    int deadline;
    int port;
    int home;
    int store;
    bit migrated;
    int state;
    bit may_drop;
    int armed_cycle;
    int id;
  } timer_t;

  timer_t timers[bit [16:0]];
  bit [16:0] handle_of_event[bit [63:0]];
  int port_due[PORTS][int];
  int occupancy[int];
  int native_map[int];
  int migrated_in[int];
  int number_mask[int];
  int inflight[SHARDS];
  bit exact_ways = 1'b0;

  typedef struct {
    int at;
    int key;
  } release_t;

  release_t releases[$];

  typedef struct {
    int home;
    int low;
    int high;
    int cycle;
  } full_t;

  full_t full_answers[$];

  // Expected counters since the last main reset
  int count_arms;
  int count_migrations;
  int count_cancels;
  int count_retries;
  int count_expiries;
  int count_searches;
  int miss_low;
  int miss_high;
  int drop_low;
  int drop_high;
  int late_high;
  int error_drop_low;
  int error_drop_high;
  int lost_events;
  int tomb_full_low;
  int tomb_full_high;
  int accepted_requests;
  int port_accepts[PORTS];
  int port_events[PORTS];
  int last_deadline[PORTS];
  bit prompt_check = 1'b1;

  // Reset and access state
  bit judging = 1'b0;
  bit in_main_reset = 1'b1;
  int reset_fall_cycle = 0;
  int release_cycle = 0;
  int requests_from = NEVER;
  int requests_off_from = NEVER;
  bit traffic_on = 1'b0;
  int traffic_cancel_percent = 30;
  int traffic_short_percent = 30;
  bit traffic_exact = 1'b0;
  int exp_mode[PORTS];
  int apb_start_cycle;
  int apb_done_cycle;

  // Requests taken after rst_n falls, counted by clk edge
  bit offer_in_reset = 1'b0;
  int reset_edge = 0;
  int taken_first_edge = 0;
  int taken_later_edge = 0;

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever begin
      #(clk_period_ns / 2.0) clk = ~clk;
    end
  end

  initial begin
    #3.3;
    forever begin
      #(pclk_period_ns / 2.0) pclk = ~pclk;
    end
  end

  always @(posedge pclk) begin
    pcycle = pcycle + 1;
  end

  // Scoreboard bookkeeping
  function automatic void clear_state();
    for (int p = 0; p < PORTS; p++) begin
      port_queue[p].delete();
      presenting[p] = 1'b0;
      for (int t = 0; t < 32; t++) begin
        pending_arm[p][t].busy = 1'b0;
      end
      port_due[p].delete();
      port_events[p] = 0;
      last_deadline[p] = 0;
    end
    for (int s = 0; s < SHARDS; s++) begin
      inflight[s] = 0;
    end
    timers.delete();
    handle_of_event.delete();
    occupancy.delete();
    native_map.delete();
    migrated_in.delete();
    number_mask.delete();
    releases.delete();
    full_answers.delete();
    count_arms = 0;
    count_migrations = 0;
    count_cancels = 0;
    count_retries = 0;
    count_expiries = 0;
    count_searches = 0;
    miss_low = 0;
    miss_high = 0;
    drop_low = 0;
    drop_high = 0;
    late_high = 0;
    error_drop_low = 0;
    error_drop_high = 0;
    lost_events = 0;
    tomb_full_low = 0;
    tomb_full_high = 0;
    highest_event_deadline = 0;
    opened_floor = 0;
    opened_ceiling = -1;
    traffic_on = 1'b0;
    tick_reset();
  endfunction

  function automatic void add_occupancy(int key, int amount);
    if (!occupancy.exists(key)) begin
      occupancy[key] = 0;
    end
    occupancy[key] += amount;
  endfunction

  function automatic void forget_timer(bit [16:0] handle);
    timer_t t = timers[handle];
    if (t.state == LIVE && !t.may_drop) begin
      port_due[t.port][t.deadline]--;
    end
    handle_of_event.delete({24'(t.deadline), t.user_context});
    timers.delete(handle);
  endfunction

  function automatic void release_way(timer_t t, int delay_cycles);
    release_t r;
    r.at = cycle + delay_cycles;
    r.key = shard_key(t.store, t.deadline);
    releases.push_back(r);
    if (!t.migrated) begin
      r.key = shard_key(t.store, t.deadline) | 32'h4000_0000 | (t.handle[3:0] << 26);
      releases.push_back(r);
    end
  endfunction

  function automatic void process_releases();
    int kept[$];
    release_t rest[$];
    foreach (releases[i]) begin
      if (releases[i].at <= cycle) begin
        if (releases[i].key & 32'h4000_0000) begin
          int key = releases[i].key & 32'h03ff_ffff;
          int way = (releases[i].key >> 26) & 15;
          if (native_map.exists(key)) begin
            native_map[key] &= ~(1 << way);
          end
        end else begin
          add_occupancy(releases[i].key, -1);
        end
      end else begin
        rest.push_back(releases[i]);
      end
    end
    releases = rest;
  endfunction

  // Responses
  function automatic void take_response(int p, bit [23:0] response);
    int tag = response[23:19];
    int status = response[18:17];
    bit [16:0] handle = response[16:0];
    pending_t pending;
    request_t request;
    int c;
    int slack;
    int low;
    int high;
    int deadline;
    int owed_low;
    int owed_high;
    bit must_retry;
    bit may_retry;
    result_t result;

    if (!pending_arm[p][tag].busy || !pending_arm[p][tag].accepted) begin
      fail($sformatf("port %0d: response with tag %0d that no outstanding arm holds (%06h)", p, tag, response));
      return;
    end
    pending = pending_arm[p][tag];
    pending_arm[p][tag].busy = 1'b0;
    request = pending.request;
    c = pending.accept_cycle;
    slack = request.exact ? 0 : request.slack;
    inflight[request.home]--;

    low = now_low(c) + request.delay;
    high = now_high(c + slack) + request.delay;
    owed_high = now_high(c + slack) - opened_low(c);
    owed_low = now_low(c) - opened_high(c + slack);
    may_retry = (owed_high + request.delay > 256);
    must_retry = (owed_low + request.delay > 256);

    result.status = status;
    result.handle = handle;
    result.user_context = request.user_context;
    result.deadline = -1;
    result.cycle = cycle;
    result.accept_cycle = c;

    if (status == 3) begin
      fail($sformatf("port %0d tag %0d: status 3 is not used", p, tag));
    end
    if (status != 0 && handle != '0) begin
      fail($sformatf("port %0d tag %0d: status %0d with a nonzero handle %05h", p, tag, status, handle));
    end

    if (status == int'(STATUS_RETRY)) begin
      count_retries++;
      if (!may_retry) begin
        fail($sformatf("port %0d tag %0d: retry for delay %0d accepted at cycle %0d, owed ticks at most %0d",
                       p, tag, request.delay, c, owed_high));
      end
    end else if (status == int'(STATUS_FULL)) begin
      full_t full;
      count_retries++;
      full.home = request.home;
      full.low = low;
      full.high = high;
      full.cycle = c;
      full_answers.push_back(full);
    end else if (status == int'(STATUS_ARMED)) begin
      timer_t t;
      bit found = 1'b0;
      int key;
      count_arms++;
      if (must_retry) begin
        fail($sformatf("port %0d tag %0d: armed with delay %0d although at least %0d ticks were owed",
                       p, tag, request.delay, owed_low));
      end
      if (int'(handle[13:12]) != request.home) begin
        fail($sformatf("port %0d tag %0d: handle names shard %0d, flow hash gives %0d",
                       p, tag, handle[13:12], request.home));
      end
      for (int d = low; d <= high; d++) begin
        if (d[9:0] == {handle[16:15], handle[11:4]}) begin
          deadline = d;
          found = 1'b1;
        end
      end
      if (!found) begin
        fail($sformatf("port %0d tag %0d: handle %05h gives deadline bits %03h, expected a deadline in %0d..%0d",
                       p, tag, handle, {handle[16:15], handle[11:4]}, low, high));
        return;
      end
      result.deadline = deadline;
      if (request.exact) begin
        tick_observe(c, deadline - request.delay);
      end

      t.handle = handle;
      t.user_context = request.user_context;
      t.deadline = deadline;
      t.port = request.user_context[39:37];
      t.home = request.home;
      t.migrated = handle[14];
      t.store = t.migrated ? (request.home + 1) % SHARDS : request.home;
      t.state = LIVE;
      t.may_drop = 1'b0;
      t.armed_cycle = c;
      t.id = request.id;

      if (!t.migrated) begin
        key = shard_key(request.home, deadline);
        if (handle[3:0] >= WAYS) begin
          fail($sformatf("port %0d tag %0d: way %0d out of range", p, tag, handle[3:0]));
        end
        if (!native_map.exists(key)) begin
          native_map[key] = 0;
        end
        if (exact_ways && (!migrated_in.exists(key) || migrated_in[key] == 0)) begin
          int lowest = WAYS;
          for (int w = WAYS - 1; w >= 0; w--) begin
            if (!native_map[key][w]) begin
              lowest = w;
            end
          end
          if (int'(handle[3:0]) != lowest) begin
            fail($sformatf("shard %0d deadline %0d: arm took way %0d, lowest free way is %0d",
                           request.home, deadline, handle[3:0], lowest));
          end
        end
        native_map[key] |= (1 << handle[3:0]);
      end else begin
        int home_key = shard_key(request.home, deadline);
        int store_key = shard_key(t.store, deadline);
        count_migrations++;
        if (!number_mask.exists(home_key)) begin
          number_mask[home_key] = 0;
        end
        if (number_mask[home_key][handle[3:0]]) begin
          fail($sformatf("shard %0d deadline %0d: migration number %0d handed out twice",
                         request.home, deadline, handle[3:0]));
        end
        number_mask[home_key] |= (1 << handle[3:0]);
        if (exact_ways) begin
          int used = 0;
          if (native_map.exists(home_key)) begin
            for (int w = 0; w < WAYS; w++) begin
              used += (native_map[home_key] >> w) & 1;
            end
          end
          if (migrated_in.exists(home_key)) begin
            used += migrated_in[home_key];
          end
          if (used < WAYS) begin
            fail($sformatf("shard %0d deadline %0d: arm migrated with only %0d ways in use",
                           request.home, deadline, used));
          end
        end
        if ((occupancy.exists(store_key) ? occupancy[store_key] : 0) + inflight[t.store] >= WAYS) begin
          t.may_drop = 1'b1;
          drop_high++;
          error_drop_high++;
        end
        if (!migrated_in.exists(store_key)) begin
          migrated_in[store_key] = 0;
        end
        migrated_in[store_key]++;
        if (deadline <= now_high(c + slack + 40)) begin
          late_high++;
        end
      end

      if (timers.exists(handle)) begin
        timer_t old = timers[handle];
        if (old.state == LIVE || t.migrated) begin
          fail($sformatf("handle %05h given to a second timer while the first (deadline %0d) is live",
                         handle, old.deadline));
        end
        forget_timer(handle);
      end
      add_occupancy(shard_key(t.store, deadline), 1);
      timers[handle] = t;
      handle_of_event[{24'(deadline), t.user_context}] = handle;
      if (!t.may_drop) begin
        if (!port_due[t.port].exists(deadline)) begin
          port_due[t.port][deadline] = 0;
        end
        port_due[t.port][deadline]++;
      end
    end
    results[request.id] = result;
  endfunction

  // Events
  function automatic void take_event(int q, bit [63:0] event_word);
    int deadline = int'(event_word[63:40]);
    bit [39:0] event_context = event_word[39:0];
    bit [63:0] key = {event_word[63:40], event_context};
    count_expiries++;
    last_event_cycle = cycle;
    port_events[q]++;

    if (int'(event_context[39:37]) != q) begin
      fail($sformatf("event %016h left port %0d, its context selects port %0d", event_word, q, event_context[39:37]));
    end
    if (!handle_of_event.exists(key)) begin
      fail($sformatf("port %0d: event %016h (deadline %0d) matches no live timer", q, event_word, deadline));
    end else begin
      bit [16:0] handle = handle_of_event[key];
      timer_t t = timers[handle];
      if (t.state == GONE) begin
        fail($sformatf("port %0d: cancelled timer %05h (deadline %0d) expired", q, handle, deadline));
      end
      if (t.state == FREE) begin
        miss_low++;
        if (verbose) begin
          $display("cycle %0d: timer %05h delivered after a late cancel", cycle, handle);
        end
      end
      if (cycle < start_low(deadline)) begin
        fail($sformatf("port %0d: timer %05h expired at cycle %0d, before tick %0d (from cycle %0d)",
                       q, handle, cycle, deadline, start_low(deadline)));
      end
      if (prompt_check && start_high(deadline + 1) < NEVER && cycle > start_high(deadline + 1) + 40) begin
        fail($sformatf("port %0d: timer %05h of tick %0d left at cycle %0d, after tick %0d was due",
                       q, handle, deadline, cycle, deadline + 1));
      end
      release_way(t, 0);
      forget_timer(handle);
    end
    if (deadline < last_deadline[q]) begin
      fail($sformatf("port %0d: event of tick %0d after an event of tick %0d", q, deadline, last_deadline[q]));
    end
    last_deadline[q] = max2(last_deadline[q], deadline);
    highest_event_deadline = max2(highest_event_deadline, deadline);
    foreach (port_due[q][d]) begin
      if (d < deadline && port_due[q][d] > 0) begin
        fail($sformatf("port %0d: %0d timers of tick %0d never expired, tick %0d has", q, port_due[q][d], d, deadline));
        port_due[q][d] = 0;
      end
    end
  endfunction

  // Cancels, judged when the west pin takes them
  function automatic void take_cancel(request_t request, int c);
    bit [16:0] handle = request.handle;
    int deadline_bits = {handle[16:15], handle[11:4]};
    bit live = 1'b0;
    count_cancels++;
    if (handle[14]) begin
      count_searches++;
    end
    if (timers.exists(handle)) begin
      live = (timers[handle].user_context == request.user_context) && (timers[handle].state == LIVE);
    end
    if (live) begin
      timer_t t = timers[handle];
      bit certain = (c + CANCEL_BOUND <= start_low(t.deadline));
      if (opened_ceiling >= 0 && t.deadline > opened_ceiling) begin
        certain = 1'b1;
      end
      port_due[t.port][t.deadline] -= t.may_drop ? 0 : 1;
      if (t.may_drop) begin
        miss_high++;
        tomb_full_high++;
      end
      if (verbose) begin
        $display("cycle %0d: cancel of %05h (tick %0d, from cycle %0d) %s", cycle, handle, t.deadline,
                 start_low(t.deadline), certain ? "must act" : "may come late");
      end
      if (certain) begin
        timers[handle].state = GONE;
        release_way(t, 64);
      end else begin
        timers[handle].state = FREE;
        miss_high++;
        if (t.migrated) begin
          tomb_full_high++;
        end
      end
    end else if (handle[14] && !timers.exists(handle)) begin
      // A forwarded cancel of a timer not yet scanned waits as a tombstone
      int now_guess = now_high(c + contention_slack);
      bit unscanned = 1'b0;
      for (int d = now_low(c); d <= now_guess + 256; d++) begin
        if (d[9:0] == deadline_bits[9:0] && d > now_guess) begin
          unscanned = 1'b1;
        end
      end
      miss_high++;
      tomb_full_high++;
      if (!unscanned) begin
        miss_low++;
        tomb_full_high--;
      end
    end else begin
      miss_low++;
      miss_high++;
      if (handle[14]) begin
        tomb_full_high++;
      end
    end
  endfunction

  // Traffic of the workload and of the reset runs
  int cancel_pool[PORTS][$];

  function automatic request_t make_arm(int port, int shard, int delay, bit [39:0] event_context, bit exact);
    request_t r;
    bit [31:0] flow = flow_for(shard);
    r.cancel = 1'b0;
    r.id = next_request_id++;
    r.delay = delay;
    r.home = shard;
    r.exact = exact;
    r.slack = contention_slack;
    r.user_context = event_context;
    r.handle = '0;
    r.data = {1'b0, 5'd0, 8'(delay - 1), 10'd0, flow, event_context};
    return r;
  endfunction

  function automatic request_t make_cancel(bit [16:0] handle, bit [39:0] event_context);
    request_t r;
    r.cancel = 1'b1;
    r.id = next_request_id++;
    r.delay = 0;
    r.home = handle[13:12];
    r.exact = 1'b0;
    r.slack = contention_slack;
    r.user_context = event_context;
    r.handle = handle;
    r.data = {1'b1, 6'd0, handle, 32'd0, event_context};
    return r;
  endfunction

  function automatic bit [16:0] handle_for(bit migrated, int shard, int deadline, int index);
    bit [16:0] handle = '0;
    handle[HANDLE_LAP_HI:HANDLE_LAP_LO] = 2'(deadline >> 8);
    handle[HANDLE_MIGRATED] = migrated;
    handle[HANDLE_SHARD_HI:HANDLE_SHARD_LO] = 2'(shard);
    handle[HANDLE_SLOT_HI:HANDLE_SLOT_LO] = 8'(deadline);
    handle[HANDLE_INDEX_HI:HANDLE_INDEX_LO] = 4'(index);
    return handle;
  endfunction

  function automatic request_t traffic_request(int p);
    while (cancel_pool[p].size() > 0 && rand_range(0, 99) < traffic_cancel_percent) begin
      int pick = rand_range(0, cancel_pool[p].size() - 1);
      int id = cancel_pool[p][pick];
      cancel_pool[p].delete(pick);
      if (results.exists(id) && results[id].status == 0 && results[id].deadline >= 0) begin
        bit [16:0] handle = results[id].handle;
        if (timers.exists(handle)) begin
          timer_t t = timers[handle];
          if (t.state == LIVE && t.id == id && t.deadline >= now_high(cycle + contention_slack) + 3) begin
            return make_cancel(handle, t.user_context);
          end
        end
      end
    end
    begin
      int delay = (rand_range(0, 99) < traffic_short_percent) ? rand_range(1, 16) : rand_range(17, 256);
      request_t r = make_arm(p, rand_range(0, SHARDS - 1), delay, new_context(rand_range(0, PORTS - 1)),
                             traffic_exact);
      cancel_pool[p].push_back(r.id);
      if (cancel_pool[p].size() > 64) begin
        void'(cancel_pool[p].pop_front());
      end
      return r;
    end
  endfunction

  // Request driver and monitors, all on the rising edge of clk
  logic [PORTS-1:0] held_valid = '0;
  logic [PORTS*EVENT_BITS-1:0] held_data = '0;

  always @(posedge clk) begin
    logic [PORTS-1:0] next_valid;
    logic [PORTS*REQ_BITS-1:0] next_data;
    logic [PORTS-1:0] next_ready;
    cycle = cycle + 1;
    process_releases();

    // Ports held low in reset
    if (judging && !rst_n && cycle > reset_fall_cycle + RESET_GRACE) begin
      if (req_ready !== '0 || rsp_valid !== '0 || exp_valid !== '0) begin
        fail($sformatf("main reset: req_ready %02h rsp_valid %02h exp_valid %02h not low",
                       req_ready, rsp_valid, exp_valid));
      end
    end

    if (judging && !in_main_reset) begin
      for (int p = 0; p < PORTS; p++) begin
        if (rsp_valid[p]) begin
          if (verbose) begin
            $display("cycle %0d: port %0d response %06h", cycle, p, rsp_data[RSP_BITS*p +: RSP_BITS]);
          end
          take_response(p, rsp_data[RSP_BITS*p +: RSP_BITS]);
        end
      end

      for (int q = 0; q < PORTS; q++) begin
        if (held_valid[q] && (!exp_valid[q] || exp_data[EVENT_BITS*q +: EVENT_BITS] !== held_data[EVENT_BITS*q +: EVENT_BITS])) begin
          fail($sformatf("port %0d: event withdrawn or changed before exp_ready", q));
        end
        if (exp_valid[q] && exp_ready[q]) begin
          if (verbose) begin
            $display("cycle %0d: port %0d event %016h", cycle, q, exp_data[EVENT_BITS*q +: EVENT_BITS]);
          end
          take_event(q, exp_data[EVENT_BITS*q +: EVENT_BITS]);
        end
        held_valid[q] = exp_valid[q] && !exp_ready[q];
        held_data[EVENT_BITS*q +: EVENT_BITS] = exp_data[EVENT_BITS*q +: EVENT_BITS];
      end

      if (req_ready !== '0 && cycle >= requests_off_from + 4) begin
        fail($sformatf("req_ready %02h more than 4 cycles after REQ_EN was cleared", req_ready));
      end
    end else begin
      held_valid = '0;
    end

    // Requests
    for (int p = 0; p < PORTS; p++) begin
      if (presenting[p] && req_valid[p] && req_ready[p] && rst_n && judging) begin
        automatic request_t r = presented[p];
        accepted_requests++;
        port_accepts[p]++;
        if (verbose) begin
          $display("cycle %0d: port %0d took %s %024h", cycle, p, r.cancel ? "cancel" : "arm", r.data);
        end
        if (cycle < requests_from || cycle < release_cycle + 256) begin
          fail($sformatf("port %0d: request taken at cycle %0d, before the status clear ended or REQ_EN was set",
                         p, cycle));
        end
        if (r.cancel) begin
          take_cancel(r, cycle);
        end else begin
          pending_arm[p][r.data[94:90]].accepted = 1'b1;
          pending_arm[p][r.data[94:90]].accept_cycle = cycle;
          inflight[r.home]++;
        end
        presenting[p] = 1'b0;
      end
      if (traffic_on && rst_n && port_queue[p].size() == 0 && !presenting[p]) begin
        port_queue[p].push_back(traffic_request(p));
      end
      if (!presenting[p] && port_queue[p].size() > 0 && rst_n) begin
        automatic request_t r = port_queue[p][0];
        automatic int tag = -1;
        if (!r.cancel) begin
          for (int t = 31; t >= 0; t--) begin
            if (!pending_arm[p][t].busy) begin
              tag = t;
            end
          end
        end
        if (r.cancel || tag >= 0) begin
          void'(port_queue[p].pop_front());
          if (!r.cancel) begin
            r.data[94:90] = 5'(tag);
            pending_arm[p][tag].busy = 1'b1;
            pending_arm[p][tag].accepted = 1'b0;
            pending_arm[p][tag].request = r;
          end
          presented[p] = r;
          presenting[p] = 1'b1;
        end
      end
      next_valid[p] = presenting[p];
      next_data[REQ_BITS*p +: REQ_BITS] = presenting[p] ? presented[p].data : '0;

      // Offers kept up through a main reset, with a new one after every transfer
      if (offer_in_reset && !rst_n) begin
        next_valid[p] = 1'b1;
        next_data[REQ_BITS*p +: REQ_BITS] = req_data[REQ_BITS*p +: REQ_BITS];
        if (req_valid[p] && req_ready[p]) begin
          automatic request_t r = make_arm(p, rand_range(0, SHARDS - 1), rand_range(1, 256),
                                           new_context(rand_range(0, PORTS - 1)), 1'b0);
          next_data[REQ_BITS*p +: REQ_BITS] = r.data;
        end
      end
    end
    req_valid <= next_valid;
    req_data <= next_data;

    // Expiry port readiness
    for (int q = 0; q < PORTS; q++) begin
      case (exp_mode[q])
        0: next_ready[q] = 1'b1;
        1: next_ready[q] = 1'b0;
        3: next_ready[q] = rand32() [1:0] == 2'b00;
        default: next_ready[q] = rand32() [0];
      endcase
    end
    exp_ready <= next_ready;

    // Missing responses
    if (judging && !in_main_reset) begin
      for (int p = 0; p < PORTS; p++) begin
        for (int t = 0; t < 32; t++) begin
          if (pending_arm[p][t].busy && pending_arm[p][t].accepted && cycle - pending_arm[p][t].accept_cycle > 600) begin
            fail($sformatf("port %0d tag %0d: no response 600 cycles after the arm was taken", p, t));
            pending_arm[p][t].busy = 1'b0;
          end
        end
      end
    end
  end

  // Ports closed in reset. rst rises at E1, the first clk edge after rst_n falls, so a request taken at E1
  // is in flight and lost with the reset, and one taken at E2 or later reached logic that was in reset.
  always @(negedge rst_n) begin
    reset_edge = 0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_edge++;
      for (int p = 0; p < PORTS; p++) begin
        if (judging && req_valid[p] && req_ready[p]) begin
          if (reset_edge == 1) begin
            taken_first_edge++;
          end else begin
            taken_later_edge++;
            fail($sformatf("port %0d took a request at E%0d after rst_n fell, with its logic in reset since E1",
                           p, reset_edge));
          end
        end
      end
    end
  end

  // Expiry window of the workload. It opens at the first event after the release and lasts 128 cycles, in
  // each of which every port must send. Sampled mid-cycle, a valid and ready pair is the transfer of the
  // next edge.
  bit window_armed = 1'b0;
  int window_left = 0;
  int window_events = 0;

  always @(negedge clk) begin
    if (window_armed && (exp_valid & exp_ready) != '0) begin
      window_armed = 1'b0;
      window_left = EXPIRY_WINDOW;
    end
    if (window_left > 0) begin
      if (exp_valid !== '1 || exp_ready !== '1) begin
        fail($sformatf("expiry window: exp_valid %02h exp_ready %02h in cycle %0d of %0d", exp_valid, exp_ready,
                       EXPIRY_WINDOW - window_left, EXPIRY_WINDOW));
      end
      window_events += $countones(exp_valid & exp_ready);
      window_left--;
    end
  end

  // APB master
  bit apb_judging = 1'b0;
  int apb_reset_fall = 0;

  always @(posedge pclk) begin
    if (apb_judging && !presetn && pcycle > apb_reset_fall + 2 && apb_pready !== 1'b0) begin
      fail("apb_pready high during the APB reset");
    end
  end

  // Phases are judged in the middle of each pclk cycle, where the bench's own drives and the bridge's outputs
  // are both settled whatever order the simulator runs the edge in
  always @(negedge pclk) begin
    if (apb_judging && presetn && apb_psel && !apb_penable && apb_pready === 1'b1) begin
      fail("apb_pready high in the setup phase");
    end
    if (apb_judging && presetn && !apb_psel && apb_pready === 1'b1) begin
      fail("apb_pready high with no transfer");
    end
  end

  task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] wdata,
                            output bit [31:0] rdata, output bit error, output bit done);
    int waited = 0;
    done = 1'b0;
    rdata = '0;
    error = 1'b0;
    @(posedge pclk);
    while (!presetn) begin
      @(posedge pclk);
    end
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= wdata;
    apb_start_cycle = cycle;
    @(posedge pclk);
    if (!presetn) begin
      apb_psel <= 1'b0;
      return;
    end
    apb_penable <= 1'b1;
    forever begin
      @(posedge pclk);
      if (!presetn) begin
        apb_psel <= 1'b0;
        apb_penable <= 1'b0;
        return;
      end
      if (apb_pready === 1'b1) begin
        break;
      end
      waited++;
      if (waited > 300) begin
        fail($sformatf("APB access to %03h not completed after 300 pclk cycles", address));
        apb_psel <= 1'b0;
        apb_penable <= 1'b0;
        return;
      end
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    done = 1'b1;
    apb_done_cycle = cycle;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    if (error && rdata !== '0) begin
      fail($sformatf("APB access to %03h failed with read data %08h, not zero", address, rdata));
    end
  endtask

  // Transfers back to back: apb_psel stays high from the first setup phase to the last access phase, and
  // each transfer must take at least one wait state
  typedef struct {
    bit write;
    bit [11:0] address;
    bit [31:0] wdata;
    bit expect_error;
    bit [31:0] expect_data;
  } apb_transfer_t;

  apb_transfer_t apb_burst_list[$];

  function automatic void apb_burst_reset();
    apb_burst_list.delete();
  endfunction

  function automatic void apb_burst_add(bit write, bit [11:0] address, bit [31:0] wdata, bit expect_error,
                                        bit [31:0] expect_data);
    apb_transfer_t transfer;
    transfer.write = write;
    transfer.address = address;
    transfer.wdata = wdata;
    transfer.expect_error = expect_error;
    transfer.expect_data = expect_data;
    apb_burst_list.push_back(transfer);
  endfunction

  task automatic apb_burst_run(string name);
    @(posedge pclk);
    foreach (apb_burst_list[i]) begin
      apb_transfer_t transfer = apb_burst_list[i];
      int waits = 0;
      apb_psel <= 1'b1;
      apb_penable <= 1'b0;
      apb_pwrite <= transfer.write;
      apb_paddr <= transfer.address;
      apb_pwdata <= transfer.wdata;
      @(posedge pclk);
      apb_penable <= 1'b1;
      @(posedge pclk);
      while (apb_pready !== 1'b1) begin
        waits++;
        if (waits > 300) begin
          fail($sformatf("%s: transfer %0d not completed after 300 pclk cycles", name, i));
          apb_psel <= 1'b0;
          apb_penable <= 1'b0;
          return;
        end
        @(posedge pclk);
      end
      if (waits == 0) begin
        fail($sformatf("%s: transfer %0d completed without a wait state", name, i));
      end
      if (apb_pslverr !== transfer.expect_error) begin
        fail($sformatf("%s: transfer %0d to %03h ended with pslverr %0d, expected %0d", name, i, transfer.address,
                       apb_pslverr, transfer.expect_error));
      end
      if (apb_pslverr === 1'b1 && apb_prdata !== '0) begin
        fail($sformatf("%s: transfer %0d failed with read data %08h, not zero", name, i, apb_prdata));
      end
      if (!transfer.write && !transfer.expect_error && apb_prdata !== transfer.expect_data) begin
        fail($sformatf("%s: read %0d of %03h gave %08h, expected %08h", name, i, transfer.address, apb_prdata,
                       transfer.expect_data));
      end
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic apb_write(input bit [11:0] address, input bit [31:0] wdata, input bit expect_error = 1'b0);
    bit [31:0] rdata;
    bit error;
    bit done;
    apb_access(1'b1, address, wdata, rdata, error, done);
    if (done && error != expect_error) begin
      fail($sformatf("APB write %08h to %03h: pslverr %0d, expected %0d", wdata, address, error, expect_error));
    end
  endtask

  task automatic apb_read(input bit [11:0] address, output bit [31:0] rdata);
    bit error;
    bit done;
    apb_access(1'b0, address, '0, rdata, error, done);
    if (done && error) begin
      fail($sformatf("APB read of %03h failed", address));
    end
  endtask

  task automatic apb_expect(input bit [11:0] address, input bit [31:0] value, input string name);
    bit [31:0] rdata;
    apb_read(address, rdata);
    if (rdata !== value) begin
      fail($sformatf("%s reads %0d (%08h), expected %0d", name, rdata, rdata, value));
    end
  endtask

  task automatic apb_expect_range(input bit [11:0] address, input int low, input int high, input string name);
    bit [31:0] rdata;
    apb_read(address, rdata);
    if (int'(rdata) < low || int'(rdata) > high) begin
      fail($sformatf("%s reads %0d, expected %0d..%0d", name, rdata, low, high));
    end
  endtask

  // Test steps
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic bit requests_idle();
    for (int p = 0; p < PORTS; p++) begin
      if (port_queue[p].size() > 0 || presenting[p]) begin
        return 1'b0;
      end
      for (int t = 0; t < 32; t++) begin
        if (pending_arm[p][t].busy) begin
          return 1'b0;
        end
      end
    end
    return 1'b1;
  endfunction

  task automatic wait_requests_idle();
    int waited = 0;
    while (!requests_idle()) begin
      @(negedge clk);
      waited++;
      if (waited > 5000) begin
        fail("requests not answered within 5000 cycles");
        return;
      end
    end
  endtask

  task automatic send(int port, request_t r);
    port_queue[port].push_back(r);
  endtask

  // Arm one timer and wait for its response
  task automatic arm_wait(input int port, input int shard, input int delay, input bit [39:0] event_context,
                          output result_t result);
    request_t r = make_arm(port, shard, delay, event_context, 1'b1);
    send(port, r);
    while (!results.exists(r.id)) begin
      @(negedge clk);
      if (!rst_n) begin
        result.status = -1;
        return;
      end
    end
    result = results[r.id];
  endtask

  // Wait until no tick boundary lies within the next margin cycles
  task automatic wait_clear_of_ticks(int margin);
    while (now_low(cycle) != now_high(cycle + margin)) begin
      @(negedge clk);
    end
  endtask

  // Ticks ahead that a deadline must lie for a run of arm_at calls to reach it, at about 20 cycles each
  function automatic int arm_lead(int arms);
    return 2 + (arms * 20 + tick_period - 1) / tick_period;
  endfunction

  // Arm a timer to fall due at tick deadline, with the delay taken from the current time
  task automatic arm_at(input int port, input int shard, input int deadline, input bit [39:0] event_context,
                        output result_t result);
    int delay;
    wait_clear_of_ticks(24);
    delay = deadline - now_low(cycle + 1);
    if (delay < 1 || delay > 256) begin
      fail($sformatf("bench: deadline %0d is out of reach at tick %0d", deadline, now_low(cycle)));
      delay = 1;
    end
    arm_wait(port, shard, delay, event_context, result);
    if (result.status == 0 && result.deadline != deadline) begin
      fail($sformatf("arm for tick %0d got deadline %0d", deadline, result.deadline));
    end
  endtask

  task automatic cancel_send(int port, bit [16:0] handle, bit [39:0] event_context);
    send(port, make_cancel(handle, event_context));
  endtask

  // Cancel at an exact acceptance cycle; the port must be ready then
  task automatic cancel_at_cycle(int port, bit [16:0] handle, bit [39:0] event_context, int at);
    while (cycle < at - 2) begin
      @(negedge clk);
    end
    send(port, make_cancel(handle, event_context));
  endtask

  task automatic wait_ready_status();
    bit [31:0] status;
    int polls = 0;
    do begin
      apb_read(REG_STATUS, status);
      polls++;
      if (polls > 100) begin
        fail("STATUS.READY not set");
        return;
      end
    end while (!status[0]);
  endtask

  // Set PRESCALE and the enables after a main reset, then find the tick phase
  task automatic bring_up(int prescale, int probe_shards = SHARDS);
    int setup_cycle;
    wait_ready_status();
    apb_write(REG_PRESCALE, prescale);
    @(posedge pclk);
    setup_cycle = cycle;
    requests_from = cycle;
    requests_off_from = NEVER;
    apb_write(REG_CTRL, 32'h3);
    tick_rebase(1, prescale, setup_cycle + prescale - 8, apb_done_cycle + prescale + 24);
    calibrate(probe_shards);
  endtask

  // Send one uncontended probe arm per cycle across the phase window of the next tick
  task automatic calibrate(int probe_shards = SHARDS);
    int k = now_high(cycle) + 1;
    int from = start_low(k) - 6;
    int last_cycle = start_high(k) + 6;
    int i = 0;
    while (cycle < from - 2) begin
      @(negedge clk);
    end
    while (cycle < last_cycle) begin
      int delay = 1 + (i % 8);
      send(i % PORTS, make_arm(i % PORTS, i % probe_shards, delay, new_context(rand_range(0, PORTS - 1)), 1'b1));
      i++;
      @(negedge clk);
    end
    wait_requests_idle();
    $display("cycle %0d: tick %0d seen from cycle %0d..%0d, PRESCALE %0d", cycle, k, start_low(k), start_high(k),
             tick_period);
  endtask

  // All timers due by now must have left; then the counters must match
  task automatic settle(int horizon = NEVER);
    int last = 0;
    wait_requests_idle();
    foreach (timers[h]) begin
      if (timers[h].deadline <= horizon) begin
        last = max2(last, timers[h].deadline);
      end
    end
    while (now_low(cycle) < last + 3) begin
      @(negedge clk);
    end
    wait_cycles(72);

    // A wheel that fell behind catches up later; wait until the east pins have been quiet for two ticks
    while (cycle - last_event_cycle < 2 * tick_period && now_low(cycle) < last + 300) begin
      @(negedge clk);
    end
    check_delivered();
  endtask

  function automatic void check_delivered();
    bit [16:0] dropped[$];
    foreach (timers[h]) begin
      timer_t t = timers[h];
      if (start_high(t.deadline + 2) + 64 < cycle) begin
        if (t.state == LIVE && !t.may_drop) begin
          fail($sformatf("timer %05h (deadline %0d, port %0d, context %010h) never expired",
                         h, t.deadline, t.port, t.user_context));
        end
        if (t.state == LIVE) begin
          lost_events++;
        end
        if (t.state == LIVE && t.may_drop) begin
          dropped.push_back(h);
        end
      end
    end
    foreach (dropped[i]) begin
      drop_low++;
      error_drop_low++;
      forget_timer(dropped[i]);
    end
    foreach (full_answers[i]) begin
      bit justified = 1'b0;
      for (int d = full_answers[i].low; d <= full_answers[i].high; d++) begin
        int key = shard_key(full_answers[i].home, d);
        if (number_mask.exists(key) && number_mask[key] == 16'hffff) begin
          justified = 1'b1;
        end
      end
      if (!justified) begin
        fail($sformatf("arm taken at cycle %0d answered full before shard %0d used all 16 migration numbers",
                       full_answers[i].cycle, full_answers[i].home));
      end
    end
    foreach (number_mask[key]) begin
      int mask = number_mask[key];
      if ((mask & (mask + 1)) != 0) begin
        fail($sformatf("shard %0d deadline %0d: migration numbers %04h not handed out in order",
                       key >> 24, key & 32'hffffff, mask));
      end
    end
  endfunction

  task automatic check_counters();
    int expiries_before;
    bit [31:0] error_bits;
    wait_cycles(32);
    apb_expect(REG_ARMS, count_arms, "ARMS");
    apb_expect(REG_MIGRATIONS, count_migrations, "MIGRATIONS");
    apb_expect(REG_CANCELS, count_cancels, "CANCELS");
    apb_expect(REG_RETRIES, count_retries, "RETRIES");
    apb_expect(REG_SEARCHES, count_searches, "SEARCHES");
    apb_expect_range(REG_MISSES, miss_low, miss_high, "MISSES");
    apb_expect_range(REG_DROPS, drop_low, drop_high, "DROPS");
    apb_expect_range(REG_LATE, 0, late_high, "LATE");
    expiries_before = count_expiries;
    apb_expect_range(REG_EXPIRIES, expiries_before, count_expiries + 8 * 24, "EXPIRIES");
    apb_read(REG_ERROR, error_bits);
    if (error_drop_low > 0 && !error_bits[0]) begin
      fail("ERROR.DROP clear after a drop");
    end
    if (error_drop_high == 0 && error_bits[0]) begin
      fail("ERROR.DROP set without a drop");
    end
    if (tomb_full_low > 0 && !error_bits[1]) begin
      fail("ERROR.TOMB_FULL clear after a cancel found both tombstones in use");
    end
    if (tomb_full_high == 0 && error_bits[1]) begin
      fail("ERROR.TOMB_FULL set although no cancel could find both tombstones in use");
    end
    if (error_bits[2]) begin
      fail("ERROR.OWED_SAT set");
    end
  endtask

  // Drops at the end of a run, once every timer armed is due. The bench's own count, DROPS and the events
  // that never left must equal what the scoreboard expects: the timers it put at risk that never left, zero if
  // it put none at risk. A timer at risk that was then cancelled may or may not have been dropped, and no pin
  // tells which, so each of those widens the figure that DROPS may read by one. The plusarg expected_drops
  // replaces the expected figure, to show that a wrong one fails.
  task automatic check_drops();
    bit [31:0] drops;
    int expected;
    int unsure = 0;
    settle();
    foreach (timers[h]) begin
      if (timers[h].may_drop && timers[h].state != LIVE) begin
        unsure++;
      end
    end
    expected = (drop_high == 0) ? 0 : drop_low;
    void'($value$plusargs("expected_drops=%d", expected));
    apb_read(REG_DROPS, drops);
    $display("cycle %0d: %0d migrants at risk, %0d of them cancelled, %0d dropped in the bench", cycle, drop_high,
             unsure, drop_low);
    $display("cycle %0d: DROPS %0d, %0d events never left, %0d expected", cycle, drops, lost_events, expected);
    if (drop_low != expected) begin
      fail($sformatf("the bench counted %0d dropped timers, the scoreboard expects %0d", drop_low, expected));
    end
    if (int'(drops) < expected || int'(drops) > expected + unsure) begin
      fail($sformatf("DROPS reads %0d, the scoreboard expects %0d%s", drops, expected,
                     unsure > 0 ? $sformatf(" to %0d", expected + unsure) : ""));
    end
    if (lost_events != expected) begin
      fail($sformatf("%0d events never left, the scoreboard expects %0d", lost_events, expected));
    end
  endtask

  // A case sized from the slot capacity checks that its load still fits WAYS
  function automatic void check_fit(string load, int count, int room);
    if (count > room) begin
      fail($sformatf("bench: %s come to %0d, but only %0d fit at WAYS = %0d", load, count, room, WAYS));
    end
  endfunction

  task automatic clear_errors();
    apb_write(REG_ERROR, 32'h7);
    apb_expect(REG_ERROR, 0, "ERROR after writing ones");
    error_drop_low = 0;
    error_drop_high = 0;
    tomb_full_low = 0;
    tomb_full_high = 0;
  endtask

  // Main reset from the bench side: the ports stop, and every timer armed so far is lost
  task automatic main_reset(real length_ns);
    rst_n = 1'b0;
    in_main_reset = 1'b1;
    reset_fall_cycle = cycle;
    requests_from = NEVER;
    requests_off_from = NEVER;
    clear_state();
    #(length_ns);
    rst_n = 1'b1;
    release_cycle = cycle;
    in_main_reset = 1'b0;
  endtask

  task automatic apb_reset(real length_ns);
    presetn = 1'b0;
    apb_reset_fall = pcycle;
    #(length_ns);
    presetn = 1'b1;
  endtask

  task automatic power_on();
    judging = 1'b0;
    apb_judging = 1'b0;
    rst_n = 1'b0;
    presetn = 1'b0;
    in_main_reset = 1'b1;
    clear_state();
    #(RESET_GRACE * clk_period_ns + 2.0);
    judging = 1'b1;
    apb_judging = 1'b1;
    reset_fall_cycle = cycle;
    #(60.0);
    presetn = 1'b1;
    #(clk_period_ns * 3.3);
    rst_n = 1'b1;
    release_cycle = cycle;
    in_main_reset = 1'b0;
  endtask

  // Smoke: registers, arms on every port and shard, a few cancels, counters
  task automatic test_smoke();
    result_t result;
    result_t armed[$];
    bit [31:0] value;
    bit error;
    bit done;

    power_on();
    apb_expect(REG_CTRL, 0, "CTRL after reset");
    apb_expect(REG_PRESCALE, 4096, "PRESCALE after reset");
    apb_expect(REG_TICK, 0, "TICK after reset");
    apb_expect(REG_OWED, 0, "OWED after reset");
    apb_expect(REG_ERROR, 0, "ERROR after reset");
    apb_expect(REG_ARMS, 0, "ARMS after reset");
    apb_expect(REG_EXPIRIES, 0, "EXPIRIES after reset");
    apb_access(1'b0, 12'h018, '0, value, error, done);
    if (!error) begin
      fail("read of the unlisted address 0x018 completed without pslverr");
    end
    apb_access(1'b1, 12'h044, 32'h5, value, error, done);
    if (!error) begin
      fail("write to the unlisted address 0x044 completed without pslverr");
    end
    apb_write(REG_PRESCALE, 63, 1'b1);
    apb_write(REG_PRESCALE, 4097, 1'b1);
    apb_expect(REG_PRESCALE, 4096, "PRESCALE after writes out of range");

    // Back-to-back transfers with apb_psel high between them: a write and a read of one register, a
    // refused write, and the register read again
    apb_burst_reset();
    apb_burst_add(1'b1, REG_PRESCALE, 1000, 1'b0, 0);
    apb_burst_add(1'b0, REG_PRESCALE, 0, 1'b0, 1000);
    apb_burst_add(1'b0, REG_CTRL, 0, 1'b0, 0);
    apb_burst_add(1'b1, 12'h018, 5, 1'b1, 0);
    apb_burst_add(1'b1, REG_PRESCALE, 4096, 1'b0, 0);
    apb_burst_add(1'b1, REG_PRESCALE, 20, 1'b1, 0);
    apb_burst_add(1'b0, REG_PRESCALE, 0, 1'b0, 4096);
    apb_burst_run("back-to-back");
    apb_access(1'b1, REG_TICK, 32'h5, value, error, done);
    apb_expect(REG_TICK, 0, "TICK after a write to a read-only register");
    bring_up(64);
    apb_expect(REG_CTRL, 3, "CTRL");
    apb_read(REG_STATUS, value);
    if (!value[0]) begin
      fail("STATUS.READY clear after bring-up");
    end

    // Several delays from every port to every shard and every expiry port
    for (int p = 0; p < PORTS; p++) begin
      for (int s = 0; s < SHARDS; s++) begin
        int delay = 1 + ((p * 5 + s * 3) % 12);
        send(p, make_arm(p, s, delay, new_context((p + s) % PORTS), 1'b1));
        wait_cycles(3);
      end
    end
    wait_requests_idle();

    // Direct cancels well ahead of their ticks
    for (int p = 0; p < PORTS; p++) begin
      arm_wait(p, p % SHARDS, 20 + p, new_context(7 - p), result);
      armed.push_back(result);
    end
    foreach (armed[i]) begin
      if (armed[i].status == 0 && i % 2 == 0) begin
        cancel_send(i % PORTS, armed[i].handle, armed[i].user_context);
      end
    end

    // Misses: a wrong context and a wrong lap
    cancel_send(3, armed[1].handle, armed[1].user_context ^ 40'h1);
    cancel_send(4, armed[1].handle ^ 17'h08000, armed[1].user_context);
    settle();
    check_counters();

    // REQ_EN cleared: the ports close within 4 cycles and take nothing
    apb_write(REG_CTRL, 32'h1);
    requests_off_from = apb_done_cycle;
    requests_from = NEVER;
    wait_cycles(5);
    for (int p = 0; p < PORTS; p++) begin
      send(p, make_arm(p, p % SHARDS, 3, new_context(p), 1'b0));
    end
    wait_cycles(200);
    requests_off_from = NEVER;
    @(posedge pclk);
    requests_from = cycle;
    apb_write(REG_CTRL, 32'h3);
    settle();

    // TICK_EN cleared: time stops, and resumes with a new PRESCALE
    begin
      bit [31:0] tick_before;
      bit [31:0] tick_after;
      int resume_start;
      int stop_start;
      int stop_done;
      int k;
      @(posedge pclk);
      stop_start = cycle;
      apb_write(REG_CTRL, 32'h2);
      stop_done = apb_done_cycle;
      wait_cycles(2 * tick_period);
      apb_read(REG_TICK, tick_before);
      wait_cycles(6 * tick_period);
      apb_read(REG_TICK, tick_after);
      if (tick_after != tick_before) begin
        fail($sformatf("TICK moved from %0d to %0d with TICK_EN clear", tick_before, tick_after));
      end
      if (int'(tick_before) < now_low(stop_start) || int'(tick_before) > now_high(stop_done + 8)) begin
        fail($sformatf("TICK reads %0d after TICK_EN was cleared, expected %0d..%0d", tick_before,
                       now_low(stop_start), now_high(stop_done + 8)));
      end
      tick_rebase(int'(tick_before) + 1, 300, NEVER, NEVER);
      apb_write(REG_PRESCALE, 300);
      @(posedge pclk);
      resume_start = cycle;
      apb_write(REG_CTRL, 32'h3);
      tick_rebase(int'(tick_before) + 1, 300, resume_start - 8, apb_done_cycle + 64 + 24);
      calibrate();

      // PRESCALE write inside a tick: the count in progress ends at 300, the next one takes 100
      wait_clear_of_ticks(150);
      k = now_high(cycle) + 1;
      apb_write(REG_PRESCALE, 100);
      if (apb_done_cycle + 8 >= start_low(k)) begin
        fail("bench: the PRESCALE write did not end inside the tick");
      end
      tick_rebase(k + 1, 100, start_low(k) + 100, start_high(k) + 100);
      calibrate();
      for (int p = 0; p < PORTS; p++) begin
        send(p, make_arm(p, (p + 1) % SHARDS, 1 + p % 3, new_context(p), 1'b1));
      end
      settle();
    end
    clear_errors();
    check_counters();
    check_drops();
  endtask

  // Workload: every port offers a request in every cycle, then the queues are filled and released
  task automatic test_workload();
    int start;
    int accepted_before;
    int window = 4096;
    int first;
    int per_tick = 4;
    int filled = QUEUE_EVENTS / per_tick;
    int backlog_ticks = filled + 8;
    int per_port_low = NEVER;
    bit [31:0] tick;
    bit [31:0] owed;
    bit [31:0] status;

    power_on();
    bring_up(64);
    contention_slack = 96;
    prompt_check = 1'b0;
    for (int q = 0; q < PORTS; q++) begin
      exp_mode[q] = 2;
    end

    traffic_cancel_percent = 35;
    traffic_short_percent = 25;
    traffic_on = 1'b1;
    wait_cycles(64);
    start = cycle;
    accepted_before = accepted_requests;
    wait_cycles(window);
    $display("FIGURE requests_per_kcycle %0d", (accepted_requests - accepted_before) * 1000 / (cycle - start));
    traffic_on = 1'b0;
    wait_requests_idle();

    // The traffic's timers leave first, so that the backlog alone decides what the queues hold
    for (int q = 0; q < PORTS; q++) begin
      exp_mode[q] = 0;
    end
    settle();

    // Backlog: four timers per port in every tick, with every port held. Ticks first to first+31 bring 128
    // events to each port, and one event of tick first+32 fills its queue behind the output register.
    check_fit("the backlog's timers of one tick in one shard", (per_tick * PORTS + SHARDS - 1) / SHARDS, WAYS);
    for (int q = 0; q < PORTS; q++) begin
      exp_mode[q] = 1;
    end
    wheel_prompt = 1'b0;
    first = now_high(cycle + 64) + 3;
    for (int d = 0; d < backlog_ticks; d++) begin
      for (int i = 0; i < per_tick * PORTS; i++) begin
        int p = i % PORTS;
        int delay;
        while (port_queue[p].size() > 2) begin
          @(negedge clk);
        end
        wait_clear_of_ticks(40);
        delay = first + d - now_low(cycle);
        send(p, make_arm(p, i % SHARDS, delay, new_context((i + d) % PORTS), 1'b0));
      end
    end
    wait_requests_idle();
    while (now_low(cycle) < first + backlog_ticks + 1) begin
      @(negedge clk);
    end
    wait_cycles(32);

    // Every tick up to first+31 has closed, so each port holds at least 128 events, and tick first+32 is
    // still open with the rest of its events and the owed ticks in the shards
    apb_read(REG_TICK, tick);
    apb_read(REG_OWED, owed);
    apb_read(REG_STATUS, status);
    if (int'(tick) != first + filled || !status[1] || owed == 0) begin
      fail($sformatf("TICK %0d OWED %0d OPEN %0d with every port held, expected tick %0d open and ticks owed",
                     tick, owed, status[1], first + filled));
    end

    // Release every port and count the events of the 128 cycles from the first that leaves
    window_events = 0;
    window_left = 0;
    window_armed = 1'b1;
    for (int q = 0; q < PORTS; q++) begin
      exp_mode[q] = 0;
    end
    while (window_armed || window_left > 0) begin
      @(negedge clk);
    end
    for (int q = 0; q < PORTS; q++) begin
      int remaining = 0;
      foreach (port_due[q][d]) begin
        if (d <= now_low(cycle)) begin
          remaining += port_due[q][d];
        end
      end
      per_port_low = min2(per_port_low, remaining);
    end
    if (per_port_low < 2) begin
      fail($sformatf("bench: a port had %0d events left after the window, so the shards held none", per_port_low));
    end
    $display("FIGURE expiries_per_kcycle %0d", window_events * 1000 / EXPIRY_WINDOW);
    wheel_prompt = 1'b1;
    settle(first + backlog_ticks + 2);
    check_counters();
  endtask

  // A port that must send in each of count cycles, from the first event that leaves it
  task automatic check_streak(int q, int count);
    int gaps = 0;
    @(negedge clk);
    while (!(exp_valid[q] && exp_ready[q])) begin
      @(negedge clk);
    end
    for (int n = 0; n < count; n++) begin
      if (!(exp_valid[q] && exp_ready[q])) begin
        gaps++;
        fail($sformatf("port %0d sent nothing in cycle %0d of %0d while backlogged", q, n, count));
      end
      @(negedge clk);
    end
    $display("cycle %0d: port %0d sent in %0d of %0d cycles", cycle, q, count - gaps, count);
  endtask

  // Owed ticks: a held port keeps a tick open while later ticks fall due
  task automatic test_owed();
    result_t result;
    result_t owed_timers[$];
    int closed = QUEUE_EVENTS / (SHARDS * WAYS);
    int first;
    int stuck_tick;
    bit [31:0] owed;
    bit [31:0] tick;

    power_on();
    bring_up(64);
    prompt_check = 1'b0;

    // Full slots in every shard for port 0, with port 0 held. Ticks first to first+closed-1 fit into its
    // queue, and two more ticks of timers stand behind them.
    check_fit("port 0's events of the ticks that must close", closed * SHARDS * WAYS, QUEUE_EVENTS + 1);
    if (closed < 1 || (closed + 1) * SHARDS * WAYS <= QUEUE_EVENTS + 1) begin
      fail($sformatf("bench: at WAYS = %0d tick %0d of the held port would close, and no tick stays open",
                     WAYS, closed + 1));
    end
    // An owed tick holds one timer a shard, and the arms while owed add at most two
    check_fit("timers of one owed tick in one shard", 1 + (PORTS - 1 + SHARDS - 1) / SHARDS, WAYS);
    exp_mode[0] = 1;
    first = now_high(cycle + 64) + 4;
    for (int d = 0; d < closed + 2; d++) begin
      for (int i = 0; i < SHARDS * WAYS; i++) begin
        int delay;
        wait_clear_of_ticks(32);
        delay = first + d - now_low(cycle);
        if (delay < 1) begin
          fail($sformatf("bench: tick %0d passed before its timers were sent", first + d));
          delay = 1;
        end
        send(i % PORTS, make_arm(i % PORTS, i % SHARDS, delay, new_context(0), 1'b0));
        @(negedge clk);
      end
    end

    // Timers on the other ports in ticks that will be owed
    for (int d = closed + 3; d < closed + 27; d += 3) begin
      for (int s = 0; s < SHARDS; s++) begin
        arm_at(1 + (s + d) % 7, s, first + d, new_context(1 + (s + d) % 7), result);
        owed_timers.push_back(result);
      end
    end
    wait_requests_idle();

    // The queue of port 0 fills with tick first+closed-1, so tick first+closed or the next stays open
    wheel_prompt = 1'b0;
    while (now_low(cycle) < first + closed + 8) begin
      @(negedge clk);
    end
    stuck_tick = first + closed + 1;
    opened_floor = first + closed - 1;
    opened_ceiling = stuck_tick;
    apb_read(REG_TICK, tick);
    apb_read(REG_OWED, owed);
    if (int'(tick) < opened_floor || int'(tick) > stuck_tick) begin
      fail($sformatf("TICK reads %0d while port 0 is held, expected %0d..%0d", tick, opened_floor, stuck_tick));
    end
    if (int'(owed) + int'(tick) < now_low(cycle) - 2 || int'(owed) + int'(tick) > now_high(cycle)) begin
      fail($sformatf("TICK %0d plus OWED %0d is not the current tick %0d", tick, owed, now_low(cycle)));
    end

    // Cancel every other timer of the owed ticks
    foreach (owed_timers[i]) begin
      if (owed_timers[i].status == 0 && i % 2 == 1) begin
        cancel_send(i % PORTS, owed_timers[i].handle, owed_timers[i].user_context);
      end
    end
    wait_requests_idle();

    // Arms while owed take the newest tick, or retry where owed plus delay passes 256
    for (int p = 1; p < PORTS; p++) begin
      arm_wait(p, p % SHARDS, 10, new_context(p), result);
      arm_wait(p, (p + 1) % SHARDS, 200, new_context(p), result);
      arm_wait(p, (p + 2) % SHARDS, 252, new_context(p), result);
      if (result.status != int'(STATUS_RETRY)) begin
        fail($sformatf("arm with delay 252 while at least %0d ticks are owed answered %0d, expected retry",
                       now_low(cycle) - stuck_tick, result.status));
      end
    end
    wait_requests_idle();

    // Release port 0. It sends in every cycle until tick first+closed has no events left for it: the queue's
    // 128, the one in the output register and the rest of the tick, which wait for the queue's SRAM to run
    // empty. Then the owed ticks open back to back.
    opened_ceiling = -1;
    exp_mode[0] = 0;
    check_streak(0, (closed + 1) * SHARDS * WAYS);
    while (now_low(cycle) < first + closed + 30) begin
      @(negedge clk);
    end
    wheel_prompt = 1'b1;
    apb_expect_range(REG_OWED, 0, 1, "OWED after the queue drained");
    settle(first + closed + 36);
    check_counters();
    held_queue_depth();
  endtask

  // A held port takes exactly 129 events, 128 in its queue and one at its pins. A tick holds at most
  // SHARDS * WAYS timers for one port, so the 129 fill whole ticks from first on and the rest go into the
  // last tick (48, 48 and 33 at 12 ways, four of 32 and one at 8). The one event of the tick after them, from
  // shard 0, must then wait in the merge stage with its tick open, while the next tick falls due with another.
  task automatic held_queue_depth();
    int per_tick = SHARDS * WAYS;
    int events = QUEUE_EVENTS + 1;
    int fill_ticks = (events + per_tick - 1) / per_tick;
    int first;
    int held;
    int sent_before;
    bit [31:0] tick;
    bit [31:0] owed;
    bit [31:0] status;

    sent_before = port_events[0];
    exp_mode[0] = 1;
    first = now_high(cycle + 64) + 4;
    held = first + fill_ticks;
    for (int d = 0; d < fill_ticks + 2; d++) begin
      int count = (d < fill_ticks) ? min2(per_tick, events - d * per_tick) : 1;
      for (int i = 0; i < count; i++) begin
        int delay;
        wait_clear_of_ticks(32);
        delay = first + d - now_low(cycle);
        send(i % PORTS, make_arm(i % PORTS, (d < fill_ticks) ? i % SHARDS : 0, delay, new_context(0), 1'b0));
        @(negedge clk);
      end
    end
    wait_requests_idle();

    wheel_prompt = 1'b0;
    opened_ceiling = held;
    while (now_low(cycle) < held + 3) begin
      @(negedge clk);
    end
    apb_read(REG_TICK, tick);
    apb_read(REG_OWED, owed);
    apb_read(REG_STATUS, status);
    if (int'(tick) != held || !status[1] || owed < 2) begin
      fail($sformatf("TICK %0d OWED %0d OPEN %0d with 129 events for the held port, expected tick %0d open",
                     tick, owed, status[1], held));
    end

    opened_ceiling = -1;
    exp_mode[0] = 0;
    wheel_prompt = 1'b1;
    settle(held + 1);
    $display("cycle %0d: port 0 held with %0d events in ticks %0d..%0d, tick %0d open with OWED %0d, %0d events sent",
             cycle, events, first, held - 1, held, owed, port_events[0] - sent_before);
    if (port_events[0] - sent_before != events + 2) begin
      fail($sformatf("port 0 sent %0d events of ticks %0d..%0d, expected %0d", port_events[0] - sent_before, first,
                     held + 1, events + 2));
    end
    check_counters();
  endtask

  // Migrations, tombstones and migration numbers
  task automatic test_migration();
    result_t result;
    result_t natives[$];
    result_t migrants[$];
    result_t guests[$];
    int dropped = MIG_NUMBERS - (WAYS - 3);
    int live = min2(3, WAYS - 4);
    int target;
    int previous;
    bit [31:0] value;

    power_on();
    bring_up(64);
    exact_ways = 1'b1;

    // Slot 15 of shard 0 full, then sixteen migrants and a refusal. Shard 1 holds three natives of its own,
    // so only migrants 0 to WAYS-4 find room there. Migration number 15 equals the slot, so a tombstone for
    // it must leave shard 1's natives alone.
    target = 15;
    for (int i = 0; i < 3; i++) begin
      arm_at(i, 1, target, new_context(i), result);
      guests.push_back(result);
    end
    for (int i = 0; i < WAYS; i++) begin
      arm_at(i % PORTS, 0, target, new_context(i % PORTS), result);
      natives.push_back(result);
      if (result.status != 0 || result.handle[14]) begin
        fail($sformatf("arm %0d into a free slot was not stored in its home shard", i));
      end
    end
    for (int i = 0; i < 16; i++) begin
      arm_at(i % PORTS, 0, target, new_context((i + 3) % PORTS), result);
      migrants.push_back(result);
      if (result.status != 0 || !result.handle[14] || int'(result.handle[3:0]) != i) begin
        fail($sformatf("arm into a full slot: status %0d handle %05h, expected migration number %0d",
                       result.status, result.handle, i));
      end
    end
    arm_at(5, 0, target, new_context(5), result);
    if (result.status != int'(STATUS_FULL)) begin
      fail($sformatf("seventeenth migrant of one slot answered %0d, expected full", result.status));
    end

    // Two cancels of dropped migrants take both tombstones, a third finds them in use
    wait_cycles(40);
    cancel_send(0, migrants[15].handle, migrants[15].user_context);
    wait_cycles(24);
    cancel_send(1, migrants[14].handle, migrants[14].user_context);
    wait_cycles(24);
    cancel_send(2, migrants[13].handle, migrants[13].user_context);
    miss_low++;
    tomb_full_low++;
    wait_cycles(24);

    // A live migrant cancelled with both tombstones in use, and a forwarded cancel naming a native
    cancel_send(3, migrants[live].handle, migrants[live].user_context);
    wait_cycles(24);
    send(4, make_cancel(migrants[15].handle, guests[0].user_context));
    wait_requests_idle();
    settle();
    apb_expect(REG_DROPS, dropped, $sformatf("DROPS after %0d migrants met a full slot", dropped));
    apb_expect(REG_MISSES, 2, "MISSES after the tombstone cases");
    check_counters();
    clear_errors();

    // One slot full in every shard, then two more arms each: every migrant meets a full slot
    target = now_high(cycle) + arm_lead(SHARDS * WAYS);
    for (int s = 0; s < SHARDS; s++) begin
      for (int i = 0; i < WAYS; i++) begin
        arm_at((s + i) % PORTS, s, target, new_context((s * 3 + i) % PORTS), result);
      end
    end
    wait_clear_of_ticks(40);
    for (int i = 0; i < 2; i++) begin
      for (int s = 0; s < SHARDS; s++) begin
        send((s * 2 + i) % PORTS, make_arm((s * 2 + i) % PORTS, s, target - now_low(cycle), new_context(s + i), 1'b0));
      end
    end
    wait_requests_idle();
    settle();
    apb_expect(REG_DROPS, dropped + 2 * SHARDS, "DROPS after a slot full in every shard");
    check_counters();
    clear_errors();

    // Several migrants of one slot, one cancelled; their contexts differ only in the top bits
    target = now_high(cycle) + arm_lead(WAYS + 3);
    previous = target;
    migrants.delete();
    for (int i = 0; i < WAYS; i++) begin
      arm_at(i, 2, target, new_context(i), result);
    end
    for (int i = 0; i < 3; i++) begin
      arm_at(i, 2, target, {3'(i + 1), 37'h15_5555_5555}, result);
      migrants.push_back(result);
    end
    cancel_send(6, migrants[1].handle, migrants[1].user_context);

    // Migrated and native cancels just before their tick: early ones must act, later ones are free
    target = max2(now_high(cycle) + arm_lead(WAYS + 6), previous + 2);
    natives.delete();
    migrants.delete();
    for (int i = 0; i < WAYS; i++) begin
      arm_at(i, 3, target, new_context(i), result);
      natives.push_back(result);
    end
    for (int i = 0; i < 6; i++) begin
      arm_at(i, 3, target, new_context(i), result);
      migrants.push_back(result);
    end
    wait_requests_idle();
    begin
      int due_edge = start_low(target);
      for (int i = 0; i < 6; i++) begin
        int at = due_edge - CANCEL_BOUND - 4 + i * 2;
        cancel_at_cycle(i, migrants[i].handle, migrants[i].user_context, at);
        cancel_at_cycle((i + 3) % PORTS, natives[i].handle, natives[i].user_context, at + 1);
      end
    end
    settle();
    check_counters();
    cancel_misses();
    tombstone_pair();
    tombstones_at_scan();
  endtask

  // Direct cancels that must miss: a wrong way or one past the last, a way that holds a migrated-in timer
  // of the same context, and every single-bit change of a stored context
  task automatic cancel_misses();
    result_t result;
    result_t natives[SHARDS][$];
    result_t guests[$];
    int target;
    int sent = 0;

    target = now_high(cycle) + arm_lead(4 * WAYS + 40);

    // Shard 1 leaves its two top ways to the migrants of shard 0, the other shards fill the slot
    for (int i = 0; i < WAYS - 2; i++) begin
      arm_at(i % PORTS, 1, target, new_context(i % PORTS), result);
      natives[1].push_back(result);
    end
    for (int s = 0; s < SHARDS; s++) begin
      for (int i = 0; i < WAYS && s != 1; i++) begin
        arm_at((s + i) % PORTS, s, target, new_context((s + i) % PORTS), result);
        natives[s].push_back(result);
      end
    end
    for (int i = 0; i < 2; i++) begin
      arm_at(i, 0, target, new_context(i + 2), result);
      if (result.status != 0 || !result.handle[14]) begin
        fail($sformatf("arm into a full slot answered %0d with handle %05h, expected a migration", result.status,
                       result.handle));
      end
      guests.push_back(result);
    end
    wait_requests_idle();

    foreach (guests[i]) begin
      cancel_send(i, handle_for(1'b0, 1, target, WAYS - 2 + i), guests[i].user_context);
    end
    // A cancel that reads the way leaves its entry at the bank's output for the next one, which names
    // another way with that entry's context
    for (int s = 0; s < SHARDS; s++) begin
      foreach (natives[s][i]) begin
        bit [16:0] handle = natives[s][i].handle;
        bit [39:0] user_context = natives[s][i].user_context;
        cancel_send((s + i) % PORTS, handle, user_context ^ 40'h80_0000_0000);
        cancel_send((s + i) % PORTS, {handle[16:4], handle[3:0] + 4'(s + 1)}, user_context);
      end
    end

    // Single-bit changes, shared out over the three full shards
    for (int b = 0; b < CONTEXT_BITS; b++) begin
      int s = (b % 3 == 0) ? 0 : b % 3 + 1;
      foreach (natives[s][i]) begin
        cancel_send(sent % PORTS, natives[s][i].handle, natives[s][i].user_context ^ (40'(1) << b));
        sent++;
      end
    end
    wait_requests_idle();
    if (cycle + CANCEL_BOUND > start_low(target)) begin
      fail($sformatf("bench: the cancels of tick %0d were taken too late", target));
    end
    settle();
    check_counters();
  endtask

  // Forwarded cancels of migrated timers that were never armed, which wait in the next shard as tombstones
  task automatic tombstone_send(int port, int home, int deadline, int number);
    cancel_send(port, handle_for(1'b1, home, deadline, number), new_context(port));
  endtask

  // Both tombstones of a slot in the next lap, then one in the slot 32 below in this lap, then a third
  // cancel for the first slot, which must find both entries in use
  task automatic tombstone_pair();
    int near;
    int far;

    clear_errors();
    while (((now_high(cycle) + 4) & 32) == 0) begin
      @(negedge clk);
    end
    near = now_high(cycle) + 4;
    far = near - 32 + SLOTS;
    tombstone_send(0, 0, far, 0);
    tombstone_send(0, 0, far, 1);
    tombstone_send(0, 0, near, 0);
    tombstone_send(0, 0, far, 2);
    miss_low++;
    tomb_full_low++;
    wait_requests_idle();
    check_counters();
    clear_errors();
  endtask

  // A scan that finds a forwarded cancel waiting holds it two cycles, so that its tombstone write falls in
  // the read of the cancel behind it. Each tick gets a burst of three: two that fill a fresh slot and one
  // for a slot already full, sent a cycle later in the tick than the burst before.
  task automatic tombstones_at_scan();
    int bursts = 16;
    int first;
    int full[2];

    clear_errors();
    first = now_high(cycle) + 3;
    full[0] = first + bursts + 4;
    full[1] = full[0] + 1;
    foreach (full[f]) begin
      tombstone_send(0, 0, full[f], 0);
      tombstone_send(0, 0, full[f], 1);
    end
    for (int k = 0; k < bursts; k++) begin
      while (cycle < start_low(first + k) - 12 + k) begin
        @(negedge clk);
      end
      tombstone_send(0, 0, full[1] + 1 + k, 0);
      tombstone_send(0, 0, full[1] + 1 + k, 1);
      tombstone_send(0, 0, full[k % 2], 2 + k / 2);
      miss_low++;
      tomb_full_low++;
    end
    wait_requests_idle();
    check_counters();
    clear_errors();
  endtask

  // Laps: arms around ticks with delays 1 and 256, and late cancels that must not touch the next lap
  task automatic test_laps();
    result_t result;
    result_t migrants[$];
    result_t native;
    result_t renewed;
    int target;
    int waited;

    power_on();
    bring_up(64);

    // Delay 1 and 256 arms in every cycle around three ticks
    contention_slack = 16;
    for (int k = 0; k < 3; k++) begin
      int next_tick = now_high(cycle) + 1;
      int from = start_low(next_tick) - 12;
      int last_cycle = start_high(next_tick) + 12;
      while (cycle < from) begin
        @(negedge clk);
      end
      for (int c = from; c <= last_cycle; c++) begin
        int i = c - from;
        send(i % 4, make_arm(i % 4, i % SHARDS, 1, new_context(i % PORTS), 1'b0));
        send(4 + i % 4, make_arm(4 + i % 4, (i + 2) % SHARDS, 256, new_context((i + 3) % PORTS), 1'b0));
        @(negedge clk);
      end
      wait_requests_idle();
      wait_cycles(2 * tick_period);
    end

    // Five migrants of one slot and a native. The first migrant and the native are cancelled after their
    // events left, the other migrants while the scan of their tick goes by.
    exact_ways = 1'b1;
    target = now_high(cycle) + 12;
    migrants.delete();
    for (int i = 0; i < WAYS; i++) begin
      arm_at(i, 1, target, new_context(i), result);
    end
    for (int i = 0; i < 5; i++) begin
      arm_at(i, 1, target, new_context(i + 2), result);
      migrants.push_back(result);
    end
    arm_at(1, 0, target + 1, new_context(3), native);
    wait_requests_idle();
    for (int i = 1; i < 5; i++) begin
      cancel_at_cycle(i, migrants[i].handle, migrants[i].user_context, start_low(target) - 9 + 3 * i);
    end
    waited = 0;
    while (timers.exists(migrants[0].handle) || timers.exists(native.handle)) begin
      @(negedge clk);
      waited++;
      if (waited > 40 * tick_period) begin
        fail("the timers of the late cancels never expired");
        break;
      end
    end
    wait_cycles(16);
    cancel_send(2, migrants[0].handle, migrants[0].user_context);
    wait_requests_idle();
    wait_cycles(32);

    // Next lap: the home slot fills again and five migrants take numbers 0 to 4, which no late cancel may drop
    for (int i = 0; i < WAYS; i++) begin
      arm_at(i, 1, target + 256, new_context(i), result);
    end
    for (int i = 0; i < 5; i++) begin
      arm_at(i, 1, target + 256, new_context(i + 4), renewed);
      if (renewed.status != 0 || !renewed.handle[14] || renewed.handle[3:0] != i) begin
        fail($sformatf("next-lap migrant got status %0d handle %05h, expected migration number %0d",
                       renewed.status, renewed.handle, i));
      end
    end

    // Next lap of the native: same context, same way; then the late cancel of the first lap
    arm_at(1, 0, target + 257, native.user_context, renewed);
    if (renewed.handle[3:0] != native.handle[3:0]) begin
      fail($sformatf("next-lap native took way %0d, the lowest free way is %0d", renewed.handle[3:0],
                     native.handle[3:0]));
    end
    cancel_send(3, native.handle, native.user_context);
    wait_requests_idle();
    settle();
    check_counters();

    // Third lap: from tick 512 on, deadline bit 9 is set in every tick that the wheel opens
    begin
      bit [31:0] tick;
      int asked;
      for (int p = 0; p < PORTS; p++) begin
        arm_at(p, p % SHARDS, 2 * SLOTS + p % 4, new_context(7 - p), result);
      end
      settle();
      asked = cycle;
      apb_read(REG_TICK, tick);
      if (int'(tick) < now_low(asked) - 1 || int'(tick) > now_high(apb_done_cycle) || tick < 2 * SLOTS + 3) begin
        fail($sformatf("TICK reads %0d after tick %0d, expected %0d..%0d", tick, 2 * SLOTS + 3, now_low(asked) - 1,
                       now_high(apb_done_cycle)));
      end
      check_counters();

      // Tombstones of lap 2: a third forwarded cancel of one slot finds both entries in use
      clear_errors();
      target = now_high(cycle) + 6;
      for (int n = 0; n < 3; n++) begin
        tombstone_send(0, 2, target, n);
      end
      miss_low++;
      tomb_full_low++;
      wait_requests_idle();
      check_counters();
    end
    check_drops();
  endtask

  // Fairness: seven ports send to one shard while the eighth stays idle, and round-robin keeps their counts
  // of taken requests within two of each other while every one of them still has a request to offer
  task automatic test_fairness();
    int per_port = 16;
    int spread;
    int sent = 0;
    bit all_busy;

    power_on();
    bring_up(64);
    contention_slack = 200;
    for (int s = 0; s < SHARDS; s++) begin
      for (int idle = 0; idle < PORTS; idle++) begin
        for (int p = 0; p < PORTS; p++) begin
          port_accepts[p] = 0;
          if (p != idle) begin
            for (int i = 0; i < per_port; i++) begin
              send(p, make_arm(p, s, 8 + sent % 240, new_context(rand_range(0, PORTS - 1)), 1'b0));
              sent++;
            end
          end
        end
        do begin
          @(negedge clk);
          all_busy = 1'b1;
          spread = 0;
          for (int p = 0; p < PORTS; p++) begin
            if (p != idle) begin
              all_busy &= presenting[p];
              for (int q = 0; q < PORTS; q++) begin
                if (q != idle) begin
                  spread = max2(spread, port_accepts[p] - port_accepts[q]);
                end
              end
            end
          end
          if (all_busy && spread > 2) begin
            fail($sformatf("shard %0d, port %0d idle: counts of taken requests differ by %0d: %p", s, idle, spread,
                           port_accepts));
            break;
          end
        end while (all_busy || port_accepts[(idle + 1) % PORTS] == 0);
        wait_requests_idle();
      end
    end
    settle();
    check_counters();
  endtask

  // Migrants held back by forwarded cancels. Shard 2 sends a migrated cancel whenever its ring output is
  // free, ahead of its own migrations, so a steady stream of them keeps the migrants of tick T and the marker
  // behind them in its injection queue. Tick T must stay open until they reach shard 3, while T+1 falls due.
  task automatic held_migrants();
    // Shard 2 forwards one cancel in four cycles, and the stream must outlast the reads of TICK and OWED
    int cancels = (2 * tick_period + 64) / 4;
    int slots = (cancels + WAYS - 1) / WAYS;
    int target;
    result_t result;
    result_t pool[$];
    request_t migrants[$];
    bit [31:0] tick;
    bit [31:0] owed;

    target = now_high(cycle) + arm_lead((2 * slots + 1) * WAYS);

    // Migrated timers of shard 2 in later slots, for the cancels
    for (int k = 0; k < slots; k++) begin
      for (int i = 0; i < 2 * WAYS; i++) begin
        arm_at(i % PORTS, 2, target + 4 + k, new_context(rand_range(0, PORTS - 1)), result);
        if (result.status == 0 && result.handle[14]) begin
          pool.push_back(result);
        end
      end
    end

    // Slot of tick T full in shard 2
    for (int i = 0; i < WAYS; i++) begin
      arm_at(i % PORTS, 2, target, new_context(rand_range(0, PORTS - 1)), result);
    end
    wait_requests_idle();

    // Three migrants of tick T and then the cancels, all from port 0, so that shard 2 takes them in this order
    check_fit("migrants of the held tick in shard 3", 3, WAYS);
    while (cycle < start_low(target) - 40) begin
      @(negedge clk);
    end
    prompt_check = 1'b0;
    wheel_prompt = 1'b0;
    for (int i = 0; i < 3; i++) begin
      request_t request = make_arm(0, 2, target - now_low(cycle), new_context(rand_range(0, PORTS - 1)), 1'b0);
      migrants.push_back(request);
      send(0, request);
    end
    foreach (pool[i]) begin
      send(0, make_cancel(pool[i].handle, pool[i].user_context));
    end

    // The last migrant is cancelled from port 1 once it is answered. The cancel overtakes it on the ring
    // and waits in shard 3 as a tombstone, which drops the migrant when it arrives.
    while (!results.exists(migrants[2].id)) begin
      @(negedge clk);
    end
    result = results[migrants[2].id];
    if (result.status != 0 || !result.handle[14]) begin
      fail($sformatf("held migrant answered %0d with handle %05h, expected a migration", result.status,
                     result.handle));
    end else begin
      send(1, make_cancel(result.handle, result.user_context));
    end

    // Tick T is still open after T+1 has fallen due
    while (cycle < start_high(target + 1) + 4) begin
      @(negedge clk);
    end
    apb_read(REG_TICK, tick);
    apb_read(REG_OWED, owed);
    if (int'(tick) != target || owed == 0) begin
      fail($sformatf("TICK %0d and OWED %0d while the migrants of tick %0d are held, expected tick %0d open",
                     tick, owed, target, target));
    end
    wait_requests_idle();
    settle();
    prompt_check = 1'b1;
    wheel_prompt = 1'b1;
  endtask

  // Late migrants: a full slot in two home shards, then arms of its deadline in the last cycles before the
  // tick, so that their migrants reach the next shard after it has scanned the slot
  task automatic test_late();
    int rounds = 8;
    int per_home = 6;
    int target;
    int held;
    int homes[2];
    int late_ids[$];
    int late_migrants = 0;
    bit [31:0] late_count;
    result_t result;

    // The probes leave shard 3 alone, so that it expires nothing before the held migrants
    power_on();
    bring_up(64, SHARDS - 1);
    held_migrants();

    // Three natives in each next shard leave room for the migrants that arrive before its scan
    check_fit("natives beside the late migrants in one shard", 3, WAYS - 1);
    for (int r = 0; r < rounds; r++) begin
      homes[0] = r % 2;
      homes[1] = r % 2 + 2;
      held = rand_range(0, PORTS - 1);
      target = now_high(cycle) + arm_lead(2 * WAYS + 6);

      // Home slots full, a few natives in the next shards
      foreach (homes[h]) begin
        for (int i = 0; i < WAYS; i++) begin
          arm_at((h + i) % PORTS, homes[h], target, new_context(rand_range(0, PORTS - 1)), result);
        end
        for (int i = 0; i < 3; i++) begin
          arm_at(i, (homes[h] + 1) % SHARDS, target, new_context(rand_range(0, PORTS - 1)), result);
        end
      end
      wait_requests_idle();

      // Hold the port of the late events so that they stack up in the late queues. The hold starts only
      // now because events of the tick before must still leave within the specification's bound.
      while (cycle < start_low(target) - 12) begin
        @(negedge clk);
      end
      exp_mode[held] = 1;
      for (int i = 0; i < per_home; i++) begin
        foreach (homes[h]) begin
          request_t request = make_arm((2 * i + h) % PORTS, homes[h], 1, new_context(held), 1'b0);
          late_ids.push_back(request.id);
          send((2 * i + h) % PORTS, request);
        end
        @(negedge clk);
      end
      wait_requests_idle();
      while (cycle < start_high(target) + 48) begin
        @(negedge clk);
      end
      exp_mode[held] = 0;
    end

    // Arms that reached their tick's slot went on the ring
    foreach (late_ids[i]) begin
      if (results.exists(late_ids[i]) && results[late_ids[i]].status == 0 && results[late_ids[i]].handle[14]) begin
        late_migrants++;
      end
    end
    settle();
    check_counters();
    apb_read(REG_LATE, late_count);
    $display("late run: %0d of %0d arms migrated, LATE %0d, at most %0d", late_migrants, late_ids.size(),
             late_count, late_high);
    if (late_migrants < rounds || late_count == 0) begin
      fail($sformatf("late run: %0d migrants near the tick and LATE %0d, expected late events", late_migrants,
                     late_count));
    end
  endtask

  // Port queues: every port held through two ticks of events, then released at a different offset to the
  // third tick's events in each round, so that new events meet the last reads out of the queue SRAM
  task automatic test_queues();
    int rounds = 40;
    // Each port takes at most an even share of a tick's slots, so no timer migrates (four to six a port at 12
    // ways, two to four at 8)
    int per_port = SHARDS * WAYS / PORTS - 2;
    int first;
    int tick;

    power_on();
    bring_up(64);
    contention_slack = 96;
    prompt_check = 1'b0;
    wheel_prompt = 1'b0;
    first = now_high(cycle + 64) + 6;
    fork
      begin
        for (int r = 0; r < rounds; r++) begin
          for (int d = 0; d < 3; d++) begin
            for (int p = 0; p < PORTS; p++) begin
              for (int i = 0; i < per_port + (p + r + d) % 3; i++) begin
                int delay;
                wait_clear_of_ticks(24);
                delay = first + 3 * r + d - now_low(cycle);
                if (delay < 1) begin
                  fail($sformatf("bench: tick %0d passed before its timers were sent", first + 3 * r + d));
                  delay = 1;
                end
                send(p, make_arm(p, (p + i) % SHARDS, delay, new_context(p), 1'b0));
              end
            end
            while (port_queue[0].size() > 8) begin
              @(negedge clk);
            end
          end
        end
      end
      begin
        for (int r = 0; r < rounds; r++) begin
          tick = first + 3 * r;
          while (cycle < start_low(tick) - 16) begin
            @(negedge clk);
          end
          for (int q = 0; q < PORTS; q++) begin
            exp_mode[q] = 1;
          end
          while (cycle < start_high(tick + 2) - 36 + (r * 7) % 40) begin
            @(negedge clk);
          end
          for (int q = 0; q < PORTS; q++) begin
            exp_mode[q] = (r % 4 == 0) ? 0 : 3;
          end
        end
      end
    join
    for (int q = 0; q < PORTS; q++) begin
      exp_mode[q] = 0;
    end
    wheel_prompt = 1'b1;
    settle();
    check_counters();
    check_drops();
  endtask

  // Main reset in mid-traffic and from a random start
  task automatic test_reset_main();
    bit [31:0] value;
    bit error;
    bit done;

    power_on();
    bring_up(64);
    contention_slack = 96;
    prompt_check = 1'b0;
    for (int round = 0; round < 3; round++) begin
      traffic_cancel_percent = 30;
      traffic_short_percent = 60;
      traffic_on = 1'b1;
      wait_cycles(rand_range(300, 1500));

      // Reset in mid-traffic, with an APB write during it, and in the first round three transfers back to
      // back with apb_psel high between them
      fork
        main_reset(200.0);
        begin
          #(5.0);
          if (round == 0) begin
            apb_burst_reset();
            apb_burst_add(1'b1, REG_PRESCALE, 100, 1'b1, 0);
            apb_burst_add(1'b0, REG_PRESCALE, 0, 1'b1, 0);
            apb_burst_add(1'b0, REG_ARMS, 0, 1'b1, 0);
            apb_burst_run("during a main reset");
            if (rst_n) begin
              fail("bench: the transfers during the main reset outlasted it");
            end
          end else begin
            apb_access(1'b1, REG_PRESCALE, 100, value, error, done);
            if (done && !error) begin
              fail("APB write during the main reset completed without pslverr");
            end
          end
        end
      join

      // A request offered in the first cycle after the reset is held
      send(0, make_arm(0, 0, 2, new_context(0), 1'b0));
      apb_access(1'b0, REG_PRESCALE, '0, value, error, done);
      if (done && !error && value != 4096) begin
        fail($sformatf("PRESCALE reads %0d after a main reset, expected 4096", value));
      end
      apb_expect(REG_ARMS, 0, "ARMS after a main reset");
      apb_expect(REG_EXPIRIES, 0, "EXPIRIES after a main reset");
      apb_expect(REG_CTRL, 0, "CTRL after a main reset");
      wait_cycles(100);
      if (!presenting[0]) begin
        fail("the request offered after the main reset was taken before REQ_EN was set");
      end
      bring_up(64);
      wait_requests_idle();
    end
    traffic_on = 1'b0;
    wait_requests_idle();
    settle(now_high(cycle) + 16);
    check_counters();
    check_drops();
  endtask

  // APB reset alone, in mid-traffic and in the middle of an access
  task automatic test_reset_apb();
    bit [31:0] value;
    bit error;
    bit done;

    power_on();
    bring_up(64);
    contention_slack = 96;
    prompt_check = 1'b0;
    traffic_cancel_percent = 30;
    traffic_short_percent = 80;
    traffic_on = 1'b1;
    for (int round = 0; round < 6; round++) begin
      wait_cycles(rand_range(100, 400));
      fork
        apb_access(round % 2, (round % 2) ? REG_PRESCALE : REG_ARMS, 64, value, error, done);
        begin
          #(pclk_period_ns * (1 + round % 3) + 1.0);
          apb_reset(40.0);
        end
      join

      // An access in the first pclk cycle after the reset ends
      apb_access(1'b0, REG_PRESCALE, '0, value, error, done);
      if (!done || error || value != 64) begin
        fail($sformatf("first access after the APB reset: done %0d pslverr %0d PRESCALE %0d", done, error, value));
      end
      apb_expect(REG_CTRL, 3, "CTRL after an APB reset");
    end
    traffic_on = 1'b0;
    wait_requests_idle();
    settle(now_high(cycle) + 16);
    check_counters();
    check_drops();
  endtask

  // Resets at their minimum length, alone and together, at every offset of an APB access
  task automatic test_reset_min();
    bit [31:0] value;
    bit error;
    bit done;
    int length;

    power_on();
    apb_write(REG_PRESCALE, 200);
    apb_expect(REG_PRESCALE, 200, "PRESCALE");
    length = apb_done_cycle - apb_start_cycle + 4;
    $display("cycle %0d: an APB read takes %0d cycles of clk", cycle, length);

    for (int offset = 0; offset <= length; offset++) begin
      for (int kind = 0; kind < 3; kind++) begin
        bit main = (kind != 1);
        bit apb = (kind != 0);
        bit [31:0] expected = main ? 4096 : 200;
        fork
          apb_access(offset % 2, REG_PRESCALE, 200, value, error, done);
          begin
            @(posedge apb_psel);
            repeat (offset) @(posedge clk);
            #(0.1);
            fork
              if (main) begin
                main_reset(40.0);
              end
              if (apb) begin
                apb_reset(40.0);
              end
            join
          end
        join

        // First access after the resets end
        apb_access(1'b0, REG_PRESCALE, '0, value, error, done);
        if (!done) begin
          fail($sformatf("offset %0d kind %0d: the access after the reset did not complete", offset, kind));
        end else if (!error && value != expected) begin
          fail($sformatf("offset %0d kind %0d: PRESCALE reads %0d, expected %0d", offset, kind, value, expected));
        end else if (error && !main) begin
          fail($sformatf("offset %0d kind %0d: the access after an APB reset failed", offset, kind));
        end
        if (main) begin
          apb_write(REG_PRESCALE, 200);
        end
      end
    end

    // The wheel still works
    bring_up(64);
    for (int p = 0; p < PORTS; p++) begin
      send(p, make_arm(p, p % SHARDS, 1 + p, new_context(p), 1'b0));
    end
    settle();
    check_counters();
    check_drops();
  endtask

  // Main resets at random points of the clk cycle while every port offers a request
  task automatic test_reset_ready();
    int resets = 12;

    power_on();
    bring_up(64);
    contention_slack = 96;
    prompt_check = 1'b0;
    traffic_cancel_percent = 30;
    traffic_short_percent = 80;
    offer_in_reset = 1'b1;
    for (int round = 0; round < resets; round++) begin
      traffic_on = 1'b1;
      wait_cycles(rand_range(100, 300));

      // rst_n falls between two edges of clk
      @(posedge clk);
      #(clk_period_ns * rand_range(1, 99) / 100.0);
      main_reset(40.0 + rand_range(0, 20));

      // The bridge learns that the main domain has left reset through a pclk synchroniser. Wait for it so
      // that the status polls of the bring-up end without pslverr.
      repeat (3) @(posedge pclk);
      bring_up(64);
    end
    offer_in_reset = 1'b0;

    // Traffic after the last reset
    traffic_on = 1'b1;
    wait_cycles(rand_range(100, 300));
    traffic_on = 1'b0;
    wait_requests_idle();
    $display("- %0d main resets, %0d requests taken outside them, %0d taken at E1, %0d at E2 or later", resets,
             accepted_requests, taken_first_edge, taken_later_edge);
    if (taken_first_edge + taken_later_edge == 0) begin
      fail("bench: no port was ready when rst_n fell, so the resets tested nothing");
    end
    settle(now_high(cycle) + 16);
    check_counters();
    check_drops();
  endtask

  function automatic void finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // Watchdog
  initial begin
    real limit_us = 400.0;
    void'($value$plusargs("limit_us=%f", limit_us));
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: %0.0f us of simulated time", limit_us));
    $display("BENCH FAIL");
    $finish;
  end

  task automatic run_test(string name);
    case (name)
      "smoke": test_smoke();
      "workload": test_workload();
      "owed": test_owed();
      "migration": test_migration();
      "laps": test_laps();
      "fairness": test_fairness();
      "queues": test_queues();
      "late": test_late();
      "reset_main": test_reset_main();
      "reset_apb": test_reset_apb();
      "reset_min": test_reset_min();
      "reset_ready": test_reset_ready();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  function automatic void seed_run(int unsigned run_seed);
    rng_state = 32'h9e37_79b9 ^ (run_seed * 32'h0100_0193);
    context_state = 64'h2545_f491_4f6c_dd1d ^ (64'(run_seed) << 32);
    contexts_used.delete();
    for (int q = 0; q < PORTS; q++) begin
      exp_mode[q] = 0;
    end
  endfunction

  initial begin
    string next_test;
    int unsigned next_seed;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    seed_run(seed);
    clear_state();
    run_test(test_name);

    // A second test in the same run, from its own seed and a power-on of its own, because the sign-off
    // takes at most 12 runs from a design file
    if ($value$plusargs("then=%s", next_test)) begin
      next_seed = seed;
      void'($value$plusargs("then_seed=%d", next_seed));
      test_name = next_test;
      seed_run(next_seed);
      run_test(next_test);
    end
    finish_run();
  end

endmodule
