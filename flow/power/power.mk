# power breakdown of a level's sign-off run, at TT on the workload
# POWER_SIGNOFF names the run's output folder, and POWER_BLOCK_SIGNOFF the shard's run that the
# top counts each shard at.
POWER_DIR := $(BUILD)/power
POWER_THREADS := 4
POWER_BLOCK_SIGNOFF ?= $(BUILD)/signoff/rrm_shard
PYTHON ?= python3
power_signoff = $(or $(POWER_SIGNOFF),$(BUILD)/signoff/$(1))
power_blocks_rrm_shard :=
power_blocks_rrm = --block rrm_shard=$(POWER_BLOCK_SIGNOFF)/report.json

.PHONY: power-breakdown-rrm_shard power-breakdown-rrm
power-breakdown-rrm_shard power-breakdown-rrm: power-breakdown-%:
	@mkdir -p $(POWER_DIR)/$*
	@rm -f $(POWER_DIR)/$*_breakdown.rst
	BREAKDOWN_POWER_DIR=$(call power_signoff,$*)/power BREAKDOWN_DIR=$(POWER_DIR)/$* \
	  $(OPENROAD) -threads $(POWER_THREADS) -exit -no_init -no_splash flow/power/breakdown.tcl \
	  > $(POWER_DIR)/$*/breakdown.log 2>&1 || { grep -E '^(Error|\[ERROR)' $(POWER_DIR)/$*/breakdown.log; exit 1; }
	$(PYTHON) flow/power/breakdown.py --level $* --signoff $(call power_signoff,$*) \
	  --tables $(POWER_DIR)/$* --limits signoff/$*.limits.toml $(power_blocks_$*) \
	  --out $(POWER_DIR)/$*_breakdown.rst
