# Wheel shard partition, placed four times at the top
include = "signoff/wheel_shard.limits.toml"
design = "designs/wheel_shard.json"

[files]
synth = "build/wheel_shard/synth/synth.v"
def = "build/wheel_shard/final/wheel_shard.def"
gds = "build/wheel_shard/final/wheel_shard.gds"

# SRAM power for IR analysis: the specification's per-access figures at one
# access per cycle. The SRAMs' Liberty gives 1.345 fJ a clock edge, 3 uW at
# 1.2 GHz, under a thousandth of these, so the figures are added in full.
[power]
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram7_256x32 = 1.8
macro_mw.fakeram7_256x34 = 1.8

[[mode]]
name = "func"
sdc = ["constraints/wheel_shard.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wheel_shard.shift.sdc"]

# Way banks, slot status and tombstones
[[macro]]
name = "fakeram_256x64"
model = ["tb/sram/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/sram/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/sram/fakeram7_256x34.sv"]

# Every port is registered inside. Inputs carry the sender's clock-to-output and the top's wire,
# outputs the top's wire and the receiver's setup. Drivers and loads stand for the top's repeaters.
[[timing.port]]
name = "*"
input_ns = [0.010, 0.450]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Scan inputs come straight from the top's pins
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.450]

# Request and flit bits that the shard never reads, and the flit's reserved
# bits, which it drives low
[[allow]]
what = "unread_input"
names = ["req_data[40]", "req_data[41]", "req_data[42]", "req_data[43]", "req_data[44]", "req_data[45]",
  "req_data[46]", "req_data[47]", "req_data[48]", "req_data[49]", "req_data[50]", "req_data[51]",
  "req_data[52]", "req_data[53]", "req_data[54]", "req_data[55]", "req_data[56]", "req_data[57]",
  "req_data[58]", "req_data[59]", "req_data[60]", "req_data[61]", "req_data[62]", "req_data[63]",
  "req_data[64]", "req_data[65]", "req_data[66]", "req_data[67]", "req_data[68]", "req_data[69]",
  "req_data[70]", "req_data[71]", "ring_in_data[44]", "ring_in_data[45]", "ring_in_data[46]",
  "ring_in_data[47]", "ring_in_data[48]", "ring_in_data[49]", "ring_in_data[50]", "ring_in_data[51]",
  "ring_in_data[52]", "ring_in_data[53]", "ring_in_data[54]", "ring_in_data[55]", "ring_in_data[56]",
  "ring_in_data[57]", "ring_in_data[58]", "ring_in_data[59]", "ring_in_data[60]", "ring_in_data[61]",
  "ring_in_data[62]", "ring_in_data[63]", "ring_in_data[88]", "ring_in_data[89]", "ring_in_data[90]",
  "ring_in_data[91]", "ring_in_data[92]", "ring_in_data[93]"]
reason = "req_data[71:40] is the flow number, which only the crossbar reads to pick the home shard (Ferret-TMR interface, Requests). A ring flit carries its kind in bits 95:94, the deadline in 87:64, the migration number in 43:40 and the context in 39:0, and its other bits are reserved"

[[allow]]
what = "constant_output"
names = ["ring_out_data[44]", "ring_out_data[45]", "ring_out_data[46]", "ring_out_data[47]",
  "ring_out_data[48]", "ring_out_data[49]", "ring_out_data[50]", "ring_out_data[51]", "ring_out_data[52]",
  "ring_out_data[53]", "ring_out_data[54]", "ring_out_data[55]", "ring_out_data[56]", "ring_out_data[57]",
  "ring_out_data[58]", "ring_out_data[59]", "ring_out_data[60]", "ring_out_data[61]", "ring_out_data[62]",
  "ring_out_data[63]", "ring_out_data[88]", "ring_out_data[89]", "ring_out_data[90]", "ring_out_data[91]",
  "ring_out_data[92]", "ring_out_data[93]"]
reason = "reserved bits of a ring flit, outside its kind, deadline, migration number and context, driven low"

[[allow]]
what = "constant_output"
names = ["stat_event[2]"]
reason = "the cancel bit of the shard's event counts; the shard counts no cancels and drives it low"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops and chains are added in the layout; scan_en is low in functional mode"

# Top testbench, with the shard as u_shard0 of the top
[[extra_bench]]
top = "ferret_tmr_tb"
files = [
  "rtl/sync_2ff.sv",
  "rtl/sram_128x64.sv",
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
  "rtl/ferret_tmr.sv",
  "tb/sram/fakeram_256x64.sv",
  "tb/sram/fakeram7_256x32.sv",
  "tb/sram/fakeram7_256x34.sv",
  "tb/sram/fakeram7_128x64.sv",
  "tb/ferret_tmr_tb.sv",
]
timescale = "1ns/1ps"
plusargs = [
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
  "+test=late +seed=7",
]
