BUILD := build
LEVELS := rrm_shard rrm

# threads for each run
SYNTH_THREADS := 4
PNR_THREADS := 8

include flow/common/settings.mk

# sources of each level; the top reads the shard as a black box
PACKAGE := rtl/rrm_pkg.sv
WRAPPERS := rtl/rrm_clock_gate.sv rtl/rrm_sync.sv rtl/rrm_lockup.sv
SHARD_RTL := $(sort $(wildcard rtl/rrm_shard*.sv rtl/rrm_bank*.sv))
RTL_rrm_shard := $(PACKAGE) $(WRAPPERS) $(SHARD_RTL)
RTL_rrm := $(PACKAGE) $(WRAPPERS) $(filter-out $(PACKAGE) $(WRAPPERS),$(sort $(wildcard rtl/*.sv)))
BLACKBOXES_rrm_shard :=
BLACKBOXES_rrm := rrm_shard

# macros of each level
MACROS_rrm_shard := fakeram_256x128
MACROS_rrm := fakeram7_2048x39

.PHONY: all
all: $(foreach level,$(LEVELS),final-$(level)) check-floorplan early equiv

include tools/flow.mk
-include tools/sim.mk
include model/model.mk

# constraints and taps before routing, on each level's placed layout, or on the
# synthesized netlist of a level that is not placed yet
define early_targets
.PHONY: early-$(1) early-synth-$(1)
early-$(1): $(BUILD)/$(1)/placed.def
	signoff run signoff/$(1).toml --early $$< --out $(BUILD)/signoff/$(1).early
early-synth-$(1): $(BUILD)/$(1)/synth.v
	signoff run signoff/$(1).toml --early $$< --out $(BUILD)/signoff/$(1).early
endef
$(foreach level,$(LEVELS),$(eval $(call early_targets,$(level))))

.PHONY: early
early: $(foreach level,$(LEVELS),early-$(level))

# last netlist of each level against its RTL
.PHONY: equiv
equiv: $(foreach level,$(LEVELS),equiv-$(level))

# floorplan and scan targets on the placed shard
.PHONY: check-floorplan
check-floorplan: $(BUILD)/rrm_shard/placed.def
	$(call check_floorplan,$<,flow/rrm_shard/config.mk)

.PHONY: clean
clean:
	rm -rf $(BUILD)/rrm_shard $(BUILD)/rrm $(BUILD)/signoff

# floorplan targets on the placed top; each bad case must fail on the item that it breaks
TOP_CHECK = KIT_LEFS="$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_DIR)/lef/fakeram7_2048x39.lef" \
  SHARD_LEF=$(BUILD)/rrm_shard/views/rrm_shard.lef \
  $(OPENROAD) -exit -no_init -no_splash flow/check_top_floorplan.tcl
TOP_CASES := tests/cases/check_top_floorplan

.PHONY: check-top-floorplan
check-top-floorplan: $(BUILD)/rrm/placed.def
	CHECK_DEF=$< CHECK_CONFIG=flow/rrm/config.mk $(TOP_CHECK) > $(BUILD)/rrm/check_top_floorplan.log 2>&1 \
	  || { grep FAIL $(BUILD)/rrm/check_top_floorplan.log; exit 1; }
	@for case in $(TOP_CASES)/*.tcl; do \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  if CHECK_DEF=$< CHECK_CONFIG=flow/rrm/config.mk CHECK_CASE=$$case $(TOP_CHECK) > $(BUILD)/rrm/check_case.log 2>&1; then \
	    echo "$$case: the check passed a bad layout"; exit 1; fi; \
	  grep -q "^FAIL $$expect " $(BUILD)/rrm/check_case.log || { echo "$$case: $$expect not reported"; exit 1; }; \
	done
	@if CHECK_DEF=$< CHECK_CONFIG=$(TOP_CASES)/bad_config.mk $(TOP_CHECK) > $(BUILD)/rrm/check_case.log 2>&1; then \
	  echo "bad settings passed"; exit 1; fi
	grep -q "^FAIL layers:settings " $(BUILD)/rrm/check_case.log
	@echo "top floorplan check: passed, and failed on every bad case"

# layout pictures, drawn by OpenROAD from a stage's DEF: make picture-rrm PICTURE_STAGE=placed
PICTURE_STAGE := placed
PICTURE_LEFS_rrm_shard := $(KIT_DIR)/lef/fakeram_256x128.lef
PICTURE_LEFS_rrm := $(KIT_DIR)/lef/fakeram7_2048x39.lef $(BUILD)/rrm_shard/views/rrm_shard.lef

picture-%: $(BUILD)/%/$$(PICTURE_STAGE).def
	PICTURE_LEFS="$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(PICTURE_LEFS_$*)" PICTURE_DEF=$< \
	  PICTURE_IMAGE=$(BUILD)/$*/$*_$(PICTURE_STAGE).png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_init -no_splash flow/common/picture.tcl > $(BUILD)/$*/picture.log 2>&1 \
	  || { tail $(BUILD)/$*/picture.log; exit 1; }
	@echo "picture: $(BUILD)/$*/$*_$(PICTURE_STAGE).png"

# continuous integration: the bench and its mutants, the flow at full size as far as
# each level goes, constraints before routing, equivalence and the floorplan checks
CI_CHECKS := lock,design,bench,mutants

.PHONY: ci ci-bench ci-flow
ci: ci-bench ci-flow

ci-bench:
	signoff run signoff/rrm.toml --only $(CI_CHECKS) --out $(BUILD)/signoff/rrm.ci
	signoff run signoff/rrm_shard.toml --only $(CI_CHECKS) --out $(BUILD)/signoff/rrm_shard.ci

ci-flow:
	$(MAKE) final-rrm_shard views-rrm_shard check-floorplan
	$(MAKE) equiv-rrm_shard EQ_STAGE=final
	$(MAKE) place-rrm check-top-floorplan
	$(MAKE) equiv-rrm EQ_STAGE=placed
	$(MAKE) early
