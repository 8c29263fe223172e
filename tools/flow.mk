# synthesis by gatesyn, place and route by laypnr in the OpenROAD flow scripts
GATESYN := gatesyn
LAYPNR := /usr/local/bin/laypnr
OPENROAD := openroad
# the place-and-route tool as the project's own scripts name it
PNR_TOOL = $(LAYPNR)
# the flat timing check's settings for this tool
CHECK_TIMER_TCL := tools/flat_timer.tcl
SYNTH_EFFORT := medium

.SECONDEXPANSION:
.DELETE_ON_ERROR:
comma := ,

results = $(BUILD)/$(1)/results/asap7/$(1)/base
stage_log = $(BUILD)/$(1)/$(2).log
run_logged = @echo "$(notdir $(basename $(1))): log in $(1)"; $(2) > $(1) 2>&1 || { tail -30 $(1); exit 1; }

# the stock flow, with laypnr and the level's own hooks
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$*/config.mk \
  WORK_HOME=$(abspath $(BUILD)/$*) \
  FLOW_VARIANT=base \
  NUM_CORES=$(PNR_THREADS) \
  OPENROAD_EXE=$(LAYPNR) \
  DONT_USE_CELLS="$(DONT_USE) $(DONT_USE_$*)"

# a stage's database as DEF
to_def = @ODB_FILE=$(1) DEF_FILE=$(2) $(LAYPNR) -exit -no_init flow/common/odb_to_def.tcl > $(2).log 2>&1 || { tail $(2).log; exit 1; }

# synthesis at the slow corner
SYNTH_ENV = SYNTH_TOP=$* \
  SYNTH_FILES="$(RTL_$*)" \
  SYNTH_INCLUDE=rtl \
  SYNTH_BLACKBOXES="$(BLACKBOXES_$*)" \
  SYNTH_LIBS="$(SLOW_LIBS) $(foreach macro,$(MACROS_$*),$(KIT_DIR)/lib/NLDM/$(macro).lib) $(wildcard $(foreach block,$(BLACKBOXES_$*),$(BUILD)/$(block)/views/$(block)_slow.lib))" \
  SYNTH_TECH_LEF=$(KIT_TECH_LEF) \
  SYNTH_LEFS="$(KIT_CELL_LEFS) $(foreach macro,$(MACROS_$*),$(KIT_DIR)/lef/$(macro).lef)" \
  SYNTH_DONT_USE="$(DONT_USE) $(DONT_USE_$*)" \
  SYNTH_SDC=constraints/$*_func.sdc \
  SYNTH_SDC_DIR=/opt/signoff \
  SYNTH_EFFORT=$(SYNTH_EFFORT) \
  SYNTH_THREADS=$(SYNTH_THREADS)

# a level is built again when the views of a block inside it change
$(BUILD)/%/synth.v: $$(RTL_$$*) constraints/%_func.sdc tools/synth.tcl flow/common/settings.mk \
  $$(foreach block,$$(BLACKBOXES_$$*),$(BUILD)/$$(block)/views/$$(block)_slow.lib)
	@mkdir -p $(BUILD)/$*/synth
	$(call run_logged,$(call stage_log,$*,synth),$(SYNTH_ENV) SYNTH_OUT=$(BUILD)/$*/synth SYNTH_NETLIST=$@ $(GATESYN) tools/synth.tcl)

# cell count by unit, from a build that keeps the modules
$(BUILD)/%/units/cells_by_unit.rpt: $$(RTL_$$*) constraints/%_func.sdc tools/synth.tcl flow/common/settings.mk
	@mkdir -p $(BUILD)/$*/units
	$(call run_logged,$(call stage_log,$*,units),$(SYNTH_ENV) SYNTH_UNITS=1 SYNTH_OUT=$(BUILD)/$*/units $(GATESYN) tools/synth.tcl)

