# List the instances of a stage database: name, master and master type.
# Reads the kit's LEFs, the LEFs that EXTRA_LEFS names, and DB; writes OUT.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(VT) {
  read_lef $platform/lef/asap7sc7p5t_28_[string map {VT {}} $vt]_1x_220121a.lef
}
foreach file $::env(EXTRA_LEFS) {
  read_lef $file
}
read_db $::env(DB)
set out [open $::env(OUT) w]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  puts $out "[$inst getName] [$master getName] [$master getType]"
}
close $out
