# Synthesis of one level

set top $::env(LEVEL)
set out $::env(SYNTH_OUT)
set platform $::env(PLATFORM_DIR)
set threads $::env(THREADS)
file mkdir $out
set_thread_count $threads
puts "synthesis of $top into $out"

# libraries at the slow corner, the first threshold first
# The first library sets the units, so the macro's comes last.
set libraries {}
foreach vt $::env(SYNTH_VT) {
  set tag [string map {VT {}} $vt]
  foreach group {INVBUF AO OA SIMPLE} {
    lappend libraries {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  lappend libraries {*}[glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
foreach file $::env(SYNTH_MACRO_LIBS) {
  lappend libraries $file
}
read_liberty {*}$libraries

# Give only the first threshold's flip-flops, as the flow keeps their taps and fill.
set primary [string map {VT {}} [lindex $::env(SYNTH_VT) 0]]
set barred $::env(SYNTH_DONT_USE)
foreach vt [lrange $::env(SYNTH_VT) 1 end] {
  set tag [string map {VT {}} $vt]
  lappend barred DFF*_ASAP7_75t_$tag SDF*_ASAP7_75t_$tag
}
set_dont_use $barred
set_tie_cells -per_port -high [list TIEHIx1_ASAP7_75t_$primary H] -low [list TIELOx1_ASAP7_75t_$primary L]

# wires of the platform
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(SYNTH_VT) {
  set tag [string map {VT {}} $vt]
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach file $::env(SYNTH_MACRO_LEFS) {
  read_lef $file
}
flow_source $platform/setRC.tcl

# sources, one module a file
set options [list -top $top -library_dir rtl -ignore_assertions]
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend options -blackbox $box
}
read_rtl {*}$options rtl/rx_pma_pkg.sv rtl/$top.sv

# Keep every register apart and in its source polarity, so that registers pair by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_tap_names

# Keep the synchronizers as modules, so that scan insertion can pass them over.
if {$::env(SYNTH_KEEP_MODULES) ne ""} {
  set_keep_hierarchy -ports {*}$::env(SYNTH_KEEP_MODULES)
}

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Keep the outcomes that the RTL computes ahead of a late select, so that the
# select drives only the last multiplexer.
set ahead [get_nets -quiet {*_if_read* *_if_idle*}]
if {[llength $ahead]} {
  set_dont_touch $ahead
}
synthesize -stages $out/stages

# reports
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record $out/registers.tsv
write_netlist $out/$top.v
puts "netlist $out/$top.v written"
