# Reports and checks of a placed level

set level $::env(LEVEL)
set out $::env(OUT)
set platform $::env(PLATFORM_DIR)
file mkdir $out
set faults {}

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
read_db $::env(RESULTS)/3_place.odb

# Read the constraints, keeping every warning of a name that matches nothing.
sta::redirect_string_begin
read_sdc $::env(SDC_FILE)
set warnings [string trim [sta::redirect_string_end]]
if {$warnings ne ""} {
  puts $warnings
  lappend faults "the constraints name objects that are not there"
}
source $platform/setRC.tcl
estimate_parasitics -placement

# timing at the slow corner
puts "checks: timing of $level at the slow corner"
set summary [open $out/timing.txt w]
puts $summary "wns [format %.1f [worst_slack -max]]"
puts $summary "tns [format %.1f [total_negative_slack -max]]"
puts $summary "endpoints_failing [sta::endpoint_violation_count max]"
close $summary
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $out/paths.txt
report_checks -path_delay max -group_path_count 500 -format end -digits 1 > $out/endpoints.txt
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \
  -group_path_count 10 -digits 1 > $out/internal.txt
# read loop: inside a slice from its pins, and at the top across the slices
if {[llength [get_pins -quiet {u_pair_*/read_enable[*]}]]} {
  report_checks -path_delay max -through [get_pins {u_pair_*/read_enable[*]}] -group_path_count 8 -digits 1 > $out/read_loop.txt
}
if {[llength [get_ports -quiet {read_enable[*]}]]} {
  report_checks -path_delay max -from [get_ports {read_enable[*]}] -group_path_count 4 -digits 1 > $out/read_loop_in.txt
  report_checks -path_delay max -to [get_ports {lane_ready[*]}] -group_path_count 4 -digits 1 > $out/read_loop_out.txt
}

# utilization: cells, taps and macros over the core
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set summary [open $out/area.txt w]
puts $summary "cells $cells"
puts $summary "cell_area_um2 [format %.1f $cell_area]"
puts $summary "macro_area_um2 [format %.1f $macro_area]"
puts $summary "core_area_um2 [format %.1f $core_area]"
puts $summary "utilization_pct [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]"
close $summary

write_def $out/$level.def
write_verilog -remove_cells [get_lib_cells TAPCELL*] $out/$level.v

# Every endpoint is constrained and every port has its delay.
sta::redirect_string_begin
check_setup -verbose
set setup [string trim [sta::redirect_string_end]]
if {$setup ne ""} {
  puts $setup
  lappend faults "check_setup finds gaps in the constraints"
}

# The placement is legal.
if {[catch {check_placement -verbose -report_file_name $out/placement.rpt} why]} {
  puts $why
  lappend faults "the placement is not legal"
}

# Macros lie inside the core, on the grid, apart and fixed.
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name leaves the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend faults "macro $name is off the manufacturing grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro $name is not fixed"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# Every supply pin is on its net, and each supply net is one grid.
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open
    }
  }
}
if {$open} {
  lappend faults "$open supply pins are on no net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $out/grid_$net.rpt} why]} {
    puts $why
    lappend faults "the grid of $net is not connected"
  }
}

foreach fault $faults {
  puts "checks: FAIL $fault"
}
if {[llength $faults]} {
  exit 1
}
puts "checks: $level passes"
