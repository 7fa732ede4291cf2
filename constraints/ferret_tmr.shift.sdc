# Ferret-TMR top, scan shift mode
source /opt/signoff/sdc.tcl
source constraints/clock_figures.tcl

# Clocks, both at 100 MHz from their own pins
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# The tester holds scan_en high for the whole shift, so every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# The scan ports keep the west edge's budget while they shift
set scan_port_budget 375

source constraints/ferret_tmr.common.sdc
