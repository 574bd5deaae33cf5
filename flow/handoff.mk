# Hand-off views

HANDOFF := $(BUILD)/handoff
HANDOFF_LOGS := $(BUILD)/handoff_logs
# Folder of the final layouts to hand off. Given as an absolute path, it matches no rule of the flow, so the
# layouts are taken as they stand instead of being brought up to date first.
HANDOFF_BUILD := $(BUILD)
HANDOFF_LEVELS := lane filter sampler
HANDOFF_PARTITIONS := lane filter
HANDOFF_TOP := sampler
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift

# Cell Liberty of each corner, and the SRAMs' typical view in the lane
HANDOFF_LIBERTY_slow := $(SLOW_LIBERTY)
HANDOFF_LIBERTY_typical := $(subst _SS_,_TT_,$(SLOW_LIBERTY))
HANDOFF_LIBERTY_fast := $(subst _SS_,_FF_,$(SLOW_LIBERTY))
HANDOFF_MACRO_LIBERTY_lane := $(SRAM_LIBERTY)
HANDOFF_TECH_LEF := $(firstword $(CELL_LEF))

# Liberty of a level's final netlist, with the partitions' views of the build: $(call handoff-build-liberty,level,corner)
handoff-build-liberty = $(HANDOFF_LIBERTY_$(2)) $(HANDOFF_MACRO_LIBERTY_$(1)) \
  $(if $(filter $(HANDOFF_TOP),$(1)),$(foreach partition,$(HANDOFF_PARTITIONS),$(HANDOFF_BUILD)/$(partition)/views/$(partition)_$(2).lib))

# Views of the routed top, one session a corner, by the partitions' abstract script. The partitions' final
# views of the same corner stand in for the slow ones that the top's flow reads. The rules are written out here,
# since this file is read before the partition-view macro and the top's flow command are defined.
define top-view
$(BUILD)/sampler/views/sampler_$(1).lib: $(BUILD)/sampler/final.odb flow/sampler/abstract.tcl \
    $(BUILD)/lane/views/lane_$(1).lib $(BUILD)/filter/views/filter_$(1).lib
	rm -f $$@
	$$(sampler_FLOW) CORNER=$(2) CORNERS= run RUN_SCRIPT=$(CURDIR)/flow/sampler/abstract.tcl \
	  RUN_LOG_NAME_STEM=abstract_extracted_$(1) ABSTRACT_CORNER=$(1) ABSTRACT_DB=$(abspath $(BUILD)/sampler/final.odb) \
	  ABSTRACT_PARASITICS=extracted ABSTRACT_DIR=$(abspath $(BUILD)/sampler/views) \
	  ADDITIONAL_LIBS='$(abspath $(BUILD)/lane/views/lane_$(1).lib $(BUILD)/filter/views/filter_$(1).lib)'
	test -s $$@
endef

$(eval $(call top-view,slow,WC))
$(eval $(call top-view,typical,TC))
$(eval $(call top-view,fast,BC))
$(BUILD)/sampler/views/sampler.lef: $(BUILD)/sampler/views/sampler_slow.lib

# Copies of one level's layout, netlist, parasitics and views, and its constraints: $(call handoff-level,level)
define handoff-level
$(HANDOFF)/$(1)/$(1).gds: $(HANDOFF_BUILD)/$(1)/final.gds
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).v: $(HANDOFF_BUILD)/$(1)/final.v
	mkdir -p $$(@D)
	cp $$< $$@

# The routed timing report writes the extracted parasitics beside the final database
$(HANDOFF)/$(1)/$(1).spef: $(HANDOFF_BUILD)/$(1)/final_report.txt
	mkdir -p $$(@D)
	cp $(HANDOFF_BUILD)/$(1)/final.spef $$@

