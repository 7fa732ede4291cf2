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
	$(PYTHON) scripts/pin_tables.py $(pin_table_args_$*) --out doc/pin_tables_$*$(LEVEL_SUFFIX).rst --build $(BUILD)

# Hand-off constraints: each mode's SDC with its port delays as numbers from
# the final layout at each corner. Both SDCs are timed on the layout, and no
# port may have more slack under the written one than at closure.
$(addprefix handoff-sdc-,$(HANDOFF_LEVELS)): handoff-sdc-%: final-%
	$(call run_stage,$(BUILD)/$*/handoff_sdc/stage.hash,\
	  flow/common.tcl flow/port_timing.tcl scripts/handoff_constraints.py $(wildcard constraints/$*.*.sdc) constraints/clock_figures.tcl \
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

# The top's timing view of each corner against flat timing of every level's
# final netlist and parasitics, and the flat paths through the partition
# inputs that reach logic before a flop (see the integration notes)
VIEW_CHECK_OUT ?= $(BUILD)/view_check
VIEW_CHECK_LIMIT_PS := 5
# The port field of an expiry event is bits 37 to 39 of each of the 16 lanes
VIEW_CHECK_PORT_FIELD = $(foreach lane,$(shell seq 0 15),$(foreach bit,37 38 39,\
  u_sequencer/shard_exp_data[$(shell echo $$(( $(lane) * 64 + $(bit) )))]))
VIEW_CHECK_THROUGH = u_shard*/rsp_ready u_shard*/exp_ready u_sequencer/exp_ready* u_sequencer/shard_exp_valid* \
  u_shard*/req_valid u_shard*/ring_in_valid u_shard*/tick_now* $(VIEW_CHECK_PORT_FIELD)

.PHONY: handoff-view-check check-view-case

handoff-view-check: abstract-ferret_tmr handoff-sdc-ferret_tmr $(addprefix final-,$(HANDOFF_PARTITIONS))
	@mkdir -p $(VIEW_CHECK_OUT)
	@for corner in $(HANDOFF_CORNERS); do \
	  run=$(VIEW_CHECK_OUT)/$$corner; rm -f $$run.*; \
	  env ROLE=flat CORNER=$$corner $(LAYOUT_ENV) SDC=constraints/ferret_tmr.func.sdc OUT=$$run.flat.tsv \
	    THROUGH="$(VIEW_CHECK_THROUGH)" $(PNR_RUN) -log $$run.flat.log flow/view_check.tcl > /dev/null && \
	  env ROLE=bare CORNER=$$corner $(LAYOUT_ENV) SDC=$(BUILD)/ferret_tmr/handoff_sdc/ferret_tmr.func.$$corner.sdc \
	    OUT=$$run.bare.tsv $(PNR_RUN) -log $$run.bare.log flow/view_check.tcl > /dev/null && \
	  env ROLE=model CORNER=$$corner $(LAYOUT_ENV) FLAT=$$run.bare.tsv OUT=$$run.model.tsv TABLE=$$run.table.txt \
	    LIMIT=$(VIEW_CHECK_LIMIT_PS) $(PNR_RUN) -log $$run.model.log flow/view_check.tcl > /dev/null; \
	  status=$$?; cat $$run.table.txt 2> /dev/null; \
	  [ $$status -eq 0 ] || { tail -3 $$run.*.log; exit 1; }; \
	done

# The fast view held to the slow corner's flat figures must fail the check
check-view-case: handoff-view-check
	@if env ROLE=model CORNER=fast $(LAYOUT_ENV) FLAT=$(VIEW_CHECK_OUT)/slow.bare.tsv \
	    OUT=$(VIEW_CHECK_OUT)/case.model.tsv TABLE=$(VIEW_CHECK_OUT)/case.table.txt LIMIT=$(VIEW_CHECK_LIMIT_PS) \
	    $(PNR_RUN) -log $(VIEW_CHECK_OUT)/case.model.log flow/view_check.tcl > /dev/null; then \
	  echo "view check passed the fast view against the slow corner"; exit 1; \
	fi; grep -h "view check:" $(VIEW_CHECK_OUT)/case.model.log; echo "view check failed on the wrong corner as expected"
