# Expiry sequencer partition of the 8-way design at the 1.4 GHz speed grade
include = "signoff/expiry_sequencer_w8_1400.limits.toml"
design = "designs/expiry_sequencer_w8_1400.json"

[files]
synth = "build/w8_1400/expiry_sequencer/synth/synth.v"
def = "build/w8_1400/expiry_sequencer/final/expiry_sequencer.def"
gds = "build/w8_1400/expiry_sequencer/final/expiry_sequencer.gds"

# SRAM power for IR analysis: the specification's per-access figures at one
# access per cycle, scaled to 1.4 GHz at the same energy per access. The
# SRAMs' Liberty gives 1.345 fJ a clock edge, 3.8 uW at 1.4 GHz, under a
# thousandth of these, so the figures are added in full.
[power]
macro_mw.fakeram7_128x64 = 2.33

[[mode]]
name = "func"
sdc = ["constraints/expiry_sequencer.func.sdc"]
vars = { CONFIG = "w8_1400" }

[[mode]]
name = "shift"
sdc = ["constraints/expiry_sequencer.shift.sdc"]
vars = { CONFIG = "w8_1400" }

# Port queues
[[macro]]
name = "fakeram7_128x64"
model = ["tb/sram/fakeram7_128x64.sv"]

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

# East ports: the top's 420 ps budget plus the stub to the die pin and the port registers' offset,
# and 10 ps more on exp_ready (the clock figures of the 1.4 GHz grade)
[[timing.port]]
name = "exp_*"
input_ns = [0.0, 0.480]
output_ns = [0.0, 0.450]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops and chains are added in the layout; scan_en is low in functional mode"
