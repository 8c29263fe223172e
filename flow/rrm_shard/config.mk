export DESIGN_NAME = rrm_shard
export DESIGN_NICKNAME = rrm_shard
export PLATFORM = asap7

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))../..)
include $(PROJECT_DIR)/flow/common/settings.mk

# netlist and constraints
export FUNC_SDC = $(PROJECT_DIR)/constraints/rrm_shard_func.sdc
export SDC_FILE = $(PROJECT_DIR)/constraints/rrm_shard_layout.sdc
export LEVEL_SDC = $(SDC_FILE)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# setup at the slow corner, hold at both
# The bank macros have one view for both corners.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
export SHARD_UTILIZATION = 63
# core width of the outline frozen at RTL freeze, which the top is built around
export SHARD_CORE_WIDTH = 180.90
# Cell growth from synthesis is about 2% by placement and 8% by the final layout. The core is
# sized for the mean, so that both stages land within a point of the target.
export PLACE_GROWTH = 0.05
export SOUTH_STRIP = 16.5
export PRE_FLOORPLAN_TCL = $(DESIGN_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(DESIGN_DIR)/pins.tcl
# interface starts on the south edge in microns, as the pin placer gave them to release 1.0
export SHARD_PIN_STARTS = inserts 33.804 lookups 85.740 clock 95.724 returns 124.812 control 127.596 scan 146.700
export SHARD_PIN_PITCH = 0.096
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/common/scan_swap.tcl
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6

# macros, taps and power grid
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/macros.tcl
export MACRO_HALO = 2
export MACRO_ROW_GAP = 1
export MACRO_PLACE_HALO = $(MACRO_HALO) $(MACRO_HALO)
export MACRO_ROWS_HALO_X = $(MACRO_HALO)
export MACRO_ROWS_HALO_Y = $(MACRO_HALO)
export PDN_TCL = $(DESIGN_DIR)/pdn.tcl
export POST_PDN_TCL = $(DESIGN_DIR)/pin_vias.tcl

# placement
export PLACE_DENSITY = 0.60
export TNS_END_PERCENT = 100
# scan stitching after global placement
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/common/scan_stitch.tcl
export PLACE_SETUP_MARGIN = 0
export POST_RESIZE_TCL = $(PROJECT_DIR)/flow/common/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/common/place_report.tcl

# clock tree
# One threshold voltage in every clock cell, so that the tree's branches scale alike
# between corners. SLVT also takes about a quarter off the insertion delay.
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} -root_buf BUFx24_ASAP7_75t_SL
export SKIP_CTS_REPAIR_TIMING = 1
# Hold is repaired with a margin, because flat timing of the levels together reads a few ps worse.
export HOLD_SLACK_MARGIN = 6
# Most hold buffers sit on the bank write data, since the macro asks for 50 ps of hold at every
# pin. The weak hold buffers fix these after the tree and in the routed ECO, and the repair on
# global routes is left out, because it would fix them again with BUFx2 and BUFx4.
export HOLD_BUFFER_CELLS = */HB*xp67_ASAP7_75t_*
export SKIP_INCREMENTAL_REPAIR = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/common/post_cts.tcl

# routing and ECO
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/tools/route_eco.tcl
export ECO_SETUP_MARGIN = 2
export ECO_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)
