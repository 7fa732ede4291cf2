# Unit bench of the wheel shard
SIM_VERILATOR ?= verilator
UNIT_DIR := $(BUILD)/unit

SHARD_RTL := $(PACKAGE) rtl/clock_gate.sv rtl/sram_256x32.sv rtl/sram_256x34.sv rtl/sram_256x64.sv \
             $(sort $(wildcard rtl/shard_*.sv)) rtl/wheel_shard.sv
SHARD_MODELS := tb/sram/fakeram_256x64.sv tb/sram/fakeram7_256x32.sv tb/sram/fakeram7_256x34.sv \
                tests/unit/ICGx1_ASAP7_75t_R.sv

SHARD_TESTS := directed workload

.PHONY: unit-shard
unit-shard:
	mkdir -p $(UNIT_DIR)
	$(SIM_VERILATOR) --binary --timing --assert -j 4 -Wno-fatal --timescale 1ns/1ps \
	  --top-module wheel_shard_tb -Mdir $(UNIT_DIR)/wheel_shard -o wheel_shard_tb \
	  $(SHARD_RTL) $(SHARD_MODELS) tests/unit/wheel_shard_pair.sv tests/unit/wheel_shard_tb.sv
	for test in $(SHARD_TESTS); do \
	  $(UNIT_DIR)/wheel_shard/wheel_shard_tb +test=$$test > $(UNIT_DIR)/wheel_shard.$$test.log 2>&1; \
	  cat $(UNIT_DIR)/wheel_shard.$$test.log; \
	  grep -qx 'BENCH PASS' $(UNIT_DIR)/wheel_shard.$$test.log || exit 1; \
	  ! grep -q 'BENCH FAIL\|ERROR\|Assertion failed' $(UNIT_DIR)/wheel_shard.$$test.log || exit 1; \
	done
