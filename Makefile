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
