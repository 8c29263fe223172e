# release 1.1: the monitor-mode ECO on the routed top of release 1.0, by gatesyn and laypnr
# Each stage saves a database in build/rrm_eco/ and starts from the one before. Release 1.0's
# layout, synthesis and constraints are read and never written.
ECO_DIR := $(BUILD)/rrm_eco
ECO_RESULTS := $(ECO_DIR)/results/asap7/rrm/base
ECO_START := $(BUILD)/rrm/final.odb
ECO_PREFIX := eco_monitor
ECO_THREADS := $(PNR_THREADS)
RTL_rrm_eco = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_rrm))

eco_fill_cells = $(foreach vt,R L SL,$(addsuffix $(vt),FILLERxp5_ASAP7_75t_ FILLER_ASAP7_75t_ \
  DECAPx1_ASAP7_75t_ DECAPx2_ASAP7_75t_ DECAPx4_ASAP7_75t_ DECAPx6_ASAP7_75t_ DECAPx10_ASAP7_75t_))
eco_macro_libs = $(KIT_DIR)/lib/NLDM/fakeram7_2048x39.lib
ECO_ENV = PLATFORM_DIR=$(KIT_DIR) ECO_PREFIX=$(ECO_PREFIX) \
  ECO_SLOW_LIBS="$(SLOW_LIBS) $(eco_macro_libs) $(BUILD)/rrm_shard/views/rrm_shard_slow.lib" \
  ECO_FAST_LIBS="$(FAST_LIBS) $(eco_macro_libs) $(BUILD)/rrm_shard/views/rrm_shard_fast.lib" \
  ECO_SDC=$(call results,rrm)/5_route.sdc ECO_SUPPLY_RC=flow/rrm/supply_rc.tcl
eco_session = $(LAYPNR) -threads $(ECO_THREADS) -exit -no_init

# synthesis of the patched RTL with the settings of release 1.0
$(ECO_DIR)/synth.v: $(ECO_SRC)/applied constraints/rrm_func.sdc tools/synth.tcl flow/common/settings.mk \
  $(BUILD)/rrm_shard/views/rrm_shard_slow.lib
	@mkdir -p $(ECO_DIR)/synth
	$(call run_logged,$(ECO_DIR)/synth.log,SYNTH_TOP=rrm SYNTH_FILES="$(RTL_rrm_eco)" SYNTH_INCLUDE=$(ECO_SRC)/rtl \
	  SYNTH_BLACKBOXES="$(BLACKBOXES_rrm)" \
	  SYNTH_LIBS="$(SLOW_LIBS) $(eco_macro_libs) $(BUILD)/rrm_shard/views/rrm_shard_slow.lib" \
	  SYNTH_TECH_LEF=$(KIT_TECH_LEF) SYNTH_LEFS="$(KIT_CELL_LEFS) $(KIT_DIR)/lef/fakeram7_2048x39.lef" \
	  SYNTH_DONT_USE="$(DONT_USE) $(DONT_USE_rrm)" SYNTH_SDC=constraints/rrm_func.sdc SYNTH_SDC_DIR=/opt/signoff \
	  SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_THREADS=$(SYNTH_THREADS) \
	  SYNTH_OUT=$(ECO_DIR)/synth SYNTH_NETLIST=$@ $(GATESYN) tools/synth.tcl)

# the netlist difference: release 1.0's synthesized netlist taken to the patched one by laypnr's
# update_netlist, which keeps every cell that still serves
$(ECO_DIR)/difference.txt: $(ECO_DIR)/synth.v $(BUILD)/rrm/synth.v tools/eco_difference.tcl
	$(call run_logged,$(ECO_DIR)/difference.log,ECO_BASE_NETLIST=$(BUILD)/rrm/synth.v ECO_NETLIST=$< ECO_DIFFERENCE=$@ ECO_CONE_DEPTH=8 \
	  ECO_LIBS="$(SLOW_LIBS) $(eco_macro_libs) $(BUILD)/rrm_shard/views/rrm_shard_slow.lib" \
	  ECO_LEFS="$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_DIR)/lef/fakeram7_2048x39.lef $(BUILD)/rrm_shard/views/rrm_shard.lef" \
	  $(eco_session) tools/eco_difference.tcl)

