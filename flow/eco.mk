# Late change: the clamp ahead of the segment index, as an ECO of the closed lane

ECO := $(BUILD)/eco
ECO_SOURCE := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv model/*.py tests/cases/*))

# Copy the sources, apply the patches in name order and write the revised vectors with the patched model.
# The copy keeps the project's folder names, so the patches apply to it as to the project.
$(ECO)/source.stamp: FORCE
	$(call content-stamp,$@,$(ECO_PATCHES) $(ECO_COPIED),)

$(ECO_SOURCE)/done: $(ECO)/source.stamp
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp --parents $(ECO_COPIED) $(ECO_SOURCE)
	for patch in $(ECO_PATCHES); do echo "Applying $$patch"; patch -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	python3 $(ECO_SOURCE)/model/make_vectors.py $(ECO_SOURCE)/tests/cases
	touch $@

.PHONY: eco-source
eco-source: $(ECO_SOURCE)/done

# Revised lane
LANE_ECO_BUILD := $(BUILD)/lane_eco
LANE_ECO_RESULTS := $(abspath $(BUILD))/lane_eco/results/asap7/lane/base
LANE_ECO_SDC := constraints/lane_eco.sdc
LANE_ECO_RTL := $(addprefix $(ECO_SOURCE)/,$(LANE_RTL))
lane_eco_FLOW = $(lane_FLOW) WORK_HOME=$(abspath $(LANE_ECO_BUILD))
lane_routing_layer = $(shell sed -n 's/^export $(1)_ROUTING_LAYER *= *//p' flow/lane/config.mk)

# Synthesis of the patched RTL, the reference of the revised lane's equivalence
$(LANE_ECO_BUILD)/synth.stamp: $(ECO_SOURCE)/done FORCE
	$(call content-stamp,$@,$(LANE_ECO_RTL) $(LANE_SDC) tools/synth.tcl,$(SYNTHESIS_VERSION) $(LANE_LIBERTY) $(LANE_LEF) $(DONT_USE_CELLS))

$(LANE_ECO_BUILD)/synth.v: $(LANE_ECO_BUILD)/synth.stamp
	$(call run-synthesis,lane,$(LANE_ECO_RTL),$(LANE_SDC),$(LANE_LIBERTY),$(LANE_LEF),$@,$(LANE_ECO_BUILD)/reports)

# Netlist edit, placement of the new cells and routing of the touched nets on the closed lane
$(LANE_ECO_BUILD)/eco.stamp: $(lane_BUILD)/final_report.txt FORCE
	$(call content-stamp,$@,$(lane_BUILD)/final.odb flow/eco/lane_clamp.tcl $(LANE_ECO_SDC) $(LANE_SDC),$(ROUTER_VERSION))

$(LANE_ECO_RESULTS)/6_1_fill.odb: $(LANE_ECO_BUILD)/eco.stamp
	rm -rf $(LANE_ECO_RESULTS) $(LANE_ECO_BUILD)/logs $(LANE_ECO_BUILD)/final.*
	mkdir -p $(LANE_ECO_RESULTS)
	ECO_START_ODB=$(lane_BUILD)/final.odb ECO_START_SPEF=$(lane_BUILD)/final.spef ECO_LIBERTY='$(LANE_LIBERTY)' \
	ECO_SDC=$(LANE_ECO_SDC) PLATFORM_DIR=$(PLATFORM_DIR) ECO_REPORT=$(LANE_ECO_BUILD)/eco.txt \
	ECO_DRC_REPORT=$(LANE_ECO_BUILD)/eco_drc.rpt ECO_ODB=$@.new ECO_SDC_OUT=$(LANE_ECO_RESULTS)/6_1_fill.sdc \
	MIN_ROUTING_LAYER=$(call lane_routing_layer,MIN) MAX_ROUTING_LAYER=$(call lane_routing_layer,MAX) \
	$(call run-router,flow/eco/lane_clamp.tcl,$(LANE_ECO_BUILD)/eco.log)
	mv $@.new $@

# Final database, DEF, netlist and GDS of the revised lane, by the flow's last steps
$(LANE_ECO_BUILD)/final.odb $(LANE_ECO_BUILD)/final.def $(LANE_ECO_BUILD)/final.v $(LANE_ECO_BUILD)/final.gds &: $(LANE_ECO_RESULTS)/6_1_fill.odb
	rm -f $(LANE_ECO_RESULTS)/6_final.*
	cp $(LANE_ECO_RESULTS)/6_1_fill.sdc $(LANE_ECO_RESULTS)/6_final.sdc
	$(lane_eco_FLOW) do-6_report do-gds
	$(foreach suffix,odb def v gds,cp $(LANE_ECO_RESULTS)/6_final.$(suffix) $(LANE_ECO_BUILD)/final.$(suffix).new$(newline))
	$(foreach suffix,odb def v gds,mv $(LANE_ECO_BUILD)/final.$(suffix).new $(LANE_ECO_BUILD)/final.$(suffix)$(newline))

