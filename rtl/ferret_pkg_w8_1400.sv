// Package of the 8-way design at the 1.4 GHz speed grade: the derivative's package
package ferret_pkg;

  // Sizes
  parameter int WAYS = 8;
  parameter int SLOTS = 256;
  parameter int PORTS = 8;
  parameter int SHARDS = 4;
  parameter int TICK_BITS = 24;
  parameter int CONTEXT_BITS = 40;
  parameter int REQ_BITS = 96;
  parameter int RSP_BITS = 24;
  parameter int EVENT_BITS = 64;
  parameter int HANDLE_BITS = 17;
  parameter int TAG_BITS = 5;
  parameter int OWED_BITS = 16;
  parameter int MIG_NUMBERS = 16;
  parameter int SCAN_CHAINS = 7;

  // Request fields
  parameter int REQ_OP = 95;
  parameter int REQ_TAG_HI = 94;
  parameter int REQ_TAG_LO = 90;
  parameter int REQ_DELAY_HI = 89;
  parameter int REQ_DELAY_LO = 82;
  parameter int REQ_HANDLE_HI = 88;
  parameter int REQ_HANDLE_LO = 72;
  parameter int REQ_FLOW_HI = 71;
  parameter int REQ_FLOW_LO = 40;
  parameter int REQ_CONTEXT_HI = 39;
  parameter int REQ_CONTEXT_LO = 0;

  // Handle fields
  parameter int HANDLE_LAP_HI = 16;
  parameter int HANDLE_LAP_LO = 15;
  parameter int HANDLE_MIGRATED = 14;
  parameter int HANDLE_SHARD_HI = 13;
  parameter int HANDLE_SHARD_LO = 12;
  parameter int HANDLE_SLOT_HI = 11;
  parameter int HANDLE_SLOT_LO = 4;
  parameter int HANDLE_INDEX_HI = 3;
  parameter int HANDLE_INDEX_LO = 0;

  // Response fields and status codes
  parameter int RSP_TAG_HI = 23;
  parameter int RSP_TAG_LO = 19;
  parameter int RSP_STATUS_HI = 18;
  parameter int RSP_STATUS_LO = 17;
  parameter logic [1:0] STATUS_ARMED = 2'd0;
  parameter logic [1:0] STATUS_RETRY = 2'd1;
  parameter logic [1:0] STATUS_FULL = 2'd2;

  // Context bits that pick the expiry port
  parameter int CONTEXT_PORT_HI = 39;
  parameter int CONTEXT_PORT_LO = 37;

  // Shard event strobes
  parameter int STAT_ARMED = 0;
  parameter int STAT_MIGRATION = 1;
  parameter int STAT_CANCEL = 2;
  parameter int STAT_MISS = 3;
  parameter int STAT_DROP = 4;
  parameter int STAT_LATE = 5;
  parameter int STAT_SEARCH = 6;
  parameter int STAT_RETRY = 7;

  // Ring flits
  parameter int FLIT_BITS = 96;
  parameter int FLIT_KIND_HI = 95;
  parameter int FLIT_KIND_LO = 94;
  parameter logic [1:0] FLIT_MIGRATION = 2'd1;
  parameter logic [1:0] FLIT_CANCEL = 2'd2;
  parameter logic [1:0] FLIT_MARKER = 2'd3;
  parameter int FLIT_DEADLINE_HI = 87;
  parameter int FLIT_DEADLINE_LO = 64;
  parameter int FLIT_NUMBER_HI = 43;
  parameter int FLIT_NUMBER_LO = 40;
  parameter int FLIT_CONTEXT_HI = 39;
  parameter int FLIT_CONTEXT_LO = 0;

  // Status word
  parameter int STATUS_BITS = 32;
  parameter int COUNT_BITS = 5;
  parameter int TOMB_ENTRIES = 2;
  parameter int STATUS_VALID_LO = 0;
  parameter int STATUS_MIGIN_LO = WAYS;
  parameter int STATUS_COUNT_LO = 2 * WAYS;
  parameter int STATUS_TOMB_LO = 2 * WAYS + COUNT_BITS;
  parameter int STATUS_USED_BITS = STATUS_TOMB_LO + TOMB_ENTRIES;
  parameter int NUMBER_BITS = 4;
  parameter int LAP_BITS = 2;

  // Way entry: deadline above the context, with the migration number in
  // place of the deadline's low byte for a migrated-in timer
  parameter int ENTRY_BITS = 64;
  parameter int ENTRY_DEADLINE_LO = 40;
  parameter int ENTRY_LAP_LO = 48;

  // Tombstone entry
  parameter int TOMB_BITS = 34;
  parameter int TOMB_CONTEXT_BITS = 28;

endpackage
