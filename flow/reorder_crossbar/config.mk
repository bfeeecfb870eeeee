# Reorder crossbar

export DESIGN_NAME = reorder_crossbar
export DESIGN_NICKNAME = reorder_crossbar
include $(PROJECT_DIR)/flow/common.mk

# The outline is as wide as 43% of the core at the start needs, counting
# synthesized cells with their scan twins, taps and macros, and as tall as the
# top's aspect ratio allows. The specification's 50% does not route: every
# physical lane's bits reach all 32 logical lanes across the whole width, and
# at 50% the wires ask 90% of M2 to M6 in global routing and leave 111,702
# violations in detailed routing. At 43% they ask 77% and route clean.
export START_UTILIZATION = 43
include $(PROJECT_DIR)/build/$(DESIGN_NAME)/sizes.mk


# Partitions route to M6, where their supply straps are the pins.
export MAX_ROUTING_LAYER = M6
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# scan: 12 chains on the core clock
export SCAN_CHAINS = clk 0 11

# placement
export PLACE_DENSITY = 0.58
