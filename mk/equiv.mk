# Equivalence of each level's synthesized, placed and final netlists with its RTL

EQUIV_LEVELS := wheel_shard expiry_sequencer ferret_tmr
EQUIV_WALL_S ?= 3600
EQUIV_CLOCKS_ferret_tmr := clk pclk

.PHONY: equiv $(addprefix equiv-,$(EQUIV_LEVELS)) equiv-placed $(addprefix equiv-placed-,$(EQUIV_LEVELS)) equiv-placed-case \
  equiv-final $(addprefix equiv-final-,$(EQUIV_LEVELS))

equiv: $(addprefix equiv-,$(EQUIV_LEVELS))

$(addprefix equiv-,$(EQUIV_LEVELS)): equiv-%: synth-%
	@out=$(BUILD)/$*/equiv; synth=$(BUILD)/$*/synth; \
	if [ -f $$out/passed ] && $(SYNTH_HASH) check $$out/stage.hash $$synth/synth.v $$synth/files.txt $(EQUIV_SCRIPTS); then \
	  echo "equiv-$*: netlist unchanged, proved before"; \
	else \
	  $(call EQUIV_RUN,$*,$$synth/files.txt,$$synth/synth.v,$$synth/stages,$$out,$(SYNTH_VT_$*),$(SYNTH_BOXES_$*),$(or $(EQUIV_CLOCKS_$*),clk),$(EQUIV_WALL_S)) && \
	  touch $$out/passed && \
	  $(SYNTH_HASH) write $$out/stage.hash $$synth/synth.v $$synth/files.txt $(EQUIV_SCRIPTS); \
	fi

# The placed netlist holds the scan chains, which the RTL lacks. The proof holds scan_en low and
# takes scan_out off both sides. Repair may use every threshold flavour.
EQUIV_PLACED_VT := RVT LVT SLVT
EQUIV_PLACED_REMOVED := scan_out
equiv_placed_settings = vt "$(EQUIV_PLACED_VT)" boxes "$(SYNTH_BOXES_$(1))" clocks "$(or $(EQUIV_CLOCKS_$(1)),clk)" \
  removed "$(EQUIV_PLACED_REMOVED)" wall $(EQUIV_WALL_S)
equiv_placed_inputs = $(BUILD)/$(1)/place/placed.v $(BUILD)/$(1)/synth/files.txt $(EQUIV_SCRIPTS) scripts/drop_ports.py

# $(call equiv_placed_run,level,netlist,work folder)
equiv_placed_run = $(call EQUIV_RUN,$(1),$(BUILD)/$(1)/synth/files.txt,$(2),$(BUILD)/$(1)/synth/stages,$(3),\
  $(EQUIV_PLACED_VT),$(SYNTH_BOXES_$(1)),$(or $(EQUIV_CLOCKS_$(1)),clk),$(EQUIV_WALL_S),$(EQUIV_PLACED_REMOVED))

equiv-placed: $(addprefix equiv-placed-,$(EQUIV_LEVELS))

$(addprefix equiv-placed-,$(EQUIV_LEVELS)): equiv-placed-%: place-%
	@out=$(BUILD)/$*/equiv_placed; \
	if [ -f $$out/passed ] && \
	    $(SYNTH_HASH) check $$out/stage.hash --value '$(call equiv_placed_settings,$*)' $(call equiv_placed_inputs,$*); then \
	  echo "equiv-placed-$*: netlist unchanged, proved before"; \
	else \
	  start=$$(date +%s); \
	  $(call equiv_placed_run,$*,$(BUILD)/$*/place/placed.v,$$out) && \
	  echo "$$(( $$(date +%s) - start )) s" > $$out/runtime.txt && \
	  touch $$out/passed && \
	  $(SYNTH_HASH) write $$out/stage.hash --value '$(call equiv_placed_settings,$*)' $(call equiv_placed_inputs,$*) && \
	  echo "equiv-placed-$*: equivalent in $$(cat $$out/runtime.txt)"; \
	fi

# The last netlist of the flow, after the tree, repair and routing, proved the same way
equiv_final_inputs = $(BUILD)/$(1)/final/$(1).v $(BUILD)/$(1)/synth/files.txt $(EQUIV_SCRIPTS) scripts/drop_ports.py

equiv-final: $(addprefix equiv-final-,$(EQUIV_LEVELS))

$(addprefix equiv-final-,$(EQUIV_LEVELS)): equiv-final-%: final-%
	@out=$(BUILD)/$*/equiv_final; \
	if [ -f $$out/passed ] && \
	    $(SYNTH_HASH) check $$out/stage.hash --value '$(call equiv_placed_settings,$*)' $(call equiv_final_inputs,$*); then \
	  echo "equiv-final-$*: netlist unchanged, proved before"; \
	else \
	  start=$$(date +%s); \
	  $(call equiv_placed_run,$*,$(BUILD)/$*/final/$*.v,$$out) && \
	  echo "$$(( $$(date +%s) - start )) s" > $$out/runtime.txt && \
	  touch $$out/passed && \
	  $(SYNTH_HASH) write $$out/stage.hash --value '$(call equiv_placed_settings,$*)' $(call equiv_final_inputs,$*) && \
	  echo "equiv-final-$*: equivalent in $$(cat $$out/runtime.txt)"; \
	fi

# The proof must find the gate that the case changes in a copy of a placed netlist. A run that
# ends undecided or in error does not count as found.
EQUIV_PLACED_CASE := tests/cases/equiv_placed_gate_swap.txt
EQUIV_PLACED_CASE_LEVEL := $(word 2,$(shell grep -m1 '^level ' $(EQUIV_PLACED_CASE)))

equiv-placed-case: place-$(EQUIV_PLACED_CASE_LEVEL)
	@out=$(BUILD)/equiv_placed_case; \
	rm -rf $$out && mkdir -p $$out && \
	$(PYTHON) scripts/netlist_fault.py $(EQUIV_PLACED_CASE) $(BUILD)/$(EQUIV_PLACED_CASE_LEVEL)/place/placed.v $$out/placed_fault.v && \
	if $(call equiv_placed_run,$(EQUIV_PLACED_CASE_LEVEL),$$out/placed_fault.v,$$out/proof); then \
	  echo "equiv-placed-case: the proof passed a netlist with a changed gate"; exit 1; \
	fi; \
	verdict=$$(cat $$out/proof/verdict.txt 2>/dev/null || echo none); \
	if [ "$$verdict" != different ]; then \
	  echo "equiv-placed-case: the proof ended $$verdict, not with a difference"; exit 1; \
	fi; \
	echo "equiv-placed-case: the changed gate in $(EQUIV_PLACED_CASE) was found"
