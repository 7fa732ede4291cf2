{
  "top": "ferret_tmr",
  "files": [
    "rtl/ferret_pkg_w8_1400.sv",
    "rtl/sync_2ff.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x34.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_128x64.sv",
    "rtl/shard_queue.sv",
    "rtl/shard_input_queue.sv",
    "rtl/shard_way_compare.sv",
    "rtl/shard_status_pipeline.sv",
    "rtl/shard_tick_scan.sv",
    "rtl/shard_request_path.sv",
    "rtl/shard_ring_station.sv",
    "rtl/shard_expiry_stage.sv",
    "rtl/wheel_shard.sv",
    "rtl/sequencer_port_queue.sv",
    "rtl/sequencer_merge_steer.sv",
    "rtl/sequencer_tick_control.sv",
    "rtl/expiry_sequencer.sv",
    "rtl/top_reset_sync.sv",
    "rtl/top_rr_arbiter.sv",
    "rtl/top_port_ingress.sv",
    "rtl/top_request_crossbar.sv",
    "rtl/top_response_return.sv",
    "rtl/top_apb_bridge.sv",
    "rtl/top_event_counter.sv",
    "rtl/top_registers.sv",
    "rtl/top_tick_prescaler.sv",
    "rtl/ferret_tmr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ferret_tmr_tb",
    "files": [
      "tb/sram/fakeram_256x64.sv",
      "tb/sram/fakeram7_256x32.sv",
      "tb/sram/fakeram7_256x34.sv",
      "tb/sram/fakeram7_128x64.sv",
      "tb/ferret_tmr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=smoke +period_ns=0.714",
      "+test=workload +seed=1 +period_ns=0.714",
      "+test=owed +period_ns=0.714",
      "+test=migration +period_ns=0.714",
      "+test=laps +period_ns=0.714",
      "+test=reset_main +seed=3 +verilator+rand+reset+2 +verilator+seed+3 +period_ns=0.714",
      "+test=reset_apb +seed=4 +period_ns=0.714",
      "+test=reset_min +seed=5 +verilator+rand+reset+2 +verilator+seed+5 +period_ns=0.714",
      "+test=reset_min +seed=6 +verilator+rand+reset+2 +verilator+seed+6 +then=reset_ready +then_seed=8 +period_ns=0.714",
      "+test=fairness +period_ns=0.714",
      "+test=queues +seed=2 +period_ns=0.714",
      "+test=late +seed=7 +period_ns=0.714"
    ]
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [
    "wheel_shard",
    "expiry_sequencer",
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_256x34",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/ferret_tmr.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_requests_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
