# Setup repair against switching neighbours

# Extract the routed wires and time them with the coupling capacitance
# counted COUPLING_SETUP_FACTOR times at the slow corner and
# COUPLING_HOLD_FACTOR times at the fast one, as the crosstalk bound counts
# it. Both sides of a corner take its factor, so that a clock path shared by
# launch and capture moves as one. The constraints are read again on these
# wires, because the top's port budgets count from its mean clock arrival,
# and then the wires once more, for the loads that the constraints set.
proc read_coupled_parasitics {spef} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  foreach pass {wires constraints} {
    read_spef -corner slow -coupling_reduction_factor $::env(COUPLING_SETUP_FACTOR) $spef
    read_spef -corner fast -coupling_reduction_factor $::env(COUPLING_HOLD_FACTOR) $spef
    if {$pass eq "wires"} {
      source $::env(FLOW_SDC)
      set_propagated_clock [all_clocks]
    }
  }
}

# Extract the routed wires for the timer with every coupling counted once,
# and read the constraints again on them.
proc read_plain_parasitics {} {
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  source $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
}

# Split a cell name into its function, drive and library suffix: INVx1 has
# drive 1, HB1xp67 0.67, BUFx12f 12.
proc cell_drive {name} {
  if {![regexp {^(.+)x(p?)(\d+)f?_(ASAP7_\w+)$} $name all function fraction digits suffix]} {
    return {}
  }
  set drive [expr {$fraction eq "p" ? "0.$digits" : $digits}]
  return [list $function $drive $suffix]
}

# Find the weakest usable cell of the same function and threshold with at
# least the wanted drive, else the strongest one above the present drive.
proc stronger_cell {name wanted} {
  set parts [cell_drive $name]
  if {$parts eq ""} {
    return ""
  }
  lassign $parts function drive suffix
  set choices {}
  foreach cell [get_lib_cells -quiet */${function}x*_$suffix] {
    set other [get_name $cell]
    set other_parts [cell_drive $other]
    if {[lindex $other_parts 0] ne $function || [get_property $cell dont_use]} {
      continue
    }
    set other_drive [lindex $other_parts 1]
    if {$other_drive > $drive} {
      dict set choices $other $other_drive
    }
  }
  if {![dict size $choices]} {
    return ""
  }
  set sorted [lsort -real -stride 2 -index 1 $choices]
  foreach {other other_drive} $sorted {
    if {$other_drive >= $wanted} {
      return $other
    }
  }
  return [lindex $sorted end-1]
}

# Routed length of a net, in microns, by layer
proc wire_lengths {db_net} {
  set lengths {}
  set wire [$db_net getWire]
  if {$wire eq "NULL"} {
    return $lengths
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {![$shape isVia]} {
      set box [$shape getBox]
      dict incr lengths [[$shape getTechLayer] getName] [expr {max([$box dx], [$box dy])}]
    }
  }
  dict for {layer length} $lengths {
    dict set lengths $layer [expr {double($length) / $dbu}]
  }
  return $lengths
}

proc note_coupled {text} {
  puts "coupled repair: $text"
  if {[info exists ::coupled_log]} {
    puts $::coupled_log $text
    flush $::coupled_log
  }
}

# Give a net double spacing on every routing layer, so that its neighbours
# couple to it less.
proc space_net {net db_net} {
  set block [ord::get_db_block]
  if {[$block findNonDefaultRule COUPLED_SPACING] eq "NULL"} {
    create_ndr -name COUPLED_SPACING -spacing *2
  }
  assign_ndr -ndr COUPLED_SPACING -net [get_full_name $net]
  odb::dbWire_destroy [$db_net getWire]
}

# Put a buffer on a net at a place given in database units.
proc coupled_repeater {net x y} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  insert_buffer -buffer_cell $::env(COUPLED_REPEATER) -net $net \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name coupled_repeater -net_name coupled_net
}

