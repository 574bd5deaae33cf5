# Hand-off views

HANDOFF := $(BUILD)/handoff
HANDOFF_LEVELS := lane filter sampler
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift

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

# Copies of one level's layout, netlist, parasitics and views: $(call handoff-level,level)
define handoff-level
$(HANDOFF)/$(1)/$(1).gds: $(BUILD)/$(1)/final.gds
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).v: $(BUILD)/$(1)/final.v
	mkdir -p $$(@D)
	cp $$< $$@

# The routed timing report writes the extracted parasitics beside the final database
$(HANDOFF)/$(1)/$(1).spef: $(BUILD)/$(1)/final_report.txt
	mkdir -p $$(@D)
	cp $(BUILD)/$(1)/final.spef $$@

# Every corner's session writes the outline again, so copy it after the last
$(HANDOFF)/$(1)/$(1).lef: $(BUILD)/$(1)/views/$(1).lef $(HANDOFF_CORNERS:%=$(BUILD)/$(1)/views/$(1)_%.lib)
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1)_%.lib: $(BUILD)/$(1)/views/$(1)_%.lib
	mkdir -p $$(@D)
	cp $$< $$@

# Prefix the constraints with the mode they select, so that each copy reads as that mode alone
$(HANDOFF)/$(1)/$(1)_%.sdc: constraints/$(1).sdc
	mkdir -p $$(@D)
	{ echo "# Mode $$*, selected by SIGNOFF_MODE"; echo "set ::env(SIGNOFF_MODE) $$*"; echo; cat $$<; } > $$@.new
	mv $$@.new $$@
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff-level,$(level))))

HANDOFF_FILES := $(foreach level,$(HANDOFF_LEVELS),\
                   $(foreach suffix,.gds .lef .v .spef $(HANDOFF_CORNERS:%=_%.lib) $(HANDOFF_MODES:%=_%.sdc),\
                     $(HANDOFF)/$(level)/$(level)$(suffix)))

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
	@echo "$@: PASS"
endef

# Views that a chip team takes of each level
.PHONY: handoff handoff-check
handoff: $(HANDOFF_FILES)
	$(call handoff-check,$(HANDOFF))

# Check a hand-off folder without building it
HANDOFF_CHECK_DIR ?= $(HANDOFF)
handoff-check:
	$(call handoff-check,$(HANDOFF_CHECK_DIR))
