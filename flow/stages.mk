# Flow stages

# Write a stamp whose content is the hash of the files and settings, and
# touch it only when that hash changes: $(call content-stamp,stamp,files,settings). The hash goes to a file of
# the shell's own, so that two builds that share a stamp, as CI's parallel groups do, never take each other's.
define content-stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); printf '%s\n' '$(3)'; } | sha256sum > $(1).new.$$$$$$$$; \
	if cmp -s $(1).new.$$$$$$$$ $(1); then rm -f $(1).new.$$$$$$$$; else mv -f $(1).new.$$$$$$$$ $(1); echo "Inputs of $(1) changed"; fi
endef

.PHONY: FORCE
FORCE:

# Scripts that a Tcl script sources from its own folder or one beside it: $(call tcl-sources,script)
tcl-sources = $(addprefix $(dir $(1)),$(shell sed -n 's/.*\[file dirname \[info script\]\] \([^]]*\)\].*/\1/p' $(1)))

# Flow settings of a level, which its floorplan checks source: $(call level-settings,level)
level-settings = $(BUILD)/$(1)/objects/asap7/$(1)/base/vars.tcl

# Timing view of a level at one corner, and with the slow corner its outline, in a session of its own in the
# flow named (the design's own by default). The session's stamp stands for its run. It writes each view under
# a temporary name and replaces the view only where the content changed, so that a view rebuilt alike does
# not make the levels that read it rebuild. A missing view runs the session again, and one that is newer than
# the database and every other input (the script in VIEW_INPUTS, the constraints) is kept as it stands.
# Liberty files among the inputs are read beside the cells, as a top reads its partitions' views.
# $(call partition-view,design,corner,flow corner,database,parasitics,folder,flow,inputs)
VIEW_CORNERS := slow:WC typical:TC fast:BC
view-corner = $(word 1,$(subst :, ,$(1)))
view-flow-corner = $(word 2,$(subst :, ,$(1)))
partition-view-files = $(2)/$(1)_$(3).lib $(if $(filter slow,$(3)),$(2)/$(1).lef $(2)/$(1)_handoff.lef)
VIEW_INPUTS := flow/sampler/abstract.tcl flow/scripts/open_abstract.tcl
views-newer = ( for view in $(1); do test -s $$view && test -z "$$(find $(2) -newer $$view)" || exit 1; done )
partition-view = $(call partition-view-rules,$(strip $(1)),$(strip $(2)),$(strip $(3)),$(strip $(4)),$(strip $(5)),$(strip $(6)),$(strip $(7)),$(strip $(8)))
define partition-view-rules
$(6)/$(1)_$(2).stamp: $(4) $(8) \
    $$(if $$(filter-out $$(wildcard $(call partition-view-files,$(1),$(6),$(2))),$(call partition-view-files,$(1),$(6),$(2))),FORCE)
	rm -f $$@
	$$(call views-newer,$(call partition-view-files,$(1),$(6),$(2)),$(4) $(8)) || \
	$$($(or $(7),$(1))_FLOW) WORK_HOME=$(abspath $(6)/..) CORNER=$(3) CORNERS= run \
	  RUN_SCRIPT=$(CURDIR)/flow/sampler/abstract.tcl RUN_LOG_NAME_STEM=abstract_$(5)_$(2) \
	  ABSTRACT_CORNER=$(2) ABSTRACT_DB=$(abspath $(4)) ABSTRACT_PARASITICS=$(5) ABSTRACT_DIR=$(abspath $(6)) \
	  ABSTRACT_LEF=$(if $(filter slow,$(2)),1,0) $(if $(filter %.lib,$(8)),ADDITIONAL_LIBS='$(abspath $(filter %.lib,$(8)))') \
	  ABSTRACT_PARTITION_LEFS='$(abspath $(filter %_handoff.lef,$(8)))'
	test -s $(6)/$(1)_$(2).lib $(if $(filter slow,$(2)),&& test -s $(6)/$(1).lef && test -s $(6)/$(1)_handoff.lef)
	touch $$@

$(call partition-view-files,$(1),$(6),$(2)): $(6)/$(1)_$(2).stamp ;
endef

