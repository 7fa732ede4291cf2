# Pin order, supply and clock tables of each level, included by the integration notes

HANDOFF_PARTITIONS := wheel_shard expiry_sequencer
HANDOFF_CORNERS := slow typical fast
HANDOFF_TABLES := $(addprefix handoff-table-,$(HANDOFF_PARTITIONS) ferret_tmr)

# The top's pins are read from its final DEF, or from its placed DEF while the
# top does not route. The table's header names the file that was read.
HANDOFF_TOP_DEF ?= $(firstword $(wildcard $(BUILD)/ferret_tmr/final/ferret_tmr.def) \
  $(BUILD)/ferret_tmr/place/placed.def)

.PHONY: handoff-tables $(HANDOFF_TABLES)

# The tables are read from the views as they stand. Build them first with
# make layout, or with abstract-LEVEL and place-ferret_tmr.
handoff-tables: $(HANDOFF_TABLES)

$(addprefix handoff-table-,$(HANDOFF_PARTITIONS)): handoff-table-%:
	$(PYTHON) scripts/pin_tables.py $(BUILD)/$*/abstract/$*.lef doc/pin_tables_$*.rst --build $(BUILD) \
	  --lib $(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(BUILD)/$*/abstract/$*_$(corner).lib)

handoff-table-ferret_tmr:
	$(PYTHON) scripts/pin_tables.py $(HANDOFF_TOP_DEF) doc/pin_tables_ferret_tmr.rst --build $(BUILD) \
	  --block $(HANDOFF_PARTITIONS)