# floorplan, macros, taps, power grid and scan flops
$(BUILD)/%/floorplan.odb: $(BUILD)/%/synth.v constraints/%_func.sdc constraints/%_layout.sdc $$(wildcard flow/$$*/*.tcl flow/$$*/*.mk) flow/common/scan_swap.tcl flow/common/scan_exclusions.txt flow/common/settings.mk
	@mkdir -p $(call results,$*)
	cp $(BUILD)/$*/synth.v $(call results,$*)/1_2_yosys.v
	cp constraints/$*_layout.sdc $(call results,$*)/1_2_yosys.sdc
	$(call run_logged,$(call stage_log,$*,floorplan),$(ORFS) do-1_synth do-floorplan)
	cp $(call results,$*)/2_floorplan.odb $@
	$(call to_def,$@,$(@:.odb=.def))

# global and detailed placement with timing repair
$(BUILD)/%/placed.odb: $(BUILD)/%/floorplan.odb flow/common/scan_stitch.tcl flow/common/place_repair.tcl flow/common/place_report.tcl
	$(call run_logged,$(call stage_log,$*,place),$(ORFS) do-place)
	cp $(call results,$*)/3_place.odb $@
	cp $(BUILD)/$*/reports/asap7/$*/base/3_place_timing.rpt $(BUILD)/$*/placed_timing.rpt
	$(call to_def,$@,$(@:.odb=.def))

# clock tree
$(BUILD)/%/cts.odb: $(BUILD)/%/placed.odb flow/common/post_cts.tcl tools/pre_cts.tcl tools/clock_rebalance.tcl
	$(call run_logged,$(call stage_log,$*,cts),$(ORFS) do-cts)
	cp $(call results,$*)/4_cts.odb $@
	$(call to_def,$@,$(@:.odb=.def))

# global and detailed routing
$(BUILD)/%/routed.odb: $(BUILD)/%/cts.odb tools/route_eco.tcl
	$(call run_logged,$(call stage_log,$*,route),$(ORFS) do-route)
	cp $(call results,$*)/5_route.odb $@
	$(call to_def,$@,$(@:.odb=.def))

# fill, final reports, GDS and netlist
$(BUILD)/%/final.odb: $(BUILD)/%/routed.odb
	$(call run_logged,$(call stage_log,$*,final),$(ORFS) do-finish do-gds)
	cp $(call results,$*)/6_final.odb $@
	cp $(call results,$*)/6_final.gds $(BUILD)/$*/final.gds
	cp $(call results,$*)/6_final.v $(BUILD)/$*/final.v
	$(call to_def,$@,$(@:.odb=.def))

# abstract and timing views of a level, one session for each corner (slow, typical, fast); the
# top reads its shards' view of the same corner
VIEW_STAGE := final
VIEW_MODES := func shift bist
# The top's views are hand-off views only, timed per arc as sign-off does. The shard's keep the
# tool's default of joint inputs, which is more cautious, since the top is built and signed off on them.
VIEW_TIMER_TCL_rrm = $(CHECK_TIMER_TCL)
view_session = $(LAYPNR) -threads $(PNR_THREADS) -exit -no_init flow/common/views.tcl
view_libs_slow = $(SLOW_LIBS)
view_libs_typical = $(TYPICAL_LIBS)
view_libs_fast = $(FAST_LIBS)
view_env = VIEW_ODB=$(BUILD)/$(1)/$(VIEW_STAGE).odb VIEW_SDC=$(BUILD)/$(1)/view.sdc VIEW_TIMER_TCL=$(VIEW_TIMER_TCL_$(1)) \
  VIEW_SPEF=$(if $(filter final,$(VIEW_STAGE)),$(call results,$(1))/6_final.spef) \
  PLATFORM_DIR=$(KIT_DIR) VIEW_CLOCKED=$(if $(filter placed floorplan,$(VIEW_STAGE)),0,1) \
  VIEW_LIBS="$(view_libs_$(2)) $(foreach macro,$(MACROS_$(1)),$(KIT_DIR)/lib/NLDM/$(macro).lib) \
  $(foreach block,$(BLACKBOXES_$(1)),$(BUILD)/$(block)/views/$(block)_$(2).lib)"

