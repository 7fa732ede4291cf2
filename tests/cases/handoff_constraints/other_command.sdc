# The arrival reference handed to a command other than a port delay
source /opt/signoff/sdc.tcl
create_clock -name clk -period 833 [get_ports clk]
set main [at_mean_arrival clk]
set_max_delay 400 {*}$main -from [get_ports req_valid]
