# Wheel shard partition, placed four times at the top
include = "signoff/wheel_shard.limits.toml"
design = "designs/wheel_shard.json"

[files]
synth = "build/wheel_shard/synth/synth.v"
def = "build/wheel_shard/final/wheel_shard.def"
gds = "build/wheel_shard/final/wheel_shard.gds"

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
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops and chains are added in the layout; scan_en is low in functional mode"

# Unit bench: two shards in a ring with a sequencer model, from several random starts
[[extra_bench]]
top = "wheel_shard_tb"
files = ["tb/sram/fakeram_256x64.sv", "tb/sram/fakeram7_256x32.sv", "tb/sram/fakeram7_256x34.sv", "tests/unit/wheel_shard_tb.sv"]
plusargs = ["+verilator+seed+1", "+verilator+seed+2", "+verilator+seed+3", "+verilator+seed+4"]
