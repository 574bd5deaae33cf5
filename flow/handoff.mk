# Hand-off views

HANDOFF := $(BUILD)/handoff
HANDOFF_LOGS := $(BUILD)/handoff_logs
# Folder of the final layouts to hand off. Given as an absolute path, it matches no rule of the flow, so the
# layouts are taken as they stand instead of being brought up to date first.
HANDOFF_BUILD := $(BUILD)
HANDOFF_SETS := closed revised compact compact_eco grade_1200 grade_1200_eco grade_1200_sync
HANDOFF_LEVELS := lane filter sampler
HANDOFF_PARTITIONS := lane filter
HANDOFF_TOP := sampler
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift

# Build folder of each design: the closed one, the revised one with the lane's ECO, the compact derivative, the
# compact design after its metal-only change, the 1.2 GHz grade, the grade's curve accuracy revision and the
# revision with the lengthened request synchronizer
HANDOFF_FOLDER_closed_lane := lane
HANDOFF_FOLDER_closed_filter := filter
HANDOFF_FOLDER_closed_sampler := sampler
HANDOFF_FOLDER_revised_lane := lane_eco
HANDOFF_FOLDER_revised_filter := filter
HANDOFF_FOLDER_revised_sampler := sampler_eco
HANDOFF_FOLDER_compact_lane := lane_compact
HANDOFF_FOLDER_compact_filter := filter
HANDOFF_FOLDER_compact_sampler := sampler_compact
HANDOFF_FOLDER_compact_eco_lane := lane_compact_eco
HANDOFF_FOLDER_compact_eco_filter := filter
HANDOFF_FOLDER_compact_eco_sampler := sampler_compact_eco
HANDOFF_FOLDER_grade_1200_lane := lane_1200
HANDOFF_FOLDER_grade_1200_filter := filter_1200
HANDOFF_FOLDER_grade_1200_sampler := sampler_1200
HANDOFF_FOLDER_grade_1200_eco_lane := lane_1200_eco
HANDOFF_FOLDER_grade_1200_eco_filter := filter_1200
HANDOFF_FOLDER_grade_1200_eco_sampler := sampler_1200_eco
HANDOFF_FOLDER_grade_1200_sync_lane := lane_1200_eco
HANDOFF_FOLDER_grade_1200_sync_filter := filter_1200
HANDOFF_FOLDER_grade_1200_sync_sampler := sampler_1200_sync
handoff-source = $(HANDOFF_BUILD)/$(HANDOFF_FOLDER_$(1)_$(2))
handoff-constraints = constraints/$(if $(filter grade_1200 grade_1200_eco grade_1200_sync,$(1)),$(2)_1200,$(if $(filter revised_lane compact_lane compact_eco_lane,$(1)_$(2)),lane_eco,$(2))).sdc

# Section of the specification that holds a set's partition budgets
handoff-budget-section = $(if $(filter grade_1200 grade_1200_eco grade_1200_sync,$(1)),Partition budgets at 833 ps,Partition budgets)

# Cell Liberty of each corner, and the SRAMs' typical view in the lane
HANDOFF_LIBERTY_slow := $(SLOW_LIBERTY)
HANDOFF_LIBERTY_typical := $(subst _SS_,_TT_,$(SLOW_LIBERTY))
HANDOFF_LIBERTY_fast := $(subst _SS_,_FF_,$(SLOW_LIBERTY))
HANDOFF_MACRO_LIBERTY_lane := $(SRAM_LIBERTY)
HANDOFF_TECH_LEF := $(firstword $(CELL_LEF))

# Partition views of one set's top at one corner: $(call handoff-partition-views,set,corner)
handoff-partition-views = $(foreach partition,$(HANDOFF_PARTITIONS),\
                            $(call handoff-source,$(1),$(partition))/views/$(partition)_$(2).lib)

# Liberty of a design's final netlist, with its partitions' views: $(call handoff-build-liberty,set,level,corner)
handoff-build-liberty = $(HANDOFF_LIBERTY_$(3)) $(HANDOFF_MACRO_LIBERTY_$(2)) \
  $(if $(filter $(HANDOFF_TOP),$(2)),$(call handoff-partition-views,$(1),$(3)))

# Timing view and outline of a final layout at one corner, by the partitions' view rule in the flow named:
# $(call handoff-view,design,corner,folder,flow,prerequisites)
handoff-view = $(call partition-view,$(1),$(call view-corner,$(2)),$(call view-flow-corner,$(2)),$(3)/final.odb,extracted,$(3)/views,$(4),$(5))

