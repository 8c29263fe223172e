CHECKS := $(BUILD)/checks
CHECK_CASES := tests/cases

# layout stage of each level
# A level that is not routed yet has no parasitics and no tree.
CHECK_STAGE := final
CHECK_STAGE_rrm_shard = $(CHECK_STAGE)
CHECK_STAGE_rrm = $(CHECK_STAGE)
check_routed = $(if $(filter floorplan placed,$(CHECK_STAGE_$(1))),,1)
check_clocked = $(if $(filter floorplan placed,$(CHECK_STAGE_$(1))),0,1)

# The checks read the layout database, and with CHECK_TOOL=$(OPENROAD) they need CHECK_LAYOUT=def.
CHECK_TOOL = $(PNR_TOOL)
CHECK_LAYOUT := odb
check_layout_odb = CHECK_ODB=$(BUILD)/$(1)/$(CHECK_STAGE_$(1)).odb
check_layout_def = CHECK_DEF=$(BUILD)/$(1)/$(CHECK_STAGE_$(1)).def CHECK_LEFS="$(CHECK_LEFS_$(1))"
check_layout = $(call check_layout_$(CHECK_LAYOUT),$(1))

# netlist and parasitics from sign-off
# For a level that sign-off has not run on yet, CHECK_SOURCE=own takes the netlist of the stage
# and the extraction of the checks.
CHECK_SOURCE := signoff
CHECK_SOURCE_rrm_shard = $(CHECK_SOURCE)
CHECK_SOURCE_rrm = $(CHECK_SOURCE)
SIGNOFF_OUT_rrm_shard := $(BUILD)/signoff/rrm_shard
SIGNOFF_OUT_rrm := $(BUILD)/signoff/rrm
SIGNOFF_CORNER_slow := SS
SIGNOFF_CORNER_fast := FF
SIGNOFF_CORNER_typical := TT
check_netlist_signoff = $(SIGNOFF_OUT_$(1))/layout/final.v
check_netlist_own = $(BUILD)/$(1)/$(CHECK_STAGE_$(1)).v
check_spef_signoff = $(SIGNOFF_OUT_$(1))/parasitics/$(SIGNOFF_CORNER_$(2)).spef
check_spef_own = $(CHECKS)/$(1)/$(CHECK_STAGE_$(1)).spef
check_netlist = $(call check_netlist_$(CHECK_SOURCE_$(1)),$(1))
check_spef = $(if $(call check_routed,$(1)),$(call check_spef_$(CHECK_SOURCE_$(1)),$(1),$(2)))

# libraries and layout views
MACRO_LIBS = $(foreach macro,$(MACROS_rrm_shard) $(MACROS_rrm),$(KIT_DIR)/lib/NLDM/$(macro).lib)
CHECK_LIBS_slow = $(SLOW_LIBS) $(MACRO_LIBS)
CHECK_LIBS_fast = $(FAST_LIBS) $(MACRO_LIBS)
CHECK_LIBS_typical = $(TYPICAL_LIBS) $(MACRO_LIBS)
SHARD_VIEWS_DIR = $(BUILD)/rrm_shard/views
CHECK_LEFS_rrm_shard = $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_DIR)/lef/fakeram_256x128.lef
CHECK_LEFS_rrm = $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_DIR)/lef/fakeram7_2048x39.lef $(SHARD_VIEWS_DIR)/rrm_shard.lef
CHECK_VIEWS_rrm_shard =
CHECK_VIEWS_rrm = $(SHARD_VIEWS_DIR)/rrm_shard_$(1).lib
CHECK_RC_rrm_shard = $(KIT_DIR)/setRC.tcl
CHECK_RC_rrm = $(KIT_DIR)/setRC.tcl flow/rrm/supply_rc.tcl
CHECK_THREADS := 4
# timer settings that time gates as sign-off does, named by the tool's make include
CHECK_TIMER_TCL ?=
check_tool = $(CHECK_TOOL) -threads $(CHECK_THREADS) -exit -no_init

# bad cases, each failing on the item in its first line
define expect_failures
	@for case in $(1); do \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  if CHECK_CASE=$$case $(2) > $(3) 2>&1; then echo "$$case: the check passed a bad input"; exit 1; fi; \
	  grep -q "^FAIL $$expect " $(3) || { echo "$$case: $$expect not reported, log in $(3)"; exit 1; }; \
	  grep "^FAIL $$expect " $(3); \
	done
endef

