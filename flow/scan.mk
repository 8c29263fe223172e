# scan chains traced in the netlist
# Each bad case must fail on the item that it breaks.
PYTHON ?= python3
SCAN_STAGE := final
SCAN_CASES := tests/cases/check_scan
SHARD_VIEWS ?= $(BUILD)/rrm_shard/views
SCAN_LIBS_rrm_shard := $(KIT_DIR)/lib/NLDM/fakeram_256x128.lib
SCAN_LIBS_rrm := $(KIT_DIR)/lib/NLDM/fakeram7_2048x39.lib $(SHARD_VIEWS)/rrm_shard_slow.lib
scan_check = $(PYTHON) flow/check_scan.py --netlist $(1) --exclusions flow/common/scan_exclusions.txt \
  --liberty $(SLOW_LIBS) $(SCAN_LIBS_$(2))

define scan_targets
.PHONY: check-scan-$(1)
check-scan-$(1): $(BUILD)/$(1)/$(SCAN_STAGE).v
	$$(call scan_check,$$<,$(1)) > $(BUILD)/$(1)/check_scan.log 2>&1 \
	  || { grep FAIL $(BUILD)/$(1)/check_scan.log; exit 1; }
	@grep -E '^(PASS|INFO)' $(BUILD)/$(1)/check_scan.log
	@for case in $(SCAN_CASES)/$(1)/*.py; do \
	  expect=$$$$(sed -n 's/^# expect: //p' $$$$case); \
	  if $$(call scan_check,$$<,$(1)) --case $$$$case > $(BUILD)/$(1)/check_scan_case.log 2>&1; then \
	    echo "$$$$case: the check passed a bad netlist"; exit 1; fi; \
	  grep -q "^FAIL $$$$expect: " $(BUILD)/$(1)/check_scan_case.log \
	    || { echo "$$$$case: $$$$expect not reported"; tail -3 $(BUILD)/$(1)/check_scan_case.log; exit 1; }; \
	  echo "$$$$case: fails on $$$$expect"; \
	done
endef
$(foreach level,$(LEVELS),$(eval $(call scan_targets,$(level))))

.PHONY: check-scan
check-scan: $(foreach level,$(LEVELS),check-scan-$(level))
