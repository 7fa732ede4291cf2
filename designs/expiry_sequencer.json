{
  "top": "expiry_sequencer",
  "files": [
    "rtl/ferret_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_128x64.sv",
    "rtl/sequencer_port_queue.sv",
    "rtl/sequencer_merge_steer.sv",
    "rtl/sequencer_tick_control.sv",
    "rtl/expiry_sequencer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "more_resets": null,
  "bench": {
    "top": "ferret_tmr_tb",
    "files": [
      "rtl/sync_2ff.sv",
      "rtl/sram_256x32.sv",
      "rtl/sram_256x34.sv",
      "rtl/sram_256x64.sv",
      "rtl/shard_queue.sv",
      "rtl/shard_input_queue.sv",
      "rtl/shard_way_compare.sv",
      "rtl/shard_status_pipeline.sv",
      "rtl/shard_tick_scan.sv",
      "rtl/shard_request_path.sv",
      "rtl/shard_ring_station.sv",
      "rtl/shard_expiry_stage.sv",
      "rtl/wheel_shard.sv",
      "rtl/top_reset_sync.sv",
      "rtl/top_rr_arbiter.sv",
      "rtl/top_port_ingress.sv",
      "rtl/top_request_crossbar.sv",
      "rtl/top_response_return.sv",
      "rtl/top_apb_bridge.sv",
      "rtl/top_event_counter.sv",
      "rtl/top_registers.sv",
      "rtl/top_tick_prescaler.sv",
      "rtl/ferret_tmr.sv",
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
    "instance": "dut.u_sequencer",
    "plusargs": [
      "+test=smoke",
      "+test=workload +seed=1",
      "+test=owed",
      "+test=migration",
      "+test=laps",
      "+test=reset_main +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=reset_apb +seed=4",
      "+test=reset_min +seed=5 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=reset_min +seed=6 +verilator+rand+reset+2 +verilator+seed+6 +then=reset_ready +then_seed=8",
      "+test=fairness",
      "+test=queues +seed=2",
      "+test=late +seed=7"
    ]
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/expiry_sequencer.func.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
