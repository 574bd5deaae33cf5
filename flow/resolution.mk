# Metastability resolution of the synchronizer's scan flip-flop at transistor level, and the fault its check
# must catch

RESOLUTION := $(BUILD)/resolution
RESOLUTION_FIGURES := tests/cases/flop_resolution.txt
RESOLUTION_PICTURE := runs/sampler_1200_sync/resolution.png
RESOLUTION_SCRIPTS := tests/characterize_flop.py tests/flop_deck.py

# Characterize both flavors afresh and compare every figure with the committed ones
.PHONY: resolution
resolution: $(RESOLUTION_SCRIPTS)
	$(call require,$(RESOLUTION_FIGURES))
	$(call start-timer,$(RESOLUTION))
	python3 tests/characterize_flop.py --build $(RESOLUTION) --figures $(RESOLUTION)/flop_resolution.txt \
	  --picture $(RESOLUTION)/resolution.png | tee $(RESOLUTION)/characterize.log \
	  $(call or-fail,the characterization did not complete)
	diff $(RESOLUTION_FIGURES) $(RESOLUTION)/flop_resolution.txt \
	  $(call or-fail,the figures differ from $(RESOLUTION_FIGURES): run make resolution-update if the change is meant)
	$(call stop-timer,$(RESOLUTION),Flip-flop resolution characterized)
	@echo "$@: PASS"

# Renew the committed figures and picture
.PHONY: resolution-update
resolution-update: $(RESOLUTION_SCRIPTS)
	$(call start-timer,$(RESOLUTION))
	python3 tests/characterize_flop.py --build $(RESOLUTION) --figures $(RESOLUTION_FIGURES) \
	  --picture $(RESOLUTION_PICTURE) | tee $(RESOLUTION)/characterize.log \
	  $(call or-fail,the characterization did not complete)
	$(call stop-timer,$(RESOLUTION),Flip-flop resolution characterized)

# Sweep only offsets far from the metastable point, where clock to QN stays flat, and expect the script to
# refuse the sweep
.PHONY: resolution-fault
resolution-fault: $(RESOLUTION_SCRIPTS)
	@mkdir -p $(RESOLUTION)/fault
	@rm -f $(RESOLUTION)/fault/flop_resolution.txt
	@echo "Characterization with a sweep 30 to 80 ps from the metastable point, which must fail"
	@! python3 tests/characterize_flop.py --build $(RESOLUTION)/fault --offsets-ps 30,50,80 \
	  --figures $(RESOLUTION)/fault/flop_resolution.txt --picture $(RESOLUTION)/fault/resolution.png \
	  | tee $(RESOLUTION)/fault/characterize.log $(call or-fail,the far sweep passed)
	@grep -q "^FAIL: .*: the sweep never reaches the metastable region" $(RESOLUTION)/fault/characterize.log \
	  $(call or-fail,the far sweep failed for another reason$(comma) see $(RESOLUTION)/fault/characterize.log)
	@test ! -e $(RESOLUTION)/fault/flop_resolution.txt $(call or-fail,the far sweep wrote figures)
	@echo "$@: PASS ($$(grep -c '^FAIL: .*never reaches the metastable region' $(RESOLUTION)/fault/characterize.log)\
	 flavor-edge sweeps refused$(comma) no figures written)"
