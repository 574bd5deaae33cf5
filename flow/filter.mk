# Filter partition

FILTER_RTL := rtl/sampler_pkg.sv rtl/clock_gate.sv $(sort $(wildcard rtl/filter*.sv))
FILTER_SDC := constraints/filter.sdc
FILTER_LIBERTY := $(SLOW_LIBERTY)
FILTER_FAST_LIBERTY := $(FAST_LIBERTY)
FILTER_LEF := $(CELL_LEF)

$(eval $(call partition-stages,filter,FILTER))

all: place-filter final-filter
