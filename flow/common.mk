# Settings shared by every level

export PLATFORM = asap7
export FLOW_VARIANT = base

# netlist of synthesis and the constraints of the level
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/$(DESIGN_NAME)/synth.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(PROJECT_DIR)/constraints/$(DESIGN_NAME).sdc

# thresholds, the first giving flip-flops, taps, ties and fill
export ASAP7_USE_VT = LVT RVT SLVT

# corners: slow for setup, fast for hold; the SRAM has a typical view only
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_FAST_LIBS)

# tracks and layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4

# floorplan hooks
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/pins.tcl
export PIN_ORDER_FILE = $(PROJECT_DIR)/flow/pins/$(DESIGN_NAME).csv
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macros.tcl
export TAPCELL_TCL = $(PROJECT_DIR)/flow/tapcell.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl

# placement hooks
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/spares.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS = 1

# Spare cells: one group for every SPARE_GROUP_CELLS cells that the level
# holds after global placement, rounded up. The spares are RVT, the low
# leakage flavour, because a metal change that takes them lands on paths with
# ample slack.
export SPARE_GROUP_CELLS = 600
export SPARE_VT = R

# One buffer at each port, the cell of release 1.0: the tool's default, the
# smallest usable buffer, is a delay cell now that hold repair may use them.
export BUFFER_PORTS_ARGS = -buffer_cell BUFx3_ASAP7_75t_SL
export REMOVE_ABC_BUFFERS = 0
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/dont_use.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(PROJECT_DIR)/flow/dont_use.tcl

# clock tree, routing and final stages
include $(PROJECT_DIR)/flow/route.mk
