# Top level layout settings of the 1.4 GHz grade: the 8-way derivative's, in its
# outline
import floorplan

globals().update(floorplan.configuration_settings("ferret_tmr", "w8"))

# Registers and port buffers stay RVT, so that the partitions' 10 ps minimum
# input budget, which rests on RVT senders, still holds
TIMING = {"rvt_port_cells": 1}

# exp_ready comes from outside the block, so the RVT rule, which keeps the
# partitions' 10 ps minimum between levels, does not bind its buffers: they
# take the faster cells that its 0.714 ns path needs, and hold repair gives
# them delay cells where the fast corner needs them
TIMING["fast_ports"] = "exp_ready*"

# The response registers stand at the west edge, level with their
# pins (flow/west_registers.tcl)
TIMING["west_registers_at_pins"] = 1

# The sequencer's clock driver is sized for the better of exp_ready and the
# other paths of the sequencer (flow/eco.tcl)
TIMING["sequencer_clock_balance"] = 1

# The first global route overflowed by one track at one to four gcells at
# the mouths of the channel between the west and east shards, where the
# western expiry buses turn into the band and the ring links' repeaters run
# along its edges, with the band's M6 at 40% on average. The placer aiming
# at 90% of the routing capacity left four such gcells. The global route
# keeps 5% of each layer's tracks in reserve for the detailed router, not 10%.
TIMING["route_adjustment"] = 0.05
