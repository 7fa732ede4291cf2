# The arrival reference used without a variable
source /opt/signoff/sdc.tcl
create_clock -name clk -period 833 [get_ports clk]
set_input_delay {*}[at_mean_arrival clk] -max 100 [get_ports req_valid]