# Every corner's session writes the outline again, so copy it after the last
$(HANDOFF)/$(1)/$(1).lef: $(HANDOFF_BUILD)/$(1)/views/$(1).lef $(HANDOFF_CORNERS:%=$(HANDOFF_BUILD)/$(1)/views/$(1)_%.lib)
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1)_%.lib: $(HANDOFF_BUILD)/$(1)/views/$(1)_%.lib
	mkdir -p $$(@D)
	cp $$< $$@

# Mean clock arrival at the registers of the final layout, at the slow and fast corners
$(HANDOFF_LOGS)/$(1)/arrival_%.txt: $(HANDOFF_BUILD)/$(1)/final.odb $(HANDOFF_BUILD)/$(1)/final_report.txt \
    constraints/$(1).sdc flow/scripts/handoff_arrival.tcl \
    $(if $(filter $(HANDOFF_TOP),$(1)),$(foreach partition,$(HANDOFF_PARTITIONS),$(HANDOFF_BUILD)/$(partition)/views/$(partition)_%.lib))
	mkdir -p $$(@D)
	HANDOFF_CORNER=$$* HANDOFF_LIBERTY='$$(call handoff-build-liberty,$(1),$$*)' HANDOFF_DB=$(HANDOFF_BUILD)/$(1)/final.odb \
	HANDOFF_SDC=constraints/$(1).sdc HANDOFF_SPEF=$(HANDOFF_BUILD)/$(1)/final.spef \
	HANDOFF_PARTITIONS='$(HANDOFF_PARTITIONS)' HANDOFF_ARRIVALS=$$@.new \
	$$(call run-router,flow/scripts/handoff_arrival.tcl,$(HANDOFF_LOGS)/$(1)/arrival_$$*.log)
	mv $$@.new $$@

# Constraints of each mode that read on their own, and a partition's budgets from the top
HANDOFF_SDC_$(1) := $(HANDOFF_MODES:%=$(HANDOFF)/$(1)/$(1)_%.sdc) \
  $(if $(filter $(1),$(HANDOFF_PARTITIONS)),$(HANDOFF)/$(1)/$(1)_budget.sdc)
$$(HANDOFF_SDC_$(1)) &: $(HANDOFF_LOGS)/$(1)/arrival_slow.txt $(HANDOFF_LOGS)/$(1)/arrival_fast.txt \
    constraints/$(1).sdc flow/scripts/handoff_sdc.tcl \
    $(if $(filter $(1),$(HANDOFF_PARTITIONS)),$(HANDOFF)/$(1)/$(1)_budget.csv)
	mkdir -p $(HANDOFF)/$(1)
	HANDOFF_LEVEL=$(1) HANDOFF_SDC=constraints/$(1).sdc HANDOFF_DIR=$(HANDOFF)/$(1) HANDOFF_MODES='$(HANDOFF_MODES)' \
	HANDOFF_LIBERTY='$$(call handoff-build-liberty,$(1),slow)' HANDOFF_DB=$(HANDOFF_BUILD)/$(1)/final.odb \
	HANDOFF_DB_SUM=$$$$(sha256sum $(HANDOFF_BUILD)/$(1)/final.odb | cut -c1-16) HANDOFF_SPEF=$(HANDOFF_BUILD)/$(1)/final.spef \
	HANDOFF_SLOW_ARRIVALS=$(HANDOFF_LOGS)/$(1)/arrival_slow.txt HANDOFF_FAST_ARRIVALS=$(HANDOFF_LOGS)/$(1)/arrival_fast.txt \
	$(if $(filter $(1),$(HANDOFF_PARTITIONS)),HANDOFF_BUDGET_TABLE=$(HANDOFF)/$(1)/$(1)_budget.csv) \
	$$(call run-router,flow/scripts/handoff_sdc.tcl,$(HANDOFF_LOGS)/$(1)/sdc.log)

# A partition's rows of the specification's budget table
$(HANDOFF)/$(1)/$(1)_budget.csv: doc/spec.rst flow/scripts/handoff_budgets.py
	mkdir -p $$(@D)
	python3 flow/scripts/handoff_budgets.py doc/spec.rst $(1) $$@.new
	mv $$@.new $$@
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff-level,$(level))))

