# Release 1.2 layouts of the 8-way design timed at the grade's clock, before any change for it

BASELINE_BUILD ?= $(dir $(BUILD))w8
GRADE_BASELINE_OUT ?= $(BUILD)/grade_baseline
GRADE_BASELINE_LEVELS := wheel_shard expiry_sequencer ferret_tmr
GRADE_BASELINE_CORNERS := slow fast
GRADE_BASELINE_RUNS := $(foreach level,$(GRADE_BASELINE_LEVELS),$(foreach corner,$(GRADE_BASELINE_CORNERS),$(level)_$(corner))) \
  $(GRADE_BASELINE_CORNERS:%=flat_%)
GRADE_BASELINE_FLAT_ENV = $(foreach level,$(GRADE_BASELINE_LEVELS),\
  NETLIST_$(level)=$(BASELINE_BUILD)/$(level)/final/$(level).v SPEF_$(level)=$(BASELINE_BUILD)/$(level)/final/$(level).spef)
GRADE_BASELINE_CONSTRAINTS = constraints/clock_figures.tcl $(wildcard constraints/*.func.sdc constraints/*.common.sdc)

# Level and corner of a run name such as expiry_sequencer_slow
run_corner = $(lastword $(subst _, ,$(1)))
run_level = $(patsubst %_$(call run_corner,$(1)),%,$(1))

.SECONDARY: $(GRADE_BASELINE_RUNS:%=$(GRADE_BASELINE_OUT)/%.summary.txt)

.PHONY: grade-baseline

grade-baseline: $(GRADE_BASELINE_RUNS:%=$(GRADE_BASELINE_OUT)/%.classes.txt) $(GRADE_BASELINE_LEVELS:%=$(GRADE_BASELINE_OUT)/%.vt.txt) \
  $(GRADE_BASELINE_OUT)/flat_slow.links.tsv
	@for run in $(GRADE_BASELINE_RUNS); do cat $(GRADE_BASELINE_OUT)/$$run.summary.txt; grep -v '^  ' $(GRADE_BASELINE_OUT)/$$run.classes.txt; echo; done
	@for level in $(GRADE_BASELINE_LEVELS); do echo "$$level clock insertion"; cat $(GRADE_BASELINE_OUT)/$${level}_slow.clock.tsv; \
	  sed -n '2,6p' $(GRADE_BASELINE_OUT)/$$level.vt.txt; echo; done
	@cat $(GRADE_BASELINE_OUT)/flat_slow.links.tsv

# One session a level and corner, the partitions at the top by their timing views
$(GRADE_BASELINE_OUT)/%.summary.txt: flow/grade_baseline.tcl flow/failing_ends.tcl flow/common.tcl $(GRADE_BASELINE_CONSTRAINTS)
	$(if $(filter w8_1400,$(CONFIG)),,$(error grade-baseline times the released layouts at the grade's clock: run it with CONFIG=w8_1400))
	@mkdir -p $(GRADE_BASELINE_OUT)
	env LEVEL=$(call run_level,$*) CORNER=$(call run_corner,$*) OUT=$(GRADE_BASELINE_OUT)/$* \
	  DB=$(BASELINE_BUILD)/$(call run_level,$*)/final/final.odb \
	  SPEF=$(BASELINE_BUILD)/$(call run_level,$*)/final/$(call run_level,$*).spef \
	  SDC=constraints/$(call run_level,$*).func.sdc PLATFORM_DIR=$(PLATFORM_DIR) BUILD_ROOT=$(abspath $(BASELINE_BUILD)) \
	  $(PNR_RUN) -log $(GRADE_BASELINE_OUT)/$*.log flow/grade_baseline.tcl > /dev/null || \
	  { rm -f $@; tail -5 $(GRADE_BASELINE_OUT)/$*.log; exit 1; }

# Flat timing as the flat-timing target runs it, on the released netlists and parasitics
$(GRADE_BASELINE_OUT)/flat_%.summary.txt: flow/grade_baseline_flat.tcl flow/flat_timing.tcl flow/failing_ends.tcl \
  $(GRADE_BASELINE_CONSTRAINTS)
	$(if $(filter w8_1400,$(CONFIG)),,$(error grade-baseline times the released layouts at the grade's clock: run it with CONFIG=w8_1400))
	@mkdir -p $(GRADE_BASELINE_OUT)
	env MODE=func CORNER=$* OUT=$(GRADE_BASELINE_OUT)/flat_$* SDC=constraints/ferret_tmr.func.sdc \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(GRADE_BASELINE_FLAT_ENV) \
	  $(PNR_RUN) -log $(GRADE_BASELINE_OUT)/flat_$*.log flow/grade_baseline_flat.tcl > /dev/null || \
	  { rm -f $@; tail -5 $(GRADE_BASELINE_OUT)/flat_$*.log; exit 1; }

$(GRADE_BASELINE_OUT)/flat_%.classes.txt: $(GRADE_BASELINE_OUT)/flat_%.summary.txt scripts/failing_classes.py
	$(PYTHON) scripts/failing_classes.py flat $(GRADE_BASELINE_OUT)/flat_$*.paths.txt $(GRADE_BASELINE_OUT)/flat_$*.endpoints.tsv \
	  --table $@.part --worst $(GRADE_BASELINE_OUT)/flat_$*.worst.txt > /dev/null && mv $@.part $@

$(GRADE_BASELINE_OUT)/%.classes.txt: $(GRADE_BASELINE_OUT)/%.summary.txt scripts/failing_classes.py
	$(PYTHON) scripts/failing_classes.py $(call run_level,$*) $(GRADE_BASELINE_OUT)/$*.paths.txt \
	  $(GRADE_BASELINE_OUT)/$*.endpoints.tsv --table $@.part --worst $(GRADE_BASELINE_OUT)/$*.worst.txt > /dev/null && mv $@.part $@

$(GRADE_BASELINE_OUT)/flat_slow.links.tsv: $(GRADE_BASELINE_OUT)/flat_slow.summary.txt scripts/link_delays.py scripts/failing_classes.py
	$(PYTHON) scripts/link_delays.py $(GRADE_BASELINE_OUT)/flat_slow.links.txt $(GRADE_BASELINE_OUT)/flat_slow.mean.txt \
	  --table $@.part > /dev/null && mv $@.part $@

# Threshold-voltage mix of each final netlist
define grade_baseline_vt
$(GRADE_BASELINE_OUT)/$(1).vt.txt: $(BASELINE_BUILD)/$(1)/final/$(1).v scripts/slvt_share.py
	@mkdir -p $(GRADE_BASELINE_OUT)
	$(PYTHON) scripts/slvt_share.py $$< > $$@.part && mv $$@.part $$@
endef
$(foreach level,$(GRADE_BASELINE_LEVELS),$(eval $(call grade_baseline_vt,$(level))))