# Views of a routed top, which read the partitions' final views of the same corner in place of the slow ones
# that the top's flow reads, and the partitions' hand-off abstracts, through which the top's abstract shows
# their shapes in the keep-out: $(call top-view,corner,top folder,lane folder,flow)
top-view = $(call handoff-view,sampler,$(1),$(2),$(4),\
  $(3)/views/lane_$(call view-corner,$(1)).lib $(HANDOFF_BUILD)/filter/views/filter_$(call view-corner,$(1)).lib \
  $(3)/views/lane_handoff.lef $(HANDOFF_BUILD)/filter/views/filter_handoff.lef $(VIEW_INPUTS) constraints/sampler.sdc)
$(foreach corner,$(VIEW_CORNERS),\
  $(eval $(call top-view,$(corner),$(HANDOFF_BUILD)/sampler,$(HANDOFF_BUILD)/lane,sampler))\
  $(eval $(call top-view,$(corner),$(HANDOFF_BUILD)/sampler_eco,$(HANDOFF_BUILD)/lane_eco,sampler_eco))\
  $(eval $(call top-view,$(corner),$(HANDOFF_BUILD)/sampler_compact,$(HANDOFF_BUILD)/lane_compact,sampler_compact))\
  $(eval $(call top-view,$(corner),$(HANDOFF_BUILD)/sampler_compact_eco,$(HANDOFF_BUILD)/lane_compact_eco,sampler_compact_eco))\
  $(eval $(call handoff-view,sampler,$(corner),$(HANDOFF_BUILD)/sampler_1200,sampler_1200,\
    $(foreach partition,lane filter,$(HANDOFF_BUILD)/$(partition)_1200/views/$(partition)_$(call view-corner,$(corner)).lib \
      $(HANDOFF_BUILD)/$(partition)_1200/views/$(partition)_handoff.lef) \
    $(VIEW_INPUTS) constraints/sampler_1200.sdc))\
  $(eval $(call handoff-view,sampler,$(corner),$(HANDOFF_BUILD)/sampler_1200_eco,sampler_1200_eco,\
    $(foreach partition,lane_1200_eco/views/lane filter_1200/views/filter,$(HANDOFF_BUILD)/$(partition)_$(call view-corner,$(corner)).lib \
      $(HANDOFF_BUILD)/$(partition)_handoff.lef) \
    $(VIEW_INPUTS) constraints/sampler_1200.sdc))\
  $(eval $(call handoff-view,sampler,$(corner),$(HANDOFF_BUILD)/sampler_1200_sync,sampler_1200_sync,\
    $(foreach partition,lane_1200_eco/views/lane filter_1200/views/filter,$(HANDOFF_BUILD)/$(partition)_$(call view-corner,$(corner)).lib \
      $(HANDOFF_BUILD)/$(partition)_handoff.lef) \
    $(VIEW_INPUTS) constraints/sampler_1200.sdc)))

# Partition views of layouts taken as they stand, made from the final database where one is missing or older.
# The flow's own rules cover the build folder. The compact lane's copy of the closed lane's constraints is
# only written where it is missing.
ifneq ($(HANDOFF_BUILD),$(BUILD))
$(foreach corner,$(VIEW_CORNERS),\
  $(eval $(call handoff-view,lane,$(corner),$(HANDOFF_BUILD)/lane,lane,))\
  $(eval $(call handoff-view,filter,$(corner),$(HANDOFF_BUILD)/filter,filter,))\
  $(eval $(call handoff-view,lane,$(corner),$(HANDOFF_BUILD)/lane_eco,lane_eco,))\
  $(eval $(call handoff-view,lane,$(corner),$(HANDOFF_BUILD)/lane_compact,lane_compact,$(HANDOFF_BUILD)/lane_compact/views/lane.sdc))\
  $(eval $(call handoff-view,lane,$(corner),$(HANDOFF_BUILD)/lane_compact_eco,lane_compact_eco,$(HANDOFF_BUILD)/lane_compact_eco/views/lane.sdc))\
  $(eval $(call handoff-view,lane,$(corner),$(HANDOFF_BUILD)/lane_1200,lane_1200,))\
  $(eval $(call handoff-view,filter,$(corner),$(HANDOFF_BUILD)/filter_1200,filter_1200,))\
  $(eval $(call handoff-view,lane,$(corner),$(HANDOFF_BUILD)/lane_1200_eco,lane_1200_eco,)))
$(HANDOFF_BUILD)/lane_compact/views/lane.sdc $(HANDOFF_BUILD)/lane_compact_eco/views/lane.sdc:
	mkdir -p $(@D)
	cp constraints/lane.sdc $@.new
	mv $@.new $@
endif

# Copy a file whole into the hand-off
define handoff-copy
	mkdir -p $(@D)
	cp $< $@.new
	mv $@.new $@
endef

# Copies of one design's database, layout, netlist, parasitics, outline and views, and its constraints:
# $(call handoff-level,set,level)
define handoff-level
$(HANDOFF)/$(1)/$(2)/$(2).odb: $(call handoff-source,$(1),$(2))/final.odb
	$$(handoff-copy)

