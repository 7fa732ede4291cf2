# Expiry sequencer layout settings of the 1.4 GHz grade: the 8-way derivative's, in its
# outline
import floorplan

globals().update(floorplan.configuration_settings("expiry_sequencer", "w8"))

# Registers and port buffers stay RVT, so that the partitions' 10 ps minimum
# input budget, which rests on RVT senders, still holds
TIMING = {"rvt_port_cells": 1}

# The east ports are the die's, so the RVT rule, which keeps the partitions'
# 10 ps minimum between levels, does not bind their buffers and registers:
# they take the faster cells that their 0.714 ns paths need, and hold repair
# gives them delay cells where the fast corner needs them
TIMING["fast_ports"] = "exp_*"
