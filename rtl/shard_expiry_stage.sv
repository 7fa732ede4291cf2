// Expiry stage: holds the scanned slot's expiries and sends them four to a beat, then any late expiries.
// A beat leaves the holding register or the late queue when the skid register is empty, and goes to the
// output register if the sequencer takes the current beat, else to the skid register. So exp_ready only
// steers the output and skid registers, and the holding register and late queue see a registered ready.
module shard_expiry_stage
  import ferret_pkg::*;
#(
  // Ring flits are never held back, so the queue must take every late migrant of one tick, at most one
  // for each migration number of the slot
  parameter int LATE_DEPTH = MIG_NUMBERS
) (
  input  logic                          clk,
  input  logic                          rst,

  // From the scan decision
  input  logic                          scan_decided,
  input  logic [WAYS-1:0]               expire,
  input  logic [WAYS*CONTEXT_BITS-1:0]  expire_context,
  input  logic [TICK_BITS-1:0]          scan_tick,

  // Late expiries from the ring station
  input  logic                          late_push,
  input  logic [CONTEXT_BITS-1:0]       late_context,
  input  logic [TICK_BITS-1:0]          tick_copy,
  output logic                          late_idle,

  // Bus to the sequencer
  output logic                          exp_valid,
  input  logic                          exp_ready,
  output logic [3:0]                    exp_mask,
  output logic [4*EVENT_BITS-1:0]       exp_data,
  output logic                          scan_done
);

  localparam int LANES = 4;
  localparam int BEATS = (WAYS + LANES - 1) / LANES;
  localparam int SPAN = BEATS * LANES;

  // Holding register of the scanned slot
  logic [SPAN-1:0]              remaining;
  logic [CONTEXT_BITS-1:0]      held_context [SPAN];
  logic [TICK_BITS-1:0]         held_tick;
  logic                         scan_active;

  // Output and skid registers
  logic                         out_late;
  logic                         load;
  logic                         take;
  logic                         offer;
  logic                         skid_valid;
  logic                         skid_late;
  logic [3:0]                   skid_mask;
  logic [4*EVENT_BITS-1:0]      skid_data;
  logic [3:0]                   next_mask;
  logic [4*EVENT_BITS-1:0]      next_data;
  logic [BEATS-1:0]             beat_ready;
  logic [BEATS-1:0]             beat_first;
  logic                         beat_any;
  logic [LANES-1:0]             beat_mask;
  logic [CONTEXT_BITS-1:0]      beat_context [LANES];

  // Late queue
  logic [LATE_DEPTH-1:0]        late_used;
  logic [CONTEXT_BITS-1:0]      late_head;
  logic                         late_pop;

  shard_queue #(
    .WIDTH(CONTEXT_BITS),
    .DEPTH(LATE_DEPTH)
  ) u_late_queue (
    .clk(clk),
    .rst(rst),
    .push(late_push),
    .push_data(late_context),
    .pop(late_pop),
    .used(late_used),
    .head(late_head)
  );

  // Lowest beat that still has expiries
  always_comb begin
    for (int b = 0; b < BEATS; b++) begin
      beat_ready[b] = |remaining[b*LANES +: LANES];
    end
    beat_first[0] = beat_ready[0];
    for (int b = 1; b < BEATS; b++) begin
      beat_first[b] = beat_ready[b] & ~|(beat_ready & BEATS'((1 << b) - 1));
    end
    beat_any = |beat_ready;
    beat_mask = '0;
    for (int l = 0; l < LANES; l++) begin
      beat_context[l] = '0;
    end
    for (int b = 0; b < BEATS; b++) begin
      beat_mask = beat_mask | ({LANES{beat_first[b]}} & remaining[b*LANES +: LANES]);
      for (int l = 0; l < LANES; l++) begin
        beat_context[l] = beat_context[l] | ({CONTEXT_BITS{beat_first[b]}} & held_context[b*LANES + l]);
      end
    end
  end

  assign load = ~exp_valid | exp_ready;
  assign take = ~skid_valid;
  assign offer = beat_any | late_used[0];
  assign late_pop = take & ~beat_any & late_used[0];

  always_comb begin
    if (beat_any) begin
      next_mask = beat_mask;
      for (int l = 0; l < LANES; l++) begin
        next_data[l*EVENT_BITS +: EVENT_BITS] = {held_tick, beat_context[l]};
      end
    end else begin
      next_mask = 4'b0001;
      next_data = {{(3*EVENT_BITS){1'b0}}, tick_copy, late_head};
    end
  end

  // Holding register
  always_ff @(posedge clk) begin
    if (rst) begin
      remaining <= '0;
      scan_active <= 1'b0;
      scan_done <= 1'b0;
    end else begin
      scan_done <= 1'b0;
      if (scan_decided) begin
        remaining <= SPAN'(expire);
        scan_active <= 1'b1;
      end else begin
        if (take) begin
          for (int b = 0; b < BEATS; b++) begin
            if (beat_first[b]) begin
              remaining[b*LANES +: LANES] <= '0;
            end
          end
        end
        if (scan_active && !beat_any && !(exp_valid && !out_late) && !(skid_valid && !skid_late)) begin
          scan_active <= 1'b0;
          scan_done <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (scan_decided) begin
      held_tick <= scan_tick;
      for (int i = 0; i < SPAN; i++) begin
        held_context[i] <= i < WAYS ? expire_context[(i % WAYS)*CONTEXT_BITS +: CONTEXT_BITS] : '0;
      end
    end
  end

  // Output register: scan beats first, then late expiries one to a beat
  always_ff @(posedge clk) begin
    if (rst) begin
      exp_valid <= 1'b0;
      out_late <= 1'b0;
    end else if (load) begin
      exp_valid <= skid_valid | offer;
      out_late <= skid_valid ? skid_late : ~beat_any;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      exp_mask <= skid_valid ? skid_mask : next_mask;
      exp_data <= skid_valid ? skid_data : next_data;
    end
  end

  // Skid register, filled only while the output register is held
  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= ~load & (skid_valid | offer);
    end
  end

  // The skid data follows the offer while the skid register is empty, to keep exp_ready off its enables
  always_ff @(posedge clk) begin
    if (take) begin
      skid_late <= ~beat_any;
      skid_mask <= next_mask;
      skid_data <= next_data;
    end
  end

  assign late_idle = ~late_used[0] & ~(exp_valid & out_late) & ~(skid_valid & skid_late);

endmodule
