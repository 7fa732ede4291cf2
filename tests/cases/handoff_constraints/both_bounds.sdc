# One delay for both bounds, which needs two different arrivals
source /opt/signoff/sdc.tcl
create_clock -name clk -period 833 [get_ports clk]
set main [at_mean_arrival clk]
set_input_delay {*}$main 100 [get_ports req_valid]
