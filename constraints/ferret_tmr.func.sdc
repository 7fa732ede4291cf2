# Ferret-TMR top, functional mode
source /opt/signoff/sdc.tcl
source constraints/clock_figures.tcl

# Clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# Scan shift is off in functional mode, so the clock gates' test enables and the scan muxes see a low scan_en.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# The scan ports' budget of this mode
set scan_port_budget $scan_func_budget

source constraints/ferret_tmr.common.sdc
