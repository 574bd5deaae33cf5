# Conversion lane flow settings

export PLATFORM = asap7
export DESIGN_NAME = lane
export DESIGN_NICKNAME = lane
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(PROJECT_ROOT)/constraints/lane.sdc

# Libraries and corners
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS += $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

# Outline, fixed at RTL freeze from the utilization target (see the specification's floorplan section)
export DIE_AREA = 0 0 91.260 73.440
export CORE_AREA = 1.080 1.080 90.180 72.360
export UTILIZATION_TARGET = 54
export CORE_MARGIN = 1.08
export CORNER_BLOCKAGE_SIZE = 10
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08
export MACRO_ORIENTATION = MY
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

# Clock tree and timing repair behind it
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 10
export TREE_SDC_FILE = $(SDC_FILE)

# Hooks
export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/lane/outline.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/lane/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/lane/macros.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/lane/grid.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/lane/stitch.tcl
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/scripts/clock_tree_prepare.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/scripts/clock_tree_repair.tcl
