# Flow stages

# Write a stamp whose content is the hash of the files and settings, and
# touch it only when that hash changes: $(call content-stamp,stamp,files,settings)
define content-stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); printf '%s\n' '$(3)'; } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv -f $(1).new $(1); echo "Inputs of $(1) changed"; fi
endef

.PHONY: FORCE
FORCE:

# Stages of one partition: $(call partition-stages,name,prefix of its settings)
define partition-stages
$(1)_BUILD := $(BUILD)/$(1)
$(1)_RESULTS := $(abspath $(BUILD))/$(1)/results/asap7/$(1)/base
$(1)_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(abspath $(BUILD)/$(1)) \
	PROJECT_ROOT=$(CURDIR) OPENROAD_EXE=$(FLOW_ROUTER) NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE_CELLS)' SYNTH_NETLIST_FILES=$(abspath $(BUILD)/$(1)/synth.v) \
	-o $$($(1)_RESULTS)/1_2_yosys.v -o $$($(1)_RESULTS)/1_2_yosys.sdc

# Synthesis
$$($(1)_BUILD)/synth.stamp: FORCE
	$$(call content-stamp,$$@,$$($(2)_RTL) $$($(2)_SDC) tools/synth.tcl,$(SYNTHESIS_VERSION) $$($(2)_LIBERTY) $$($(2)_LEF) $(DONT_USE_CELLS))

$$($(1)_BUILD)/synth.v: $$($(1)_BUILD)/synth.stamp
	$$(call run-synthesis,$(1),$$($(2)_RTL),$$($(2)_SDC),$$($(2)_LIBERTY),$$($(2)_LEF),$$@,$$($(1)_BUILD)/reports)

# Floorplan, SRAMs, taps, scan flops and power grid
$$($(1)_BUILD)/floorplan.stamp: FORCE
	$$(call content-stamp,$$@,$$($(1)_BUILD)/synth.v $$($(2)_SDC) flow/$(1)/config.mk $$(wildcard flow/$(1)/*.tcl) flow/scripts/scan_swap.tcl flow/scripts/scan_cells.tcl,$(ROUTER_VERSION) $(FLOW_HOME) $(DONT_USE_CELLS))

$$($(1)_RESULTS)/2_floorplan.odb: $$($(1)_BUILD)/floorplan.stamp $$($(1)_BUILD)/synth.v
	rm -rf $$($(1)_RESULTS) $$($(1)_BUILD)/logs $$($(1)_BUILD)/reports/asap7
	mkdir -p $$($(1)_RESULTS)
	cp $$($(1)_BUILD)/synth.v $$($(1)_RESULTS)/1_2_yosys.v
	cp $$($(2)_SDC) $$($(1)_RESULTS)/1_2_yosys.sdc
	$$($(1)_FLOW) $$@ $$($(1)_RESULTS)/2_floorplan.sdc

# Global placement with scan stitching, then optional detailed placement
$$($(1)_BUILD)/place.stamp: FORCE
	$$(call content-stamp,$$@,$$($(1)_BUILD)/floorplan.stamp flow/scripts/scan_stitch.tcl,$(PLACE_DETAIL) $(PLACE_REPAIR))

$$($(1)_BUILD)/placed.odb: $$($(1)_BUILD)/place.stamp $$($(1)_RESULTS)/2_floorplan.odb
	rm -f $$($(1)_RESULTS)/3_*
	$$($(1)_FLOW) -o $$($(1)_RESULTS)/2_floorplan.odb -o $$($(1)_RESULTS)/2_floorplan.sdc \
	  $$($(1)_RESULTS)/$(PLACE_LAST_STEP).odb
	cp $$($(1)_RESULTS)/$(PLACE_LAST_STEP).odb $$@

# Timing, utilization and DEF of the placed partition
$$($(1)_BUILD)/placed.def: $$($(1)_BUILD)/placed.odb flow/scripts/report_placement.tcl $$($(2)_SDC)
	PLACED_ODB=$$< PLACED_DEF=$$@.new DESIGN_SDC=$$($(2)_SDC) \
	PLACE_LOG=$$($(1)_BUILD)/logs/asap7/$(1)/base/3_3_place_gp.log \
	SLOW_LIBERTY='$$($(2)_LIBERTY)' \
	$$(call run-router,flow/scripts/report_placement.tcl,$$($(1)_BUILD)/place_report.txt)
	mv $$@.new $$@

# Floorplan and scan targets of the placed partition
$(1)_CHECK := $$(or $$(wildcard flow/$(1)/check.tcl),flow/scripts/check_floorplan.tcl)
$$($(1)_BUILD)/floorplan_check.txt: $$($(1)_BUILD)/placed.def $$($(1)_CHECK) flow/$(1)/config.mk
	$$($(1)_FLOW) vars > /dev/null
	CHECK_DEF=$$< CHECK_LEF='$$($(2)_LEF)' CHECK_SETTINGS=$$($(1)_BUILD)/objects/asap7/$(1)/base/vars.tcl \
	openroad -no_splash -exit $$($(1)_CHECK) 2>&1 | tee $$@.new
	mv $$@.new $$@

# Picture of the placed partition
runs/$(1)/placed.png: $$($(1)_BUILD)/placed.def flow/scripts/picture.tcl
	mkdir -p $$(dir $$@)
	PICTURE_DEF=$$< PICTURE_LEF='$$($(2)_LEF)' PICTURE_PNG=$$@ QT_QPA_PLATFORM=offscreen \
	openroad -no_splash -exit flow/scripts/picture.tcl

# Placed netlist, with a copy for the equivalence check
$$($(1)_BUILD)/placed.v: $$($(1)_BUILD)/placed.odb flow/scripts/write_netlist.tcl
	PLACED_ODB=$$< PLACED_NETLIST=$$@.new COMPARED_NETLIST=$$($(1)_BUILD)/compared.v \
	$$(call run-router,flow/scripts/write_netlist.tcl,$$($(1)_BUILD)/netlist.log)
	mv $$@.new $$@

# Equivalence of the placed netlist with the RTL
equiv-$(1): $$($(1)_BUILD)/placed.v
	$$(call run-equivalence,$(1),$$($(2)_RTL),$$($(2)_LIBERTY),$$($(2)_CLOCKS),$$($(1)_BUILD)/compared.v,$$($(1)_BUILD)/reports/stages,$$($(1)_BUILD)/equivalence)

# Constraints, macros and supply of the placed partition
$$($(1)_BUILD)/placed_check.txt: $$($(1)_BUILD)/placed.odb flow/scripts/check_placed.tcl $$($(2)_SDC)
	CHECK_ODB=$$< CHECK_SDC=$$($(2)_SDC) CHECK_LIBERTY='$$($(2)_LIBERTY)' \
	$$(call run-router,flow/scripts/check_placed.tcl,$$@.new)
	mv $$@.new $$@

.PHONY: synth-$(1) floorplan-$(1) place-$(1) equiv-$(1) check-place-$(1)
check-place-$(1): $$($(1)_BUILD)/placed_check.txt
synth-$(1): $$($(1)_BUILD)/synth.v
floorplan-$(1): $$($(1)_RESULTS)/2_floorplan.odb
place-$(1): $$($(1)_BUILD)/placed.def $$($(1)_BUILD)/floorplan_check.txt runs/$(1)/placed.png
endef
