# Ferret-TMR top, with the wheel shard and the expiry sequencer as hardened partitions
include = "signoff/ferret_tmr.limits.toml"
design = "design.json"

[files]
synth = "build/ferret_tmr/synth/synth.v"
def = "build/ferret_tmr/final/ferret_tmr.def"
gds = "build/ferret_tmr/final/ferret_tmr.gds"

[[mode]]
name = "func"
sdc = ["constraints/ferret_tmr.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ferret_tmr.shift.sdc"]

# SRAMs inside the partitions
[[macro]]
name = "fakeram_256x64"
model = ["tb/sram/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/sram/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/sram/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/sram/fakeram7_128x64.sv"]

# Hardened partitions, with the views of their own layouts
[[macro]]
name = "wheel_shard"
lef = "build/wheel_shard/abstract/wheel_shard.lef"
gds = "build/wheel_shard/final/wheel_shard.gds"
lib = { slow = "build/wheel_shard/abstract/wheel_shard_slow.lib", typical = "build/wheel_shard/abstract/wheel_shard_typical.lib", fast = "build/wheel_shard/abstract/wheel_shard_fast.lib" }

[[macro]]
name = "expiry_sequencer"
lef = "build/expiry_sequencer/abstract/expiry_sequencer.lef"
gds = "build/expiry_sequencer/final/expiry_sequencer.gds"
lib = { slow = "build/expiry_sequencer/abstract/expiry_sequencer_slow.lib", typical = "build/expiry_sequencer/abstract/expiry_sequencer_typical.lib", fast = "build/expiry_sequencer/abstract/expiry_sequencer_fast.lib" }

# Drivers and loads at the pins: a BUFx4-class cell of the chip drives each input, and each output
# sees one such input (0.5 fF) and about 25 um of wire (4.3 fF).
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Scan ports sit on the north edge and keep the west edge's budget in both modes.
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

# In shift the functional ports keep their budgets of functional mode.
[[timing.port]]
name = "req_*"
modes = ["shift"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "rsp_*"
modes = ["shift"]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "exp_*"
modes = ["shift"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Asynchronous resets, each into its own two-stage synchroniser
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous at the pins; each synchroniser asserts at once and releases on its second edge"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "the tester holds both resets released during shift, and the synchronisers are left out of the chains"

# APB bridge handshake: request into clk, acknowledge and the main reset into pclk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request", "u_apb_bridge.acknowledge", "rst"]
reason = "four-phase handshake levels and the main reset, each through sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.hold_write", "u_apb_bridge.hold_addr", "u_apb_bridge.hold_wdata"]
reason = "the access is held while request is high and is taken on the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.result_data", "u_apb_bridge.result_error"]
reason = "the result is held while acknowledge is high and is taken on the synchronised acknowledge"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in the layout; scan_en is low in functional mode"