# Extracted parasitics beside the revised lane's final database
$(LANE_ECO_BUILD)/final.spef: $(LANE_ECO_BUILD)/final.odb flow/scripts/extract_parasitics.tcl
	$(call extract-parasitics,$<,$@)

# Routed timing of the revised lane with the extracted parasitics, one session a corner
$(LANE_ECO_BUILD)/final_report.txt: $(LANE_ECO_BUILD)/final.odb $(LANE_ECO_BUILD)/final.spef flow/scripts/report_timing.tcl \
                                    flow/scripts/report_clock_tree.tcl flow/eco/report_clamp.tcl $(LANE_ECO_SDC) $(LANE_SDC)
	$(call run-corner-report,report_timing,$<,$(LANE_ECO_SDC),extracted,SS,$(LANE_LIBERTY),$(LANE_ECO_BUILD)/final_timing.SS)
	$(call run-corner-report,report_timing,$<,$(LANE_ECO_SDC),extracted,FF,$(LANE_FAST_LIBERTY),$(LANE_ECO_BUILD)/final_timing.FF)
	REPORT_ODB=$< REPORT_SDC=$(LANE_ECO_SDC) REPORT_CORNER=SS REPORT_LIBERTY='$(LANE_LIBERTY)' \
	$(call run-router,flow/eco/report_clamp.tcl,$(LANE_ECO_BUILD)/clamp_timing.SS)
	REPORT_ODB=$< REPORT_SDC=$(LANE_ECO_SDC) REPORT_CORNER=FF REPORT_LIBERTY='$(LANE_FAST_LIBERTY)' \
	$(call run-router,flow/eco/report_clamp.tcl,$(LANE_ECO_BUILD)/clamp_timing.FF)
	$(call run-corner-report,report_clock_tree,$<,$(LANE_ECO_SDC),extracted,SS,$(LANE_LIBERTY),$(LANE_ECO_BUILD)/final_tree.SS)
	$(call run-corner-report,report_clock_tree,$<,$(LANE_ECO_SDC),extracted,FF,$(LANE_FAST_LIBERTY),$(LANE_ECO_BUILD)/final_tree.FF)
	grep -h -E '^(Setup|Hold|Worst|Index|Arrival|Clamp)[ :]' $(LANE_ECO_BUILD)/final_timing.SS $(LANE_ECO_BUILD)/final_timing.FF \
	  $(LANE_ECO_BUILD)/clamp_timing.SS $(LANE_ECO_BUILD)/clamp_timing.FF $(LANE_ECO_BUILD)/final_tree.SS $(LANE_ECO_BUILD)/final_tree.FF > $@.new
	grep -h '^ECO: [a-z]' $(LANE_ECO_BUILD)/eco.txt | grep -v '^ECO: added ' >> $@.new
	grep -h '^Index before' $(LANE_ECO_BUILD)/eco.txt >> $@.new
	mv $@.new $@
	cat $@

# Views of the revised lane at three corners, in its own flow folder, which takes the closed lane's settings
$(foreach corner,$(VIEW_CORNERS),$(eval $(call partition-view,lane,$(call view-corner,$(corner)),$(call view-flow-corner,$(corner)),\
  $(LANE_ECO_BUILD)/final.odb,extracted,$(LANE_ECO_BUILD)/views,lane_eco,$(VIEW_INPUTS) $(LANE_SDC))))

# The revised lane's LEF must keep the closed lane's outline and pins
$(LANE_ECO_BUILD)/lef_check.txt: $(LANE_ECO_BUILD)/views/lane.lef $(lane_BUILD)/views/lane.lef tests/compare_lef.py
	python3 tests/compare_lef.py $(lane_BUILD)/views/lane.lef $(LANE_ECO_BUILD)/views/lane.lef | tee $@.new
	mv $@.new $@

runs/lane_eco/routed.png: $(LANE_ECO_BUILD)/final.def flow/scripts/picture.tcl
	mkdir -p $(dir $@)
	PICTURE_DEF=$< PICTURE_LEF='$(LANE_LEF)' PICTURE_PNG=$@.new.png QT_QPA_PLATFORM=offscreen \
	openroad -no_splash -exit flow/scripts/picture.tcl
	mv $@.new.png $@

