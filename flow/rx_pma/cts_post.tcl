# Clock tree completion of the top: the tree by design
#
# The specification, section Clock trees for the hierarchy, plans the top's
# tree for partitions of unequal insertion delay, none of them padded:
#
# 1. The root buffer stands beside the clk port on the north edge.
# 2. The slices' clock pins come to one arrival: each slice that the tree
#    reaches earlier than the latest gets a short chain at its pin.
# 3. The crossbar's clock pin, which the tree builder did not reach (its pin
#    was taken off the clock by flow/cts_pre.tcl, CHAIN_CLOCK_PINS), is fed
#    from the root by a chain in the north channel. Its arrival is derived
#    from the slices' pin arrival and the two views' most insertion delay,
#    with the crossbar's lag on top, so that the crossbar's registers come
#    CROSSBAR_CLOCK_DELAY ps after the slices' latest.
#
# Every step finds the port, the pins and the buffers by query, and each
# chain is the trial, among lengths and cells, nearest its aim with a sharp
# edge at the pin. Arrivals are late at the slow corner on estimated wires.
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(PROJECT_DIR)/flow/clock_root.tcl

proc late_at {name} {
  return [get_property [sta::find_pin $name] arrival_max_rise]
}
proc slew_at {name} {
  return [get_property [sta::find_pin $name] slew_max_rise]
}

# A chain of cells from a net to a pin, laid evenly from (from_x, from_y) to
# the pin, and its removal.
proc clock_chain {block db input pin masters from_x from_y prefix} {
  lassign [$pin getAvgXY] found pin_x pin_y
  set cells {}
  set length [llength $masters]
  set step 0
  foreach master $masters {
    set cell [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$step]
    set output [odb::dbNet_create $block ${prefix}_net_$step]
    $output setSigType CLOCK
    [$cell findITerm A] connect $input
    [$cell findITerm Y] connect $output
    incr step
    $cell setLocation [expr {round($from_x + ($pin_x - $from_x) * $step / double($length + 1))}] \
      [expr {round($from_y + ($pin_y - $from_y) * $step / double($length + 1))}]
    $cell setPlacementStatus PLACED
    lappend cells $cell
    set input $output
  }
  $pin connect $input
  return $cells
}
proc clock_unchain {input pin cells} {
  $pin connect $input
  foreach cell [lreverse $cells] {
    set net [[$cell findITerm Y] getNet]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
  }
}

# The chain among CELLS and LENGTHS whose arrival at the pin comes nearest
# the aim with a slew of at most CROSSBAR_CLOCK_MAX_SLEW, and that passes the
# aim by no more than over (ps): {length master arrival}, or "".
proc nearest_chain {block db input pin name cells lengths from_x from_y aim over} {
  set best ""
  foreach length $lengths {
    foreach master $cells {
      set trial [clock_chain $block $db $input $pin [lrepeat $length $master] $from_x $from_y clock_trial]
      estimate_parasitics -placement
      set reached [late_at $name]
      set sharp [expr {[slew_at $name] <= $::env(CROSSBAR_CLOCK_MAX_SLEW)}]
      set error [expr {abs($reached - $aim)}]
      if {$sharp && $reached <= $aim + $over && ($best eq "" || $error < [lindex $best 3])} {
        set best [list $length $master $reached $error]
      }
      clock_unchain $input $pin $trial
    }
  }
  return $best
}

