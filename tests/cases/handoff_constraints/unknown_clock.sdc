# A port clock that the layout has no arrival for
source /opt/signoff/sdc.tcl
create_clock -name clk -period 833 [get_ports clk]
set outside [at_mean_arrival vclk]
set_input_delay {*}$outside -max 100 [get_ports req_valid]
