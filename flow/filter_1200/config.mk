# 1.2 GHz filter flow settings

export PLATFORM = asap7
export DESIGN_NAME = filter
export DESIGN_NICKNAME = filter_1200
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(PROJECT_ROOT)/constraints/filter_1200.sdc

# Libraries and corners
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# Outline of the grade's filter, derived in the specification's 1.2 GHz grade section to hold the 833 ps
# netlist at 60%
export DIE_AREA = 0 0 58.158 58.320
export CORE_AREA = 0.540 0.540 57.618 57.780
export UTILIZATION_TARGET = 60
export CORE_MARGIN = 0.54
export SCAN_CHAINS = 4

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Placement
export PLACE_DENSITY = 0.66
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Spare cells after global placement, on a 3 x 3 grid over the core, each flop on the nearest chain
export SPARE_GRID = 3 3
export SPARE_HALO = 0 0
export SPARE_CHAINS = clk:0,1,2,3

# Clock tree and timing repair behind it
export CTS_ARGS = $(CLOCK_GATE_COPY_OPTION)
export SKIP_CTS_REPAIR_TIMING = 1
export SETUP_SLACK_MARGIN = 20
export HOLD_SLACK_MARGIN = 10
export TREE_SDC_FILE = $(SDC_FILE)

# Hooks, shared with the closed filter
export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/filter/outline.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/filter/floorplan.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/filter/grid.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/filter/stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/scripts/spare_pool.tcl
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/filter/clock_tree.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/scripts/clock_tree_repair.tcl
