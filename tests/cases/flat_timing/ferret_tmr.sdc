# Clock and ports of the cut-down top, in ps
create_clock -name clk -period 833 [get_ports clk]
set_input_delay -clock clk 375 [get_ports req_valid]
set_output_delay -clock clk 420 [get_ports exp_valid]
set_load 5 [get_ports exp_valid]
