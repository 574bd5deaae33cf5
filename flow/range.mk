# Full-range luma widening of the compact lane, as patches on a copy of its own

ECO_RANGE := $(BUILD)/eco_range
ECO_RANGE_SOURCE := $(ECO_RANGE)/src
ECO_RANGE_PATCHES := $(sort $(wildcard eco/range/*.patch))

# Copy the revised sources, apply the range patches in name order and write the vectors with the patched model
$(ECO_RANGE)/source.stamp: FORCE
	$(call content-stamp,$@,$(ECO_RANGE_PATCHES),)

$(ECO_RANGE_SOURCE)/done: $(ECO_RANGE)/source.stamp $(ECO_SOURCE)/done
	rm -rf $(ECO_RANGE_SOURCE)
	mkdir -p $(ECO_RANGE_SOURCE)
	cp -r $(addprefix $(ECO_SOURCE)/,rtl tb model tests) $(ECO_RANGE_SOURCE)
	for patch in $(ECO_RANGE_PATCHES); do echo "Applying $$patch"; patch -d $(ECO_RANGE_SOURCE) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	python3 $(ECO_RANGE_SOURCE)/model/make_vectors.py $(ECO_RANGE_SOURCE)/tests/cases
	touch $@

.PHONY: eco-range-source
eco-range-source: $(ECO_RANGE_SOURCE)/done
