# Expiry sequencer: derates, ports and budgets of both modes

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have a typical view only, so their delays take 10% either way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# Port budgets
# Every port is registered inside the sequencer. The input budget covers the sender's clock-to-output and
# the top's wire, and the output budget the top's wire and the receiver's setup.
set main [at_mean_arrival clk]
set input_budget $partition_input_budget
set output_budget $partition_output_budget

# Inputs that another level's register launches take a minimum of 10 ps, a
# budget for this level's own hold repair. With the port registers of the
# sender and the receiver on opposite sides of the top's mean, they can
# arrive earlier, so the top's timing through this level's views and flat
# timing check those paths with the real clock offsets.
# Inputs straight from the top's pins keep 0.
set launched_min 10

# Expiry buses and tick reports from the shards, ready back to them
set shard_inputs [get_ports {shard_exp_valid* shard_exp_mask* shard_exp_data* shard_scan_done* shard_ring_drained*}]
set shard_outputs [get_ports {shard_exp_ready*}]
set_input_delay {*}$main -max $input_budget $shard_inputs
set_input_delay {*}$main -min $launched_min $shard_inputs
set_output_delay {*}$main -max $output_budget $shard_outputs
set_output_delay {*}$main -min 0 $shard_outputs

# Tick broadcast to the shards
set tick_outputs [get_ports {tick_open tick_value* tick_now*}]
set_output_delay {*}$main -max $output_budget $tick_outputs
set_output_delay {*}$main -min 0 $tick_outputs

# Reset, tick due, shard readiness and counters, from and to the top
set control_inputs [get_ports {rst tick_due shards_ready}]
set control_outputs [get_ports {tick_owed* tick_is_open stat_expired* error_owed_sat}]
set_input_delay {*}$main -max $input_budget $control_inputs
set_input_delay {*}$main -min $launched_min $control_inputs
set_output_delay {*}$main -max $output_budget $control_outputs
set_output_delay {*}$main -min 0 $control_outputs

# East ports
# They lie on the die's east edge, so the top's 420 ps budget gains only the short stub to the die pin
# and the 30 ps by which the sequencer's port registers may stand from the top's mean clock arrival.
# exp_ready keeps 10 ps of hold inside, which the top's sizing of its exp_ready buffers works within.
set east_budget $sequencer_east_budget
set_input_delay {*}$main -max $sequencer_ready_budget [get_ports {exp_ready*}]
set_input_delay {*}$main -min -10 [get_ports {exp_ready*}]
set_output_delay {*}$main -max $east_budget [get_ports {exp_valid* exp_data*}]
set_output_delay {*}$main -min 0 [get_ports {exp_valid* exp_data*}]

# Scan
set_input_delay {*}$main -max $input_budget [get_ports {scan_en scan_in}]
set_input_delay {*}$main -min 0 [get_ports {scan_en scan_in}]
set_output_delay {*}$main -max $output_budget [get_ports scan_out]
set_output_delay {*}$main -min 0 [get_ports scan_out]
