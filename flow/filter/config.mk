# Filter flow settings

export PLATFORM = asap7
export DESIGN_NAME = filter
export DESIGN_NICKNAME = filter
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(PROJECT_ROOT)/constraints/filter.sdc
export FILTER_SDC_FILE = $(SDC_FILE)

# Libraries and corners
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC

# Outline
export CORE_UTILIZATION = 60
export CORE_ASPECT_RATIO = 1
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

# Hooks
export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/filter/outline.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/filter/floorplan.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/filter/grid.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/filter/stitch.tcl
