# Equivalence of each level's synthesized netlist with its RTL

EQUIV_LEVELS := wheel_shard expiry_sequencer ferret_tmr
EQUIV_WALL_S ?= 3600
EQUIV_CLOCKS_ferret_tmr := clk pclk

.PHONY: equiv $(addprefix equiv-,$(EQUIV_LEVELS))

equiv: $(addprefix equiv-,$(EQUIV_LEVELS))

$(addprefix equiv-,$(EQUIV_LEVELS)): equiv-%: synth-%
	@out=$(BUILD)/$*/equiv; synth=$(BUILD)/$*/synth; \
	if [ -f $$out/passed ] && $(SYNTH_HASH) check $$out/stage.hash $$synth/synth.v $$synth/files.txt tools/equiv.sh tools/equiv_job.yaml; then \
	  echo "equiv-$*: netlist unchanged, proved before"; \
	else \
	  $(call EQUIV_RUN,$*,$$synth/files.txt,$$synth/synth.v,$$synth/stages,$$out,$(SYNTH_VT_$*),$(SYNTH_BOXES_$*),$(or $(EQUIV_CLOCKS_$*),clk),$(EQUIV_WALL_S)) && \
	  touch $$out/passed && \
	  $(SYNTH_HASH) write $$out/stage.hash $$synth/synth.v $$synth/files.txt tools/equiv.sh tools/equiv_job.yaml; \
	fi
