name,figure,value
expiry_sequencer,bench_expiries_per_kcycle,8000
expiry_sequencer,bench_requests_per_kcycle,1618
expiry_sequencer,cell_area_um2,5939.32
expiry_sequencer,core_area_um2,11549.1
expiry_sequencer,die_area_um2,11740.1
expiry_sequencer,excepted_endpoints,0
expiry_sequencer,exceptions,2
expiry_sequencer,hold_slack_ns,0.002701
expiry_sequencer,period_ns,0.833
expiry_sequencer,power_mw,35.2082
expiry_sequencer,setup_slack_ns,0.034179
expiry_sequencer,synth_cells,31986
expiry_sequencer,timed_endpoints,34816
expiry_sequencer,wire_length_um,275703
expiry_sequencer_w8,bench_expiries_per_kcycle,8000
expiry_sequencer_w8,bench_requests_per_kcycle,1605
expiry_sequencer_w8,cell_area_um2,5968.21
expiry_sequencer_w8,core_area_um2,12389.5
expiry_sequencer_w8,die_area_um2,12576.7
expiry_sequencer_w8,excepted_endpoints,0
expiry_sequencer_w8,exceptions,2
expiry_sequencer_w8,hold_slack_ns,0.003576
expiry_sequencer_w8,period_ns,0.833
expiry_sequencer_w8,power_mw,35.1166
expiry_sequencer_w8,setup_slack_ns,0.026564
expiry_sequencer_w8,synth_cells,31986
expiry_sequencer_w8,timed_endpoints,34816
expiry_sequencer_w8,wire_length_um,293997
expiry_sequencer_w8_1400,bench_expiries_per_kcycle,8000
expiry_sequencer_w8_1400,bench_requests_per_kcycle,1621
expiry_sequencer_w8_1400,cell_area_um2,6154.29
expiry_sequencer_w8_1400,core_area_um2,12389.5
expiry_sequencer_w8_1400,die_area_um2,12576.7
expiry_sequencer_w8_1400,excepted_endpoints,0
expiry_sequencer_w8_1400,exceptions,2
expiry_sequencer_w8_1400,hold_slack_ns,0.005978
expiry_sequencer_w8_1400,period_ns,0.714
expiry_sequencer_w8_1400,power_mw,41.0689
expiry_sequencer_w8_1400,setup_slack_ns,0.002854
expiry_sequencer_w8_1400,synth_cells,31836
expiry_sequencer_w8_1400,timed_endpoints,34816
expiry_sequencer_w8_1400,wire_length_um,295376
ferret_tmr,bench_expiries_per_kcycle,8000
ferret_tmr,bench_requests_per_kcycle,1618
ferret_tmr,cell_area_um2,4240.23
ferret_tmr,core_area_um2,107244
ferret_tmr,die_area_um2,107462
ferret_tmr,excepted_endpoints,264
ferret_tmr,exceptions,8
ferret_tmr,hold_slack_ns,0.006547
ferret_tmr,max_delays_ns,0.833
ferret_tmr,period_ns,0.833
ferret_tmr,power_mw,279.725
ferret_tmr,setup_slack_ns,0.006801
ferret_tmr,synth_cells,20396
ferret_tmr,timed_endpoints,27274
ferret_tmr,wire_length_um,536059
ferret_tmr_w8,bench_expiries_per_kcycle,8000
ferret_tmr_w8,bench_requests_per_kcycle,1605
ferret_tmr_w8,cell_area_um2,4491.16
ferret_tmr_w8,core_area_um2,89969.8
ferret_tmr_w8,die_area_um2,90168.4
ferret_tmr_w8,excepted_endpoints,264
ferret_tmr_w8,exceptions,8
ferret_tmr_w8,hold_slack_ns,0.004243
ferret_tmr_w8,max_delays_ns,0.833
ferret_tmr_w8,period_ns,0.833
ferret_tmr_w8,power_mw,219.802
ferret_tmr_w8,setup_slack_ns,0.009965
ferret_tmr_w8,synth_cells,20396
ferret_tmr_w8,timed_endpoints,27274
ferret_tmr_w8,wire_length_um,515311
ferret_tmr_w8_1400,bench_expiries_per_kcycle,8000
ferret_tmr_w8_1400,bench_requests_per_kcycle,1621
ferret_tmr_w8_1400,cell_area_um2,4444.82
ferret_tmr_w8_1400,core_area_um2,89969.8
ferret_tmr_w8_1400,die_area_um2,90168.4
ferret_tmr_w8_1400,excepted_endpoints,264
ferret_tmr_w8_1400,exceptions,8
ferret_tmr_w8_1400,hold_slack_ns,0.007019
ferret_tmr_w8_1400,max_delays_ns,0.714
ferret_tmr_w8_1400,period_ns,0.714
ferret_tmr_w8_1400,power_mw,256.181
ferret_tmr_w8_1400,setup_slack_ns,0.011435
ferret_tmr_w8_1400,synth_cells,21036
ferret_tmr_w8_1400,timed_endpoints,27274
ferret_tmr_w8_1400,wire_length_um,567847
wheel_shard,bench_expiries_per_kcycle,72
wheel_shard,bench_requests_per_kcycle,351
wheel_shard,cell_area_um2,2736.64
wheel_shard,core_area_um2,17032.8
wheel_shard,die_area_um2,17269.4
wheel_shard,excepted_endpoints,0
wheel_shard,exceptions,2
wheel_shard,hold_slack_ns,0.00722
wheel_shard,period_ns,0.833
wheel_shard,power_mw,57.9623
wheel_shard,setup_slack_ns,0.015742
wheel_shard,synth_cells,14525
wheel_shard,timed_endpoints,18726
wheel_shard,wire_length_um,218837
wheel_shard_w8,bench_expiries_per_kcycle,45
wheel_shard_w8,bench_requests_per_kcycle,288
wheel_shard_w8,cell_area_um2,2381.93
wheel_shard_w8,core_area_um2,12969.4
wheel_shard_w8,die_area_um2,13176
wheel_shard_w8,excepted_endpoints,0
wheel_shard_w8,exceptions,2
wheel_shard_w8,hold_slack_ns,0.002886
wheel_shard_w8,period_ns,0.833
wheel_shard_w8,power_mw,42.9763
wheel_shard_w8,setup_slack_ns,0.039734
wheel_shard_w8,synth_cells,13106
wheel_shard_w8,timed_endpoints,16302
wheel_shard_w8,wire_length_um,147631
wheel_shard_w8_1400,bench_expiries_per_kcycle,45
wheel_shard_w8_1400,bench_requests_per_kcycle,288
wheel_shard_w8_1400,cell_area_um2,2432.15
wheel_shard_w8_1400,core_area_um2,12969.4
wheel_shard_w8_1400,die_area_um2,13176
wheel_shard_w8_1400,excepted_endpoints,0
wheel_shard_w8_1400,exceptions,2
wheel_shard_w8_1400,hold_slack_ns,0.001712
wheel_shard_w8_1400,period_ns,0.714
wheel_shard_w8_1400,power_mw,50.0128
wheel_shard_w8_1400,setup_slack_ns,0.008789
wheel_shard_w8_1400,synth_cells,13310
wheel_shard_w8_1400,timed_endpoints,16302
wheel_shard_w8_1400,wire_length_um,150962
