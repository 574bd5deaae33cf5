# Checks of the built levels beyond sign-off

CHECKS := $(BUILD)/checks
LEVELS := lane filter sampler

# Build levels that stand for the lane and the top, and the prefixes of their settings
LANE_LEVEL ?= lane
FILTER_LEVEL ?= filter
SAMPLER_LEVEL ?= sampler
upper = $(shell echo '$(1)' | tr a-z A-Z)
LANE_PREFIX = $(call upper,$(LANE_LEVEL))
FILTER_PREFIX = $(call upper,$(FILTER_LEVEL))
SAMPLER_PREFIX = $(call upper,$(SAMPLER_LEVEL))

# Each check takes the latest stage whose database exists, unless lane_CHECK_ODB, filter_CHECK_ODB or
# sampler_CHECK_ODB names another
CHECK_STAGES ?= final routed cts placed
latest-stage = $(or $(firstword $(foreach stage,$(CHECK_STAGES),$(if $(wildcard $(BUILD)/$(1)/$(stage).odb),$(stage)))),$(lastword $(CHECK_STAGES)))
lane_CHECK_ODB ?= $(BUILD)/$(LANE_LEVEL)/$(call latest-stage,$(LANE_LEVEL)).odb
filter_CHECK_ODB ?= $(BUILD)/$(FILTER_LEVEL)/$(call latest-stage,$(FILTER_LEVEL)).odb
sampler_CHECK_ODB ?= $(BUILD)/$(SAMPLER_LEVEL)/$(call latest-stage,$(SAMPLER_LEVEL)).odb

define newline


endef

# Fail a recipe line with the target's name: command $(call or-fail,what)
or-fail = || { echo "$@: FAIL ($(1))"; exit 1; }

# Stop when an input is missing: $(call require,files)
define require
	@for file in $(1); do test -s $$file || { echo "$@: FAIL ($$file is missing)"; exit 1; }; done
endef

# Start and end a timed check: $(call start-timer,folder), $(call stop-timer,folder,what)
define start-timer
	@mkdir -p $(1)
	@date +%s > $(1)/start
endef
define stop-timer
	@echo "$(2) in $$(( $$(date +%s) - $$(cat $(1)/start) )) s"
endef

# Netlist of a level's latest database: $(call check-netlist,level,folder)
define check-netlist
	@mkdir -p $(2)
	@echo "Netlist of $(1) from $($(1)_CHECK_ODB)"
	@PLACED_ODB=$($(1)_CHECK_ODB) PLACED_NETLIST=$(2)/$(1).v COMPARED_NETLIST=$(2)/$(1)_compared.v \
	$(call run-router,flow/scripts/write_netlist.tcl,$(2)/$(1)_netlist.log) > /dev/null $(call or-fail,netlist of $(1))
endef

# Cell models of every threshold voltage
$(CHECKS)/cells/cells.f: tests/cell_models.sh
	bash tests/cell_models.sh $(PLATFORM_DIR) $(dir $@) $(call or-fail,cell models)

# Chains and file list of a scan shift simulation: $(call scan-setup,level,netlists,folder,defines)
define scan-setup
	@echo "Tracing the scan chains of $(1)"
	@python3 tests/scan_chains.py --top $(1) --output $(3)/$(1).chains $(2) $(call or-fail,chain trace)
	@{ cat $(CHECKS)/cells/cells.f; echo $(2) | tr ' ' '\n'; echo tb/models/fakeram7_128x64.sv; \
	  echo tests/scan_shift_tb.sv; echo "+define+SCAN_TOP=$(1)"; \
	  echo "+define+SCAN_CHAINS=$$(wc -l < $(3)/$(1).chains)"; \
	  for define in $(4); do echo "+define+$$define"; done; echo "+chains=$(3)/$(1).chains"; } > $(3)/$(1).f
endef