# new cells and pins on the layout of release 1.0, the new flop in the scan chains
$(ECO_DIR)/cells.odb: $(ECO_DIR)/difference.txt $(ECO_START) flow/eco/apply.tcl
	$(call run_logged,$(ECO_DIR)/cells.log,$(ECO_ENV) ECO_START=$(ECO_START) ECO_DIFFERENCE=$< ECO_OUT=$@ \
	  ECO_CELLS=$(ECO_DIR)/cells.txt ECO_NETS=$(ECO_DIR)/nets.txt $(eco_session) flow/eco/apply.tcl)

# scan enable to each shard on a branch of its own, for the shift cycle
ECO_REPEATER := BUFx8_ASAP7_75t_R
ECO_REPEATER_STEP := 150
$(ECO_DIR)/branches.odb: $(ECO_DIR)/cells.odb flow/eco/scan_enable.tcl
	$(call run_logged,$(ECO_DIR)/branches.log,ECO_IN=$< ECO_OUT=$@ ECO_PREFIX=eco_scan_enable \
	  ECO_REPEATER=$(ECO_REPEATER) ECO_REPEATER_STEP=$(ECO_REPEATER_STEP) \
	  ECO_CELLS=$(ECO_DIR)/branch_cells.txt ECO_NETS=$(ECO_DIR)/branch_nets.txt $(eco_session) flow/eco/scan_enable.tcl)

ECO_CELL_LISTS = $(ECO_DIR)/cells.txt $(ECO_DIR)/branch_cells.txt
ECO_NET_LISTS = $(ECO_DIR)/nets.txt $(ECO_DIR)/branch_nets.txt

# legal places in the free sites nearest each new cell's start
$(ECO_DIR)/placed.odb: $(ECO_DIR)/branches.odb flow/eco/place.tcl flow/eco/report.tcl
	$(call run_logged,$(ECO_DIR)/place.log,ECO_IN=$< ECO_CELLS="$(ECO_CELL_LISTS)" ECO_OUT=$@ \
	  $(eco_session) flow/eco/place.tcl)
	$(call run_logged,$(ECO_DIR)/placed_timing.rpt,$(ECO_ENV) ECO_IN=$@ ECO_CELLS="$(ECO_CELL_LISTS)" \
	  $(eco_session) flow/eco/report.tcl)

# the changed nets routed, by laypnr's follow_edits
$(ECO_DIR)/routed.odb: $(ECO_DIR)/placed.odb tools/eco_route.tcl flow/eco/load.tcl
	$(call run_logged,$(ECO_DIR)/route.log,$(ECO_ENV) ECO_IN=$< ECO_OUT=$@ ECO_FAST_NETS="eco_scan_enable_*" \
	  ECO_FAST_LAYERS=M5-M7 $(eco_session) tools/eco_route.tcl)
	$(call run_logged,$(ECO_DIR)/routed_timing.rpt,$(ECO_ENV) ECO_IN=$@ ECO_CELLS="$(ECO_CELL_LISTS)" \
	  $(eco_session) flow/eco/report.tcl)

# setup and hold repaired on the new cells and changed nets, with release 1.0's margins
$(ECO_DIR)/repaired.odb: $(ECO_DIR)/routed.odb tools/eco_repair.tcl flow/rrm/config.mk
	$(call run_logged,$(ECO_DIR)/repair.log,$(ECO_ENV) ECO_IN=$< ECO_OUT=$@ ECO_CELLS="$(ECO_CELL_LISTS)" \
	  ECO_NETS="$(ECO_NET_LISTS)" ECO_CELLS_OUT=$(ECO_DIR)/cells_repaired.txt \
	  ECO_SETUP_MARGIN=$(shell sed -n 's/^export ECO_SETUP_MARGIN *= *//p' flow/rrm/config.mk) \
	  ECO_HOLD_MARGIN=$(shell sed -n 's/^export HOLD_SLACK_MARGIN *= *//p' flow/rrm/config.mk) \
	  $(eco_session) tools/eco_repair.tcl)
	$(call run_logged,$(ECO_DIR)/repaired_timing.rpt,$(ECO_ENV) ECO_IN=$@ ECO_CELLS=$(ECO_DIR)/cells_repaired.txt \
	  $(eco_session) flow/eco/report.tcl)

# key inputs back to release 1.0's setup margin by the threshold voltage of their hold buffers
ECO_PORT_SETUP := 8
ECO_PORT_HOLD := 15
$(ECO_DIR)/ports.odb: $(ECO_DIR)/repaired.odb flow/eco/ports.tcl flow/eco/load.tcl
	$(call run_logged,$(ECO_DIR)/ports.log,$(ECO_ENV) ECO_IN=$< ECO_OUT=$@ ECO_PORT_SETUP=$(ECO_PORT_SETUP) \
	  ECO_PORT_HOLD=$(ECO_PORT_HOLD) ECO_RESIZED=$(ECO_DIR)/cells_resized.txt $(eco_session) flow/eco/ports.tcl)

