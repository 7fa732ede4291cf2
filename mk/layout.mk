# Layout up to placement: floorplan, placement, partition views, pictures

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
OPENROAD ?= openroad
LAYOUT_SDC_DIR ?= constraints
STAGE_HASH = $(PYTHON) scripts/stage_hash.py --threads $(THREADS)
PNR_RUN = $(PNR) -threads $(THREADS) -exit -no_init

LAYOUT_PARTITIONS := wheel_shard expiry_sequencer
LAYOUT_LEVELS := $(LAYOUT_PARTITIONS) ferret_tmr
LAYOUT_ENV = PLATFORM_DIR=$(PLATFORM_DIR) BUILD_ROOT=$(abspath $(BUILD))
# A level's settings, and for the derivative the released ones that they
# start from, and the configuration's outline figures
level_settings = flow/$(1)$(LEVEL_SUFFIX)/settings.py $(if $(CONFIG),flow/$(1)/settings.py) \
  $(if $(filter w8_1400,$(CONFIG)),flow/$(1)_w8/settings.py flow/ferret_tmr_w8/plan.py) \
  flow/ferret_tmr$(LEVEL_SUFFIX)/plan.py
FLOW_COMMON = flow/common.tcl flow/floorplan.py $(call level_settings,$*)

layout_netlist = $(BUILD)/$(1)/synth/synth.v
layout_sdc = $(LAYOUT_SDC_DIR)/$(1).func.sdc
# The mode file sources the level's common file and the clock figures, which
# the stamps count too
layout_sdc_inputs = $(call layout_sdc,$(1)) $(LAYOUT_SDC_DIR)/$(1).common.sdc $(LAYOUT_SDC_DIR)/clock_figures.tcl

# Run a stage unless its stamp matches the content of its inputs and the
# thread count. The stamp goes first, so that a failed run never leaves
# outputs under an old stamp.
# $(1) stamp, $(2) inputs, $(3) output that must exist, $(4) commands
define run_stage
	@mkdir -p $(dir $(1))
	@if [ -f $(3) ] && $(STAGE_HASH) check $(1) $(2); then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $(1) && start=$$(date +%s) && $(4) && \
	  echo "$$(( $$(date +%s) - start )) s" > $(dir $(1))runtime.txt && \
	  $(STAGE_HASH) write $(1) $(2) && \
	  echo "$(1): done in $$(cat $(dir $(1))runtime.txt)"; \
	fi
endef

.PHONY: layout layout-partitions check-release-rebuild release-hashes check-floorplan-case check-bump-sources check-bump-sources-case \
  check-stage-hash-case stage-hash-case-stage

layout-partitions: $(addprefix abstract-,$(LAYOUT_PARTITIONS)) $(addprefix gds-,$(LAYOUT_PARTITIONS)) \
  $(addprefix picture-routed-,$(LAYOUT_PARTITIONS))

layout: layout-partitions gds-ferret_tmr picture-routed-ferret_tmr check-bump-sources

# The top needs its partitions' views before its floorplan
floorplan-ferret_tmr: $(addprefix abstract-,$(LAYOUT_PARTITIONS))
FLOORPLAN_EXTRA_ferret_tmr = $(foreach p,$(LAYOUT_PARTITIONS),$(BUILD)/$(p)/abstract/stage.hash)

floorplan-%: synth-%
	$(call run_stage,$(BUILD)/$*/floorplan/stage.hash,\
	  $(FLOW_COMMON) flow/pins.py flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl \
	  $(call layout_netlist,$*) $(FLOORPLAN_EXTRA_$*),\
	  $(BUILD)/$*/floorplan/floorplan.odb,\
	  $(PYTHON) flow/floorplan.py $* $(BUILD)/$*/floorplan/geometry.tcl $(BUILD)/$*/floorplan/geometry.json \
	    --netlist $(call layout_netlist,$*) && \
	  $(PYTHON) flow/pins.py $* $(call layout_netlist,$*) $(BUILD)/$*/floorplan/geometry.json \
	    $(PLATFORM_DIR)/openRoad/make_tracks.tcl $(BUILD)/$*/floorplan/pins.tcl && \
	  env LEVEL=$* $(LAYOUT_ENV) STAGE_DIR=$(BUILD)/$*/floorplan NETLIST=$(call layout_netlist,$*) \
	    $(PNR_RUN) -log $(BUILD)/$*/floorplan/floorplan.log flow/floorplan.tcl > /dev/null)

