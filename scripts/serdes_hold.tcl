# Hold of the SerDes input paths of the routed top, taken apart
#
# Times the top's final database with the partitions' views at the fast
# corner, with the flow's extraction and the top's constraints, and splits
# the hold slack of each serdes_data port's worst path into the delay from
# the port to the capture pin (data) and the capture offset: the capture
# register's clock arrival less the port's arrival, with its hold time and
# the hold uncertainty. Port arrivals count from the mean clock arrival at the
# registers, as the constraints set them, so the offset shows how late a
# capture register's clock comes against that mean. Writes one row a port to
# OUT/serdes_hold.tsv and a summary; fails on a missing input or a port
# without a timed path.

set build $::env(HOLD_BUILD)
set out $::env(OUT)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)
file mkdir $out

proc note {text} {
  puts "serdes hold: $text"
  flush stdout
}

set db $build/rx_pma/flow/results/asap7/rx_pma/base/6_final.odb
set inputs [list $db $::env(SDC_FILE)]
foreach level {lane_pair reorder_crossbar} {
  lappend inputs $build/$level/views/$level.lef $build/$level/views/${level}_fast.lib
}
foreach path $inputs {
  if {![file isfile $path]} {
    note "FAIL missing input: $path"
    exit 1
  }
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(VT) {
  read_lef $platform/lef/asap7sc7p5t_28_[string map {VT {}} $vt]_1x_220121a.lef
}
foreach level {lane_pair reorder_crossbar} {
  read_lef $build/$level/views/$level.lef
}
foreach vt $::env(VT) {
  foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_FF_nldm_2*.lib*]] {
    if {![string match *_250407.* $file]} {
      read_liberty $file
    }
  }
}
foreach level {lane_pair reorder_crossbar} {
  read_liberty $build/$level/views/${level}_fast.lib
}
read_db $db
source $platform/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set ports [get_ports serdes_data*]
set rows {}
set table [open $out/serdes_hold.tsv w]
puts $table "port\tendpoint\tslack_ps\tdata_ps\toffset_ps"
foreach port $ports {
  set path [lindex [find_timing_paths -path_delay min -from $port] 0]
  if {$path eq ""} {
    note "FAIL no timed hold path from [get_full_name $port]"
    exit 1
  }
  set start [get_property [lindex [get_property $path points] 0] arrival]
  set slack [get_property $path slack]
  set data [expr {[get_property $path arrival] - $start}]
  set offset [expr {[get_property $path required] - $start}]
  lappend rows [list $slack $data $offset]
  puts $table [join [list [get_full_name $port] [get_full_name [get_property $path endpoint]] \
    [format %.2f $slack] [format %.2f $data] [format %.2f $offset]] \t]
}
close $table

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}
set sorted [lsort -real -index 0 $rows]
set worst [lrange $sorted 0 49]
set under 0
foreach row $rows {
  if {[lindex $row 0] < 12} {
    incr under
  }
}
note [format "%d ports: hold slack least %.1f ps, 1st percentile %.1f, median %.1f; %d under 12 ps" \
  [llength $rows] [lindex $sorted 0 0] [lindex $sorted [expr {[llength $rows] / 100}] 0] \
  [median [lmap row $rows {lindex $row 0}]] $under]
note [format "all ports: data median %.1f ps, capture offset median %.1f ps, largest %.1f ps" \
  [median [lmap row $rows {lindex $row 1}]] [median [lmap row $rows {lindex $row 2}]] \
  [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 2}]]]
note [format "50 least: data median %.1f ps, capture offset median %.1f ps" \
  [median [lmap row $worst {lindex $row 1}]] [median [lmap row $worst {lindex $row 2}]]]
note "wrote $out/serdes_hold.tsv"
