# Synthesis of every level into build/LEVEL/synth, redone only when its inputs' content or the thread count changes

SYNTH_LEVELS := wheel_shard expiry_sequencer ferret_tmr
SYNTH_HASH = $(PYTHON) scripts/stage_hash.py --threads $(THREADS)

# The top's RTL lists the partitions too, which it keeps as black boxes. SYNTH_DESIGN_level names
# another design file for a trial.
synth_design = $(or $(SYNTH_DESIGN_$(1)),$(if $(filter ferret_tmr,$(1)),$(TOP_DESIGN),designs/$(1)$(LEVEL_SUFFIX).json))
SYNTH_BOXES_ferret_tmr := wheel_shard expiry_sequencer

# Only the top's reset synchronisers have an asynchronous reset.
SYNTH_ASYNC_FLOPS_ferret_tmr := 1

# Threshold flavours, RVT first
SYNTH_VT_wheel_shard ?= RVT
SYNTH_VT_expiry_sequencer ?= RVT
SYNTH_VT_ferret_tmr ?= RVT

synth_settings = vt "$(SYNTH_VT_$(1))" blackboxes "$(SYNTH_BOXES_$(1))" async_flops $(or $(SYNTH_ASYNC_FLOPS_$(1)),0)

.PHONY: synth $(addprefix synth-,$(SYNTH_LEVELS)) check-slvt-cases

synth: $(addprefix synth-,$(SYNTH_LEVELS))

$(addprefix synth-,$(SYNTH_LEVELS)): synth-%:
	@mkdir -p $(BUILD)/$*/synth
	@$(PYTHON) scripts/design_files.py $(call synth_design,$*) > $(BUILD)/$*/synth/files.txt
	@out=$(BUILD)/$*/synth; \
	inputs="$$(cat $$out/files.txt) $(call synth_design,$*) $(wildcard constraints/$*.*.sdc) constraints/clock_figures.tcl tools/synth.tcl"; \
	if [ -f $$out/synth.v ] && $(SYNTH_HASH) check $$out/stage.hash --value '$(call synth_settings,$*)' $$inputs; then \
	  echo "synth-$*: inputs unchanged"; \
	else \
	  rm -f $$out/stage.hash; \
	  start=$$(date +%s); \
	  $(call SYNTH_RUN,$*,$$out/files.txt,constraints/$*.func.sdc,$$out,$(call synth_settings,$*)) || \
	    { tail -20 $$out/synth.log; exit 1; }; \
	  echo "$$(( $$(date +%s) - start )) s" > $$out/runtime.txt; \
	  $(SYNTH_HASH) write $$out/stage.hash --value '$(call synth_settings,$*)' $$inputs; \
	fi
	@$(PYTHON) scripts/slvt_share.py $(BUILD)/$*/synth/synth.v > $(BUILD)/$*/synth/slvt.txt || \
	  { cat $(BUILD)/$*/synth/slvt.txt; exit 1; }
	@echo "synth-$*: $$(cat $(BUILD)/$*/synth/runtime.txt)"; $(call SYNTH_SUMMARY,$(BUILD)/$*/synth); \
	  grep -E '^(cells|flops|slvt|PASS)' $(BUILD)/$*/synth/slvt.txt

# The SLVT check must fail on a netlist over the limit and on one it can't read
check-slvt-cases:
	@! $(PYTHON) scripts/slvt_share.py tests/cases/slvt_share_over_limit.v
	@! $(PYTHON) scripts/slvt_share.py tests/cases/slvt_share_unreadable.v
	@echo "check-slvt-cases: both bad netlists fail"