# Scan shift simulation: $(call scan-run,level,folder)
scan-run = $(call run-netlist-simulation,$(2)/$(1).f,scan_shift_tb,1) 2>&1 | tee $(2)/$(1)_simulation.log

# Scan shift of each level
.PHONY: scan-sim scan-sim-lane scan-sim-filter scan-sim-sampler
scan-sim: scan-sim-lane scan-sim-filter scan-sim-sampler

scan-sim-lane scan-sim-filter: scan-sim-%: $(CHECKS)/cells/cells.f
	$(call require,$($*_CHECK_ODB))
	$(call start-timer,$(CHECKS)/scan-$*)
	$(call check-netlist,$*,$(CHECKS)/scan-$*)
	$(call scan-setup,$*,$(CHECKS)/scan-$*/$*.v,$(CHECKS)/scan-$*)
	@echo "Shifting through the chains of $*"
	@$(call scan-run,$*,$(CHECKS)/scan-$*) $(call or-fail,simulation)
	@grep -q "SCAN PASS" $(CHECKS)/scan-$*/$*_simulation.log $(call or-fail,no pass line from the simulation)
	$(call stop-timer,$(CHECKS)/scan-$*,Scan shift of $* from $($*_CHECK_ODB))
	@echo "$@: PASS"

scan-sim-sampler: $(CHECKS)/cells/cells.f
	$(call require,$(foreach level,$(LEVELS),$($(level)_CHECK_ODB)))
	$(call start-timer,$(CHECKS)/scan-sampler)
	$(foreach level,$(LEVELS),$(call check-netlist,$(level),$(CHECKS)/scan-sampler)$(newline))
	$(call scan-setup,sampler,$(foreach level,$(LEVELS),$(CHECKS)/scan-sampler/$(level).v),$(CHECKS)/scan-sampler,SCAN_CONFIG_CLOCK)
	@echo "Shifting through every chain of the sampler"
	@$(call scan-run,sampler,$(CHECKS)/scan-sampler) $(call or-fail,simulation)
	@grep -q "SCAN PASS" $(CHECKS)/scan-sampler/sampler_simulation.log $(call or-fail,no pass line from the simulation)
	$(call stop-timer,$(CHECKS)/scan-sampler,Scan shift of the sampler with its partitions)
	@echo "$@: PASS"

# Show that a clock gate without its test enable stops the lane's chains
.PHONY: scan-sim-fault
scan-sim-fault: $(CHECKS)/cells/cells.f
	$(call require,$(lane_CHECK_ODB))
	$(call check-netlist,lane,$(CHECKS)/scan-fault)
	@python3 tests/cases/scan_bad_gate_enable.py $(CHECKS)/scan-fault/lane.v $(CHECKS)/scan-fault/lane_bad.v
	$(call scan-setup,lane,$(CHECKS)/scan-fault/lane_bad.v,$(CHECKS)/scan-fault)
	@echo "Shifting through the broken lane, which must fail"
	@! $(call scan-run,lane,$(CHECKS)/scan-fault)
	@grep -q "SCAN FAIL" $(CHECKS)/scan-fault/lane_simulation.log $(call or-fail,the broken netlist was not caught)
	@echo "$@: PASS (the broken lane failed the scan shift)"

