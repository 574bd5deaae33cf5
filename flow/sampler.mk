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

# Partition views, one session a corner, in the partition's own flow or the one named:
# $(call partition-view,partition,corner,flow corner,database,parasitics,folder[,flow])
define partition-view
$(6)/$(1)_$(2).lib: $(4) flow/sampler/abstract.tcl
	rm -f $$@
	$$($(or $(7),$(1))_FLOW) CORNER=$(3) CORNERS= run RUN_SCRIPT=$(CURDIR)/flow/sampler/abstract.tcl \
	  RUN_LOG_NAME_STEM=abstract_$(5)_$(2) ABSTRACT_CORNER=$(2) ABSTRACT_DB=$(abspath $(4)) \
	  ABSTRACT_PARASITICS=$(5) ABSTRACT_DIR=$(abspath $(6))
	test -s $$@
endef

# Views of the final partitions at three corners, and of the placed ones at the slow corner
$(foreach partition,lane filter,\
  $(eval $(call partition-view,$(partition),slow,WC,$(BUILD)/$(partition)/final.odb,extracted,$(BUILD)/$(partition)/views))\
  $(eval $(call partition-view,$(partition),typical,TC,$(BUILD)/$(partition)/final.odb,extracted,$(BUILD)/$(partition)/views))\
  $(eval $(call partition-view,$(partition),fast,BC,$(BUILD)/$(partition)/final.odb,extracted,$(BUILD)/$(partition)/views))\
  $(eval $(BUILD)/$(partition)/views/$(partition).lef: $(BUILD)/$(partition)/views/$(partition)_slow.lib)\
  $(eval $(call partition-view,$(partition),slow,WC,$(BUILD)/$(partition)/placed.odb,placement,$(BUILD)/$(partition)/placed_views))\
  $(eval $(call partition-view,$(partition),typical,TC,$(BUILD)/$(partition)/placed.odb,placement,$(BUILD)/$(partition)/placed_views))\
  $(eval $(call partition-view,$(partition),fast,BC,$(BUILD)/$(partition)/placed.odb,placement,$(BUILD)/$(partition)/placed_views))\
  $(eval $(BUILD)/$(partition)/placed_views/$(partition).lef: $(BUILD)/$(partition)/placed_views/$(partition)_slow.lib))

# Views of the placed partitions at every corner, for the top's early sign-off before routing
.PHONY: placed-views
placed-views: $(foreach partition,lane filter,$(foreach corner,slow typical fast,$(BUILD)/$(partition)/placed_views/$(partition)_$(corner).lib))

.PHONY: views-lane views-filter
views-lane: $(foreach corner,slow typical fast,$(BUILD)/lane/views/lane_$(corner).lib)
views-filter: $(foreach corner,slow typical fast,$(BUILD)/filter/views/filter_$(corner).lib)

$(eval $(call partition-stages,sampler,SAMPLER))

# Synthesis takes the placed partitions' views, the floorplan the final ones
$(sampler_BUILD)/synth.v: $(SAMPLER_SYNTH_VIEW_FILES)
$(sampler_RESULTS)/2_floorplan.odb: $(SAMPLER_VIEW_FILES)

# The top's GDS takes in the partitions' own
$(sampler_BUILD)/final.odb: $(foreach partition,lane filter,$(BUILD)/$(partition)/final.gds)

# Top paths at the slow corner: texel distribution, lane-to-filter convergence and the links
$(sampler_BUILD)/timing.txt: $(sampler_BUILD)/placed.odb flow/sampler/report.tcl $(SAMPLER_SDC)
	PLACED_ODB=$< DESIGN_SDC=$(SAMPLER_SDC) SLOW_LIBERTY='$(SAMPLER_LIBERTY)' FLOW_HOME=$(FLOW_HOME) \
	$(call run-router,flow/sampler/report.tcl,$@.new)
	mv $@.new $@

place-sampler: $(sampler_BUILD)/timing.txt

# Clock balance across the partition boundaries and the worst boundary paths, one session a corner
$(sampler_BUILD)/boundary.txt: $(sampler_BUILD)/final.odb flow/sampler/boundary.tcl $(SAMPLER_SDC) \
                               $(foreach partition,lane filter,$(BUILD)/$(partition)/final_report.txt)
	REPORT_ODB=$< REPORT_SDC=$(SAMPLER_SDC) REPORT_PARASITICS=extracted REPORT_CORNER=SS REPORT_LIBERTY='$(SAMPLER_LIBERTY)' \
	REPORT_DIR=$(sampler_BUILD) FLOW_HOME=$(FLOW_HOME) $(call run-router,flow/sampler/boundary.tcl,$@.SS)
	REPORT_ODB=$< REPORT_SDC=$(SAMPLER_SDC) REPORT_PARASITICS=extracted REPORT_CORNER=FF REPORT_LIBERTY='$(SAMPLER_FAST_LIBERTY)' \
	REPORT_DIR=$(sampler_BUILD) FLOW_HOME=$(FLOW_HOME) $(call run-router,flow/sampler/boundary.tcl,$@.FF)
	grep -h -E '^(Balance|Boundary) ' $@.SS $@.FF > $@

final-sampler: $(sampler_BUILD)/boundary.txt

all: place-sampler
