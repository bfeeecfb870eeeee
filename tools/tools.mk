# Tool commands and options

# synthesis
SYNTH_TOOL := gatesyn
SYNTH_CMD := $(SYNTH_TOOL) --run-record
SYNTH_TCL := tools/synth.tcl

# place and route, through the stock flow
PNR_EXE := /usr/local/bin/laypnr
PNR_NAME := laypnr

# Abstracts, checks and reports that read a layout outside the stock flow.
PNR_CMD := $(PNR_EXE) -exit -no_splash

# simulation
SIM_CMD := poppy

# equivalence
EQUIV_CMD := eqcheck
EQUIV_SCRIPT := tools/equivalence.sh
EQUIV_WALL_S := 1200

# Options of the router's tree builder beyond OpenROAD's: bound all skew, so
# that the tree spends none on timing.
PNR_CTS_ARGS := -max_skew 25

# The top's tree may take 40 ps. At 25 ps the builder kept its whole limit
# back for what cells, legalizing and routing may add (CTS-0911, 42 ps kept
# against a limit of 25 ps), and balanced the top's registers ten buffers
# deep, at 376 ps late at SS as built on the placed top of release 1.4. On
# the mended top of release 1.5, 30 ps gave 335.6 ps as built and 40 ps
# 304.7 ps, with 15 fewer tree cells (runs/clock_tree.rst, release 1.5).
PNR_CTS_ARGS_rx_pma := -max_skew 40

# Parts of the router's sign-off aim (set_signoff_parts), applied at every
# layout stage. Its noise cures buffer each net into or over a hardened block
# for edges sharper than any limit asks, against neighbours that might throw
# them: at the top of release 1.0 that took 1,857 buffers on 1,827 nets after
# global route alone, and its long-wire cuts took more at placement. No limit
# of the specification asks for them; the repairs of slew, capacitance,
# fanout and timing stay and mend what misses without them.
PNR_PARTS := -noise_cures 0

# The router's repair on extracted wires, after detailed routing, and its
# repair with coupling counted, which the ECO stage calls too
PNR_POST_ROUTE_TCL := tools/post_route.tcl
PNR_COUPLED_REPAIR_TCL := tools/coupled_repair.tcl

# The router's own settings, sourced with the cell bars at every layout stage
PNR_SETTINGS_TCL := tools/pnr_settings.tcl

# Every repair of the top pads only the ends that miss its hold margin, and
# setup repair changes only the cells of failing paths. By default the router
# pads ends that meet the margin too and, for one failing end, resizes and
# buffers the whole design: at the top that doubled the hold buffers at each
# stage, and one scan output that missed before the tree took 458 buffers on
# paths that met. The partitions keep the defaults.
PNR_REPAIR_TIMING_ARGS_rx_pma := -few_cells -hold_missed_only
PNR_ROUTED_HOLD_ARGS_rx_pma := -hold_missed_only
