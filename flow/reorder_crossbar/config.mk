# Reorder crossbar

export DESIGN_NAME = reorder_crossbar
export DESIGN_NICKNAME = reorder_crossbar
include $(PROJECT_DIR)/flow/common.mk

# The outline is as wide as 50% of the core at the start needs, counting
# synthesized cells with their scan twins, taps and macros, and as tall as the
# top's aspect ratio allows. The data pins enter on the west and east edges in
# rows of one bit of every physical lane, so that each bit's selection stays in
# its row and only the selects and outputs run north to south.
export START_UTILIZATION = 50
include $(PROJECT_DIR)/build/$(DESIGN_NAME)/sizes.mk

# Partitions route to M6, where their supply straps are the pins.
export MAX_ROUTING_LAYER = M6
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# scan: 12 chains on the core clock
export SCAN_CHAINS = clk 0 11

# placement
export PLACE_DENSITY = 0.58

# Output registers in their bit rows, straight north of their pins: output
# bus, input bus whose pins mark the rows, bits a row holds (flow/output_rows.tcl)
export ROW_REGISTERS = xbar_data ram_rdata 25
