# Register port timing of the request synchronizer's stage counts, over every phase of cfg_clk against clk

REGISTER_TIMING := $(BUILD)/register_timing
REGISTER_TIMING_BENCH := tests/register_timing_tb.sv
REGISTER_TIMING_PHASES := 416
REGISTER_TIMING_RTL = $(SAMPLER_RTL) $(filter-out $(SAMPLER_RTL),$(LANE_RTL) $(FILTER_RTL))
REGISTER_TIMING_FAULT_STAGES := 8

# File list of a source copy's cell models, its RTL and the bench: $(call register-timing-files,source,folder)
define register-timing-files
	mkdir -p $(2)
	{ ls $(1)/tb/models/*.sv; echo $(addprefix $(1)/,$(REGISTER_TIMING_RTL)) $(REGISTER_TIMING_BENCH) | tr ' ' '\n'; } \
	  > $(2)/files.f
endef

# One sweep into the folder's run.log: $(call register-timing-run,folder,copy)
define register-timing-run
	$(call run-bench,$(1)/files.f,register_timing_tb,1,+phases=$(REGISTER_TIMING_PHASES) +copy=$(2)) > $(1)/run.log 2>&1
endef

# Sweep the three-stage copy and the released two-stage copy, and print both tables. Both copies are made
# beforehand, by sync-source and accuracy-source.
.PHONY: register-timing register-timing-fault
register-timing:
	$(call require,$(SYNC_SOURCE)/rtl/sampler_config.sv $(ACCURACY_SOURCE)/rtl/sampler_config.sv $(REGISTER_TIMING_BENCH))
	$(call register-timing-files,$(SYNC_SOURCE),$(REGISTER_TIMING)/stages_3)
	$(call register-timing-files,$(ACCURACY_SOURCE),$(REGISTER_TIMING)/stages_2)
	status=0; \
	for run in stages_3:$(SYNC_SOURCE) stages_2:$(ACCURACY_SOURCE); do \
	  folder=$(REGISTER_TIMING)/$${run%%:*}; copy=$${run#*:}; \
	  echo "Sweeping $$copy over $(REGISTER_TIMING_PHASES) phases"; \
	  $(call register-timing-run,$$folder,$$copy) || status=1; \
	  sed -n '/^Register port timing/,$$p' $$folder/run.log; \
	  grep -q '^REGISTER TIMING PASS' $$folder/run.log || { grep -m 10 -E '^(ERROR|FATAL)' $$folder/run.log; \
	    echo "$$copy: FAIL, see $$folder/run.log"; status=1; }; \
	done; \
	exit $$status
	@echo "$@: PASS"

# The three-stage copy with the request synchronizer lengthened until a read takes c+5 must fail the sweep
REGISTER_TIMING_FAULT := $(REGISTER_TIMING)/fault
REGISTER_TIMING_FAULT_CONFIG := $(REGISTER_TIMING_FAULT)/rtl/sampler_config.sv
register-timing-fault:
	$(call require,$(SYNC_SOURCE)/rtl/sampler_config.sv $(REGISTER_TIMING_BENCH))
	rm -rf $(REGISTER_TIMING_FAULT)
	mkdir -p $(dir $(REGISTER_TIMING_FAULT_CONFIG))
	sed 's/^\( *localparam int REQUEST_STAGES = \)3;/\1$(REGISTER_TIMING_FAULT_STAGES);/' \
	  $(SYNC_SOURCE)/rtl/sampler_config.sv > $(REGISTER_TIMING_FAULT_CONFIG)
	grep -q '^ *localparam int REQUEST_STAGES = $(REGISTER_TIMING_FAULT_STAGES);' $(REGISTER_TIMING_FAULT_CONFIG) \
	  $(call or-fail,the stage count was not set to $(REGISTER_TIMING_FAULT_STAGES))
	$(call register-timing-files,$(SYNC_SOURCE),$(REGISTER_TIMING_FAULT))
	sed -i 's|^$(SYNC_SOURCE)/rtl/sampler_config.sv$$|$(REGISTER_TIMING_FAULT_CONFIG)|' $(REGISTER_TIMING_FAULT)/files.f
	grep -qx '$(REGISTER_TIMING_FAULT_CONFIG)' $(REGISTER_TIMING_FAULT)/files.f $(call or-fail,the changed file is not in the list)
	@echo "Sweeping $(REGISTER_TIMING_FAULT_STAGES) request stages, which must fail"
	! $(call register-timing-run,$(REGISTER_TIMING_FAULT),$(SYNC_SOURCE)_with_$(REGISTER_TIMING_FAULT_STAGES)_stages)
	sed -n '/^Register port timing/,$$p' $(REGISTER_TIMING_FAULT)/run.log
	! grep -q '^REGISTER TIMING PASS' $(REGISTER_TIMING_FAULT)/run.log
	grep -q '^REGISTER TIMING FAIL' $(REGISTER_TIMING_FAULT)/run.log $(call or-fail,the sweep did not finish)
	grep -q 'read: reg_ack in cycle c+[5-9], the interface states c+4' $(REGISTER_TIMING_FAULT)/run.log \
	  $(call or-fail,the late read acknowledge was not caught)
	@echo "$@: PASS ($(REGISTER_TIMING_FAULT_STAGES) request stages failed the sweep)"
