# Functional ECO on the routed top

set platform $::env(PLATFORM_DIR)
set base $::env(BASE_RESULTS)
set results $::env(RESULTS)
set reports $::env(REPORTS)
file mkdir $results $reports
set summary [open $reports/eco.txt w]
proc note {text} {
  puts "eco: $text"
  puts $::summary $text
  flush $::summary
}

# Take both corners' views. The fast corner has a later copy of one library
# that lacks some arcs, which is left out.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(VT) {
  read_lef $platform/lef/asap7sc7p5t_28_[string map {VT {}} $vt]_1x_220121a.lef
}
foreach file $::env(EXTRA_LEFS) {
  read_lef $file
}
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt $::env(VT) {
    foreach file [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_nldm_2*.lib*] {
      if {![string match *_250407.* $file]} {
        read_liberty -corner $corner $file
      }
    }
  }
  foreach file $::env(EXTRA_LIBS_$corner) {
    read_liberty -corner $corner $file
  }
}

# Time the base's routed top as the flow does. Port budgets count from the
# mean clock arrival, so the constraints are read once the wires are extracted.
read_db $base/6_final.odb
set block [ord::get_db_block]
source $platform/setRC.tcl
set rules $platform/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $rules
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
note "base: setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"
report_checks -path_delay min -group_path_count 3 -digits 1 > $reports/base_hold.txt
report_checks -path_delay max -group_path_count 3 -digits 1 > $reports/base_setup.txt

# Bar from repair the cells that the flow bars, and keep the delay cells for
# hold repair.
set_dont_use $::env(DONT_USE_CELLS)
if {$::env(HOLD_CELLS) ne ""} {
  set_hold_only [get_lib_cells $::env(HOLD_CELLS)]
}
if {$::env(PNR_PARTS) ne ""} {
  set_signoff_parts {*}$::env(PNR_PARTS)
}

# Record the base's cells, and lock every one but the fill.
set base_cells [dict create]
set orients [dict create]
set fill 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict set base_cells [$inst getName] [list [$master getName] [$inst getLocation] [$inst getPlacementStatus] [$master getType] [$inst isDoNotTouch]]
  dict set orients [$inst getName] [$inst getOrient]
  if {[$master getType] eq "CORE_SPACER"} {
    incr fill
    continue
  }
  $inst setPlacementStatus LOCKED
}
note "base: [dict size $base_cells] cells, $fill of them fill"

# Take the fill out, to be put back around the new cells with the same names
# where nothing changed.
remove_fillers

# Take on the ECO's netlist. Cells and wires that still serve stay.
follow_edits
set changed_nets [update_netlist $::env(ECO_NETLIST)]
note "netlist: $changed_nets nets change their pins"

# The base's cells that the new netlist has no use for go, and no other cell
# moves for it. Their names are the [frozen] exception of the ECO's sign-off
# settings, so that the check names any other removed cell.
set unused {}
dict for {name entry} $base_cells {
  lassign $entry master_name location status type
  if {$type ne "CORE_SPACER" && [$block findInst $name] eq "NULL"} {
    lappend unused $name
  }
}
# The base's spare cells stay for later metal steps. The new netlist names
# every one of them, so an update that removes one is an error.
set spares 0
set lost_spares {}
dict for {name entry} $base_cells {
  if {[string match spare_* $name]} {
    incr spares
    if {[$block findInst $name] eq "NULL"} {
      lappend lost_spares $name
    }
  }
}
if {[llength $lost_spares] > 0} {
  error "eco: the netlist update removed [llength $lost_spares] spare cells: [lrange [lsort $lost_spares] 0 4]"
}
note "spares: all $spares spare cells of the base kept"

set listing [open $reports/removed_cells.txt w]
foreach name [lsort $unused] {
  puts $listing $name
}
close $listing
note "netlist: [llength $unused] cells of the base that the new logic no longer uses are removed"

