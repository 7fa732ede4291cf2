// Merge and steer: up to 16 expiries a cycle from the four shard buses to the eight port queues.
// Each shard bus lands in one of two beat slots; the older occupied slot is the current one. In the first
// stage every port grants one pending lane of the current slots that asks for it, lowest shard and lane
// first, and only while its queue has room. The second stage multiplexes the granted events out to the
// queues, so a port queue sees at most one write a cycle.
module sequencer_merge_steer
  import ferret_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic [SHARDS-1:0]                    shard_exp_valid,
  output logic [SHARDS-1:0]                    shard_exp_ready,
  input  logic [SHARDS*LANES-1:0]              shard_exp_mask,
  input  logic [SHARDS*LANES*EVENT_BITS-1:0]   shard_exp_data,
  input  logic [PORTS-1:0]                     port_accept,
  output logic [PORTS-1:0]                     steer_valid,
  output logic [PORTS*EVENT_BITS-1:0]          steer_event,
  output logic                                 busy
);

  localparam int CANDIDATES = SHARDS * LANES;

  // Beat slots, two per shard
  logic [LANES-1:0]       slot_pending [SHARDS][2];
  logic [EVENT_BITS-1:0]  slot_event [SHARDS][2][LANES];
  logic [PORTS-1:0]       slot_port [SHARDS][2][LANES];
  logic [SHARDS-1:0]      current;
  logic [SHARDS-1:0]      occupied [2];
  logic [SHARDS-1:0]      take;
  logic [SHARDS-1:0]      target;
  logic [SHARDS-1:0]      load [2];

  // Grants
  logic [CANDIDATES-1:0]  pending;
  logic [PORTS-1:0]       lane_port [CANDIDATES];
  logic [CANDIDATES-1:0]  request [PORTS];
  logic [CANDIDATES-1:0]  grant [PORTS];
  logic [CANDIDATES-1:0]  lane_granted;
  logic [CANDIDATES-1:0]  lane_left;
  logic [SHARDS-1:0]      beat_done;

  // Second stage
  logic [CANDIDATES-1:0]  select [PORTS];
  logic [SHARDS-1:0]      select_slot;
  logic [EVENT_BITS-1:0]  granted_event [CANDIDATES];
  logic [EVENT_BITS-1:0]  steer_mux [PORTS];

  // Slot use, from registered state only
  always_comb begin
    for (int s = 0; s < SHARDS; s++) begin
      occupied[0][s] = |slot_pending[s][0];
      occupied[1][s] = |slot_pending[s][1];
      take[s] = shard_exp_valid[s] & shard_exp_ready[s];
      target[s] = current[s] ^ (current[s] ? occupied[1][s] : occupied[0][s]);
      load[0][s] = take[s] & ~target[s];
      load[1][s] = take[s] & target[s];
    end
  end

  // Lanes of the current slots
  always_comb begin
    for (int s = 0; s < SHARDS; s++) begin
      for (int l = 0; l < LANES; l++) begin
        pending[s*LANES + l] = slot_pending[s][current[s]][l];
        lane_port[s*LANES + l] = slot_port[s][current[s]][l];
      end
    end
  end

  // Port requests and fixed-priority grants
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      logic earlier;
      earlier = 1'b0;
      for (int i = 0; i < CANDIDATES; i++) begin
        request[p][i] = pending[i] & lane_port[i][p];
        grant[p][i] = request[p][i] & port_accept[p] & ~earlier;
        earlier = earlier | request[p][i];
      end
    end
  end

  always_comb begin
    lane_granted = '0;
    for (int p = 0; p < PORTS; p++) begin
      lane_granted = lane_granted | grant[p];
    end
  end

  assign lane_left = pending & ~lane_granted;

  always_comb begin
    for (int s = 0; s < SHARDS; s++) begin
      beat_done[s] = ~|lane_left[s*LANES +: LANES];
    end
  end

  // Slot control. Ready is dropped whenever both slots may be in use next cycle, without waiting for this
  // cycle's grants, which keeps the grant logic off the ready flop. A third beat in a row then waits a cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      current <= '0;
      shard_exp_ready <= '0;
      for (int s = 0; s < SHARDS; s++) begin
        slot_pending[s][0] <= '0;
        slot_pending[s][1] <= '0;
      end
    end else begin
      for (int s = 0; s < SHARDS; s++) begin
        shard_exp_ready[s] <= ~((occupied[0][s] | load[0][s]) & (occupied[1][s] | load[1][s]));
        if (occupied[current[s]][s] & beat_done[s] & (occupied[~current[s]][s] | load[~current[s]][s])) begin
          current[s] <= ~current[s];
        end
        for (int k = 0; k < 2; k++) begin
          if (load[k][s]) begin
            slot_pending[s][k] <= shard_exp_mask[s*LANES +: LANES];
          end else if (current[s] == 1'(k)) begin
            slot_pending[s][k] <= lane_left[s*LANES +: LANES];
          end
        end
      end
    end
  end

  // Cycles 4 and 5: beat slots, loaded straight from the shard buses
  always_ff @(posedge clk) begin
    for (int s = 0; s < SHARDS; s++) begin
      for (int k = 0; k < 2; k++) begin
        for (int l = 0; l < LANES; l++) begin
          if (load[k][s]) begin
            slot_event[s][k][l] <= shard_exp_data[(s*LANES + l)*EVENT_BITS +: EVENT_BITS];
            slot_port[s][k][l] <= PORTS'(1) << shard_exp_data[(s*LANES + l)*EVENT_BITS + CONTEXT_PORT_LO +: 3];
          end
        end
      end
    end
  end

  // Cycle 6: grants and the slot they came from
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int p = 0; p < PORTS; p++) begin
        select[p] <= '0;
      end
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        select[p] <= grant[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    select_slot <= current;
  end

  // Cycle 7: one event per port. A slot granted empty is not reloaded before the next edge, because the
  // other slot takes any beat that arrives meanwhile, so its data are still in place here.
  always_comb begin
    for (int s = 0; s < SHARDS; s++) begin
      for (int l = 0; l < LANES; l++) begin
        granted_event[s*LANES + l] = slot_event[s][select_slot[s]][l];
      end
    end
  end

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      steer_mux[p] = '0;
      for (int i = 0; i < CANDIDATES; i++) begin
        steer_mux[p] = steer_mux[p] | ({EVENT_BITS{select[p][i]}} & granted_event[i]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      steer_valid <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        steer_valid[p] <= |select[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      steer_event[p*EVENT_BITS +: EVENT_BITS] <= steer_mux[p];
    end
  end

  // Anything still between the shard buses and the queues
  always_comb begin
    busy = |steer_valid;
    for (int s = 0; s < SHARDS; s++) begin
      busy = busy | occupied[0][s] | occupied[1][s];
    end
    for (int p = 0; p < PORTS; p++) begin
      busy = busy | |select[p];
    end
  end

endmodule