HANDOFF_FILES := $(foreach level,$(HANDOFF_LEVELS),\
                   $(foreach suffix,.gds .lef .v .spef $(HANDOFF_CORNERS:%=_%.lib) $(HANDOFF_MODES:%=_%.sdc),\
                     $(HANDOFF)/$(level)/$(level)$(suffix))) \
                 $(foreach partition,$(HANDOFF_PARTITIONS),$(HANDOFF)/$(partition)/$(partition)_budget.sdc \
                   $(HANDOFF)/$(partition)/$(partition)_budget.csv)

# Find a timing arc of a port against a clock in a Liberty file, with awk
liberty-arc = /^ *pin\(/ { inside = index($$0, "pin(\"" port "\")") > 0 } \
  inside && /related_pin/ { related = index($$0, "\"" clock "\"") > 0 } \
  inside && related && index($$0, "timing_type : " type ";") { found = 1 } \
  END { exit !found }

# Every file present and non-empty, and the top's clock pins and port arcs at each corner:
# $(call handoff-check,folder)
HANDOFF_CLOCKS := clk cfg_clk
HANDOFF_ARCS := setup_rising:tex_valid:clk rising_edge:pix_valid:clk setup_rising:reg_req:cfg_clk rising_edge:reg_ack:cfg_clk
define handoff-check
	@for file in $(HANDOFF_FILES:$(HANDOFF)/%=$(1)/%); do \
	  test -s $$file || { echo "$@: FAIL ($$file is missing or empty)"; exit 1; }; \
	  echo "$$(stat -c %s $$file) $$file"; \
	done
	@for corner in $(HANDOFF_CORNERS); do \
	  library=$(1)/sampler/sampler_$$corner.lib; \
	  for clock in $(HANDOFF_CLOCKS); do \
	    grep -q "pin(\"$$clock\")" $$library || { echo "$@: FAIL (no clock pin $$clock in $$library)"; exit 1; }; \
	  done; \
	  for arc in $(HANDOFF_ARCS); do \
	    IFS=: read type port clock <<< "$$arc"; \
	    awk -v port="$$port" -v clock="$$clock" -v type="$$type" '$(liberty-arc)' $$library \
	      || { echo "$@: FAIL (no $$type arc of $$port on $$clock in $$library)"; exit 1; }; \
	  done; \
	done
	@echo "Files and the top's arcs: present"
endef

# Read each view in fresh sessions of the open timer, and each abstract in one of the open database:
# $(call handoff-read,folder,levels,logs,more options)
define handoff-read
	HANDOFF_LIBERTY_slow='$(HANDOFF_LIBERTY_slow)' HANDOFF_LIBERTY_typical='$(HANDOFF_LIBERTY_typical)' \
	HANDOFF_LIBERTY_fast='$(HANDOFF_LIBERTY_fast)' \
	python3 flow/scripts/handoff_read.py --folder $(1) --logs $(3) $(if $(2),--levels $(2)) --modes $(HANDOFF_MODES) \
	  --partitions $(HANDOFF_PARTITIONS) --top $(HANDOFF_TOP) --tech-lef $(HANDOFF_TECH_LEF) --kit $(PLATFORM_DIR) \
	  --macro-liberty $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_MACRO_LIBERTY_$(level):%=$(level)=%)) \
	  --jobs $(NUM_CORES) $(4)
endef

# Views that a chip team takes of each level
.PHONY: handoff handoff-check handoff-fault handoff-budget handoff-budget-fault
handoff: $(HANDOFF_FILES)
	$(call handoff-check,$(HANDOFF))
	$(call handoff-read,$(HANDOFF),$(HANDOFF_LEVELS),$(HANDOFF_LOGS)/read)
	@echo "$@: PASS"

