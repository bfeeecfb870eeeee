# Clock tree completion and timing repair

set block [ord::get_db_block]

# mean latency of the registers, late at the slow corner
proc register_mean {block} {
  set total 0.0
  set registers 0
  foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      continue
    }
    set total [expr {$total + [get_property [sta::find_pin [$inst getName]/CLK] arrival_max_rise]}]
    incr registers
  }
  return [expr {$total / $registers}]
}

# The tree's root beside the clock pin. The tree builder puts its root buffer
# where its first level balances best, which in release 1.2's slice was the
# middle of the core, about 70 um from the northern SRAMs, whose branches
# start at the root; the slice's clock pin is on the north edge beside the
# SRAM columns, where release 1.1's root stood. With CLOCK_ROOT_AT_PIN, the
# root buffer, found as the buffer that the clock port drives, moves to the
# row and site nearest the pin, and the detailed placement at the end of this
# step legalizes it. The tree below it stays as built.
if {[info exists ::env(CLOCK_ROOT_AT_PIN)] && $::env(CLOCK_ROOT_AT_PIN)} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set clock_bterm [$block findBTerm clk]
  set root_inst ""
  foreach iterm [[$clock_bterm getNet] getITerms] {
    if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      set root_inst [$iterm getInst]
    }
  }
  if {$root_inst eq ""} {
    error "clock: the clock port drives no tree buffer"
  }
  set pin_box [$clock_bterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  # the free site nearest the pin: rows stop at the SRAMs, which stand under
  # the pin
  set width [[$root_inst getMaster] getWidth]
  set nearest ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    if {[$box xMax] - [$box xMin] < $width} {
      continue
    }
    set x [expr {$pin_x - $width / 2}]
    set x [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
    set x [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
    set distance [expr {abs($x + $width / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 2]} {
      set nearest [list $row $x $distance]
    }
  }
  if {$nearest eq ""} {
    error "clock: no row takes the root buffer"
  }
  lassign $nearest row x
  set box [$row getBBox]
  lassign [$root_inst getLocation] old_x old_y
  $root_inst setOrient [$row getOrient]
  $root_inst setLocation $x [$box yMin]
  $root_inst setPlacementStatus PLACED
  puts [format "clock: root buffer %s moved from (%.1f, %.1f) to (%.1f, %.1f) um, beside the clock pin" \
    [$root_inst getName] [expr {$old_x / double($dbu)}] [expr {$old_y / double($dbu)}] \
    [expr {$x / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# Bring a partition's insertion delay up to CLOCK_LATENCY_TARGET with buffers
# between the clock port and the tree, so that every partition has the same
# and the top's tree can aim at one figure. Each step keeps the buffer that
# comes nearest without passing the target by more than the tolerance.
if {[info exists ::env(CLOCK_LATENCY_TARGET)]} {
  set target $::env(CLOCK_LATENCY_TARGET)
  set tolerance 3.0
  estimate_parasitics -placement
  set mean [register_mean $block]
  puts "clock: registers at [format %.1f $mean] ps on average, aimed at $target ps"
  set port [lindex [[$block findBTerm clk] getNet] 0]
  for {set step 0} {$step < 6 && $mean < $target - $tolerance} {incr step} {
    set root_loads [lmap iterm [$port getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    lassign [[[lindex $root_loads 0] getInst] getLocation] x y
    set net [odb::dbNet_create $block clock_pad_$step]
    $net setSigType CLOCK
    foreach iterm $root_loads {
      $iterm connect $net
    }
    set best ""
    foreach name $::env(CLOCK_PAD_CELLS) {
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $name] clock_pad_buffer_$step]
      foreach pin [$buffer getITerms] {
        if {[$pin isInputSignal]} {
          $pin connect $port
        } elseif {[$pin isOutputSignal]} {
          $pin connect $net
        }
      }
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      estimate_parasitics -placement
      set reached [register_mean $block]
      odb::dbInst_destroy $buffer
      if {$reached > $target + $tolerance} {
        continue
      }
      if {$best eq "" || $reached > [lindex $best 1]} {
        set best [list $name $reached]
      }
    }
    if {$best eq ""} {
      foreach iterm $root_loads {
        $iterm connect $port
      }
      odb::dbNet_destroy $net
      break
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $best 0]] clock_pad_buffer_$step]
    foreach pin [$buffer getITerms] {
      if {[$pin isInputSignal]} {
        $pin connect $port
      } elseif {[$pin isOutputSignal]} {
        $pin connect $net
      }
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    estimate_parasitics -placement
    set mean [register_mean $block]
    puts "clock: [lindex $best 0] at the root brings the registers to [format %.1f $mean] ps"
  }
}

# Give each SRAM a branch of its own off the register tree, taken near the
# tree's root: a chain of tree buffers toward the SRAM, whose length and last
# cell are chosen to clock its pins SRAM_CLOCK_LEAD ps ahead of the registers'
# mean. The lead pays for the SRAM's late read data to the crossbar and its
# 50 ps of hold; the branch leaves the registers' leaves as the tree built
# them, where the SRAMs' 25 fF pins on a leaf slowed its registers by 30 ps.
proc input_net {inst} {
  foreach input [$inst getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
      return [$input getNet]
    }
  }
  return "NULL"
}
proc late_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}
proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
estimate_parasitics -placement
set mean [register_mean $block]
set target [expr {$mean - $::env(SRAM_CLOCK_LEAD)}]
puts "clock: registers at [format %.1f $mean] ps on average, SRAMs aimed at [format %.1f $target] ps"

# SRAMs and their clock pins
set sram_pins {}
foreach entry $::sram_clock_pins {
  lassign $entry iterm old_net
  dict lappend sram_pins [$iterm getInst] $iterm
}

# The branch starts on the net that the tree's first buffer drives.
if {[dict size $sram_pins]} {
  set port_net [[$block findBTerm clk] getNet]
  set root ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
      set root [[$iterm getInst] findITerm Y]
    }
  }
  if {$root eq "" || [$root getNet] eq "NULL"} {
    error "clock: no buffer at the root of the tree"
  }
  set root_net [$root getNet]
  lassign [center [$root getBBox]] root_x root_y
}

set db [ord::get_db]
set trunk_master [$db findMaster $::env(SRAM_CLOCK_TRUNK_CELL)]
set count 0
dict for {sram pins} $sram_pins {
  lassign [center [[lindex $pins 0] getBBox]] pin_x pin_y
  set best ""

  # Try chains of each length and last cell, each laid evenly from the root
  # to the SRAM, and keep the one whose latency comes nearest the aim with
  # a slew at the SRAM within SRAM_CLOCK_MAX_SLEW.
  foreach length $::env(SRAM_CLOCK_CHAIN_LENGTHS) {
    foreach last $::env(SRAM_CLOCK_LAST_CELLS) {
      set cells {}
      set input_net $root_net
      for {set stage 1} {$stage <= $length} {incr stage} {
        set master [expr {$stage == $length ? [$db findMaster $last] : $trunk_master}]
        set cell [odb::dbInst_create $block $master sram_clock_trial_$stage]
        set output_net [odb::dbNet_create $block sram_clock_trial_net_$stage]
        $output_net setSigType CLOCK
        [$cell findITerm A] connect $input_net
        [$cell findITerm Y] connect $output_net
        set x [expr {round($root_x + ($pin_x - $root_x) * $stage / double($length))}]
        set y [expr {round($root_y + ($pin_y - $root_y) * $stage / double($length))}]
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        lappend cells $cell
        set input_net $output_net
      }
      foreach pin $pins {
        $pin connect $input_net
      }
      estimate_parasitics -placement
      set sram_pin [sta::find_pin [$sram getName]/[[[lindex $pins 0] getMTerm] getName]]
      set latency [late_arrival $sram_pin]
      set error [expr {abs($latency - $target)}]
      set sharp [expr {[get_property $sram_pin slew_max_rise] <= $::env(SRAM_CLOCK_MAX_SLEW)}]
      if {$sharp && ($best eq "" || $error < [lindex $best 2])} {
        set best [list $length $last $error $latency]
      }
      foreach pin $pins {
        $pin disconnect
      }
      foreach cell [lreverse $cells] {
        set net [[$cell findITerm Y] getNet]
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $net
      }
    }
  }

  # Build the chain that came nearest.
  if {$best eq ""} {
    error "clock: no chain clocks [$sram getName] within the slew limit"
  }
  lassign $best length last
  set input_net $root_net
  for {set stage 1} {$stage <= $length} {incr stage} {
    set master [expr {$stage == $length ? [$db findMaster $last] : $trunk_master}]
    set cell [odb::dbInst_create $block $master sram_clock_buffer_${count}_$stage]
    set output_net [odb::dbNet_create $block sram_clock_${count}_$stage]
    $output_net setSigType CLOCK
    [$cell findITerm A] connect $input_net
    [$cell findITerm Y] connect $output_net
    set x [expr {round($root_x + ($pin_x - $root_x) * $stage / double($length))}]
    set y [expr {round($root_y + ($pin_y - $root_y) * $stage / double($length))}]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    set input_net $output_net
  }
  foreach pin $pins {
    $pin connect $input_net
  }
  estimate_parasitics -placement
  foreach pin $pins {
    set name [$sram getName]/[[$pin getMTerm] getName]
    puts "clock: $name behind $length buffers ending in $last,\
      [format %.1f [expr {[late_arrival [sta::find_pin $name]] - $mean}]] ps from the registers' mean"
  }
  incr count
}
global_connect

# Port budgets follow the tree, so read the constraints again now that it stands.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -digits 1 > $::env(REPORTS_DIR)/4_clock_latency.rpt

# repair at both corners
repair_timing_helper
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
