# Lane-pair slice

export DESIGN_NAME = lane_pair
export DESIGN_NICKNAME = lane_pair
include $(PROJECT_DIR)/flow/common.mk

# SRAMs
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_SLOW_LIBS = $(ADDITIONAL_LIBS)
export ADDITIONAL_FAST_LIBS = $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fakeregfile.*

# Outline of 42.66 x 135 um, and a core 0.54 um inside it of 770 sites by
# 496 rows, for 53% at the start. The specification, section Floorplan,
# derives it from the synthesized area.
export DIE_AREA = 0 0 42.66 135
export CORE_AREA = 0.54 0.54 42.12 134.46

# Partitions route to M6, where their supply straps are the pins.
export MAX_ROUTING_LAYER = M6

# SRAMs in two columns at the north-east corner, their pins facing a shared
# channel for the FIFO control.
export SRAM_CHANNEL = 12.0
export SRAM_HALO = 1.08
export MACRO_PLACE_HALO = 1.08 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# scan: 16 chains on the core clock
export SCAN_CHAINS = clk 0 15

# placement
export PLACE_DENSITY = 0.62
