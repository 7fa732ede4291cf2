# Wheel shard: derates, ports and budgets of both modes

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have a typical view only, so their delays take 10% either way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# Port budgets
# Every port is registered inside the shard. The input budget covers the sender's clock-to-output and
# the top's wire, and the output budget the top's wire and the receiver's setup.
set main [at_mean_arrival clk]
set input_budget $partition_input_budget
set output_budget $partition_output_budget

# Inputs that another level's register launches take a minimum of 10 ps, a
# budget for this level's own hold repair. With the port registers of the
# sender and the receiver on opposite sides of the top's mean, they can
# arrive earlier, so the top's timing through this level's views and flat
# timing check those paths with the real clock offsets.
# Scan inputs come straight from the top's pins and keep 0.
set launched_min 10

# Requests and responses, from and to the crossbar
set request_inputs [get_ports {req_valid req_data* req_port* rsp_ready}]
set request_outputs [get_ports {req_ready rsp_valid rsp_data* rsp_port*}]
set_input_delay {*}$main -max $input_budget $request_inputs
set_input_delay {*}$main -min $launched_min $request_inputs
set_output_delay {*}$main -max $output_budget $request_outputs
set_output_delay {*}$main -min 0 $request_outputs

# Ring, from the predecessor and to the successor
set ring_inputs [get_ports {ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set_input_delay {*}$main -max $input_budget $ring_inputs
set_input_delay {*}$main -min $launched_min $ring_inputs
set_output_delay {*}$main -max $output_budget $ring_outputs
set_output_delay {*}$main -min 0 $ring_outputs

# Ticks and expiries, from and to the sequencer
set sequencer_inputs [get_ports {tick_open tick_value* tick_now* exp_ready}]
set sequencer_outputs [get_ports {exp_valid exp_mask* exp_data* scan_done ring_drained}]
set_input_delay {*}$main -max $input_budget $sequencer_inputs
set_input_delay {*}$main -min $launched_min $sequencer_inputs
set_output_delay {*}$main -max $output_budget $sequencer_outputs
set_output_delay {*}$main -min 0 $sequencer_outputs

# Reset, strap and counters, from and to the top
set control_inputs [get_ports {rst shard_id*}]
set control_outputs [get_ports {ready_out stat_event* error_event}]
set_input_delay {*}$main -max $input_budget $control_inputs
set_input_delay {*}$main -min $launched_min $control_inputs
set_output_delay {*}$main -max $output_budget $control_outputs
set_output_delay {*}$main -min 0 $control_outputs

# Scan
set_input_delay {*}$main -max $input_budget [get_ports {scan_en scan_in}]
set_input_delay {*}$main -min 0 [get_ports {scan_en scan_in}]
set_output_delay {*}$main -max $output_budget [get_ports scan_out]
set_output_delay {*}$main -min 0 [get_ports scan_out]
