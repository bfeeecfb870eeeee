# Clock tree completion of the top

# The crossbar's outputs reach the edge_out registers beside it with little
# more than the crossbar's own clock-to-output, so that the tree as built
# leaves these 800 paths short of hold. Clock the crossbar later instead, by
# a short chain of buffers at its clock pin, and let those paths meet hold on
# their own. Each trial chain is timed, and the one nearest the aim, with a
# sharp edge at the pin, is kept.
set block [ord::get_db_block]
set db [ord::get_db]
set crossbar_pin [[$block findInst u_crossbar] findITerm clk]
set tree_net [$crossbar_pin getNet]
lassign [$crossbar_pin getAvgXY] found pin_x pin_y

# Build a chain of cells at the pin, and return them.
proc crossbar_chain {block db tree_net crossbar_pin masters pin_x pin_y prefix} {
  set cells {}
  set input $tree_net
  set step 0
  foreach master $masters {
    set cell [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$step]
    set output [odb::dbNet_create $block ${prefix}_net_$step]
    $output setSigType CLOCK
    [$cell findITerm A] connect $input
    [$cell findITerm Y] connect $output
    $cell setLocation [expr {$pin_x - 1000 * ($step + 1)}] [expr {$pin_y + 1000}]
    $cell setPlacementStatus PLACED
    lappend cells $cell
    set input $output
    incr step
  }
  $crossbar_pin connect $input
  return $cells
}

# Take a chain out again, and put the pin back on the tree.
proc crossbar_unchain {tree_net crossbar_pin cells} {
  $crossbar_pin connect $tree_net
  foreach cell [lreverse $cells] {
    set net [[$cell findITerm Y] getNet]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
  }
}

if {$::env(CROSSBAR_CLOCK_DELAY) <= 0} {
  puts "clock: the crossbar is clocked as the tree gives"
  source $::env(PROJECT_DIR)/flow/cts_post.tcl
  return
}

estimate_parasitics -placement
set tree_arrival [get_property [sta::find_pin u_crossbar/clk] arrival_max_rise]
set target [expr {$tree_arrival + $::env(CROSSBAR_CLOCK_DELAY)}]
puts "clock: the tree reaches the crossbar at [format %.1f $tree_arrival] ps, aimed at [format %.1f $target] ps"

# Try chains of each length and cell.
set best ""
foreach length $::env(CROSSBAR_CLOCK_CHAIN_LENGTHS) {
  foreach master $::env(CROSSBAR_CLOCK_CELLS) {
    set cells [crossbar_chain $block $db $tree_net $crossbar_pin [lrepeat $length $master] $pin_x $pin_y crossbar_clock_trial]
    estimate_parasitics -placement
    set pin [sta::find_pin u_crossbar/clk]
    set arrival [get_property $pin arrival_max_rise]
    set sharp [expr {[get_property $pin slew_max_rise] <= $::env(CROSSBAR_CLOCK_MAX_SLEW)}]
    set error [expr {abs($arrival - $target)}]
    if {$sharp && ($best eq "" || $error < [lindex $best 2])} {
      set best [list $length $master $error]
    }
    crossbar_unchain $tree_net $crossbar_pin $cells
  }
}
if {$best eq ""} {
  error "clock: no chain clocks the crossbar within the slew limit"
}

# Build the chain that came nearest.
lassign $best length master
crossbar_chain $block $db $tree_net $crossbar_pin [lrepeat $length $master] $pin_x $pin_y crossbar_clock_delay
estimate_parasitics -placement
puts "clock: the crossbar behind $length of $master at\
  [format %.1f [get_property [sta::find_pin u_crossbar/clk] arrival_max_rise]] ps"

