# Targets of the specification that sign-off does not measure, on the final layouts

TARGETS_OUT := $(BUILD)/targets
TARGET_PARTITIONS := wheel_shard expiry_sequencer
TARGET_LEVELS := $(TARGET_PARTITIONS) ferret_tmr
LEF_DIR = $(PLATFORM_DIR)/lef

final_def = $(BUILD)/$(1)/final/$(1).def
final_gds = $(BUILD)/$(1)/final/$(1).gds
partition_lef = $(BUILD)/$(1)/abstract/$(1).lef

target_inputs = $(if $(FINAL_STAGE),$(FINAL_STAGE)-$(1),$(call final_def,$(1)))
target_views = $(if $(FINAL_STAGE),$(addprefix abstract-,$(TARGET_PARTITIONS)))
target_gds = $(if $(FINAL_STAGE),gds-$(1),$(call final_gds,$(1)))

.PHONY: check-targets check-targets-cases check-flat-timing-case check-flat-slack check-flat-slack-case \
  check-slvt-final-case check-utilization-case check-channels check-channels-case check-port-skew check-port-skew-case check-outline-case \
  $(addprefix check-slvt-final-,$(TARGET_LEVELS)) $(addprefix check-utilization-,$(TARGET_PARTITIONS)) \
  $(addprefix check-outline-,$(TARGET_LEVELS))

check-targets: $(addprefix check-slvt-final-,$(TARGET_LEVELS)) $(addprefix check-utilization-,$(TARGET_PARTITIONS)) \
  check-channels check-flat-slack check-port-skew $(addprefix check-outline-,$(TARGET_LEVELS))

check-targets-cases: check-flat-timing-case check-flat-slack-case check-slvt-final-case check-utilization-case \
  check-channels-case check-port-skew-case check-outline-case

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

$(foreach level,$(TARGET_LEVELS),$(eval check-outline-$(level): $(call target_gds,$(level))))

# Every shape of the GDS, flattened, inside the die of the level's DEF, so
# that no metal lands on a neighbour's area at integration
OUTLINE_CHECK = $(KLAYOUT_PYTHON) scripts/outline_check.py
OUTLINE_TECH = --tech $(PLATFORM_DIR)/KLayout/asap7.lyt

$(addprefix check-outline-,$(TARGET_LEVELS)): check-outline-%:
	$(call keep_report,outline_$*.txt,$(OUTLINE_CHECK) $(call final_gds,$*) --def $(call final_def,$*) $(OUTLINE_TECH))

check-channels: $(call target_inputs,ferret_tmr) $(target_views)
	$(call keep_report,channels.txt,$(PYTHON) scripts/channel_widths.py $(call final_def,ferret_tmr) \
	  $(BUILD)/ferret_tmr/floorplan/geometry.json $(foreach part,$(TARGET_PARTITIONS),--lef $(call partition_lef,$(part))))

check-flat-slack: $(FLAT_RUNS:%=$(FLAT_OUT)/%.json)
	$(call keep_report,flat_slack.txt,$(PYTHON) scripts/flat_slack.py $(FLAT_RUNS:%=$(FLAT_OUT)/%.json))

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

check-flat-slack-case:
	$(call expect_failure,flat_slack/negative,$(PYTHON) scripts/flat_slack.py \
	  $(addprefix tests/cases/flat_slack/,$(FLAT_RUNS:%=%.json)))

check-port-skew-case:
	$(call expect_failure,port_skew/late_shard,$(PYTHON) scripts/port_skew.py \
	  tests/cases/port_skew/func_slow.json tests/cases/port_skew/func_fast.json \
	  tests/cases/port_skew/shift_slow.json tests/cases/port_skew/late_shard.json)

# The outline cases are GDS files written here from their descriptions. The
# clean one must pass, so that the check is seen to pass shapes on the edge.
OUTLINE_CASE = tests/cases/outline_check
OUTLINE_CASE_OUT = $(TARGETS_OUT)/cases/outline_check
OUTLINE_CASE_GDS = clean strap_overshoot south_block_low empty
outline_case = $(OUTLINE_CHECK) $(OUTLINE_CASE_OUT)/$(1).gds --def $(OUTLINE_CASE)/outline.def $(OUTLINE_TECH)

check-outline-case:
	@mkdir -p $(OUTLINE_CASE_OUT)
	@for case in $(OUTLINE_CASE_GDS); do \
	  $(KLAYOUT_PYTHON) scripts/gds_from_text.py $(OUTLINE_CASE)/$$case.txt $(OUTLINE_CASE_OUT)/$$case.gds || exit 1; \
	done
	@printf 'not a GDS stream\n' > $(OUTLINE_CASE_OUT)/unreadable.gds
	@$(call outline_case,clean) > $(OUTLINE_CASE_OUT)/clean.report 2>&1 || \
	  { cat $(OUTLINE_CASE_OUT)/clean.report; echo "outline_check/clean: the check failed a clean layout"; exit 1; }
	@echo "outline_check/clean: passes as expected"
	$(call expect_failure,outline_check/strap_overshoot,$(call outline_case,strap_overshoot))
	$(call expect_failure,outline_check/south_block_low,$(call outline_case,south_block_low))
	$(call expect_failure,outline_check/empty,$(call outline_case,empty))
	$(call expect_failure,outline_check/unreadable,$(call outline_case,unreadable))
	$(call expect_failure,outline_check/no_outline,$(OUTLINE_CHECK) $(OUTLINE_CASE_OUT)/clean.gds \
	  --def $(OUTLINE_CASE)/clean.txt $(OUTLINE_TECH))
