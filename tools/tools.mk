# Tool commands. The rest of the build names only these variables.
SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck
VERILATOR ?= verilator
THREADS ?= 4

# Liberty of the slow corner, standard cells and SRAMs
FLOW_HOME ?= /opt/orfs/flow
ASAP7_LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Synthesis of one level, log in the output folder
# $(call SYNTH_RUN,top,file list,sdc,output folder,more key and value words)
SYNTH_RUN = $(SYNTH) tools/synth.tcl top $(1) files $(2) sdc $(3) out $(4) libdir $(ASAP7_LIB_DIR) \
  threads $(THREADS) $(5) > $(4)/synth.log 2>&1

# Worst slack and run figures from a synthesis log
SYNTH_SUMMARY = grep -E '^(cells|registers|area|worst slack|total negative slack|cpu)' $(1)/results.txt; \
  grep -h 'FLOW-040' $(1)/synth.log | sed 's/^Note: //'

# Equivalence of a synthesized or placed netlist with its RTL, the outputs in the last word taken off both
# $(call EQUIV_RUN,top,file list,netlist,stages folder,work folder,vts,black boxes,clocks,wall seconds,removed ports)
EQUIV_RUN = SYNTH=$(SYNTH) EQUIV=$(EQUIV) PYTHON=$(PYTHON) tools/equiv.sh $(1) $(2) $(3) $(4) $(5) $(ASAP7_LIB_DIR) \
  "$(6)" "$(7)" "$(8)" $(9) $(THREADS) "$(10)"

# Files whose change calls for a new proof
EQUIV_SCRIPTS = tools/equiv.sh tools/equiv_job.yaml

# Four-state simulation of a file list from the current folder
# $(call FOUR_STATE_RUN,file list,top,seed)
FOUR_STATE_RUN = $(SIM) sim -f $(1) --top $(2) --seed $(3)

# Simulation of gate netlists with the kit's cell models, paths and timing checks off, from the current folder
# $(call GATE_SIM_RUN,file list,top,seed)
GATE_SIM_RUN = $(SIM) sim -nospecify --threads $(THREADS) -f $(1) --top $(2) --seed $(3)
