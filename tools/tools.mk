# Tool commands

SYNTHESIS := gatesyn
FLOW_ROUTER := /usr/local/bin/laypnr
SIMULATOR := poppy
EQUIVALENCE := eqcheck
SYNTHESIS_VERSION := $(shell $(SYNTHESIS) --version)
ROUTER_VERSION := $(shell $(FLOW_ROUTER) --version)

# Router's tree option that copies a clock gate down to the leaf clusters it drives
export CLOCK_GATE_COPY_OPTION := -clone_clock_gates

# Router settings that flat timing sources, so that it times as the sign-off timer does
export ROUTER_FLAT_TIMING := $(CURDIR)/tools/flat_timing.tcl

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

# Simulation of one bench run with its plusargs: $(call run-bench,file list,top,seed,plusargs)
define run-bench
	$(SIMULATOR) sim -f $(1) --top $(2) --seed $(3) $(4)
endef

# Simulation of a netlist with the cells' timing checks and paths off:
# $(call run-netlist-simulation,file list,top,seed)
define run-netlist-simulation
	$(SIMULATOR) sim -nospecify -f $(1) --top $(2) --seed $(3)
endef

# Equivalence of a placed netlist with its RTL:
# $(call run-equivalence,top,rtl,liberty,clocks,netlist,stages,folder)
# The checker refuses inputs in its working folder and paths through a link,
# so the job runs in the resolved folder with its inputs in in/.
comma := ,
quoted-list = $(subst ' ','$(comma) ',$(patsubst %,'%',$(1)))
define run-equivalence
	rm -rf $(7)
	mkdir -p $(7)/in
	$(SYNTHESIS) ref --top $(1) $(addprefix --lib ,$(3)) --remove-port scan_out --threads $(NUM_CORES) \
	  --findings $(7)/in/reference.findings -o $(7)/in/reference.v $(2)
	cp $(5) $(7)/in/netlist.v
	cp -r $(6) $(7)/in/stages
	sed -e "s|@TOP@|$(1)|" -e "s|@LIBERTY@|$(call quoted-list,$(3))|" -e "s|@CLOCKS@|$(call quoted-list,$(4))|" \
	  -e "s|@THREADS@|$(NUM_CORES)|" tools/equivalence.yaml > $(7)/job.yaml
	cd -P $(7) && $(EQUIVALENCE) --config job.yaml 2>&1 | tee run.log
endef
