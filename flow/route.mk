# Settings of the clock tree, routing and final stages

# The layout flow times func with scan shift left free (constraints, MODE
# flow), so that hold repair covers the shift paths and scan_en gets a tree.
export MODE = flow
export FLOW_SDC = $(PROJECT_DIR)/constraints/$(DESIGN_NAME).sdc

# clock tree
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/cts_pre.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L
export CTS_ROOT_BUF = BUFx16f_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 24
export CTS_CLUSTER_DIAMETER = 16
export CTS_ARGS = -buf_list {$(CTS_BUF_LIST)} -root_buf $(CTS_ROOT_BUF) \
  -sink_clustering_size $(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) \
  -repair_clock_nets $(CTS_TOOL_ARGS)

# SRAMs, whose clock pins lead the registers' mean latency by this much, in
# ps. The SRAMs are the earliest clock pins of the design and read-loop
# endpoints: at 35 ps, with the spare cells' placement, a slice's SRAMs led by
# up to 42 ps, and the skew across the hierarchy reached 103.8 ps and between
# the loop's endpoints 57.8 ps; at 30 ps they lead by 25 to 39 ps, the skews
# are 72.6 and 38.9 ps, and hold at the SRAMs' inputs keeps 7.3 ps.
export SRAM_MASTERS = fakeregfile_128x64
export SRAM_CLOCK_LEAD = 30

# Each SRAM's branch: a chain of trunk buffers from the tree's root and one
# of the last cells, with a slew at the SRAM's pins of at most this, in ps at
# the slow corner, so that it stays within the sign-off's 60 ps at the typical
# one.
export SRAM_CLOCK_TRUNK_CELL = BUFx4f_ASAP7_75t_L
export SRAM_CLOCK_CHAIN_LENGTHS = 2 3 4 5 6 7 8 9
export SRAM_CLOCK_LAST_CELLS = BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export SRAM_CLOCK_MAX_SLEW = 45

# Repair aims past zero at both corners. Hold keeps 10 ps in hand, because a
# partition's hold reads 4 to 6 ps worse in flat timing than alone.
export SETUP_SLACK_MARGIN = 5
export HOLD_SLACK_MARGIN = 10

# Repair after detailed routing aims at these, in ps, on its own extraction,
# which read the crossbar's worst path 6 ps better than the final one.
export ROUTED_SETUP_MARGIN = 12
export ROUTED_HOLD_MARGIN = 5

# repair with coupling counted, after the repair on extracted wires
include $(PROJECT_DIR)/flow/coupling.mk

# Global routing keeps a tenth of the tracks back for detailed routing, where
# the platform keeps a quarter, and so ends without overflow; the top keeps a
# twentieth, as a tenth left two tracks of overflow in its channels. The
# crossbar, whose selection wires fill its vertical layers, keeps the quarter.
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/grt_pre.tcl
ifeq ($(DESIGN_NAME),reorder_crossbar)
export GRT_LAYER_ADJUSTMENT = 0.25
else ifeq ($(DESIGN_NAME),rx_pma)
export GRT_LAYER_ADJUSTMENT = 0.05
else
export GRT_LAYER_ADJUSTMENT = 0.1
endif
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
