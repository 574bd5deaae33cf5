# Metal-only change of the compact lane, and the compact sampler around it

LANE_COMPACT_ECO_BUILD := $(BUILD)/lane_compact_eco
LANE_COMPACT_ECO_RESULTS := $(abspath $(BUILD))/lane_compact_eco/results/asap7/lane_compact/base
LANE_COMPACT_ECO_RTL := $(addprefix $(ECO_RANGE_SOURCE)/,$(LANE_RTL))
lane_compact_eco_FLOW = $(lane_compact_FLOW) WORK_HOME=$(abspath $(LANE_COMPACT_ECO_BUILD))
compact_routing_layer = $(shell sed -n 's/^export $(1)_ROUTING_LAYER *= *//p' flow/lane_compact/config.mk)

# The change is routed on M2 to M4, below the lane's pins and supply straps on M5 and M6
ECO_MIN_LAYER := M2
ECO_MAX_LAYER := M4

# Synthesis of the patched RTL, the reference of the changed lane's equivalence
$(LANE_COMPACT_ECO_BUILD)/synth.stamp: $(ECO_RANGE_SOURCE)/done FORCE
	$(call content-stamp,$@,$(LANE_COMPACT_ECO_RTL) $(LANE_COMPACT_SDC) $(LANE_COMPACT_SDC_SOURCES) tools/synth.tcl,$(SYNTHESIS_VERSION) $(LANE_LIBERTY) $(LANE_LEF) $(DONT_USE_CELLS))

$(LANE_COMPACT_ECO_BUILD)/synth.v: $(LANE_COMPACT_ECO_BUILD)/synth.stamp
	$(call run-synthesis,lane,$(LANE_COMPACT_ECO_RTL),$(LANE_COMPACT_SDC),$(LANE_LIBERTY),$(LANE_LEF),$@,$(LANE_COMPACT_ECO_BUILD)/reports)

# Spares rewired and the touched nets routed on the compact lane's final database. The stamp leaves out the
# parasitics, which follow from the database and carry the date of their extraction.
$(LANE_COMPACT_ECO_BUILD)/eco.stamp: $(lane_compact_BUILD)/final_report.txt FORCE
	$(call content-stamp,$@,$(lane_compact_BUILD)/final.odb flow/eco/lane_range.tcl $(LANE_COMPACT_SDC) $(LANE_COMPACT_SDC_SOURCES),$(ROUTER_VERSION) $(ECO_MIN_LAYER) $(ECO_MAX_LAYER))

