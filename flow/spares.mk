# Spare cells of the compact lane and the compact top

SPARE_CHECKS := $(BUILD)/checks_spares

# Spare check of a level's final database: $(call spare-check,level,database,folder,rewired spares,settings)
define spare-check
	@mkdir -p $(3)
	@echo "Spare check of $(1) on $(2)"
	@CHECK_ODB=$(2) SPARES_USED='$(4)' $(5) $(call run-router,flow/scripts/check_spares.tcl,$(3)/$(1)_spares.txt) > /dev/null \
	  || { cat $(3)/$(1)_spares.txt; echo "$@: FAIL (spares of $(1))"; exit 1; }
	@grep -E '^(Spare|FAIL)' $(3)/$(1)_spares.txt
endef

.PHONY: spare-check-compact spare-check-fault
spare-check-compact:
	$(call require,$(lane_compact_BUILD)/final.odb $(sampler_compact_BUILD)/final.odb)
	$(call spare-check,lane_compact,$(lane_compact_BUILD)/final.odb,$(SPARE_CHECKS))
	$(call spare-check,sampler_compact,$(sampler_compact_BUILD)/final.odb,$(SPARE_CHECKS))
	@echo "$@: PASS"

# Spare check of the placed compact lane, which CI runs
.PHONY: spare-check-placed
spare-check-placed:
	$(call require,$(lane_compact_BUILD)/placed.odb)
	$(call spare-check,lane_compact_placed,$(lane_compact_BUILD)/placed.odb,$(SPARE_CHECKS))
	@echo "$@: PASS"

# Show that an untied spare input and a missing spare fail the check, on the final or the named database
SPARE_FAULT_ODB ?= $(lane_compact_BUILD)/final.odb
spare-check-fault:
	$(call require,$(SPARE_FAULT_ODB))
	@mkdir -p $(SPARE_CHECKS)/fault
	@GOOD_ODB=$(SPARE_FAULT_ODB) BAD_ODB=$(SPARE_CHECKS)/fault/lane_bad.odb \
	  $(call run-router,tests/cases/spares_bad_untied.tcl,$(SPARE_CHECKS)/fault/damage.log) > /dev/null
	@echo "Spare check of the damaged lane, which must fail"
	@! CHECK_ODB=$(SPARE_CHECKS)/fault/lane_bad.odb $(call run-router,flow/scripts/check_spares.tcl,$(SPARE_CHECKS)/fault/lane_bad_spares.txt) > /dev/null
	@grep -q "FAIL: input A of spare spare_00_nand2_0 is not tied" $(SPARE_CHECKS)/fault/lane_bad_spares.txt \
	  $(call or-fail,the untied input was not caught)
	@grep -q "FAIL: spare spare_01_inv_1 is missing" $(SPARE_CHECKS)/fault/lane_bad_spares.txt \
	  $(call or-fail,the missing spare was not caught)
	@echo "$@: PASS (the damaged spare pool failed the check)"

# The compact hierarchy's own checks include the spare pool
verify-compact: spare-check-compact spare-check-fault

# Pictures of the spare clusters in the placed compact lane and top, and of the spares that the metal-only
# change rewired, with the wires of their nets, around their cluster
define spare-picture
	mkdir -p $(dir $(3))
	PICTURE_DEF=$(1) PICTURE_LEF='$(2)' PICTURE_PNG=$(3).new.png $(4) QT_QPA_PLATFORM=offscreen \
	openroad -no_splash -exit flow/scripts/picture_spares.tcl
	mv $(3).new.png $(3)
endef

runs/lane_compact/spares.png: $(lane_compact_BUILD)/placed.def flow/scripts/picture_spares.tcl
	$(call spare-picture,$<,$(LANE_COMPACT_LEF),$@)

runs/sampler_compact/spares.png: $(sampler_compact_BUILD)/placed.def flow/scripts/picture_spares.tcl
	$(call spare-picture,$<,$(SAMPLER_COMPACT_LEF),$@)

.PHONY: spare-pictures
spare-pictures: runs/lane_compact/spares.png runs/sampler_compact/spares.png
