# 1.2 GHz lane flow settings

export PLATFORM = asap7
export DESIGN_NAME = lane
export DESIGN_NICKNAME = lane_1200
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(PROJECT_ROOT)/constraints/lane_1200.sdc

# Libraries and corners
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS += $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

# Outline of the grade's lane, derived in the specification's 1.2 GHz grade section: the compact lane's rows
# and SRAM columns, widened to hold the 833 ps netlist at 54%
export DIE_AREA = 0 0 114.480 63.180
export CORE_AREA = 1.080 1.080 113.400 62.100
export UTILIZATION_TARGET = 54
export CORE_MARGIN = 1.08
export CORNER_BLOCKAGE_WIDTH = 36.72
export CORNER_BLOCKAGE_HEIGHT = 10
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08
export MACRO_PLAN = west MY west MY east R0
export PIN_EDGE = north
export SCAN_CHAINS = 4

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export PIN_LAYER = M5

# Placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Spare cells after global placement, on the grid that the specification's spare cell section derives
export SPARE_GRID = 5 4
export SPARE_HALO = $(MACRO_ROWS_HALO_X) $(MACRO_ROWS_HALO_Y)
export SPARE_CHAINS = clk:0,1,2,3

# Clock tree and timing repair behind it. The setup margin keeps room for the top's flat timing, which
# times a gate's inputs that carry one signal as switching together and so reads a lane path later.
export SKIP_CTS_REPAIR_TIMING = 1
export SETUP_SLACK_MARGIN = 30
export HOLD_SLACK_MARGIN = 10
export TREE_SDC_FILE = $(SDC_FILE)

# Hooks
export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/lane_compact/outline.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/lane_compact/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/lane_compact/macros.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/lane_compact/grid.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/lane/stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/scripts/spare_pool.tcl
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/scripts/clock_tree_prepare.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/scripts/clock_tree_repair.tcl