# Put new loads of an input port behind the port's own buffer, as the base
# has every input. The update ties them to the port's net.
set behind_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL"} {
    continue
  }
  set buffer "NULL"
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[dict exists $base_cells [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
      set buffer $inst
    }
  }
  if {$buffer eq "NULL"} {
    continue
  }
  set buffered [[$buffer findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    if {![dict exists $base_cells [[$iterm getInst] getName]] && [$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $buffered
      incr behind_buffers
    }
  }
}
note "ports: $behind_buffers new loads moved behind the port's buffer"

# Hang each new flip-flop on a leaf of its own clock near the latency of the
# registers that it serves. The update takes any net of the same clock, which
# can be the branch to a partition's clock pin, far earlier than the
# registers' leaves; and the nearest leaf can be far later than the
# sequencers that the flip-flop feeds, which in release 1.3 cost the ECO
# 20 ps in the crosstalk bound. Among the leaves within ECO_LEAF_REACH um of
# the nearest, the one whose clock arrives nearest the mean arrival at the
# clock pins of the base's registers in the flip-flop's fan-out is taken, late
# at SS; a flip-flop that feeds no base register takes the nearest leaf.
proc clock_root {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 30} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set input [[$iterm getInst] findITerm A]
        if {$input eq "NULL"} {
          set input [[$iterm getInst] findITerm CLK]
        }
        if {$input ne "NULL"} {
          set next [$input getNet]
        }
      }
    }
    set net $next
  }
  return ""
}
set leaves [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $base_cells [$inst getName]] || ![$master isSequential] || [string match ICG* [$master getName]]} {
    continue
  }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    continue
  }
  set net [$clock getNet]
  if {[dict exists $leaves [$net getName]]} {
    continue
  }
  set driver "NULL"
  set leaf 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
      set leaf 0
    }
  }
  if {$leaf && $driver ne "NULL" && ![string match ICG* [[$driver getMaster] getName]]} {
    set driver_pin [$driver getName]/[[[$driver findITerm Y] getMTerm] getName]
    set leaf_arrival [get_property [get_pins $driver_pin] arrival_max_rise]
    dict set leaves [$net getName] [list [clock_root $net] {*}[$driver getLocation] $leaf_arrival]
  }
}
set rehung 0
foreach inst [$block getInsts] {
  if {[dict exists $base_cells [$inst getName]] || ![[$inst getMaster] isSequential]} {
    continue
  }
  set clock [$inst findITerm CLK]
  set net [$clock getNet]
  if {$net eq "NULL"} {
    continue
  }
  set gated 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set gated 1
    }
  }
  if {$gated} {
    continue
  }
  set root [clock_root $net]
  lassign [$inst getLocation] x y
  set candidates {}
  dict for {name entry} $leaves {
    lassign $entry leaf_root leaf_x leaf_y leaf_arrival
    if {$leaf_root ne $root} {
      continue
    }
    lappend candidates [list $name [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}] $leaf_arrival]
  }
  if {![llength $candidates]} {
    error "eco: no leaf of $root for [$inst getName]"
  }
  set candidates [lsort -integer -index 1 $candidates]
  set nearest [lindex $candidates 0]
  # the base's registers of the same clock that the flip-flop feeds, and their
  # clocks' mean
  set served {}
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach end [get_fanout -from [get_pins [$inst getName]/[[$output getMTerm] getName]] -endpoints_only -flat] {
      set cell [$block findInst [get_full_name [get_cells -of_objects $end]]]
      if {$cell ne "NULL" && [dict exists $base_cells [$cell getName]] && [$cell findITerm CLK] ne "NULL"
          && [[$cell findITerm CLK] getNet] ne "NULL" && [clock_root [[$cell findITerm CLK] getNet]] eq $root} {
        lappend served [get_property [get_pins [$cell getName]/CLK] arrival_max_rise]
      }
    }
  }
  set best $nearest
  if {[llength $served]} {
    set aim [expr {[tcl::mathop::+ {*}$served] / double([llength $served])}]
    set reach [expr {[lindex $nearest 1] + round($::env(ECO_LEAF_REACH) * [[ord::get_db_tech] getDbUnitsPerMicron])}]
    foreach candidate $candidates {
      if {[lindex $candidate 1] <= $reach && abs([lindex $candidate 2] - $aim) < abs([lindex $best 2] - $aim)} {
        set best $candidate
      }
    }
    note [format "clock: %s on %s at %.1f ps, its %d served registers at %.1f ps (the nearest leaf at %.1f ps)" \
      [$inst getName] [lindex $best 0] [lindex $best 2] [llength $served] $aim [lindex $nearest 2]]
  }
  $clock disconnect
  $clock connect [$block findNet [lindex $best 0]]
  incr rehung
}
note "clock: $rehung new flip-flops moved to a leaf of their clock"

