# Pin placement from the pin-order file

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_y0 [expr {[$die yMin] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]

# Expand name[a:b] into its bits, from a to b.
proc pin_names {words} {
  set names {}
  foreach word $words {
    if {[regexp {^(.*)\[(\d+):(\d+)\]$} $word -> base first last]} {
      set step [expr {$last >= $first ? 1 : -1}]
      for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        lappend names "$base\[$bit\]"
      }
    } else {
      lappend names $word
    }
  }
  return $names
}

# Snap a coordinate to the nearest track of a layer, across the edge.
proc track_of {block layer edge coordinate dbu} {
  set grid [$block findTrackGrid $layer]
  if {$edge in {north south}} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  set at [expr {round($coordinate * $dbu)}]
  set index [expr {max(0, min($count - 1, round(($at - $origin) / double($step))))}]
  return [expr {($origin + $index * $step) / double($dbu)}]
}

# Places in the pin-order file may name the die's width and height, and the
# left and right edges of the partitions that the top places.
set width [expr {$die_x1 - $die_x0}]
set height [expr {$die_y1 - $die_y0}]
if {[info exists ::env(PARTITION_PLACES)]} {
  foreach place $::env(PARTITION_PLACES) {
    lassign [split $place :] name x y orient
    set master [[$block findInst $name] getMaster]
    set left($name) $x
    set right($name) [expr {$x + [$master getWidth] / double($dbu)}]
  }
}

# groups of the pin-order file
set order [open $::env(PIN_ORDER_FILE)]
gets $order
set placed {}
set used {}
while {[gets $order line] >= 0} {
  if {[string trim $line] eq ""} {
    continue
  }
  lassign [split $line ,] edge from to layers words
  set from [expr $from]
  set to [expr $to]
  set names [pin_names $words]
  set count [llength $names]
  puts "pins: $count on the $edge edge from $from to $to um on $layers"

  # Spread the group evenly, alternating its layers.
  for {set i 0} {$i < $count} {incr i} {
    set name [lindex $names $i]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "pin-order file names $name, which is no port of [$block getName]"
    }
    set layer_name [lindex $layers [expr {$i % [llength $layers]}]]
    set layer [$tech findLayer $layer_name]
    set along [expr {$count > 1 ? $from + ($to - $from) * $i / double($count - 1) : $from}]
    set along [track_of $block $layer $edge $along $dbu]
    while {[dict exists $used $layer_name,$edge,$along]} {
      set along [track_of $block $layer $edge [expr {$along + [$layer getPitch] / double($dbu)}] $dbu]
    }
    dict set used $layer_name,$edge,$along 1
    set pin_width [expr {[$layer getWidth] / double($dbu)}]
    set length 0.4
    switch $edge {
      south {set location [list $along $die_y0]; set size [list $pin_width $length]}
      north {set location [list $along $die_y1]; set size [list $pin_width $length]}
      west {set location [list $die_x0 $along]; set size [list $length $pin_width]}
      east {set location [list $die_x1 $along]; set size [list $length $pin_width]}
    }
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size \
      -force_to_die_boundary
    lappend placed $name
  }
}
close $order

# Every signal port needs a place in the file.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[lsearch -exact $placed [$bterm getName]] < 0} {
    error "port [$bterm getName] is missing from the pin-order file"
  }
}
puts "pins: [llength $placed] placed"