# routed parasitics
$(CHECKS)/%.spef: $(BUILD)/%.def flow/checks/extract.tcl
	@mkdir -p $(dir $@)
	$(call run_logged,$(basename $@)_extract.log,CHECK_LEFS="$(CHECK_LEFS_$(patsubst %/,%,$(dir $*)))" CHECK_DEF=$< \
	  RCX_RULES=$(KIT_DIR)/rcx_patterns.rules CHECK_SPEF=$@ \
	  $(OPENROAD) -threads $(CHECK_THREADS) -exit -no_init -no_splash flow/checks/extract.tcl)

.PHONY: extract-checks
extract-checks: $(foreach level,$(LEVELS),$(if $(call check_routed,$(level)),$(if $(filter own,$(CHECK_SOURCE_$(level))),$(call check_spef_own,$(level)))))

# flat timing
FLAT_MODES := func shift bist
FLAT_CORNERS := slow fast
FLAT_CLOCKED = $(call check_clocked,rrm)
flat_env = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_LIBS="$(CHECK_LIBS_$(2))" \
  FLAT_NETLISTS="$(call check_netlist,rrm) $(call check_netlist,rrm_shard)" FLAT_TOP=rrm \
  FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_BLOCK_SPEF="rrm_shard $(call check_spef,rrm_shard,$(2))" \
  FLAT_CLOCKED=$(FLAT_CLOCKED) FLAT_SDC=constraints/rrm_$(1).sdc FLAT_BLOCK_SDC=constraints/rrm_shard_$(1).sdc \
  FLAT_TYPICAL_MACROS="$(MACROS_rrm_shard) $(MACROS_rrm)" FLAT_PENDING=signoff/pending \
  FLAT_TIMER_TCL=$(CHECK_TIMER_TCL) FLAT_REFERENCE_SDC=$(call flat_reference_sdc,$(1),$(2))
FLAT_TOP_SPEF = $(call check_spef,rrm,$(2))
# The port budgets count from the reference pins of the top's sign-off run in the same mode and
# corner.
flat_reference_sdc = $(SIGNOFF_OUT_rrm)/timing/$(1)/$(SIGNOFF_CORNER_$(2))/effective.sdc

.PHONY: check-flat-timing check-flat-timing-cases
check-flat-timing: extract-checks
	@mkdir -p $(CHECKS)/flat_timing
	@failed=0; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS), \
	  $(call flat_env,$(mode),$(corner)) $(check_tool) flow/checks/flat_timing.tcl \
	    > $(CHECKS)/flat_timing/$(mode)_$(corner).log 2>&1 || failed=1; \
	  grep -E '^(PASS|FAIL|OPEN) (setup|hold|port_setup|port_hold|reference|inputs|case)' $(CHECKS)/flat_timing/$(mode)_$(corner).log; \
	  grep -q '^flat timing check' $(CHECKS)/flat_timing/$(mode)_$(corner).log \
	    || { echo "$(mode) $(corner): the check did not finish"; failed=1; };)) \
	exit $$failed

