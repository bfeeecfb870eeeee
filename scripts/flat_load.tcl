# Flat timing session: reads every level's netlist and parasitics, links the
# top with its partitions, and reads the top's constraints behind the built
# tree. Sourced by flat_timing.tcl and port_budgets.tcl, which set out,
# platform, stage, top, faults, summary and note first.

# Every input must be there, or the check fails.
set inputs {}
foreach level {lane_pair reorder_crossbar rx_pma} {
  dict set inputs $level netlist [dict get $::env(NETLISTS) $level]
  foreach corner {slow fast} {
    dict set inputs $level $corner [dict get $::env(PARASITICS_[string toupper $corner]) $level]
  }
}
set missing {}
dict for {level files} $inputs {
  dict for {kind path} $files {
    if {![file isfile $path]} {
      lappend missing "$level $kind $path"
    }
  }
}
foreach path [concat $::env(SDC_FILE) $::env(SRAM_LEF) $::env(SRAM_LIB)] {
  if {![file isfile $path]} {
    lappend missing $path
  }
}
if {[llength $missing]} {
  foreach path $missing {
    note "FAIL missing input: $path"
  }
  close $summary
  exit 1
}
if {$stage eq "placed"} {
  note "stage placed: netlists and parasitics estimated from the placed levels, clocks ideal"
} else {
  note "stage final: netlists and extracted parasitics of the routed levels, clocks propagated"
}

# cells and macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(VT) {
  read_lef $platform/lef/asap7sc7p5t_28_[string map {VT {}} $vt]_1x_220121a.lef
}
read_lef $::env(SRAM_LEF)

# Take the platform's libraries of each corner; the fast corner has a later
# copy of one of them that lacks some arcs.
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt $::env(VT) {
    foreach file [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_nldm_2*.lib*] {
      if {![string match *_250407.* $file]} {
        read_liberty -corner $corner $file
      }
    }
  }
  read_liberty -corner $corner $::env(SRAM_LIB)
}

# every level's netlist, linked with its hierarchy
foreach level {lane_pair reorder_crossbar rx_pma} {
  read_verilog [dict get $inputs $level netlist]
}
link_design -hier $top

# parasitics of each partition instance, then of the top
set netlist [open [dict get $inputs $top netlist]]
set text [read $netlist]
close $netlist
set slices {}
set partitions {}
foreach {all master instance} [regexp -all -inline -line {^\s*(lane_pair|reorder_crossbar)\s+(\S+)\s*\(} $text] {
  lappend partitions $instance $master
  if {$master eq "lane_pair"} {
    lappend slices $instance
  }
}
set slices [lsort $slices]
if {[llength $slices] != 4 || [llength $partitions] != 10} {
  note "FAIL the top places [llength $slices] slices and [expr {[llength $partitions] / 2 - [llength $slices]}] crossbars, not 4 and 1"
  close $summary
  exit 1
}
foreach corner {slow fast} {
  foreach {instance master} $partitions {
    read_spef -corner $corner -path $instance [dict get $inputs $master $corner]
  }
  read_spef -corner $corner [dict get $inputs $top $corner]
}
note "linked $top with [llength $slices] slices and the crossbar, [llength [get_cells -hierarchical *]] instances"

# The top's port budgets count from the mean clock arrival at its own
# registers. Read its constraints behind the built tree, with the partitions'
# clock pins held while they are read, so that the mean leaves out the
# partitions' registers as the top's own sign-off does.
if {$stage ne "placed"} {
  set ::clock_tree_built 1
  set partition_clocks [get_pins [lmap {instance master} $partitions {string cat $instance /clk}]]
  set_case_analysis 0 $partition_clocks
}
read_sdc $::env(SDC_FILE)
if {$stage ne "placed"} {
  foreach corner {slow fast} {
    note [format "port budgets count from the top's mean clock arrival, %.1f ps at the %s corner" \
      [mean_clock_arrival clk $corner] $corner]
  }
  unset_case_analysis $partition_clocks
  set_propagated_clock [all_clocks]

  # Read the top's parasitics again, since the loads that the constraints
  # set on the outputs are timed wrongly until then.
  foreach corner {slow fast} {
    read_spef -corner $corner [dict get $inputs $top $corner]
  }
}

# The SRAM has only a typical view, so it keeps the slice's 10% derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeregfile_128x64]

