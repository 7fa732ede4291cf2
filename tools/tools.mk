# Tool commands. The rest of the build names only these variables.
SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck
VERILATOR ?= verilator
THREADS ?= 4