# The slices' clock pins at one arrival. The tree reaches the four slices at
# different times, and the read loop's endpoints in different slices count
# that spread against their 50 ps (flat timing of the layouts of release
# 1.3's second trial: the slices' registers at 367.0 to 382.2 ps on average,
# 48.1 ps between the loop's endpoints). Each slice that the tree reaches
# more than SLICE_CLOCK_TOLERANCE ps before the latest gets the chain of
# SLICE_CLOCK_CELLS at its pin that comes nearest the latest's arrival
# without passing it by more than the tolerance, with a sharp edge.
if {[info exists ::env(SLICE_CLOCK_CELLS)]} {
  set slice_pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "lane_pair"} {
      lappend slice_pins [$inst findITerm clk]
    }
  }
  estimate_parasitics -placement
  set latest 0.0
  foreach pin $slice_pins {
    set latest [expr {max($latest, [get_property [sta::find_pin [[$pin getInst] getName]/clk] arrival_max_rise])}]
  }
  foreach pin $slice_pins {
    set name [[$pin getInst] getName]
    set arrival [get_property [sta::find_pin $name/clk] arrival_max_rise]
    if {$arrival >= $latest - $::env(SLICE_CLOCK_TOLERANCE)} {
      puts [format "clock: %s reached at %.1f ps, the latest slice at %.1f ps" $name $arrival $latest]
      continue
    }
    set net [$pin getNet]
    lassign [$pin getAvgXY] found x y
    set best ""
    foreach length $::env(CROSSBAR_CLOCK_CHAIN_LENGTHS) {
      foreach master $::env(SLICE_CLOCK_CELLS) {
        set cells [crossbar_chain $block $db $net $pin [lrepeat $length $master] $x $y slice_clock_trial]
        estimate_parasitics -placement
        set reached [get_property [sta::find_pin $name/clk] arrival_max_rise]
        set sharp [expr {[get_property [sta::find_pin $name/clk] slew_max_rise] <= $::env(CROSSBAR_CLOCK_MAX_SLEW)}]
        set error [expr {abs($reached - $latest)}]
        if {$sharp && $reached <= $latest + $::env(SLICE_CLOCK_TOLERANCE) && ($best eq "" || $error < [lindex $best 2])} {
          set best [list $length $master $error]
        }
        crossbar_unchain $net $pin $cells
      }
    }
    if {$best eq "" || [lindex $best 2] >= $latest - $arrival} {
      puts [format "clock: %s reached at %.1f ps, no chain comes nearer the latest slice at %.1f ps" $name $arrival $latest]
      continue
    }
    lassign $best length master
    crossbar_chain $block $db $net $pin [lrepeat $length $master] $x $y ${name}_clock_delay
    estimate_parasitics -placement
    puts [format "clock: %s reached at %.1f ps, behind %d of %s at %.1f ps, the latest slice at %.1f ps" \
      $name $arrival $length $master [get_property [sta::find_pin $name/clk] arrival_max_rise] $latest]
  }
}

source $::env(PROJECT_DIR)/flow/cts_post.tcl

# Room for the planned ECO. Its group logic lengthens the paths from the
# slices' lock and marker outputs into the read control's sequencers by about
# 240 ps at SS, and an ECO may add cells but not move or resize the base's.
# Repair sizes and buffers these paths alone, every other cell and the
# partitions held, until they keep READ_CONTROL_SETUP_MARGIN ps of setup.
if {[info exists ::env(READ_CONTROL_SETUP_MARGIN)]} {
  set ends {}
  foreach inst [$block getInsts] {
    if {[string match "u_read_control.g_sequencer*" [$inst getName]] && [[$inst getMaster] isSequential]} {
      lappend ends [sta::find_pin [$inst getName]/D]
    }
  }
  set cone [dict create]
  foreach cell [get_fanin -to $ends -only_cells -flat] {
    dict set cone [get_full_name $cell] 1
  }
  # Cells held already, the spares among them, stay held after the repair.
  set held {}
  set kept 0
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
      incr kept
    } elseif {![dict exists $cone [$inst getName]] || [[$inst getMaster] getType] eq "BLOCK"} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  # Nets stay open to buffering only where a cell of the cone drives or
  # loads them.
  set held_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isDoNotTouch]} {
      continue
    }
    set open 0
    foreach iterm [$net getITerms] {
      if {![[$iterm getInst] isDoNotTouch]} {
        set open 1
        break
      }
    }
    if {!$open} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
  puts "clock: [llength $ends] sequencer ends, [expr {[llength [$block getInsts]] - [llength $held] - $kept}] cells in their fan-in repaired for the ECO"
  eco_room_repair_begin
  repair_timing -setup -setup_margin $::env(READ_CONTROL_SETUP_MARGIN) -skip_gate_cloning -verbose
  eco_room_repair_end
  foreach inst $held {
    $inst setDoNotTouch 0
  }
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
  report_worst_slack -max -digits 1
}
