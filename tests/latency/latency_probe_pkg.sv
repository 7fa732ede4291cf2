// Accesses to the shards' SRAMs, as the latency probe bench sees them
package latency_probe_pkg;

  typedef struct {
    int cycle;
    int shard;
    int kind;
    bit write;
    int address;
  } access_t;

  localparam int KIND_STATUS = 0;
  localparam int KIND_TOMBSTONE = 1;
  localparam int KIND_WAY = 2;

  access_t accesses[$];
  int cycle = 0;

  function automatic void note(string path, int kind, bit write, int address);
    access_t access;
    int at = -1;
    for (int i = 0; i + 7 < path.len(); i++) begin
      if (path.substr(i, i + 6) == "u_shard") begin
        at = i + 7;
      end
    end
    if (at < 0) begin
      return;
    end
    access.cycle = cycle;
    access.shard = path.getc(at) - "0";
    access.kind = kind;
    access.write = write;
    access.address = address;
    accesses.push_back(access);
  endfunction

endpackage
