# Targets of the specification that sign-off does not measure, on the final layouts

TARGETS_OUT := $(BUILD)/targets
TARGET_PARTITIONS := wheel_shard expiry_sequencer
TARGET_LEVELS := $(TARGET_PARTITIONS) ferret_tmr
LEF_DIR = $(PLATFORM_DIR)/lef

final_def = $(BUILD)/$(1)/final/$(1).def
partition_lef = $(BUILD)/$(1)/abstract/$(1).lef

target_inputs = $(if $(FINAL_STAGE),$(FINAL_STAGE)-$(1),$(call final_def,$(1)))
target_views = $(if $(FINAL_STAGE),$(addprefix abstract-,$(TARGET_PARTITIONS)))

.PHONY: check-targets check-targets-cases check-flat-timing-case check-slvt-final-case check-utilization-case check-channels \
  check-channels-case check-port-skew check-port-skew-case \
  $(addprefix check-slvt-final-,$(TARGET_LEVELS)) $(addprefix check-utilization-,$(TARGET_PARTITIONS))

check-targets: $(addprefix check-slvt-final-,$(TARGET_LEVELS)) $(addprefix check-utilization-,$(TARGET_PARTITIONS)) \
  check-channels check-port-skew

check-targets-cases: check-flat-timing-case check-slvt-final-case check-utilization-case check-channels-case check-port-skew-case

# Run a check, keep its report and show it. $(1) report, $(2) command
define keep_report
	@mkdir -p $(TARGETS_OUT)
	@$(2) > $(TARGETS_OUT)/$(1) 2>&1; status=$$?; cat $(TARGETS_OUT)/$(1); exit $$status
endef

$(foreach level,$(TARGET_LEVELS),$(eval check-slvt-final-$(level): $(call target_inputs,$(level))))
$(foreach part,$(TARGET_PARTITIONS),$(eval check-utilization-$(part): $(call target_inputs,$(part))))

# SLVT share of each level as laid out
$(addprefix check-slvt-final-,$(TARGET_LEVELS)): check-slvt-final-%:
	$(call keep_report,slvt_$*.txt,$(PYTHON) scripts/slvt_share.py $(call final_def,$*))

# Cell area over the area that macros and halos leave, against the settings' limit
$(addprefix check-utilization-,$(TARGET_PARTITIONS)): check-utilization-%:
	$(call keep_report,utilization_$*.txt,$(PYTHON) scripts/utilization.py $* $(call final_def,$*) \
	  $(BUILD)/$*/floorplan/geometry.json --lef-dir $(LEF_DIR))

check-channels: $(call target_inputs,ferret_tmr) $(target_views)
	$(call keep_report,channels.txt,$(PYTHON) scripts/channel_widths.py $(call final_def,ferret_tmr) \
	  $(BUILD)/ferret_tmr/floorplan/geometry.json $(foreach part,$(TARGET_PARTITIONS),--lef $(call partition_lef,$(part))))

check-port-skew: $(FLAT_RUNS:%=$(FLAT_OUT)/%.json)
	$(call keep_report,port_skew.txt,$(PYTHON) scripts/port_skew.py $(FLAT_RUNS:%=$(FLAT_OUT)/%.json))

# Each check must fail on its bad input, and print every line of the case's
# .expected file. $(1) name, $(2) command
define expect_failure
	@mkdir -p $(dir $(TARGETS_OUT)/cases/$(1))
	@if $(2) > $(TARGETS_OUT)/cases/$(1).txt 2>&1; then \
	  cat $(TARGETS_OUT)/cases/$(1).txt; echo "$(1): the check passed a bad input"; exit 1; \
	fi
	@while read -r line; do \
	  grep -qF "$$line" $(TARGETS_OUT)/cases/$(1).txt || \
	    { cat $(TARGETS_OUT)/cases/$(1).txt; echo "$(1): missing '$$line'"; exit 1; }; \
	done < tests/cases/$(1).expected
	@echo "$(1): fails as expected"
endef

FLAT_CASE = tests/cases/flat_timing

check-flat-timing-case:
	$(call expect_failure,flat_timing/missing_net,env MODE=func CORNER=slow OUT=$(TARGETS_OUT)/cases/flat_timing/run \
	  SDC=$(FLAT_CASE)/ferret_tmr.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(foreach level,$(FLAT_LEVELS),NETLIST_$(level)=$(FLAT_CASE)/$(level).v SPEF_$(level)=$(FLAT_CASE)/$(level).spef) \
	  $(PNR_RUN) flow/flat_timing.tcl)

check-slvt-final-case:
	$(call expect_failure,slvt_share_over_limit,$(PYTHON) scripts/slvt_share.py tests/cases/slvt_share_over_limit.def)

check-utilization-case:
	$(call expect_failure,utilization/overfull,$(PYTHON) scripts/utilization.py wheel_shard \
	  tests/cases/utilization/overfull.def tests/cases/utilization/overfull.json --lef-dir $(LEF_DIR))

check-channels-case:
	$(call expect_failure,channel_widths/wide_channel,$(PYTHON) scripts/channel_widths.py \
	  tests/cases/channel_widths/wide_channel.def tests/cases/channel_widths/geometry.json \
	  --lef tests/cases/channel_widths/partitions.lef)

check-port-skew-case:
	$(call expect_failure,port_skew/late_shard,$(PYTHON) scripts/port_skew.py \
	  tests/cases/port_skew/func_slow.json tests/cases/port_skew/func_fast.json \
	  tests/cases/port_skew/shift_slow.json tests/cases/port_skew/late_shard.json)
