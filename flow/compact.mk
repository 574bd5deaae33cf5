# Compact derivative: the revised RTL implemented afresh in a smaller outline, with the filter reused as closed

# Compact lane, from the patched copy of the RTL, timed as the revised lane
LANE_COMPACT_TOP := lane
LANE_COMPACT_RTL := $(addprefix $(ECO_SOURCE)/,$(LANE_RTL))
LANE_COMPACT_SDC := constraints/lane_eco.sdc
LANE_COMPACT_SDC_SOURCES := constraints/lane.sdc
LANE_COMPACT_LIBERTY := $(LANE_LIBERTY)
LANE_COMPACT_FAST_LIBERTY := $(LANE_FAST_LIBERTY)
LANE_COMPACT_LEF := $(LANE_LEF)
LANE_COMPACT_CLOCKS := $(LANE_CLOCKS)
LANE_COMPACT_SCRIPTS := flow/lane/stitch.tcl flow/scripts/spare_pool.tcl flow/scripts/spare_mix.tcl

$(eval $(call partition-stages,lane_compact,LANE_COMPACT))

# The patched copy must exist before its content is hashed
$(lane_compact_BUILD)/synth.stamp: $(ECO_SOURCE)/done

all: place-lane_compact

# Hold the compact lane to its floorplan and scan targets, and show the check failing on a damaged copy
place-lane_compact: $(lane_compact_BUILD)/floorplan_check.txt
$(eval $(call floorplan-fault,lane_compact,LANE_COMPACT))

# Views of the compact lane at three corners, final and placed, one session a corner in its own flow folder.
# The views' copies of the constraints source the closed lane's beside them.
$(foreach corner,$(VIEW_CORNERS),\
  $(eval $(call partition-view,lane,$(call view-corner,$(corner)),$(call view-flow-corner,$(corner)),$(lane_compact_BUILD)/final.odb,\
    extracted,$(lane_compact_BUILD)/views,lane_compact,$(VIEW_INPUTS) $(LANE_COMPACT_SDC) $(lane_compact_BUILD)/views/lane.sdc))\
  $(eval $(call partition-view,lane,$(call view-corner,$(corner)),$(call view-flow-corner,$(corner)),$(lane_compact_BUILD)/placed.odb,\
    placement,$(lane_compact_BUILD)/placed_views,lane_compact,$(VIEW_INPUTS) $(LANE_COMPACT_SDC) $(lane_compact_BUILD)/placed_views/lane.sdc)))
$(foreach folder,views placed_views,\
  $(eval $(lane_compact_BUILD)/$(folder)/lane.sdc: $(LANE_COMPACT_SDC_SOURCES) ; mkdir -p $$(@D) && cp $$< $$@.new && mv $$@.new $$@))

.PHONY: views-lane_compact placed-views-lane_compact
views-lane_compact: $(call view-files,$(lane_compact_BUILD)/views/lane)
placed-views-lane_compact: $(call view-files,$(lane_compact_BUILD)/placed_views/lane)

