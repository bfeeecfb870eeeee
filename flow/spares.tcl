# Spare cells

set block [ord::get_db_block]

# Registers fixed in rows for the timed global placement (flow/output_rows.tcl)
# are released, so that detailed placement legalizes them where they stand.
if {[info exists ::row_registers]} {
  foreach inst $::row_registers {
    $inst setPlacementStatus PLACED
  }
  puts "spares: [llength $::row_registers] registers placed in rows released for detailed placement"
}
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set vt $::env(SPARE_VT)
set group_cells [list inv INVx2 nand2 NAND2x1 nor2 NOR2x1 aoi22 AOI22x1 oai22 OAI22x1 buf BUFx2]
set tie_master TIELOx1_ASAP7_75t_$vt

# Count the level's cells, macros, taps and fill left out.
set cells 0
set scan_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match spare_* [$inst getName]]} {
    error "spares: [$block getName] already holds [$inst getName]"
  }
  if {[$master isBlock] || [$master isFiller] || [string match *WELLTAP* [$master getType]]} {
    continue
  }
  incr cells
  if {[string match SDFH* [$master getName]]} {
    dict incr scan_masters [$master getName]
  }
}
set groups [expr {($cells + $::env(SPARE_GROUP_CELLS) - 1) / $::env(SPARE_GROUP_CELLS)}]
puts "spares: [$block getName] holds $cells cells after global placement, so $groups groups"

# Measure a group's width.
set group_width 0
foreach {kind name} $group_cells {
  incr group_width [[$db findMaster ${name}_ASAP7_75t_$vt] getWidth]
}
incr group_width [[$db findMaster $tie_master] getWidth]

# Keep out of every macro and partition and of its halo. The rows stop short
# of the halos that the floorplan gave by setting, so those need no box here.
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  set margins {0 0 0 0}
  if {$halo ne "NULL"} {
    set margins [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
  }
  lassign $margins left bottom right top
  lappend keepouts [list [expr {[$box xMin] - $left}] [expr {[$box yMin] - $bottom}] \
    [expr {[$box xMax] + $right}] [expr {[$box yMax] + $top}]]
}