# The top places its expiry and scan port buffers by script, at the 1.4 GHz
# grade its west output registers too, and checks the
# east strip after placement and at the end
PLACE_EXTRA_ferret_tmr = flow/port_buffers.tcl flow/strip_check.tcl flow/west_registers.tcl
FINAL_EXTRA_ferret_tmr = flow/strip_check.tcl $(BUILD)/ferret_tmr/floorplan/stage.hash

place-%: floorplan-%
	$(call run_stage,$(BUILD)/$*/place/stage.hash,\
	  $(FLOW_COMMON) flow/place.tcl flow/scan_stitch.tcl $(PLACE_EXTRA_$*) $(call layout_sdc_inputs,$*) \
	  $(BUILD)/$*/floorplan/stage.hash,\
	  $(BUILD)/$*/place/placed.odb,\
	  env LEVEL=$* $(LAYOUT_ENV) STAGE_DIR=$(BUILD)/$*/place FLOORPLAN_DIR=$(BUILD)/$*/floorplan \
	    SDC=$(call layout_sdc,$*) \
	    $(PNR_RUN) -log $(BUILD)/$*/place/place.log flow/place.tcl > /dev/null)

# Clock tree and repair at both corners
cts-%: place-%
	$(call run_stage,$(BUILD)/$*/cts/stage.hash,\
	  $(FLOW_COMMON) flow/cts.tcl $(call layout_sdc_inputs,$*) $(BUILD)/$*/place/stage.hash,\
	  $(BUILD)/$*/cts/cts.odb,\
	  env LEVEL=$* CORNERS="slow fast" $(LAYOUT_ENV) STAGE_DIR=$(BUILD)/$*/cts PLACE_DIR=$(BUILD)/$*/place \
	    FLOORPLAN_DIR=$(BUILD)/$*/floorplan SDC=$(call layout_sdc,$*) \
	    $(PNR_RUN) -log $(BUILD)/$*/cts/cts.log flow/cts.tcl > /dev/null)

# Global and detailed route, fillers
route-%: cts-%
	$(call run_stage,$(BUILD)/$*/route/stage.hash,\
	  $(FLOW_COMMON) flow/route.tcl $(call layout_sdc_inputs,$*) $(BUILD)/$*/cts/stage.hash,\
	  $(BUILD)/$*/route/routed.odb,\
	  env LEVEL=$* CORNERS="slow fast" $(LAYOUT_ENV) STAGE_DIR=$(BUILD)/$*/route CTS_DIR=$(BUILD)/$*/cts \
	    FLOORPLAN_DIR=$(BUILD)/$*/floorplan SDC=$(call layout_sdc,$*) \
	    $(PNR_RUN) -log $(BUILD)/$*/route/route.log flow/route.tcl > /dev/null)

# Last repair on extracted parasitics, rerouting what it touched
eco-%: route-%
	$(call run_stage,$(BUILD)/$*/eco/stage.hash,\
	  $(FLOW_COMMON) flow/eco.tcl $(call layout_sdc_inputs,$*) $(BUILD)/$*/route/stage.hash,\
	  $(BUILD)/$*/eco/routed.odb,\
	  env LEVEL=$* CORNERS="slow fast" $(LAYOUT_ENV) STAGE_DIR=$(BUILD)/$*/eco ROUTE_DIR=$(BUILD)/$*/route \
	    FLOORPLAN_DIR=$(BUILD)/$*/floorplan SDC=$(call layout_sdc,$*) \
	    $(PNR_RUN) -log $(BUILD)/$*/eco/eco.log flow/eco.tcl > /dev/null)

