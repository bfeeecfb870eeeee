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

# The outline is release 1.2's, held for the faster grade: the partitions'
# cores in sites and their rows as the synthesis of release 1.2 sized them.
# The top's pins, and so the neighbors' wiring, stay where they were, and the
# starting utilization that the synthesis of each revision gives stays within
# the floorplan check's 1.5 points of its target (scripts/floorplan_sizes.py).
export KEPT_PARTITION_SITES = lane_pair:933 reorder_crossbar:886
export KEPT_PARTITION_ROWS = 466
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

# Spare groups: this share goes to the north channel along the cells of the
# register port and the read control, which a metal change is most likely to
# touch, and the rest over the south strip and the channels. Spare scan
# flip-flops of each clock stand beside them.
export SPARE_NORTH_SHARE = 0.6
export SPARE_NORTH_MODULES = u_register_port u_read_control
export SPARE_FLOPS = clk 4 reg_clk 4

# Timed global placement prices its nets with a virtual repair and keeps the
# buffers of that repair. At the top it placed them while the cells still sat
# heaped, on the long nets between partitions, and left 905 of them in a
# layout whose setup then held 100 ps and more to spare on those paths. Here
# the repair stays virtual: repair_design and the repair after the clock tree
# buffer what a limit or a path needs.
export GPL_KEEP_OVERFLOW = 0

# Clock tree by design (flow/rx_pma/cts_post.tcl): the root beside the clk
# port, the slices' pins at one arrival, and the crossbar's pin fed from the
# root by a chain of its own in the north channel. The tree builder neither
# reaches nor balances the crossbar's pin.
export POST_CTS_TCL = $(PROJECT_DIR)/flow/rx_pma/cts_post.tcl
export CLOCK_ROOT_AT_PIN = 1
export CHAIN_CLOCK_PINS = u_crossbar/clk

# The crossbar's registers come this much later than the slices' latest, in
# ps late at the slow corner. The crossbar's outputs reach the edge_out
# registers beside it with little more than its clock-to-output; 20 ps holds
# them with a handful of delay cells, where 40 ps spent twice the skew and no
# lag needed about one delay cell a bit (runs/top_cells.rst). The chain is the
# one of these lengths and cells that comes nearest its aim with a slew of at
# most CROSSBAR_CLOCK_MAX_SLEW at the pin.
export CROSSBAR_CLOCK_DELAY = 20
export CROSSBAR_CLOCK_CHAIN_LENGTHS = 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16
export CROSSBAR_CLOCK_CELLS = BUFx2_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx4f_ASAP7_75t_R
export CROSSBAR_CLOCK_MAX_SLEW = 45

# The slices' clock pins brought to the latest slice's arrival, within this
# many ps, by chains of these cells at the earlier slices' pins, so that the
# read loop's endpoints in different slices stay well within their 50 ps.
export SLICE_CLOCK_CELLS = BUFx2_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L
export SLICE_CLOCK_CHAIN_LENGTHS = 1 2 3
export SLICE_CLOCK_TOLERANCE = 4

# Repair before routing keeps no hold margin. The estimated wires read the
# port registers' clocks later at FF than the routed layout does, so a margin
# there pads paths that need nothing once routed. A margin just under zero
# ends that padding, and the repair after detailed routing keeps its own
# margin on the extracted layout.
export HOLD_SLACK_MARGIN = -0.5

# With only failing paths repaired, the repairs before routing aim 100 ps
# past zero at SS, so that the top keeps release 1.0's setup at SS (+92.0 ps):
# the paths from the slices' lock outputs to the read control's sequencers
# and the scan outputs, about a hundred ends, get the cells; the rest of the
# design is left as placed.
export SETUP_SLACK_MARGIN = 100

# Room for the planned ECO (flow/rx_pma/cts_post.tcl): the paths from the
# slices into the read control's sequencers keep this much setup at SS after
# the clock tree. The ECO's group logic takes about 240 ps of it; at 300 ps
# the ECO missed setup, at 340 ps it met it with 292 cells added, and at
# 400 ps with 269 (runs/top_cells.rst).
export READ_CONTROL_SETUP_MARGIN = 400

# Room in the read loop for the ECO: the paths into the slices' read_enable
# pins keep this much setup at SS after the clock tree. The crosstalk bound
# of flat timing read the loop 117 ps tighter than the top's own timing on
# the mended base (+35.1 against +152.0 ps), and the ECO needs 149 ps there.
export READ_LOOP_SETUP_MARGIN = 250

# The repair after detailed routing keeps 11 ps of hold at the top, so that
# its hold at FF stays at release 1.0's figure (+10.3 ps), which the earlier
# padding had left; the partitions keep 5 ps.
export ROUTED_HOLD_MARGIN = 11

# The SerDes inputs hold by this much at FF counted without the input drivers
# that the constraints assume (tools/post_route.tcl), so that the hand-off
# read-back, which counts them so from the midpoint of the view's insertion,
# keeps at least release 1.2's +4.3 ps wherever that midpoint falls within
# 2.7 ps before the reference register.
export SERDES_HOLD_MARGIN = 7

# Port buffers in the regular threshold. At the top they are a fifth of the
# cells: in the fast threshold, which the partitions' ports take, they put
# 28.3% of the top's placed cells in SLVT before repair, over the design's
# bound of 28%. The top's port paths keep tens of picoseconds of setup to
# spare, and the slower buffer gives the SerDes inputs some hold delay.
export BUFFER_PORTS_ARGS = -buffer_cell BUFx2_ASAP7_75t_R