# Hang each new flip-flop's scan enable on that of the nearest flip-flop of
# the base. The update ties it to the port's buffer, ahead of the enable's
# tree, which misses hold at the base's leaves.
set enables {}
foreach inst [$block getInsts] {
  if {![dict exists $base_cells [$inst getName]]} {
    continue
  }
  # Pass over the spare flip-flops, whose scan enable is their own held tie.
  set enable [$inst findITerm SE]
  if {$enable ne "NULL" && [$enable getNet] ne "NULL" && ![[$enable getNet] isDoNotTouch]} {
    lappend enables [list [$enable getNet] {*}[$inst getLocation]]
  }
}
set moved_enables 0
foreach inst [$block getInsts] {
  if {[dict exists $base_cells [$inst getName]]} {
    continue
  }
  set enable [$inst findITerm SE]
  if {$enable eq "NULL" || [$enable getNet] eq "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  set best ""
  foreach entry $enables {
    lassign $entry net other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $net $distance]
    }
  }
  if {$best eq ""} {
    error "eco: no scan enable of the base for [$inst getName]"
  }
  $enable disconnect
  $enable connect [lindex $best 0]
  incr moved_enables
}
note "scan: $moved_enables new flip-flops moved to the scan enable of their nearest neighbour"

# Keep the base's cells that stay out of any repair.
foreach inst [$block getInsts] {
  if {[dict exists $base_cells [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# Place the new cells and route the changed nets.
set edit [follow_edits -detailed -extract_args "-ext_model_file $rules"]
note "placed and routed: $edit"

# Repair what the new logic misses, with new cells only. Every buffer counts
# against the bound, so setup is repaired by sizing first, which also cures
# most slews, and only then are slews and loads buffered. Hold is repaired
# once the nets are routed, and pads no end that already meets it.
set setup [worst_slack -max]
set hold [worst_slack -min]
note "after the edit: setup [format %.1f $setup] ps, hold [format %.1f $hold] ps"
if {$setup < 0 || $hold < 0} {
  # Slack up to the margin is worth more area here than the tool's default
  # price gives it, which ends repair a few picoseconds past zero.
  set_opt_config -area_per_period 10
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffering -skip_gate_cloning
  set edit [follow_edits -detailed -extract_args "-ext_model_file $rules"]
  note "sized: setup [format %.1f [worst_slack -max]] ps"

  # Swap the base's own cells on the paths that still miss for faster ones of
  # the same footprint, so that none of them moves and none counts against
  # the bound. The ECO's group logic lands behind base gates that the base
  # never needed fast, and their delay is what sizing the new cells cannot
  # recover.
  if {[worst_slack -max] < $::env(ECO_SETUP_MARGIN)} {
    set ends {}
    foreach path [find_timing_paths -path_delay max -slack_max $::env(ECO_SETUP_MARGIN) -group_path_count 1000 -endpoint_path_count 1] {
      lappend ends [get_property $path endpoint]
    }
    set released {}
    foreach cell [get_fanin -to $ends -only_cells -flat] {
      set inst [$block findInst [get_full_name $cell]]
      if {$inst eq "NULL" || ![$inst isDoNotTouch] || [string match spare_* [$inst getName]]} {
        continue
      }
      set master [$inst getMaster]
      if {[$master isSequential] || [$master getType] ne "CORE"} {
        continue
      }
      set clock_cell 0
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
          set clock_cell 1
        }
      }
      if {!$clock_cell} {
        $inst setDoNotTouch 0
        $inst setPlacementStatus PLACED
        lappend released $inst
      }
    }
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -match_cell_footprint -skip_buffering \
      -skip_gate_cloning -skip_pin_swap -skip_cell_moves
    foreach inst $released {
      $inst setDoNotTouch 1
      $inst setPlacementStatus LOCKED
    }
    set edit [follow_edits -detailed -extract_args "-ext_model_file $rules"]
    set swapped 0
    foreach inst $released {
      if {[[$inst getMaster] getName] ne [lindex [dict get $base_cells [$inst getName]] 0]} {
        incr swapped
      }
    }
    note "base cells: $swapped of [llength $released] on [llength $ends] late ends swapped in place: setup [format %.1f [worst_slack -max]] ps"
  }
  repair_design
  set edit [follow_edits -detailed -extract_args "-ext_model_file $rules"]
  if {[worst_slack -max] < $::env(ECO_SETUP_MARGIN)} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
    set edit [follow_edits -detailed -extract_args "-ext_model_file $rules"]
  }
  if {[worst_slack -min] < 0} {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -hold_missed_only
    set edit [follow_edits -detailed -extract_args "-ext_model_file $rules"]
  }
  note "repaired: $edit"
}

# Repair what misses with coupling counted, as the levels' route stage does.
# Nets are lifted and spaced and new drivers sized before any cell is added,
# since every repeater counts against the bound, and the base's cells stay
# held.
source [file join [file dirname [info script]] coupled_repair.tcl]
set ::coupled_log $summary
set coupled_spef $results/coupled.spef

# Repeaters behind the held drivers of late paths with coupling counted. A
# partition's output buffer is sized for the load that the partition's
# constraints give its port, and in the top the slices' lock flags run 130 to
# 150 um to the read control, where the ECO's group logic lands behind held
# base gates of drive 1. With coupling counted twice the slews of those
# drivers slow the gates after them most, and the repair above neither sizes
# nor buffers a held cell. Where a late path leaves a partition onto a net of
# at least COUPLED_HOP_LENGTH, or a held base gate weaker than COUPLED_DRIVE
# onto a net of at least COUPLED_LIFT_LENGTH, a repeater is put on that net
# at its driver, so that the held driver sees a stub and the repeater drives
# the wire; the driver itself is not changed. Each round is taken back if
# setup with coupling counted, or setup with it counted once below its
# margin, comes out worse.
proc repair_held_drivers {spef margin plain_margin base_cells rounds} {
  set rules "-ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules"
  set done [dict create]
  set count 0
  for {set round 1} {$round <= $rounds} {incr round} {
    read_plain_parasitics
    set plain_setup [worst_slack -max -corner slow]
    read_coupled_parasitics $spef
    set setup [worst_slack -max -corner slow]
    if {$setup >= $margin} {
      note [format "held drivers: round %d, setup %.1f ps with coupling counted, none to repair" $round $setup]
      break
    }
    set nets [dict create]
    foreach path [find_timing_paths -path_delay max -corner slow -slack_max $margin \
      -group_path_count 100000 -endpoint_path_count 1] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output" || [$pin is_top_level_port]} {
          continue
        }
        set inst [sta::sta_to_db_inst [$pin instance]]
        set name [$inst getName]
        set master [$inst getMaster]
        if {[$master isBlock]} {
          set shortest $::env(COUPLED_HOP_LENGTH)
        } elseif {[dict exists $base_cells $name] && [$inst isDoNotTouch] && ![string match spare_* $name]
                  && ![$master isSequential] && [lindex [cell_drive [$master getName]] 1] ne ""
                  && [lindex [cell_drive [$master getName]] 1] < $::env(COUPLED_DRIVE)} {
          set shortest $::env(COUPLED_LIFT_LENGTH)
        } else {
          continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
          continue
        }
        set db_net [sta::sta_to_db_net $net]
        if {[dict exists $done [$db_net getName]] || [$db_net isDoNotTouch] || [$db_net getSigType] ne "SIGNAL"} {
          continue
        }
        set length [tcl::mathop::+ 0 {*}[dict values [wire_lengths $db_net]]]
        if {$length >= $shortest} {
          dict set nets [$db_net getName] [list $net [sta::sta_to_db_pin $pin] $length]
        }
      }
    }
    if {![dict size $nets]} {
      note "held drivers: round $round, no late path leaves a held driver onto a long net"
      break
    }
    begin_trial
    dict for {name entry} $nets {
      lassign $entry net iterm length
      set box [$iterm getBBox]
      # The driver stays held, as it is and where it is; only its net is split.
      set driver [$iterm getInst]
      set held [$driver isDoNotTouch]
      $driver setDoNotTouch 0
      set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
      insert_buffer -buffer_cell $::env(ECO_HELD_REPEATER) -net $net \
        -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
        -buffer_name held_repeater -net_name held_net
      $driver setDoNotTouch $held
      note [format "held drivers: round %d, repeater at %s/%s (%s) on %s, %.1f um" $round [$driver getName] \
        [[$iterm getMTerm] getName] [[$driver getMaster] getName] $name $length]
    }
    set result [follow_edits -detailed -extract_args $rules]
    read_plain_parasitics
    set new_plain_setup [worst_slack -max -corner slow]
    read_coupled_parasitics $spef
    set new_setup [worst_slack -max -corner slow]
    if {$new_setup < $setup || ($new_plain_setup < $plain_margin && $new_plain_setup < $plain_setup)} {
      end_trial -undo
      follow_edits -detailed -extract_args $rules
      note [format "held drivers: round %d taken back, setup %.1f ps with coupling counted and %.1f ps with it counted once" \
        $round $new_setup $new_plain_setup]
      break
    }
    end_trial -keep
    dict for {name entry} $nets {
      dict set done $name 1
    }
    incr count [dict size $nets]
    note [format "held drivers: round %d, %d repeaters, setup %.1f to %.1f ps with coupling counted, %.1f to %.1f ps with it counted once, routed with %s violations" \
      $round [dict size $nets] $setup $new_setup $plain_setup $new_plain_setup [dict get $result violations]]
  }
  return $count
}