# Collect free sites for a group along every row, two microns apart.
set sites {}
set sample [expr {round(2.16 * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set step [[$row getSite] getWidth]
  set spans [list [list [$box xMin] [$box xMax]]]
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    if {$y0 >= [$box yMax] || $y1 <= $y} {
      continue
    }
    set cut {}
    foreach span $spans {
      lassign $span from to
      if {$x1 <= $from || $x0 >= $to} {
        lappend cut $span
        continue
      }
      if {$x0 > $from} {
        lappend cut [list $from $x0]
      }
      if {$x1 < $to} {
        lappend cut [list $x1 $to]
      }
    }
    set spans $cut
  }
  foreach span $spans {
    lassign $span from to
    set x [expr {[$box xMin] + (($from - [$box xMin] + $step - 1) / $step) * $step}]
    for {} {$x + $group_width <= $to} {incr x [expr {($sample / $step) * $step}]} {
      lappend sites [list $x $y [$row getOrient]]
    }
  }
}
puts "spares: [llength $sites] free sites for a group"

# Pick count sites spread evenly over the given ones: the finest grid over
# their extent with at least count occupied squares, squares taken evenly
# in serpentine order, and in each the site nearest its middle.
proc spread {sites count} {
  if {$count == 0} {
    return {}
  }
  if {[llength $sites] < $count} {
    error "spares: [llength $sites] free sites for $count places"
  }
  set xs [lmap site $sites {lindex $site 0}]
  set ys [lmap site $sites {lindex $site 1}]
  set x0 [tcl::mathfunc::min {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set wide [expr {max([tcl::mathfunc::max {*}$xs] - $x0, 1)}]
  set tall [expr {max([tcl::mathfunc::max {*}$ys] - $y0, 1)}]
  set columns [expr {max(1, round(sqrt($count * double($wide) / $tall)))}]
  set rows [expr {max(1, int(ceil(double($count) / $columns)))}]
  while 1 {
    set squares [dict create]
    foreach site $sites {
      lassign $site x y
      set column [expr {min($columns - 1, int(($x - $x0) * double($columns) / $wide))}]
      set row [expr {min($rows - 1, int(($y - $y0) * double($rows) / $tall))}]
      dict lappend squares [list $row $column] $site
    }
    if {[dict size $squares] >= $count} {
      break
    }
    set columns [expr {$columns + max(1, $columns / 4)}]
    set rows [expr {$rows + max(1, $rows / 4)}]
  }
  set order {}
  foreach key [dict keys $squares] {
    lassign $key row column
    lappend order [list $row [expr {$row % 2 ? -$column : $column}] $key]
  }
  set order [lsort -integer -index 0 [lsort -integer -index 1 $order]]
  set picked {}
  set occupied [llength $order]
  for {set index 0} {$index < $count} {incr index} {
    set key [lindex $order [expr {int(($index + 0.5) * $occupied / $count)}] 2]
    lassign $key row column
    set middle_x [expr {$x0 + ($column + 0.5) * $wide / $columns}]
    set middle_y [expr {$y0 + ($row + 0.5) * $tall / $rows}]
    set best ""
    foreach site [dict get $squares $key] {
      set distance [expr {abs([lindex $site 0] - $middle_x) + abs([lindex $site 1] - $middle_y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $site]
      }
    }
    lappend picked [lindex $best 1]
  }
  return $picked
}

# Place a cell on a site.
proc place_cell {block db master name site} {
  lassign $site x y orient
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Split the sites between the top's north channel and the rest.
set flops {}
if {[info exists ::env(SPARE_FLOPS)]} {
  set flops $::env(SPARE_FLOPS)
}
set flop_count [tcl::mathop::+ 0 {*}[lmap {clock count} $flops {set count}]]
if {[info exists ::env(SPARE_NORTH_MODULES)]} {
  set north [tcl::mathfunc::max {*}[lmap keepout $keepouts {lindex $keepout 3}]]

  # Find the modules' cells in the north channel.
  set module_xs {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach module $::env(SPARE_NORTH_MODULES) {
      if {[string match $module.* $name] || [string match $module/* $name]} {
        lassign [$inst getLocation] x y
        if {$y >= $north} {
          lappend module_xs $x
        }
      }
    }
  }
  if {[llength $module_xs] < 10} {
    error "spares: [llength $module_xs] cells of $::env(SPARE_NORTH_MODULES) in the north channel"
  }
  set module_xs [lsort -integer $module_xs]
  set west [lindex $module_xs [expr {[llength $module_xs] / 10}]]
  set east [lindex $module_xs [expr {[llength $module_xs] * 9 / 10}]]
  puts "spares: $::env(SPARE_NORTH_MODULES) lie from [expr {$west / double($dbu)}] to\
    [expr {$east / double($dbu)}] um in the north channel"

  set north_sites {}
  set other_sites {}
  foreach site $sites {
    lassign $site x y
    if {$y >= $north && $x >= $west && $x <= $east} {
      lappend north_sites $site
    } elseif {$y < $north} {
      lappend other_sites $site
    }
  }
  set north_groups [expr {min($groups - 1, max(1, round($groups * $::env(SPARE_NORTH_SHARE))))}]

  # Interleave the flip-flops with the north groups.
  set north_picked [spread $north_sites [expr {$north_groups + $flop_count}]]
  set flop_sites {}
  set group_sites {}
  set slots [llength $north_picked]
  set flop_slots {}
  for {set index 0} {$index < $flop_count} {incr index} {
    lappend flop_slots [expr {int(($index + 0.5) * $slots / $flop_count)}]
  }
  for {set index 0} {$index < $slots} {incr index} {
    if {$index in $flop_slots} {
      lappend flop_sites [lindex $north_picked $index]
    } else {
      lappend group_sites [lindex $north_picked $index]
    }
  }
  lappend group_sites {*}[spread $other_sites [expr {$groups - $north_groups}]]
  puts "spares: $north_groups groups and $flop_count flip-flops in the north channel,\
    [expr {$groups - $north_groups}] groups over the south strip and the channels"
} else {
  set group_sites [spread $sites $groups]
  set flop_sites [spread $sites $flop_count]
}

# Place the groups, each gate's inputs on the group's tie cell.
set report [open $::env(REPORTS_DIR)/spares.txt w]
puts $report "cells $cells"
puts $report "groups $groups"
set number 0
foreach site $group_sites {
  lassign $site x y orient
  set tie [place_cell $block $db $tie_master spare_g${number}_tie $site]
  set low [odb::dbNet_create $block spare_g${number}_low]
  [$tie findITerm L] connect $low
  $tie setDoNotTouch 1
  set x [expr {$x + [[$tie getMaster] getWidth]}]
  foreach {kind name} $group_cells {
    set gate [place_cell $block $db ${name}_ASAP7_75t_$vt spare_g${number}_$kind [list $x $y $orient]]
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $low
      }
    }
    $gate setDoNotTouch 1
    set x [expr {$x + [[$gate getMaster] getWidth]}]
  }
  $low setDoNotTouch 1
  puts $report "group $number [expr {[lindex $site 0] / double($dbu)}] [expr {$y / double($dbu)}]"
  incr number
}

# Place the spare scan flip-flops on their clocks' nets, ahead of the tree,
# so that the tree builder hangs them on its leaves. They stay open to the
# tree builder and repair, which stops at a held cell on a clock net.
if {$flop_count} {
  set flop_master [lindex [lsort -stride 2 -index 1 -integer -decreasing $scan_masters] 0]
  if {$flop_master eq ""} {
    error "spares: [$block getName] has no scan flip-flop to copy"
  }
}
set index 0
foreach {clock count} $flops {
  set port [$block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "spares: [$block getName] has no clock net $clock"
  }
  for {set number 0} {$number < $count} {incr number} {
    set site [lindex $flop_sites $index]
    set name spare_ff_${clock}_$number
    set tie [place_cell $block $db $tie_master ${name}_tie $site]
    set low [odb::dbNet_create $block ${name}_low]
    [$tie findITerm L] connect $low
    $tie setDoNotTouch 1
    lassign $site x y orient
    set flop [place_cell $block $db $flop_master $name \
      [list [expr {$x + [[$tie getMaster] getWidth]}] $y $orient]]
    foreach pin {D SI SE} {
      [$flop findITerm $pin] connect $low
    }
    [$flop findITerm CLK] connect [$port getNet]
    $low setDoNotTouch 1
    puts $report "flop $name $clock [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]"
    incr index
  }
}
close $report

# Join the new cells to the supplies.
global_connect
puts "spares: $groups groups of [expr {[llength $group_cells] / 2}] gates and a tie cell,\
  $flop_count flip-flops"
