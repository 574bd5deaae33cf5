# Sampler top

export PARTITION_BUILD := $(abspath $(BUILD))
SAMPLER_RTL := rtl/sampler_pkg.sv rtl/clock_gate.sv rtl/synchronizer.sv rtl/reset_synchronizer.sv \
               $(filter-out rtl/sampler_pkg.sv,$(sort $(wildcard rtl/sampler*.sv)))
SAMPLER_SDC := constraints/sampler.sdc
SAMPLER_VIEW_FILES := $(foreach partition,lane filter,\
                        $(BUILD)/$(partition)/views/$(partition).lef $(BUILD)/$(partition)/views/$(partition)_slow.lib)
SAMPLER_LIBERTY := $(SLOW_LIBERTY) $(filter %.lib,$(SAMPLER_VIEW_FILES))
SAMPLER_FAST_LIBERTY := $(FAST_LIBERTY) $(foreach partition,lane filter,$(BUILD)/$(partition)/views/$(partition)_fast.lib)
SAMPLER_LEF := $(CELL_LEF) $(filter %.lef,$(SAMPLER_VIEW_FILES))

# Synthesis takes the placed partitions' slow views, so that it needs no routing
SAMPLER_SYNTH_VIEW_FILES := $(foreach partition,lane filter,\
                              $(BUILD)/$(partition)/placed_views/$(partition).lef $(BUILD)/$(partition)/placed_views/$(partition)_slow.lib)
SAMPLER_SYNTH_LIBERTY := $(SLOW_LIBERTY) $(filter %.lib,$(SAMPLER_SYNTH_VIEW_FILES))
SAMPLER_SYNTH_LEF := $(CELL_LEF) $(filter %.lef,$(SAMPLER_SYNTH_VIEW_FILES))

# Views of the final and the placed partitions at three corners, each corner in a session of its own
$(foreach partition,lane filter,$(foreach corner,$(VIEW_CORNERS),\
  $(eval $(call partition-view,$(partition),$(call view-corner,$(corner)),$(call view-flow-corner,$(corner)),\
    $(BUILD)/$(partition)/final.odb,extracted,$(BUILD)/$(partition)/views,$(partition),$(VIEW_INPUTS) constraints/$(partition).sdc))\
  $(eval $(call partition-view,$(partition),$(call view-corner,$(corner)),$(call view-flow-corner,$(corner)),\
    $(BUILD)/$(partition)/placed.odb,placement,$(BUILD)/$(partition)/placed_views,$(partition),$(VIEW_INPUTS) constraints/$(partition).sdc))))

# Views of the placed partitions at every corner, for the top's early sign-off before routing
view-files = $(foreach corner,slow typical fast,$(1)_$(corner).lib) $(1).lef
.PHONY: placed-views
placed-views: $(foreach partition,lane filter,$(call view-files,$(BUILD)/$(partition)/placed_views/$(partition)))

.PHONY: views-lane views-filter
views-lane: $(call view-files,$(BUILD)/lane/views/lane)
views-filter: $(call view-files,$(BUILD)/filter/views/filter)

# Stages of the top, which read the final partitions' views from the floorplan on
$(eval $(call partition-stages,sampler,SAMPLER))

# The top's GDS takes in the partitions' own
$(sampler_BUILD)/final.odb: $(foreach partition,lane filter,$(BUILD)/$(partition)/final.gds)

# Top paths at the slow corner: texel distribution, lane-to-filter convergence and the links
$(sampler_BUILD)/timing.txt: $(sampler_BUILD)/placed.odb flow/sampler/report.tcl $(SAMPLER_SDC) $(sampler_VIEWS)
	PLACED_ODB=$< DESIGN_SDC=$(SAMPLER_SDC) SLOW_LIBERTY='$(SAMPLER_LIBERTY)' FLOW_HOME=$(FLOW_HOME) \
	$(call run-router,flow/sampler/report.tcl,$@.new)
	mv $@.new $@

place-sampler: $(sampler_BUILD)/timing.txt

# Clock balance across the partition boundaries and the worst boundary paths, one session a corner, with the
# partitions' tree reports
$(sampler_BUILD)/boundary.txt: $(sampler_BUILD)/final.odb flow/sampler/boundary.tcl flow/sampler/partition_folder.tcl \
                               $(SAMPLER_SDC) $(sampler_VIEWS) $(foreach partition,lane filter,$(BUILD)/$(partition)/final_report.txt)
	REPORT_ODB=$< REPORT_SDC=$(SAMPLER_SDC) REPORT_PARASITICS=extracted REPORT_CORNER=SS REPORT_LIBERTY='$(SAMPLER_LIBERTY)' \
	REPORT_DIR=$(sampler_BUILD) FLOW_HOME=$(FLOW_HOME) $(call run-router,flow/sampler/boundary.tcl,$@.SS)
	REPORT_ODB=$< REPORT_SDC=$(SAMPLER_SDC) REPORT_PARASITICS=extracted REPORT_CORNER=FF REPORT_LIBERTY='$(SAMPLER_FAST_LIBERTY)' \
	REPORT_DIR=$(sampler_BUILD) FLOW_HOME=$(FLOW_HOME) $(call run-router,flow/sampler/boundary.tcl,$@.FF)
	grep -h -E '^(Balance|Boundary) ' $@.SS $@.FF > $@.new
	mv $@.new $@

final-sampler: $(sampler_BUILD)/boundary.txt

all: place-sampler