$(HANDOFF)/$(1)/$(2)/$(2).gds: $(call handoff-source,$(1),$(2))/final.gds
	$$(handoff-copy)

$(HANDOFF)/$(1)/$(2)/$(2).v: $(call handoff-source,$(1),$(2))/final.v
	$$(handoff-copy)

$(HANDOFF)/$(1)/$(2)/$(2).spef: $(call handoff-source,$(1),$(2))/final.spef
	$$(handoff-copy)

$(HANDOFF)/$(1)/$(2)/$(2).lef: $(call handoff-source,$(1),$(2))/views/$(2)_handoff.lef
	$$(handoff-copy)

$(HANDOFF)/$(1)/$(2)/$(2)_%.lib: $(call handoff-source,$(1),$(2))/views/$(2)_%.lib
	$$(handoff-copy)

# Mean clock arrival at the registers of the final layout, at the slow and fast corners
$(HANDOFF_LOGS)/$(1)/$(2)/arrival_%.txt: $(call handoff-source,$(1),$(2))/final.odb \
    $(call handoff-source,$(1),$(2))/final.spef $(call handoff-constraints,$(1),$(2)) constraints/$(2).sdc \
    flow/scripts/handoff_arrival.tcl \
    $(if $(filter $(HANDOFF_TOP),$(2)),$(call handoff-partition-views,$(1),%))
	mkdir -p $$(@D)
	HANDOFF_CORNER=$$* HANDOFF_LIBERTY='$$(call handoff-build-liberty,$(1),$(2),$$*)' \
	HANDOFF_DB=$(call handoff-source,$(1),$(2))/final.odb HANDOFF_SDC=$(call handoff-constraints,$(1),$(2)) \
	HANDOFF_SPEF=$(call handoff-source,$(1),$(2))/final.spef HANDOFF_PARTITIONS='$(HANDOFF_PARTITIONS)' \
	HANDOFF_ARRIVALS=$$@.new $$(call run-router,flow/scripts/handoff_arrival.tcl,$(HANDOFF_LOGS)/$(1)/$(2)/arrival_$$*.log)
	mv $$@.new $$@

# Constraints of each mode that read on their own, and a partition's budgets from the top
HANDOFF_SDC_$(1)_$(2) := $(HANDOFF_MODES:%=$(HANDOFF)/$(1)/$(2)/$(2)_%.sdc) \
  $(if $(filter $(2),$(HANDOFF_PARTITIONS)),$(HANDOFF)/$(1)/$(2)/$(2)_budget.sdc)
$$(HANDOFF_SDC_$(1)_$(2)) &: $(HANDOFF_LOGS)/$(1)/$(2)/arrival_slow.txt $(HANDOFF_LOGS)/$(1)/$(2)/arrival_fast.txt \
    $(call handoff-constraints,$(1),$(2)) constraints/$(2).sdc flow/scripts/handoff_sdc.tcl \
    $(call handoff-source,$(1),$(2))/final.odb $(if $(filter $(HANDOFF_TOP),$(2)),$(call handoff-partition-views,$(1),slow)) \
    $(if $(filter $(2),$(HANDOFF_PARTITIONS)),$(HANDOFF)/$(1)/$(2)/$(2)_budget.csv)
	mkdir -p $(HANDOFF)/$(1)/$(2)
	HANDOFF_LEVEL=$(2) HANDOFF_SDC=$(call handoff-constraints,$(1),$(2)) HANDOFF_DIR=$(HANDOFF)/$(1)/$(2) \
	HANDOFF_MODES='$(HANDOFF_MODES)' HANDOFF_LIBERTY='$$(call handoff-build-liberty,$(1),$(2),slow)' \
	HANDOFF_DB=$(call handoff-source,$(1),$(2))/final.odb \
	HANDOFF_DB_SUM=$$$$(sha256sum $(call handoff-source,$(1),$(2))/final.odb | cut -c1-16) \
	HANDOFF_SPEF=$(call handoff-source,$(1),$(2))/final.spef \
	HANDOFF_SLOW_ARRIVALS=$(HANDOFF_LOGS)/$(1)/$(2)/arrival_slow.txt HANDOFF_FAST_ARRIVALS=$(HANDOFF_LOGS)/$(1)/$(2)/arrival_fast.txt \
	$(if $(filter $(2),$(HANDOFF_PARTITIONS)),HANDOFF_BUDGET_TABLE=$(HANDOFF)/$(1)/$(2)/$(2)_budget.csv) \
	$$(call run-router,flow/scripts/handoff_sdc.tcl,$(HANDOFF_LOGS)/$(1)/$(2)/sdc.log)

