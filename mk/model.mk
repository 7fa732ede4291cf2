# Murphi models of the ring protocol and the status pipeline (run outside CI)

MODEL_DIR := $(BUILD)/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODELS := ring_protocol status_pipeline

# Each variant flips one switch of a model back to a rejected rule and must fail.
MODEL_VARIANTS := ring_protocol:DISCARD_ANY_LAP status_pipeline:NO_BYPASS status_pipeline:DEADLINE_AT_INPUT

.PHONY: model model-check model-variants

model: model-check model-variants

$(MODEL_DIR):
	mkdir -p $@

$(MODEL_DIR)/%: murphi/%.m | $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --output $@.c $<
	cc -O2 -mcx16 -o $@ $@.c -lpthread

model-check: $(addprefix $(MODEL_DIR)/,$(MODELS))
	@for m in $(MODELS); do \
	  echo "model $$m"; \
	  start=$$(date +%s); \
	  timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$$m > $(MODEL_DIR)/$$m.log 2>&1; rc=$$?; \
	  tail -n 4 $(MODEL_DIR)/$$m.log; \
	  echo "  $$(( $$(date +%s) - start )) s, exit $$rc"; \
	  if [ $$rc -ne 0 ] || ! grep -q "No error found" $(MODEL_DIR)/$$m.log; then \
	    echo "FAIL: $$m (see $(MODEL_DIR)/$$m.log)"; exit 1; \
	  fi; \
	done

model-variants: | $(MODEL_DIR)
	@for v in $(MODEL_VARIANTS); do \
	  m=$${v%%:*}; switch=$${v##*:}; out=$(MODEL_DIR)/$${m}_$$switch; \
	  sed "s/^  $$switch: 0;/  $$switch: 1;/" murphi/$$m.m > $$out.m; \
	  grep -q "^  $$switch: 1;" $$out.m || { echo "FAIL: no switch $$switch in $$m"; exit 1; }; \
	  rumur --threads $(MODEL_THREADS) --output $$out.c $$out.m > /dev/null || exit 1; \
	  cc -O2 -mcx16 -o $$out $$out.c -lpthread || exit 1; \
	  timeout $(MODEL_TIMEOUT) $$out > $$out.log 2>&1; rc=$$?; \
	  if [ $$rc -eq 1 ] && grep -q "error(s) found" $$out.log; then \
	    echo "variant $$m $$switch fails as expected: $$(grep -m1 -E 'Assertion failed|invariant .* failed|liveness property' $$out.log | sed 's/^[[:space:]]*//')"; \
	  else \
	    echo "FAIL: variant $$m $$switch was not rejected (exit $$rc)"; exit 1; \
	  fi; \
	done
