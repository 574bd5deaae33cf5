# Curve accuracy revision of the 1.2 GHz grade: the segment map spaced again, as ECOs of the grade's lane and top

ACCURACY := $(BUILD)/accuracy
ACCURACY_SOURCE := $(ACCURACY)/src
ACCURACY_PATCHES := $(sort $(wildcard eco/accuracy/*.patch))
ACCURACY_TABLE := tests/cases/curve_map_table.hex

# Copy the grade's sources, apply the revision's patches in name order, and fit the table and write the vectors
# with the patched model. The fitted table must equal the committed one, which software loads.
$(ACCURACY)/source.stamp: FORCE
	$(call content-stamp,$@,$(ACCURACY_PATCHES) tests/reset_tb.sv,)

$(ACCURACY_SOURCE)/done: $(ACCURACY)/source.stamp $(GRADE_SOURCE)/done
	rm -rf $(ACCURACY_SOURCE)
	mkdir -p $(ACCURACY_SOURCE)
	cp -r $(addprefix $(GRADE_SOURCE)/,rtl tb model tests) $(ACCURACY_SOURCE)
	cp tests/reset_tb.sv $(ACCURACY_SOURCE)/tests/
	for patch in $(ACCURACY_PATCHES); do echo "Applying $$patch"; patch -d $(ACCURACY_SOURCE) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	python3 $(ACCURACY_SOURCE)/model/make_vectors.py $(ACCURACY_SOURCE)/tests/cases
	cmp $(ACCURACY_SOURCE)/tests/cases/coefficient_table.hex $(ACCURACY_TABLE)
	python3 $(ACCURACY_SOURCE)/model/coefficient_table.py --figures $(ACCURACY)/curve_map_table.txt --table $(ACCURACY_TABLE) \
	  --released tests/cases/coefficient_table.hex > /dev/null
	diff <(tail -n +2 $(ACCURACY)/curve_map_table.txt) <(tail -n +2 $(ACCURACY_TABLE:.hex=.txt))
	touch $@

.PHONY: accuracy-source
accuracy-source: $(ACCURACY_SOURCE)/done

# Synthesis of the revised RTL, the reference of each level's equivalence and the source of the lane's new logic
LANE_1200_ECO_BUILD := $(BUILD)/lane_1200_eco
LANE_1200_ECO_RTL := $(addprefix $(ACCURACY_SOURCE)/,$(LANE_RTL))
SAMPLER_1200_ECO_BUILD := $(BUILD)/sampler_1200_eco
SAMPLER_1200_ECO_RTL := $(addprefix $(ACCURACY_SOURCE)/,$(SAMPLER_RTL))

$(LANE_1200_ECO_BUILD)/synth.stamp: $(ACCURACY_SOURCE)/done FORCE
	$(call content-stamp,$@,$(LANE_1200_ECO_RTL) $(LANE_1200_SDC) tools/synth.tcl,$(SYNTHESIS_VERSION) $(LANE_1200_LIBERTY) $(LANE_1200_LEF) $(DONT_USE_CELLS))

$(LANE_1200_ECO_BUILD)/synth.v: $(LANE_1200_ECO_BUILD)/synth.stamp
	$(call run-synthesis,lane,$(LANE_1200_ECO_RTL),$(LANE_1200_SDC),$(LANE_1200_LIBERTY),$(LANE_1200_LEF),$@,$(LANE_1200_ECO_BUILD)/reports)

$(SAMPLER_1200_ECO_BUILD)/synth.stamp: $(ACCURACY_SOURCE)/done FORCE
	$(call content-stamp,$@,$(SAMPLER_1200_ECO_RTL) $(SAMPLER_1200_SDC) tools/synth.tcl,$(SYNTHESIS_VERSION) $(SAMPLER_1200_SYNTH_LIBERTY) $(SAMPLER_1200_SYNTH_LEF) $(DONT_USE_CELLS))

$(SAMPLER_1200_ECO_BUILD)/synth.v: $(SAMPLER_1200_ECO_BUILD)/synth.stamp $(filter $(BUILD)/%,$(SAMPLER_1200_SYNTH_LIBERTY) $(SAMPLER_1200_SYNTH_LEF))
	$(call run-synthesis,sampler,$(SAMPLER_1200_ECO_RTL),$(SAMPLER_1200_SDC),$(SAMPLER_1200_SYNTH_LIBERTY),$(SAMPLER_1200_SYNTH_LEF),$@,$(SAMPLER_1200_ECO_BUILD)/reports)

.PHONY: synth-lane_1200_eco synth-sampler_1200_eco
synth-lane_1200_eco: $(LANE_1200_ECO_BUILD)/synth.v
synth-sampler_1200_eco: $(SAMPLER_1200_ECO_BUILD)/synth.v

# Index cone of the revised synthesis, cut at the registers, which the lane's ECO inserts
$(LANE_1200_ECO_BUILD)/cone.tcl: $(LANE_1200_ECO_BUILD)/synth.v flow/eco/index_cone.tcl flow/eco/cone.tcl
	CONE_LEF='$(LANE_1200_LEF)' CONE_LIBERTY='$(LANE_1200_LIBERTY)' CONE_NETLIST=$< CONE_OUT=$@.new \
	$(call run-router,flow/eco/index_cone.tcl,$(LANE_1200_ECO_BUILD)/cone.log)
	mv $@.new $@

# Index logic replaced on the grade's routed lane. The stamp leaves out the parasitics, which follow from the
# database and carry the date of their extraction.
LANE_1200_ECO_RESULTS := $(abspath $(BUILD))/lane_1200_eco/results/asap7/lane_1200/base
lane_1200_eco_FLOW = $(lane_1200_FLOW) WORK_HOME=$(abspath $(LANE_1200_ECO_BUILD))
lane_1200_setting = $(shell sed -n 's/^export $(1) *= *//p' flow/lane_1200/config.mk)
lane_1200_routing_layer = $(call lane_1200_setting,$(1)_ROUTING_LAYER)
LANE_1200_ECO_EXCEPTIONS := signoff/lane_1200_eco_removed.toml

$(LANE_1200_ECO_BUILD)/eco.stamp: $(lane_1200_BUILD)/final_report.txt $(LANE_1200_ECO_BUILD)/cone.tcl FORCE
	$(call content-stamp,$@,$(lane_1200_BUILD)/final.odb $(LANE_1200_ECO_BUILD)/cone.tcl flow/eco/lane_index_map.tcl flow/eco/cone.tcl $(LANE_1200_SDC),$(ROUTER_VERSION) $(call lane_1200_routing_layer,MIN) $(call lane_1200_routing_layer,MAX) $(call lane_1200_setting,SETUP_SLACK_MARGIN) $(call lane_1200_setting,HOLD_SLACK_MARGIN))

$(LANE_1200_ECO_BUILD)/eco.txt $(LANE_1200_ECO_BUILD)/removed.toml: $(LANE_1200_ECO_RESULTS)/6_1_fill.odb ;
$(LANE_1200_ECO_RESULTS)/6_1_fill.odb: $(LANE_1200_ECO_BUILD)/eco.stamp $(lane_1200_BUILD)/final.spef
	rm -rf $(LANE_1200_ECO_RESULTS) $(LANE_1200_ECO_BUILD)/logs $(LANE_1200_ECO_BUILD)/final.*
	mkdir -p $(LANE_1200_ECO_RESULTS)
	ECO_START_ODB=$(lane_1200_BUILD)/final.odb ECO_START_SPEF=$(lane_1200_BUILD)/final.spef \
	ECO_LIBERTY='$(LANE_1200_LIBERTY)' ECO_FAST_LIBERTY='$(LANE_1200_FAST_LIBERTY)' ECO_SDC=$(LANE_1200_SDC) \
	PLATFORM_DIR=$(PLATFORM_DIR) ECO_SETUP_MARGIN=$(call lane_1200_setting,SETUP_SLACK_MARGIN) \
	ECO_HOLD_MARGIN=$(call lane_1200_setting,HOLD_SLACK_MARGIN) ECO_CONE=$(LANE_1200_ECO_BUILD)/cone.tcl ECO_EXCEPTIONS=$(LANE_1200_ECO_BUILD)/removed.toml.new \
	ECO_REPORT=$(LANE_1200_ECO_BUILD)/eco.txt.new ECO_DRC_REPORT=$(LANE_1200_ECO_BUILD)/eco_drc.rpt \
	ECO_ODB=$@.new ECO_SDC_OUT=$(LANE_1200_ECO_RESULTS)/6_1_fill.sdc \
	MIN_ROUTING_LAYER=$(call lane_1200_routing_layer,MIN) MAX_ROUTING_LAYER=$(call lane_1200_routing_layer,MAX) \
	$(call run-router,flow/eco/lane_index_map.tcl,$(LANE_1200_ECO_BUILD)/eco.log)
	mv $(LANE_1200_ECO_BUILD)/removed.toml.new $(LANE_1200_ECO_BUILD)/removed.toml
	mv $(LANE_1200_ECO_BUILD)/eco.txt.new $(LANE_1200_ECO_BUILD)/eco.txt
	mv $@.new $@

# The committed exceptions of the frozen placement must be the cells that the ECO removed
$(LANE_1200_ECO_BUILD)/exceptions_check.txt: $(LANE_1200_ECO_BUILD)/removed.toml $(LANE_1200_ECO_EXCEPTIONS)
	cmp $(LANE_1200_ECO_BUILD)/removed.toml $(LANE_1200_ECO_EXCEPTIONS) $(call or-fail,the removed cells differ from $(LANE_1200_ECO_EXCEPTIONS): copy $(LANE_1200_ECO_BUILD)/removed.toml there)
	echo "Exceptions: $(LANE_1200_ECO_EXCEPTIONS) lists the $$(grep -c '^  "' $<) removed cells" | tee $@

# Final database, DEF, netlist and GDS of the revised lane, by the flow's last steps
$(LANE_1200_ECO_BUILD)/final.odb $(LANE_1200_ECO_BUILD)/final.def $(LANE_1200_ECO_BUILD)/final.v \
$(LANE_1200_ECO_BUILD)/final.gds &: $(LANE_1200_ECO_RESULTS)/6_1_fill.odb
	rm -f $(LANE_1200_ECO_RESULTS)/6_final.*
	cp $(LANE_1200_ECO_RESULTS)/6_1_fill.sdc $(LANE_1200_ECO_RESULTS)/6_final.sdc
	$(lane_1200_eco_FLOW) do-6_report do-gds
	$(foreach suffix,odb def v gds,cp $(LANE_1200_ECO_RESULTS)/6_final.$(suffix) $(LANE_1200_ECO_BUILD)/final.$(suffix).new$(newline))
	$(foreach suffix,odb def v gds,mv $(LANE_1200_ECO_BUILD)/final.$(suffix).new $(LANE_1200_ECO_BUILD)/final.$(suffix)$(newline))

# Extracted parasitics beside the revised lane's final database
$(LANE_1200_ECO_BUILD)/final.spef: $(LANE_1200_ECO_BUILD)/final.odb flow/scripts/extract_parasitics.tcl
	$(call extract-parasitics,$<,$@)

# Routed timing with the extracted parasitics and the clock tree, one session a corner, with the ECO's counts
$(LANE_1200_ECO_BUILD)/final_report.txt: $(LANE_1200_ECO_BUILD)/final.odb $(LANE_1200_ECO_BUILD)/final.spef \
    flow/scripts/report_timing.tcl flow/scripts/report_clock_tree.tcl $(LANE_1200_SDC)
	$(call run-corner-report,report_timing,$<,$(LANE_1200_SDC),extracted,SS,$(LANE_1200_LIBERTY),$(LANE_1200_ECO_BUILD)/final_timing.SS)
	$(call run-corner-report,report_timing,$<,$(LANE_1200_SDC),extracted,FF,$(LANE_1200_FAST_LIBERTY),$(LANE_1200_ECO_BUILD)/final_timing.FF)
	$(call run-corner-report,report_clock_tree,$<,$(LANE_1200_SDC),extracted,SS,$(LANE_1200_LIBERTY),$(LANE_1200_ECO_BUILD)/final_tree.SS)
	$(call run-corner-report,report_clock_tree,$<,$(LANE_1200_SDC),extracted,FF,$(LANE_1200_FAST_LIBERTY),$(LANE_1200_ECO_BUILD)/final_tree.FF)
	grep -h -E '^(Setup|Hold|Worst|Index|Arrival)[ :]' $(addprefix $(LANE_1200_ECO_BUILD)/,final_timing.SS final_timing.FF \
	  final_tree.SS final_tree.FF) > $@.new
	grep -h -E '^(ECO: (old|revised|cells|[0-9]+ nets)|(Address|Dx) )' $(LANE_1200_ECO_BUILD)/eco.txt >> $@.new
	mv $@.new $@
	cat $@

# Named paths of the index cycle into addr_in and the dx registers, at SS and FF
lane_1200_eco_BUILD := $(LANE_1200_ECO_BUILD)
lane_1200_eco_VIEWS :=
LANE_1200_ECO_SDC := $(LANE_1200_SDC)
LANE_1200_ECO_LIBERTY := $(LANE_1200_LIBERTY)
LANE_1200_ECO_FAST_LIBERTY := $(LANE_1200_FAST_LIBERTY)
LANE_1200_ECO_PATHS := $(LANE_1200_PATHS)
$(eval $(call grade-paths,lane_1200_eco,LANE_1200_ECO))

# Views of the revised lane at three corners, one session a corner in its own flow folder, which takes the
# grade lane's settings
$(foreach corner,$(VIEW_CORNERS),$(eval $(call partition-view,lane,$(call view-corner,$(corner)),$(call view-flow-corner,$(corner)),\
  $(LANE_1200_ECO_BUILD)/final.odb,extracted,$(LANE_1200_ECO_BUILD)/views,lane_1200_eco,$(VIEW_INPUTS) $(LANE_1200_SDC))))

# The revised lane's LEF must keep the grade lane's outline and pins
$(LANE_1200_ECO_BUILD)/lef_check.txt: $(LANE_1200_ECO_BUILD)/views/lane.lef $(lane_1200_BUILD)/views/lane.lef tests/compare_lef.py
	python3 tests/compare_lef.py $(lane_1200_BUILD)/views/lane.lef $(LANE_1200_ECO_BUILD)/views/lane.lef | tee $@.new
	mv $@.new $@

runs/lane_1200_eco/routed.png: $(LANE_1200_ECO_BUILD)/final.def flow/scripts/picture.tcl
	mkdir -p $(dir $@)
	PICTURE_DEF=$< PICTURE_LEF='$(LANE_1200_LEF)' PICTURE_PNG=$@.new.png QT_QPA_PLATFORM=offscreen \
	openroad -no_splash -exit flow/scripts/picture.tcl
	mv $@.new.png $@

.PHONY: eco-lane_1200 final-lane_1200_eco views-lane_1200_eco
eco-lane_1200: $(LANE_1200_ECO_RESULTS)/6_1_fill.odb
final-lane_1200_eco: $(LANE_1200_ECO_BUILD)/final_report.txt $(LANE_1200_ECO_BUILD)/paths.txt $(LANE_1200_ECO_BUILD)/lef_check.txt \
                     $(LANE_1200_ECO_BUILD)/exceptions_check.txt runs/lane_1200_eco/routed.png
views-lane_1200_eco: $(call view-files,$(LANE_1200_ECO_BUILD)/views/lane)

# Top: the identifier's new low byte beside the read holding register, on the grade's routed top, with the
# revised lane's views in all four placements. The top's flow reads its partitions from a folder in which the
# grade's lane is the revised one.
SAMPLER_1200_ECO_RESULTS := $(abspath $(BUILD))/sampler_1200_eco/results/asap7/sampler_1200/base
SAMPLER_1200_ECO_PARTITIONS := $(abspath $(SAMPLER_1200_ECO_BUILD))/partitions
sampler_1200_eco_FLOW = $(sampler_1200_FLOW) WORK_HOME=$(abspath $(SAMPLER_1200_ECO_BUILD)) PARTITION_BUILD=$(SAMPLER_1200_ECO_PARTITIONS)
sampler_1200_setting = $(shell sed -n 's/^export $(1) *= *//p' flow/sampler_1200/config.mk)
SAMPLER_1200_ECO_VIEW_FOLDERS := $(LANE_1200_ECO_BUILD)/views/lane $(BUILD)/filter_1200/views/filter
SAMPLER_1200_ECO_LIBERTY := $(SLOW_LIBERTY) $(foreach view,$(SAMPLER_1200_ECO_VIEW_FOLDERS),$(view)_slow.lib)
SAMPLER_1200_ECO_FAST_LIBERTY := $(FAST_LIBERTY) $(foreach view,$(SAMPLER_1200_ECO_VIEW_FOLDERS),$(view)_fast.lib)
SAMPLER_1200_ECO_LEF := $(CELL_LEF) $(foreach view,$(SAMPLER_1200_ECO_VIEW_FOLDERS),$(view).lef)
SAMPLER_1200_ECO_SDC := $(SAMPLER_1200_SDC)
SAMPLER_1200_ECO_PATHS := $(SAMPLER_1200_PATHS) identifier_bit0:to:register:u_config.hold_data?0]* \
                          identifier_bit1:to:register:u_config.hold_data?1]*