# Extraction, timing at both corners, final DEF, netlist and SPEF
final-%: eco-%
	$(call run_stage,$(BUILD)/$*/final/stage.hash,\
	  $(FLOW_COMMON) flow/final.tcl $(FINAL_EXTRA_$*) $(call layout_sdc_inputs,$*) $(BUILD)/$*/eco/stage.hash,\
	  $(BUILD)/$*/final/$*.def,\
	  env LEVEL=$* CORNERS="slow fast" $(LAYOUT_ENV) STAGE_DIR=$(BUILD)/$*/final ROUTE_DIR=$(BUILD)/$*/eco \
	    FLOORPLAN_DIR=$(BUILD)/$*/floorplan \
	    SDC=$(call layout_sdc,$*) \
	    $(PNR_RUN) -log $(BUILD)/$*/final/final.log flow/final.tcl > /dev/null)

# GDS: the routed DEF with the cells' layouts, and at the top the partitions'.
# The SRAMs have no layout in the platform and stay empty cells.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),/opt/eda/bin/python3)
GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach f,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(f)_1x_220121a.lef) \
  $(foreach m,fakeram_256x64 fakeram7_256x32 fakeram7_256x34 fakeram7_128x64,$(PLATFORM_DIR)/lef/$(m).lef)
GDS_CELLS = $(foreach f,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(f)_220121a.gds)
GDS_EXTRA_ferret_tmr = $(foreach p,$(LAYOUT_PARTITIONS),$(BUILD)/$(p)/final/$(p).gds)
GDS_LEFS_ferret_tmr = $(foreach p,$(LAYOUT_PARTITIONS),$(BUILD)/$(p)/abstract/$(p).lef)
gds-ferret_tmr: $(addprefix gds-,$(LAYOUT_PARTITIONS))

gds-%: final-%
	$(call run_stage,$(BUILD)/$*/gds/stage.hash,\
	  flow/gds_merge.py $(BUILD)/$*/final/stage.hash $(GDS_EXTRA_$*),\
	  $(BUILD)/$*/final/$*.gds,\
	  $(KLAYOUT_PYTHON) flow/gds_merge.py $(BUILD)/$*/final/$*.def $(BUILD)/$*/final/$*.gds \
	    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(GDS_LEFS) $(GDS_LEFS_$*) \
	    --gds $(GDS_CELLS) $(GDS_EXTRA_$*) --empty 'fakeram*' > $(BUILD)/$*/final/gds.log)

# The top's IR feed points, taken from the routed layout's M9 straps, must
# equal the rows committed in its sign-off configuration
check-bump-sources: final-ferret_tmr
	$(PYTHON) scripts/bump_sources.py $(BUILD)/ferret_tmr/final/ferret_tmr.def --check signoff/ferret_tmr$(LEVEL_SUFFIX).toml

