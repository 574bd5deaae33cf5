# Third synchronizer stage of the 1.2 GHz revision: the request synchronizer lengthened by a metal-only ECO of
# the revision's routed top, from the top's spare pool

SYNC := $(BUILD)/sync
SYNC_SOURCE := $(SYNC)/src
SYNC_PATCHES := $(sort $(wildcard eco/sync/*.patch))

# Copy the revision's sources and apply the stage count's patches in name order
$(SYNC)/source.stamp: FORCE
	$(call content-stamp,$@,$(SYNC_PATCHES),)

$(SYNC_SOURCE)/done: $(SYNC)/source.stamp $(ACCURACY_SOURCE)/done
	rm -rf $(SYNC_SOURCE)
	mkdir -p $(SYNC_SOURCE)
	cp -r $(addprefix $(ACCURACY_SOURCE)/,rtl tb model tests) $(SYNC_SOURCE)
	for patch in $(SYNC_PATCHES); do echo "Applying $$patch"; patch -d $(SYNC_SOURCE) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

.PHONY: sync-source
sync-source: $(SYNC_SOURCE)/done

# Synthesis of the lengthened RTL, the reference of the top's equivalence
SAMPLER_1200_SYNC_BUILD := $(BUILD)/sampler_1200_sync
SAMPLER_1200_SYNC_RTL := $(addprefix $(SYNC_SOURCE)/,$(SAMPLER_RTL))

$(SAMPLER_1200_SYNC_BUILD)/synth.stamp: $(SYNC_SOURCE)/done FORCE
	$(call content-stamp,$@,$(SAMPLER_1200_SYNC_RTL) $(SAMPLER_1200_SDC) tools/synth.tcl,$(SYNTHESIS_VERSION) $(SAMPLER_1200_SYNTH_LIBERTY) $(SAMPLER_1200_SYNTH_LEF) $(DONT_USE_CELLS))

$(SAMPLER_1200_SYNC_BUILD)/synth.v: $(SAMPLER_1200_SYNC_BUILD)/synth.stamp $(filter $(BUILD)/%,$(SAMPLER_1200_SYNTH_LIBERTY) $(SAMPLER_1200_SYNTH_LEF))
	$(call run-synthesis,sampler,$(SAMPLER_1200_SYNC_RTL),$(SAMPLER_1200_SDC),$(SAMPLER_1200_SYNTH_LIBERTY),$(SAMPLER_1200_SYNTH_LEF),$@,$(SAMPLER_1200_SYNC_BUILD)/reports)

.PHONY: synth-sampler_1200_sync
synth-sampler_1200_sync: $(SAMPLER_1200_SYNC_BUILD)/synth.v

# New stages made from spare flip-flops on the revision's routed top, in metal only. The stage count of the
# RTL less the two stages that the top has gives the number of spares.
SYNC_STAGES = $(shell sed -n 's/^ *localparam int REQUEST_STAGES = \([0-9]*\);.*/\1/p' $(SYNC_SOURCE)/rtl/sampler_config.sv)
SYNC_ECO_MIN_LAYER := M2
SYNC_ECO_MAX_LAYER := M4
SAMPLER_1200_SYNC_RESULTS := $(abspath $(BUILD))/sampler_1200_sync/results/asap7/sampler_1200/base
SAMPLER_1200_SYNC_PARTITIONS := $(abspath $(SAMPLER_1200_SYNC_BUILD))/partitions
sampler_1200_sync_FLOW = $(sampler_1200_FLOW) WORK_HOME=$(abspath $(SAMPLER_1200_SYNC_BUILD)) PARTITION_BUILD=$(SAMPLER_1200_SYNC_PARTITIONS)

$(SAMPLER_1200_SYNC_PARTITIONS)/done:
	rm -rf $(@D)
	mkdir -p $(@D)
	ln -s ../../lane_1200_eco $(@D)/lane_1200
	ln -s ../../filter_1200 $(@D)/filter_1200
	touch $@

$(SAMPLER_1200_SYNC_BUILD)/eco.stamp: $(SAMPLER_1200_ECO_BUILD)/final_report.txt $(SYNC_SOURCE)/done FORCE
	$(call content-stamp,$@,$(SAMPLER_1200_ECO_BUILD)/final.odb flow/eco/top_request_stage.tcl $(SAMPLER_1200_SDC),$(ROUTER_VERSION) $(SYNC_STAGES) $(SYNC_ECO_MIN_LAYER) $(SYNC_ECO_MAX_LAYER))

$(SAMPLER_1200_SYNC_BUILD)/eco.txt: $(SAMPLER_1200_SYNC_RESULTS)/6_1_fill.odb ;
$(SAMPLER_1200_SYNC_RESULTS)/6_1_fill.odb: $(SAMPLER_1200_SYNC_BUILD)/eco.stamp $(SAMPLER_1200_ECO_BUILD)/final.spef $(sampler_1200_eco_VIEWS)
	rm -rf $(SAMPLER_1200_SYNC_RESULTS) $(SAMPLER_1200_SYNC_BUILD)/logs $(SAMPLER_1200_SYNC_BUILD)/final.*
	mkdir -p $(SAMPLER_1200_SYNC_RESULTS)
	test "$(SYNC_STAGES)" -ge 3 $(call or-fail,no stage count of 3 or more in $(SYNC_SOURCE)/rtl/sampler_config.sv)
	ECO_START_ODB=$(SAMPLER_1200_ECO_BUILD)/final.odb ECO_START_SPEF=$(SAMPLER_1200_ECO_BUILD)/final.spef \
	ECO_LIBERTY='$(SAMPLER_1200_ECO_LIBERTY)' ECO_SDC=$(SAMPLER_1200_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
	ECO_STAGES_ADDED=$$(($(SYNC_STAGES) - 2)) ECO_MIN_LAYER=$(SYNC_ECO_MIN_LAYER) ECO_MAX_LAYER=$(SYNC_ECO_MAX_LAYER) \
	ECO_REPORT=$(SAMPLER_1200_SYNC_BUILD)/eco.txt.new ECO_DRC_REPORT=$(SAMPLER_1200_SYNC_BUILD)/eco_drc.rpt \
	ECO_ODB=$@.new ECO_SDC_OUT=$(SAMPLER_1200_SYNC_RESULTS)/6_1_fill.sdc \
	$(call run-router,flow/eco/top_request_stage.tcl,$(SAMPLER_1200_SYNC_BUILD)/eco.log)
	mv $(SAMPLER_1200_SYNC_BUILD)/eco.txt.new $(SAMPLER_1200_SYNC_BUILD)/eco.txt
	mv $@.new $@

# Final database, DEF, netlist and GDS of the lengthened top, by the flow's last steps, merged with the partitions
$(SAMPLER_1200_SYNC_BUILD)/final.odb $(SAMPLER_1200_SYNC_BUILD)/final.def $(SAMPLER_1200_SYNC_BUILD)/final.v \
$(SAMPLER_1200_SYNC_BUILD)/final.gds &: $(SAMPLER_1200_SYNC_RESULTS)/6_1_fill.odb $(SAMPLER_1200_SYNC_PARTITIONS)/done \
    $(LANE_1200_ECO_BUILD)/final.gds $(filter_1200_BUILD)/final.gds
	rm -f $(SAMPLER_1200_SYNC_RESULTS)/6_final.*
	cp $(SAMPLER_1200_SYNC_RESULTS)/6_1_fill.sdc $(SAMPLER_1200_SYNC_RESULTS)/6_final.sdc
	$(sampler_1200_sync_FLOW) do-6_report do-gds
	$(foreach suffix,odb def v gds,cp $(SAMPLER_1200_SYNC_RESULTS)/6_final.$(suffix) $(SAMPLER_1200_SYNC_BUILD)/final.$(suffix).new$(newline))
	$(foreach suffix,odb def v gds,mv $(SAMPLER_1200_SYNC_BUILD)/final.$(suffix).new $(SAMPLER_1200_SYNC_BUILD)/final.$(suffix)$(newline))

# Extracted parasitics beside the lengthened top's final database
$(SAMPLER_1200_SYNC_BUILD)/final.spef: $(SAMPLER_1200_SYNC_BUILD)/final.odb flow/scripts/extract_parasitics.tcl
	$(call extract-parasitics,$<,$@)

# Routed timing with the extracted parasitics and the clock tree, one session a corner, with the ECO's counts
$(SAMPLER_1200_SYNC_BUILD)/final_report.txt: $(SAMPLER_1200_SYNC_BUILD)/final.odb $(SAMPLER_1200_SYNC_BUILD)/final.spef \
    flow/scripts/report_timing.tcl flow/scripts/report_clock_tree.tcl $(SAMPLER_1200_SDC) $(sampler_1200_eco_VIEWS)
	$(call run-corner-report,report_timing,$<,$(SAMPLER_1200_SDC),extracted,SS,$(SAMPLER_1200_ECO_LIBERTY),$(SAMPLER_1200_SYNC_BUILD)/final_timing.SS)
	$(call run-corner-report,report_timing,$<,$(SAMPLER_1200_SDC),extracted,FF,$(SAMPLER_1200_ECO_FAST_LIBERTY),$(SAMPLER_1200_SYNC_BUILD)/final_timing.FF)
	$(call run-corner-report,report_clock_tree,$<,$(SAMPLER_1200_SDC),extracted,SS,$(SAMPLER_1200_ECO_LIBERTY),$(SAMPLER_1200_SYNC_BUILD)/final_tree.SS)
	$(call run-corner-report,report_clock_tree,$<,$(SAMPLER_1200_SDC),extracted,FF,$(SAMPLER_1200_ECO_FAST_LIBERTY),$(SAMPLER_1200_SYNC_BUILD)/final_tree.FF)
	grep -h -E '^(Setup|Hold|Worst|Arrival)[ :]' $(addprefix $(SAMPLER_1200_SYNC_BUILD)/,final_timing.SS final_timing.FF \
	  final_tree.SS final_tree.FF) > $@.new
	grep -h -E '^ECO: (spares|stage|used)' $(SAMPLER_1200_SYNC_BUILD)/eco.txt >> $@.new
	mv $@.new $@
	cat $@

# Resolution times of a top's request synchronizer, stage by stage, at SS and FF
define request-stages
$$($(1)_BUILD)/request_stages.txt: $$($(1)_BUILD)/final.odb flow/scripts/report_request_stages.tcl $$($(2)_SDC) $$($(1)_VIEWS)
	$$(foreach corner,SS:$(2)_LIBERTY FF:$(2)_FAST_LIBERTY,\
	  REPORT_ODB=$$< REPORT_SDC=$$($(2)_SDC) REPORT_CORNER=$$(word 1,$$(subst :, ,$$(corner))) \
	  REPORT_LIBERTY='$$($$(word 2,$$(subst :, ,$$(corner))))' FLOW_HOME=$(FLOW_HOME) \
	  REPORT_SPEF=$$($(1)_BUILD)/request_stages.$$(word 1,$$(subst :, ,$$(corner))).spef \
	  $$(call run-router,flow/scripts/report_request_stages.tcl,$$($(1)_BUILD)/request_stages.$$(word 1,$$(subst :, ,$$(corner))))$$(newline))
	grep -h '^Request ' $$($(1)_BUILD)/request_stages.SS $$($(1)_BUILD)/request_stages.FF > $$@.new
	mv $$@.new $$@
	cat $$@
endef
sampler_1200_sync_BUILD := $(SAMPLER_1200_SYNC_BUILD)
sampler_1200_sync_VIEWS := $(sampler_1200_eco_VIEWS)
SAMPLER_1200_SYNC_SDC := $(SAMPLER_1200_SDC)
SAMPLER_1200_SYNC_LIBERTY := $(SAMPLER_1200_ECO_LIBERTY)
SAMPLER_1200_SYNC_FAST_LIBERTY := $(SAMPLER_1200_ECO_FAST_LIBERTY)
$(eval $(call request-stages,sampler,SAMPLER))
$(eval $(call request-stages,sampler_compact,SAMPLER_COMPACT))
$(eval $(call request-stages,sampler_1200,SAMPLER_1200))
$(eval $(call request-stages,sampler_1200_eco,SAMPLER_1200_ECO))
$(eval $(call request-stages,sampler_1200_sync,SAMPLER_1200_SYNC))

# MTBF of every design's request synchronizer from its routed resolution times and the measured flip-flop
# figures, at full register rate: one access every six cfg_clk cycles, two request edges an access
MTBF_FLOPS := tests/cases/flop_resolution.txt
MTBF_SETTINGS := --flops $(MTBF_FLOPS) --data-mhz 66.667 --samplers 96 --target-years 1e6 --tau-factor 1.2 --config-period-ps 5000
MTBF_RELEASED := sampler:941 sampler_compact:941 sampler_1200:833 sampler_1200_eco:833
MTBF_CHECKS := $(BUILD)/checks_1200_sync/mtbf
.PHONY: mtbf-check mtbf-check-fault
mtbf-check: $(foreach design,$(MTBF_RELEASED) sampler_1200_sync:833,$(BUILD)/$(word 1,$(subst :, ,$(design)))/request_stages.txt)
	@mkdir -p $(MTBF_CHECKS)
	python3 tests/check_mtbf.py $(MTBF_SETTINGS) \
	  $(foreach design,$(MTBF_RELEASED),--design $(word 1,$(subst :, ,$(design))):$(BUILD)/$(word 1,$(subst :, ,$(design)))/request_stages.txt:$(word 2,$(subst :, ,$(design)))) \
	  --design sampler_1200_sync:$(SAMPLER_1200_SYNC_BUILD)/request_stages.txt:833:required \
	  | tee $(MTBF_CHECKS)/mtbf.txt $(call or-fail,MTBF target)
	@echo "$@: PASS"

# The lengthened top's report with its last stage taken out must miss the target
mtbf-check-fault: $(SAMPLER_1200_SYNC_BUILD)/request_stages.txt
	@mkdir -p $(MTBF_CHECKS)
	python3 tests/cases/mtbf_two_stages.py $< $(MTBF_CHECKS)/two_stages.txt
	@echo "MTBF of the damaged report, which must fail"
	! python3 tests/check_mtbf.py $(MTBF_SETTINGS) --design damaged:$(MTBF_CHECKS)/two_stages.txt:833:required \
	  > $(MTBF_CHECKS)/fault.txt
	grep -q "^FAIL: MTBF target missed by damaged" $(MTBF_CHECKS)/fault.txt $(call or-fail,the missing stage was not caught)
	@echo "$@: PASS (the report without its third stage missed the target)"

# Spare pools of the lengthened top, with the spares that became stages, and of its partitions
SYNC_CHECKS := $(BUILD)/checks_1200_sync
sync_used_spares = $(shell sed -n 's/^ECO: used spares //p' $(SAMPLER_1200_SYNC_BUILD)/eco.txt)
.PHONY: spare-check-1200-sync pin-order-1200-sync
spare-check-1200-sync:
	$(call require,$(LANE_1200_ECO_BUILD)/final.odb $(filter_1200_BUILD)/final.odb $(SAMPLER_1200_SYNC_BUILD)/final.odb $(SAMPLER_1200_SYNC_BUILD)/eco.txt)
	test -n "$(sync_used_spares)" $(call or-fail,no used spares in the ECO record)
	$(call spare-check,lane_1200_eco,$(LANE_1200_ECO_BUILD)/final.odb,$(SYNC_CHECKS)/spares)
	$(call spare-check,filter_1200,$(filter_1200_BUILD)/final.odb,$(SYNC_CHECKS)/spares)
	$(call spare-check,sampler_1200_sync,$(SAMPLER_1200_SYNC_BUILD)/final.odb,$(SYNC_CHECKS)/spares,$(sync_used_spares),$(GRADE_CONFIG_SPARES))
	@echo "$@: PASS"

# The lengthened top's pins against the revision's: the same edges in the same order
pin-order-1200-sync:
	$(call require,$(SAMPLER_1200_ECO_BUILD)/final.def $(SAMPLER_1200_SYNC_BUILD)/final.def)
	@mkdir -p $(SYNC_CHECKS)/pins
	python3 tests/compare_pin_order.py $(SAMPLER_1200_ECO_BUILD)/final.def $(SAMPLER_1200_SYNC_BUILD)/final.def \
	  | tee $(SYNC_CHECKS)/pins/pin_order.txt $(call or-fail,pin edges or order)
	@echo "$@: PASS"

# The project's own checks on the lengthened top's hierarchy: scan shift, four-state reset, floorplan and size
# targets, flat timing in both modes at both corners with the router's joint-input timing off and on, the
# combined drop, the result register, the spare pools, the pins, the MTBF with the handshake's margin, and the
# register port's timing over every phase of the two clocks
SYNC_RESET_FILES := $(addprefix $(SYNC_SOURCE)/,$(RESET_FILES))
SYNC_VERIFY = $(MAKE) --no-print-directory CHECKS=$(1) LANE_LEVEL=lane_1200 FILTER_LEVEL=filter_1200 SAMPLER_LEVEL=sampler_1200 \
	lane_CHECK_ODB=$(LANE_1200_ECO_BUILD)/final.odb sampler_CHECK_ODB=$(SAMPLER_1200_SYNC_BUILD)/final.odb \
	RESULT_NETLIST=$(LANE_1200_ECO_BUILD)/final.v RESET_FILES='$(SYNC_RESET_FILES)' \
	IR_REPORTS='$(foreach level,sampler_1200_sync lane_1200_eco filter_1200,$(BUILD)/signoff/$(level)/report.json)'
.PHONY: verify-1200-sync
verify-1200-sync: $(SYNC_SOURCE)/done
	status=0; \
	$(call SYNC_VERIFY,$(SYNC_CHECKS)) verify || status=1; \
	$(call SYNC_VERIFY,$(SYNC_CHECKS)/joint) flat-timing FLAT_JOINT_INPUTS=1 || status=1; \
	for check in spare-check-1200-sync spare-check-1200-fault pin-order-1200-sync pin-order-1200-fault \
	  mtbf-check mtbf-check-fault register-timing register-timing-fault; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# Pictures of the lengthened top, whole and around the nets that the ECO changed
sync_changed_nets = $(shell sed -n 's/^ECO: nets routed again //p' $(SAMPLER_1200_SYNC_BUILD)/eco.txt)
runs/sampler_1200_sync/routed.png: $(SAMPLER_1200_SYNC_BUILD)/final.def flow/scripts/picture.tcl $(sampler_1200_eco_VIEWS)
	mkdir -p $(dir $@)
	PICTURE_DEF=$< PICTURE_LEF='$(SAMPLER_1200_ECO_LEF)' PICTURE_PNG=$@.new.png QT_QPA_PLATFORM=offscreen \
	openroad -no_splash -exit flow/scripts/picture.tcl
	mv $@.new.png $@

runs/sampler_1200_sync/changed.png: $(SAMPLER_1200_SYNC_BUILD)/final.def $(SAMPLER_1200_SYNC_BUILD)/eco.txt flow/scripts/picture_nets.tcl
	mkdir -p $(dir $@)
	PICTURE_DEF=$< PICTURE_LEF='$(SAMPLER_1200_ECO_LEF)' PICTURE_PNG=$@.new.png PICTURE_NETS='$(sync_changed_nets)' \
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/scripts/picture_nets.tcl
	mv $@.new.png $@

.PHONY: final-sampler_1200_sync
final-sampler_1200_sync: $(SAMPLER_1200_SYNC_BUILD)/synth.v $(SAMPLER_1200_SYNC_BUILD)/final_report.txt \
                         $(SAMPLER_1200_SYNC_BUILD)/request_stages.txt runs/sampler_1200_sync/routed.png \
                         runs/sampler_1200_sync/changed.png

# Register accesses through the lengthened synchronizer: the sampler bench's register run on the copy, which
# reads the map, writes the shadow set under traffic, reads coefficients back and withdraws requests
SYNC_BENCH := $(SYNC)/bench
SYNC_BENCH_RTL := $(addprefix $(SYNC_SOURCE)/,$(SAMPLER_RTL) $(filter-out $(SAMPLER_RTL),$(LANE_RTL) $(FILTER_RTL)))
.PHONY: sampler-bench-1200-sync
sampler-bench-1200-sync: $(SYNC_SOURCE)/done
	mkdir -p $(SYNC_BENCH)
	{ ls $(SYNC_SOURCE)/tb/models/*.sv; echo $(SYNC_BENCH_RTL) $(SYNC_SOURCE)/tb/sampler_tb.sv | tr ' ' '\n'; } > $(SYNC_BENCH)/files.f
	grep -q 'STAGES(REQUEST_STAGES)' $(SYNC_SOURCE)/rtl/sampler_config.sv $(call or-fail,the copy has no stage count on the request synchronizer)
	$(call run-bench,$(SYNC_BENCH)/files.f,sampler_tb,6,+test=config +seed=6) > $(SYNC_BENCH)/config.log 2>&1 \
	  $(call or-fail,the config run stopped)
	grep -H -E '^(BENCH|FIGURE|config:)' $(SYNC_BENCH)/config.log
	grep -q '^BENCH PASS' $(SYNC_BENCH)/config.log $(call or-fail,the config run did not pass)
	@echo "$@: PASS"
