# Clock tree of a routed level, net level by net level

set build $::env(TREE_BUILD)
set level $::env(LEVEL)
set out $::env(OUT)
set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set tag [dict get {slow SS fast FF} $corner]
set_thread_count $::env(THREADS)
file mkdir $out

# PARTITION_VIEWS leaves the constraints' drivers off the input ports, as
# when the level's views are written.
set drivers [expr {[info exists ::env(PARTITION_VIEWS)] ? "without" : "with"}]
set report [open $out/${level}_${corner}_$drivers.txt w]

proc note {text} {
  puts "clock tree: $text"
  puts $::report $text
  flush stdout
}

proc fail {text} {
  note "FAIL $text"
  close $::report
  exit 1
}

# Check the inputs. The parasitics are those that flat timing read, and the
# top reads its partitions through their views.
# STAGE names an earlier saved stage of the layout flow (4_cts for the tree
# step's database), which is timed on estimated wires, with no routed wire.
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_final"}]
set db $build/$level/flow/results/asap7/$level/base/$stage.odb
set spef $build/checks/flat_timing/final/$level.spef
set inputs [list $db $::env(SDC_FILE)]
if {$stage eq "6_final"} {
  lappend inputs $spef
}
set lefs [list $platform/lef/fakeregfile_128x64.lef]
set libs [list $platform/lib/NLDM/fakeregfile_128x64.lib]
if {$level eq "rx_pma"} {
  set lefs {}
  set libs {}
  foreach partition {lane_pair reorder_crossbar} {
    lappend lefs $build/$partition/views/$partition.lef
    lappend libs $build/$partition/views/${partition}_$corner.lib
  }
}
foreach path [concat $inputs $lefs $libs] {
  if {![file isfile $path]} {
    fail "missing input: $path"
  }
}

# Read one corner.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(VT) {
  read_lef $platform/lef/asap7sc7p5t_28_[string map {VT {}} $vt]_1x_220121a.lef
}
foreach path $lefs {
  read_lef $path
}
foreach vt $::env(VT) {
  foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_nldm_2*.lib*]] {
    if {![string match *_250407.* $file]} {
      read_liberty $file
    }
  }
}
foreach path $libs {
  read_liberty $path
}
read_db $db
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
if {$stage eq "6_final"} {
  read_spef $spef
  note "$level of $build at the $corner corner: [file tail $db], parasitics of flat timing, $drivers port drivers"
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  note "$level of $build at the $corner corner: [file tail $db], estimated wires, $drivers port drivers"
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc um {value} {
  format %.1f [expr {$value / double($::dbu)}]
}

proc place {iterm} {
  lassign [$iterm getAvgXY] found x y
  return "([um $x], [um $y])"
}

proc middle_of {inst} {
  set box [$inst getBBox]
  return "([um [expr {([$box xMin] + [$box xMax]) / 2}]], [um [expr {([$box yMin] + [$box yMax]) / 2}]])"
}

proc wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  return [$wire getLength]
}

proc late {pin} {
  get_property [get_pins $pin] arrival_max_rise
}

