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
  }
  w8_1400 {
    set clk_period 714
    set partition_input_budget 450
    set partition_output_budget 400
    set sequencer_east_budget 450
  }
  default {
    error "no clock figures for configuration '$configuration'"
  }
}

# Resets and the APB crossings are bounded by one main-clock period
set crossing_bound $clk_period
