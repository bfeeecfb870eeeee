# Abstract and timing view of a partition

set level $::env(LEVEL)
set out $::env(OUT)
set platform $::env(PLATFORM_DIR)
set corner $::env(VIEW_CORNER)
set tag [dict get {slow SS fast FF typical TT} $corner]
file mkdir $out

# views of one corner, so that each model keeps its own delays
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(VT) {
  read_lef $platform/lef/asap7sc7p5t_28_[string map {VT {}} $vt]_1x_220121a.lef
}
foreach file $::env(EXTRA_LEFS) {
  read_lef $file
}
foreach vt $::env(VT) {
  foreach file [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_nldm_2*.lib*] {
    read_liberty $file
  }
}
foreach file $::env(EXTRA_LIBS) {
  read_liberty $file
}

# The top drives the ports with its own cells, so the constraints leave out
# the drivers. A routed partition is timed behind its tree with its extracted
# wires, a placed one with estimates and an ideal clock.
set ::env(PARTITION_VIEWS) 1
if {$::env(VIEW_SOURCE) eq "final"} {
  read_db $::env(RESULTS)/6_final.odb
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  read_spef $::env(RESULTS)/6_final.spef
} else {
  read_db $::env(RESULTS)/3_place.odb
  read_sdc $::env(SDC_FILE)
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

write_timing_model -library_name ${level}_$corner $out/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
}
puts "abstract: $level views of the $corner corner written to $out"
