# Sign-off of every level, built to GDS from the committed files, then the
# project's own checks of what the sign-off command does not measure. Every
# step runs, and the target fails if any of them failed.
#
# The partitions' runs go side by side. The top's run follows, because it
# takes each partition's power and verdict from that partition's run on the
# same GDS. SIGNOFF_FLAGS goes to every run (--release for a release), and
# the levels in SIGNOFF_RECORD write their figures into runs/signoff.csv
# (--record) instead of comparing them. With CONFIG=w8 the derivative's
# levels run, from their own configurations, into BUILD/w8/signoff.
SIGNOFF_PARTITIONS := wheel_shard expiry_sequencer
SIGNOFF_LEVELS := $(SIGNOFF_PARTITIONS) ferret_tmr
SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_FLAGS ?=
SIGNOFF_RECORD ?=

.PHONY: signoff signoff-partitions $(addprefix signoff-,$(SIGNOFF_LEVELS))

signoff: layout
	@status=0; \
	$(MAKE) --no-print-directory -j2 signoff-partitions || status=1; \
	$(MAKE) --no-print-directory signoff-ferret_tmr || status=1; \
	$(MAKE) --no-print-directory scan-shift || status=1; \
	$(MAKE) --no-print-directory -k check-targets || status=1; \
	for level in $(addsuffix $(LEVEL_SUFFIX),$(SIGNOFF_LEVELS)); do \
	  echo "$$level: $$(tail -n 1 $(SIGNOFF_OUT)/$$level.log)"; \
	done; \
	exit $$status

signoff-partitions: $(addprefix signoff-,$(SIGNOFF_PARTITIONS))

$(addprefix signoff-,$(SIGNOFF_LEVELS)): signoff-%:
	@mkdir -p $(SIGNOFF_OUT)
	$(SIGNOFF) run signoff/$*$(LEVEL_SUFFIX).toml --out $(SIGNOFF_OUT)/$*$(LEVEL_SUFFIX) $(SIGNOFF_FLAGS) \
	  $(if $(filter $*$(LEVEL_SUFFIX),$(SIGNOFF_RECORD)),--record) > $(SIGNOFF_OUT)/$*$(LEVEL_SUFFIX).log 2>&1
