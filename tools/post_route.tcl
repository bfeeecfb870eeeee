# Timing repair on the extracted routed layout

# Port budgets count from the register nearest the mean clock arrival, which
# the routed clock wires move: read the constraints again on the extracted
# layout first, as the sign-off does, so that repair and sign-off time the
# ports from the same register.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# The cells that repair may use, as in the stages before: the stock
# detailed-route stage sets no bar of its own.
source $::env(PROJECT_DIR)/flow/dont_use.tcl

# The router's own repair times the routed wires as extracted, at both
# corners, and routes the nets it changes again. Routing detours cost the
# crossbar's output ports up to 30 ps over the global route's estimate.
set hold_args {}
if {[info exists ::env(ROUTED_HOLD_ARGS)]} {
  set hold_args $::env(ROUTED_HOLD_ARGS)
}
repair_routed_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -hold_args $hold_args \
  -extract_args "-ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules"

# Repair what still misses with the coupling capacitance counted, at the long
# nets of those paths, and route the changed nets again. The router's own
# repair times every coupling once, and its noise cures stay off.
source $::env(PROJECT_DIR)/tools/coupled_repair.tcl
set ::coupled_log [open $::env(REPORTS_DIR)/5_2_coupled_repair.txt w]
set coupled_spef $::env(RESULTS_DIR)/5_2_coupled.spef
follow_edits
set coupled_changes [repair_coupled_setup $coupled_spef $::env(COUPLED_SETUP_MARGIN) \
  $::env(ROUTED_SETUP_MARGIN) $::env(ROUTED_HOLD_MARGIN) $::env(COUPLED_REPAIR_ROUNDS) $::env(COUPLED_HOLD_MARGIN)]
global_route -end_incremental
file delete $coupled_spef
note_coupled "nets: [join [lmap {kind count} $coupled_changes {string cat $kind " " $count}] {, }]"

# Time the layout once more with every coupling counted once.
read_plain_parasitics
note_coupled [format "coupling counted once: setup %.1f ps at the slow corner, hold %.1f ps at the fast corner" \
  [worst_slack -max -corner slow] [worst_slack -min -corner fast]]

# The SerDes inputs' hold counted without the input drivers (the
# specification, Clock trees for the hierarchy, step 5). The constraints put a
# BUFx4 at each input, which adds some picoseconds at FF that the chip's own
# cells may not; the views, and the hand-off read-back from them, count the
# inputs without it. Where SERDES_HOLD_MARGIN is set, the constraints are read
# again without the drivers (PARTITION_VIEWS, as the views are written) in a
# mode of their own, which drops the flow's, and hold is repaired to that
# margin at the ends that the SerDes inputs reach, every other hold check left
# out. This is the stage's last step: the stage writes its database next.
if {[info exists ::env(SERDES_HOLD_MARGIN)]} {
  set ::env(PARTITION_VIEWS) 1
  read_sdc -mode views $::env(FLOW_SDC)
  unset ::env(PARTITION_VIEWS)
  set_propagated_clock [all_clocks]
  source $::env(PROJECT_DIR)/flow/dont_use.tcl
  set serdes [get_ports {serdes_data[*] serdes_valid[*]}]
  set others {}
  foreach port [all_inputs] {
    if {![string match serdes_* [get_full_name $port]]} {
      lappend others $port
    }
  }
  set_false_path -hold -from $others
  set_false_path -hold -from [all_registers -clock_pins]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set_false_path -hold -from [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
    }
  }
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  note_coupled [format "SerDes inputs without drivers: hold %.1f ps at the fast corner before, margin %s ps" \
    [worst_slack -min -corner fast] $::env(SERDES_HOLD_MARGIN)]
  repair_routed_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(SERDES_HOLD_MARGIN) \
    -hold_args $hold_args -extract_args "-ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules"
  note_coupled [format "SerDes inputs without drivers: hold %.1f ps at the fast corner after" \
    [worst_slack -min -corner fast]]
}
close $::coupled_log
unset ::coupled_log
