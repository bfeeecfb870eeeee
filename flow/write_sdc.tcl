# Constraints of a routed level for hand-off

# One mode a session, read behind the built tree and written out plain, so
# that the file needs neither the constraints' scripts nor their variables.
set level $::env(LEVEL)
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(VT) {
  read_lef $platform/lef/asap7sc7p5t_28_[string map {VT {}} $vt]_1x_220121a.lef
}
foreach file $::env(EXTRA_LEFS) {
  read_lef $file
}
foreach vt $::env(VT) {
  foreach file [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*] {
    read_liberty $file
  }
}
foreach file $::env(EXTRA_LIBS) {
  read_liberty $file
}
read_db $::env(RESULTS)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS)/6_final.spef
write_sdc -no_timestamp $::env(OUT)
puts "constraints: $level in $::env(MODE) written to $::env(OUT)"