# A bad case is judged without the pending list, which would excuse the item that it breaks. A
# case named reference_* acts before the constraints are read, because they take their reference
# pins then.
FLAT_REFERENCE_CASES = $(wildcard $(CHECK_CASES)/flat_timing/reference_*.tcl)
check-flat-timing-cases: extract-checks
	@mkdir -p $(CHECKS)/flat_timing
	$(call expect_failures,$(filter-out $(FLAT_REFERENCE_CASES),$(wildcard $(CHECK_CASES)/flat_timing/*.tcl)),\
	  $(call flat_env,func,slow) FLAT_PENDING=/dev/null $(check_tool) flow/checks/flat_timing.tcl,$(CHECKS)/flat_timing/case.log)
	$(call expect_failures,$(FLAT_REFERENCE_CASES),FLAT_CASE_STAGE=reference \
	  $(call flat_env,func,slow) FLAT_PENDING=/dev/null $(check_tool) flow/checks/flat_timing.tcl,$(CHECKS)/flat_timing/case.log)

# threshold-voltage mix, hold buffers and utilization
CELL_MIX_UTILIZATION_rrm_shard = $(shell sed -n 's/^export SHARD_UTILIZATION *= *//p' flow/rrm_shard/config.mk)
CELL_MIX_UTILIZATION_rrm =
cell_mix_env = $(call check_layout,$(1)) CHECK_HOLD_PATTERN='hold*' CHECK_SLVT_PCT=32 \
  CHECK_HOLD_PCT=7 CHECK_UTILIZATION_PCT=$(CELL_MIX_UTILIZATION_$(1))

.PHONY: check-cell-mix check-cell-mix-cases
check-cell-mix:
	@mkdir -p $(CHECKS)/rrm_shard $(CHECKS)/rrm
	@failed=0; \
	$(foreach level,$(LEVELS), \
	  echo "$(level):"; \
	  $(call cell_mix_env,$(level)) $(check_tool) flow/checks/cell_mix.tcl > $(CHECKS)/$(level)/cell_mix.log 2>&1 || failed=1; \
	  grep -E '^(PASS|FAIL|note|utilization)' $(CHECKS)/$(level)/cell_mix.log; \
	  grep -q '^cell mix check' $(CHECKS)/$(level)/cell_mix.log || { echo "$(level): the check did not finish"; failed=1; };) \
	exit $$failed

check-cell-mix-cases:
	@mkdir -p $(CHECKS)/rrm_shard
	$(call expect_failures,$(wildcard $(CHECK_CASES)/cell_mix/*.tcl),\
	  $(call cell_mix_env,rrm_shard) $(check_tool) flow/checks/cell_mix.tcl,$(CHECKS)/rrm_shard/cell_mix_case.log)

# clock insertion and skew at the slow corner
# The top is balanced against the insertion inside the shard, which the shard run leaves in
# clock.txt.
CLOCK_INSERTION_rrm_shard := 300
CLOCK_INSERTION_rrm :=
CLOCK_BLOCKS_rrm_shard :=
CLOCK_BLOCKS_rrm := rrm_shard clk
clock_env = $(call check_layout,$(1)) CHECK_LIBS="$(CHECK_LIBS_slow) $(call CHECK_VIEWS_$(1),slow)" \
  CHECK_CLOCK=clk CHECK_TREE_CELLS="BUF* CLKBUF*" CHECK_GATE_CELLS="ICG*" CHECK_SRAMS="$(MACROS_$(1))" \
  CHECK_SDC=constraints/$(1)_func.sdc CHECK_RC="$(CHECK_RC_$(1))" CHECK_SPEF=$(call check_spef,$(1),slow) \
  CHECK_BLOCKS="$(CLOCK_BLOCKS_$(1))" CHECK_INSERTION_PS=$(CLOCK_INSERTION_$(1)) \
  CHECK_BLOCK_INSERTION="$(if $(CLOCK_BLOCKS_$(1)),$$(cat $(CHECKS)/rrm_shard/clock.txt))"

.PHONY: check-clock check-clock-cases
check-clock: extract-checks
	@mkdir -p $(CHECKS)/rrm_shard $(CHECKS)/rrm
	@failed=0; \
	$(foreach level,$(LEVELS), \
	  echo "$(level):"; \
	  $(call clock_env,$(level)) CHECK_FIGURES=$(CHECKS)/$(level)/clock.txt CHECK_PENDING=signoff/pending \
	    $(check_tool) flow/checks/clock_skew.tcl \
	    > $(CHECKS)/$(level)/clock.log 2>&1 || failed=1; \
	  grep -E '^(PASS|FAIL|OPEN|note|registers|SRAM|insertion)' $(CHECKS)/$(level)/clock.log; \
	  grep -q '^clock check' $(CHECKS)/$(level)/clock.log || { echo "$(level): the check did not finish"; failed=1; };) \
	exit $$failed

check-clock-cases: extract-checks
	@mkdir -p $(CHECKS)/rrm_shard
	$(call expect_failures,$(wildcard $(CHECK_CASES)/clock_skew/*.tcl),\
	  $(call clock_env,rrm_shard) CHECK_FIGURES= $(check_tool) flow/checks/clock_skew.tcl,$(CHECKS)/rrm_shard/clock_case.log)

.PHONY: checks check-cases
checks: check-flat-timing check-cell-mix check-clock
check-cases: check-flat-timing-cases check-cell-mix-cases check-clock-cases

# input margins of the top by port bus, read on the top's sign-off run (a report for the records
# and the integration notes; sign-off's slack check judges these paths), in OpenROAD, which reads
# the database that the sign-off run wrote
MARGIN_RUNS := func/SS func/FF shift/SS bist/SS
.PHONY: port-margins
port-margins:
	@mkdir -p $(CHECKS)/rrm
	@$(foreach run,$(MARGIN_RUNS), \
	  MARGIN_RUN=$(BUILD)/signoff/rrm MARGIN_MODE=$(word 1,$(subst /, ,$(run))) MARGIN_CORNER=$(word 2,$(subst /, ,$(run))) \
	    $(OPENROAD) -threads $(CHECK_THREADS) -exit -no_init -no_splash flow/checks/port_margins.tcl > $(CHECKS)/rrm/port_margins_$(subst /,_,$(run)).log 2>&1 \
	    || { tail -n 3 $(CHECKS)/rrm/port_margins_$(subst /,_,$(run)).log; exit 1; }; \
	  echo "$(run):"; grep -E '^(bus|[a-z_]+ +(setup|hold|max|min) )' $(CHECKS)/rrm/port_margins_$(subst /,_,$(run)).log;)
