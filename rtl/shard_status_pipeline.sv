// Status pipeline of a wheel shard.
// Every access to a status word goes through here, the tick scan first, then ring flits, then requests.
// An operation reads its SRAMs at issue, registers the data a cycle later, decides in the next cycle and
// writes one cycle after that. We issue at least two cycles apart and never on a write edge, so at most one
// write is pending when an operation decides, and it is bypassed from the decision register.
module shard_status_pipeline
  import ferret_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  output logic                      clear_done,

  // Time
  input  logic [TICK_BITS-1:0]      tick_next,
  input  logic                      scan_pending,
  input  logic [TICK_BITS-1:0]      scan_tick,
  output logic                      scan_take,
  output logic [TICK_BITS-1:0]      tick_copy,
  input  logic                      ring_drained,

  // Head of the ring input queue
  input  logic                      ring_valid,
  input  logic [1:0]                ring_kind,
  input  logic [TICK_BITS-1:0]      ring_deadline,
  input  logic [NUMBER_BITS-1:0]    ring_number,
  input  logic [CONTEXT_BITS-1:0]   ring_context,
  output logic                      ring_take,

  // Head of the request queue, arms and direct cancels only
  input  logic                      req_valid,
  input  logic                      req_cancel,
  input  logic [TAG_BITS-1:0]       req_tag,
  input  logic [7:0]                req_delay_m1,
  input  logic [LAP_BITS-1:0]       req_lap,
  input  logic [7:0]                req_slot,
  input  logic [NUMBER_BITS-1:0]    req_index,
  input  logic [CONTEXT_BITS-1:0]   req_context,
  input  logic [2:0]                req_port,
  output logic                      req_take,

  // Room in the response and injection queues
  input  logic                      rsp_free1,
  input  logic                      rsp_free2,
  input  logic                      inject_free2,
  input  logic                      inject_free3,

  // Decision, valid in the cycle before the write edge
  output logic                      cmp_scan,
  output logic                      cmp_arm,
  output logic                      cmp_fcancel,
  output logic                      cmp_marker,
  output logic [TICK_BITS-1:0]      cmp_deadline,
  output logic [CONTEXT_BITS-1:0]   cmp_context,
  output logic [TAG_BITS-1:0]       cmp_tag,
  output logic [2:0]                cmp_port,
  output logic [NUMBER_BITS-1:0]    cmp_index,
  output logic                      cmp_arm_stored,
  output logic                      cmp_arm_migrated,
  output logic                      cmp_arm_refused,
  output logic                      cmp_arm_retry,
  output logic                      cmp_miss,
  output logic                      cmp_tomb_full,
  output logic                      cmp_insert_drop,
  output logic                      cmp_late,
  output logic [WAYS-1:0]           cmp_expire,
  output logic [WAYS*CONTEXT_BITS-1:0] cmp_expire_context,

  // SRAMs: one address for all, one write data per kind
  output logic [7:0]                sram_addr,
  output logic                      sram_we,
  output logic                      status_ce,
  output logic [STATUS_BITS-1:0]    status_wdata,
  input  logic [STATUS_BITS-1:0]    status_rdata,
  output logic [WAYS-1:0]           way_ce,
  output logic [ENTRY_BITS-1:0]     way_wdata,
  input  logic [WAYS*ENTRY_BITS-1:0] way_rdata,
  output logic [TOMB_ENTRIES-1:0]   tomb_ce,
  output logic [TOMB_BITS-1:0]      tomb_wdata,
  input  logic [TOMB_ENTRIES*TOMB_BITS-1:0] tomb_rdata
);

  // Status clear after reset
  logic [7:0] clear_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_count <= '0;
      clear_done <= 1'b0;
    end else if (!clear_done) begin
      clear_count <= clear_count + 1'b1;
      clear_done <= clear_count == 8'hff;
    end
  end

  // Stage registers
  logic                    s1_valid;
  logic                    s1_scan;
  logic                    s1_arm;
  logic                    s1_dcancel;
  logic                    s1_fcancel;
  logic                    s1_insert;
  logic                    s1_marker;
  logic [7:0]              s1_slot;
  logic [ENTRY_BITS-1:0]   s1_key;
  logic [NUMBER_BITS-1:0]  s1_index;
  logic [TAG_BITS-1:0]     s1_tag;
  logic [2:0]              s1_port;

  logic                    s2_valid;
  logic                    s2_scan;
  logic                    s2_arm;
  logic                    s2_dcancel;
  logic                    s2_fcancel;
  logic                    s2_insert;
  logic                    s2_marker;
  logic [7:0]              s2_slot;
  logic [ENTRY_BITS-1:0]   s2_key;
  logic [NUMBER_BITS-1:0]  s2_index;
  logic [TAG_BITS-1:0]     s2_tag;
  logic [2:0]              s2_port;
  logic                    s2_retry;
  logic                    s2_late;
  logic                    s2_undrained;
  logic                    s2_on_scan_tick;
  logic [3:0]              s2_live_lap;
  logic                    s2_tomb_kept;
  logic [WAYS-1:0]         s2_select;
  logic                    s2_hit;
  logic [WAYS-1:0]         s2_way_bypass;
  logic [TOMB_ENTRIES-1:0] s2_tomb_bypass;
  logic [STATUS_USED_BITS-1:0] s2_status;
  logic [WAYS*ENTRY_BITS-1:0] s2_ways;
  logic [TOMB_BITS-1:0]    s2_tomb [TOMB_ENTRIES];

  // Decision register, which is also the bypass source
  logic                    dec_valid;
  logic [7:0]              dec_slot;
  logic [STATUS_USED_BITS-1:0] dec_status;
  logic [ENTRY_BITS-1:0]   dec_entry;
  logic [WAYS-1:0]         dec_way_we;
  logic [TOMB_BITS-1:0]    dec_tomb;
  logic [TOMB_ENTRIES-1:0] dec_tomb_we;

  // Issue
  logic                    issue_open;
  logic                    req_room;
  logic                    ring_op;
  logic                    issue_read;
  logic [7:0]              arm_slot;
  logic [TICK_BITS-1:0]    arm_deadline;
  logic [7:0]              issue_slot;
  logic [ENTRY_BITS-1:0]   issue_key;
  logic [NUMBER_BITS-1:0]  issue_index;
  logic                    read_ways;
  logic                    read_tombs;
  logic [WAYS-1:0]         read_way;

  assign issue_open = clear_done & ~s1_valid & ~dec_valid;

  // An arm keeps a response entry and an injection entry free for itself and for the operation ahead of
  // it, and one injection entry more for the marker of the next scan, so the scan never waits.
  always_comb begin
    if (req_cancel) begin
      req_room = 1'b1;
    end else if (s2_valid & s2_arm) begin
      req_room = rsp_free2 & inject_free3;
    end else if (s2_valid & s2_scan) begin
      req_room = rsp_free1 & inject_free3;
    end else begin
      req_room = rsp_free1 & inject_free2;
    end
  end

  assign scan_take = issue_open & scan_pending;
  assign ring_take = issue_open & ~scan_pending & ring_valid;
  assign req_take = issue_open & ~scan_pending & ~ring_valid & req_valid & req_room;
  assign ring_op = ring_take & (ring_kind != FLIT_MARKER);
  assign issue_read = scan_take | ring_op | req_take;

  // The tick after now comes registered, which keeps the carry-in off the address path
  assign arm_deadline = tick_next + TICK_BITS'(req_delay_m1);
  assign arm_slot = tick_next[7:0] + req_delay_m1;

  always_comb begin
    issue_slot = req_cancel ? req_slot : arm_slot;
    issue_key = {{(TICK_BITS - LAP_BITS - 8){1'b0}}, req_lap, req_slot, req_context};
    issue_index = req_index;
    if (!req_cancel) begin
      issue_key = {arm_deadline, req_context};
    end
    if (scan_pending) begin
      issue_slot = scan_tick[7:0];
      issue_key = {scan_tick, {CONTEXT_BITS{1'b0}}};
    end else if (ring_valid) begin
      issue_slot = ring_deadline[7:0];
      issue_key = {ring_deadline[TICK_BITS-1:8], {(8 - NUMBER_BITS){1'b0}}, ring_number, ring_context};
      issue_index = ring_number;
    end
  end

  // Banks read by each kind of operation
  assign read_ways = scan_pending | (ring_valid & ring_kind == FLIT_CANCEL);
  assign read_tombs = scan_pending | ring_valid;

  always_comb begin
    for (int k = 0; k < WAYS; k++) begin
      read_way[k] = read_ways | (~ring_valid & req_cancel & req_index == NUMBER_BITS'(k));
    end
  end

  // Stage 1: the SRAMs are reading
  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= scan_take | ring_take | req_take;
    end
  end

  always_ff @(posedge clk) begin
    s1_scan <= scan_pending;
    s1_arm <= ~scan_pending & ~ring_valid & ~req_cancel;
    s1_dcancel <= ~scan_pending & ~ring_valid & req_cancel;
    s1_fcancel <= ~scan_pending & ring_valid & ring_kind == FLIT_CANCEL;
    s1_insert <= ~scan_pending & ring_valid & ring_kind == FLIT_MIGRATION;
    s1_marker <= ~scan_pending & ring_valid & ring_kind == FLIT_MARKER;
    s1_slot <= issue_slot;
    s1_key <= issue_key;
    s1_index <= issue_index;
    s1_tag <= req_tag;
    s1_port <= req_port;
  end

  // The scan moves the shard's tick copy as it issues, so later arms see it
  always_ff @(posedge clk) begin
    if (rst) begin
      tick_copy <= '0;
    end else if (scan_take) begin
      tick_copy <= scan_tick;
    end
  end

  // Last tick for which this station has drained the ring. Tombstones of that tick and older are void,
  // and we judge them by lap when read instead of clearing them at the drain.
  logic [9:0] drained_tick;

  always_ff @(posedge clk) begin
    if (rst) begin
      drained_tick <= '0;
    end else if (ring_drained) begin
      drained_tick <= tick_copy[9:0];
    end
  end

  // Stage 2: read data registered, read-phase checks against the tick copy and the drained tick
  logic [TICK_BITS-1:0] s1_deadline;
  logic [TICK_BITS-1:0] ahead;
  logic [3:0]           live_lap;
  logic                 s1_hit;

  assign s1_deadline = {s1_key[ENTRY_BITS-1:ENTRY_LAP_LO], s1_slot};
  assign ahead = s1_deadline - tick_copy;
  assign s1_hit = dec_valid & (s1_slot == dec_slot);

  // A deadline of this slot is still open at the station when it lies 1 to 257 ticks past the drained tick.
  // The top of that range is an arm of delay 256 taken after the home shard scanned the open tick, while
  // this station has not yet drained the tick before it.
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      logic [9:0] past_drain;
      past_drain = {2'(l), s1_slot} - drained_tick;
      live_lap[l] = (past_drain != '0) & (past_drain <= 10'(SLOTS + 1));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_scan <= s1_scan;
    s2_arm <= s1_arm;
    s2_dcancel <= s1_dcancel;
    s2_fcancel <= s1_fcancel;
    s2_insert <= s1_insert;
    s2_marker <= s1_marker;
    s2_slot <= s1_slot;
    s2_key <= s1_key;
    s2_index <= s1_index;
    s2_tag <= s1_tag;
    s2_port <= s1_port;
    s2_retry <= ahead > TICK_BITS'(SLOTS);
    s2_late <= (ahead == '0) | ahead[TICK_BITS-1];
    s2_undrained <= live_lap[s1_key[ENTRY_LAP_LO +: LAP_BITS]];
    s2_on_scan_tick <= s1_deadline[9:0] == tick_copy[9:0];
    s2_live_lap <= live_lap;
    s2_tomb_kept <= s1_arm | s1_dcancel;
    s2_hit <= s1_hit;
    s2_way_bypass <= {WAYS{s1_hit}} & dec_way_we;
    s2_tomb_bypass <= {TOMB_ENTRIES{s1_hit}} & dec_tomb_we;
    for (int k = 0; k < WAYS; k++) begin
      s2_select[k] <= ~s1_dcancel | (s1_index == NUMBER_BITS'(k));
    end
    s2_status <= status_rdata[STATUS_USED_BITS-1:0];
    s2_ways <= way_rdata;
    for (int j = 0; j < TOMB_ENTRIES; j++) begin
      s2_tomb[j] <= tomb_rdata[j*TOMB_BITS +: TOMB_BITS];
    end
  end

  // Current view of the slot, with the pending write bypassed
  logic [STATUS_USED_BITS-1:0] current;
  logic [WAYS-1:0]        valid;
  logic [WAYS-1:0]        migin;
  logic [COUNT_BITS-1:0]  count;
  logic [TOMB_ENTRIES-1:0] tomb_used;
  logic [TOMB_BITS-1:0]   tomb [TOMB_ENTRIES];

  assign current = s2_hit ? dec_status : s2_status;
  assign valid = current[STATUS_VALID_LO +: WAYS];
  assign migin = current[STATUS_MIGIN_LO +: WAYS];
  assign count = current[STATUS_COUNT_LO +: COUNT_BITS];
  assign tomb_used = current[STATUS_TOMB_LO +: TOMB_ENTRIES];

  always_comb begin
    for (int j = 0; j < TOMB_ENTRIES; j++) begin
      tomb[j] = s2_tomb_bypass[j] ? dec_tomb : s2_tomb[j];
    end
  end

  // Way compare: scan against the tick, cancels against lap, number and context
  logic [WAYS-1:0] equal;

  shard_way_compare u_way_compare (
    .scan(s2_scan),
    .forwarded(s2_fcancel),
    .key(s2_key),
    .way_bypass(s2_way_bypass),
    .bypass_entry(dec_entry),
    .way_entry(s2_ways),
    .equal(equal)
  );

  logic [WAYS-1:0] wanted;
  logic [WAYS-1:0] clear;
  logic            found;

  assign wanted = ({WAYS{s2_scan}})
                | ({WAYS{s2_dcancel}} & ~migin & s2_select)
                | ({WAYS{s2_fcancel}} & migin);
  assign clear = valid & equal & wanted;
  assign found = |clear;

  // Migrated-in ways that the last scan expired. Their entries stay in the way banks until the way is
  // set again, so a forwarded cancel that comes after the scan can tell a delivered timer, which counts a
  // miss, from one still on the ring, which waits as a tombstone.
  logic [WAYS-1:0] scan_expired;
  logic [WAYS-1:0] set;
  logic            delivered;

  always_ff @(posedge clk) begin
    if (rst) begin
      scan_expired <= '0;
    end else if (s2_valid && s2_scan) begin
      scan_expired <= clear & migin;
    end else if (s2_valid && s2_slot == tick_copy[7:0]) begin
      scan_expired <= scan_expired & ~set;
    end
  end

  assign delivered = s2_fcancel & s2_on_scan_tick & (|(equal & scan_expired));

  // Lowest free way
  logic [WAYS-1:0]        free_way;
  logic [WAYS-1:0]        lower_free;
  logic                   any_free;
  logic [NUMBER_BITS-1:0] free_index;

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int k = 0; k < WAYS; k++) begin
      lower_free[k] = seen;
      seen = seen | ~valid[k];
    end
    free_way = ~valid & ~lower_free;
    any_free = |(~valid);
    free_index = '0;
    for (int k = 0; k < WAYS; k++) begin
      free_index = free_index | (free_way[k] ? NUMBER_BITS'(k) : '0);
    end
  end

  // Tombstones. Arms and direct cancels don't read the tombstone banks, so they keep the used bits as
  // they are. Every other write drops the entries that have gone void.
  logic [TOMB_BITS-1:0]    tomb_key;
  logic [TOMB_ENTRIES-1:0] tomb_live;
  logic [TOMB_ENTRIES-1:0] tomb_match;
  logic [TOMB_ENTRIES-1:0] tomb_free;

  assign tomb_key = {s2_key[ENTRY_DEADLINE_LO +: NUMBER_BITS], s2_key[ENTRY_LAP_LO +: LAP_BITS],
                     s2_key[TOMB_CONTEXT_BITS-1:0]};

  always_comb begin
    for (int j = 0; j < TOMB_ENTRIES; j++) begin
      tomb_live[j] = tomb_used[j] & (s2_tomb_kept | s2_live_lap[tomb[j][TOMB_CONTEXT_BITS +: LAP_BITS]]);
      tomb_match[j] = tomb_live[j] & (tomb[j] == tomb_key);
    end
    tomb_free[0] = ~tomb_live[0];
    tomb_free[1] = tomb_live[0] & ~tomb_live[1];
  end

  // Outcome of each kind
  logic arm_go;
  logic arm_store;
  logic arm_migrate;
  logic insert_go;
  logic insert_consume;
  logic insert_store;
  logic tomb_write;

  assign arm_go = s2_arm & ~s2_retry;
  assign arm_store = arm_go & any_free;
  assign arm_migrate = arm_go & ~any_free & ~count[COUNT_BITS-1];
  assign insert_go = s2_insert & ~(|tomb_match);
  assign insert_consume = s2_insert & (|tomb_match);
  assign insert_store = insert_go & ~s2_late & any_free;
  assign tomb_write = s2_fcancel & ~found & ~delivered & s2_undrained & (|tomb_free);
  assign set = {WAYS{arm_store | insert_store}} & free_way;

  // New status word
  logic [STATUS_USED_BITS-1:0] next_status;
  logic [TOMB_ENTRIES-1:0] next_tomb_used;
  logic [COUNT_BITS-1:0]   next_count;

  always_comb begin
    next_tomb_used = tomb_live;
    if (tomb_write) begin
      next_tomb_used = tomb_live | tomb_free;
    end else if (insert_consume) begin
      next_tomb_used = tomb_live & ~tomb_match;
    end
    next_count = s2_scan ? '0 : count + COUNT_BITS'(arm_migrate);
    next_status = '0;
    next_status[STATUS_VALID_LO +: WAYS] = (valid & ~clear) | set;
    next_status[STATUS_MIGIN_LO +: WAYS] = (migin & ~clear & ~set) | ({WAYS{insert_store}} & set);
    next_status[STATUS_COUNT_LO +: COUNT_BITS] = next_count;
    next_status[STATUS_TOMB_LO +: TOMB_ENTRIES] = next_tomb_used;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dec_valid <= 1'b0;
    end else begin
      dec_valid <= s2_valid & ~s2_marker;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      dec_slot <= s2_slot;
      dec_status <= next_status;
      dec_entry <= s2_key;
      dec_way_we <= set;
      dec_tomb <= tomb_key;
      dec_tomb_we <= {TOMB_ENTRIES{tomb_write}} & tomb_free;
    end
  end

  // Decision for the other units
  always_comb begin
    cmp_scan = s2_valid & s2_scan;
    cmp_arm = s2_valid & s2_arm;
    cmp_fcancel = s2_valid & s2_fcancel;
    cmp_marker = s2_valid & s2_marker;
    cmp_deadline = {s2_key[ENTRY_BITS-1:ENTRY_LAP_LO], s2_slot};
    cmp_context = s2_key[CONTEXT_BITS-1:0];
    cmp_tag = s2_tag;
    cmp_port = s2_port;
    cmp_index = arm_store ? free_index : count[NUMBER_BITS-1:0];
    if (!s2_arm) begin
      cmp_index = s2_index;
    end
    cmp_arm_stored = cmp_arm & arm_store;
    cmp_arm_migrated = cmp_arm & arm_migrate;
    cmp_arm_retry = s2_retry;
    cmp_arm_refused = cmp_arm & ~arm_store & ~arm_migrate;
    cmp_miss = s2_valid & ((s2_dcancel & ~found) | (s2_fcancel & ~found & ~tomb_write));
    cmp_tomb_full = cmp_fcancel & ~found & ~delivered & s2_undrained & ~(|tomb_free);
    cmp_insert_drop = s2_valid & insert_go & ~s2_late & ~any_free;
    cmp_late = s2_valid & insert_go & s2_late;
    cmp_expire = {WAYS{cmp_scan}} & clear;
    for (int k = 0; k < WAYS; k++) begin
      cmp_expire_context[k*CONTEXT_BITS +: CONTEXT_BITS] =
        s2_way_bypass[k] ? dec_entry[CONTEXT_BITS-1:0] : s2_ways[k*ENTRY_BITS +: CONTEXT_BITS];
    end
  end

  // SRAM pins: the clear, else the pending write, else the issuing read
  always_comb begin
    sram_addr = dec_valid ? dec_slot : issue_slot;
    sram_we = dec_valid;
    status_ce = dec_valid | issue_read;
    status_wdata = STATUS_BITS'(dec_status);
    way_ce = dec_valid ? dec_way_we : ({WAYS{issue_read}} & read_way);
    way_wdata = dec_entry;
    tomb_ce = dec_valid ? dec_tomb_we : {TOMB_ENTRIES{issue_read & read_tombs}};
    tomb_wdata = dec_tomb;
    if (!clear_done) begin
      sram_addr = clear_count;
      sram_we = 1'b1;
      status_ce = 1'b1;
      status_wdata = '0;
      way_ce = '0;
      tomb_ce = '0;
    end
  end

  // Checks wait for a first reset, since any state is legal before it
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_on <= 1'b1;
    end
  end

  // A migrated timer can arrive late only for the tick this shard has just scanned
  always_ff @(posedge clk) begin
    if (!rst && checks_on && s2_valid && s2_insert && s2_late) begin
      assert (cmp_deadline == tick_copy);
    end
  end

endmodule