# Each case of tests/cases/bump_sources must stop the generator with its line
check-bump-sources-case:
	@mkdir -p $(BUILD)
	@for case in $(basename $(wildcard tests/cases/bump_sources/*.def)); do \
	  if $(PYTHON) scripts/bump_sources.py $$case.def > /dev/null 2> $(BUILD)/bump_sources_case.txt; then \
	    echo "bump_sources passed $$case.def, which has a fault"; exit 1; \
	  fi; \
	  grep -qxF "$$(cat $$case.expected)" $(BUILD)/bump_sources_case.txt || \
	    { echo "bump_sources missed on $$case.def: $$(cat $(BUILD)/bump_sources_case.txt)"; exit 1; }; \
	  echo "bump_sources failed on $$case.def as expected"; \
	done

# Partition views from the routed layout, one session for each corner, so
# that no view takes another corner's arcs
abstract-%: final-%
	$(call run_stage,$(BUILD)/$*/abstract/stage.hash,\
	  $(FLOW_COMMON) flow/abstract.tcl $(call layout_sdc_inputs,$*) $(BUILD)/$*/final/stage.hash,\
	  $(BUILD)/$*/abstract/$*.lef,\
	  for corner in slow typical fast; do \
	    env LEVEL=$* CORNER=$$corner $(LAYOUT_ENV) STAGE_DIR=$(BUILD)/$*/abstract FINAL_DIR=$(BUILD)/$*/final \
	      SDC=$(call layout_sdc,$*) \
	      $(PNR_RUN) -log $(BUILD)/$*/abstract/abstract_$$corner.log flow/abstract.tcl > /dev/null || exit 1; \
	  done)

# A level through global routing and its repair only, for its congestion map
# and for comparing floorplans before a full route
groute-%: cts-%
	$(call run_stage,$(BUILD)/$*/groute/stage.hash,\
	  flow/common.tcl flow/floorplan.py $(call level_settings,$*) flow/route.tcl $(call layout_sdc_inputs,$*) \
	  $(BUILD)/$*/cts/stage.hash,\
	  $(BUILD)/$*/groute/groute.def,\
	  env LEVEL=$* CORNERS="slow fast" ROUTE_GLOBAL_ONLY=1 $(LAYOUT_ENV) STAGE_DIR=$(BUILD)/$*/groute \
	    CTS_DIR=$(BUILD)/$*/cts FLOORPLAN_DIR=$(BUILD)/$*/floorplan SDC=$(call layout_sdc,$*) \
	    $(PNR_RUN) -log $(BUILD)/$*/groute/groute.log flow/route.tcl > /dev/null)

# Congestion map of the top's global route
congestion-map-ferret_tmr: groute-ferret_tmr
	$(PYTHON) flow/congestion_map.py $(BUILD)/ferret_tmr/groute/groute.def $(BUILD)/ferret_tmr/groute/groute.guide \
	  $(BUILD)/ferret_tmr/floorplan/geometry.json runs/ferret_tmr$(LEVEL_SUFFIX)_congestion.png

# Congestion map of a partition's global route
congestion-map-%: groute-%
	$(PYTHON) flow/congestion_map.py $(BUILD)/$*/cts/cts.def $(BUILD)/$*/groute/groute.guide \
	  $(BUILD)/$*/floorplan/geometry.json runs/$*$(LEVEL_SUFFIX)_congestion.png --scale 2

# The top's routed picture is also the README's small one. The shard's cells
# are dense enough that 900 pixels makes a picture of 400 KB.
PICTURE_SMALL_ferret_tmr = $(if $(CONFIG),,PICTURE_SMALL=runs/ferret_tmr_small.png)
PICTURE_WIDTH_wheel_shard = PICTURE_WIDTH=700

picture-%: place-%
	$(call run_stage,$(BUILD)/$*/picture/stage.hash,\
	  flow/picture.tcl $(BUILD)/$*/place/stage.hash,\
	  runs/$*$(LEVEL_SUFFIX)_placed.png,\
	  mkdir -p runs && env LEVEL=$* $(LAYOUT_ENV) QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/$*/place/placed.def \
	    PICTURE=runs/$*$(LEVEL_SUFFIX)_placed.png $(PICTURE_WIDTH_$*) \
	    $(OPENROAD) -exit -no_init -no_splash -log $(BUILD)/$*/picture/picture.log flow/picture.tcl > /dev/null)

picture-routed-%: final-%
	$(call run_stage,$(BUILD)/$*/picture_routed/stage.hash,\
	  flow/picture.tcl $(BUILD)/$*/final/stage.hash,\
	  runs/$*$(LEVEL_SUFFIX)_routed.png,\
	  mkdir -p runs && env LEVEL=$* $(LAYOUT_ENV) QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/$*/final/$*.def \
	    PICTURE=runs/$*$(LEVEL_SUFFIX)_routed.png $(PICTURE_SMALL_$*) $(PICTURE_WIDTH_$*) \
	    $(OPENROAD) -exit -no_init -no_splash -log $(BUILD)/$*/picture_routed/picture.log flow/picture.tcl > /dev/null)

# Floorplan and scan targets of the placed design, in CI
check-floorplan-%: place-%
	$(PYTHON) scripts/check_floorplan.py $* $(BUILD)/$*/place/placed.def $(BUILD)/$*/floorplan/geometry.json \
	  --lef-dir $(PLATFORM_DIR)/lef --build $(BUILD)

# The check must fail on each layout with planted faults, with every line of
# its .expected file. The geometry is made from the case's own macros.
FLOORPLAN_CASES := $(basename $(wildcard tests/cases/floorplan/*.def))

check-floorplan-case:
	@mkdir -p $(BUILD)/check_floorplan_case
	@for case in $(FLOORPLAN_CASES); do \
	  name=$$(basename $$case); out=$(BUILD)/check_floorplan_case/$$name; \
	  $(PYTHON) flow/floorplan.py wheel_shard $$out.tcl $$out.json --netlist $$case.def || exit 1; \
	  if $(PYTHON) scripts/check_floorplan.py wheel_shard $$case.def $$out.json \
	      --lef-dir $(PLATFORM_DIR)/lef > $$out.report; then \
	    echo "check_floorplan passed $$case.def, which has planted faults"; exit 1; \
	  fi; \
	  while read -r line; do \
	    grep -qxF "$$line" $$out.report || { echo "check_floorplan missed on $$name: $$line"; exit 1; }; \
	  done < $$case.expected; \
	  echo "check_floorplan failed on $$case.def as expected"; \
	done

# Router markers and final slack of each level, against the pending list (CI)
check-route-%: final-%
	$(PYTHON) scripts/check_route.py $*$(LEVEL_SUFFIX) $(BUILD)/$*/eco/route_drc.rpt $(BUILD)/$*/final/final.log

# Each case of tests/cases/check_route must fail, and the clean pair must pass
check-route-case:
	@cd tests/cases/check_route && \
	$(PYTHON) $(CURDIR)/scripts/check_route.py case clean.rpt met.log --pending pending_empty > /dev/null || \
	  { echo "check_route failed on the clean case"; exit 1; }; \
	grep -v '^#' cases.txt | while read -r report log; do \
	  if $(PYTHON) $(CURDIR)/scripts/check_route.py case $$report $$log --pending pending_empty; then \
	    echo "check_route passed $$report with $$log, which it must fail"; exit 1; \
	  fi; \
	done; echo "check_route failed on every bad case as expected"

# The top's own views for the chip, from its routed layout and its
# partitions' views, one session for each corner
abstract-ferret_tmr: final-ferret_tmr
	$(call run_stage,$(BUILD)/ferret_tmr/abstract/stage.hash,\
	  flow/common.tcl flow/abstract_top.tcl $(call layout_sdc_inputs,ferret_tmr) $(BUILD)/ferret_tmr/final/stage.hash,\
	  $(BUILD)/ferret_tmr/abstract/ferret_tmr.lef,\
	  for corner in slow typical fast; do \
	    env LEVEL=ferret_tmr CORNER=$$corner $(LAYOUT_ENV) STAGE_DIR=$(BUILD)/ferret_tmr/abstract \
	      FINAL_DIR=$(BUILD)/ferret_tmr/final SDC=$(call layout_sdc,ferret_tmr) \
	      $(PNR_RUN) -log $(BUILD)/ferret_tmr/abstract/abstract_$$corner.log flow/abstract_top.tcl > /dev/null || exit 1; \
	  done)

# A stamp written at 4 threads must fail its check at 8, and a stamp or a
# check without a thread count must fail too, so that the stage runs again
STAMP_CASE = tests/cases/stage_hash
STAMP_CASE_OUT = $(BUILD)/stage_hash_case

stage-hash-case-stage:
	$(call run_stage,$(STAMP_CASE_OUT)/stage/stage.hash,$(STAMP_CASE)/input.txt,$(STAMP_CASE_OUT)/stage/output.txt,\
	  cp $(STAMP_CASE)/input.txt $(STAMP_CASE_OUT)/stage/output.txt)

stamp_case_run = $(MAKE) --no-print-directory stage-hash-case-stage THREADS=$(1) > $(STAMP_CASE_OUT)/$(2).log 2>&1 && \
  grep -q "stage.hash: $(3)" $(STAMP_CASE_OUT)/$(2).log || \
  { cat $(STAMP_CASE_OUT)/$(2).log; echo "stage_hash case: $(2) at $(1) threads did not report '$(3)'"; exit 1; }
stamp_case_check = $(PYTHON) scripts/stage_hash.py --threads $(1) check $(STAMP_CASE_OUT)/stage/stage.hash $(STAMP_CASE)/input.txt

check-stage-hash-case:
	@rm -rf $(STAMP_CASE_OUT) && mkdir -p $(STAMP_CASE_OUT)
	@$(call stamp_case_run,4,first,done in)
	@$(call stamp_case_run,4,again,inputs unchanged)
	@head -n 1 $(STAMP_CASE_OUT)/stage/stage.hash | grep -qx "threads 4" || \
	  { echo "stage_hash case: the stamp does not record 4 threads"; exit 1; }
	@if $(call stamp_case_check,8) > $(STAMP_CASE_OUT)/check8.txt; then \
	  echo "stage_hash case: a stamp written at 4 threads passed its check at 8"; exit 1; fi
	@grep -qF "was written at 4 threads, not 8" $(STAMP_CASE_OUT)/check8.txt || \
	  { cat $(STAMP_CASE_OUT)/check8.txt; echo "stage_hash case: no reason given at 8 threads"; exit 1; }
	@$(call stamp_case_run,8,other_count,done in)
	@tail -n 1 $(STAMP_CASE_OUT)/stage/stage.hash > $(STAMP_CASE_OUT)/digest_only
	@mv $(STAMP_CASE_OUT)/digest_only $(STAMP_CASE_OUT)/stage/stage.hash
	@if $(call stamp_case_check,8) > $(STAMP_CASE_OUT)/check_old.txt; then \
	  echo "stage_hash case: a stamp without a thread count passed its check"; exit 1; fi
	@grep -qF "records no thread count" $(STAMP_CASE_OUT)/check_old.txt || \
	  { cat $(STAMP_CASE_OUT)/check_old.txt; echo "stage_hash case: no reason given for the old stamp"; exit 1; }
	@$(call stamp_case_run,8,old_stamp,done in)
	@if $(PYTHON) scripts/stage_hash.py check $(STAMP_CASE_OUT)/stage/stage.hash $(STAMP_CASE)/input.txt 2> /dev/null; then \
	  echo "stage_hash case: a check without a thread count passed"; exit 1; fi
	@echo "stage_hash case: stamps at 4 threads fail at 8, stamps without a count fail, as expected"

# Both released configurations' netlists and layouts, rebuilt, must equal
# those of their last sign-off byte for byte. The 1.4 GHz grade is not
# compared.
check-release-rebuild: gds-ferret_tmr
	@$(if $(CONFIG),echo "check-release-rebuild covers both configurations: run it without CONFIG"; exit 1)
	$(MAKE) --no-print-directory CONFIG=w8 gds-ferret_tmr
	sed 's#  build/#  $(BUILD)/#' runs/rebuild.sha256 | sha256sum --check --strict -
	sed 's#  build/#  $(BUILD)/#' runs/rebuild_w8.sha256 | sha256sum --check --strict -

# The hashes that check-release-rebuild compares, written from the build of
# a sign-off of one configuration, for example
# make CONFIG=w8 release-hashes BUILD=SIGNOFF_BUILD COMMIT=ae10101
RELEASE_HASH_FILES = $(foreach level,$(LAYOUT_LEVELS),$(level)/synth/synth.v $(level)/final/$(level).v \
  $(level)/final/$(level).def $(level)/final/$(level).gds)
RELEASE_HASHES = runs/rebuild$(LEVEL_SUFFIX).sha256

release-hashes:
	@test -n "$(COMMIT)" || { echo "release-hashes: set COMMIT"; exit 1; }
	{ echo "# SHA-256 of the layouts and netlists signed off at commit $(COMMIT), $(if $(CONFIG),configuration $(CONFIG),the released configuration),"; \
	  echo "# written by make release-hashes from that build; make check-release-rebuild compares a rebuild with them"; \
	  cd $(BUILD) && sha256sum $(RELEASE_HASH_FILES) | sed 's#  #  build/$(if $(CONFIG),$(CONFIG)/)#'; } > $(RELEASE_HASHES).tmp
	mv $(RELEASE_HASHES).tmp $(RELEASE_HASHES)