set coupled_changes [repair_coupled_setup $coupled_spef $::env(COUPLED_SETUP_MARGIN) \
  $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN) $::env(COUPLED_REPAIR_ROUNDS) $::env(COUPLED_HOLD_MARGIN)]
note "coupled repair: [join [lmap {kind count} $coupled_changes {string cat $kind " " $count}] {, }]"
set held_repeaters [repair_held_drivers $coupled_spef $::env(ECO_COUPLED_MARGIN) $::env(ECO_SETUP_MARGIN) \
  $base_cells $::env(COUPLED_REPAIR_ROUNDS)]
if {$held_repeaters} {
  set coupled_changes [repair_coupled_setup $coupled_spef $::env(ECO_COUPLED_MARGIN) \
    $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN) $::env(COUPLED_REPAIR_ROUNDS) $::env(COUPLED_HOLD_MARGIN)]
  note "coupled repair again: [join [lmap {kind count} $coupled_changes {string cat $kind " " $count}] {, }]"
}

# Size the ECO's own cells on the paths that still miss ECO_COUPLED_MARGIN
# with coupling counted. The repair above acts on long nets and their
# drivers, and leaves a cell on a short, loaded net as it is: on the third
# trial's base of release 1.3 the new register group_bits[2] took 113 ps
# from its clock into 10.4 fF at factor 2, on a late leaf of the top's tree,
# and the stage ended at -19.7 ps. Sizing only, no buffer and no clone, so
# that no cell is added; the base's cells stay held. Taken back if setup with
# coupling counted comes out worse, or setup with it counted once falls below
# the ECO's margin.
read_coupled_parasitics $coupled_spef
set coupled_before [worst_slack -max -corner slow]
if {$coupled_before < $::env(ECO_COUPLED_MARGIN)} {
  read_plain_parasitics
  set plain_before [worst_slack -max -corner slow]
  read_coupled_parasitics $coupled_spef
  set sizing_extract "-ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules"
  set cells [llength [$block getInsts]]
  begin_trial
  repair_timing -setup -setup_margin $::env(ECO_COUPLED_MARGIN) -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap \
    -skip_cell_moves
  follow_edits -detailed -extract_args $sizing_extract
  read_plain_parasitics
  set plain_after [worst_slack -max -corner slow]
  read_coupled_parasitics $coupled_spef
  set coupled_after [worst_slack -max -corner slow]
  if {$coupled_after < $coupled_before || [llength [$block getInsts]] != $cells
      || $plain_after < min($plain_before, $::env(ECO_SETUP_MARGIN))} {
    end_trial -undo
    follow_edits -detailed -extract_args $sizing_extract
    note [format "coupled sizing: taken back, setup %.1f to %.1f ps with coupling counted, %.1f to %.1f ps with it counted once" \
      $coupled_before $coupled_after $plain_before $plain_after]
  } else {
    end_trial -keep
    note [format "coupled sizing: setup %.1f to %.1f ps with coupling counted, %.1f to %.1f ps with it counted once" \
      $coupled_before $coupled_after $plain_before $plain_after]
  }
} else {
  note [format "coupled sizing: setup %.1f ps with coupling counted, none to size" $coupled_before]
}
file delete $coupled_spef
global_route -end_incremental

