# Netlist and parasitics of one level for flat timing

set level $::env(LEVEL)
set out $::env(OUT)
set platform $::env(PLATFORM_DIR)
set stage $::env(STAGE)
file mkdir $out

# views of the slow corner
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
read_db $::env(DB)
read_sdc $::env(SDC_FILE)

# Estimate the wires of a placed level, or extract those of a routed one.
if {$stage eq "placed"} {
  source $platform/setRC.tcl
  estimate_parasitics -placement -spef_file $out/$level.spef
} else {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/$level.spef
}

# Write the netlist from the same database, so that the names agree.
write_verilog $out/$level.v
puts "parasitics: $level from [file tail $::env(DB)], in $out"