define view_rule
$(BUILD)/$(1)/views/$(1)_slow.lib: $(BUILD)/$(1)/$(VIEW_STAGE).odb constraints/$(1)_func.sdc flow/common/views.tcl \
  $(foreach block,$(BLACKBOXES_$(1)),$(BUILD)/$(block)/views/$(block)_slow.lib)
	@mkdir -p $(BUILD)/$(1)/views
	grep -v '^set_driving_cell' constraints/$(1)_func.sdc > $(BUILD)/$(1)/view.sdc
	$$(call run_logged,$(BUILD)/$(1)/views_slow.log,$(call view_env,$(1),slow) \
	  VIEW_LIB=$$@ VIEW_LEF=$(BUILD)/$(1)/views/$(1).lef $(view_session))
	$$(call run_logged,$(BUILD)/$(1)/views_typical.log,$(call view_env,$(1),typical) \
	  VIEW_LIB=$(BUILD)/$(1)/views/$(1)_typical.lib VIEW_LEF= $(view_session))
	$$(call run_logged,$(BUILD)/$(1)/views_fast.log,$(call view_env,$(1),fast) \
	  VIEW_LIB=$(BUILD)/$(1)/views/$(1)_fast.lib VIEW_LEF= $(view_session))
endef

# the constraints of one mode as sign-off reads them on the final layout: clocks propagated, and
# port delays counted from the register nearest the mean clock arrival at the slow corner
define mode_sdc_rule
$(BUILD)/$(1)/views/$(1)_$(2).sdc: $(BUILD)/$(1)/final.odb constraints/$(1)_$(2).sdc flow/common/mode_sdc.tcl \
  $(foreach block,$(BLACKBOXES_$(1)),$(BUILD)/$(block)/views/$(block)_slow.lib)
	@mkdir -p $(BUILD)/$(1)/views
	$$(call run_logged,$(BUILD)/$(1)/views_$(2)_sdc.log,MODE_ODB=$(BUILD)/$(1)/final.odb MODE_SDC=constraints/$(1)_$(2).sdc \
	  MODE_SPEF=$(call results,$(1))/6_final.spef MODE_OUT=$$@ \
	  MODE_LIBS="$(view_libs_slow) $(foreach macro,$(MACROS_$(1)),$(KIT_DIR)/lib/NLDM/$(macro).lib) \
	  $(foreach block,$(BLACKBOXES_$(1)),$(BUILD)/$(block)/views/$(block)_slow.lib)" \
	  $(LAYPNR) -threads $(PNR_THREADS) -exit -no_init flow/common/mode_sdc.tcl)
endef

# equivalence of a stage's netlist and the RTL, proved by eqcheck in the real build folder
# eqcheck refuses paths through links and inputs in its working folder, so they go one folder below.
EQ_STAGE := placed
# CI proves the netlist of the last stage that it reaches, for example EQ_STAGE=routed.
EQ_BUDGET := 1800
eq_dir = $$(cd $(BUILD) && pwd -P)/$(1)/eqcheck
eq_clocks_rrm_shard := clk
eq_clocks_rrm := clk, tck
eq_extra_rrm := 'control_rule: off'
# The scan chains are stitched in layout, so their outputs are compared in neither design, and
# the copy of the netlist takes 0 on every SI pin: with the chains in place eqcheck finds no
# relation between the registers, and scan_en = 0 holds every SE low anyway.
eq_removed_ports := scan_out
# The RTL joins each top chain's head to its tail, while layout puts the top flops between them, so
# the lockup latches that carry the chains into the shards take other data in the two designs.
# eqcheck pairs these latches by name, and with their data apart it finds no relation between the
# registers at all. Their data pins are tied to 0 in both copies: test mode gates them, so they
# carry scan data only.
eq_tied_latches_rrm := u_scan_cfg\.g_shard\[[0-9]+\]\.g_chain\[[0-9]+\]\.u_lockup\.u_latch
eq_tie_expression = -e "/$(eq_tied_latches_$*) /$(comma)/;$$/s/\.D\([^)]*\)/.D(1'b0)/"

$(BUILD)/%.v: $(BUILD)/%.odb flow/common/write_netlist.tcl
	@ODB_FILE=$< NETLIST_FILE=$@ $(LAYPNR) -exit -no_init flow/common/write_netlist.tcl > $@.log 2>&1 || { tail $@.log; exit 1; }