# Fill the gaps again, and give the base's cells back their status.
filler_placement -prefix FILLER_
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $base_cells $name]} {
    $inst setPlacementStatus [lindex [dict get $base_cells $name] 2]
    $inst setDoNotTouch [lindex [dict get $base_cells $name] 4]
  }
}

# Count what changed against the base, fill apart.
set added {}
set moved {}
set resized {}
set fill_changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  set spacer [expr {[$master getType] eq "CORE_SPACER"}]
  if {![dict exists $base_cells $name]} {
    if {$spacer} {
      incr fill_changed
    } else {
      lappend added $name
    }
    continue
  }
  lassign [dict get $base_cells $name] old_master old_location
  if {$spacer} {
    if {$old_master ne [$master getName] || $old_location ne [$inst getLocation]} {
      incr fill_changed
    }
    continue
  }
  if {$old_location ne [$inst getLocation]} {
    lappend moved $name
  }
  if {$old_master ne [$master getName]} {
    lappend resized $name
  }
}
set removed {}
dict for {name entry} $base_cells {
  if {[$block findInst $name] eq "NULL"} {
    if {[lindex $entry 3] eq "CORE_SPACER"} {
      incr fill_changed
    } else {
      lappend removed $name
    }
  }
}
note "cells: [llength $added] added, [llength $removed] removed, [llength $moved] moved, [llength $resized] resized"
note "fill: $fill_changed fill cells differ from the base's"
set listing [open $reports/moved_cells.txt w]
foreach name [lsort $moved] {
  puts $listing $name
}
close $listing
set listing [open $reports/eco_cells.txt w]
foreach {kind names} [list added $added removed $removed moved $moved resized $resized] {
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      lassign [$inst getLocation] x y
      puts $listing "$kind $name [[$inst getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
    } else {
      puts $listing "$kind $name"
    }
  }
}
close $listing

