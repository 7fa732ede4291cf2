# Scan shift simulation through every chain of each level's netlist

SCAN_LEVELS := wheel_shard expiry_sequencer ferret_tmr
SCAN_PARTITIONS_ferret_tmr := wheel_shard expiry_sequencer
SCAN_DIR ?= $(BUILD)/scan
SCAN_SEED ?= 1
SCAN_TIMEOUT_S ?= 600

# The layout's final netlists by default. SCAN_STAGE=place takes the placed ones.
SCAN_STAGE ?= final
scan_netlist_final = $(BUILD)/$(1)/final/$(1).v
scan_netlist_place = $(BUILD)/$(1)/place/placed.v
SCAN_NETLIST_wheel_shard ?= $(call scan_netlist_$(SCAN_STAGE),wheel_shard)
SCAN_NETLIST_expiry_sequencer ?= $(call scan_netlist_$(SCAN_STAGE),expiry_sequencer)
SCAN_NETLIST_ferret_tmr ?= $(call scan_netlist_$(SCAN_STAGE),ferret_tmr)
scan_listing = $(BUILD)/$(1)/place/scan_chains.txt

# Cell models of all three flavours, made from the kit's RVT models outside the repository. The
# project's clock gate model stands in for the kit's, and Verilator also takes the project's flop models.
ASAP7_CELL_DIR ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_KIT_MODELS := $(addprefix $(ASAP7_CELL_DIR)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v empty.v)
SCAN_CELLS := $(SCAN_DIR)/cells/asap7_cells.v
SCAN_CELLS_TWO_STATE := $(SCAN_DIR)/cells/asap7_cells_two_state.v
SCAN_MACROS := $(sort $(wildcard tb/sram/*.sv))
SCAN_BENCH := tests/scan/scan_shift_tb.sv

.PHONY: scan-shift $(addprefix scan-shift-,$(SCAN_LEVELS)) scan-shift-case
.PHONY: scan-shift-verilator $(addprefix scan-shift-verilator-,$(SCAN_LEVELS))

scan-shift: $(addprefix scan-shift-,$(SCAN_LEVELS))

scan-shift-verilator: $(addprefix scan-shift-verilator-,$(SCAN_LEVELS))

$(SCAN_CELLS): tests/scan/cell_models.py tests/unit/ICGx1_ASAP7_75t_R.sv
	$(PYTHON) tests/scan/cell_models.py $(SCAN_KIT_MODELS) --project tests/unit/ICGx1_ASAP7_75t_R.sv -o $@

$(SCAN_CELLS_TWO_STATE): tests/scan/cell_models.py tests/unit/ICGx1_ASAP7_75t_R.sv tests/scan/flop_models.sv
	$(PYTHON) tests/scan/cell_models.py $(SCAN_KIT_MODELS) --project tests/unit/ICGx1_ASAP7_75t_R.sv \
	  --project tests/scan/flop_models.sv -o $@

# Trace the chains, write the chain package and wrapper, and list the simulation's files
# $(call scan_trace,level,work folder,cell models)
define scan_trace
	@mkdir -p $(2)
	@$(PYTHON) tests/scan/scan_chains.py $(1) $(SCAN_NETLIST_$(1)) \
	  $(foreach part,$(SCAN_PARTITIONS_$(1)),--partition $(part)=$(SCAN_NETLIST_$(part))) \
	  --models $(3) $(SCAN_MACROS) --listing $(call scan_listing,$(1)) --out $(2) > $(2)/trace.log; \
	  status=$$?; cat $(2)/trace.log; exit $$status
	@printf '%s\n' $(abspath $(3) $(SCAN_MACROS) $(foreach part,$(SCAN_PARTITIONS_$(1)),$(SCAN_NETLIST_$(part))) \
	  $(SCAN_NETLIST_$(1)) $(2)/scan_chain_pkg.sv $(2)/scan_dut.sv $(SCAN_BENCH)) > $(2)/files.f
endef

# Passes only on a clean exit with SCAN PASS and no SCAN FAIL in the log
# $(call scan_verdict,work folder)
scan_verdict = grep -E '^chain [0-9]|SCAN (PASS|FAIL)' $(1)/sim.log; \
  if [ $$status -ne 0 ] && ! grep -q 'SCAN FAIL' $(1)/sim.log; then tail -20 $(1)/sim.log; fi; \
  [ $$status -eq 0 ] && grep -q '^SCAN PASS' $(1)/sim.log && ! grep -q 'SCAN FAIL' $(1)/sim.log

$(addprefix scan-shift-,$(SCAN_LEVELS)): scan-shift-%: $(SCAN_CELLS)
	$(call scan_trace,$*,$(SCAN_DIR)/$*,$(SCAN_CELLS))
	@cd $(SCAN_DIR)/$* || exit 1; start=$$(date +%s); \
	  timeout $(SCAN_TIMEOUT_S) $(call GATE_SIM_RUN,files.f,scan_shift_tb,$(SCAN_SEED)) > sim.log 2>&1; \
	  status=$$?; echo "simulation: exit $$status, $$(( $$(date +%s) - start )) s"; \
	  cd $(CURDIR) && $(call scan_verdict,$(SCAN_DIR)/$*)

# Verilator starts every flop at a random value and has no unknowns, so only wrong bits fail there.
SCAN_VERILATOR_FLAGS := --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  -Wno-UNOPTFLAT --top-module scan_shift_tb

$(addprefix scan-shift-verilator-,$(SCAN_LEVELS)): scan-shift-verilator-%: $(SCAN_CELLS_TWO_STATE)
	$(call scan_trace,$*,$(SCAN_DIR)/verilator/$*,$(SCAN_CELLS_TWO_STATE))
	@cd $(SCAN_DIR)/verilator/$* || exit 1; start=$$(date +%s); \
	  $(VERILATOR) $(SCAN_VERILATOR_FLAGS) -f files.f --Mdir obj -o Vscan_shift_tb > build.log 2>&1 \
	    || { tail -20 build.log; exit 1; }; \
	  echo "Verilator build: $$(( $$(date +%s) - start )) s"; \
	  timeout $(SCAN_TIMEOUT_S) obj/Vscan_shift_tb +verilator+rand+reset+2 +verilator+seed+$(SCAN_SEED) > sim.log 2>&1; \
	  status=$$?; echo "simulation: exit $$status"; \
	  cd $(CURDIR) && $(call scan_verdict,$(SCAN_DIR)/verilator/$*)

# Each case breaks one chain in a copy of a level's netlist. The check must fail on it, with a match for
# every line of the case's .expected file (an extended regular expression a line) in its output.
SCAN_CASES := $(basename $(wildcard tests/cases/scan/*.fault))

scan-shift-case: $(SCAN_CELLS)
	@for case in $(SCAN_CASES); do \
	  name=$$(basename $$case); level=$$(sed -n 's/^level[[:space:]]*//p' $$case.fault); \
	  out=$(SCAN_DIR)/case/$$name; mkdir -p $$out; \
	  [ -s $$case.expected ] || { echo "scan shift case $$name has no expected lines"; exit 1; }; \
	  $(PYTHON) tests/scan/break_chain.py $$case.fault $(call scan_netlist_$(SCAN_STAGE),$$level) \
	    -o $$out/$$level.v || exit 1; \
	  if $(MAKE) --no-print-directory scan-shift-$$level SCAN_DIR=$(abspath $(SCAN_DIR))/case/$$name/run \
	      SCAN_CELLS=$(abspath $(SCAN_CELLS)) \
	      SCAN_NETLIST_$$level=$(abspath $(SCAN_DIR))/case/$$name/$$level.v > $$out/check.log 2>&1; then \
	    echo "scan shift check passed $$name, which has a broken chain"; exit 1; \
	  fi; \
	  while read -r line; do \
	    grep -qE -- "$$line" $$out/check.log || { echo "scan shift check missed on $$name: $$line"; exit 1; }; \
	  done < $$case.expected; \
	  echo "scan shift check failed on $$name as expected:"; \
	  grep -E 'SCAN (TRACE )?FAIL' $$out/check.log; \
	done
