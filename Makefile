# Ferret-TMR build and checks
.DEFAULT_GOAL := ci
BUILD ?= build
PYTHON ?= python3

include tools/tools.mk
include $(sort $(wildcard mk/*.mk))