# fill in the sites left open
$(ECO_DIR)/filled.odb: $(ECO_DIR)/ports.odb flow/eco/fill.tcl
	$(call run_logged,$(ECO_DIR)/fill.log,ECO_IN=$< ECO_OUT=$@ ECO_FILL_PREFIX=FILLER_$(ECO_PREFIX)_ \
	  FILL_CELLS="$(eco_fill_cells)" $(eco_session) flow/eco/fill.tcl)

# final reports, GDS and netlist by the stock flow's last stages, with release 1.0's settings
$(ECO_DIR)/final.odb: $(ECO_DIR)/filled.odb
	@mkdir -p $(ECO_RESULTS)
	cp $< $(ECO_RESULTS)/5_route.odb
	cp $(call results,rrm)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	$(call run_logged,$(ECO_DIR)/final.log,$(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(CURDIR)/flow/rrm/config.mk WORK_HOME=$(abspath $(ECO_DIR)) FLOW_VARIANT=base \
	  NUM_CORES=$(ECO_THREADS) OPENROAD_EXE=$(LAYPNR) DONT_USE_CELLS="$(DONT_USE) $(DONT_USE_rrm)" do-finish do-gds)
	cp $(ECO_RESULTS)/6_final.odb $@
	cp $(ECO_RESULTS)/6_final.gds $(ECO_DIR)/final.gds
	cp $(ECO_RESULTS)/6_final.v $(ECO_DIR)/final.v
	$(call to_def,$@,$(@:.odb=.def))

.PHONY: eco-synth eco-difference eco-cells eco-branches eco-place eco-route eco-repair eco-ports eco-final
eco-synth: $(ECO_DIR)/synth.v
eco-difference: $(ECO_DIR)/difference.txt
eco-cells: $(ECO_DIR)/cells.odb
eco-branches: $(ECO_DIR)/branches.odb
eco-place: $(ECO_DIR)/placed.odb
eco-route: $(ECO_DIR)/routed.odb
eco-repair: $(ECO_DIR)/repaired.odb
eco-ports: $(ECO_DIR)/ports.odb
eco-final: $(ECO_DIR)/final.odb

# equivalence of the ECO's netlist and the patched RTL, as equiv-rrm proves release 1.0's
ECO_EQ_STAGE := final
eco_eq_dir = $$(cd $(ECO_DIR) && pwd -P)/eqcheck
eco_eq_tie = -e "/$(eq_tied_latches_rrm) /$(comma)/;$$/s/\.D\([^)]*\)/.D(1'b0)/"
eco_eq_libs = $(SLOW_LIBS) $(eco_macro_libs)

$(ECO_DIR)/eqcheck/report.json: $(ECO_DIR)/$$(ECO_EQ_STAGE).v $(ECO_DIR)/synth.v $(ECO_SRC)/applied
	rm -rf $(eco_eq_dir) && mkdir -p $(eco_eq_dir)/in
	$(call run_logged,$(ECO_DIR)/eqcheck_ref.log,$(GATESYN) ref --top rrm -I $(ECO_SRC)/rtl \
	  $(foreach lib,$(eco_eq_libs),--lib $(lib)) --blackbox rrm_shard \
	  $(foreach port,$(eq_removed_ports),--remove-port $(port)) \
	  -o $(eco_eq_dir)/in/ref.v --findings $(eco_eq_dir)/in/findings.txt $(RTL_rrm_eco))
	sed -i -E $(eco_eq_tie) $(eco_eq_dir)/in/ref.v
	sed -E $(foreach port,$(eq_removed_ports),-e '/^module /,/;$$/{/^ +$(port),$$/d}' \
	  -e 's/^ output (\[[0-9]+:[0-9]+\] )?$(port);$$/ wire \1$(port);/') \
	  -e "s/\.SI\([^)]*\)/.SI(1'b0)/" $(eco_eq_tie) $< > $(eco_eq_dir)/in/net.v
	cp -r $(ECO_DIR)/synth/stages $(eco_eq_dir)/in/stages
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: rrm" \
	  "verilog_design2_top: rrm" \
	  "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(eco_eq_libs),'$(lib)'))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: [$(eq_clocks_rrm)]" \
	  "constants: {scan_en: 0}" \
	  "ignored_cells: ['TAPCELL*']" \
	  "hints: ['in/stages']" \
	  "budget_wall_s: $(EQ_BUDGET)" \
	  "threads: $(SYNTH_THREADS)" \
	  "report_json: report.json" \
	  "log_file: eqcheck.log" \
	  $(eq_extra_rrm) > $(eco_eq_dir)/job.yaml
	@echo "eqcheck: log in $(eco_eq_dir)/run.log"
	cd $(eco_eq_dir) && eqcheck --config job.yaml > run.log 2>&1 || { tail -12 run.log; exit 1; }
	@tail -1 $(eco_eq_dir)/run.log

