# Crosstalk bound on flat timing

set out $::env(OUT)
set platform $::env(PLATFORM_DIR)
set mode $::env(MODE)
set setup_factor $::env(COUPLING_SETUP)
set hold_factor $::env(COUPLING_HOLD)
set top rx_pma
set faults {}
file mkdir $out
set_thread_count $::env(THREADS)
set summary [open $out/summary_$mode.txt w]

proc note {text} {
  puts "crosstalk: $text"
  puts $::summary $text
}

proc fail_now {text} {
  note "FAIL $text"
  close $::summary
  exit 1
}

# Every input must be there, or the check fails.
set inputs {}
foreach level {lane_pair reorder_crossbar rx_pma} {
  dict set inputs $level netlist [dict get $::env(NETLISTS) $level]
  dict set inputs $level parasitics [dict get $::env(PARASITICS) $level]
}
set missing {}
dict for {level files} $inputs {
  dict for {kind path} $files {
    if {![file isfile $path]} {
      lappend missing "$level $kind $path"
    }
  }
}
foreach path [list $::env(SDC_FILE) $::env(SRAM_LEF) $::env(SRAM_LIB)] {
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
note "mode $mode: coupling capacitance counted $setup_factor times for setup at the slow corner and $hold_factor times for hold at the fast corner"

# Count the coupling capacitors in each file: entries of a *CAP section that
# name two nodes. An extraction that grounded them leaves nothing to bound.
proc couplings {path} {
  set channel [open $path]
  set count 0
  set inside 0
  while {[gets $channel line] >= 0} {
    if {[string index $line 0] eq "*"} {
      set inside [string equal -length 4 $line "*CAP"]
      continue
    }
    if {$inside && [llength [regexp -all -inline {\S+} $line]] == 4} {
      incr count
    }
  }
  close $channel
  return $count
}
dict for {level files} $inputs {
  set path [dict get $files parasitics]
  set count [couplings $path]
  if {$count == 0} {
    fail_now "no coupling capacitance in the parasitics of $level ($path)"
  }
  note "$level: $count coupling entries in [file tail $path]"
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

# partition instances of the top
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
  fail_now "the top places [llength $slices] slices and [expr {[llength $partitions] / 2 - [llength $slices]}] crossbars, not 4 and 1"
}

# The slow corner counts every coupling capacitance at the setup factor, as
# if each neighbor switched against the net, and the fast corner at the hold
# factor, as if each switched with it. Both sides of a corner take its
# factor, so a clock path shared by launch and capture moves as one.
proc read_parasitics {instance path} {
  foreach {corner factor} [list slow $::setup_factor fast $::hold_factor] {
    set scope [expr {$instance eq "" ? {} : [list -path $instance]}]
    read_spef -corner $corner -coupling_reduction_factor $factor {*}$scope $path
  }
}
foreach {instance master} $partitions {
  read_parasitics $instance [dict get $inputs $master parasitics]
}
read_parasitics "" [dict get $inputs $top parasitics]
note "linked $top with [llength $slices] slices and the crossbar, [llength [get_cells -hierarchical *]] instances"

# Read the constraints as flat timing does: behind the built tree, with the
# partitions' clock pins held while the port budgets take the top's mean
# clock arrival.
set ::clock_tree_built 1
set partition_clocks [get_pins [lmap {instance master} $partitions {string cat $instance /clk}]]
set_case_analysis 0 $partition_clocks
read_sdc $::env(SDC_FILE)
foreach corner {slow fast} {
  note [format "port budgets count from the top's mean clock arrival, %.1f ps at the %s corner" \
    [mean_clock_arrival clk $corner] $corner]
}
unset_case_analysis $partition_clocks
set_propagated_clock [all_clocks]

# Read the top's parasitics again, since the loads that the constraints set
# on the outputs are timed wrongly until then.
read_parasitics "" [dict get $inputs $top parasitics]

# The SRAM has only a typical view, so it keeps the slice's 10% derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeregfile_128x64]

# Setup counts at the slow corner and hold at the fast one.
set checks {setup {max slow} hold {min fast}}

proc worst {paths} {
  tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]
}

# Name the level of a failing endpoint: a partition instance, or the top.
proc level_of {path} {
  set pin [get_full_name [get_property $path endpoint]]
  if {[regexp {^(u_pair_\d+|u_crossbar)/} $pin all instance]} {
    return $instance
  }
  return top
}

dict for {kind view} $checks {
  lassign $view side corner
  set slack [worst_slack -$side -corner $corner]
  if {abs($slack) > 1e6} {
    fail_now "no $kind path is timed at the $corner corner"
  }
  note [format "%s at the %s corner: worst slack %.1f ps, total %.1f ps" \
    $kind $corner $slack [total_negative_slack -$side -corner $corner]]
  if {$slack < 0} {
    set failing [find_timing_paths -path_delay $side -corner $corner -slack_max 0 \
      -group_path_count 100000 -endpoint_path_count 1]
    set levels {}
    foreach path $failing {
      dict incr levels [level_of $path]
    }
    set counts [lmap {level count} [lsort -stride 2 -index 0 $levels] {string cat $level " " $count}]
    note "$kind fails at [llength $failing] endpoints: [join $counts {, }]"
    lappend faults [format "%s fails at the %s corner by %.1f ps" $kind $corner [expr {-$slack}]]
  }
  report_checks -path_delay $side -corner $corner -group_path_count 20 -endpoint_path_count 1 \
    -fields {capacitance slew fanout nets} -digits 1 > $out/${kind}_$mode.txt

  # south edge ports and the SRAM data across the channels, for the record
  set ports [concat [find_timing_paths -path_delay $side -corner $corner -from [all_inputs]] \
    [find_timing_paths -path_delay $side -corner $corner -to [all_outputs]]]
  set rdata [find_timing_paths -path_delay $side -corner $corner -through [get_pins u_crossbar/ram_rdata*]]
  foreach {name paths} [list "port paths" $ports "ram_rdata into the crossbar" $rdata] {
    if {![llength $paths]} {
      lappend faults "no $kind path on $name at the $corner corner"
      continue
    }
    note [format "%s at the %s corner, %s: worst slack %.1f ps" $kind $corner $name [worst $paths]]
  }
}

# The read loop's bound is one core cycle, so shift leaves it out.
if {$mode eq "func"} {
  set paths [find_timing_paths -path_delay max -corner slow \
    -through [get_pins u_pair_*/lane_ready*] -through [get_pins u_pair_*/read_enable*] \
    -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {![llength $paths]} {
    lappend faults "no read loop path from a slice's ready flags to the enables"
  } else {
    set loop [worst $paths]
    note [format "read loop at the slow corner: worst slack %.1f ps over %d endpoints" $loop [llength $paths]]
    if {$loop < 0} {
      lappend faults [format "the read loop fails by %.1f ps" [expr {-$loop}]]
    }
  }
  report_checks -path_delay max -corner slow -through [get_pins u_pair_*/lane_ready*] \
    -through [get_pins u_pair_*/read_enable*] -group_path_count 4 \
    -fields {capacitance slew fanout nets} -digits 1 > $out/read_loop.txt
}

foreach fault $faults {
  note "FAIL $fault"
}
close $summary
if {[llength $faults]} {
  exit 1
}
puts "crosstalk: mode $mode passes"
