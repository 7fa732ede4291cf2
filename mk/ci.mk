# Checks run on every landing, in order, stopping at the first failure
SIGNOFF ?= signoff
CI_LEVELS := wheel_shard expiry_sequencer ferret_tmr
CI_PARTITIONS := wheel_shard expiry_sequencer
CI_OUT := $(BUILD)/ci

CI_STEPS := model-test unit-shard unit-seq latency xprop check-slvt-cases check-floorplan-case check-route-case \
  check-targets-cases check-handoff-cases check-bump-sources-case check-stage-hash-case \
  $(addprefix ci-function-,$(CI_LEVELS)) \
  synth equiv layout $(addprefix check-floorplan-,$(CI_LEVELS)) \
  $(addprefix check-route-,$(CI_LEVELS)) $(addprefix ci-early-,$(CI_LEVELS)) \
  equiv-final equiv-placed-case scan-shift ci-scan-case

.PHONY: ci $(addprefix ci-function-,$(CI_LEVELS)) $(addprefix ci-early-,$(CI_LEVELS))

ci:
	@mkdir -p $(CI_OUT)
	@passed=0; \
	for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step > $(CI_OUT)/$$step.log 2>&1; then \
	    passed=$$((passed + 1)); \
	    echo "PASS $$step ($$(( $$(date +%s) - start )) s)"; \
	  else \
	    echo "FAIL $$step ($$(( $$(date +%s) - start )) s)"; tail -40 $(CI_OUT)/$$step.log; \
	    echo "$$passed passed, 1 failed"; exit 1; \
	  fi; \
	done; \
	echo "$$passed passed, 0 failed"

# Function checks of the sign-off: lock, design, bench, mutants and coverage. OPEN (misses
# listed in signoff/pending) exits 0, FAIL does not.
$(addprefix ci-function-,$(CI_LEVELS)): ci-function-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench,mutants,coverage --out $(CI_OUT)/signoff_$*

# Constraints and taps of each placed level
$(addprefix ci-early-,$(CI_LEVELS)): ci-early-%: place-%
	$(SIGNOFF) run signoff/$*.toml --early $(BUILD)/$*/place/placed.def --out $(CI_OUT)/signoff_$*.early

# The broken-chain cases, on the placed netlists, which every level has
ci-scan-case:
	$(MAKE) --no-print-directory scan-shift-case SCAN_STAGE=place
