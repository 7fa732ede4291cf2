# A sourced file from outside the repository
source /opt/signoff/sdc.tcl
source /opt/constraints/io_budgets.tcl
create_clock -name clk -period 833 [get_ports clk]