# Extracted parasitics of a routed database, in a session of its own that alone writes them:
# $(call extract-parasitics,database,parasitics)
define extract-parasitics
	EXTRACT_ODB=$(1) EXTRACT_SPEF=$(2).new FLOW_HOME=$(FLOW_HOME) $(call run-router,flow/scripts/extract_parasitics.tcl,$(2).log)
	mv $(2).new $(2)
endef

# Router report at one corner, in a session of its own:
# $(call run-corner-report,script,database,constraints,parasitics,corner,liberty,log)
define run-corner-report
	REPORT_ODB=$(2) REPORT_SDC=$(3) REPORT_PARASITICS=$(4) REPORT_CORNER=$(5) REPORT_LIBERTY='$(6)' FLOW_HOME=$(FLOW_HOME) \
	REPORT_SPEF=$(7).spef \
	$(call run-router,flow/scripts/$(1).tcl,$(7))
endef

# Stages of one partition: $(call partition-stages,name,prefix of its settings)
# The settings are PREFIX_RTL, _SDC, _LIBERTY, _FAST_LIBERTY, _LEF and _CLOCKS; PREFIX_TOP names the module
# where it differs from the level's name, PREFIX_SDC_SOURCES the files that the SDC sources from its own
# folder, PREFIX_SCRIPTS the scripts shared from another level's folder, and PREFIX_CHECK the floorplan check.
# The flow runs its steps in order, since a step's side files have no rule of their own, so its make
# gets one job even where the levels are built side by side.
define partition-stages
$(1)_BUILD := $(BUILD)/$(1)
$(1)_RESULTS := $(abspath $(BUILD))/$(1)/results/asap7/$(1)/base
$(1)_FLOW = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(abspath $(BUILD)/$(1)) \
	PROJECT_ROOT=$(CURDIR) OPENROAD_EXE=$(FLOW_ROUTER) NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE_CELLS)' SYNTH_NETLIST_FILES=$(abspath $(BUILD)/$(1)/synth.v) \
	-o $$($(1)_RESULTS)/1_2_yosys.v -o $$($(1)_RESULTS)/1_2_yosys.sdc

# Other levels' views among the cells, which a top's sessions read at both corners
$(1)_VIEWS := $$(filter $(BUILD)/%,$$($(2)_LIBERTY) $$($(2)_FAST_LIBERTY) $$($(2)_LEF))

# Synthesis
$(2)_SYNTH_LIBERTY ?= $$($(2)_LIBERTY)
$(2)_SYNTH_LEF ?= $$($(2)_LEF)
$$($(1)_BUILD)/synth.stamp: FORCE
	$$(call content-stamp,$$@,$$($(2)_RTL) $$($(2)_SDC) $$($(2)_SDC_SOURCES) tools/synth.tcl,$(SYNTHESIS_VERSION) $$($(2)_SYNTH_LIBERTY) $$($(2)_SYNTH_LEF) $(DONT_USE_CELLS))

$$($(1)_BUILD)/synth.v: $$($(1)_BUILD)/synth.stamp $$(filter $(BUILD)/%,$$($(2)_SYNTH_LIBERTY) $$($(2)_SYNTH_LEF))
	$$(call run-synthesis,$$(or $$($(2)_TOP),$(1)),$$($(2)_RTL),$$($(2)_SDC),$$($(2)_SYNTH_LIBERTY),$$($(2)_SYNTH_LEF),$$@,$$($(1)_BUILD)/reports)

