# Kit and design settings

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIBERTY_DIR := $(PLATFORM_DIR)/lib/NLDM
BUILD := build
NUM_CORES := 4

# Threshold voltages, the first gives the units
VOLTAGE_THRESHOLDS := RVT LVT SLVT
SLOW_LIBERTY := $(foreach vt,$(VOLTAGE_THRESHOLDS),$(sort $(wildcard $(LIBERTY_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)))
CELL_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
            $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
            $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
            $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# Fast corner for hold, without the later copy of the fast SIMPLE library, as the flow reads it
FAST_LIBERTY := $(filter-out %_250407.lib.gz,\
                  $(foreach vt,$(VOLTAGE_THRESHOLDS),$(sort $(wildcard $(LIBERTY_DIR)/asap7sc7p5t_*_$(vt)_FF_nldm_2*.lib*))))

# SRAM views, typical only
SRAM_LIBERTY := $(LIBERTY_DIR)/fakeram7_128x64.lib
SRAM_LEF := $(PLATFORM_DIR)/lef/fakeram7_128x64.lef

# Cells kept out of synthesis and repair
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*

# Detailed placement after global placement, 0 or 1
PLACE_DETAIL ?= 1

# Setup repair after detailed placement, 0 or 1
PLACE_REPAIR ?= 1
PLACE_LAST_STEP := $(if $(filter 1,$(PLACE_DETAIL)),$(if $(filter 1,$(PLACE_REPAIR)),3_6_place_repair_timing,3_5_place_dp),3_3_place_gp)
