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

# The tree's root beside the clock pin. In the slice the pin is on the north
# edge beside the SRAM columns, whose branches start at the root
# (flow/clock_root.tcl). The top moves its root before its own steps.
source $::env(PROJECT_DIR)/flow/clock_root.tcl
if {[info exists ::env(CLOCK_ROOT_AT_PIN)] && $::env(CLOCK_ROOT_AT_PIN)} {
  clock_root_at_pin $block clk
}

# No pad to a fixed latency. Each partition keeps the insertion delay that
# its own tree needs: the root beside the pin and, in the slice, the SRAM
# branches' lead of the registers. Release 1.3 padded both partitions to
# 225 ps late at SS, met against a BUFx4 at the clock pin that the chip's tree
# does not have; that put a BUFx2 in front of the slice's root and about 50 ps
# into the slices' views, which the top's tree then balanced all of its
# registers against (runs/clock_tree.rst). The top balances partitions of
# unequal insertion with designed delay at their pins
# (flow/rx_pma/cts_post.tcl).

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
