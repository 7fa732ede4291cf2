# Wheel shard layout settings of the 1.4 GHz grade: the 8-way derivative's, in its
# outline
import floorplan

globals().update(floorplan.configuration_settings("wheel_shard", "w8"))

# Registers and port buffers stay RVT, so that the partitions' 10 ps minimum
# input budget, which rests on RVT senders, still holds
TIMING = {"rvt_port_cells": 1}

# At 0.714 ns the clock tree stage's usual 10 ps of setup margin, taken on
# placement estimates, bought buffers east of the tombstone banks that drive
# way bank pins in the pin channel west of them. Their wires met at the
# tombstone bank's north-east corner, where one gcell has a single track, and
# the first global route overflowed there. The route stage repairs setup on
# global routes in any case, so this stage keeps 5 ps.
TIMING["cts_setup_margin"] = 5
