# 1.2 GHz grade: the compact design's function after the full-range fix, with the stages and structures that
# an 833 ps clock needs, built afresh from patches on a copy of the fixed sources

GRADE := $(BUILD)/grade
GRADE_SOURCE := $(GRADE)/src
GRADE_PATCHES := $(sort $(wildcard grade/*.patch))

# Copy the fixed sources and apply the grade's patches in name order. The model and its vectors are those of
# the fixed sources, since the function does not change.
$(GRADE)/source.stamp: FORCE
	$(call content-stamp,$@,$(GRADE_PATCHES),)

$(GRADE_SOURCE)/done: $(GRADE)/source.stamp $(ECO_RANGE_SOURCE)/done
	rm -rf $(GRADE_SOURCE)
	mkdir -p $(GRADE_SOURCE)
	cp -r $(addprefix $(ECO_RANGE_SOURCE)/,rtl tb model tests) $(GRADE_SOURCE)
	for patch in $(GRADE_PATCHES); do echo "Applying $$patch"; patch -d $(GRADE_SOURCE) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

.PHONY: grade-source
grade-source: $(GRADE_SOURCE)/done

# Lane
LANE_1200_TOP := lane
LANE_1200_RTL := $(addprefix $(GRADE_SOURCE)/,$(LANE_RTL))
LANE_1200_SDC := constraints/lane_1200.sdc
LANE_1200_LIBERTY := $(LANE_LIBERTY)
LANE_1200_FAST_LIBERTY := $(LANE_FAST_LIBERTY)
LANE_1200_LEF := $(LANE_LEF)
LANE_1200_CLOCKS := $(LANE_CLOCKS)
LANE_1200_SCRIPTS := $(wildcard flow/lane_compact/*.tcl) flow/lane/stitch.tcl flow/scripts/spare_pool.tcl flow/scripts/spare_mix.tcl

$(eval $(call partition-stages,lane_1200,LANE_1200))
$(lane_1200_BUILD)/synth.stamp: $(GRADE_SOURCE)/done
$(eval $(call floorplan-fault,lane_1200,LANE_1200))

# Filter
FILTER_1200_TOP := filter
FILTER_1200_RTL := $(addprefix $(GRADE_SOURCE)/,$(FILTER_RTL))
FILTER_1200_SDC := constraints/filter_1200.sdc
FILTER_1200_LIBERTY := $(FILTER_LIBERTY)
FILTER_1200_FAST_LIBERTY := $(FILTER_FAST_LIBERTY)
FILTER_1200_LEF := $(FILTER_LEF)
FILTER_1200_CLOCKS := clk
FILTER_1200_CHECK := flow/filter/check.tcl
FILTER_1200_SCRIPTS := $(wildcard flow/filter/*.tcl) flow/scripts/spare_pool.tcl flow/scripts/spare_mix.tcl

$(eval $(call partition-stages,filter_1200,FILTER_1200))
$(filter_1200_BUILD)/synth.stamp: $(GRADE_SOURCE)/done

# Views of both partitions at three corners, final and placed, one session a corner
$(foreach partition,lane filter,$(foreach corner,$(VIEW_CORNERS),\
  $(eval $(call partition-view,$(partition),$(call view-corner,$(corner)),$(call view-flow-corner,$(corner)),\
    $(BUILD)/$(partition)_1200/final.odb,extracted,$(BUILD)/$(partition)_1200/views,$(partition)_1200,\
    $(VIEW_INPUTS) constraints/$(partition)_1200.sdc))\
  $(eval $(call partition-view,$(partition),$(call view-corner,$(corner)),$(call view-flow-corner,$(corner)),\
    $(BUILD)/$(partition)_1200/placed.odb,placement,$(BUILD)/$(partition)_1200/placed_views,$(partition)_1200,\
    $(VIEW_INPUTS) constraints/$(partition)_1200.sdc))))

.PHONY: views-lane_1200 views-filter_1200 placed-views-1200
views-lane_1200: $(call view-files,$(lane_1200_BUILD)/views/lane)
views-filter_1200: $(call view-files,$(filter_1200_BUILD)/views/filter)
placed-views-1200: $(call view-files,$(lane_1200_BUILD)/placed_views/lane) $(call view-files,$(filter_1200_BUILD)/placed_views/filter)

# Sampler, the top's RTL of the grade around its lane and filter
GRADE_VIEW_FOLDERS := $(BUILD)/lane_1200/views/lane $(BUILD)/filter_1200/views/filter
GRADE_PLACED_VIEW_FOLDERS := $(BUILD)/lane_1200/placed_views/lane $(BUILD)/filter_1200/placed_views/filter
SAMPLER_1200_TOP := sampler
SAMPLER_1200_RTL := $(addprefix $(GRADE_SOURCE)/,$(SAMPLER_RTL))
SAMPLER_1200_SDC := constraints/sampler_1200.sdc
SAMPLER_1200_VIEW_FILES := $(foreach view,$(GRADE_VIEW_FOLDERS),$(view).lef $(view)_slow.lib)
SAMPLER_1200_LIBERTY := $(SLOW_LIBERTY) $(filter %.lib,$(SAMPLER_1200_VIEW_FILES))
SAMPLER_1200_FAST_LIBERTY := $(FAST_LIBERTY) $(foreach view,$(GRADE_VIEW_FOLDERS),$(view)_fast.lib)
SAMPLER_1200_LEF := $(CELL_LEF) $(filter %.lef,$(SAMPLER_1200_VIEW_FILES))
SAMPLER_1200_SYNTH_VIEW_FILES := $(foreach view,$(GRADE_PLACED_VIEW_FOLDERS),$(view).lef $(view)_slow.lib)
SAMPLER_1200_SYNTH_LIBERTY := $(SLOW_LIBERTY) $(filter %.lib,$(SAMPLER_1200_SYNTH_VIEW_FILES))
SAMPLER_1200_SYNTH_LEF := $(CELL_LEF) $(filter %.lef,$(SAMPLER_1200_SYNTH_VIEW_FILES))
SAMPLER_1200_CLOCKS := clk cfg_clk
SAMPLER_1200_CHECK := flow/sampler/check.tcl
SAMPLER_1200_SCRIPTS := $(filter-out flow/sampler/floorplan.tcl flow/sampler/outline.tcl,$(wildcard flow/sampler/*.tcl)) \
                        $(wildcard flow/sampler_compact/*.tcl) flow/scripts/clock_tree_prepare.tcl \
                        flow/scripts/spare_pool.tcl flow/scripts/spare_mix.tcl

$(eval $(call partition-stages,sampler_1200,SAMPLER_1200))

$(sampler_1200_BUILD)/synth.stamp: $(GRADE_SOURCE)/done
$(sampler_1200_BUILD)/final.odb: $(lane_1200_BUILD)/final.gds $(filter_1200_BUILD)/final.gds

# Top paths at the slow corner: texel distribution, lane-to-filter convergence and the links
$(sampler_1200_BUILD)/timing.txt: $(sampler_1200_BUILD)/placed.odb flow/sampler/report.tcl $(SAMPLER_1200_SDC) $(sampler_1200_VIEWS)
	PLACED_ODB=$< DESIGN_SDC=$(SAMPLER_1200_SDC) SLOW_LIBERTY='$(SAMPLER_1200_LIBERTY)' FLOW_HOME=$(FLOW_HOME) \
	$(call run-router,flow/sampler/report.tcl,$@.new)
	mv $@.new $@

place-sampler_1200: $(sampler_1200_BUILD)/timing.txt

# Clock balance across the partition boundaries and the worst boundary paths, one session a corner
$(sampler_1200_BUILD)/boundary.txt: $(sampler_1200_BUILD)/final.odb flow/sampler/boundary.tcl flow/sampler/partition_folder.tcl \
                                    $(SAMPLER_1200_SDC) $(sampler_1200_VIEWS) $(lane_1200_BUILD)/final_report.txt \
                                    $(filter_1200_BUILD)/final_report.txt
	$(foreach corner,SS:SAMPLER_1200_LIBERTY FF:SAMPLER_1200_FAST_LIBERTY,\
	  REPORT_ODB=$< REPORT_SDC=$(SAMPLER_1200_SDC) REPORT_PARASITICS=extracted REPORT_CORNER=$(word 1,$(subst :, ,$(corner))) \
	  REPORT_LIBERTY='$($(word 2,$(subst :, ,$(corner))))' REPORT_DIR=$(sampler_1200_BUILD) FLOW_HOME=$(FLOW_HOME) \
	  PARTITION_FOLDERS='lane lane_1200 filter filter_1200' \
	  $(call run-router,flow/sampler/boundary.tcl,$@.$(word 1,$(subst :, ,$(corner))))$(newline))
	grep -h -E '^(Balance|Boundary) ' $@.SS $@.FF > $@.new
	mv $@.new $@

final-sampler_1200: $(sampler_1200_BUILD)/boundary.txt

.PHONY: grade
grade: final-lane_1200 final-filter_1200 views-lane_1200 views-filter_1200 final-sampler_1200

# Spare pools of the grade's final levels, with the top's spare flops on the configuration clock
GRADE_SPARE_CHECKS := $(BUILD)/checks_1200/spares
GRADE_CONFIG_SPARES := SPARE_CONFIG_FLOPS=$(shell sed -n 's/^export SPARE_CONFIG_FLOPS *= *//p' flow/sampler_1200/config.mk) \
                       CONFIG_SCAN_CHAIN=$(shell sed -n 's/^export CONFIG_SCAN_CHAIN *= *//p' flow/sampler_1200/config.mk)
.PHONY: spare-check-1200 spare-check-1200-fault
spare-check-1200:
	$(call require,$(lane_1200_BUILD)/final.odb $(filter_1200_BUILD)/final.odb $(sampler_1200_BUILD)/final.odb)
	$(call spare-check,lane_1200,$(lane_1200_BUILD)/final.odb,$(GRADE_SPARE_CHECKS))
	$(call spare-check,filter_1200,$(filter_1200_BUILD)/final.odb,$(GRADE_SPARE_CHECKS))
	$(call spare-check,sampler_1200,$(sampler_1200_BUILD)/final.odb,$(GRADE_SPARE_CHECKS),,$(GRADE_CONFIG_SPARES))
	@echo "$@: PASS"

# Show that a configuration spare flop with its D off the tie fails the check
spare-check-1200-fault:
	$(call require,$(sampler_1200_BUILD)/final.odb)
	@mkdir -p $(GRADE_SPARE_CHECKS)/fault
	@GOOD_ODB=$(sampler_1200_BUILD)/final.odb BAD_ODB=$(GRADE_SPARE_CHECKS)/fault/sampler_bad.odb \
	  $(call run-router,tests/cases/spares_bad_config.tcl,$(GRADE_SPARE_CHECKS)/fault/damage.log) > /dev/null
	@echo "Spare check of the damaged top, which must fail"
	@! CHECK_ODB=$(GRADE_SPARE_CHECKS)/fault/sampler_bad.odb $(GRADE_CONFIG_SPARES) \
	  $(call run-router,flow/scripts/check_spares.tcl,$(GRADE_SPARE_CHECKS)/fault/sampler_bad_spares.txt) > /dev/null
	@grep -q "FAIL: D of spare flop spare_cfg_flop_0 is not tied" $(GRADE_SPARE_CHECKS)/fault/sampler_bad_spares.txt \
	  $(call or-fail,the untied configuration spare was not caught)
	@echo "$@: PASS (the damaged configuration spares failed the check)"

# The top's pins against the compact top's: the same edges in the same order, so that the chip floorplan
# takes either grade
GRADE_PIN_CHECKS := $(BUILD)/checks_1200/pins
.PHONY: pin-order-1200 pin-order-1200-fault
pin-order-1200:
	$(call require,$(sampler_compact_BUILD)/final.def $(sampler_1200_BUILD)/final.def)
	@mkdir -p $(GRADE_PIN_CHECKS)
	python3 tests/compare_pin_order.py $(sampler_compact_BUILD)/final.def $(sampler_1200_BUILD)/final.def \
	  | tee $(GRADE_PIN_CHECKS)/pin_order.txt $(call or-fail,pin edges or order)
	@echo "$@: PASS"

pin-order-1200-fault:
	$(call require,$(sampler_compact_BUILD)/final.def $(sampler_1200_BUILD)/final.def)
	@mkdir -p $(GRADE_PIN_CHECKS)
	python3 tests/cases/pins_bad_order.py $(sampler_1200_BUILD)/final.def $(GRADE_PIN_CHECKS)/sampler_bad.def
	@echo "Pin order of the damaged top, which must fail"
	@! python3 tests/compare_pin_order.py $(sampler_compact_BUILD)/final.def $(GRADE_PIN_CHECKS)/sampler_bad.def \
	  > $(GRADE_PIN_CHECKS)/pin_order_fault.txt
	@grep -q "FAIL: north edge" $(GRADE_PIN_CHECKS)/pin_order_fault.txt $(call or-fail,the swapped pins were not caught)
	@echo "$@: PASS (the swapped pins failed the check)"

# The project's own checks on the grade's hierarchy: scan shift, four-state reset, floorplan and size targets,
# flat timing in both modes at both corners with the router's joint-input timing off and on, the combined
# drop, the result register, the spare pools and the top's pins, with the faults of the checks that are new
GRADE_CHECKS := $(BUILD)/checks_1200
GRADE_RESET_FILES := $(addprefix $(GRADE_SOURCE)/,$(filter-out tests/%,$(RESET_FILES))) $(filter tests/%,$(RESET_FILES))
GRADE_VERIFY = $(MAKE) --no-print-directory CHECKS=$(1) LANE_LEVEL=lane_1200 FILTER_LEVEL=filter_1200 SAMPLER_LEVEL=sampler_1200 \
	RESULT_NETLIST=$(lane_1200_BUILD)/final.v RESET_FILES='$(GRADE_RESET_FILES)' \
	IR_REPORTS='$(foreach level,sampler_1200 lane_1200 filter_1200,$(BUILD)/signoff/$(level)/report.json)'
.PHONY: verify-1200
verify-1200: $(GRADE_SOURCE)/done
	status=0; \
	$(call GRADE_VERIFY,$(GRADE_CHECKS)) verify || status=1; \
	$(call GRADE_VERIFY,$(GRADE_CHECKS)/joint) flat-timing FLAT_JOINT_INPUTS=1 || status=1; \
	for check in spare-check-1200 spare-check-1200-fault pin-order-1200 pin-order-1200-fault; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# Named paths of the grade at both corners: the index cycle's two endpoints in the lane, and pix_ready into the
# rebuilt skid buffer and the core clock's two synchronizers, whose resolution time sets their MTBF, at the top
LANE_1200_PATHS := address:to:register:*u_ram.u_sram dx:to:register:*u_index.dx*
SAMPLER_1200_PATHS := pix_ready:from:port:pix_ready request_synchronizer:to:register:*u_request_synchronizer.stage2* \
                      reset_synchronizer:to:register:*u_core_reset.u_synchronizer.stage2*
define grade-paths
$$($(1)_BUILD)/paths.txt: $$($(1)_BUILD)/final.odb flow/scripts/report_paths.tcl $$($(2)_SDC) $$($(1)_VIEWS)
	$$(foreach corner,SS:$(2)_LIBERTY FF:$(2)_FAST_LIBERTY,\
	  REPORT_ODB=$$< REPORT_SDC=$$($(2)_SDC) REPORT_CORNER=$$(word 1,$$(subst :, ,$$(corner))) \
	  REPORT_LIBERTY='$$($$(word 2,$$(subst :, ,$$(corner))))' FLOW_HOME=$(FLOW_HOME) REPORT_PATHS='$$($(2)_PATHS)' \
	  REPORT_SPEF=$$($(1)_BUILD)/paths.$$(word 1,$$(subst :, ,$$(corner))).spef \
	  $$(call run-router,flow/scripts/report_paths.tcl,$$($(1)_BUILD)/paths.$$(word 1,$$(subst :, ,$$(corner))))$$(newline))
	grep -h '^Named path ' $$($(1)_BUILD)/paths.SS $$($(1)_BUILD)/paths.FF > $$@.new
	mv $$@.new $$@
	cat $$@

final-$(1): $$($(1)_BUILD)/paths.txt
endef
$(eval $(call grade-paths,lane_1200,LANE_1200))
$(eval $(call grade-paths,sampler_1200,SAMPLER_1200))