# The most insertion delay of a partition's slow view at the sharpest edge,
# rise, as the view gives it (the latest register without derate).
proc view_most_insertion {master} {
  foreach path $::env(ADDITIONAL_SLOW_LIBS) {
    if {[file tail $path] ne "${master}_slow.lib"} {
      continue
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    set at [string first "timing_type : max_clock_tree_path;" $text [string first {pin("clk")} $text]]
    if {$at < 0 || ![regexp -start $at {cell_rise\([^)]*\) *\{\s*values\("([0-9.]+)} $text all value]} {
      error "clock: no most insertion delay at the clock pin of $path"
    }
    return $value
  }
  error "clock: no slow view of $master among ADDITIONAL_SLOW_LIBS"
}

# 1. The root beside the clk port.
set root [clock_root_at_pin $block clk]
set root_net [[$root findITerm Y] getNet]
lassign [[$root findITerm Y] getAvgXY] found root_x root_y
estimate_parasitics -placement

# 2. The slices' clock pins at one arrival. The read loop's endpoints in
# different slices count the spread against their 50 ps. Each slice that the
# tree reaches more than SLICE_CLOCK_TOLERANCE ps before the latest gets the
# chain of SLICE_CLOCK_CELLS at its pin that comes nearest the latest's
# arrival without passing it by more than the tolerance.
set slice_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lane_pair"} {
    lappend slice_pins [$inst findITerm clk]
  }
}
if {![llength $slice_pins]} {
  error "clock: no slice found"
}
set latest 0.0
foreach pin $slice_pins {
  set latest [expr {max($latest, [late_at [[$pin getInst] getName]/clk])}]
}
foreach pin $slice_pins {
  set name [[$pin getInst] getName]
  set arrival [late_at $name/clk]
  if {$arrival >= $latest - $::env(SLICE_CLOCK_TOLERANCE)} {
    puts [format "clock: %s reached at %.1f ps, the latest slice at %.1f ps" $name $arrival $latest]
    continue
  }
  set net [$pin getNet]
  lassign [$pin getAvgXY] found x y
  set best [nearest_chain $block $db $net $pin $name/clk $::env(SLICE_CLOCK_CELLS) \
    $::env(SLICE_CLOCK_CHAIN_LENGTHS) $x [expr {$y + 1000}] $latest $::env(SLICE_CLOCK_TOLERANCE)]
  if {$best eq "" || [lindex $best 3] >= $latest - $arrival} {
    puts [format "clock: %s reached at %.1f ps, no chain comes nearer the latest slice at %.1f ps" $name $arrival $latest]
    continue
  }
  lassign $best length master
  clock_chain $block $db $net $pin [lrepeat $length $master] $x [expr {$y + 1000}] ${name}_clock_delay
  estimate_parasitics -placement
  puts [format "clock: %s reached at %.1f ps, behind %d of %s at %.1f ps, the latest slice at %.1f ps" \
    $name $arrival $length $master [late_at $name/clk] $latest]
}
set slices 0.0
foreach pin $slice_pins {
  set slices [expr {max($slices, [late_at [[$pin getInst] getName]/clk])}]
}

# 3. The crossbar's pin, fed from the root by a designed chain. Its view
# gives less insertion delay than the slices', so its pin comes later than
# theirs by the difference, and later again by the lag, which holds the 800
# paths from the crossbar's outputs into the edge_out registers beside it.
set crossbar_pin ""
foreach entry $::chain_clock_pins {
  lassign $entry iterm old_net
  if {[[$iterm getInst] getName] eq "u_crossbar"} {
    set crossbar_pin $iterm
  }
}
if {$crossbar_pin eq ""} {
  error "clock: the crossbar's clock pin was not taken off the tree (CHAIN_CLOCK_PINS)"
}
set slice_insertion [view_most_insertion lane_pair]
set crossbar_insertion [view_most_insertion reorder_crossbar]
set aim [expr {$slices + $slice_insertion - $crossbar_insertion + $::env(CROSSBAR_CLOCK_DELAY)}]
puts [format "clock: the slices' pins at %.1f ps, most insertion %.1f ps, the crossbar's %.1f ps, lag %.1f ps: the crossbar's pin aimed at %.1f ps" \
  $slices $slice_insertion $crossbar_insertion $::env(CROSSBAR_CLOCK_DELAY) $aim]
set best [nearest_chain $block $db $root_net $crossbar_pin u_crossbar/clk $::env(CROSSBAR_CLOCK_CELLS) \
  $::env(CROSSBAR_CLOCK_CHAIN_LENGTHS) $root_x $root_y $aim 1000]
if {$best eq ""} {
  error "clock: no chain clocks the crossbar within the slew limit"
}
lassign $best length master
clock_chain $block $db $root_net $crossbar_pin [lrepeat $length $master] $root_x $root_y crossbar_clock_delay
estimate_parasitics -placement
puts [format "clock: the crossbar behind %d of %s from the root at %.1f ps, %.1f ps from the aim" \
  $length $master [late_at u_crossbar/clk] [expr {[late_at u_crossbar/clk] - $aim}]]

source $::env(PROJECT_DIR)/flow/cts_post.tcl

# Repair the fan-in of a set of ends alone, every other cell and the
# partitions held, until they keep a margin of setup at SS. With alone set,
# the registers are held too, so that the tree's leaves keep their loads, and
# every other end is taken off the timing checks for the repair. The repair
# otherwise goes by the worst end of the top, and it takes its work back for
# a hold miss on the estimated wires at an end that it may not touch.
proc repair_cone {block label ends margin alone} {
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
    } elseif {![dict exists $cone [$inst getName]] || [[$inst getMaster] getType] eq "BLOCK" ||
              ($alone && [[$inst getMaster] isSequential])} {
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
  set others {}
  if {$alone} {
    set names [dict create]
    foreach pin $ends {
      dict set names [get_full_name $pin] 1
    }
    set partitions {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend partitions [get_cells [$inst getName]]
      }
    }
    set partition_inputs [get_pins -of_objects $partitions -filter "direction == input"]
    foreach pin [concat [all_registers -data_pins] [all_outputs] $partition_inputs] {
      if {![dict exists $names [get_full_name $pin]]} {
        lappend others $pin
      }
    }
    set_false_path -to $others
  }
  puts "clock: [llength $ends] $label ends, [expr {[llength [$block getInsts]] - [llength $held] - $kept}] cells in their fan-in repaired to $margin ps"
  eco_room_repair_begin
  repair_timing -setup -setup_margin $margin -skip_gate_cloning -verbose
  eco_room_repair_end
  if {[llength $others]} {
    unset_path_exceptions -to $others
  }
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

# Room for the planned ECO. Its group logic lengthens the paths from the
# slices' lock and marker outputs into the read control's sequencers by about
# 240 ps at SS, and an ECO may add cells but not move or resize the base's.
if {[info exists ::env(READ_CONTROL_SETUP_MARGIN)]} {
  set ends {}
  foreach inst [$block getInsts] {
    if {[string match "u_read_control.g_sequencer*" [$inst getName]] && [[$inst getMaster] isSequential]} {
      lappend ends [sta::find_pin [$inst getName]/D]
    }
  }
  repair_cone $block sequencer $ends $::env(READ_CONTROL_SETUP_MARGIN) 0
}

# Room in the read loop. The top's own timing reads the loop through the
# views, with coupling counted once and the slices' clocks at their pins, so
# it keeps about 110 ps more than the crosstalk bound of flat timing, where
# the ECO needs LOOP_ECO_ROOM's 149 ps. The loop's long wires between the
# slices and the AND tree get their repeaters here.
if {[info exists ::env(READ_LOOP_SETUP_MARGIN)]} {
  repair_cone $block "read loop" [get_pins {u_pair_*/read_enable[*]}] $::env(READ_LOOP_SETUP_MARGIN) 1
}
