# SRAM placement

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set channel $::env(SRAM_CHANNEL)
set halo $::env(SRAM_HALO)

# SRAMs in the order of their FIFOs
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lappend srams $inst
  }
}
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]
if {[llength $srams] != 4} {
  error "macros: expected 4 SRAMs, found [llength $srams]"
}
set master [[lindex $srams 0] getMaster]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]

# Two columns at the north-east corner of the core, flush with its edges. The
# east column keeps its pins on the west, and the west column is mirrored, so
# both face the channel between them. FIFOs 0 and 1 take the west column.
set east_x [expr {$core_x1 - $width}]
set west_x [expr {$east_x - $channel - $width}]

# The west column keeps one place against the M5 supply straps, which run from
# the core's west edge (flow/pdn.tcl): its west edge stands SRAM_STRAP_PHASE
# past the origin of a strap pair, as in release 1.2, whose slice routed
# clean. The outline follows the synthesized area, and one site more put the
# west column's pins against a strap's vias there, where 218 routing
# violations stayed. The channel widens by less than one strap pitch.
if {[info exists ::env(SRAM_STRAP_PHASE)]} {
  set core_x0 [expr {[$core xMin] / double($dbu)}]
  set strap_origin [expr {$core_x0 + $::env(SRAM_STRAP_OFFSET)}]
  set pitch_dbu [expr {round($::env(SRAM_STRAP_PITCH) * $dbu)}]
  set phase_dbu [expr {round($::env(SRAM_STRAP_PHASE) * $dbu)}]
  set free_dbu [expr {round(($west_x - $strap_origin) * $dbu)}]
  set steps [expr {($free_dbu - $phase_dbu) / $pitch_dbu}]
  set snapped [expr {$strap_origin + ($steps * $pitch_dbu + $phase_dbu) / double($dbu)}]
  puts [format "macros: west column at %.3f um, %.3f um west of its place at the channel's width, to keep its place against the straps" \
    $snapped [expr {$west_x - $snapped}]]
  set west_x $snapped
}
set places [list \
  [list $west_x [expr {$core_y1 - $height}] MY] \
  [list $west_x [expr {$core_y1 - 2 * $height}] MY] \
  [list $east_x [expr {$core_y1 - $height}] R0] \
  [list $east_x [expr {$core_y1 - 2 * $height}] R0]]

# The SRAM's pins are on M4, so each place moves down to the nearest one that
# puts them on the M4 tracks.
set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
lassign [$grid getGridPatternY 0] origin count pitch
set pin_y ""
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {$pin_y eq "" && [[$box getTechLayer] getName] eq "M4"} {
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
}
foreach inst $srams place $places {
  lassign $place x y orient
  set y [expr {round($y * $dbu)}]
  set y [expr {$y - (($y + $pin_y - $origin) % $pitch)}]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] $y
  $inst setPlacementStatus FIRM
  lassign [$inst getLocation] placed_x placed_y
  puts "macros: [$inst getName] at [expr {$placed_x / double($dbu)}] [expr {$placed_y / double($dbu)}] $orient"
}

# Keep cells out of a halo round each column.
foreach x [list $west_x $east_x] {
  set x0 [expr {round(($x - $halo) * $dbu)}]
  set y0 [expr {round(($core_y1 - 2 * $height - $halo) * $dbu)}]
  set x1 [expr {round(($x + $width + $halo) * $dbu)}]
  set y1 [expr {round(($core_y1 + $halo) * $dbu)}]
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
}