.PHONY: synth-lane-eco final-lane-eco views-lane-eco
synth-lane-eco: $(LANE_ECO_BUILD)/synth.v
final-lane-eco: $(LANE_ECO_BUILD)/final_report.txt $(LANE_ECO_BUILD)/lef_check.txt runs/lane_eco/routed.png
views-lane-eco: $(call view-files,$(LANE_ECO_BUILD)/views/lane)

# Revised sampler: the closed top with the revised lane merged into its GDS
SAMPLER_ECO_BUILD := $(BUILD)/sampler_eco
SAMPLER_ECO_RESULTS := $(abspath $(BUILD))/sampler_eco/results/asap7/sampler/base
sampler_eco_FLOW = $(sampler_FLOW) WORK_HOME=$(abspath $(SAMPLER_ECO_BUILD)) \
	ADDITIONAL_GDS='$(abspath $(LANE_ECO_BUILD)/final.gds $(BUILD)/filter/final.gds)'

# The top's layout is written out again from its unchanged database, and merged with the revised lane's GDS.
# The merge reads the partitions' outlines that the top's flow names.
$(SAMPLER_ECO_BUILD)/final.gds $(SAMPLER_ECO_BUILD)/final.def &: $(sampler_BUILD)/final.odb $(LANE_ECO_BUILD)/final.gds $(BUILD)/filter/final.gds \
                                                                 flow/eco/write_def.tcl $(filter %.lef,$(sampler_VIEWS))
	rm -rf $(SAMPLER_ECO_RESULTS) $(SAMPLER_ECO_BUILD)/logs
	mkdir -p $(SAMPLER_ECO_RESULTS) $(SAMPLER_ECO_BUILD)/logs/asap7/sampler/base
	DEF_ODB=$(sampler_BUILD)/final.odb DEF_OUT=$(SAMPLER_ECO_RESULTS)/6_final.def \
	$(call run-router,flow/eco/write_def.tcl,$(SAMPLER_ECO_BUILD)/write_def.log)
	$(sampler_eco_FLOW) do-gds
	$(foreach suffix,def gds,cp $(SAMPLER_ECO_RESULTS)/6_final.$(suffix) $(SAMPLER_ECO_BUILD)/final.$(suffix).new$(newline))
	$(foreach suffix,def gds,mv $(SAMPLER_ECO_BUILD)/final.$(suffix).new $(SAMPLER_ECO_BUILD)/final.$(suffix)$(newline))

# The top's own database, netlist, parasitics and timing report are the closed top's
$(foreach file,final.odb final.v final.spef final_report.txt,$(eval $(SAMPLER_ECO_BUILD)/$(file): $(sampler_BUILD)/$(file) ; \
  mkdir -p $$(@D) && cp $$< $$@.new && mv $$@.new $$@))

.PHONY: final-sampler-eco
final-sampler-eco: $(SAMPLER_ECO_BUILD)/final.gds $(foreach file,final.odb final.v final.spef final_report.txt,$(SAMPLER_ECO_BUILD)/$(file))

# Show that a moved pin fails the LEF comparison, on the final lane's view or the one named
LEF_FAULT_VIEW ?= $(lane_BUILD)/views/lane.lef
.PHONY: lef-check-fault
lef-check-fault: $(LEF_FAULT_VIEW) tests/compare_lef.py tests/cases/lef_bad_pin.py
	mkdir -p $(ECO)
	python3 tests/compare_lef.py $< $<
	python3 tests/cases/lef_bad_pin.py $< $(ECO)/lane_bad_pin.lef
	! python3 tests/compare_lef.py $< $(ECO)/lane_bad_pin.lef
	@echo "$@: PASS (the moved pin failed the comparison)"

# The project's own checks on the hierarchy with the revised lane in all four placements
ECO_RESET_FILES := $(addprefix $(ECO_SOURCE)/,$(filter-out tests/%,$(RESET_FILES))) $(filter tests/%,$(RESET_FILES))
.PHONY: verify-eco
verify-eco: $(ECO_SOURCE)/done
	$(MAKE) --no-print-directory verify CHECKS=$(BUILD)/checks_eco lane_CHECK_ODB=$(LANE_ECO_BUILD)/final.odb \
	  RESULT_NETLIST=$(LANE_ECO_BUILD)/final.v RESET_FILES='$(ECO_RESET_FILES)' \
	  IR_REPORTS='$(foreach level,sampler_eco lane_eco filter,$(BUILD)/signoff/$(level)/report.json)'
