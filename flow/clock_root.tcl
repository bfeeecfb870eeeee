# The clock tree's root beside the clock pin
#
# The tree builder puts its root buffer where its first level balances best:
# in release 1.2's slice the middle of the core, about 70 um from the pin, and
# in release 1.3's top 53.6 um from the clk port, which cost 15.9 ps at SS
# before the root (runs/clock_tree.rst). clock_root_at_pin moves the root
# buffer, found as the buffer that the clock port drives, to the row and site
# nearest the port; the detailed placement at the end of the tree step
# legalizes it. The tree below it stays as built. It returns the root buffer.

proc clock_root_buffer {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "clock: no net at the port $port"
  }
  set roots {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      lappend roots [$iterm getInst]
    }
  }
  if {[llength $roots] != 1} {
    error "clock: the port $port drives [llength $roots] tree buffers, not one"
  }
  return [lindex $roots 0]
}

proc clock_root_at_pin {block port} {
  if {[info exists ::clock_root_placed($port)]} {
    return $::clock_root_placed($port)
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set bterm [$block findBTerm $port]
  set root_inst [clock_root_buffer $block $port]
  set pin_box [$bterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  # the free site nearest the pin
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
  puts [format "clock: root buffer %s moved from (%.1f, %.1f) to (%.1f, %.1f) um, beside the port %s" \
    [$root_inst getName] [expr {$old_x / double($dbu)}] [expr {$old_y / double($dbu)}] \
    [expr {$x / double($dbu)}] [expr {[$box yMin] / double($dbu)}] $port]
  set ::clock_root_placed($port) $root_inst
  return $root_inst
}
