# Flat timing across the hierarchy

set out $::env(OUT)
set platform $::env(PLATFORM_DIR)
set stage $::env(STAGE)
set top rx_pma
set faults {}
file mkdir $out
set_thread_count $::env(THREADS)
set summary [open $out/summary.txt w]

proc note {text} {
  puts "flat timing: $text"
  puts $::summary $text
}

source [file join [file dirname [info script]] flat_load.tcl]

# setup and hold at both corners
foreach corner {slow fast} {
  set setup [worst_slack -max -corner $corner]
  set hold [worst_slack -min -corner $corner]
  note [format "%s corner: worst setup slack %.1f ps, total %.1f ps; worst hold slack %.1f ps" \
    $corner $setup [total_negative_slack -max -corner $corner] $hold]
  if {$setup < 0} {
    lappend faults [format "setup fails at the %s corner (%.1f ps)" $corner $setup]
  }
  if {$hold < 0} {
    lappend faults [format "hold fails at the %s corner (%.1f ps)" $corner $hold]
  }
  report_checks -path_delay min_max -corner $corner -group_path_count 10 -digits 1 > $out/paths_$corner.txt

  # paths from and to the top's ports alone
  foreach {side kind} {max setup min hold} {
    set paths [concat [find_timing_paths -path_delay $side -corner $corner -from [all_inputs]] \
      [find_timing_paths -path_delay $side -corner $corner -to [all_outputs]]]
    set worst ""
    foreach path $paths {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    if {$worst eq ""} {
      lappend faults "no $kind path from or to a port at the $corner corner"
    } else {
      note [format "%s corner: worst %s slack on port paths %.1f ps" $corner $kind $worst]
    }
  }
}

# Read loop: from each slice's ready flags through the top to each slice's
# enables, and the endpoints that those paths reach.
set worst_loop ""
set endpoints {}
puts $summary "read loop slack at the slow corner, ps (row: source slice, column: sink slice)"
puts $summary [format "%-10s %s" "" [join [lmap sink $slices {format %9s $sink}] ""]]
foreach source $slices {
  set row {}
  foreach sink $slices {
    set paths [find_timing_paths -path_delay max -corner slow \
      -through [get_pins $source/lane_ready*] -through [get_pins $sink/read_enable*] \
      -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {![llength $paths]} {
      lappend faults "no read loop path from $source to $sink"
      lappend row [format %9s none]
      continue
    }
    set slack [get_property [lindex $paths 0] slack]
    foreach path $paths {
      set slack [expr {min($slack, [get_property $path slack])}]
      set clock_pin [get_property $path endpoint_clock_pin]
      if {$clock_pin ne ""} {
        dict set endpoints $sink [get_full_name $clock_pin] 1
      }
    }
    lappend row [format %9.1f $slack]
    if {$worst_loop eq "" || $slack < $worst_loop} {
      set worst_loop $slack
    }
  }
  puts $summary [format "%-10s %s" $source [join $row ""]]
}
if {$worst_loop eq ""} {
  note "read loop: no path from a slice's ready flags to the enables"
} else {
  note [format "read loop: worst slack %.1f ps over %d source and sink slices" $worst_loop [llength $slices]]
}
if {$worst_loop ne "" && $worst_loop < 0} {
  lappend faults [format "the read loop fails by %.1f ps" [expr {-$worst_loop}]]
}
report_checks -path_delay max -corner slow -through [get_pins u_pair_*/lane_ready*] \
  -through [get_pins u_pair_*/read_enable*] -group_path_count 4 -digits 1 > $out/read_loop.txt

# Clock skew: the spread of late arrivals at the registers' clock pins across
# the hierarchy, and between the loop's endpoints in different slices.
if {$stage eq "placed"} {
  lappend faults "clock skew not measured: the clocks are ideal until the tree is built"
} else {
  set latencies {}
  foreach pin [all_registers -edge_triggered -clock_pins -clock clk] {
    lappend latencies [get_property $pin arrival_max]
  }
  set spread [expr {[tcl::mathfunc::max {*}$latencies] - [tcl::mathfunc::min {*}$latencies]}]
  note [format "clock skew across the hierarchy: %.1f ps over %d register clock pins, at most 100" $spread [llength $latencies]]
  if {$spread > 100.0} {
    lappend faults [format "clock skew across the hierarchy is %.1f ps" $spread]
  }
  set loop_skew 0.0
  dict for {slice pins} $endpoints {
    set arrivals($slice) [lmap pin [dict keys $pins] {get_property [get_pins $pin] arrival_max}]
  }
  foreach late [dict keys $endpoints] {
    foreach early [dict keys $endpoints] {
      if {$late ne $early} {
        set skew [expr {[tcl::mathfunc::max {*}$arrivals($late)] - [tcl::mathfunc::min {*}$arrivals($early)]}]
        set loop_skew [expr {max($loop_skew, $skew)}]
      }
    }
  }
  note [format "read loop endpoint skew between slices: %.1f ps, at most 50" $loop_skew]
  if {$loop_skew > 50.0} {
    lappend faults [format "the read loop's endpoints in different slices are %.1f ps apart" $loop_skew]
  }
  report_clock_latency -digits 1 > $out/clock_latency.txt
}

foreach fault $faults {
  note "FAIL $fault"
}
close $summary
if {[llength $faults]} {
  exit 1
}
puts "flat timing: passes"
