# Router settings of the design

# Reserve the delay cells for hold repair, so that no setup or slew repair
# takes them for buffers.
if {$::env(HOLD_CELLS) ne ""} {
  set_hold_only [get_lib_cells $::env(HOLD_CELLS)]
}

# Turn off the parts of the router's sign-off aim that tools.mk names
# (PNR_PARTS).
if {$::env(PNR_PARTS) ne ""} {
  set_signoff_parts {*}$::env(PNR_PARTS)
}

# Price a picosecond of slack for the repair that keeps room for the ECO at
# the top (flow/rx_pma/cts_post.tcl), and restore the router's default after
# it. At the default price the repair stopped a few picoseconds past zero on
# the read control's fan-in; at 30 it reached the margin.
proc eco_room_repair_begin {} {
  set_opt_config -area_per_period 30
}
proc eco_room_repair_end {} {
  set_opt_config -area_per_period 1.2
}