# A partition's rows of the specification's budget table
$(HANDOFF)/$(1)/$(2)/$(2)_budget.csv: doc/spec.rst flow/scripts/handoff_budgets.py
	mkdir -p $$(@D)
	python3 flow/scripts/handoff_budgets.py --section '$(call handoff-budget-section,$(1))' doc/spec.rst $(2) $$@.new
	mv $$@.new $$@
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff-level,closed,$(level))))
$(foreach level,lane sampler,$(eval $(call handoff-level,revised,$(level))))
$(foreach level,lane sampler,$(eval $(call handoff-level,compact,$(level))))
$(foreach level,lane sampler,$(eval $(call handoff-level,compact_eco,$(level))))
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff-level,grade_1200,$(level))))
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff-level,grade_1200_eco,$(level))))
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff-level,grade_1200_sync,$(level))))

# The coefficient table that software loads into the revised grade, whose segment map differs
HANDOFF_TABLES := $(HANDOFF)/grade_1200_eco/sampler/coefficient_table.hex $(HANDOFF)/grade_1200_sync/sampler/coefficient_table.hex
$(HANDOFF_TABLES): tests/cases/curve_map_table.hex
	$(handoff-copy)

# The revised and compact designs carry the closed filter
$(HANDOFF)/revised/filter/%: $(HANDOFF)/closed/filter/%
	$(handoff-copy)

$(HANDOFF)/compact/filter/%: $(HANDOFF)/closed/filter/%
	$(handoff-copy)

$(HANDOFF)/compact_eco/filter/%: $(HANDOFF)/closed/filter/%
	$(handoff-copy)

# Files of a set, below its folder
HANDOFF_SET_FILES := $(foreach level,$(HANDOFF_LEVELS),\
                       $(foreach suffix,.odb .gds .lef .v .spef $(HANDOFF_CORNERS:%=_%.lib) $(HANDOFF_MODES:%=_%.sdc),\
                         $(level)/$(level)$(suffix))) \
                     $(foreach partition,$(HANDOFF_PARTITIONS),$(partition)/$(partition)_budget.sdc \
                       $(partition)/$(partition)_budget.csv)
HANDOFF_FILES := $(foreach set,$(HANDOFF_SETS),$(HANDOFF_SET_FILES:%=$(HANDOFF)/$(set)/%)) $(HANDOFF_TABLES)

