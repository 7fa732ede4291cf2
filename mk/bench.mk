# Top-level testbench, latency measurement and four-state check

SIM_VERILATOR ?= $(or $(VERILATOR),verilator)
BENCH_THREADS ?= $(or $(THREADS),4)
CLK_PERIOD_NS ?= $(if $(filter w8_1400,$(CONFIG)),0.714,0.833)

BENCH_RTL := $(PACKAGE) $(filter-out rtl/ferret_pkg%,$(sort $(wildcard rtl/*.sv)))
BENCH_MODELS := $(sort $(wildcard tb/sram/*.sv))
BENCH_SOURCES := $(BENCH_RTL) $(BENCH_MODELS) tb/ferret_tmr_tb.sv

# The kit's clock gate cell, which the RTL instantiates through rtl/clock_gate.sv
ASAP7_CELL_MODEL ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

VERILATOR_BENCH_FLAGS := --binary --timing -j $(BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style \
  -Wno-MULTIDRIVEN -Wno-UNOPTFLAT

BENCH_DIR := $(BUILD)/bench
BENCH_BIN := $(BENCH_DIR)/obj/Vferret_tmr_tb

.PHONY: bench workload-seeds workload-seeds-case latency xprop

$(BENCH_BIN): $(BENCH_SOURCES) mk/bench.mk
	mkdir -p $(BENCH_DIR)
	$(SIM_VERILATOR) $(VERILATOR_BENCH_FLAGS) --top-module ferret_tmr_tb --Mdir $(BENCH_DIR)/obj \
	  -o Vferret_tmr_tb $(BENCH_SOURCES) $(ASAP7_CELL_MODEL) > $(BENCH_DIR)/build.log 2>&1 \
	  || (tail -30 $(BENCH_DIR)/build.log; exit 1)

# Every plusargs run of the top's design file, as the sign-off runs them
bench: $(BENCH_BIN)
	@$(PYTHON) -c 'import json; [print(r) for r in json.load(open("$(TOP_DESIGN)"))["bench"]["plusargs"]]' \
	  > $(BENCH_DIR)/runs.txt
	@status=0; \
	while read -r run; do \
	  name=$$(echo "$$run" | tr -d '+' | tr ' ' ','); \
	  start=$$(date +%s.%N); \
	  $(BENCH_BIN) $$run +period_ns=$(CLK_PERIOD_NS) > $(BENCH_DIR)/$$name.log 2>&1; \
	  end=$$(date +%s.%N); \
	  last=$$(grep -v -e '^- ' $(BENCH_DIR)/$$name.log | tail -n 1); \
	  seconds=$$(echo "$$end - $$start" | bc); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q -e "BENCH FAIL" -e "%Error" -e "Assertion failed" $(BENCH_DIR)/$$name.log; then \
	    echo "PASS $$name ($$seconds s)"; \
	  else \
	    echo "FAIL $$name ($$seconds s)"; grep -m 5 -e "BENCH ERROR" -e "%Error" $(BENCH_DIR)/$$name.log; status=1; \
	  fi; \
	  grep "^FIGURE" $(BENCH_DIR)/$$name.log || true; \
	done < $(BENCH_DIR)/runs.txt; \
	exit $$status

# The workload run at the seeds after the sign-off's own (seed 1), each with its result and both figures
WORKLOAD_SEEDS ?= 2 3 4 5 6

workload-seeds: $(BENCH_BIN)
	@for seed in $(WORKLOAD_SEEDS); do \
	  $(BENCH_BIN) +test=workload +seed=$$seed +period_ns=$(CLK_PERIOD_NS) > $(BENCH_DIR)/workload_seed_$$seed.log 2>&1; \
	done; \
	$(PYTHON) scripts/workload_seeds.py $(foreach seed,$(WORKLOAD_SEEDS),$(BENCH_DIR)/workload_seed_$(seed).log)

# A log that passes but prints no expiry figure must be rejected
workload-seeds-case:
	@if $(PYTHON) scripts/workload_seeds.py tests/cases/workload_seed_no_figure.txt; then \
	  echo "workload-seeds-case: a log without a figure passed"; exit 1; \
	else \
	  echo "workload-seeds-case: rejected as it must be"; \
	fi

latency:
	$(PYTHON) tests/latency/measure_latency.py --build $(BUILD)/latency --simulator "$(SIM_VERILATOR)" \
	  --cells "$(ASAP7_CELL_MODEL)" --threads $(BENCH_THREADS) --package $(PACKAGE)

XPROP_DIR := $(BUILD)/xprop
XPROP_SEED ?= 1

xprop:
	mkdir -p $(XPROP_DIR)
	printf '%s\n' $(abspath $(BENCH_RTL) $(BENCH_MODELS)) $(ASAP7_CELL_MODEL) \
	  $(abspath tests/xprop/ferret_xprop_tb.sv) > $(XPROP_DIR)/files.f
	cd $(XPROP_DIR) && $(call FOUR_STATE_RUN,files.f,ferret_xprop_tb,$(XPROP_SEED)) > sim.log 2>&1 \
	  || (tail -20 sim.log; exit 1)
	tail -n 1 $(XPROP_DIR)/sim.log | grep -qx "XPROP PASS" || (tail -20 $(XPROP_DIR)/sim.log; exit 1)
	@tail -n 3 $(XPROP_DIR)/sim.log
