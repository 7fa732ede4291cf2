# Ferret-TMR build and checks
.DEFAULT_GOAL := ci
BUILD ?= build
PYTHON ?= python3

# Configuration: empty for the released design, w8 for the 8-way derivative,
# w8_1400 for the derivative's 1.4 GHz speed grade. Each configuration but
# the released one reads its own design files, package, settings and sign-off
# configurations, and builds under BUILD/CONFIG, so that its runs never write
# another configuration's folders. The scripts and constraints read CONFIG
# from the environment.
CONFIG ?=
ifneq ($(filter-out w8 w8_1400,$(CONFIG)),)
$(error CONFIG must be empty, w8 or w8_1400, not $(CONFIG))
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

# The other configurations' levels by name: make place-wheel_shard_w8 is
# make CONFIG=w8 place-wheel_shard, and place-wheel_shard_w8_1400 is
# make CONFIG=w8_1400 place-wheel_shard
ifeq ($(CONFIG),)
DERIVATIVE_STAGES := synth floorplan place cts route eco final gds abstract picture picture-routed check-floorplan \
  check-route signoff ci-function ci-early equiv equiv-placed equiv-final scan-shift
DERIVATIVE_TARGETS := $(foreach stage,$(DERIVATIVE_STAGES),$(foreach level,wheel_shard expiry_sequencer ferret_tmr,\
  $(stage)-$(level)_w8))
.PHONY: $(DERIVATIVE_TARGETS)
$(DERIVATIVE_TARGETS): %_w8:
	$(MAKE) --no-print-directory CONFIG=w8 $*
GRADE_TARGETS := $(addsuffix _1400,$(DERIVATIVE_TARGETS))
.PHONY: $(GRADE_TARGETS)
$(GRADE_TARGETS): %_w8_1400:
	$(MAKE) --no-print-directory CONFIG=w8_1400 $*
endif