# Find a timing arc of a port against a clock in a Liberty file, with awk
liberty-arc = /^ *pin\(/ { inside = index($$0, "pin(\"" port "\")") > 0 } \
  inside && /related_pin/ { related = index($$0, "\"" clock "\"") > 0 } \
  inside && related && index($$0, "timing_type : " type ";") { found = 1 } \
  END { exit !found }

# Every file present and non-empty, and the top's clock pins and port arcs at each corner:
# $(call handoff-check,set folders)
HANDOFF_CLOCKS := clk cfg_clk
HANDOFF_ARCS := setup_rising:tex_valid:clk rising_edge:pix_valid:clk setup_rising:reg_req:cfg_clk rising_edge:reg_ack:cfg_clk
define handoff-check
	@for folder in $(1); do \
	  for file in $(HANDOFF_SET_FILES:%=$$folder/%); do \
	    test -s $$file || { echo "$@: FAIL ($$file is missing or empty)"; exit 1; }; \
	    echo "$$(stat -c %s $$file) $$file"; \
	  done; \
	  for corner in $(HANDOFF_CORNERS); do \
	    library=$$folder/sampler/sampler_$$corner.lib; \
	    for clock in $(HANDOFF_CLOCKS); do \
	      grep -q "pin(\"$$clock\")" $$library || { echo "$@: FAIL (no clock pin $$clock in $$library)"; exit 1; }; \
	    done; \
	    for arc in $(HANDOFF_ARCS); do \
	      IFS=: read type port clock <<< "$$arc"; \
	      awk -v port="$$port" -v clock="$$clock" -v type="$$type" '$(liberty-arc)' $$library \
	        || { echo "$@: FAIL (no $$type arc of $$port on $$clock in $$library)"; exit 1; }; \
	    done; \
	  done; \
	  echo "Files and the top's arcs of $$folder: present"; \
	done
endef

# Keep-out of each set's top abstract against the specification's rule and the sensor tracks that the
# integration notes give for the set, with a log of each: $(call handoff-keepout,folder of the sets,log folder)
HANDOFF_KEEPOUT_SCRIPT := flow/scripts/handoff_keepout.py
HANDOFF_NOTES := doc/integration.rst
HANDOFF_SITE_LEF := $(word 2,$(CELL_LEF))
HANDOFF_TRACKS := $(PLATFORM_DIR)/openRoad/make_tracks.tcl
handoff-keepout-command = python3 $(HANDOFF_KEEPOUT_SCRIPT) --abstract $(1) --macro $(HANDOFF_TOP) --design $(2) \
  --notes $(or $(3),$(HANDOFF_NOTES)) --tech-lef $(HANDOFF_TECH_LEF) --site-lef $(HANDOFF_SITE_LEF) --site asap7sc7p5t \
  --tracks $(HANDOFF_TRACKS) --keepout-size $(KEEPOUT_SIZE)
define handoff-keepout
	@mkdir -p $(2)
	@status=0; \
	for set in $(HANDOFF_SETS); do \
	  $(call handoff-keepout-command,$(1)/$$set/$(HANDOFF_TOP)/$(HANDOFF_TOP).lef,$$set) > $(2)/$$set.txt 2>&1 || status=1; \
	  cat $(2)/$$set.txt; \
	done; \
	exit $$status
endef

# The keep-out check on small cases: an abstract with the keep-out open passes, and the outline view and a
# stated track across a supply strap fail, each with its message
KEEPOUT_CASES := tests/cases/keepout_open.lef tests/cases/keepout_outline.lef tests/cases/keepout_notes.rst
KEEPOUT_CASE_LOGS := $(BUILD)/keepout_cases
.PHONY: handoff-keepout-cases
handoff-keepout-cases: $(HANDOFF_KEEPOUT_SCRIPT) $(KEEPOUT_CASES)
	mkdir -p $(KEEPOUT_CASE_LOGS)
	$(call handoff-keepout-command,tests/cases/keepout_open.lef,case_open,tests/cases/keepout_notes.rst) \
	  > $(KEEPOUT_CASE_LOGS)/open.txt; status=$$?; cat $(KEEPOUT_CASE_LOGS)/open.txt; exit $$status
	grep -q '^Stated sensor tracks x = 12.048 to 13.008 um: 16 of 16 free across the block$$' $(KEEPOUT_CASE_LOGS)/open.txt
	! $(call handoff-keepout-command,tests/cases/keepout_outline.lef,case_open,tests/cases/keepout_notes.rst) \
	  > $(KEEPOUT_CASE_LOGS)/outline.txt; cat $(KEEPOUT_CASE_LOGS)/outline.txt
	grep -q '^FAIL: obstruction on M1 at 0.000 0.000 64.800 32.400 overlaps the keep-out$$' $(KEEPOUT_CASE_LOGS)/outline.txt
	grep -q '^FAIL: one M7 obstruction, 0.000 0.000 64.800 32.400, covers the whole keep-out$$' $(KEEPOUT_CASE_LOGS)/outline.txt
	! $(call handoff-keepout-command,tests/cases/keepout_open.lef,case_strap,tests/cases/keepout_notes.rst) \
	  > $(KEEPOUT_CASE_LOGS)/strap.txt; cat $(KEEPOUT_CASE_LOGS)/strap.txt
	grep -q '^FAIL: stated sensor track x = 19.984 um is not free across the block on M7$$' $(KEEPOUT_CASE_LOGS)/strap.txt
	! $(call handoff-keepout-command,tests/cases/keepout_open.lef,case_missing,tests/cases/keepout_notes.rst) \
	  > $(KEEPOUT_CASE_LOGS)/missing.txt; cat $(KEEPOUT_CASE_LOGS)/missing.txt
	grep -q '^FAIL: the integration notes give no sensor tracks for case_missing$$' $(KEEPOUT_CASE_LOGS)/missing.txt
	@echo "$@: PASS (the open case passed, and the outline view, a track across a strap and a missing row failed)"

# Pictures of the tops' hand-off abstracts around the keep-out, one for each outline:
# make abstract-pictures (the klayout module comes from PYTHON_EXE)
ABSTRACT_PICTURE_SETS := closed:sampler compact:sampler_compact grade_1200_sync:sampler_1200_sync
ABSTRACT_PICTURES := $(foreach pair,$(ABSTRACT_PICTURE_SETS),runs/$(lastword $(subst :, ,$(pair)))/abstract.png)
.PHONY: abstract-pictures
abstract-pictures: $(ABSTRACT_PICTURES)
$(foreach pair,$(ABSTRACT_PICTURE_SETS),$(eval \
runs/$(lastword $(subst :, ,$(pair)))/abstract.png: $(HANDOFF)/$(firstword $(subst :, ,$(pair)))/$(HANDOFF_TOP)/$(HANDOFF_TOP).lef \
    flow/scripts/picture_abstract.py $(HANDOFF_KEEPOUT_SCRIPT) $(HANDOFF_NOTES) ; \
	QT_QPA_PLATFORM=offscreen $$(PYTHON_EXE) flow/scripts/picture_abstract.py --abstract $$< --macro $(HANDOFF_TOP) \
	  --design $(firstword $(subst :, ,$(pair))) --notes $(HANDOFF_NOTES) --tech-lef $(HANDOFF_TECH_LEF) \
	  --site-lef $(HANDOFF_SITE_LEF) --site asap7sc7p5t --keepout-size $$(KEEPOUT_SIZE) --output $$@))

# Read each view in fresh sessions of the open timer, each abstract in one of the open database, each
# database in one of the router and each GDS in one of the layout viewer:
# $(call handoff-read,folder,levels,logs,more options)
HANDOFF_READ_SCRIPTS := $(addprefix flow/scripts/handoff_,read.py read.tcl lef.tcl db.tcl gds.py)
define handoff-read
	HANDOFF_LIBERTY_slow='$(HANDOFF_LIBERTY_slow)' HANDOFF_LIBERTY_typical='$(HANDOFF_LIBERTY_typical)' \
	HANDOFF_LIBERTY_fast='$(HANDOFF_LIBERTY_fast)' \
	python3 flow/scripts/handoff_read.py --folder $(1) --logs $(3) $(if $(2),--levels $(2)) --modes $(HANDOFF_MODES) \
	  --partitions $(HANDOFF_PARTITIONS) --top $(HANDOFF_TOP) --tech-lef $(HANDOFF_TECH_LEF) --kit $(PLATFORM_DIR) \
	  --macro-liberty $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_MACRO_LIBERTY_$(level):%=$(level)=%)) \
	  --router $(FLOW_ROUTER) --jobs $(NUM_CORES) $(4)
