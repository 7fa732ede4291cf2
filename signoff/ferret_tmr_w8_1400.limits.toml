# Ferret-TMR top level of the 8-way design at the 1.4 GHz speed grade: the specification's limits, with the main clock at 0.714 ns
kind = "block"
kit = "asap7"
cells = 60000

[timing]
max_delay_ns = 0.714

# Main clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# APB clock, asynchronous to the main clock
[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = "pclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# West edge: requests and arm responses
[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "rsp_*"
modes = ["func"]
output_ns = [0.0, 0.375]

# East edge: expiry ports
[[timing.port]]
name = "exp_*"
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

# North edge: APB
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# The top's share of the 3% static drop per rail
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Sustained throughput, from the workload run of the testbench
[[goal]]
figure = "bench_requests_per_kcycle"
min = 1000

[[goal]]
figure = "bench_expiries_per_kcycle"
min = 8000

# The die outline of the 8-way design, frozen at 367.794 x 245.160 um: the speed grade keeps it, and the outline never grows
[[goal]]
figure = "die_area_um2"
max = 90169