# Tell where the new cells stand against the north channel above the partitions.
set partition_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set partition_top [expr {max($partition_top, [[$inst getBBox] yMax])}]
  }
}
set north 0
foreach name $added {
  if {[[[$block findInst $name] getBBox] yMin] >= $partition_top} {
    incr north
  }
}
note "north channel: $north of [llength $added] new cells above the partitions"

# final timing and checks of the edited layout
extract_parasitics -for_timing -ext_model_file $rules
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
note "final: setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"
report_checks -path_delay max -group_path_count 5 -digits 1 > $reports/eco_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/eco_hold.txt
check_placement -verbose
set violations [dict get $edit violations]
note "routing: $violations violations"
set antennas [check_antennas]
note "antennas: $antennas violations"

write_db $results/6_1_fill.odb
note "written $results/6_1_fill.odb"

# Fail on what the layout must not have, once the database is written for
# the reports.
set changed [expr {[llength $added] + [llength $moved]}]
set faults {}
if {$changed > $::env(ECO_MOST_CELLS)} {
  lappend faults "$changed cells added or moved, over $::env(ECO_MOST_CELLS)"
}
if {$violations > 0 || $antennas > 0} {
  lappend faults "$violations routing and $antennas antenna violations"
}
if {[llength $faults]} {
  note "FAIL [join $faults {; }]"
  close $summary
  error "eco: [join $faults {; }]"
}
note "passes: $changed cells added or moved, at most $::env(ECO_MOST_CELLS)"
close $summary
