# Conversion lane partition

LANE_RTL := rtl/sampler_pkg.sv rtl/clock_gate.sv rtl/coefficient_ram.sv $(sort $(wildcard rtl/lane*.sv))
LANE_SDC := constraints/lane.sdc
LANE_LIBERTY := $(SLOW_LIBERTY) $(SRAM_LIBERTY)
LANE_FAST_LIBERTY := $(FAST_LIBERTY) $(SRAM_LIBERTY)
LANE_LEF := $(CELL_LEF) $(SRAM_LEF)
LANE_CLOCKS := clk

$(eval $(call partition-stages,lane,LANE))

all: place-lane final-lane

# Hold the placement to the placed check
place-lane: check-place-lane

# Run the placed check on a damaged input, which it must fail with the named fault:
# $(call placed-fault,case,fault,database,constraints)
LANE_FAULTS := $(lane_BUILD)/faults
define placed-fault
	@echo "Fault $(1): the placed check must fail with $(2)"
	GOOD_ODB=$(lane_BUILD)/placed.odb GOOD_SDC=$(LANE_SDC) BAD_ODB=$(LANE_FAULTS)/$(1).odb BAD_SDC=$(LANE_FAULTS)/$(1).sdc \
	$(call run-router,tests/cases/lane_bad_$(1).tcl,$(LANE_FAULTS)/$(1)_damage.log)
	! CHECK_ODB=$(3) CHECK_SDC=$(4) CHECK_LIBERTY='$(LANE_LIBERTY)' \
	$(call run-router,flow/scripts/check_placed.tcl,$(LANE_FAULTS)/$(1)_check.log)
	grep "FAIL: $(2)" $(LANE_FAULTS)/$(1)_check.log
	@echo "Fault $(1): caught"
endef

.PHONY: check-faults-lane
check-faults-lane: check-place-lane $(lane_BUILD)/placed.odb $(LANE_SDC) flow/scripts/check_placed.tcl \
                   $(foreach fault,sdc_name sdc_delay macro supply_grid supply_pin,tests/cases/lane_bad_$(fault).tcl)
	mkdir -p $(LANE_FAULTS)
	$(call placed-fault,sdc_name,unmatched constraint,$(lane_BUILD)/placed.odb,$(LANE_FAULTS)/sdc_name.sdc)
	$(call placed-fault,sdc_delay,unconstrained,$(lane_BUILD)/placed.odb,$(LANE_FAULTS)/sdc_delay.sdc)
	$(call placed-fault,macro,macro,$(LANE_FAULTS)/macro.odb,$(LANE_SDC))
	$(call placed-fault,supply_grid,supply grid,$(LANE_FAULTS)/supply_grid.odb,$(LANE_SDC))
	$(call placed-fault,supply_pin,supply pins,$(LANE_FAULTS)/supply_pin.odb,$(LANE_SDC))

# Run the floorplan check on a DEF of a placed lane with a cell in the blocked corner, an SRAM turned away,
# a pin on the wrong edge and a cut chain, which it must fail: $(call floorplan-fault,level,prefix)
define floorplan-fault
.PHONY: check-floorplan-fault-$(1)
check-floorplan-fault-$(1): $$($(1)_BUILD)/floorplan_check.txt $$($(1)_SETTINGS) tests/cases/lane_bad_floorplan.tcl
	mkdir -p $$($(1)_BUILD)/faults
	GOOD_DEF=$$($(1)_BUILD)/placed.def BAD_DEF=$$($(1)_BUILD)/faults/floorplan.def CHECK_LEF='$$($(2)_LEF)' \
	openroad -no_splash -exit tests/cases/lane_bad_floorplan.tcl > $$($(1)_BUILD)/faults/floorplan_damage.log 2>&1
	! CHECK_DEF=$$($(1)_BUILD)/faults/floorplan.def CHECK_LEF='$$($(2)_LEF)' CHECK_SETTINGS=$$($(1)_SETTINGS) \
	  openroad -no_splash -exit $$($(1)_CHECK) > $$($(1)_BUILD)/faults/floorplan_check.log 2>&1
	grep "FAIL: " $$($(1)_BUILD)/faults/floorplan_check.log
	grep -q "Floorplan check: [0-9]* failed" $$($(1)_BUILD)/faults/floorplan_check.log
	@echo "$$@: PASS (the damaged floorplan failed its check)"
endef

$(eval $(call floorplan-fault,lane,LANE))
