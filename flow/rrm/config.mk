export DESIGN_NAME = rrm
export DESIGN_NICKNAME = rrm
export PLATFORM = asap7

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))../..)
include $(PROJECT_DIR)/flow/common/settings.mk

# constraints
export FUNC_SDC = $(PROJECT_DIR)/constraints/rrm_func.sdc
export SDC_FILE = $(PROJECT_DIR)/constraints/rrm_layout.sdc
export LEVEL_SDC = $(SDC_FILE)

# policy SRAMs, shard abstract and layout
SHARD_BUILD ?= $(PROJECT_DIR)/build/rrm_shard
SHARD_VIEWS ?= $(SHARD_BUILD)/views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef $(SHARD_VIEWS)/rrm_shard.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib $(SHARD_VIEWS)/rrm_shard_slow.lib
export ADDITIONAL_GDS = $(SHARD_BUILD)/final.gds

# setup at the slow corner, hold at both
# The policy macros have one view for both corners.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib $(SHARD_VIEWS)/rrm_shard_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib $(SHARD_VIEWS)/rrm_shard_fast.lib

# outline, a 3:2 box whose north-east quadrant (the notch) belongs to the traffic manager
# Its size follows from the shard abstract and the south-east channel.
export PRE_FLOORPLAN_TCL = $(DESIGN_DIR)/outline.tcl
export OUTLINE_MARGIN = 2.16
export NOTCH_GAP = 1.08
export SHARD_GAP = 5.4
export CHANNEL_NETS = 340
export CHANNEL_USE = 0.65
export M6_STRAP_WIDTH = 0.288
export M6_STRAP_SPACING = 0.096
export M6_STRAP_PITCH = 5.4

# floorplan, pins, taps and power grid
export POLICY_CHANNEL = 10.8
export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/floorplan.tcl
export SCAN_SWAP_TCL = $(PROJECT_DIR)/flow/common/scan_swap.tcl
export IO_CONSTRAINTS = $(DESIGN_DIR)/pins.tcl
export KEY_PIN_PITCH = 0.48
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(DESIGN_DIR)/pdn.tcl
export POST_PDN_TCL = $(DESIGN_DIR)/bumps.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
# scan stitching after global placement
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/common/scan_stitch.tcl
export PLACE_SETUP_MARGIN = 0
export POST_RESIZE_TCL = $(PROJECT_DIR)/flow/common/place_repair.tcl
# scan enable to each shard on a repeater chain of its own, built before the port's tree
export SCAN_ENABLE_BRANCH_TCL = $(DESIGN_DIR)/scan_enable_branches.tcl
export SCAN_ENABLE_BRANCH_CELL = BUFx8_ASAP7_75t_R
export SCAN_ENABLE_BRANCH_STEP = 150
export POST_DETAIL_PLACE_TCL = $(DESIGN_DIR)/place_legal.tcl
export PLACE_REPORT_TCL = $(PROJECT_DIR)/flow/common/place_report.tcl

# clock tree for the top sinks, then a trunk to each shard pin
export PRE_CTS_TCL = $(PROJECT_DIR)/tools/pre_cts.tcl
export BLOCK_CLOCK_PINS_TCL = $(DESIGN_DIR)/shard_clock_pins.tcl
# One threshold voltage in every clock cell, so that the tree's branches scale alike
# between corners. SLVT also takes about a quarter off the insertion delay.
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} -root_buf BUFx24_ASAP7_75t_SL
export CLOCK_TRUNK_TCL = $(DESIGN_DIR)/clock_trunk.tcl
export CLOCK_REBALANCE_TCL = $(PROJECT_DIR)/tools/clock_rebalance.tcl
export CLOCK_TRUNK_CELL = INVx11_ASAP7_75t_SL
export CLOCK_TRUNK_STEP = 150
export CLOCK_PAD_CELLS = BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
export CLOCK_TRIM_CELLS = INVx5_ASAP7_75t_SL INVx6_ASAP7_75t_SL INVx8_ASAP7_75t_SL INVx11_ASAP7_75t_SL INVx13_ASAP7_75t_SL
export SKIP_CTS_REPAIR_TIMING = 1
# Hold is repaired with a margin, because sign-off read the hold of the port registers 6 ps worse
# than the flow at the fast corner.
export HOLD_SLACK_MARGIN = 15
export POST_CTS_TCL = $(PROJECT_DIR)/flow/common/post_cts.tcl

# routing and ECO
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/tools/route_eco.tcl
# Sign-off read a scan input path in functional mode at -3.8 ps where the flow's worst path was
# +2.7 ps, so the routed repair keeps 10 ps of setup.
export ECO_SETUP_MARGIN = 10
export ECO_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)

# final reports
# M8 and M9 get the resistance of the extraction rules, because the platform leaves it out.
export PRE_FINAL_REPORT_TCL = $(DESIGN_DIR)/supply_rc.tcl