proc early {pin} {
  get_property [get_pins $pin] arrival_min_rise
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc spread {values} {
  if {![llength $values]} {
    return "-"
  }
  format "%.1f / %.1f / %.1f" [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values]
}

proc tree_cell {inst} {
  regexp {^(BUF|INV|CKINV|HB|ICG)} [[$inst getMaster] getName]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

# A partition view's insertion delay at its clock pin, rise at the sharpest
# edge: least and most, as its Liberty file gives them.
proc view_insertion {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set start [string first {pin("clk")} $text]
  set found {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $kind;" $text $start]
    if {$start < 0 || $at < 0 || ![regexp -start $at {cell_rise\([^)]*\)\s*\{\s*values\("([-0-9.]+)} $text all value]} {
      fail "no $kind at the clock pin in $path"
    }
    lappend found $value
  }
  return $found
}

# Walk the tree from the clk port. Net level 0 is the port's net, and the
# tree cells on net level n drive net level n + 1.
set port [$block findBTerm clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  fail "no clk port with a net"
}
set port_box [$port getBBox]
note [format "clk port at (%s, %s) um" [um [expr {([$port_box xMin] + [$port_box xMax]) / 2}]] \
  [um [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]]

set frontier [list [list [$port getNet] {}]]
set depth 0
set registers {}
set macros {}
set total_wire 0
set total_cells 0
while {[llength $frontier]} {
  set next {}
  set masters [dict create]
  set wire 0
  set fanout 0
  set sinks {}
  set macro_count 0
  foreach entry $frontier {
    lassign $entry net path
    incr wire [wire_length $net]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      incr fanout
      set inst [$iterm getInst]
      set pin [$inst getName]/[[$iterm getMTerm] getName]
      if {[tree_cell $inst]} {
        dict lappend masters [regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] ""] $pin
        set output [output_of $inst]
        if {$output eq ""} {
          fail "tree cell [$inst getName] drives nothing"
        }
        lappend next [list [$output getNet] [concat $path [list [list $inst $pin]]]]
      } elseif {[[$inst getMaster] isBlock]} {
        lappend macros [list $pin $iterm $depth $path]
        incr macro_count
      } else {
        lappend sinks $pin
        lappend registers $pin
      }
    }
  }
  set cells [concat {*}[dict values $masters]]
  incr total_cells [llength $cells]
  incr total_wire $wire
  set names [lmap {master pins} $masters {format "%d %s at %.1f" [llength $pins] $master [mean [lmap pin $pins {late $pin}]]}]
  note [format "net level %2d: %3d nets, %6s um, fanout %4d; %3d tree cells%s late %s ps; %4d registers late %s ps; %d macro pins" \
    $depth [llength $frontier] [um $wire] $fanout [llength $cells] \
    [expr {[llength $names] ? " ([join $names {, }])" : ""}] [spread [lmap pin $cells {late $pin}]] \
    [llength $sinks] [spread [lmap pin $sinks {late $pin}]] $macro_count]
  set frontier $next
  incr depth
}
note [format "tree: %d cells, %s um of routed wire, %d register clock pins, %d macro clock pins" \
  $total_cells [um $total_wire] [llength $registers] [llength $macros]]

# Report the root buffer, the tree cell on the port's net.
foreach iterm [[$port getNet] getITerms] {
  set inst [$iterm getInst]
  if {[$iterm getIoType] eq "INPUT" && [tree_cell $inst]} {
    note [format "root %s %s at %s um, input late %.1f ps" [$inst getName] [[$inst getMaster] getName] \
      [middle_of $inst] [late [$inst getName]/[[$iterm getMTerm] getName]]]
  }
}

# Report the registers' late mean, as the port budgets take it, and their
# mean midway between early and late, as the constraints' mean clock
# arrival takes it.
set register_pins [lmap pin $registers {expr {[string match */CLK $pin] ? $pin : [continue]}}]
if {![llength $register_pins]} {
  fail "the tree reaches no register"
}
note [format "registers: %d clock pins, late %s ps (least / mean / most), midway mean %.1f ps" \
  [llength $register_pins] [spread [lmap pin $register_pins {late $pin}]] \
  [mean [lmap pin $register_pins {expr {([early $pin] + [late $pin]) / 2}}]]]
note [format "constraints' mean clock arrival of clk: %.1f ps" [mean_clock_arrival clk]]

# List the macro clock pins, each with its path from the port, and for a
# partition the insertion delay of its view.
foreach entry [lsort -index 0 $macros] {
  lassign $entry pin iterm depth path
  set master [[[$iterm getInst] getMaster] getName]
  set line [format "%s (%s) at %s um, net level %d, late %.1f ps, early %.1f ps, slew %.1f ps" \
    $pin $master [place $iterm] $depth [late $pin] [early $pin] [get_property [get_pins $pin] slew_max_rise]]
  set view $build/$master/views/${master}_$corner.lib
  if {$level eq "rx_pma"} {
    lassign [view_insertion $view] least most
    append line [format "; view insertion %.1f to %.1f ps, so its registers at %.1f to %.1f ps" \
      $least $most [expr {[late $pin] + $least}] [expr {[late $pin] + $most}]]
  }
  note $line
  foreach step $path {
    lassign $step inst input
    set net [[output_of $inst] getNet]
    note [format "  %-34s %-22s at %-16s late %6.1f ps, drives %6s um to %d pins" [$inst getName] \
      [[$inst getMaster] getName] [middle_of $inst] [late $input] \
      [um [wire_length $net]] [expr {[llength [$net getITerms]] - 1}]]
  }
}

# Time the hold of the input ports that HOLD_PORTS matches: slack, the port's
# arrival, which the constraints count from the mean clock arrival, the data
# delay and the capture clock. The hand-off read-back counts the arrival
# from the midpoint of the top view's least and most insertion delay
# instead, so without the drivers, as the views are timed, the slack moved
# by that difference is its margin. One row a port, the least few noted.
if {[info exists ::env(HOLD_PORTS)] && $::env(HOLD_PORTS) ne ""} {
  set view $build/$level/views/${level}_$corner.lib
  if {![file isfile $view]} {
    fail "missing input: $view"
  }
  lassign [view_insertion $view] least most
  set middle [expr {($least + $most) / 2}]
  note [format "%s view insertion %.1f to %.1f ps, midpoint %.1f ps" $level $least $most $middle]
  set rows {}
  foreach port [get_ports $::env(HOLD_PORTS)] {
    set name [get_full_name $port]
    set path [lindex [find_timing_paths -path_delay min -from $port] 0]
    if {$path eq ""} {
      fail "no hold path from $name"
    }
    set start [get_property [lindex [get_property $path points] 0] arrival]
    set slack [get_property $path slack]
    set end [get_full_name [get_property $path endpoint]]
    regsub {/[^/]+$} $end /CLK clock_pin
    set readback [expr {$drivers eq "without" ? $slack + $middle - $start : "-"}]
    lappend rows [list $name $end $slack $start [expr {[get_property $path arrival] - $start}] \
      [late $clock_pin] $readback]
  }
  if {![llength $rows]} {
    fail "no port matches $::env(HOLD_PORTS)"
  }
  set table [open $out/hold_${corner}_$drivers.tsv w]
  puts $table "port\tendpoint\tslack_ps\tport_ps\tdata_ps\tcapture_late_ps\treadback_ps"
  foreach row [lsort -real -index 2 $rows] {
    puts $table [join [lmap value $row {expr {[string is double -strict $value] ? [format %.2f $value] : $value}}] \t]
  }
  close $table
  set orders [list 2 "least slack"]
  if {$drivers eq "without"} {
    lappend orders 6 "least read-back margin"
  }
  foreach {key label} $orders {
    foreach row [lrange [lsort -real -index $key $rows] 0 1] {
      lassign $row name end slack start data capture readback
      note [format "%s: %s to %s, slack %.1f ps, port at %.1f ps, data %.1f ps, capture clock late %.1f ps, read-back %s ps" \
        $label $name $end $slack $start $data $capture \
        [expr {$readback eq "-" ? "-" : [format %+.1f $readback]}]]
    }
  }
  note "hold of [llength $rows] ports written to $out/hold_${corner}_$drivers.tsv"
}
close $report
puts "clock tree: wrote $out/${level}_${corner}_$drivers.txt"