.PHONY: equiv-eco
equiv-eco: $(ECO_DIR)/$(ECO_EQ_STAGE).v $(ECO_DIR)/eqcheck/report.json

# hand-off views of release 1.1: the top's from the ECO's layout, one session for each corner,
# timed per arc as release 1.0's top views are; the shard's are release 1.0's
ECO_VIEWS := $(ECO_DIR)/views
eco_view_env = VIEW_ODB=$(ECO_DIR)/final.odb VIEW_SDC=$(ECO_DIR)/view.sdc VIEW_TIMER_TCL=$(CHECK_TIMER_TCL) \
  VIEW_SPEF=$(ECO_RESULTS)/6_final.spef PLATFORM_DIR=$(KIT_DIR) VIEW_CLOCKED=1 \
  VIEW_LIBS="$(view_libs_$(1)) $(eco_macro_libs) $(BUILD)/rrm_shard/views/rrm_shard_$(1).lib"

$(ECO_VIEWS)/rrm_slow.lib: $(ECO_DIR)/final.odb constraints/rrm_func.sdc flow/common/views.tcl \
  $(BUILD)/rrm_shard/views/rrm_shard_slow.lib
	@mkdir -p $(ECO_VIEWS)
	grep -v '^set_driving_cell' constraints/rrm_func.sdc > $(ECO_DIR)/view.sdc
	$(call run_logged,$(ECO_DIR)/views_slow.log,$(call eco_view_env,slow) \
	  VIEW_LIB=$@ VIEW_LEF=$(ECO_VIEWS)/rrm.lef $(view_session))
	$(call run_logged,$(ECO_DIR)/views_typical.log,$(call eco_view_env,typical) \
	  VIEW_LIB=$(ECO_VIEWS)/rrm_typical.lib VIEW_LEF= $(view_session))
	$(call run_logged,$(ECO_DIR)/views_fast.log,$(call eco_view_env,fast) \
	  VIEW_LIB=$(ECO_VIEWS)/rrm_fast.lib VIEW_LEF= $(view_session))

$(ECO_VIEWS)/rrm_%.sdc: $(ECO_DIR)/final.odb constraints/rrm_%.sdc flow/common/mode_sdc.tcl \
  $(BUILD)/rrm_shard/views/rrm_shard_slow.lib
	@mkdir -p $(ECO_VIEWS)
	$(call run_logged,$(ECO_DIR)/views_$*_sdc.log,MODE_ODB=$(ECO_DIR)/final.odb MODE_SDC=constraints/rrm_$*.sdc \
	  MODE_SPEF=$(ECO_RESULTS)/6_final.spef MODE_OUT=$@ \
	  MODE_LIBS="$(view_libs_slow) $(eco_macro_libs) $(BUILD)/rrm_shard/views/rrm_shard_slow.lib" \
	  $(LAYPNR) -threads $(PNR_THREADS) -exit -no_init flow/common/mode_sdc.tcl)

$(ECO_VIEWS)/rrm.gds: $(ECO_DIR)/final.odb
	@mkdir -p $(ECO_VIEWS)
	cp $(ECO_DIR)/final.gds $@
$(ECO_VIEWS)/rrm.v: $(ECO_DIR)/final.odb
	@mkdir -p $(ECO_VIEWS)
	cp $(ECO_DIR)/final.v $@
$(ECO_VIEWS)/rrm_%.spef: $(ECO_DIR)/final.odb
	@mkdir -p $(ECO_VIEWS)
	cp $(ECO_RESULTS)/6_final.spef $@

eco_handoff_files = $(addprefix $(ECO_VIEWS)/rrm,.gds .v _slow.lib $(foreach corner,slow typical fast,_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),_$(mode).sdc))

.PHONY: eco-views
eco-views: $(eco_handoff_files)