sampler_1200_eco_BUILD := $(SAMPLER_1200_ECO_BUILD)
sampler_1200_eco_VIEWS := $(filter $(BUILD)/%,$(SAMPLER_1200_ECO_LIBERTY) $(SAMPLER_1200_ECO_FAST_LIBERTY) $(SAMPLER_1200_ECO_LEF))

$(SAMPLER_1200_ECO_PARTITIONS)/done:
	rm -rf $(@D)
	mkdir -p $(@D)
	ln -s ../../lane_1200_eco $(@D)/lane_1200
	ln -s ../../filter_1200 $(@D)/filter_1200
	touch $@

$(SAMPLER_1200_ECO_BUILD)/eco.stamp: $(sampler_1200_BUILD)/final_report.txt FORCE
	$(call content-stamp,$@,$(sampler_1200_BUILD)/final.odb flow/eco/top_identifier.tcl $(SAMPLER_1200_SDC),$(ROUTER_VERSION) $(call sampler_1200_setting,MIN_ROUTING_LAYER) $(call sampler_1200_setting,MAX_ROUTING_LAYER))

$(SAMPLER_1200_ECO_BUILD)/eco.txt: $(SAMPLER_1200_ECO_RESULTS)/6_1_fill.odb ;
$(SAMPLER_1200_ECO_RESULTS)/6_1_fill.odb: $(SAMPLER_1200_ECO_BUILD)/eco.stamp $(sampler_1200_BUILD)/final.spef $(sampler_1200_eco_VIEWS)
	rm -rf $(SAMPLER_1200_ECO_RESULTS) $(SAMPLER_1200_ECO_BUILD)/logs $(SAMPLER_1200_ECO_BUILD)/final.*
	mkdir -p $(SAMPLER_1200_ECO_RESULTS)
	ECO_START_ODB=$(sampler_1200_BUILD)/final.odb ECO_START_SPEF=$(sampler_1200_BUILD)/final.spef \
	ECO_LIBERTY='$(SAMPLER_1200_ECO_LIBERTY)' ECO_SDC=$(SAMPLER_1200_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
	ECO_REPORT=$(SAMPLER_1200_ECO_BUILD)/eco.txt.new ECO_DRC_REPORT=$(SAMPLER_1200_ECO_BUILD)/eco_drc.rpt \
	ECO_ODB=$@.new ECO_SDC_OUT=$(SAMPLER_1200_ECO_RESULTS)/6_1_fill.sdc \
	MIN_ROUTING_LAYER=$(call sampler_1200_setting,MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(call sampler_1200_setting,MAX_ROUTING_LAYER) \
	$(call run-router,flow/eco/top_identifier.tcl,$(SAMPLER_1200_ECO_BUILD)/eco.log)
	mv $(SAMPLER_1200_ECO_BUILD)/eco.txt.new $(SAMPLER_1200_ECO_BUILD)/eco.txt
	mv $@.new $@

# Final database, DEF, netlist and GDS of the revised top, by the flow's last steps, merged with the revised lane
$(SAMPLER_1200_ECO_BUILD)/final.odb $(SAMPLER_1200_ECO_BUILD)/final.def $(SAMPLER_1200_ECO_BUILD)/final.v \
$(SAMPLER_1200_ECO_BUILD)/final.gds &: $(SAMPLER_1200_ECO_RESULTS)/6_1_fill.odb $(SAMPLER_1200_ECO_PARTITIONS)/done \
    $(LANE_1200_ECO_BUILD)/final.gds $(filter_1200_BUILD)/final.gds
	rm -f $(SAMPLER_1200_ECO_RESULTS)/6_final.*
	cp $(SAMPLER_1200_ECO_RESULTS)/6_1_fill.sdc $(SAMPLER_1200_ECO_RESULTS)/6_final.sdc
	$(sampler_1200_eco_FLOW) do-6_report do-gds
	$(foreach suffix,odb def v gds,cp $(SAMPLER_1200_ECO_RESULTS)/6_final.$(suffix) $(SAMPLER_1200_ECO_BUILD)/final.$(suffix).new$(newline))
	$(foreach suffix,odb def v gds,mv $(SAMPLER_1200_ECO_BUILD)/final.$(suffix).new $(SAMPLER_1200_ECO_BUILD)/final.$(suffix)$(newline))

# Extracted parasitics beside the revised top's final database
$(SAMPLER_1200_ECO_BUILD)/final.spef: $(SAMPLER_1200_ECO_BUILD)/final.odb flow/scripts/extract_parasitics.tcl
	$(call extract-parasitics,$<,$@)

# Routed timing with the extracted parasitics and the clock tree, one session a corner, with the ECO's counts
$(SAMPLER_1200_ECO_BUILD)/final_report.txt: $(SAMPLER_1200_ECO_BUILD)/final.odb $(SAMPLER_1200_ECO_BUILD)/final.spef \
    flow/scripts/report_timing.tcl flow/scripts/report_clock_tree.tcl $(SAMPLER_1200_SDC) $(sampler_1200_eco_VIEWS)
	$(call run-corner-report,report_timing,$<,$(SAMPLER_1200_SDC),extracted,SS,$(SAMPLER_1200_ECO_LIBERTY),$(SAMPLER_1200_ECO_BUILD)/final_timing.SS)
	$(call run-corner-report,report_timing,$<,$(SAMPLER_1200_SDC),extracted,FF,$(SAMPLER_1200_ECO_FAST_LIBERTY),$(SAMPLER_1200_ECO_BUILD)/final_timing.FF)
	$(call run-corner-report,report_clock_tree,$<,$(SAMPLER_1200_SDC),extracted,SS,$(SAMPLER_1200_ECO_LIBERTY),$(SAMPLER_1200_ECO_BUILD)/final_tree.SS)
	$(call run-corner-report,report_clock_tree,$<,$(SAMPLER_1200_SDC),extracted,FF,$(SAMPLER_1200_ECO_FAST_LIBERTY),$(SAMPLER_1200_ECO_BUILD)/final_tree.FF)
	grep -h -E '^(Setup|Hold|Worst|Arrival)[ :]' $(addprefix $(SAMPLER_1200_ECO_BUILD)/,final_timing.SS final_timing.FF \
	  final_tree.SS final_tree.FF) > $@.new
	grep -h -E '^(ECO: cells|Read data )' $(SAMPLER_1200_ECO_BUILD)/eco.txt >> $@.new
	mv $@.new $@
	cat $@

$(eval $(call grade-paths,sampler_1200_eco,SAMPLER_1200_ECO))

runs/sampler_1200_eco/routed.png: $(SAMPLER_1200_ECO_BUILD)/final.def flow/scripts/picture.tcl $(sampler_1200_eco_VIEWS)
	mkdir -p $(dir $@)
	PICTURE_DEF=$< PICTURE_LEF='$(SAMPLER_1200_ECO_LEF)' PICTURE_PNG=$@.new.png QT_QPA_PLATFORM=offscreen \
	openroad -no_splash -exit flow/scripts/picture.tcl
	mv $@.new.png $@

.PHONY: final-sampler_1200_eco
final-sampler_1200_eco: $(SAMPLER_1200_ECO_BUILD)/synth.v $(SAMPLER_1200_ECO_BUILD)/final_report.txt $(SAMPLER_1200_ECO_BUILD)/paths.txt runs/sampler_1200_eco/routed.png

# Show that an exception list with one removed cell left out fails the comparison
.PHONY: exceptions-check-fault
exceptions-check-fault: $(LANE_1200_ECO_BUILD)/removed.toml
	mkdir -p $(ACCURACY)/checks
	sed '0,/^  "/{/^  "/d}' $(LANE_1200_ECO_EXCEPTIONS) > $(ACCURACY)/checks/removed_bad.toml
	! cmp -s $(LANE_1200_ECO_BUILD)/removed.toml $(ACCURACY)/checks/removed_bad.toml
	@echo "$@: PASS (the list without its first cell failed the comparison)"

# The two low dx bits and their copies stay on their chains with the index register's D pins tied low; the
# grade's lane, whose index still loads them, must fail the same check
.PHONY: dx-low-check dx-low-check-fault
dx-low-check:
	$(call require,$(LANE_1200_ECO_BUILD)/final.v)
	python3 tests/check_result_register.py --dx-low-tied $(LANE_1200_ECO_BUILD)/final.v $(call or-fail,dx[1:0] flip-flops or ties)
	@echo "$@: PASS"

dx-low-check-fault:
	$(call require,$(lane_1200_BUILD)/final.v)
	@mkdir -p $(ACCURACY)/checks
	@echo "The dx check on the grade's lane, which must fail"
	! python3 tests/check_result_register.py --dx-low-tied $(lane_1200_BUILD)/final.v > $(ACCURACY)/checks/dx_low_fault.txt
	@grep -q "^FAIL: D of .*u_index.dx\[0\] .* is not tied low" $(ACCURACY)/checks/dx_low_fault.txt $(call or-fail,the untied D pins were not caught)
	@echo "$@: PASS (the grade's lane failed the check)"

# Spare pools of the revised lane and top, which the ECOs keep whole, and the filter's as the grade's
REVISION_CHECKS := $(BUILD)/checks_1200_eco
.PHONY: spare-check-1200-eco pin-order-1200-eco
spare-check-1200-eco:
	$(call require,$(LANE_1200_ECO_BUILD)/final.odb $(filter_1200_BUILD)/final.odb $(SAMPLER_1200_ECO_BUILD)/final.odb)
	$(call spare-check,lane_1200_eco,$(LANE_1200_ECO_BUILD)/final.odb,$(REVISION_CHECKS)/spares)
	$(call spare-check,filter_1200,$(filter_1200_BUILD)/final.odb,$(REVISION_CHECKS)/spares)
	$(call spare-check,sampler_1200_eco,$(SAMPLER_1200_ECO_BUILD)/final.odb,$(REVISION_CHECKS)/spares,,$(GRADE_CONFIG_SPARES))
	@echo "$@: PASS"

# The revised top's pins against the grade's: the same edges in the same order
pin-order-1200-eco:
	$(call require,$(sampler_1200_BUILD)/final.def $(SAMPLER_1200_ECO_BUILD)/final.def)
	@mkdir -p $(REVISION_CHECKS)/pins
	python3 tests/compare_pin_order.py $(sampler_1200_BUILD)/final.def $(SAMPLER_1200_ECO_BUILD)/final.def \
	  | tee $(REVISION_CHECKS)/pins/pin_order.txt $(call or-fail,pin edges or order)
	@echo "$@: PASS"

# The project's own checks on the revised grade's hierarchy: scan shift, four-state reset, floorplan and size
# targets, flat timing in both modes at both corners with the router's joint-input timing off and on, the
# combined drop, the result register, the spare pools, the pins, the removed cells and the table's accuracy.
# The top's floorplan check reads the grade lane's LEF, which the revised lane's equals.
ACCURACY_RESET_FILES := $(addprefix $(ACCURACY_SOURCE)/,$(RESET_FILES))
ACCURACY_VERIFY = $(MAKE) --no-print-directory CHECKS=$(1) LANE_LEVEL=lane_1200 FILTER_LEVEL=filter_1200 SAMPLER_LEVEL=sampler_1200 \
	lane_CHECK_ODB=$(LANE_1200_ECO_BUILD)/final.odb sampler_CHECK_ODB=$(SAMPLER_1200_ECO_BUILD)/final.odb \
	RESULT_NETLIST=$(LANE_1200_ECO_BUILD)/final.v RESET_FILES='$(ACCURACY_RESET_FILES)' \
	IR_REPORTS='$(foreach level,sampler_1200_eco lane_1200_eco filter_1200,$(BUILD)/signoff/$(level)/report.json)'
.PHONY: verify-1200-eco
verify-1200-eco: $(ACCURACY_SOURCE)/done
	status=0; \
	$(call ACCURACY_VERIFY,$(REVISION_CHECKS)) verify || status=1; \
	$(call ACCURACY_VERIFY,$(REVISION_CHECKS)/joint) flat-timing FLAT_JOINT_INPUTS=1 || status=1; \
	for check in spare-check-1200-eco spare-check-1200-fault pin-order-1200-eco pin-order-1200-fault \
	  $(LANE_1200_ECO_BUILD)/exceptions_check.txt exceptions-check-fault dx-low-check dx-low-check-fault \
	  accuracy-check accuracy-check-fault; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# The revised lane with only the ECO's new cells and their wires, against the SRAMs
lane_1200_eco_added = $(shell sed -n 's/^ECO: added \([^ ]*\) .*/\1/p' $(LANE_1200_ECO_BUILD)/eco.txt)
runs/lane_1200_eco/changed.png: $(LANE_1200_ECO_BUILD)/final.def $(LANE_1200_ECO_BUILD)/eco.txt flow/scripts/picture_changed.tcl
	mkdir -p $(dir $@)
	PICTURE_DEF=$< PICTURE_LEF='$(LANE_1200_LEF)' PICTURE_PNG=$@.new.png PICTURE_CHANGED='$(lane_1200_eco_added)' \
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/scripts/picture_changed.tcl
	mv $@.new.png $@
final-lane_1200_eco: runs/lane_1200_eco/changed.png

# The grade's lane with only the cells that the ECO removed, for comparison
lane_1200_eco_removed = $(shell sed -n 's/^ECO: removed \([^ ]*\) .*/\1/p' $(LANE_1200_ECO_BUILD)/eco.txt)
runs/lane_1200_eco/removed.png: $(lane_1200_BUILD)/final.def $(LANE_1200_ECO_BUILD)/eco.txt flow/scripts/picture_changed.tcl
	mkdir -p $(dir $@)
	PICTURE_DEF=$< PICTURE_LEF='$(LANE_1200_LEF)' PICTURE_PNG=$@.new.png PICTURE_CHANGED='$(lane_1200_eco_removed)' \
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/scripts/picture_changed.tcl
	mv $@.new.png $@
final-lane_1200_eco: runs/lane_1200_eco/removed.png

# Two runs of the revision's sampler bench, each of which reads ID after reset and converts through the new
# map: the exact vectors, which reach every used word of both curves, and the sustained workload. The bench
# prints BENCH PASS at the end of a run that passed.
ACCURACY_BENCH := $(ACCURACY)/bench
ACCURACY_BENCH_RUNS := exact:11 workload:1
ACCURACY_BENCH_RTL := $(addprefix $(ACCURACY_SOURCE)/,$(SAMPLER_RTL) $(filter-out $(SAMPLER_RTL),$(LANE_RTL) $(FILTER_RTL)))
define accuracy-bench-files
	mkdir -p $(2)
	{ ls $(ACCURACY_SOURCE)/tb/models/*.sv; echo $(ACCURACY_BENCH_RTL) $(1) | tr ' ' '\n'; } > $(2)/files.f
endef
define accuracy-bench-run
	$(call run-bench,$(1)/files.f,sampler_tb,$(word 2,$(subst :, ,$(2))),+test=$(word 1,$(subst :, ,$(2))) +seed=$(word 2,$(subst :, ,$(2)))) \
	  > $(1)/$(word 1,$(subst :, ,$(2))).log 2>&1
endef
.PHONY: sampler-bench-1200-eco sampler-bench-1200-eco-fault
sampler-bench-1200-eco: $(ACCURACY_SOURCE)/done
	$(call accuracy-bench-files,$(ACCURACY_SOURCE)/tb/sampler_tb.sv,$(ACCURACY_BENCH))
	$(foreach run,$(ACCURACY_BENCH_RUNS),$(call accuracy-bench-run,$(ACCURACY_BENCH),$(run)) \
	  $(call or-fail,the $(run) run stopped)$(newline)\
	grep -H -E '^(BENCH|FIGURE|checked)' $(ACCURACY_BENCH)/$(word 1,$(subst :, ,$(run))).log$(newline)\
	grep -q '^BENCH PASS' $(ACCURACY_BENCH)/$(word 1,$(subst :, ,$(run))).log $(call or-fail,the $(run) run did not pass)$(newline))
	@echo "$@: PASS"

# The grade's identifier put back in a copy of the register block must fail the bench's ID read
sampler-bench-1200-eco-fault: $(ACCURACY_SOURCE)/done tests/cases/accuracy_old_id.patch
	rm -rf $(ACCURACY_BENCH)/fault
	mkdir -p $(ACCURACY_BENCH)/fault
	cp --parents $(ACCURACY_SOURCE)/rtl/sampler_config.sv $(ACCURACY_BENCH)/fault
	patch -d $(ACCURACY_BENCH)/fault -p1 --no-backup-if-mismatch < tests/cases/accuracy_old_id.patch
	$(call accuracy-bench-files,$(ACCURACY_SOURCE)/tb/sampler_tb.sv,$(ACCURACY_BENCH)/fault)
	sed -i 's|^$(ACCURACY_SOURCE)/rtl/sampler_config.sv$$|$(ACCURACY_BENCH)/fault/$(ACCURACY_SOURCE)/rtl/sampler_config.sv|' $(ACCURACY_BENCH)/fault/files.f
	grep -q '^$(ACCURACY_BENCH)/fault/' $(ACCURACY_BENCH)/fault/files.f $(call or-fail,the damaged file is not in the list)
	@echo "The exact run with the grade's identifier, which must fail"
	-$(call accuracy-bench-run,$(ACCURACY_BENCH)/fault,exact:11)
	! grep -q '^BENCH PASS' $(ACCURACY_BENCH)/fault/exact.log
	grep -q 'reads 43545331, expected 43545332' $(ACCURACY_BENCH)/fault/exact.log $(call or-fail,the old ID was not caught)
	@echo "$@: PASS (the old identifier failed the bench)"
