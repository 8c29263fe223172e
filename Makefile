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

# stage databases and their DEF are kept, also where a later rule reads them as intermediates
.SECONDARY:

.PHONY: all
all: $(foreach level,$(LEVELS),final-$(level)) check-floorplan early equiv

include tools/flow.mk
include flow/scan.mk
include flow/checks/checks.mk
-include tools/sim.mk
include model/model.mk
include flow/power/power.mk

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

# hand-off views of each level from its final layout: GDS, abstract, Liberty, netlist and
# parasitics at each corner, and the constraints of each mode
# The kit's extraction rules hold one model, so the three corners' parasitics are one extraction.
handoff_files = $(foreach level,$(LEVELS),$(addprefix $(BUILD)/$(level)/views/$(level), \
  .gds .v _slow.lib $(foreach corner,slow typical fast,_$(corner).spef) $(foreach mode,$(VIEW_MODES),_$(mode).sdc)))

define handoff_rule
$(BUILD)/$(1)/views/$(1).gds: $(BUILD)/$(1)/final.odb
	@mkdir -p $$(@D)
	cp $(BUILD)/$(1)/final.gds $$@
$(BUILD)/$(1)/views/$(1).v: $(BUILD)/$(1)/final.odb
	@mkdir -p $$(@D)
	cp $(BUILD)/$(1)/final.v $$@
$(BUILD)/$(1)/views/$(1)_%.spef: $(BUILD)/$(1)/final.odb
	@mkdir -p $$(@D)
	cp $(call results,$(1))/6_final.spef $$@
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_rule,$(level))))

.PHONY: views
views: $(handoff_files)
ifneq ($(filter views,$(MAKECMDGOALS)),)
ifneq ($(VIEW_STAGE),final)
$(error the hand-off views come from the final layout, not VIEW_STAGE=$(VIEW_STAGE))
endif
endif

# pin order of both levels for the integration notes, from their final DEF
.PHONY: pin-table
pin-table: $(BUILD)/rrm/final.odb $(BUILD)/rrm_shard/final.odb
	$(PYTHON) flow/common/pin_table.py $(BUILD)/rrm/final.def $(BUILD)/rrm_shard/final.def > $(BUILD)/integration_pins.inc
	cp $(BUILD)/integration_pins.inc doc/integration_pins.inc

# the committed pin table must be that of the layouts just built
.PHONY: check-pin-table
check-pin-table: $(BUILD)/rrm/final.odb $(BUILD)/rrm_shard/final.odb
	$(PYTHON) flow/common/pin_table.py $(BUILD)/rrm/final.def $(BUILD)/rrm_shard/final.def | cmp - doc/integration_pins.inc \
	  || { echo "doc/integration_pins.inc differs from the pins of these layouts: make pin-table"; exit 1; }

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

# feed points of the top's supply for sign-off, from the bumps of the routed top
.PHONY: power-sources
power-sources: $(BUILD)/rrm/final.odb
	{ echo "# Generated by flow/rrm/bumps.tcl (make power-sources): feed points on the M9 straps under each bump."; \
	  echo "[power]"; cat $(call results,rrm)/power_sources.toml; } > signoff/rrm.power.toml

# the committed feed points must be those of the layout just built
.PHONY: check-power-sources
check-power-sources: $(BUILD)/rrm/final.odb
	tail -n +3 signoff/rrm.power.toml | cmp - $(call results,rrm)/power_sources.toml \
	  || { echo "signoff/rrm.power.toml differs from the bumps of this layout: make power-sources"; exit 1; }

# the checks of the sign-off command that judge a layout, without the decks, power and the bench
LAYOUT_CHECKS := placement,macros,grid,routing,structure,constrained,sdc,exceptions,clocks,slack,electrical

define layout_check
.PHONY: layout-check-$(1)
layout-check-$(1): $(BUILD)/$(1)/final.odb
	signoff run signoff/$(1).toml --only $(LAYOUT_CHECKS) --out $(BUILD)/signoff/$(1).layout
endef
$(foreach level,$(LEVELS),$(eval $(call layout_check,$(level))))

# every level from the committed files to GDS, the whole sign-off on each, the shift
# configurations, the own checks and the hand-off views. The shard's runs go beside the top's
# layout, and the top's shift run beside its whole sign-off; every step runs, and the target
# fails at the end if any of them failed. SIGNOFF_ARGS=--record writes the whole runs' figures
# to runs/signoff.csv, which the release runs then compare with.
SIGNOFF_ARGS :=
SIGNOFF_THREADS := 10
SHIFT_THREADS := 2

.PHONY: signoff
signoff:
	$(MAKE) final-rrm_shard views-rrm_shard
	@mkdir -p $(BUILD)/signoff
	signoff run signoff/rrm_shard.toml $(SIGNOFF_ARGS) -j 4 > $(BUILD)/signoff/rrm_shard.log 2>&1 & shard=$$!; \
	  $(MAKE) signoff-shift-rrm_shard > $(BUILD)/signoff/rrm_shard_shift.log 2>&1 & shift=$$!; \
	  $(MAKE) final-rrm check-power-sources check-pin-table; layout=$$?; \
	  wait $$shard; shard=$$?; wait $$shift; shift=$$?; \
	  tail -n 3 $(BUILD)/signoff/rrm_shard.log $(BUILD)/signoff/rrm_shard_shift.log; \
	  test $$layout -eq 0 || exit 1; \
	  $(MAKE) signoff-shift-rrm > $(BUILD)/signoff/rrm_shift.log 2>&1 & top_shift=$$!; \
	  signoff run signoff/rrm.toml $(SIGNOFF_ARGS) -j $(SIGNOFF_THREADS); top=$$?; \
	  wait $$top_shift; top_shift=$$?; tail -n 3 $(BUILD)/signoff/rrm_shift.log; \
	  $(MAKE) own-checks; own=$$?; \
	  $(MAKE) views; views=$$?; \
	  echo "signoff: rrm_shard $$shard, rrm $$top, shift $$shift and $$top_shift, own checks $$own, views $$views"; \
	  test $$shard -eq 0 -a $$top -eq 0 -a $$shift -eq 0 -a $$top_shift -eq 0 -a $$own -eq 0 -a $$views -eq 0

