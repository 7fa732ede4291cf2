# Checks run on every landing. The released configuration, the 8-way
# derivative and its 1.4 GHz grade run side by side, each as a chain of steps
# in order that stops at its first failure. The cases of the project's own
# checks run once, with the released configuration.
SIGNOFF ?= signoff
CI_LEVELS := wheel_shard expiry_sequencer ferret_tmr
CI_PARTITIONS := wheel_shard expiry_sequencer
CI_OUT := $(BUILD)/ci

CI_STEPS := model-test unit-shard unit-seq latency xprop check-slvt-cases check-floorplan-case check-route-case \
  check-targets-cases check-handoff-cases check-bump-sources-case check-stage-hash-case check-package check-package-case \
  $(addprefix ci-function-,$(CI_LEVELS)) \
  synth equiv layout $(addprefix check-floorplan-,$(CI_LEVELS)) \
  $(addprefix check-route-,$(CI_LEVELS)) $(addprefix ci-early-,$(CI_LEVELS)) \
  equiv-final equiv-placed-case scan-shift ci-scan-case

CI_STEPS_W8 := unit-shard latency xprop $(addprefix ci-function-,$(CI_LEVELS)) \
  synth equiv layout $(addprefix check-floorplan-,$(CI_LEVELS)) \
  $(addprefix check-route-,$(CI_LEVELS)) $(addprefix ci-early-,$(CI_LEVELS)) \
  equiv-final scan-shift ci-scan-case

CI_STEPS_W8_1400 := $(CI_STEPS_W8)

.PHONY: ci ci-chain $(addprefix ci-function-,$(CI_LEVELS)) $(addprefix ci-early-,$(CI_LEVELS))

# A chain that cannot write its exit status fails too
ci:
	@mkdir -p $(CI_OUT)
	@rm -f $(CI_OUT)/released.rc $(CI_OUT)/w8.rc $(CI_OUT)/w8_1400.rc
	@start=$$(date +%s); \
	( $(MAKE) --no-print-directory ci-chain CI_CHAIN="$(CI_STEPS)" > $(CI_OUT)/released.log 2>&1; \
	  echo $$? > $(CI_OUT)/released.rc ) & \
	( $(MAKE) --no-print-directory CONFIG=w8 ci-chain CI_CHAIN="$(CI_STEPS_W8)" > $(CI_OUT)/w8.log 2>&1; \
	  echo $$? > $(CI_OUT)/w8.rc ) & \
	( $(MAKE) --no-print-directory CONFIG=w8_1400 ci-chain CI_CHAIN="$(CI_STEPS_W8_1400)" > $(CI_OUT)/w8_1400.log 2>&1; \
	  echo $$? > $(CI_OUT)/w8_1400.rc ) & \
	wait; \
	echo "Released configuration"; cat $(CI_OUT)/released.log; \
	echo "8-way derivative"; cat $(CI_OUT)/w8.log; \
	echo "1.4 GHz grade of the 8-way design"; cat $(CI_OUT)/w8_1400.log; \
	echo "all three chains in $$(( $$(date +%s) - start )) s"; \
	[ "$$(cat $(CI_OUT)/released.rc)" = 0 ] && [ "$$(cat $(CI_OUT)/w8.rc)" = 0 ] && \
	  [ "$$(cat $(CI_OUT)/w8_1400.rc)" = 0 ]

ci-chain:
	@mkdir -p $(CI_OUT)
	@passed=0; \
	for step in $(CI_CHAIN); do \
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
	$(SIGNOFF) run signoff/$*$(LEVEL_SUFFIX).toml --only lock,design,bench,mutants,coverage --out $(CI_OUT)/signoff_$*

# Constraints and taps of each placed level
$(addprefix ci-early-,$(CI_LEVELS)): ci-early-%: place-%
	$(SIGNOFF) run signoff/$*$(LEVEL_SUFFIX).toml --early $(BUILD)/$*/place/placed.def --out $(CI_OUT)/signoff_$*.early

# The broken-chain cases, on the placed netlists, which every level has
ci-scan-case:
	$(MAKE) --no-print-directory scan-shift-case SCAN_STAGE=place