# Repair the late paths that miss the setup margin with coupling counted, at
# their long nets, one step a net and round, in this order:
#   1. lift a long net that runs mostly below COUPLED_LIFT_LAYER, give a
#      weak driver more drive, and put a buffer behind a delay cell, so that
#      the delay cell drives a short stub;
#   2. give the net double spacing, at once where step 1 has nothing to do;
#   3. put a repeater at the middle of a long net whose driver is not held.
# Cells under dont_touch (spares, and the base's cells in an ECO) stay as
# they are. Each round routes the changed nets and extracts again, inside the
# caller's session of edits, and is taken back if setup came out worse, or
# if setup with every coupling counted once fell below its margin and below
# where it stood, to be tried again on the nets of the worst path alone. Hold
# is padded last where it misses with the coupling left out, or where the
# repair took it below the hold margin with every coupling counted once.
proc repair_coupled_setup {spef margin plain_setup_margin hold_margin rounds {coupled_hold_margin 0}} {
  set hop $::env(COUPLED_HOP_LENGTH)
  set long $::env(COUPLED_LIFT_LENGTH)
  set wanted $::env(COUPLED_DRIVE)
  set tech [ord::get_db_tech]
  set low_layer $::env(COUPLED_LIFT_LAYER)
  set low [[$tech findLayer $low_layer] getRoutingLevel]
  set layers $low_layer-[[$tech findRoutingLayer [[ord::get_db_block] getMaxRoutingLayer]] getName]
  set steps [dict create]
  set changes [dict create lifted 0 sized 0 spaced 0 repeaters 0]
  set narrow 0

  read_plain_parasitics
  set plain_setup [worst_slack -max -corner slow]
  set plain_hold [worst_slack -min -corner fast]
  set setup_floor [expr {min($plain_setup_margin, $plain_setup)}]
  read_coupled_parasitics $spef
  for {set round 1} {1} {incr round} {
    set setup [worst_slack -max -corner slow]
    set hold [worst_slack -min -corner fast]
    set failing [find_timing_paths -path_delay max -corner slow -slack_max $margin \
      -group_path_count 100000 -endpoint_path_count 1]
    note_coupled [format "round %d: setup %.1f ps at the slow corner, hold %.1f ps at the fast corner, %d ends under %.1f ps" \
      $round $setup $hold [llength $failing] $margin]
    if {$setup >= $margin || $round > $rounds} {
      break
    }

    # Collect the long nets of the failing paths with their drivers, or of the
    # worst path alone after a round that was taken back.
    set paths [expr {$narrow ? [find_timing_paths -path_delay max -corner slow] : $failing}]
    set nets [dict create]
    foreach path $paths {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output" || [$pin is_top_level_port]} {
          continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
          continue
        }
        set db_net [sta::sta_to_db_net $net]
        set lengths [wire_lengths $db_net]
        set length [tcl::mathop::+ 0 {*}[dict values $lengths]]
        if {$length >= $hop && ![$db_net isDoNotTouch] && [$db_net getSigType] eq "SIGNAL"} {
          dict set nets [$db_net getName] [list $net $db_net [$pin instance] $lengths $length]
        }
      }
    }

    # Take each net one step further.
    begin_trial
    set steps_before $steps
    set edits 0
    set made [dict create]
    dict for {name entry} $nets {
      lassign $entry net db_net instance lengths length
      set driver [sta::sta_to_db_inst $instance]
      set master [[$driver getMaster] getName]
      set lower 0.0
      dict for {layer part} $lengths {
        if {[[$tech findLayer $layer] getRoutingLevel] < $low} {
          set lower [expr {$lower + $part}]
        }
      }
      set fixed [expr {[$driver isDoNotTouch] || [[$driver getMaster] isBlock]}]
      set delay_cell 0
      foreach pattern $::env(HOLD_CELLS) {
        if {[string match $pattern $master]} {
          set delay_cell 1
        }
      }
      set drive [lindex [cell_drive $master] 1]
      set stronger [expr {$fixed || $delay_cell || $drive eq "" || $drive >= $wanted ? "" : [stronger_cell $master $wanted]}]
      set summary [format "%s (%s %s, %.1f um, %.1f um below %s)" $name [$driver getName] $master $length $lower $low_layer]
      set step [expr {[dict exists $steps $name] ? [dict get $steps $name] + 1 : 1}]

      if {$step == 1} {
        set done 0
        if {$length >= $long && $lower > $length / 2} {
          set_net_routing -layers $layers $net
          odb::dbWire_destroy [$db_net getWire]
          dict incr made lifted
          note_coupled "lifted to $layers: $summary"
          set done 1
        }
        if {$delay_cell && !$fixed} {
          coupled_repeater $net {*}[$driver getLocation]
          dict incr made repeaters
          note_coupled "buffer behind the delay cell: $summary"
          set done 1
        } elseif {$stronger ne ""} {
          replace_cell $instance $stronger
          dict incr made sized
          note_coupled "driver to $stronger: $summary"
          set done 1
        }
        if {!$done} {
          set step 2
        }
      }
      if {$step == 2} {
        space_net $net $db_net
        dict incr made spaced
        note_coupled "double spacing: $summary"
      }
      if {$step == 3} {
        if {$length < $long || [$driver isDoNotTouch]} {
          continue
        }
        set box [[$db_net getWire] getBBox]
        coupled_repeater $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        dict incr made repeaters
        note_coupled "repeater at the middle: $summary"
      }
      if {$step <= 3} {
        dict set steps $name $step
        incr edits
      }
    }
    if {!$edits} {
      end_trial -undo
      note_coupled "round $round: no long net of a failing path is left to repair"
      break
    }
    set result [follow_edits -detailed -extract_args "-ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules"]
    read_plain_parasitics
    set new_plain_setup [worst_slack -max -corner slow]
    read_coupled_parasitics $spef
    set new_setup [worst_slack -max -corner slow]
    set new_hold [worst_slack -min -corner fast]
    if {$new_setup < $setup || $new_plain_setup < $setup_floor} {
      end_trial -undo
      set steps $steps_before
      note_coupled [format "round %d: taken back, setup %.1f ps and hold %.1f ps with it, setup %.1f ps with every coupling counted once" \
        $round $new_setup $new_hold $new_plain_setup]
      follow_edits -detailed -extract_args "-ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules"
      read_coupled_parasitics $spef
      if {$narrow} {
        break
      }
      set narrow 1
      continue
    }
    end_trial -keep
    set narrow 0
    dict for {kind count} $made {
      dict incr changes $kind $count
    }
    note_coupled "round $round: $edits nets changed, routed with [dict get $result violations] violations"
  }

  # Pad hold where it now misses: with the coupling left out, up to
  # coupled_hold_margin, and with every coupling counted once, up to the
  # margin or to where it stood before.
  set rules "-ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules"
  set cells [llength [[ord::get_db_block] getInsts]]
  if {[worst_slack -min -corner fast] < $coupled_hold_margin} {
    repair_timing -hold -hold_margin $coupled_hold_margin -hold_missed_only
    follow_edits -detailed -extract_args $rules
  }
  read_plain_parasitics
  set aim [expr {min($hold_margin, $plain_hold)}]
  if {[worst_slack -min -corner fast] < $aim} {
    repair_timing -hold -hold_margin $aim -hold_missed_only
    follow_edits -detailed -extract_args $rules
  }
  dict set changes hold_cells [expr {[llength [[ord::get_db_block] getInsts]] - $cells}]
  read_coupled_parasitics $spef
  note_coupled [format "end: setup %.1f ps at the slow corner, hold %.1f ps at the fast corner" \
    [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
  return $changes
}
