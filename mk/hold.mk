# Hold buffers of each level's final layout, sorted by what they fix

HOLD_CENSUS_OUT ?= $(BUILD)/hold_census
HOLD_CENSUS_LEVELS := wheel_shard expiry_sequencer ferret_tmr

.PHONY: hold-census

hold-census: $(HOLD_CENSUS_LEVELS:%=$(HOLD_CENSUS_OUT)/%.table.txt)
	@cat $^

$(HOLD_CENSUS_OUT)/%.table.txt: flow/hold_census.tcl scripts/hold_census.py $(BUILD)/%/final/final.odb
	@mkdir -p $(HOLD_CENSUS_OUT)
	env LEVEL=$* CORNER=fast MODE=func OUT=$(HOLD_CENSUS_OUT)/$* DB=$(BUILD)/$*/final/final.odb \
	  SPEF=$(BUILD)/$*/final/$*.spef SDC=constraints/$*.func.sdc $(LAYOUT_ENV) \
	  $(PNR_RUN) -log $(HOLD_CENSUS_OUT)/$*.log flow/hold_census.tcl > /dev/null
	$(PYTHON) scripts/hold_census.py $* $(HOLD_CENSUS_OUT)/$*.chains.txt $(HOLD_CENSUS_OUT)/$*.csv > $@ || { cat $@; rm -f $@; exit 1; }
