# Ferret-TMR build and checks
.DEFAULT_GOAL := ci
BUILD ?= build
PYTHON ?= python3

# Configuration: empty for the released design, w8 for the 8-way derivative.
# The derivative reads its own design files, package, settings and sign-off
# configurations, and builds under BUILD/w8, so that its runs never write a
# released level's folders. The scripts read CONFIG from the environment.
CONFIG ?=
ifneq ($(filter-out w8,$(CONFIG)),)
$(error CONFIG must be empty or w8, not $(CONFIG))
endif
export CONFIG
LEVEL_SUFFIX := $(if $(CONFIG),_$(CONFIG))
PACKAGE := rtl/ferret_pkg$(LEVEL_SUFFIX).sv
TOP_DESIGN := $(if $(CONFIG),designs/ferret_tmr$(LEVEL_SUFFIX).json,design.json)
ifneq ($(CONFIG),)
override BUILD := $(BUILD)/$(CONFIG)
endif

include tools/tools.mk
include $(sort $(wildcard mk/*.mk))

# The derivative's levels by name: make place-wheel_shard_w8 is
# make CONFIG=w8 place-wheel_shard
ifeq ($(CONFIG),)
DERIVATIVE_STAGES := synth floorplan place cts route eco final gds abstract picture picture-routed check-floorplan \
  check-route signoff ci-function ci-early equiv equiv-placed equiv-final scan-shift
DERIVATIVE_TARGETS := $(foreach stage,$(DERIVATIVE_STAGES),$(foreach level,wheel_shard expiry_sequencer ferret_tmr,\
  $(stage)-$(level)_w8))
.PHONY: $(DERIVATIVE_TARGETS)
$(DERIVATIVE_TARGETS): %_w8:
	$(MAKE) --no-print-directory CONFIG=w8 $*
endif
