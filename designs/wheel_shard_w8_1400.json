{
  "top": "wheel_shard",
  "files": [
    "rtl/ferret_pkg_w8_1400.sv",
    "rtl/clock_gate.sv",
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
    "rtl/wheel_shard.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "more_resets": null,
  "bench": {
    "top": "wheel_shard_tb",
    "files": [
      "tb/sram/fakeram_256x64.sv",
      "tb/sram/fakeram7_256x32.sv",
      "tb/sram/fakeram7_256x34.sv",
      "tests/unit/wheel_shard_pair.sv",
      "tests/unit/wheel_shard_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_shard0",
    "plusargs": [
      "+test=directed +verilator+seed+1 +period_ns=0.714",
      "+test=directed +verilator+seed+2 +period_ns=0.714",
      "+test=directed +verilator+seed+3 +period_ns=0.714",
      "+test=directed +verilator+seed+4 +period_ns=0.714",
      "+test=workload +verilator+seed+5 +period_ns=0.714"
    ]
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/wheel_shard.func.sdc"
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
