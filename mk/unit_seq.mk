# Unit testbench of the expiry sequencer
SIM_VERILATOR ?= verilator
UNIT_SEQ_DIR := $(BUILD)/unit_seq
UNIT_SEQ_FILES := \
  $(PACKAGE) \
  rtl/clock_gate.sv \
  rtl/sram_128x64.sv \
  rtl/sequencer_tick_control.sv \
  rtl/sequencer_merge_steer.sv \
  rtl/sequencer_port_queue.sv \
  rtl/expiry_sequencer.sv \
  tb/sram/fakeram7_128x64.sv \
  tests/unit/ICGx1_ASAP7_75t_R.sv \
  tests/unit/expiry_sequencer_tb.sv

.PHONY: unit-seq
unit-seq:
	rm -rf $(UNIT_SEQ_DIR)
	mkdir -p $(UNIT_SEQ_DIR)
	$(SIM_VERILATOR) --binary --timing --assert -Wno-fatal -j $(THREADS) --top-module expiry_sequencer_tb \
	  --Mdir $(UNIT_SEQ_DIR)/obj -o expiry_sequencer_tb $(UNIT_SEQ_FILES) > $(UNIT_SEQ_DIR)/build.log 2>&1
	$(UNIT_SEQ_DIR)/obj/expiry_sequencer_tb +verilator+quiet > $(UNIT_SEQ_DIR)/run.log 2>&1 || true
	cat $(UNIT_SEQ_DIR)/run.log
	grep -qx 'BENCH PASS' $(UNIT_SEQ_DIR)/run.log
	! grep -q 'BENCH FAIL' $(UNIT_SEQ_DIR)/run.log