endef

# Time a partition's budget SDC from a set against the final netlist and parasitics of a build folder:
# $(call handoff-budget-run,set folder,partition,build folder,logs)
define handoff-budget-run
	@for file in $(1)/$(2)/$(2)_budget.sdc $(3)/final.v $(3)/final.spef; do \
	  test -s $$file || { echo "$@: FAIL ($$file is missing or empty)"; exit 1; }; \
	done
	$(call handoff-read,$(1),,$(4),--budget $(2) --database $(3))
	@echo "Budget SDC of $(2) from $(1), timed against $(3): PASS"
endef

# Views that a chip team takes of each design. The closed lane's budgets, which the top was built for, are
# timed against every lane at 941 ps, and the grade's against both lanes at 833 ps.
HANDOFF_BUDGET_FOLDERS := $(addprefix $(HANDOFF_BUILD)/,lane lane_eco lane_compact lane_compact_eco lane_1200 lane_1200_eco)
.PHONY: handoff handoff-check handoff-fault handoff-budget handoff-budget-fault
handoff: $(HANDOFF_FILES) $(HANDOFF_READ_SCRIPTS) $(HANDOFF_BUDGET_FOLDERS:%=%/final.v) $(HANDOFF_BUDGET_FOLDERS:%=%/final.spef)
	$(call handoff-check,$(HANDOFF_SETS:%=$(HANDOFF)/%))
	$(call handoff-keepout,$(HANDOFF),$(HANDOFF_LOGS)/keepout)
	$(call handoff-read,$(HANDOFF)/closed,$(HANDOFF_LEVELS),$(HANDOFF_LOGS)/read/closed)
	$(call handoff-read,$(HANDOFF)/revised,$(HANDOFF_LEVELS),$(HANDOFF_LOGS)/read/revised)
	$(call handoff-read,$(HANDOFF)/compact,$(HANDOFF_LEVELS),$(HANDOFF_LOGS)/read/compact)
	$(call handoff-read,$(HANDOFF)/compact_eco,$(HANDOFF_LEVELS),$(HANDOFF_LOGS)/read/compact_eco)
	$(call handoff-read,$(HANDOFF)/grade_1200,$(HANDOFF_LEVELS),$(HANDOFF_LOGS)/read/grade_1200)
	$(call handoff-read,$(HANDOFF)/grade_1200_eco,$(HANDOFF_LEVELS),$(HANDOFF_LOGS)/read/grade_1200_eco)
	$(call handoff-read,$(HANDOFF)/grade_1200_sync,$(HANDOFF_LEVELS),$(HANDOFF_LOGS)/read/grade_1200_sync)
	cmp $(HANDOFF)/grade_1200_eco/sampler/coefficient_table.hex $(ACCURACY_TABLE)
	cmp $(HANDOFF)/grade_1200_sync/sampler/coefficient_table.hex $(ACCURACY_TABLE)
	$(call handoff-budget-run,$(HANDOFF)/closed,lane,$(HANDOFF_BUILD)/lane,$(HANDOFF_LOGS)/budget/closed_lane)
	$(call handoff-budget-run,$(HANDOFF)/closed,lane,$(HANDOFF_BUILD)/lane_eco,$(HANDOFF_LOGS)/budget/closed_lane_eco)
	$(call handoff-budget-run,$(HANDOFF)/closed,lane,$(HANDOFF_BUILD)/lane_compact,$(HANDOFF_LOGS)/budget/closed_lane_compact)
	$(call handoff-budget-run,$(HANDOFF)/closed,lane,$(HANDOFF_BUILD)/lane_compact_eco,$(HANDOFF_LOGS)/budget/closed_lane_compact_eco)
	$(call handoff-budget-run,$(HANDOFF)/revised,lane,$(HANDOFF_BUILD)/lane_eco,$(HANDOFF_LOGS)/budget/revised_lane_eco)
	$(call handoff-budget-run,$(HANDOFF)/compact,lane,$(HANDOFF_BUILD)/lane_compact,$(HANDOFF_LOGS)/budget/compact_lane_compact)
	$(call handoff-budget-run,$(HANDOFF)/compact_eco,lane,$(HANDOFF_BUILD)/lane_compact_eco,$(HANDOFF_LOGS)/budget/compact_eco_lane_compact_eco)
	$(call handoff-budget-run,$(HANDOFF)/grade_1200,lane,$(HANDOFF_BUILD)/lane_1200,$(HANDOFF_LOGS)/budget/grade_1200_lane_1200)
	$(call handoff-budget-run,$(HANDOFF)/grade_1200,filter,$(HANDOFF_BUILD)/filter_1200,$(HANDOFF_LOGS)/budget/grade_1200_filter_1200)
	$(call handoff-budget-run,$(HANDOFF)/grade_1200,lane,$(HANDOFF_BUILD)/lane_1200_eco,$(HANDOFF_LOGS)/budget/grade_1200_lane_1200_eco)
	$(call handoff-budget-run,$(HANDOFF)/grade_1200_eco,lane,$(HANDOFF_BUILD)/lane_1200_eco,$(HANDOFF_LOGS)/budget/grade_1200_eco_lane_1200_eco)
	$(call handoff-budget-run,$(HANDOFF)/grade_1200_sync,lane,$(HANDOFF_BUILD)/lane_1200_eco,$(HANDOFF_LOGS)/budget/grade_1200_sync_lane_1200_eco)
	@echo "$@: PASS"

