# Pin order, supply and clock tables of each level, included by the integration notes

HANDOFF_PARTITIONS := wheel_shard expiry_sequencer
HANDOFF_CORNERS := slow typical fast
HANDOFF_TABLES := $(addprefix handoff-table-,$(HANDOFF_PARTITIONS) ferret_tmr)
HANDOFF_LEVELS := $(HANDOFF_PARTITIONS) ferret_tmr
HANDOFF_MODES := func shift

# The top's pins are read from its final DEF, or from its placed DEF while the
# top does not route. The table's header names the file that was read.
HANDOFF_TOP_DEF ?= $(firstword $(wildcard $(BUILD)/ferret_tmr/final/ferret_tmr.def) \
  $(BUILD)/ferret_tmr/place/placed.def)

.PHONY: handoff-tables $(HANDOFF_TABLES) $(addprefix handoff-sdc-,$(HANDOFF_LEVELS)) check-handoff-constraints-case

# The tables are read from the views as they stand. Build them first with
# make layout, or with abstract-LEVEL and place-ferret_tmr.
handoff-tables: $(HANDOFF_TABLES)

$(addprefix handoff-table-,$(HANDOFF_PARTITIONS)): handoff-table-%:
	$(PYTHON) scripts/pin_tables.py $(BUILD)/$*/abstract/$*.lef doc/pin_tables_$*.rst --build $(BUILD) \
	  --lib $(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(BUILD)/$*/abstract/$*_$(corner).lib)

handoff-table-ferret_tmr:
	$(PYTHON) scripts/pin_tables.py $(HANDOFF_TOP_DEF) doc/pin_tables_ferret_tmr.rst --build $(BUILD) \
	  --block $(HANDOFF_PARTITIONS)

# Hand-off constraints: each mode's SDC with its port delays as numbers from
# the final layout at each corner. Both SDCs are timed on the layout, and the
# port slack under the written one must match closure.
$(addprefix handoff-sdc-,$(HANDOFF_LEVELS)): handoff-sdc-%: final-%
	$(call run_stage,$(BUILD)/$*/handoff_sdc/stage.hash,\
	  flow/common.tcl flow/port_timing.tcl scripts/handoff_constraints.py $(wildcard constraints/$*.*.sdc) \
	  $(BUILD)/$*/final/stage.hash,\
	  $(BUILD)/$*/handoff_sdc/$*.$(lastword $(HANDOFF_MODES)).$(lastword $(HANDOFF_CORNERS)).sdc,\
	  rm -f $(BUILD)/$*/handoff_sdc/*.sdc $(BUILD)/$*/handoff_sdc/*.tsv && \
	  for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	    run=$(BUILD)/$*/handoff_sdc/$${mode}_$$corner; sdc=$(BUILD)/$*/handoff_sdc/$*.$$mode.$$corner.sdc; \
	    env LEVEL=$* CORNER=$$corner $(LAYOUT_ENV) FINAL_DIR=$(BUILD)/$*/final SDC=constraints/$*.$$mode.sdc \
	      OUT=$$run.closure.tsv $(PNR_RUN) -log $$run.closure.log flow/port_timing.tcl > /dev/null && \
	    $(PYTHON) scripts/handoff_constraints.py write constraints/$*.$$mode.sdc $$run.closure.tsv $$sdc \
	      --corner $$corner && \
	    env LEVEL=$* CORNER=$$corner $(LAYOUT_ENV) FINAL_DIR=$(BUILD)/$*/final SDC=$$sdc \
	      OUT=$$run.handoff.tsv $(PNR_RUN) -log $$run.handoff.log flow/port_timing.tcl > /dev/null && \
	    $(PYTHON) scripts/handoff_constraints.py compare $$run.closure.tsv $$run.handoff.tsv \
	      > $$run.compare.txt && sed "s/^/$$mode $$corner: /" $$run.compare.txt || exit 1; \
	  done; done)

# The generator must refuse each SDC of tests/cases/handoff_constraints, with
# the message that its .expected file gives, and the comparison must refuse
# port slack better than at closure
HANDOFF_CASES := $(basename $(wildcard tests/cases/handoff_constraints/*.sdc))

check-handoff-constraints-case:
	@mkdir -p $(BUILD)/handoff_constraints_case
	@for case in $(HANDOFF_CASES); do \
	  out=$(BUILD)/handoff_constraints_case/$$(basename $$case); \
	  if $(PYTHON) scripts/handoff_constraints.py write $$case.sdc tests/cases/handoff_constraints/arrivals.tsv \
	      $$out.sdc --corner slow --root tests/cases/handoff_constraints 2> $$out.err; then \
	    echo "handoff_constraints wrote $$case.sdc, which it must refuse"; exit 1; \
	  fi; \
	  grep -qF "$$(cat $$case.expected)" $$out.err || \
	    { echo "handoff_constraints failed on $$case.sdc for another reason:"; cat $$out.err; exit 1; }; \
	  echo "handoff_constraints refused $$case.sdc as expected: $$(cat $$out.err)"; \
	done
	@if $(PYTHON) scripts/handoff_constraints.py compare tests/cases/handoff_constraints/arrivals.tsv \
	    tests/cases/handoff_constraints/optimistic.tsv; then \
	  echo "handoff_constraints took slack better than closure"; exit 1; \
	fi; echo "handoff_constraints refused slack better than closure as expected"