# Compact sampler, the top's RTL of the patched copy around the compact lane and the closed filter
COMPACT_VIEW_FOLDERS := $(BUILD)/lane_compact/views/lane $(BUILD)/filter/views/filter
COMPACT_PLACED_VIEW_FOLDERS := $(BUILD)/lane_compact/placed_views/lane $(BUILD)/filter/placed_views/filter
SAMPLER_COMPACT_TOP := sampler
SAMPLER_COMPACT_RTL := $(addprefix $(ECO_SOURCE)/,$(SAMPLER_RTL))
SAMPLER_COMPACT_SDC := $(SAMPLER_SDC)
SAMPLER_COMPACT_VIEW_FILES := $(foreach view,$(COMPACT_VIEW_FOLDERS),$(view).lef $(view)_slow.lib)
SAMPLER_COMPACT_LIBERTY := $(SLOW_LIBERTY) $(filter %.lib,$(SAMPLER_COMPACT_VIEW_FILES))
SAMPLER_COMPACT_FAST_LIBERTY := $(FAST_LIBERTY) $(foreach view,$(COMPACT_VIEW_FOLDERS),$(view)_fast.lib)
SAMPLER_COMPACT_LEF := $(CELL_LEF) $(filter %.lef,$(SAMPLER_COMPACT_VIEW_FILES))
SAMPLER_COMPACT_SYNTH_VIEW_FILES := $(foreach view,$(COMPACT_PLACED_VIEW_FOLDERS),$(view).lef $(view)_slow.lib)
SAMPLER_COMPACT_SYNTH_LIBERTY := $(SLOW_LIBERTY) $(filter %.lib,$(SAMPLER_COMPACT_SYNTH_VIEW_FILES))
SAMPLER_COMPACT_SYNTH_LEF := $(CELL_LEF) $(filter %.lef,$(SAMPLER_COMPACT_SYNTH_VIEW_FILES))
SAMPLER_COMPACT_CLOCKS := clk cfg_clk
SAMPLER_COMPACT_CHECK := flow/sampler/check.tcl
SAMPLER_COMPACT_SCRIPTS := $(filter-out flow/sampler/floorplan.tcl flow/sampler/outline.tcl,$(wildcard flow/sampler/*.tcl)) \
                           flow/scripts/clock_tree_prepare.tcl flow/scripts/spare_pool.tcl flow/scripts/spare_mix.tcl

# The keep-out check reads the blocked corner of the compact lane
export LANE_CORNER_WIDTH := $(shell sed -n 's/^export CORNER_BLOCKAGE_WIDTH *= *//p' flow/lane_compact/config.mk)
export LANE_CORNER_HEIGHT := $(shell sed -n 's/^export CORNER_BLOCKAGE_HEIGHT *= *//p' flow/lane_compact/config.mk)

$(eval $(call partition-stages,sampler_compact,SAMPLER_COMPACT))

$(sampler_compact_BUILD)/synth.stamp: $(ECO_SOURCE)/done
$(sampler_compact_BUILD)/final.odb: $(lane_compact_BUILD)/final.gds $(BUILD)/filter/final.gds

# Top paths at the slow corner: texel distribution, lane-to-filter convergence and the links
$(sampler_compact_BUILD)/timing.txt: $(sampler_compact_BUILD)/placed.odb flow/sampler/report.tcl $(SAMPLER_SDC) $(sampler_compact_VIEWS)
	PLACED_ODB=$< DESIGN_SDC=$(SAMPLER_SDC) SLOW_LIBERTY='$(SAMPLER_COMPACT_LIBERTY)' FLOW_HOME=$(FLOW_HOME) \
	$(call run-router,flow/sampler/report.tcl,$@.new)
	mv $@.new $@

place-sampler_compact: $(sampler_compact_BUILD)/timing.txt

all: place-sampler_compact

# Clock balance across the partition boundaries and the worst boundary paths, one session a corner
$(sampler_compact_BUILD)/boundary.txt: $(sampler_compact_BUILD)/final.odb flow/sampler/boundary.tcl flow/sampler/partition_folder.tcl \
                                       $(SAMPLER_SDC) $(sampler_compact_VIEWS) $(lane_compact_BUILD)/final_report.txt $(BUILD)/filter/final_report.txt
	$(foreach corner,SS:SAMPLER_COMPACT_LIBERTY FF:SAMPLER_COMPACT_FAST_LIBERTY,\
	  REPORT_ODB=$< REPORT_SDC=$(SAMPLER_SDC) REPORT_PARASITICS=extracted REPORT_CORNER=$(word 1,$(subst :, ,$(corner))) \
	  REPORT_LIBERTY='$($(word 2,$(subst :, ,$(corner))))' REPORT_DIR=$(sampler_compact_BUILD) FLOW_HOME=$(FLOW_HOME) \
	  PARTITION_FOLDERS='lane lane_compact' $(call run-router,flow/sampler/boundary.tcl,$@.$(word 1,$(subst :, ,$(corner))))$(newline))
	grep -h -E '^(Balance|Boundary) ' $@.SS $@.FF > $@.new
	mv $@.new $@

final-sampler_compact: $(sampler_compact_BUILD)/boundary.txt

# The project's own checks on the compact hierarchy, flat timing also with the router's joint-input timing on
COMPACT_CHECKS := $(BUILD)/checks_compact
COMPACT_VERIFY = $(MAKE) --no-print-directory CHECKS=$(1) LANE_LEVEL=lane_compact SAMPLER_LEVEL=sampler_compact \
	RESULT_NETLIST=$(lane_compact_BUILD)/final.v RESET_FILES='$(ECO_RESET_FILES)' \
	IR_REPORTS='$(foreach level,sampler_compact lane_compact filter,$(BUILD)/signoff/$(level)/report.json)'
.PHONY: verify-compact
verify-compact: $(ECO_SOURCE)/done
	status=0; \
	$(call COMPACT_VERIFY,$(COMPACT_CHECKS)) verify || status=1; \
	$(call COMPACT_VERIFY,$(COMPACT_CHECKS)/joint) flat-timing FLAT_JOINT_INPUTS=1 || status=1; \
	exit $$status
