// Tick prescaler: one tick_due pulse every PRESCALE cycles while ticking is enabled
module top_tick_prescaler (
  input  logic        clk,
  input  logic        rst,
  input  logic        tick_enable,
  input  logic [12:0] prescale,
  output logic        tick_due
);

  logic [12:0] phase;
  logic [12:0] last_phase;

  // The period is taken from PRESCALE only at the start of a count, so a write while ticking applies from
  // the next tick. PRESCALE is at least 64, so phase 0 never ends a count.
  always_ff @(posedge clk) begin
    if (rst) begin
      last_phase <= 13'd4095;
    end else if (phase == '0) begin
      last_phase <= prescale - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= '0;
      tick_due <= 1'b0;
    end else begin
      tick_due <= tick_enable & (phase == last_phase);
      if (tick_enable & (phase == last_phase)) begin
        phase <= '0;
      end else if (tick_enable) begin
        phase <= phase + 1'b1;
      end
    end
  end

endmodule