# the release bars at each level, on the layouts and records of make signoff
.PHONY: release
release:
	signoff run signoff/rrm_shard.toml --release -j 4 --out $(BUILD)/signoff/rrm_shard.release
	signoff run signoff/rrm.toml --release -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/rrm.release

# power and static IR drop in scan shift, from each level's shift configuration; the top counts
# each shard copy at the power of the shard's shift run
SHIFT_CHECKS := power,ir

.PHONY: signoff-shift signoff-shift-rrm_shard signoff-shift-rrm
signoff-shift:
	$(MAKE) signoff-shift-rrm_shard
	$(MAKE) signoff-shift-rrm

signoff-shift-rrm_shard:
	@mkdir -p $(BUILD)/signoff
	signoff run signoff/rrm_shard_shift.toml --only $(SHIFT_CHECKS) -j $(SHIFT_THREADS) \
	  --out $(BUILD)/signoff/rrm_shard_shift; status=$$?; \
	  power=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' \
	    $(BUILD)/signoff/rrm_shard_shift/report.json) || exit 1; \
	  { echo "# Generated by make signoff-shift-rrm_shard: the shard's power in its shift run."; \
	    echo "[power.macro_mw]"; echo "rrm_shard = $$power"; } > $(BUILD)/signoff/rrm_shard_shift.power.toml; \
	  exit $$status

signoff-shift-rrm: $(BUILD)/signoff/rrm_shard_shift.power.toml
	signoff run signoff/rrm_shift.toml --only $(SHIFT_CHECKS) -j $(SHIFT_THREADS) --out $(BUILD)/signoff/rrm_shift

# the own checks of the layouts and the gate-level runs, each also on its bad inputs
.PHONY: own-checks
own-checks:
	$(MAKE) checks check-cases
	$(MAKE) gate gate-bad gate-sdf gate-sdf-bad

# continuous integration: the bench with coverage and mutants, the BIST status reads through
# core resets with a failing bucket SRAM, both levels at full size through
# routing to GDS, equivalence of the last netlists, the floorplan and scan checks and early
# sign-off; the layout's decks, power, IR drop and the gate-level runs belong to make signoff
CI_CHECKS := lock,design,bench,coverage,mutants
CI_BENCH_THREADS := 3

.PHONY: ci ci-flow ci-shard-after ci-top
# each bench side runs beside the flow, and its log is printed when all have ended
ci:
	@mkdir -p $(BUILD)
	$(MAKE) ci-bench-rrm > $(BUILD)/ci-bench-rrm.log 2>&1 & top=$$!; \
	  $(MAKE) ci-bench-rrm_shard > $(BUILD)/ci-bench-rrm_shard.log 2>&1 & shard=$$!; \
	  $(MAKE) bist-status-bench > $(BUILD)/ci-bist-status.log 2>&1 & status=$$!; \
	  $(MAKE) ci-flow; flow=$$?; \
	  wait $$top; bench_top=$$?; wait $$shard; bench_shard=$$?; wait $$status; bist_status=$$?; \
	  cat $(BUILD)/ci-bench-rrm.log $(BUILD)/ci-bench-rrm_shard.log $(BUILD)/ci-bist-status.log; \
	  echo "ci: flow exit $$flow, bench exit $$bench_top (rrm) and $$bench_shard (rrm_shard), BIST status bench exit $$bist_status"; \
	  test $$flow -eq 0 -a $$bench_top -eq 0 -a $$bench_shard -eq 0 -a $$bist_status -eq 0

define ci_bench
.PHONY: ci-bench-$(1)
ci-bench-$(1):
	signoff run signoff/$(1).toml --only $(CI_CHECKS) -j $(CI_BENCH_THREADS) --out $(BUILD)/signoff/$(1).ci
endef
$(foreach level,$(LEVELS),$(eval $(call ci_bench,$(level))))

# the shard's equivalence, scan check and early sign-off run beside the top's layout
ci-flow:
	$(MAKE) final-rrm_shard views-rrm_shard check-floorplan
	$(MAKE) ci-shard-after > $(BUILD)/ci-shard-after.log 2>&1 & shard=$$!; \
	  $(MAKE) ci-top; top=$$?; \
	  wait $$shard; after=$$?; cat $(BUILD)/ci-shard-after.log; \
	  test $$top -eq 0 -a $$after -eq 0

ci-shard-after:
	$(MAKE) check-scan-rrm_shard early-rrm_shard
	$(MAKE) equiv-rrm_shard EQ_STAGE=final

ci-top:
	$(MAKE) final-rrm check-top-floorplan check-scan-rrm check-power-sources check-pin-table
	$(MAKE) equiv-rrm EQ_STAGE=final early-rrm
