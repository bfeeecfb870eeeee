# Clock tree completion and timing repair

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Follow a clock net back to its port, and tell whether a clock gate lies on the way.
proc clock_gated {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 40} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return 0
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 1
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return 1
    }
    set input "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input $iterm
        break
      }
    }
    if {$input eq "NULL"} {
      return 1
    }
    set net [$input getNet]
  }
  return 1
}

# Leaf nets of the tree: driven by a tree cell, with register clock pins on
# them, and no clock gate above.
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match *clk* [$net getName]]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set master [[$driver getInst] getMaster]
  if {![regexp {^(BUF|INV|CKINV)} [$master getName]]} {
    continue
  }
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      incr sinks
    }
  }
  if {$sinks == 0 || [clock_gated $net]} {
    continue
  }
  lassign [[$driver getInst] getLocation] x y
  lappend leaves [list $net $x $y]
}
puts "clock: [llength $leaves] ungated leaf nets"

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

# Give each SRAM clock pin a leaf of its own: a copy of the nearest register
# leaf's driver, fed from the level of the tree above that leaf that clocks
# the SRAM nearest SRAM_CLOCK_LEAD ps ahead of the registers' mean. The lead
# pays for the SRAM's late read data to the crossbar and its 50 ps of hold, and
# its 25 fF pins slow no register.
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
estimate_parasitics -placement

# mean latency of the registers, late at the slow corner
set total 0.0
set registers 0
foreach leaf $leaves {
  foreach iterm [[lindex $leaf 0] getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [$iterm isInputSignal]} {
      set total [expr {$total + [late_arrival [sta::find_pin [[$iterm getInst] getName]/CLK]]}]
      incr registers
    }
  }
}
set mean [expr {$total / $registers}]
set target [expr {$mean - $::env(SRAM_CLOCK_LEAD)}]
puts "clock: ungated registers at [format %.1f $mean] ps on average, SRAMs aimed at [format %.1f $target] ps"

set count 0
foreach entry $::sram_clock_pins {
  lassign $entry iterm old_net
  set box [$iterm getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "clock: no leaf net for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }

  # Try the copy on each level above the leaf, and keep the one that clocks
  # the SRAM nearest the aim.
  set driver [[$best getFirstOutput] getInst]
  set buffer [odb::dbInst_create $block [$driver getMaster] sram_clock_buffer_$count]
  set net [odb::dbNet_create $block sram_clock_$count]
  $net setSigType CLOCK
  foreach pin [$buffer getITerms] {
    if {[$pin isInputSignal]} {
      set buffer_input $pin
    } elseif {[$pin isOutputSignal]} {
      $pin connect $net
    }
  }
  $iterm connect $net
  $buffer setLocation $px $py
  $buffer setPlacementStatus PLACED
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  set feed ""
  set feed_error ""
  for {set level [input_net $driver]} {$level ne "NULL" && [$level getFirstOutput] ne "NULL"} {set level [input_net [[$level getFirstOutput] getInst]]} {
    $buffer_input connect $level
    estimate_parasitics -placement
    set error [expr {abs([late_arrival [sta::find_pin $name]] - $target)}]
    if {$feed_error eq "" || $error < $feed_error} {
      set feed $level
      set feed_error $error
    }
  }
  $buffer_input connect $feed
  estimate_parasitics -placement
  puts "clock: $name fed from [$feed getName] near [$driver getName],\
    [format %.1f [expr {[late_arrival [sta::find_pin $name]] - $mean}]] ps from the registers' mean"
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
