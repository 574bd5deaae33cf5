# Curve accuracy of the revision's table over every input of both curves, and the faults the check must catch

ACCURACY_CHECKS := $(ACCURACY)/checks
ACCURACY_MODEL := $(ACCURACY_SOURCE)/model

.PHONY: accuracy-check accuracy-check-fault
accuracy-check: $(ACCURACY_SOURCE)/done
	$(call require,$(ACCURACY_TABLE))
	$(call start-timer,$(ACCURACY_CHECKS))
	python3 tests/check_accuracy.py $(ACCURACY_TABLE) --model-dir $(ACCURACY_MODEL) \
	  | tee $(ACCURACY_CHECKS)/accuracy.txt $(call or-fail,an input lies more than 2 ULP off or the check did not run)
	$(call stop-timer,$(ACCURACY_CHECKS),Curve accuracy checked)
	@echo "$@: PASS"

# Damage c1 of the top PQ word, then cut the table short and garble a line, and expect each to fail
accuracy-check-fault: $(ACCURACY_SOURCE)/done
	$(call require,$(ACCURACY_TABLE))
	@mkdir -p $(ACCURACY_CHECKS)/fault
	python3 tests/cases/accuracy_bad_table.py $(ACCURACY_TABLE) $(ACCURACY_CHECKS)/fault/bad_table.hex
	@echo "Curve accuracy of the damaged table, which must fail"
	@! python3 tests/check_accuracy.py $(ACCURACY_CHECKS)/fault/bad_table.hex --model-dir $(ACCURACY_MODEL) \
	  > $(ACCURACY_CHECKS)/fault/bad_table.txt
	@grep -q "^FAIL: PQ: .* in words 63$$" $(ACCURACY_CHECKS)/fault/bad_table.txt \
	  $(call or-fail,the damaged word was not caught)
	@head -n 127 $(ACCURACY_TABLE) > $(ACCURACY_CHECKS)/fault/short_table.hex
	@echo "Curve accuracy of a table one word short, which must fail"
	@! python3 tests/check_accuracy.py $(ACCURACY_CHECKS)/fault/short_table.hex --model-dir $(ACCURACY_MODEL) \
	  > $(ACCURACY_CHECKS)/fault/short_table.txt
	@grep -q "^FAIL: .*: 127 words, expected 128$$" $(ACCURACY_CHECKS)/fault/short_table.txt \
	  $(call or-fail,the short table was not caught)
	@sed '5s/.*/not a word/' $(ACCURACY_TABLE) > $(ACCURACY_CHECKS)/fault/garbled_table.hex
	@echo "Curve accuracy of a table with a garbled line, which must fail"
	@! python3 tests/check_accuracy.py $(ACCURACY_CHECKS)/fault/garbled_table.hex --model-dir $(ACCURACY_MODEL) \
	  > $(ACCURACY_CHECKS)/fault/garbled_table.txt
	@grep -q "^FAIL: .*:5: unparsed line" $(ACCURACY_CHECKS)/fault/garbled_table.txt \
	  $(call or-fail,the garbled line was not caught)
	@echo "$@: PASS (the damaged, short and garbled tables failed the check)"
