# Output registers of the crossbar in their bit rows
#
# The crossbar selects bit b of every logical lane in bit row b, where bit b of
# every physical lane's SRAM data enters on the west and east edges. Left to
# the placer, each output register sat at the south edge beside its pin, so
# that the selected bit ran south in two hops of about 44 um inside the
# register-to-register path, where coupling cost it most. Here each output
# register stands in its bit row, straight north of its pin: the path from the
# input registers through the selection stays within the row, and the long
# north-south wire follows the register, as the path to the top's edge_out
# registers, which has the port budget and the repair of an output.
#
# Sourced by scan_stitch.tcl after its first placement, when ROW_REGISTERS
# names the output bus, the input bus whose pins mark the rows and the bits a
# row holds (reorder_crossbar: xbar_data ram_rdata 25). The registers are fixed
# for the timed global placement, so that the selection is placed around them,
# and released before detailed placement (release_row_registers in
# spares.tcl). Writes the reports' output_rows.txt.

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
lassign $::env(ROW_REGISTERS) output_bus input_bus width

proc pin_center {bterm} {
  set box [$bterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Each bit row's centre: the mean height of the input pins that carry its bit.
set row_sum {}
set row_count {}
foreach bterm [$block getBTerms] {
  if {![regexp "^${input_bus}\\\[(\[0-9\]+)\\\]\$" [$bterm getName] -> index]} {
    continue
  }
  set bit [expr {$index % $width}]
  lassign [pin_center $bterm] x y
  dict incr row_count $bit
  dict set row_sum $bit [expr {[dict exists $row_sum $bit] ? [dict get $row_sum $bit] + $y : $y}]
}
if {[dict size $row_count] != $width} {
  error "output rows: $input_bus marks [dict size $row_count] bit rows, not $width"
}

# the placement rows, by height
set rows {}
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  set box [$row getBBox]
  lappend rows [list $row_y [$box xMin] [$box xMax] [$row getOrient]]
}
set rows [lsort -integer -index 0 $rows]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

proc nearest_row {rows y} {
  set best ""
  foreach row $rows {
    if {$best eq "" || abs([lindex $row 0] - $y) < abs([lindex $best 0] - $y)} {
      set best $row
    }
  }
  return $best
}

# Output registers by bit, each with the place of its pin.
set wanted {}
set found 0
foreach bterm [$block getBTerms] {
  if {![regexp "^${output_bus}\\\[(\[0-9\]+)\\\]\$" [$bterm getName] -> index]} {
    continue
  }
  set inst [$block findInst "${output_bus}\[$index\]\$_DFF_P_"]
  if {$inst eq "NULL"} {
    error "output rows: no register ${output_bus}\[$index\]\$_DFF_P_ for its port"
  }
  lassign [pin_center $bterm] x y
  dict lappend wanted [expr {$index % $width}] [list $inst $x]
  incr found
}

# Lay each row's registers west to east from their pins' places, on the row
# nearest the bit row's centre, without overlap.
set ::row_registers {}
set report [open $::env(REPORTS_DIR)/output_rows.txt w]
dict for {bit entries} $wanted {
  set centre [expr {[dict get $row_sum $bit] / [dict get $row_count $bit]}]
  lassign [nearest_row $rows $centre] row_y row_min row_max orient
  # west to east from each pin's place, then back from the row's east end
  set places {}
  set next $row_min
  foreach entry [lsort -integer -index 1 $entries] {
    lassign $entry inst pin_x
    set cell_width [[$inst getMaster] getWidth]
    set x [expr {$pin_x - $cell_width / 2}]
    set x [expr {$row_min + (($x - $row_min) / $site_width) * $site_width}]
    set x [expr {max($x, $next)}]
    lappend places [list $inst $x $cell_width]
    set next [expr {$x + $cell_width}]
  }
  set limit $row_max
  set placed {}
  foreach place [lreverse $places] {
    lassign $place inst x cell_width
    set x [expr {min($x, $limit - $cell_width)}]
    if {$x < $row_min} {
      error "output rows: bit $bit's registers do not fit the row at [expr {$row_y / double($dbu)}] um"
    }
    lappend placed [list $inst $x]
    set limit $x
  }
  set moved 0.0
  foreach place $placed {
    lassign $place inst x
    lassign [$inst getLocation] old_x old_y
    set moved [expr {$moved + abs($old_y - $row_y) / double($dbu)}]
    $inst setOrient $orient
    $inst setLocation $x $row_y
    $inst setPlacementStatus FIRM
    lappend ::row_registers $inst
  }
  puts $report [format "bit %2d: %d registers on the row at %.2f um (bit row centre %.2f um), moved %.1f um north or south on average" \
    $bit [llength $entries] [expr {$row_y / double($dbu)}] [expr {$centre / double($dbu)}] [expr {$moved / [llength $entries]}]]
}
close $report
puts "output rows: $found registers of $output_bus fixed in $width bit rows for global placement"
