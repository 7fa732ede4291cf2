# Ferret-TMR top: derates, ports and crossings of both modes

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# West edge: requests and responses
set main [at_mean_arrival clk]
set west_inputs [get_ports {req_valid* req_data*}]
set west_outputs [get_ports {req_ready* rsp_valid* rsp_data*}]
set_input_delay {*}$main -max 375 $west_inputs
set_input_delay {*}$main -min 0 $west_inputs
set_output_delay {*}$main -max 375 $west_outputs
set_output_delay {*}$main -min 0 $west_outputs

# East edge: expiry ports
set east_inputs [get_ports {exp_ready*}]
set east_outputs [get_ports {exp_valid* exp_data*}]
set_input_delay {*}$main -max 420 $east_inputs
set_input_delay {*}$main -min 0 $east_inputs
set_output_delay {*}$main -max 420 $east_outputs
set_output_delay {*}$main -min 0 $east_outputs

# North edge: APB
set apb [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 4000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# North edge: scan, with chain 6 on the pclk registers
set scan_main [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set scan_main_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay {*}$main -max $scan_port_budget $scan_main
set_input_delay {*}$main -min 0 $scan_main
set_output_delay {*}$main -max $scan_port_budget $scan_main_out
set_output_delay {*}$main -min 0 $scan_main_out
set_input_delay {*}$apb -max $scan_port_budget [get_ports {scan_in[6]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[6]}]
set_output_delay {*}$apb -max $scan_port_budget [get_ports {scan_out[6]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[6]}]

# scan_en reaches both domains. It has delays for the layout, which times it free.
set_input_delay {*}$main -max 375 [get_ports scan_en]
set_input_delay {*}$main -min 0 [get_ports scan_en]
set_input_delay {*}$apb -max 375 -add_delay [get_ports scan_en]
set_input_delay {*}$apb -min 0 -add_delay [get_ports scan_en]

# Asynchronous resets
# rst_n and presetn are asynchronous at the pins and reach only their two-stage reset synchronisers.
# The bound keeps each pin's wire within one main-clock period, and hold is not checked on them.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# APB bridge crossings
# Request, acknowledge and the bridge's copy of the main reset cross by two-stage synchronisers, and the
# access fields and read data stay still while they cross. A bound of one main-clock period keeps the
# skew between these bits under one sampling edge, and hold between the asynchronous clocks means nothing.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
