# Partition placement

# Each partition at its place from the outline. The slices east of the
# crossbar are mirrored, so that every slice keeps its SRAMs and read-loop
# pins at the corner nearest the crossbar.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# track offset and pitch of a layer across its direction
proc tracks_of {block layer} {
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "VERTICAL"} {
    lassign [$grid getGridPatternX 0] origin count pitch
  } else {
    lassign [$grid getGridPatternY 0] origin count pitch
  }
  return [list $origin $pitch]
}

# A partition's pins lie on the tracks of its own outline. Find the place
# nearest the outline's that puts them on the top's tracks too: along x for
# pins on vertical layers, along y for those on horizontal ones, with the
# pins mirrored in a mirrored copy.
proc on_tracks {block master axis flipped start} {
  set constraints {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
        if {$vertical == ($axis eq "x")} {
          lappend constraints [tracks_of $block $layer]
        }
      }
    }
  }
  set constraints [lsort -unique $constraints]
  set size [expr {$axis eq "x" ? [$master getWidth] : [$master getHeight]}]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  for {set step 0} {$step < 100000} {incr step} {
    foreach place [list [expr {$start + $step * $grid}] [expr {$start - $step * $grid}]] {
      set fits 1
      foreach constraint $constraints {
        lassign $constraint origin pitch
        set aim [expr {$flipped ? 2 * $origin - $size : 0}]
        if {($place - $aim) % $pitch} {
          set fits 0
          break
        }
      }
      if {$fits} {
        return $place
      }
    }
  }
  error "partitions: no place puts the pins of [$master getName] on tracks along $axis"
}

foreach place $::env(PARTITION_PLACES) {
  lassign [split $place :] name x y orient
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "partitions: no instance $name"
  }
  set master [$inst getMaster]
  set x [on_tracks $block $master x [expr {$orient in {MY R180}}] [expr {round($x * $dbu)}]]
  set y [on_tracks $block $master y [expr {$orient in {MX R180}}] [expr {round($y * $dbu)}]]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts "partitions: $name at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $orient"
}
