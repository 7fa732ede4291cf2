// Unit testbench of the expiry sequencer, with four behavioural shards and a scoreboard per east port
`timescale 1ns / 1ps

module expiry_sequencer_tb;
  import ferret_pkg::*;

  localparam int WATCHDOG_CYCLES = 200000;

  // The plan counts the shard output register as cycle 3 and the east output register as cycle 8 for the
  // first beat and 9 for the second. Sampled at the edge that takes the event, that is six edges after the
  // edge that loads the beat.
  localparam int EAST_LATENCY = 6;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #0.5 clk = ~clk;

  // DUT
  logic                        tick_due;
  logic                        tick_open;
  logic [TICK_BITS-1:0]        tick_value;
  logic [TICK_BITS-1:0]        tick_now;
  logic [OWED_BITS-1:0]        tick_owed;
  logic                        tick_is_open;
  logic [SHARDS-1:0]           shard_exp_valid;
  logic [SHARDS-1:0]           shard_exp_ready;
  logic [SHARDS*4-1:0]         shard_exp_mask;
  logic [SHARDS*256-1:0]       shard_exp_data;
  logic [SHARDS-1:0]           shard_scan_done;
  logic [SHARDS-1:0]           shard_ring_drained;
  logic [PORTS-1:0]            exp_valid;
  logic [PORTS-1:0]            exp_ready;
  logic [PORTS*EVENT_BITS-1:0] exp_data;
  logic [3:0]                  stat_expired;
  logic                        error_owed_sat;
  logic                        scan_out;

  expiry_sequencer dut (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .scan_in(1'b0),
    .scan_out(scan_out),
    .tick_due(tick_due),
    .shards_ready(1'b1),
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

  // Test controls
  int unsigned cycle = 0;
  int unsigned errors = 0;
  int          events_per_tick [SHARDS];
  int          port_mode = 0;          // 0 random, 1 fixed port, 2 lane k of shard s to port (s*4+k)%8
  int          fixed_port = 0;
  int          drain_delay = 2;
  int          ready_percent = 100;
  logic [PORTS-1:0] ready_hold = '0;   // ports held not ready

  // Scoreboard
  logic [TICK_BITS-1:0] expected [PORTS][logic [36:0]];
  logic [TICK_BITS-1:0] last_deadline [PORTS];
  int unsigned          offered_cycle [logic [36:0]];
  logic [36:0]          next_id = '0;
  int unsigned          sent_total = 0;
  int unsigned          received_total = 0;
  int unsigned          latency_max = 0;
  int unsigned          latency_min = 32'hFFFF_FFFF;
  int unsigned          expired_counted = 0;

  // Tick checks
  logic [TICK_BITS-1:0] opened_last = '0;
  int unsigned          opens = 0;
  int unsigned          owed_peak = 0;
  int unsigned          ready_low_cycles = 0;
  int unsigned          open_while_done = 0;
  int unsigned          saturations = 0;

  task automatic fail(input string message);
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    errors++;
  endtask

  // Behavioural shards: on each tick, offer that tick's events in beats of four, then report
  for (genvar s = 0; s < SHARDS; s++) begin : g_shard
    logic [63:0]          beat_event [$];
    int                   state = 0;
    int                   wait_count = 0;
    logic [TICK_BITS-1:0] tick = '0;

    always @(posedge clk) begin
      shard_scan_done[s] <= 1'b0;
      shard_ring_drained[s] <= 1'b0;
      if (rst) begin
        shard_exp_valid[s] <= 1'b0;
        state = 0;
      end else begin
        if (shard_exp_valid[s] && shard_exp_ready[s]) begin
          for (int l = 0; l < 4; l++) begin
            if (shard_exp_mask[s*4 + l]) begin
              void'(beat_event.pop_front());
            end
          end
          shard_exp_valid[s] <= 1'b0;
        end

        if (tick_open) begin
          if (state != 0) begin
            fail($sformatf("shard %0d got tick %0d before it reported the last one", s, tick_value));
          end
          tick = tick_value;
          for (int n = 0; n < events_per_tick[s]; n++) begin
            logic [2:0] port;
            case (port_mode)
              1: port = 3'(fixed_port);
              2: port = 3'((s * 4 + n) % PORTS);
              default: port = 3'($urandom_range(PORTS - 1));
            endcase
            beat_event.push_back({tick_value, port, next_id});
            expected[port][next_id] = tick_value;
            next_id = next_id + 1'b1;
            sent_total++;
          end
          state = 1;
        end else if (state == 1) begin
          if (beat_event.size() == 0 && !(shard_exp_valid[s] && !shard_exp_ready[s])) begin
            shard_scan_done[s] <= 1'b1;
            wait_count = drain_delay;
            state = 2;
          end else if (!shard_exp_valid[s] || shard_exp_ready[s]) begin
            logic [3:0] mask;
            int offset;
            // The beat just taken is already off the queue; offer the next one
            offset = 0;
            mask = '0;
            for (int l = 0; l < 4; l++) begin
              if (l < beat_event.size()) begin
                mask[l] = 1'b1;
                shard_exp_data[s*256 + l*64 +: 64] <= beat_event[l];
                offered_cycle[beat_event[l][36:0]] = cycle;
                offset++;
              end
            end
            if (offset != 0) begin
              shard_exp_valid[s] <= 1'b1;
              shard_exp_mask[s*4 +: 4] <= mask;
            end
          end
        end else if (state == 2) begin
          if (wait_count == 0) begin
            shard_ring_drained[s] <= 1'b1;
            state = 0;
          end else begin
            wait_count--;
          end
        end
      end
    end
  end

  // East ports: scoreboard, order by deadline and latency
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst) begin
      for (int q = 0; q < PORTS; q++) begin
        if (exp_valid[q] && exp_ready[q]) begin
          logic [63:0] event_word;
          logic [36:0] id;
          event_word = exp_data[q*64 +: 64];
          id = event_word[36:0];
          received_total++;
          if (event_word[39:37] != 3'(q)) begin
            fail($sformatf("event %0d left on port %0d but names port %0d", id, q, event_word[39:37]));
          end else if (!expected[q].exists(id)) begin
            fail($sformatf("event %0d on port %0d was not sent or left twice", id, q));
          end else begin
            if (expected[q][id] != event_word[63:40]) begin
              fail($sformatf("event %0d deadline %0d, sent with %0d", id, event_word[63:40], expected[q][id]));
            end
            expected[q].delete(id);
          end
          if (event_word[63:40] < last_deadline[q]) begin
            fail($sformatf("port %0d deadline %0d after %0d", q, event_word[63:40], last_deadline[q]));
          end
          last_deadline[q] = event_word[63:40];
          if (offered_cycle.exists(id)) begin
            if (cycle - offered_cycle[id] > latency_max) latency_max = cycle - offered_cycle[id];
            if (cycle - offered_cycle[id] < latency_min) latency_min = cycle - offered_cycle[id];
            offered_cycle.delete(id);
          end
        end
      end
      expired_counted <= expired_counted + stat_expired;
    end
  end

  // Ready per port
  always @(posedge clk) begin
    for (int q = 0; q < PORTS; q++) begin
      exp_ready[q] <= !ready_hold[q] && ($urandom_range(99) < ready_percent);
    end
  end

  // Tick control checks
  always @(posedge clk) begin
    if (!rst) begin
      if (tick_now != tick_value + TICK_BITS'(tick_owed)) begin
        fail($sformatf("tick_now %0d is not tick %0d plus owed %0d", tick_now, tick_value, tick_owed));
      end
      if (tick_open) begin
        opens++;
        if (tick_value != opened_last + 1'b1) begin
          fail($sformatf("opened tick %0d after %0d", tick_value, opened_last));
        end
        opened_last = tick_value;
      end
      if (tick_owed > owed_peak) owed_peak = tick_owed;
      if (!(&shard_exp_ready)) ready_low_cycles++;
      if (error_owed_sat) saturations++;
    end
  end

  task automatic ticks(input int count, input int spacing);
    for (int n = 0; n < count; n++) begin
      @(posedge clk);
      tick_due <= 1'b1;
      @(posedge clk);
      tick_due <= 1'b0;
      repeat (spacing) @(posedge clk);
    end
  endtask

  task automatic wait_idle(input int limit);
    int n;
    n = 0;
    while ((tick_owed != 0 || tick_is_open || outstanding() != 0) && n < limit) begin
      @(posedge clk);
      n++;
    end
    if (n >= limit) fail("sequencer did not go idle");
    repeat (10) @(posedge clk);
  endtask

  task automatic set_events(input int count);
    for (int s = 0; s < SHARDS; s++) events_per_tick[s] = count;
  endtask

  function automatic int unsigned outstanding();
    int unsigned total;
    total = 0;
    for (int q = 0; q < PORTS; q++) total += expected[q].num();
    return total;
  endfunction

  // Watchdog
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("BENCH FAIL watchdog at cycle %0d", cycle);
    $finish;
  end

  initial begin
    int unsigned full_cycles;
    int unsigned owed_before;

    tick_due = 1'b0;
    shard_exp_valid = '0;
    shard_exp_mask = '0;
    shard_exp_data = '0;
    shard_scan_done = '0;
    shard_ring_drained = '0;
    exp_ready = '0;
    for (int q = 0; q < PORTS; q++) last_deadline[q] = '0;
    set_events(0);
    repeat (8) @(posedge clk);
    rst <= 1'b0;
    repeat (8) @(posedge clk);

    // Latency: one event, then two beats from one shard with no port shared
    events_per_tick[0] = 1;
    port_mode = 1;
    fixed_port = 3;
    ticks(1, 40);
    if (latency_max != EAST_LATENCY) fail($sformatf("single event latency %0d", latency_max));
    events_per_tick[0] = 8;
    port_mode = 2;
    latency_max = 0;
    latency_min = 32'hFFFF_FFFF;
    ticks(1, 40);
    if (latency_max != EAST_LATENCY || latency_min != EAST_LATENCY) begin
      fail($sformatf("two-beat latency %0d to %0d", latency_min, latency_max));
    end
    $display("latency from shard output register to the taking edge: %0d", latency_max);
    wait_idle(1000);

    // Ticks open and close in order with random traffic and random ready
    port_mode = 0;
    ready_percent = 70;
    for (int n = 0; n < 30; n++) begin
      for (int s = 0; s < SHARDS; s++) events_per_tick[s] = $urandom_range(8);
      ticks(1, 60);
    end
    wait_idle(5000);
    if (opens != 32) fail($sformatf("%0d ticks opened, 32 due", opens));

    // Owed ticks: slow ring reports while ticks keep falling due
    drain_delay = 150;
    set_events(3);
    ticks(12, 10);
    if (owed_peak < 8) fail($sformatf("owed peaked at %0d with slow ring reports", owed_peak));
    $display("owed ticks peaked at %0d", owed_peak);
    drain_delay = 2;
    wait_idle(20000);
    if (opens != 44) fail($sformatf("%0d ticks opened, 44 due", opens));

    // A full queue stops the buses and keeps the tick open
    ready_percent = 100;
    ready_hold = 8'h01;
    port_mode = 1;
    fixed_port = 0;
    set_events(12);
    ready_low_cycles = 0;
    owed_before = opens;
    ticks(6, 80);
    if (ready_low_cycles < 100) fail($sformatf("bus held only %0d cycles by a full queue", ready_low_cycles));
    if (!tick_is_open) fail("tick closed while its events could not enter a queue");
    if (tick_owed == 0) fail("no ticks owed while a queue is full");
    $display("full queue: buses held %0d cycles, %0d owed, %0d events outstanding", ready_low_cycles, tick_owed,
             outstanding());

    // Released, port 0 sends in every cycle until the open tick has no events left for it: 128 from the
    // queue, one from the output register and the rest of the tick, whose arrivals wait meanwhile
    ready_hold = '0;
    @(posedge clk);
    while (!(exp_valid[0] && exp_ready[0])) @(posedge clk);
    for (int n = 0; n < 3 * SHARDS * 12; n++) begin
      if (!(exp_valid[0] && exp_ready[0])) begin
        fail($sformatf("backlogged port 0 sent nothing in cycle %0d after its release", n));
      end
      @(posedge clk);
    end
    wait_idle(20000);
    if (opens != owed_before + 6) fail("ticks lost behind a full queue");

    // Fill every queue with ticks still owed behind them, then expect eight events in every one of the 128
    // cycles from the first event after the release
    ready_hold = '1;
    port_mode = 2;
    set_events(8);
    ticks(40, 40);
    repeat (200) @(posedge clk);
    if (outstanding() < 8 * 130) fail($sformatf("only %0d events backlogged", outstanding()));
    if (!tick_is_open || tick_owed == 0) fail("no tick held in the shards behind the full queues");
    ready_hold = '0;
    full_cycles = 0;
    @(posedge clk);
    while (!(|(exp_valid & exp_ready))) @(posedge clk);
    for (int n = 0; n < 128; n++) begin
      if (&(exp_valid & exp_ready)) full_cycles++;
      @(posedge clk);
    end
    $display("all eight ports sent in %0d of 128 cycles", full_cycles);
    if (full_cycles != 128) fail("backlogged queues did not send eight events a cycle");
    wait_idle(5000);

    // Deadlines in order across owed ticks with a slow port
    ready_percent = 30;
    port_mode = 0;
    set_events(6);
    ticks(10, 5);
    wait_idle(40000);

    repeat (20) @(posedge clk);
    if (outstanding() != 0) fail($sformatf("%0d events never left", outstanding()));
    if (received_total != sent_total) fail($sformatf("%0d events sent, %0d received", sent_total, received_total));
    if (expired_counted != received_total) fail($sformatf("stat_expired counted %0d of %0d", expired_counted,
                                                          received_total));
    if (saturations != 0) fail("owed count saturated");
    $display("%0d events through %0d ticks", received_total, opens);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