# Floorplan, SRAMs, taps, scan flops and power grid
$$($(1)_BUILD)/floorplan.stamp: $$($(1)_BUILD)/synth.v FORCE
	$$(call content-stamp,$$@,$$($(1)_BUILD)/synth.v $$($(2)_SDC) $$($(2)_SDC_SOURCES) flow/$(1)/config.mk $$(wildcard flow/$(1)/*.tcl) $$($(2)_SCRIPTS) flow/scripts/scan_swap.tcl flow/scripts/scan_cells.tcl,$(ROUTER_VERSION) $(FLOW_HOME) $(DONT_USE_CELLS))

$$($(1)_RESULTS)/2_floorplan.odb: $$($(1)_BUILD)/floorplan.stamp $$($(1)_BUILD)/synth.v $$($(1)_VIEWS)
	rm -rf $$($(1)_RESULTS) $$($(1)_BUILD)/logs $$($(1)_BUILD)/reports/asap7
	mkdir -p $$($(1)_RESULTS)
	cp $$($(1)_BUILD)/synth.v $$($(1)_RESULTS)/1_2_yosys.v
	cp $$($(2)_SDC) $$($(1)_RESULTS)/1_2_yosys.sdc
	$$(if $$($(2)_SDC_SOURCES),cp $$($(2)_SDC_SOURCES) $$($(1)_RESULTS)/)
	$$($(1)_FLOW) $$@ $$($(1)_RESULTS)/2_floorplan.sdc

# Global placement with scan stitching, then optional detailed placement
$$($(1)_BUILD)/place.stamp: $$($(1)_BUILD)/floorplan.stamp FORCE
	$$(call content-stamp,$$@,$$($(1)_BUILD)/floorplan.stamp flow/scripts/scan_stitch.tcl,$(PLACE_DETAIL) $(PLACE_REPAIR))

$$($(1)_BUILD)/placed.odb: $$($(1)_BUILD)/place.stamp $$($(1)_RESULTS)/2_floorplan.odb $$($(1)_VIEWS)
	rm -f $$($(1)_RESULTS)/3_*
	$$($(1)_FLOW) -o $$($(1)_RESULTS)/2_floorplan.odb -o $$($(1)_RESULTS)/2_floorplan.sdc \
	  $$($(1)_RESULTS)/$(PLACE_LAST_STEP).odb
	cp $$($(1)_RESULTS)/$(PLACE_LAST_STEP).odb $$@.new
	mv $$@.new $$@

# Timing, utilization and DEF of the placed partition
$$($(1)_BUILD)/placed.def: $$($(1)_BUILD)/placed.odb flow/scripts/report_placement.tcl $$($(2)_SDC) $$($(1)_VIEWS)
	PLACED_ODB=$$< PLACED_DEF=$$@.new DESIGN_SDC=$$($(2)_SDC) \
	PLACE_LOG=$$($(1)_BUILD)/logs/asap7/$(1)/base/3_3_place_gp.log \
	SLOW_LIBERTY='$$($(2)_LIBERTY)' \
	$$(call run-router,flow/scripts/report_placement.tcl,$$($(1)_BUILD)/place_report.txt)
	mv $$@.new $$@

# Flow settings, written afresh in a folder of their own and moved in, since the flow appends to a settings
# file that exists. The folder's name is put back where the settings name the objects folder.
$(1)_SETTINGS := $$(call level-settings,$(1))
$$($(1)_SETTINGS): flow/$(1)/config.mk
	rm -rf $$@.folder
	$$($(1)_FLOW) OBJECTS_DIR=$$(abspath $$@.folder) vars > /dev/null
	sed 's|$$(abspath $$@.folder)|$$(abspath $$(@D))|g' $$@.folder/vars.tcl > $$@.new
	rm -rf $$@.folder
	mv $$@.new $$@

# Floorplan and scan targets of the placed partition
$(1)_CHECK := $$(or $$($(2)_CHECK),$$(wildcard flow/$(1)/check.tcl),flow/scripts/check_floorplan.tcl)
$$($(1)_BUILD)/floorplan_check.txt: $$($(1)_BUILD)/placed.def $$($(1)_CHECK) $$(call tcl-sources,$$($(1)_CHECK)) \
                                    $$($(1)_SETTINGS) $$($(1)_VIEWS)
	CHECK_DEF=$$< CHECK_LEF='$$($(2)_LEF)' CHECK_SETTINGS=$$($(1)_SETTINGS) \
	openroad -no_splash -exit $$($(1)_CHECK) 2>&1 | tee $$@.new
	mv $$@.new $$@

# Picture of the placed partition
runs/$(1)/placed.png: $$($(1)_BUILD)/placed.def flow/scripts/picture.tcl $$($(1)_VIEWS)
	mkdir -p $$(dir $$@)
	PICTURE_DEF=$$< PICTURE_LEF='$$($(2)_LEF)' PICTURE_PNG=$$@.new.png QT_QPA_PLATFORM=offscreen \
	openroad -no_splash -exit flow/scripts/picture.tcl
	mv $$@.new.png $$@

# Placed netlist, with a copy for the equivalence check
$$($(1)_BUILD)/placed.v: $$($(1)_BUILD)/placed.odb flow/scripts/write_netlist.tcl
	PLACED_ODB=$$< PLACED_NETLIST=$$@.new COMPARED_NETLIST=$$($(1)_BUILD)/compared.v \
	$$(call run-router,flow/scripts/write_netlist.tcl,$$($(1)_BUILD)/netlist.log)
	mv $$@.new $$@

# Equivalence of the placed netlist with the RTL
equiv-$(1): $$($(1)_BUILD)/placed.v $$($(1)_VIEWS)
	$$(call run-equivalence,$$(or $$($(2)_TOP),$(1)),$$($(2)_RTL),$$($(2)_LIBERTY),$$($(2)_CLOCKS),$$($(1)_BUILD)/compared.v,$$($(1)_BUILD)/reports/stages,$$($(1)_BUILD)/equivalence)

# Constraints, macros and supply of the placed partition
$$($(1)_BUILD)/placed_check.txt: $$($(1)_BUILD)/placed.odb flow/scripts/check_placed.tcl $$($(2)_SDC) $$($(1)_VIEWS)
	CHECK_ODB=$$< CHECK_SDC=$$($(2)_SDC) CHECK_LIBERTY='$$($(2)_LIBERTY)' \
	$$(call run-router,flow/scripts/check_placed.tcl,$$@.new)
	mv $$@.new $$@

.PHONY: synth-$(1) floorplan-$(1) place-$(1) equiv-$(1) check-place-$(1)
check-place-$(1): $$($(1)_BUILD)/placed_check.txt
synth-$(1): $$($(1)_BUILD)/synth.v
floorplan-$(1): $$($(1)_RESULTS)/2_floorplan.odb
place-$(1): $$($(1)_BUILD)/placed.def $$($(1)_BUILD)/floorplan_check.txt runs/$(1)/placed.png

# Clock tree, with setup and hold repair behind it at both corners
$$($(1)_BUILD)/cts.stamp: $$($(1)_BUILD)/place.stamp FORCE
	$$(call content-stamp,$$@,$$($(1)_BUILD)/place.stamp flow/scripts/clock_tree_prepare.tcl flow/scripts/clock_tree_repair.tcl,$(CLOCK_GATE_COPY_OPTION))

$$($(1)_RESULTS)/4_cts.odb: $$($(1)_BUILD)/cts.stamp $$($(1)_BUILD)/placed.odb $$($(1)_VIEWS)
	rm -f $$($(1)_RESULTS)/4_* $$($(1)_RESULTS)/5_* $$($(1)_RESULTS)/6_*
	cp $$($(1)_BUILD)/placed.odb $$($(1)_RESULTS)/3_place.odb
	cp $$($(1)_RESULTS)/2_floorplan.sdc $$($(1)_RESULTS)/3_place.sdc
	$$($(1)_FLOW) do-4_1_cts do-4_cts

# Insertion delay and skew of the tree at the slow and fast corners
$$($(1)_BUILD)/clock_tree.txt: $$($(1)_RESULTS)/4_cts.odb flow/scripts/report_clock_tree.tcl $$($(2)_SDC) $$($(1)_VIEWS)
	$$(call run-corner-report,report_clock_tree,$$<,$$($(2)_SDC),placement,SS,$$($(2)_LIBERTY),$$@.SS)
	$$(call run-corner-report,report_clock_tree,$$<,$$($(2)_SDC),placement,FF,$$($(2)_FAST_LIBERTY),$$@.FF)
	grep -h '^Arrival' $$@.SS $$@.FF > $$@.new
	mv $$@.new $$@

# Global route with repair on its parasitics, which stops on overflow
$$($(1)_RESULTS)/5_1_grt.odb: $$($(1)_RESULTS)/4_cts.odb $$($(1)_VIEWS)
	rm -f $$($(1)_RESULTS)/5_* $$($(1)_RESULTS)/6_*
	$$($(1)_FLOW) do-5_1_grt

# Overflow and worst slack of the global route, to be read before detailed routing
$$($(1)_BUILD)/global_route.txt: $$($(1)_RESULTS)/5_1_grt.odb
	grep -h -E '^Total |FLW-0009' $$($(1)_BUILD)/logs/asap7/$(1)/base/5_1_grt.log > $$@.new
	mv $$@.new $$@
	cat $$@

# Detailed route and filler cells
$$($(1)_RESULTS)/5_route.odb: $$($(1)_RESULTS)/5_1_grt.odb $$($(1)_BUILD)/global_route.txt $$($(1)_VIEWS)
	rm -f $$($(1)_RESULTS)/5_2_* $$($(1)_RESULTS)/5_3_* $$($(1)_RESULTS)/5_route.* $$($(1)_RESULTS)/6_*
	$$($(1)_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Final database, DEF, netlist and GDS
$$($(1)_BUILD)/final.odb $$($(1)_BUILD)/final.def $$($(1)_BUILD)/final.v $$($(1)_BUILD)/final.gds &: $$($(1)_RESULTS)/5_route.odb \
    $$($(1)_VIEWS)
	rm -f $$($(1)_RESULTS)/6_*
	$$($(1)_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	$$(foreach suffix,odb def v gds,cp $$($(1)_RESULTS)/6_final.$$(suffix) $$($(1)_BUILD)/final.$$(suffix).new$$(newline))
	$$(foreach suffix,odb def v gds,mv $$($(1)_BUILD)/final.$$(suffix).new $$($(1)_BUILD)/final.$$(suffix)$$(newline))

# Extracted parasitics beside the final database
$$($(1)_BUILD)/final.spef: $$($(1)_BUILD)/final.odb flow/scripts/extract_parasitics.tcl
	$$(call extract-parasitics,$$<,$$@)

# Routed timing with the extracted parasitics, one session a corner, with the overflow and the router's markers
$$($(1)_BUILD)/final_report.txt: $$($(1)_BUILD)/final.odb $$($(1)_BUILD)/final.spef flow/scripts/report_timing.tcl \
                                 flow/scripts/report_clock_tree.tcl $$($(2)_SDC) $$($(1)_VIEWS)
	REPORT_ROUTE_LOG=$$($(1)_BUILD)/logs/asap7/$(1)/base/5_1_grt.log REPORT_DETAIL_LOG=$$($(1)_BUILD)/logs/asap7/$(1)/base/5_2_route.log \
	$$(call run-corner-report,report_timing,$$<,$$($(2)_SDC),extracted,SS,$$($(2)_LIBERTY),$$($(1)_BUILD)/final_timing.SS)
	$$(call run-corner-report,report_timing,$$<,$$($(2)_SDC),extracted,FF,$$($(2)_FAST_LIBERTY),$$($(1)_BUILD)/final_timing.FF)
	$$(call run-corner-report,report_clock_tree,$$<,$$($(2)_SDC),extracted,SS,$$($(2)_LIBERTY),$$($(1)_BUILD)/final_tree.SS)
	$$(call run-corner-report,report_clock_tree,$$<,$$($(2)_SDC),extracted,FF,$$($(2)_FAST_LIBERTY),$$($(1)_BUILD)/final_tree.FF)
	grep -h -E '^(Overflow|Router|Setup|Hold|Worst|Index|Arrival)[ :]' $$($(1)_BUILD)/final_timing.SS $$($(1)_BUILD)/final_timing.FF \
	  $$($(1)_BUILD)/final_tree.SS $$($(1)_BUILD)/final_tree.FF > $$@.new
	mv $$@.new $$@
	cat $$@

# Picture of the routed partition
runs/$(1)/routed.png: $$($(1)_BUILD)/final.def flow/scripts/picture.tcl $$($(1)_VIEWS)
	mkdir -p $$(dir $$@)
	PICTURE_DEF=$$< PICTURE_LEF='$$($(2)_LEF)' PICTURE_PNG=$$@.new.png QT_QPA_PLATFORM=offscreen \
	openroad -no_splash -exit flow/scripts/picture.tcl
	mv $$@.new.png $$@

.PHONY: cts-$(1) global-route-$(1) route-$(1) final-$(1)
cts-$(1): $$($(1)_BUILD)/clock_tree.txt
global-route-$(1): $$($(1)_BUILD)/global_route.txt
route-$(1): $$($(1)_RESULTS)/5_route.odb
final-$(1): $$($(1)_BUILD)/clock_tree.txt $$($(1)_BUILD)/final_report.txt runs/$(1)/routed.png
endef