$(LANE_COMPACT_ECO_BUILD)/eco.txt: $(LANE_COMPACT_ECO_RESULTS)/6_1_fill.odb ;
$(LANE_COMPACT_ECO_RESULTS)/6_1_fill.odb: $(LANE_COMPACT_ECO_BUILD)/eco.stamp $(lane_compact_BUILD)/final.spef
	rm -rf $(LANE_COMPACT_ECO_RESULTS) $(LANE_COMPACT_ECO_BUILD)/logs $(LANE_COMPACT_ECO_BUILD)/final.*
	mkdir -p $(LANE_COMPACT_ECO_RESULTS)
	ECO_START_ODB=$(lane_compact_BUILD)/final.odb ECO_START_SPEF=$(lane_compact_BUILD)/final.spef \
	ECO_LIBERTY='$(LANE_LIBERTY)' ECO_SDC=$(LANE_COMPACT_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
	ECO_REPORT=$(LANE_COMPACT_ECO_BUILD)/eco.txt.new ECO_DRC_REPORT=$(LANE_COMPACT_ECO_BUILD)/eco_drc.rpt \
	ECO_ODB=$@.new ECO_SDC_OUT=$(LANE_COMPACT_ECO_RESULTS)/6_1_fill.sdc ECO_MIN_LAYER=$(ECO_MIN_LAYER) ECO_MAX_LAYER=$(ECO_MAX_LAYER) \
	$(call run-router,flow/eco/lane_range.tcl,$(LANE_COMPACT_ECO_BUILD)/eco.log)
	mv $(LANE_COMPACT_ECO_BUILD)/eco.txt.new $(LANE_COMPACT_ECO_BUILD)/eco.txt
	mv $@.new $@

# Final database, DEF, netlist, parasitics and GDS of the changed lane, by the flow's last steps
$(LANE_COMPACT_ECO_BUILD)/final.odb $(LANE_COMPACT_ECO_BUILD)/final.def $(LANE_COMPACT_ECO_BUILD)/final.v \
$(LANE_COMPACT_ECO_BUILD)/final.gds &: $(LANE_COMPACT_ECO_RESULTS)/6_1_fill.odb
	rm -f $(LANE_COMPACT_ECO_RESULTS)/6_final.*
	cp $(LANE_COMPACT_ECO_RESULTS)/6_1_fill.sdc $(LANE_COMPACT_ECO_RESULTS)/6_final.sdc
	$(lane_compact_eco_FLOW) do-6_report do-gds
	$(foreach suffix,odb def v gds,cp $(LANE_COMPACT_ECO_RESULTS)/6_final.$(suffix) $(LANE_COMPACT_ECO_BUILD)/final.$(suffix).new$(newline))
	$(foreach suffix,odb def v gds,mv $(LANE_COMPACT_ECO_BUILD)/final.$(suffix).new $(LANE_COMPACT_ECO_BUILD)/final.$(suffix)$(newline))

# Extracted parasitics beside the changed lane's final database
$(LANE_COMPACT_ECO_BUILD)/final.spef: $(LANE_COMPACT_ECO_BUILD)/final.odb flow/scripts/extract_parasitics.tcl
	$(call extract-parasitics,$<,$@)

# Routed timing with the extracted parasitics, one session a corner, the changed path and the ECO's figures
$(LANE_COMPACT_ECO_BUILD)/final_report.txt: $(LANE_COMPACT_ECO_BUILD)/final.odb $(LANE_COMPACT_ECO_BUILD)/final.spef \
    flow/scripts/report_timing.tcl flow/scripts/report_clock_tree.tcl flow/eco/report_range.tcl \
    $(LANE_COMPACT_SDC) $(LANE_COMPACT_SDC_SOURCES)
	$(call run-corner-report,report_timing,$<,$(LANE_COMPACT_SDC),extracted,SS,$(LANE_LIBERTY),$(LANE_COMPACT_ECO_BUILD)/final_timing.SS)
	$(call run-corner-report,report_timing,$<,$(LANE_COMPACT_SDC),extracted,FF,$(LANE_FAST_LIBERTY),$(LANE_COMPACT_ECO_BUILD)/final_timing.FF)
	$(foreach corner,SS:LANE_LIBERTY FF:LANE_FAST_LIBERTY,\
	  REPORT_ODB=$< REPORT_SDC=$(LANE_COMPACT_SDC) REPORT_CORNER=$(word 1,$(subst :, ,$(corner))) \
	  REPORT_LIBERTY='$($(word 2,$(subst :, ,$(corner))))' FLOW_HOME=$(FLOW_HOME) \
	  REPORT_SPEF=$(LANE_COMPACT_ECO_BUILD)/range_timing.$(word 1,$(subst :, ,$(corner))).spef \
	  $(call run-router,flow/eco/report_range.tcl,$(LANE_COMPACT_ECO_BUILD)/range_timing.$(word 1,$(subst :, ,$(corner))))$(newline))
	$(call run-corner-report,report_clock_tree,$<,$(LANE_COMPACT_SDC),extracted,SS,$(LANE_LIBERTY),$(LANE_COMPACT_ECO_BUILD)/final_tree.SS)
	$(call run-corner-report,report_clock_tree,$<,$(LANE_COMPACT_SDC),extracted,FF,$(LANE_FAST_LIBERTY),$(LANE_COMPACT_ECO_BUILD)/final_tree.FF)
	grep -h -E '^(Setup|Hold|Worst|Index|Arrival|Changed)[ :]' $(addprefix $(LANE_COMPACT_ECO_BUILD)/,final_timing.SS \
	  final_timing.FF range_timing.SS range_timing.FF final_tree.SS final_tree.FF) > $@.new
	grep -h -E '^(ECO: (spares|used spares|cluster|luma|moved|[0-9]+ nets|.* narrow range)|Changed path before)' $(LANE_COMPACT_ECO_BUILD)/eco.txt >> $@.new
	mv $@.new $@
	cat $@

# Views of the changed lane at three corners, one session a corner in its own flow folder, which takes the
# compact lane's settings. The views' copy of the constraints sources the closed lane's beside it.
$(foreach corner,$(VIEW_CORNERS),$(eval $(call partition-view,lane,$(call view-corner,$(corner)),$(call view-flow-corner,$(corner)),\
  $(LANE_COMPACT_ECO_BUILD)/final.odb,extracted,$(LANE_COMPACT_ECO_BUILD)/views,lane_compact_eco,\
  $(VIEW_INPUTS) $(LANE_COMPACT_SDC) $(LANE_COMPACT_ECO_BUILD)/views/lane.sdc)))
$(LANE_COMPACT_ECO_BUILD)/views/lane.sdc: $(LANE_COMPACT_SDC_SOURCES)
	mkdir -p $(@D) && cp $< $@.new && mv $@.new $@

# The changed lane's LEF must keep the compact lane's outline and pins
$(LANE_COMPACT_ECO_BUILD)/lef_check.txt: $(LANE_COMPACT_ECO_BUILD)/views/lane.lef $(lane_compact_BUILD)/views/lane.lef tests/compare_lef.py
	python3 tests/compare_lef.py $(lane_compact_BUILD)/views/lane.lef $(LANE_COMPACT_ECO_BUILD)/views/lane.lef | tee $@.new
	mv $@.new $@

runs/lane_compact_eco/routed.png: $(LANE_COMPACT_ECO_BUILD)/final.def flow/scripts/picture.tcl
	mkdir -p $(dir $@)
	PICTURE_DEF=$< PICTURE_LEF='$(LANE_LEF)' PICTURE_PNG=$@.new.png QT_QPA_PLATFORM=offscreen \
	openroad -no_splash -exit flow/scripts/picture.tcl
	mv $@.new.png $@

# The rewired spares with the wires of their nets, framed 4 um beyond them
runs/lane_compact_eco/spares.png: $(LANE_COMPACT_ECO_BUILD)/final.def $(LANE_COMPACT_ECO_BUILD)/eco.txt flow/scripts/picture_spares.tcl
	$(call spare-picture,$<,$(LANE_COMPACT_LEF),$@,PICTURE_USED='$(compact_eco_used_spares)' PICTURE_AREA=auto)

spare-pictures: runs/lane_compact_eco/spares.png

.PHONY: synth-lane_compact_eco final-lane_compact_eco views-lane_compact_eco
synth-lane_compact_eco: $(LANE_COMPACT_ECO_BUILD)/synth.v
final-lane_compact_eco: $(LANE_COMPACT_ECO_BUILD)/final_report.txt $(LANE_COMPACT_ECO_BUILD)/lef_check.txt \
                        runs/lane_compact_eco/routed.png
views-lane_compact_eco: $(call view-files,$(LANE_COMPACT_ECO_BUILD)/views/lane)

# Compact sampler around the changed lane: the compact top's layout is written out again from its unchanged
# database and merged with the changed lane's GDS
SAMPLER_COMPACT_ECO_BUILD := $(BUILD)/sampler_compact_eco
SAMPLER_COMPACT_ECO_RESULTS := $(abspath $(BUILD))/sampler_compact_eco/results/asap7/sampler_compact/base
sampler_compact_eco_FLOW = $(sampler_compact_FLOW) WORK_HOME=$(abspath $(SAMPLER_COMPACT_ECO_BUILD)) \
	ADDITIONAL_GDS='$(abspath $(LANE_COMPACT_ECO_BUILD)/final.gds $(BUILD)/filter/final.gds)'

$(SAMPLER_COMPACT_ECO_BUILD)/final.gds $(SAMPLER_COMPACT_ECO_BUILD)/final.def &: $(sampler_compact_BUILD)/final.odb \
    $(LANE_COMPACT_ECO_BUILD)/final.gds $(BUILD)/filter/final.gds flow/eco/write_def.tcl $(filter %.lef,$(sampler_compact_VIEWS))
	rm -rf $(SAMPLER_COMPACT_ECO_RESULTS) $(SAMPLER_COMPACT_ECO_BUILD)/logs
	mkdir -p $(SAMPLER_COMPACT_ECO_RESULTS) $(SAMPLER_COMPACT_ECO_BUILD)/logs/asap7/sampler_compact/base
	DEF_ODB=$(sampler_compact_BUILD)/final.odb DEF_OUT=$(SAMPLER_COMPACT_ECO_BUILD)/final.def.new \
	$(call run-router,flow/eco/write_def.tcl,$(SAMPLER_COMPACT_ECO_BUILD)/write_def.log)
	mv $(SAMPLER_COMPACT_ECO_BUILD)/final.def.new $(SAMPLER_COMPACT_ECO_BUILD)/final.def
	cp $(SAMPLER_COMPACT_ECO_BUILD)/final.def $(SAMPLER_COMPACT_ECO_RESULTS)/6_final.def
	$(sampler_compact_eco_FLOW) do-gds
	cp $(SAMPLER_COMPACT_ECO_RESULTS)/6_final.gds $(SAMPLER_COMPACT_ECO_BUILD)/final.gds.new
	mv $(SAMPLER_COMPACT_ECO_BUILD)/final.gds.new $(SAMPLER_COMPACT_ECO_BUILD)/final.gds

# The top's own database, netlist, parasitics and timing report are the compact top's
$(foreach file,final.odb final.v final.spef final_report.txt,$(eval $(SAMPLER_COMPACT_ECO_BUILD)/$(file): $(sampler_compact_BUILD)/$(file) ; \
  mkdir -p $$(@D) && cp $$< $$@.new && mv $$@.new $$@))

.PHONY: final-sampler_compact_eco
final-sampler_compact_eco: $(SAMPLER_COMPACT_ECO_BUILD)/final.gds \
                           $(foreach file,final.odb final.v final.spef final_report.txt,$(SAMPLER_COMPACT_ECO_BUILD)/$(file))

# The project's own checks on the compact hierarchy with the changed lane in all four placements, flat timing
# also with the router's joint-input timing on, and the spares with those that the change used
COMPACT_ECO_CHECKS := $(BUILD)/checks_compact_eco
ECO_RANGE_RESET_FILES := $(addprefix $(ECO_RANGE_SOURCE)/,$(filter-out tests/%,$(RESET_FILES))) $(filter tests/%,$(RESET_FILES))
COMPACT_ECO_VERIFY = $(MAKE) --no-print-directory CHECKS=$(1) LANE_LEVEL=lane_compact SAMPLER_LEVEL=sampler_compact \
	lane_CHECK_ODB=$(LANE_COMPACT_ECO_BUILD)/final.odb sampler_CHECK_ODB=$(SAMPLER_COMPACT_ECO_BUILD)/final.odb \
	RESULT_NETLIST=$(LANE_COMPACT_ECO_BUILD)/final.v RESET_FILES='$(ECO_RANGE_RESET_FILES)' \
	IR_REPORTS='$(foreach level,sampler_compact_eco lane_compact_eco filter,$(BUILD)/signoff/$(level)/report.json)'
compact_eco_used_spares = $(shell sed -n 's/^ECO: used spares //p' $(LANE_COMPACT_ECO_BUILD)/eco.txt)

.PHONY: verify-compact-eco
verify-compact-eco: $(ECO_RANGE_SOURCE)/done
	status=0; \
	$(call COMPACT_ECO_VERIFY,$(COMPACT_ECO_CHECKS)) verify || status=1; \
	$(call COMPACT_ECO_VERIFY,$(COMPACT_ECO_CHECKS)/joint) flat-timing FLAT_JOINT_INPUTS=1 || status=1; \
	$(MAKE) --no-print-directory spare-check-compact-eco || status=1; \
	exit $$status

.PHONY: spare-check-compact-eco
spare-check-compact-eco:
	$(call require,$(LANE_COMPACT_ECO_BUILD)/final.odb $(LANE_COMPACT_ECO_BUILD)/eco.txt)
	test -n "$(compact_eco_used_spares)" $(call or-fail,no used spares in the ECO record)
	$(call spare-check,lane_compact_eco,$(LANE_COMPACT_ECO_BUILD)/final.odb,$(SPARE_CHECKS),$(compact_eco_used_spares))
	@echo "$@: PASS"
