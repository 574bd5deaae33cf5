# Tool commands

SYNTHESIS := gatesyn
FLOW_ROUTER := /usr/local/bin/laypnr
SIMULATOR := poppy
EQUIVALENCE := eqcheck
SYNTHESIS_VERSION := $(shell $(SYNTHESIS) --version)
ROUTER_VERSION := $(shell $(FLOW_ROUTER) --version)

# Synthesis: $(call run-synthesis,top,rtl,sdc,liberty,lef,netlist,report folder)
define run-synthesis
	mkdir -p $(dir $(6)) $(7)
	SYNTH_TOP='$(1)' SYNTH_RTL='$(2)' SYNTH_SDC='$(3)' SYNTH_LIBERTY='$(4)' SYNTH_LEF='$(5)' \
	SYNTH_NETLIST='$(abspath $(6)).new' SYNTH_REPORTS='$(7)' SYNTH_THREADS='$(NUM_CORES)' \
	SYNTH_DONT_USE='$(DONT_USE_CELLS)' \
	$(SYNTHESIS) tools/synth.tcl 2>&1 | tee $(7)/synth.log
	test -s $(6).new
	mv $(6).new $(6)
endef

# Router session on a script: $(call run-router,script,log)
define run-router
	$(FLOW_ROUTER) -no_splash -threads $(NUM_CORES) -exit $(1) 2>&1 | tee $(2)
endef

# Simulation: $(call run-simulation,file list,top,seed)
define run-simulation
	$(SIMULATOR) sim -f $(1) --top $(2) --seed $(3)
endef

# Equivalence: $(call run-equivalence,job file)
define run-equivalence
	$(EQUIVALENCE) --config $(1)
endef