$(BUILD)/%/eqcheck/report.json: $(BUILD)/%/$$(EQ_STAGE).v $(BUILD)/%/synth.v $$(RTL_$$*)
	rm -rf $(call eq_dir,$*) && mkdir -p $(call eq_dir,$*)/in
	$(call run_logged,$(call stage_log,$*,eqcheck_ref),$(GATESYN) ref --top $* -I rtl \
	  $(foreach lib,$(SLOW_LIBS) $(foreach macro,$(MACROS_$*),$(KIT_DIR)/lib/NLDM/$(macro).lib),--lib $(lib)) \
	  $(foreach box,$(BLACKBOXES_$*),--blackbox $(box)) \
	  $(foreach port,$(eq_removed_ports),--remove-port $(port)) \
	  -o $(call eq_dir,$*)/in/ref.v --findings $(call eq_dir,$*)/in/findings.txt $(RTL_$*))
	$(if $(eq_tied_latches_$*),sed -i -E $(eq_tie_expression) $(call eq_dir,$*)/in/ref.v)
	sed -E $(foreach port,$(eq_removed_ports),-e '/^module /,/;$$/{/^ +$(port),$$/d}' \
	  -e 's/^ output (\[[0-9]+:[0-9]+\] )?$(port);$$/ wire \1$(port);/') \
	  -e "s/\.SI\([^)]*\)/.SI(1'b0)/" $(if $(eq_tied_latches_$*),$(eq_tie_expression)) \
	  $(BUILD)/$*/$(EQ_STAGE).v > $(call eq_dir,$*)/in/net.v
	cp -r $(BUILD)/$*/synth/stages $(call eq_dir,$*)/in/stages
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: $*" \
	  "verilog_design2_top: $*" \
	  "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(SLOW_LIBS) $(foreach macro,$(MACROS_$*),$(KIT_DIR)/lib/NLDM/$(macro).lib),'$(lib)'))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: [$(eq_clocks_$*)]" \
	  "constants: {scan_en: 0}" \
	  "ignored_cells: ['TAPCELL*']" \
	  "hints: ['in/stages']" \
	  "budget_wall_s: $(EQ_BUDGET)" \
	  "threads: $(SYNTH_THREADS)" \
	  "report_json: report.json" \
	  "log_file: eqcheck.log" \
	  $(eq_extra_$*) > $(call eq_dir,$*)/job.yaml
	@echo "eqcheck: log in $(call eq_dir,$*)/run.log"
	cd $(call eq_dir,$*) && eqcheck --config job.yaml > run.log 2>&1 || { tail -12 run.log; exit 1; }
	@tail -1 $(call eq_dir,$*)/run.log

# stage targets of each level
define level_targets
.PHONY: synth-$(1) units-$(1) floorplan-$(1) place-$(1) cts-$(1) route-$(1) final-$(1) views-$(1) equiv-$(1)
synth-$(1): $(BUILD)/$(1)/synth.v
units-$(1): $(BUILD)/$(1)/units/cells_by_unit.rpt
floorplan-$(1): $(BUILD)/$(1)/floorplan.odb
place-$(1): $(BUILD)/$(1)/placed.odb
cts-$(1): $(BUILD)/$(1)/cts.odb
route-$(1): $(BUILD)/$(1)/routed.odb
final-$(1): $(BUILD)/$(1)/final.odb
views-$(1): $(BUILD)/$(1)/views/$(1)_slow.lib
equiv-$(1): $(BUILD)/$(1)/$(EQ_STAGE).v $(BUILD)/$(1)/eqcheck/report.json
endef
$(foreach level,$(LEVELS),$(eval $(call level_targets,$(level))))
$(foreach level,$(LEVELS),$(eval $(call view_rule,$(level))))
$(foreach level,$(LEVELS),$(foreach mode,$(VIEW_MODES),$(eval $(call mode_sdc_rule,$(level),$(mode)))))

# floorplan check, in OpenROAD on the DEF
check_floorplan = CHECK_DEF=$(1) CHECK_CONFIG=$(2) \
  KIT_LEFS="$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_DIR)/lef/fakeram_256x128.lef" \
  $(OPENROAD) -exit -no_init -no_splash flow/check_floorplan.tcl
