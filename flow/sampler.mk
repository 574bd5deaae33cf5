# Sampler top

export PARTITION_BUILD := $(abspath $(BUILD))
SAMPLER_RTL := rtl/sampler_pkg.sv rtl/clock_gate.sv rtl/synchronizer.sv rtl/reset_synchronizer.sv \
               $(filter-out rtl/sampler_pkg.sv,$(sort $(wildcard rtl/sampler*.sv)))
SAMPLER_SDC := constraints/sampler.sdc
SAMPLER_VIEW_FILES := $(foreach partition,lane filter,\
                        $(BUILD)/$(partition)/views/$(partition).lef $(BUILD)/$(partition)/views/$(partition)_slow.lib)
SAMPLER_LIBERTY := $(SLOW_LIBERTY) $(filter %.lib,$(SAMPLER_VIEW_FILES))
SAMPLER_LEF := $(CELL_LEF) $(filter %.lef,$(SAMPLER_VIEW_FILES))

# Partition views from the placed partition, one session a corner:
# $(call partition-view,partition,corner,flow corner)
define partition-view
$(BUILD)/$(1)/views/$(1)_$(2).lib: $(BUILD)/$(1)/placed.odb flow/sampler/abstract.tcl
	rm -f $$@
	$$($(1)_FLOW) CORNER=$(3) CORNERS= run RUN_SCRIPT=$(CURDIR)/flow/sampler/abstract.tcl \
	  RUN_LOG_NAME_STEM=abstract_$(2) ABSTRACT_CORNER=$(2) ABSTRACT_DB=$(abspath $(BUILD)/$(1)/placed.odb) \
	  ABSTRACT_DIR=$(abspath $(BUILD)/$(1)/views)
	test -s $$@
endef

$(foreach partition,lane filter,\
  $(eval $(call partition-view,$(partition),slow,WC))\
  $(eval $(call partition-view,$(partition),typical,TC))\
  $(eval $(call partition-view,$(partition),fast,BC))\
  $(eval $(BUILD)/$(partition)/views/$(partition).lef: $(BUILD)/$(partition)/views/$(partition)_slow.lib))

.PHONY: views-lane views-filter
views-lane: $(foreach corner,slow typical fast,$(BUILD)/lane/views/lane_$(corner).lib)
views-filter: $(foreach corner,slow typical fast,$(BUILD)/filter/views/filter_$(corner).lib)

$(eval $(call partition-stages,sampler,SAMPLER))

# Synthesis and floorplan take the partitions' current views
$(sampler_BUILD)/synth.v: $(SAMPLER_VIEW_FILES)
$(sampler_RESULTS)/2_floorplan.odb: $(SAMPLER_VIEW_FILES)

# Top paths at the slow corner: texel distribution, lane-to-filter convergence and the links
$(sampler_BUILD)/timing.txt: $(sampler_BUILD)/placed.odb flow/sampler/report.tcl $(SAMPLER_SDC)
	PLACED_ODB=$< DESIGN_SDC=$(SAMPLER_SDC) SLOW_LIBERTY='$(SAMPLER_LIBERTY)' FLOW_HOME=$(FLOW_HOME) \
	$(call run-router,flow/sampler/report.tcl,$@.new)
	mv $@.new $@

place-sampler: $(sampler_BUILD)/timing.txt

all: place-sampler
