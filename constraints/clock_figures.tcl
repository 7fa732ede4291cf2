# Main-clock figures of each configuration, in ps

# The build exports CONFIG, and the grade's sign-off configurations set it.
# The released design and the 8-way derivative share the 1.2 GHz figures.
set configuration [expr {[info exists ::env(CONFIG)] ? $::env(CONFIG) : ""}]

switch -- $configuration {
  "" -
  w8 {
    set clk_period 833
    set partition_input_budget 450
    set partition_output_budget 400
    set sequencer_east_budget 450
    set sequencer_ready_budget 450
    set scan_func_budget 375
  }
  w8_1400 {
    set clk_period 714
    set partition_input_budget 450
    set partition_output_budget 400
    set sequencer_east_budget 450
    set sequencer_ready_budget 480
    set scan_func_budget 200
  }
  default {
    error "no clock figures for configuration '$configuration'"
  }
}

# At the 1.4 GHz grade the top's stub on exp_ready (its pin buffer and wire,
# about 32 ps) and the sequencer's port registers, up to 18 ps early of the
# top's mean in flat timing, take 50 ps beyond the 420 ps at the pin. A later
# clock at the sequencer only moves slack from its east outputs to exp_ready,
# and the two together came out 5 ps short at the top, so exp_ready takes
# 10 ps more, 480 ps. The outputs keep 450 ps, which their register and
# buffer already use to within a few ps. In functional mode the scan ports
# carry no data, and a south shard's scan_out crosses the band and a north
# shard to the north edge. At 375 ps, or at the release's share of the
# period (320 ps), their paths drew repair buffers into the band, whose first
# global route then overflowed, so in func they take 200 ps outside, which
# leaves their routes out of the repair. They keep 375 ps while they shift.

# Resets and the APB crossings are bounded by one main-clock period
set crossing_bound $clk_period
