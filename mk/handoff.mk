# Hand-off of every level to chip integration, and the pin tables of the integration notes

HANDOFF_PARTITIONS := wheel_shard expiry_sequencer
HANDOFF_LEVELS := $(HANDOFF_PARTITIONS) ferret_tmr
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow typical fast
HANDOFF_OUT ?= $(BUILD)/handoff
HANDOFF_TABLES := $(addprefix handoff-table-,$(HANDOFF_LEVELS))

.PHONY: handoff handoff-tables $(HANDOFF_TABLES) $(addprefix handoff-sdc-,$(HANDOFF_LEVELS)) \
  $(addprefix handoff-pin-tables-,$(HANDOFF_LEVELS)) check-handoff-cases

# Pin tables. A partition's are read from its abstract and timing views, the
# top's from its abstract and timing views and, for the partitions' places,
# its final DEF. The table's header names the files that were read.
handoff_views = $(BUILD)/$(1)/abstract/$(1).lef \
  --lib $(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(BUILD)/$(1)/abstract/$(1)_$(corner).lib)
pin_table_args_wheel_shard = $(call handoff_views,wheel_shard)
pin_table_args_expiry_sequencer = $(call handoff_views,expiry_sequencer)
pin_table_args_ferret_tmr = $(call handoff_views,ferret_tmr) \
  --placement $(BUILD)/ferret_tmr/final/ferret_tmr.def --block $(HANDOFF_PARTITIONS)

# The tables of the integration notes are read from the views as they stand.
# Build them first with make layout abstract-ferret_tmr.
handoff-tables: $(HANDOFF_TABLES)

$(HANDOFF_TABLES): handoff-table-%:
	$(PYTHON) scripts/pin_tables.py $(pin_table_args_$*) --out doc/pin_tables_$*.rst --build $(BUILD)

# Hand-off constraints: each mode's SDC with its port delays as numbers from
# the final layout at each corner. Both SDCs are timed on the layout, and no
# port may have more slack under the written one than at closure.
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
# the message that its .expected file gives, the comparison must refuse port
# slack better than at closure, and the gathering a missing file
HANDOFF_CASES := $(basename $(wildcard tests/cases/handoff_constraints/*.sdc))

check-handoff-cases:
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
	@rm -rf $(BUILD)/handoff_gather_case
	@if $(PYTHON) scripts/handoff_gather.py $(BUILD)/handoff_gather_case \
	    present.sdc=tests/cases/handoff_constraints/both_bounds.sdc \
	    missing.lef=tests/cases/handoff_constraints/missing.lef; then \
	  echo "handoff_gather passed with a missing file"; exit 1; \
	fi; test ! -e $(BUILD)/handoff_gather_case || { echo "handoff_gather copied files, one missing"; exit 1; }; \
	echo "handoff_gather refused a missing file as expected"

# Everything the chip needs of each level, gathered in one folder with a
# manifest. It fails, and copies nothing, when any file is missing.
handoff_files = \
  $(1)/$(1).gds=$(BUILD)/$(1)/final/$(1).gds \
  $(1)/$(1).lef=$(BUILD)/$(1)/abstract/$(1).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(1)/$(1)_$(corner).lib=$(BUILD)/$(1)/abstract/$(1)_$(corner).lib) \
  $(1)/$(1).v=$(BUILD)/$(1)/final/$(1).v \
  $(1)/$(1).spef=$(BUILD)/$(1)/final/$(1).spef \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
    $(1)/$(1).$(mode).$(corner).sdc=$(BUILD)/$(1)/handoff_sdc/$(1).$(mode).$(corner).sdc)) \
  $(1)/pin_tables_$(1).rst=$(BUILD)/$(1)/pin_tables/pin_tables_$(1).rst

handoff: $(foreach level,$(HANDOFF_LEVELS),gds-$(level) handoff-sdc-$(level) handoff-pin-tables-$(level))
	@$(PYTHON) scripts/handoff_gather.py $(HANDOFF_OUT) $(foreach level,$(HANDOFF_LEVELS),$(call handoff_files,$(level)))

$(addprefix handoff-pin-tables-,$(HANDOFF_LEVELS)): handoff-pin-tables-%: abstract-%
	@mkdir -p $(BUILD)/$*/pin_tables
	$(PYTHON) scripts/pin_tables.py $(pin_table_args_$*) --out $(BUILD)/$*/pin_tables/pin_tables_$*.rst --build $(BUILD)

