# Layout up to placement: floorplan, placement, partition views, pictures

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
OPENROAD ?= openroad
LAYOUT_SDC_DIR ?= constraints
STAGE_HASH = $(PYTHON) scripts/stage_hash.py
PNR_RUN = $(PNR) -threads $(THREADS) -exit -no_init

LAYOUT_PARTITIONS := wheel_shard expiry_sequencer
LAYOUT_LEVELS := $(LAYOUT_PARTITIONS) ferret_tmr
LAYOUT_ENV = PLATFORM_DIR=$(PLATFORM_DIR) BUILD_ROOT=$(abspath $(BUILD))
FLOW_COMMON = flow/common.tcl flow/floorplan.py flow/$*/settings.py

layout_netlist = $(BUILD)/$(1)/synth/synth.v
layout_sdc = $(LAYOUT_SDC_DIR)/$(1).func.sdc

# Run a stage unless its stamp matches the content of its inputs.
# $(1) stamp, $(2) inputs, $(3) output that must exist, $(4) commands
define run_stage
	@mkdir -p $(dir $(1))
	@if [ -f $(3) ] && $(STAGE_HASH) check $(1) $(2); then \
	  echo "$(1): inputs unchanged"; \
	else \
	  start=$$(date +%s) && $(4) && \
	  echo "$$(( $$(date +%s) - start )) s" > $(dir $(1))runtime.txt && \
	  $(STAGE_HASH) write $(1) $(2) && \
	  echo "$(1): done in $$(cat $(dir $(1))runtime.txt)"; \
	fi
endef

.PHONY: layout layout-partitions check-floorplan-case

layout-partitions: $(addprefix abstract-,$(LAYOUT_PARTITIONS)) $(addprefix picture-,$(LAYOUT_PARTITIONS))

layout: layout-partitions picture-ferret_tmr groute-ferret_tmr

# The top needs its partitions' views before its floorplan
floorplan-ferret_tmr: $(addprefix abstract-,$(LAYOUT_PARTITIONS))
FLOORPLAN_EXTRA_ferret_tmr = $(foreach p,$(LAYOUT_PARTITIONS),$(BUILD)/$(p)/abstract/stage.hash)

floorplan-%:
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

place-%: floorplan-%
	$(call run_stage,$(BUILD)/$*/place/stage.hash,\
	  $(FLOW_COMMON) flow/place.tcl flow/scan_stitch.tcl $(call layout_sdc,$*) $(BUILD)/$*/floorplan/stage.hash,\
	  $(BUILD)/$*/place/placed.odb,\
	  env LEVEL=$* $(LAYOUT_ENV) STAGE_DIR=$(BUILD)/$*/place FLOORPLAN_DIR=$(BUILD)/$*/floorplan \
	    SDC=$(call layout_sdc,$*) \
	    $(PNR_RUN) -log $(BUILD)/$*/place/place.log flow/place.tcl > /dev/null)

# One session for each corner, so that no view takes another corner's arcs
abstract-%: place-%
	$(call run_stage,$(BUILD)/$*/abstract/stage.hash,\
	  $(FLOW_COMMON) flow/abstract.tcl $(call layout_sdc,$*) $(BUILD)/$*/place/stage.hash,\
	  $(BUILD)/$*/abstract/$*.lef,\
	  for corner in slow typical fast; do \
	    env LEVEL=$* CORNER=$$corner $(LAYOUT_ENV) STAGE_DIR=$(BUILD)/$*/abstract PLACE_DIR=$(BUILD)/$*/place \
	      SDC=$(call layout_sdc,$*) \
	      $(PNR_RUN) -log $(BUILD)/$*/abstract/abstract_$$corner.log flow/abstract.tcl > /dev/null || exit 1; \
	  done)

groute-ferret_tmr: place-ferret_tmr
	$(call run_stage,$(BUILD)/ferret_tmr/groute/stage.hash,\
	  flow/common.tcl flow/global_route.tcl flow/congestion_map.py flow/ferret_tmr/settings.py $(BUILD)/ferret_tmr/place/stage.hash,\
	  $(BUILD)/ferret_tmr/groute/groute.odb,\
	  env LEVEL=ferret_tmr $(LAYOUT_ENV) STAGE_DIR=$(BUILD)/ferret_tmr/groute PLACE_DIR=$(BUILD)/ferret_tmr/place \
	    FLOORPLAN_DIR=$(BUILD)/ferret_tmr/floorplan SDC=$(call layout_sdc,ferret_tmr) \
	    $(PNR_RUN) -log $(BUILD)/ferret_tmr/groute/groute.log flow/global_route.tcl > /dev/null && \
	  mkdir -p runs && \
	  $(PYTHON) flow/congestion_map.py $(BUILD)/ferret_tmr/groute/groute.def $(BUILD)/ferret_tmr/groute/groute.guide \
	    $(BUILD)/ferret_tmr/floorplan/geometry.json runs/ferret_tmr_congestion.png)

# The top also gets the README's small picture. The shard's cells are dense
# enough that 900 pixels makes a picture of 400 KB.
PICTURE_SMALL_ferret_tmr = PICTURE_SMALL=runs/ferret_tmr_small.png
PICTURE_WIDTH_wheel_shard = PICTURE_WIDTH=700

picture-%: place-%
	$(call run_stage,$(BUILD)/$*/picture/stage.hash,\
	  flow/picture.tcl $(BUILD)/$*/place/stage.hash,\
	  runs/$*_placed.png,\
	  mkdir -p runs && env LEVEL=$* $(LAYOUT_ENV) QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/$*/place/placed.def \
	    PICTURE=runs/$*_placed.png $(PICTURE_SMALL_$*) $(PICTURE_WIDTH_$*) \
	    $(OPENROAD) -exit -no_init -no_splash -log $(BUILD)/$*/picture/picture.log flow/picture.tcl > /dev/null)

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