# Four-state reset simulation of the top RTL
RESET_FILES := $(SAMPLER_RTL) $(filter-out $(SAMPLER_RTL),$(LANE_RTL) $(FILTER_RTL)) $(sort $(wildcard tb/models/*.sv)) tests/reset_tb.sv

.PHONY: reset-sim reset-sim-fault
reset-sim:
	$(call require,$(RESET_FILES) tests/cases/coefficient_table.hex tests/cases/sampler_random.hex)
	$(call start-timer,$(CHECKS)/reset)
	@echo $(RESET_FILES) | tr ' ' '\n' > $(CHECKS)/reset/files.f
	@echo "Simulating the sampler RTL from an unknown state"
	@$(call run-simulation,$(CHECKS)/reset/files.f,reset_tb,1) 2>&1 | tee $(CHECKS)/reset/simulation.log $(call or-fail,simulation)
	@grep -q "RESET PASS" $(CHECKS)/reset/simulation.log $(call or-fail,no pass line from the simulation)
	$(call stop-timer,$(CHECKS)/reset,Reset simulation)
	@echo "$@: PASS"

# Show that a valid bit without reset fails the reset simulation, on a patched copy of the RTL
reset-sim-fault:
	$(call require,$(RESET_FILES) tests/cases/reset_bad_output_valid.patch)
	@rm -rf $(CHECKS)/reset-fault
	@mkdir -p $(CHECKS)/reset-fault
	@cp --parents $(RESET_FILES) tests/cases/coefficient_table.hex tests/cases/sampler_random.hex $(CHECKS)/reset-fault
	@patch -d $(CHECKS)/reset-fault -p1 < tests/cases/reset_bad_output_valid.patch
	@echo $(RESET_FILES) | tr ' ' '\n' > $(CHECKS)/reset-fault/files.f
	@echo "Simulating the patched RTL, which must fail"
	@! (cd $(CHECKS)/reset-fault && $(call run-simulation,files.f,reset_tb,1)) 2>&1 | tee $(CHECKS)/reset-fault/simulation.log
	@grep -q "RESET FAIL" $(CHECKS)/reset-fault/simulation.log $(call or-fail,the broken RTL was not caught)
	@echo "$@: PASS (the broken RTL failed the reset simulation)"

# Size, floorplan and keep-out targets of every level
SLVT_LIMIT := 28
FILTER_ORIENTATION := R0
KEEPOUT_SIZE := $(shell sed -n 's/^export KEEPOUT_SIZE *= *//p' flow/sampler/config.mk)

# Floorplan check of a level on its latest database: $(call floorplan-check,level,build level,prefix,folder)
define floorplan-check
	@echo "Floorplan check of $(1) on $($(1)_CHECK_ODB)"
	@CHECK_ODB=$($(1)_CHECK_ODB) CHECK_DEF=$(4)/$(1).def \
	$(call run-router,flow/scripts/write_check_def.tcl,$(4)/$(1)_def.log) > /dev/null $(call or-fail,layout of $(1))
	@CHECK_DEF=$(4)/$(1).def CHECK_LEF='$($(3)_LEF)' CHECK_SETTINGS=$(call level-settings,$(2)) \
	openroad -no_splash -exit $($(2)_CHECK) 2>&1 | tee $(4)/$(1)_floorplan.txt $(call or-fail,floorplan of $(1))
endef

# Targets of a partition, with the keep-out mapped into it: $(call partition-targets,level,database,folder)
define partition-targets
	TARGET_ODB=$(2) SLVT_LIMIT=$(SLVT_LIMIT) KEEPOUT_IMAGES=$(3)/keepout.txt \
	$(call run-router,flow/scripts/check_targets.tcl,$(3)/$(1)_targets.txt) $(call or-fail,targets of $(1))
endef

.PHONY: targets-check
targets-check: $(foreach level,$(LANE_LEVEL) $(FILTER_LEVEL) $(SAMPLER_LEVEL),$(call level-settings,$(level)))
	$(call require,$(foreach level,$(LEVELS),$($(level)_CHECK_ODB)) $($(SAMPLER_PREFIX)_VIEW_FILES))
	$(call start-timer,$(CHECKS)/targets)
	$(call floorplan-check,lane,$(LANE_LEVEL),$(LANE_PREFIX),$(CHECKS)/targets)
	$(call floorplan-check,filter,$(FILTER_LEVEL),$(FILTER_PREFIX),$(CHECKS)/targets)
	$(call floorplan-check,sampler,$(SAMPLER_LEVEL),$(SAMPLER_PREFIX),$(CHECKS)/targets)
	@TARGET_ODB=$(sampler_CHECK_ODB) SLVT_LIMIT=$(SLVT_LIMIT) KEEPOUT_SIZE=$(KEEPOUT_SIZE) \
	KEEPOUT_IMAGES=$(CHECKS)/targets/keepout.txt FILTER_ORIENTATION=$(FILTER_ORIENTATION) \
	$(call run-router,flow/scripts/check_targets.tcl,$(CHECKS)/targets/sampler_targets.txt) $(call or-fail,targets of sampler)
	$(foreach level,lane filter,@$(call partition-targets,$(level),$($(level)_CHECK_ODB),$(CHECKS)/targets)$(newline))
	$(call stop-timer,$(CHECKS)/targets,Target checks)
	@echo "$@: PASS"

# Show that a lane with too many SLVT cells, and one with a wire under the keep-out, fail the targets
.PHONY: targets-check-fault
targets-check-fault:
	$(call require,$(lane_CHECK_ODB) $(sampler_CHECK_ODB))
	@mkdir -p $(CHECKS)/targets-fault
	@TARGET_ODB=$(sampler_CHECK_ODB) SLVT_LIMIT=$(SLVT_LIMIT) KEEPOUT_SIZE=$(KEEPOUT_SIZE) \
	KEEPOUT_IMAGES=$(CHECKS)/targets-fault/keepout.txt FILTER_ORIENTATION=$(FILTER_ORIENTATION) \
	$(call run-router,flow/scripts/check_targets.tcl,$(CHECKS)/targets-fault/sampler_targets.txt) > /dev/null
	$(foreach fault,slvt keepout,@GOOD_ODB=$(lane_CHECK_ODB) BAD_ODB=$(CHECKS)/targets-fault/lane_$(fault).odb \
	  $(call run-router,tests/cases/targets_bad_$(fault).tcl,$(CHECKS)/targets-fault/$(fault)_damage.log)$(newline))
	@echo "Targets of the lane with too many SLVT cells, which must fail"
	@! $(call partition-targets,lane_slvt,$(CHECKS)/targets-fault/lane_slvt.odb,$(CHECKS)/targets-fault)
	@grep -q "FAIL: SLVT" $(CHECKS)/targets-fault/lane_slvt_targets.txt $(call or-fail,too many SLVT cells not caught)
	@echo "Targets of the lane with a wire under the keep-out, which must fail"
	@! $(call partition-targets,lane_keepout,$(CHECKS)/targets-fault/lane_keepout.odb,$(CHECKS)/targets-fault)
	@grep -q "FAIL: wire of keepout_fault" $(CHECKS)/targets-fault/lane_keepout_targets.txt \
	  $(call or-fail,a wire under the keep-out not caught)
	@echo "$@: PASS (both broken lanes failed the targets)"

# Flat timing across the hierarchy, one session a corner
FAST_LIBERTY := $(subst _SS_,_FF_,$(SLOW_LIBERTY))
FLAT_INSTANCES := u_lane0 u_lane1 u_lane2 u_lane3 u_filter
# Propagate the clocks once every level has its tree. Until then all are ideal, since a partition's tree
# against the top's unbuffered clock nets would show a skew that the top's tree will balance.
FLAT_CLOCKS ?= $(if $(filter placed,$(foreach level,$(LEVELS),$(notdir $(basename $($(level)_CHECK_ODB))))),ideal,propagated)

# Extracted parasitics of a level's stage where they exist, else an estimate from its placement. A final
# database must have its own, since an estimate there would stand in for the extracted figures unseen.
lane_CHECK_SPEF ?= $(wildcard $(lane_CHECK_ODB:.odb=.spef))
filter_CHECK_SPEF ?= $(wildcard $(filter_CHECK_ODB:.odb=.spef))
sampler_CHECK_SPEF ?= $(wildcard $(sampler_CHECK_ODB:.odb=.spef))

# Parasitics of a level: $(call level-parasitics,level,liberty,folder)
define level-parasitics
	@$(if $(and $(filter final.odb,$(notdir $($(1)_CHECK_ODB))),$(if $($(1)_CHECK_SPEF),,missing)),\
	  echo "$@: FAIL (the final database $($(1)_CHECK_ODB) has no extracted parasitics beside it)"; exit 1)
	@$(if $($(1)_CHECK_SPEF),cp $($(1)_CHECK_SPEF) $(3)/$(1).spef,ESTIMATE_LIBERTY='$(2)' ESTIMATE_ODB=$($(1)_CHECK_ODB) \
	  ESTIMATE_SPEF=$(3)/$(1).spef $(call run-router,flow/scripts/estimate_parasitics.tcl,$(3)/$(1)_parasitics.log) > /dev/null) \
	  $(call or-fail,parasitics of $(1))
	@echo "Parasitics of $(1): $(or $($(1)_CHECK_SPEF),estimated from $($(1)_CHECK_ODB))"
endef

# Flat timing session: $(call flat-session,check,corner,liberty,folder,top parasitics,log suffix,mode)
define flat-session
	SIGNOFF_MODE=$(7) FLAT_CHECK=$(1) FLAT_CORNER=$(2) FLAT_JOINT_INPUTS=$(FLAT_JOINT_INPUTS) FLAT_LIBERTY='$(3) $(SRAM_LIBERTY)' FLAT_TOP=sampler \
	FLAT_NETLISTS='$(foreach level,$(LEVELS),$(4)/$(level).v)' FLAT_SDC=$($(SAMPLER_PREFIX)_SDC) FLAT_CLOCKS=$(FLAT_CLOCKS) \
	FLAT_PARASITICS='$(foreach instance,$(FLAT_INSTANCES),$(instance) $(4)/$(patsubst u_%,%,$(instance:u_lane%=u_lane)).spef) top $(5)' \
	$(call run-router,flow/scripts/flat_timing.tcl,$(4)/flat_$(7)_$(2)_$(1)$(6).txt)
endef

# Setup and hold in both modes at both corners, each in a session of its own, with the router's joint-input
# timing off unless FLAT_JOINT_INPUTS is 1
FLAT_JOINT_INPUTS ?= 0
FLAT_MODES := func shift
FLAT_CORNERS := slow fast
FLAT_CHECKS := setup hold
flat-liberty = $(if $(filter slow,$(1)),$(SLOW_LIBERTY),$(FAST_LIBERTY))

# Netlists and parasitics of every level
.PHONY: flat-inputs flat-timing flat-timing-fault
flat-inputs:
	$(call require,$(foreach level,$(LEVELS),$($(level)_CHECK_ODB)) $($(SAMPLER_PREFIX)_VIEW_FILES))
	$(call start-timer,$(CHECKS)/flat)
	$(foreach level,$(LEVELS),$(call check-netlist,$(level),$(CHECKS)/flat)$(newline))
	$(call level-parasitics,lane,$($(LANE_PREFIX)_LIBERTY),$(CHECKS)/flat)
	$(call level-parasitics,filter,$(FILTER_LIBERTY),$(CHECKS)/flat)
	$(call level-parasitics,sampler,$($(SAMPLER_PREFIX)_LIBERTY),$(CHECKS)/flat)

# Run every session before failing, so that each reports, then gather the boundary lines
flat-timing: flat-inputs
	@rm -f $(CHECKS)/flat/*.failed
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(foreach check,$(FLAT_CHECKS),\
	@$(call flat-session,$(check),$(corner),$(call flat-liberty,$(corner)),$(CHECKS)/flat,$(CHECKS)/flat/sampler.spef,,$(mode)) \
	  || touch $(CHECKS)/flat/$(mode)_$(corner)_$(check).failed$(newline))))
	@for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do for check in $(FLAT_CHECKS); do \
	  log=$(CHECKS)/flat/flat_$${mode}_$${corner}_$${check}.txt; \
	  grep -q "^Flat timing: $$check $$mode $$corner \(PASS\|FAIL\)" $$log || touch $(CHECKS)/flat/$${mode}_$${corner}_$${check}.failed; \
	  grep -h -E '^(Boundary|Gate|Worst) ' $$log; \
	done; done; done | tee $(CHECKS)/flat/summary.txt
	$(call stop-timer,$(CHECKS)/flat,Flat timing of $(foreach level,$(LEVELS),$($(level)_CHECK_ODB)) with $(FLAT_CLOCKS) clocks and joint inputs $(FLAT_JOINT_INPUTS))
	@failed=$$(cd $(CHECKS)/flat && ls *.failed 2> /dev/null | sed 's/\.failed//'); \
	if [ -n "$$failed" ]; then echo "$@: FAIL ($$(echo $$failed))"; exit 1; fi
	@echo "$@: PASS"

# Show that the check fails when the top's wiring is far heavier than its estimate
flat-timing-fault: flat-inputs
	@python3 tests/cases/flat_bad_parasitics.py $(CHECKS)/flat/sampler.spef $(CHECKS)/flat/sampler_bad.spef
	@echo "Flat setup with the heavy top wiring, which must fail"
	@! $(call flat-session,setup,slow,$(SLOW_LIBERTY),$(CHECKS)/flat,$(CHECKS)/flat/sampler_bad.spef,_fault,func)
	@grep -q "Flat timing: setup func slow FAIL" $(CHECKS)/flat/flat_func_slow_setup_fault.txt $(call or-fail,the heavy wiring was not caught)
	@echo "$@: PASS (the heavy wiring failed flat timing)"

# Every check and every fault
# Combined IR drop per rail, the top's worst plus the worst partition's, from the sign-off reports
IR_REPORTS := $(foreach level,sampler lane filter,$(BUILD)/signoff/$(level)/report.json)
.PHONY: ir-total ir-total-fault
ir-total:
	$(call require,$(IR_REPORTS))
	python3 tests/check_ir_total.py $(IR_REPORTS) $(call or-fail,combined drop over 3%)
	@echo "$@: PASS"
ir-total-fault:
	! python3 tests/check_ir_total.py tests/cases/ir_bad_report.json $(BUILD)/signoff/lane/report.json $(call or-fail,a drop of 3.08% passed)
	@echo "$@: PASS"

# Full-width matrix result register and flags in the lane's final netlist
RESULT_NETLIST ?= $(BUILD)/lane/final.v
.PHONY: result-register
result-register:
	$(call require,$(RESULT_NETLIST))
	python3 tests/check_result_register.py $(RESULT_NETLIST) $(call or-fail,result register bits missing)
	@echo "$@: PASS"

# Logic cells of each level as placed, for the size target
.PHONY: cell-count
cell-count:
	$(call require,$(foreach level,$(LEVELS),$($(level)_CHECK_ODB)))
	@mkdir -p $(CHECKS)
	$(foreach level,$(LEVELS),@CELLS_ODB=$($(level)_CHECK_ODB) CELLS_LEVEL=$(level) \
	  $(call run-router,flow/scripts/report_cells.tcl,$(CHECKS)/cells_$(level).log) > /dev/null $(call or-fail,cells of $(level))$(newline))
	@grep -h '^Cells ' $(foreach level,$(LEVELS),$(CHECKS)/cells_$(level).log) | tee $(CHECKS)/cells.txt
	@test $$(wc -l < $(CHECKS)/cells.txt) -eq $(words $(LEVELS)) $(call or-fail,a level's count is missing)

.PHONY: verify verify-faults
verify: scan-sim reset-sim targets-check flat-timing ir-total result-register cell-count
verify-faults: scan-sim-fault reset-sim-fault targets-check-fault flat-timing-fault ir-total-fault
