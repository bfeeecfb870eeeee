# Cells that repair may use, and the router's settings of the design

# The barred cells; the delay cells serve hold repair alone. The floorplan's
# and the post-placement repair read no list of their own, and the stages
# after them source this file again.
set_dont_use $::env(DONT_USE_CELLS)

# the router's own settings of the design
source $::env(PNR_SETTINGS_TCL)

# Options that the level adds to every timing repair of the stock flow before
# routing (after the clock tree and after global route)
if {[info exists ::env(REPAIR_TIMING_ARGS)] && $::env(REPAIR_TIMING_ARGS) ne ""
    && [info commands stock_repair_timing_helper] eq ""} {
  rename repair_timing_helper stock_repair_timing_helper
  proc repair_timing_helper {args} {
    stock_repair_timing_helper {*}$args {*}$::env(REPAIR_TIMING_ARGS)
  }
}