# Check a hand-off folder without building it
HANDOFF_CHECK_DIR ?= $(HANDOFF)
handoff-check: $(HANDOFF_READ_SCRIPTS) $(HANDOFF_KEEPOUT_SCRIPT)
	$(call handoff-check,$(HANDOFF_SETS:%=$(HANDOFF_CHECK_DIR)/%))
	$(call handoff-keepout,$(HANDOFF_CHECK_DIR),$(HANDOFF_LOGS)/check/keepout)
	@for set in $(HANDOFF_SETS); do \
	  $(call handoff-read,$(HANDOFF_CHECK_DIR)/$$set,$(HANDOFF_LEVELS),$(HANDOFF_LOGS)/check/$$set) || exit 1; \
	done
	@echo "$@: PASS"

# Show that the read check fails on a damaged copy of the closed lane's views, with each fault named, and on
# a top whose GDS carries the other lane, that the constraints generator stops on a bound it cannot lift, and
# that the keep-out check fails on the closed top's outline view, which blocks the whole outline
HANDOFF_DAMAGED := $(HANDOFF_LOGS)/damaged
define handoff-reported
	@grep -qF -- "$(1)" $(HANDOFF_DAMAGED)/$(2) || { echo "$@: FAIL ($(1) not reported)"; exit 1; }
	@echo "Reported: $(1)"
