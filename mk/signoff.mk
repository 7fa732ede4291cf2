# Sign-off of every level, built to GDS from the committed files, then the
# project's own checks of what the sign-off command does not measure. Every
# step runs, and the target fails if any of them failed. One whole sign-off
# run at a time: at the top it needs most of the machine's memory.
SIGNOFF_LEVELS := wheel_shard expiry_sequencer ferret_tmr
SIGNOFF_OUT := $(BUILD)/signoff

.PHONY: signoff

signoff: layout
	@status=0; \
	for level in $(SIGNOFF_LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --out $(SIGNOFF_OUT)/$$level || status=1; \
	done; \
	$(MAKE) --no-print-directory scan-shift || status=1; \
	$(MAKE) --no-print-directory check-targets || status=1; \
	exit $$status
