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
