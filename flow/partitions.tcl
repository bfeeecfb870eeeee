# Partition placement

# Each partition at its place from the outline, on the site and row grid. The
# slices east of the crossbar are mirrored, so that every slice keeps its SRAMs
# and read-loop pins at the corner nearest the crossbar.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach place $::env(PARTITION_PLACES) {
  lassign [split $place :] name x y orient
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "partitions: no instance $name"
  }
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts "partitions: $name at $x $y $orient"
}