# Check a hand-off folder without building it
HANDOFF_CHECK_DIR ?= $(HANDOFF)
handoff-check:
	$(call handoff-check,$(HANDOFF_CHECK_DIR))
	$(call handoff-read,$(HANDOFF_CHECK_DIR),$(HANDOFF_LEVELS),$(HANDOFF_LOGS)/check)
	@echo "$@: PASS"

# Show that the read check fails on a damaged copy of the lane's views, with each fault named
HANDOFF_DAMAGED := $(HANDOFF_LOGS)/damaged
define handoff-reported
	@grep -qF -- "$(1)" $(HANDOFF_DAMAGED)/read.txt || { echo "$@: FAIL ($(1) not reported)"; exit 1; }
	@echo "Reported: $(1)"
endef
handoff-fault:
	rm -rf $(HANDOFF_DAMAGED)
	mkdir -p $(HANDOFF_DAMAGED)
	cp -r $(HANDOFF)/lane $(HANDOFF_DAMAGED)/lane
	python3 tests/cases/handoff_bad_views.py $(HANDOFF_DAMAGED)/lane
	@echo "Reading the damaged views, which must fail"
	! $(call handoff-read,$(HANDOFF_DAMAGED),lane,$(HANDOFF_DAMAGED)/logs) | tee $(HANDOFF_DAMAGED)/read.txt
	$(call handoff-reported,port 'texel_valid_renamed' not found)
	$(call handoff-reported,incomplete command at end of file)
	$(call handoff-reported,clock 'core_clock' not found)
	$(call handoff-reported,lane.spef)
	$(call handoff-reported,lane_typical.lib is missing)
	@echo "$@: PASS (the damaged views failed the read check)"

# Time a partition's budget SDC from the hand-off against the final netlist and parasitics of a build folder,
# such as a revised layout: make handoff-budget BUDGET_BUILD=build/lane_eco
BUDGET_LEVEL := lane
BUDGET_BUILD := $(HANDOFF_BUILD)/$(BUDGET_LEVEL)
handoff-budget:
	@for file in $(HANDOFF_CHECK_DIR)/$(BUDGET_LEVEL)/$(BUDGET_LEVEL)_budget.sdc $(BUDGET_BUILD)/final.v $(BUDGET_BUILD)/final.spef; do \
	  test -s $$file || { echo "$@: FAIL ($$file is missing or empty)"; exit 1; }; \
	done
	$(call handoff-read,$(HANDOFF_CHECK_DIR),,$(HANDOFF_LOGS)/budget_$(notdir $(BUDGET_BUILD)),--budget $(BUDGET_LEVEL) --database $(BUDGET_BUILD))
	@echo "$@: PASS ($(BUDGET_LEVEL) budget met by $(BUDGET_BUILD))"

# Show that the budget check fails where the texel inputs take 300 ps more outside than the lane was built for
handoff-budget-fault:
	rm -rf $(HANDOFF_LOGS)/budget_damaged
	mkdir -p $(HANDOFF_LOGS)/budget_damaged/$(BUDGET_LEVEL)
	cp $(HANDOFF_CHECK_DIR)/$(BUDGET_LEVEL)/$(BUDGET_LEVEL)_budget.sdc $(HANDOFF_LOGS)/budget_damaged/$(BUDGET_LEVEL)
	python3 tests/cases/handoff_bad_budget.py $(HANDOFF_LOGS)/budget_damaged/$(BUDGET_LEVEL)/$(BUDGET_LEVEL)_budget.sdc
	@echo "Timing the raised budget, which must fail"
	! $(call handoff-read,$(HANDOFF_LOGS)/budget_damaged,,$(HANDOFF_LOGS)/budget_damaged/logs,--budget $(BUDGET_LEVEL) --database $(BUDGET_BUILD)) \
	  | tee $(HANDOFF_LOGS)/budget_damaged/read.txt
	@grep -q "port budget missed" $(HANDOFF_LOGS)/budget_damaged/read.txt || { echo "$@: FAIL (the missed budget was not reported)"; exit 1; }
	@echo "$@: PASS (the raised budget failed the check)"
