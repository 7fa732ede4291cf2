name,figure,value
wheel_shard,bench_expiries_per_kcycle,5093
wheel_shard,bench_requests_per_kcycle,1618
wheel_shard,cell_area_um2,2770.87
wheel_shard,core_area_um2,18798.3
wheel_shard,die_area_um2,19049.3
wheel_shard,excepted_endpoints,0
wheel_shard,exceptions,2
wheel_shard,hold_slack_ns,0.009401
wheel_shard,period_ns,0.833
wheel_shard,power_mw,54.3215
wheel_shard,setup_slack_ns,0.019956
wheel_shard,synth_cells,14525
wheel_shard,timed_endpoints,18726
wheel_shard,wire_length_um,214983
