# Receive PMA top level

export DESIGN_NAME = rx_pma
export DESIGN_NICKNAME = rx_pma
include $(PROJECT_DIR)/flow/common.mk

# Partitions are hardened blocks, placed from the views of their routed
# layouts (VIEW_DIR, or abstract for those of their placement).
VIEW_DIR ?= views
PARTITION_NAMES = lane_pair reorder_crossbar
export ADDITIONAL_LEFS = $(foreach name,$(PARTITION_NAMES),$(PROJECT_DIR)/build/$(name)/$(VIEW_DIR)/$(name).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach name,$(PARTITION_NAMES),$(PROJECT_DIR)/build/$(name)/$(VIEW_DIR)/$(name)_slow.lib)
export ADDITIONAL_FAST_LIBS = $(foreach name,$(PARTITION_NAMES),$(PROJECT_DIR)/build/$(name)/$(VIEW_DIR)/$(name)_fast.lib)
export ADDITIONAL_GDS = $(foreach name,$(PARTITION_NAMES),$(PROJECT_DIR)/build/$(name)/final/$(name).gds)
export GDS_ALLOW_EMPTY = fakeregfile.*
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# Five partitions in one row, west to east, over a south strip for the edge
# registers and under a north channel for the read control, the register port,
# the reset synchronizers and the scan wiring. The slices east of the crossbar
# are mirrored copies.
export EDGE_MARGIN = 2.0
export PARTITION_CHANNEL = 10.0
export SOUTH_STRIP = 11.88
export NORTH_CHANNEL = 10.0
export PARTITION_ORDER = u_pair_0:lane_pair:R0 u_pair_1:lane_pair:R0 \
  u_crossbar:reorder_crossbar:R0 u_pair_2:lane_pair:MY u_pair_3:lane_pair:MY

# The partitions share one height, the tallest that keeps the outline 2:1,
# and no less than two SRAMs stacked need.
export ASPECT_RATIO = 2.0
export LEAST_PARTITION_HEIGHT = 80
include $(PROJECT_DIR)/build/$(DESIGN_NAME)/sizes.mk

# The top routes to M7; M8 and M9 carry power only.
export MAX_ROUTING_LAYER = M7
export PDN_TCL = $(PROJECT_DIR)/flow/pdn_top.tcl
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/upper_layers_rc.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/partitions.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# scan: 10 chains on the core clock and one on the register clock
export SCAN_CHAINS = clk 76 85 reg_clk 86 86

# placement
export PLACE_DENSITY = 0.55

# clock tree: the crossbar clocked later than the tree gives, in ps late at
# the slow corner, by a chain of CROSSBAR_CLOCK_CELLS at its clock pin
export POST_CTS_TCL = $(PROJECT_DIR)/flow/rx_pma/cts_post.tcl
export CROSSBAR_CLOCK_DELAY = 40
export CROSSBAR_CLOCK_CHAIN_LENGTHS = 1 2 3
export CROSSBAR_CLOCK_CELLS = BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
export CROSSBAR_CLOCK_MAX_SLEW = 45

# Repair before routing keeps no hold margin. The estimated wires read the
# port registers' clocks 8 to 27 ps later at FF than the routed layout does,
# so a margin there padded about a thousand paths that needed none once
# routed. A margin just under zero ends that padding, and the repair after
# detailed routing keeps its own margin on the extracted layout.
export HOLD_SLACK_MARGIN = -0.5
