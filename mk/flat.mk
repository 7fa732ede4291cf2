# Flat timing of the top with its partitions, from each level's final netlist and parasitics

FLAT_OUT ?= $(BUILD)/flat
FLAT_LEVELS := ferret_tmr wheel_shard expiry_sequencer
FLAT_RUNS := func_slow func_fast shift_slow shift_fast

flat_netlist = $(BUILD)/$(1)/final/$(1).v
flat_spef = $(BUILD)/$(1)/final/$(1).spef

# The layout stage that writes those files at each level. Set empty, the
# checks take the files as they stand.
FINAL_STAGE ?= final
FLAT_INPUTS = $(if $(FINAL_STAGE),$(addprefix $(FINAL_STAGE)-,$(FLAT_LEVELS)),\
  $(foreach level,$(FLAT_LEVELS),$(call flat_netlist,$(level)) $(call flat_spef,$(level))))
FLAT_ENV = $(foreach level,$(FLAT_LEVELS),NETLIST_$(level)=$(call flat_netlist,$(level)) SPEF_$(level)=$(call flat_spef,$(level)))

.PHONY: flat-timing

# Setup and hold across the levels must meet in every mode and corner
flat-timing: $(FLAT_RUNS:%=$(FLAT_OUT)/%.json)
	@for run in $(FLAT_RUNS); do sed -n '/^check/,/^hold/p' $(FLAT_OUT)/$$run.txt | sed "s/^/$$run: /"; done
	@$(PYTHON) scripts/flat_slack.py $(FLAT_RUNS:%=$(FLAT_OUT)/%.json)

# One session for each mode and corner, as sign-off times them
$(FLAT_OUT)/%.json: flow/flat_timing.tcl $(wildcard constraints/ferret_tmr.*.sdc) constraints/clock_figures.tcl $(FLAT_INPUTS)
	@mkdir -p $(FLAT_OUT)
	env MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) OUT=$(FLAT_OUT)/$* \
	  SDC=constraints/ferret_tmr.$(word 1,$(subst _, ,$*)).sdc PLATFORM_DIR=$(PLATFORM_DIR) $(FLAT_ENV) \
	  $(PNR_RUN) -log $(FLAT_OUT)/$*.log flow/flat_timing.tcl > /dev/null || \
	  { rm -f $@; tail -5 $(FLAT_OUT)/$*.log; exit 1; }
