# 1.2 GHz sampler flow settings

export PLATFORM = asap7
export DESIGN_NAME = sampler
export DESIGN_NICKNAME = sampler_1200
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(PROJECT_ROOT)/constraints/sampler_1200.sdc
export SAMPLER_SDC_FILE = $(SDC_FILE)

# Libraries, corners and the partitions' views: the grade's lane and filter
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export PARTITION_FOLDERS = lane lane_1200 filter filter_1200
export ADDITIONAL_LEFS += $(PARTITION_BUILD)/lane_1200/views/lane.lef $(PARTITION_BUILD)/filter_1200/views/filter.lef
export ADDITIONAL_LIBS += $(PARTITION_BUILD)/lane_1200/views/lane_slow.lib $(PARTITION_BUILD)/filter_1200/views/filter_slow.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PARTITION_BUILD)/lane_1200/views/lane_slow.lib $(PARTITION_BUILD)/filter_1200/views/filter_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PARTITION_BUILD)/lane_1200/views/lane_fast.lib $(PARTITION_BUILD)/filter_1200/views/filter_fast.lib
export ADDITIONAL_GDS = $(PARTITION_BUILD)/lane_1200/final.gds $(PARTITION_BUILD)/filter_1200/final.gds

# Outline of the grade's top, derived in the specification's 1.2 GHz grade section around the wider lane and
# filter, 2:1, with the compact top's strips, channels, pin edges and pin order
export DIE_AREA = 0 0 313.200 156.600
export CORE_AREA = 0.540 0.540 312.660 156.060
export CORE_MARGIN = 0.54
export LANE_CHANNEL = 4
export LANE_CORNER_WIDTH = 36.72
export LANE_CORNER_HEIGHT = 10
export STRIP_HEIGHT = 10
export WEST_STRIP = 14.04
export FILTER_HALO = 2
export KEEPOUT_SIZE = 20
export KEEPOUT_MARGIN = 2
export CLOCK_CHAIN_AROUND = u_filter
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MACRO_PLACE_HALO = 2 2
export TOP_SCAN_CHAINS = 20 21 22
export CONFIG_SCAN_CHAIN = 22

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Placement
export PLACE_DENSITY = 0.6
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Spare cells after global placement, on the compact top's grid, and spare flops on cfg_clk in the west strip.
# A grid cluster's flop joins the nearest chain and takes its clock.
export SPARE_GRID = 10 5
export SPARE_HALO = $(MACRO_ROWS_HALO_X) $(MACRO_ROWS_HALO_Y)
export SPARE_CHAINS = clk:20,21 cfg_clk:22
export SPARE_CONFIG_FLOPS = 4

# Clock tree and timing repair behind it. The setup margin covers what routing and the clock trim take from
# the top's paths after the repair at global route: 31 ps on the lanes' read data into the top's
# configuration block when the repair kept none.
export SKIP_CTS_REPAIR_TIMING = 1
export SETUP_SLACK_MARGIN = 30
export HOLD_SLACK_MARGIN = 10
export TREE_SDC_FILE = $(SDC_FILE)


# Hooks, the floorplan and outline of its own, the rest shared with the closed sampler
export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/sampler_compact/outline.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/sampler/scan.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/sampler_compact/floorplan.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/sampler/grid.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/sampler/stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/sampler_1200/spares.tcl
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/sampler/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/sampler_1200/recover_threshold.tcl
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/sampler/clock_tree.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/sampler_1200/clock_tree_repair.tcl
export POST_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/flow/sampler/clock_balance.tcl
export PRE_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/sampler/layer_rc.tcl
