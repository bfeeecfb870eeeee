# Lane-pair slice

export DESIGN_NAME = lane_pair
export DESIGN_NICKNAME = lane_pair
include $(PROJECT_DIR)/flow/common.mk

# The outline is as wide as 53% of the core at the start needs, counting
# synthesized cells with their scan twins, taps and macros, and as tall as the
# top's aspect ratio allows. The specification, section Floorplan, derives it.
export START_UTILIZATION = 53
include $(PROJECT_DIR)/build/$(DESIGN_NAME)/sizes.mk

# SRAMs
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_SLOW_LIBS = $(ADDITIONAL_LIBS)
export ADDITIONAL_FAST_LIBS = $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fakeregfile.*

# Partitions route to M6, where their supply straps are the pins.
export MAX_ROUTING_LAYER = M6

# SRAMs in two columns at the north-east corner, their pins facing a shared
# channel for the FIFO control.
export SRAM_CHANNEL = 12.0
export SRAM_HALO = 1.08
export MACRO_PLACE_HALO = 1.08 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# The west SRAM column's place against the M5 straps of flow/pdn.tcl (pitch
# and offset from the core's west edge): its west edge stands this far past a
# strap pair's origin, as in release 1.2 (flow/macros.tcl).
export SRAM_STRAP_PITCH = 2.16
export SRAM_STRAP_OFFSET = 1.5
export SRAM_STRAP_PHASE = 0.722

# The clock tree's root beside the clock pin on the north edge, next to the
# SRAM columns, so that the SRAM branches start there (flow/cts_post.tcl).
export CLOCK_ROOT_AT_PIN = 1

# scan: 16 chains on the core clock
export SCAN_CHAINS = clk 0 15

# placement
export PLACE_DENSITY = 0.62
