# Conversion lane partition

LANE_RTL := rtl/sampler_pkg.sv rtl/clock_gate.sv rtl/coefficient_ram.sv $(sort $(wildcard rtl/lane*.sv))
LANE_SDC := constraints/lane.sdc
LANE_LIBERTY := $(SLOW_LIBERTY) $(SRAM_LIBERTY)
LANE_LEF := $(CELL_LEF) $(SRAM_LEF)

$(eval $(call partition-stages,lane,LANE))

all: place-lane