endef
handoff-fault: $(filter $(HANDOFF)/closed/% $(HANDOFF)/revised/lane/%,$(HANDOFF_FILES)) $(HANDOFF_READ_SCRIPTS) \
               $(HANDOFF_LOGS)/closed/lane/arrival_slow.txt $(HANDOFF_LOGS)/closed/lane/arrival_fast.txt \
               $(call handoff-source,closed,lane)/final.odb flow/scripts/handoff_sdc.tcl \
               tests/cases/handoff_bad_views.py tests/cases/handoff_bad_unset.sdc \
               $(HANDOFF_BUILD)/sampler/views/sampler.lef $(HANDOFF_KEEPOUT_SCRIPT)
	rm -rf $(HANDOFF_DAMAGED)
	mkdir -p $(HANDOFF_DAMAGED)/mixed
	cp -r $(HANDOFF)/closed/lane $(HANDOFF_DAMAGED)/lane
	python3 tests/cases/handoff_bad_views.py $(HANDOFF_DAMAGED)/lane
	@echo "Reading the damaged views, which must fail"
	! $(call handoff-read,$(HANDOFF_DAMAGED),lane,$(HANDOFF_DAMAGED)/logs) | tee $(HANDOFF_DAMAGED)/read.txt
	$(call handoff-reported,port 'texel_valid_renamed' not found,read.txt)
	$(call handoff-reported,incomplete command at end of file,read.txt)
	$(call handoff-reported,clock 'core_clock' not found,read.txt)
	$(call handoff-reported,lane.spef,read.txt)
	$(call handoff-reported,lane_typical.lib is missing,read.txt)
	$(call handoff-reported,FAIL lane database,read.txt)
	$(call handoff-reported,FAIL lane gds,read.txt)
	ln -s $(abspath $(HANDOFF)/closed/sampler) $(abspath $(HANDOFF)/closed/filter) $(HANDOFF_DAMAGED)/mixed/
	ln -s $(abspath $(HANDOFF)/revised/lane) $(HANDOFF_DAMAGED)/mixed/lane
	@echo "Reading the closed top's GDS against the revised lane, which must fail"
	! $(call handoff-read,$(HANDOFF_DAMAGED)/mixed,sampler,$(HANDOFF_DAMAGED)/mixed_logs,--kinds gds) \
	  | tee $(HANDOFF_DAMAGED)/mixed.txt
	$(call handoff-reported,cell lane has,mixed.txt)
	@echo "Writing constraints that lift a bound the lane never sets, which must fail"
	! HANDOFF_LEVEL=lane HANDOFF_SDC=tests/cases/handoff_bad_unset.sdc HANDOFF_DIR=$(HANDOFF_DAMAGED) HANDOFF_MODES=func \
	  HANDOFF_LIBERTY='$(call handoff-build-liberty,closed,lane,slow)' HANDOFF_DB=$(call handoff-source,closed,lane)/final.odb \
	  HANDOFF_DB_SUM=none HANDOFF_SPEF=$(call handoff-source,closed,lane)/final.spef \
	  HANDOFF_SLOW_ARRIVALS=$(HANDOFF_LOGS)/closed/lane/arrival_slow.txt HANDOFF_FAST_ARRIVALS=$(HANDOFF_LOGS)/closed/lane/arrival_fast.txt \
	  $(call run-router,flow/scripts/handoff_sdc.tcl,$(HANDOFF_DAMAGED)/unset.txt)
	$(call handoff-reported,no such exception,unset.txt)
	@echo "Checking the closed top's outline view against the keep-out, which must fail"
	! $(call handoff-keepout-command,$(HANDOFF_BUILD)/sampler/views/sampler.lef,closed) | tee $(HANDOFF_DAMAGED)/keepout.txt
	$(call handoff-reported,FAIL: obstruction on M1 at 0.000 0.000,keepout.txt)
	$(call handoff-reported,covers the whole keep-out,keepout.txt)
	@echo "$@: PASS (the damaged views failed the read check, and the outline view the keep-out check)"

# Time a partition's budget SDC from a set of the hand-off against the final netlist and parasitics of a build
# folder, such as a revised layout: make handoff-budget BUDGET_BUILD=build/lane_eco
BUDGET_SET := closed
BUDGET_LEVEL := lane
BUDGET_BUILD := $(HANDOFF_BUILD)/$(BUDGET_LEVEL)
handoff-budget: $(HANDOFF_READ_SCRIPTS)
	$(call handoff-budget-run,$(HANDOFF_CHECK_DIR)/$(BUDGET_SET),$(BUDGET_LEVEL),$(BUDGET_BUILD),$(HANDOFF_LOGS)/budget/$(BUDGET_SET)_$(notdir $(BUDGET_BUILD)))

# Show that the budget check fails where the texel inputs take 300 ps more outside than the lane was built for
handoff-budget-fault: $(HANDOFF_READ_SCRIPTS) tests/cases/handoff_bad_budget.py
	rm -rf $(HANDOFF_LOGS)/budget_damaged
	mkdir -p $(HANDOFF_LOGS)/budget_damaged/$(BUDGET_LEVEL)
	cp $(HANDOFF_CHECK_DIR)/$(BUDGET_SET)/$(BUDGET_LEVEL)/$(BUDGET_LEVEL)_budget.sdc $(HANDOFF_LOGS)/budget_damaged/$(BUDGET_LEVEL)
	python3 tests/cases/handoff_bad_budget.py $(HANDOFF_LOGS)/budget_damaged/$(BUDGET_LEVEL)/$(BUDGET_LEVEL)_budget.sdc
	@echo "Timing the raised budget, which must fail"
	! $(call handoff-read,$(HANDOFF_LOGS)/budget_damaged,,$(HANDOFF_LOGS)/budget_damaged/logs,--budget $(BUDGET_LEVEL) --database $(BUDGET_BUILD)) \
	  | tee $(HANDOFF_LOGS)/budget_damaged/read.txt
	@grep -q "port budget missed" $(HANDOFF_LOGS)/budget_damaged/read.txt || { echo "$@: FAIL (the missed budget was not reported)"; exit 1; }
	@echo "$@: PASS (the raised budget failed the check)"
