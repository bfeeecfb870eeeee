# A placed slice with one fault planted

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(VT) {
  read_lef $platform/lef/asap7sc7p5t_28_[string map {VT {}} $vt]_1x_220121a.lef
}
foreach file $::env(EXTRA_LEFS) {
  read_lef $file
}
read_db $::env(RESULTS)/3_place.odb
set block [ord::get_db_block]

switch $::env(DAMAGE) {
  macro {
    # Move the second SRAM onto the first.
    set srams [lsort [lmap inst [$block getInsts] {
      expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}
    }]]
    set first [$block findInst [lindex $srams 0]]
    set second [$block findInst [lindex $srams 1]]
    lassign [$first getLocation] x y
    $second setPlacementStatus PLACED
    $second setLocation [expr {$x + 1000}] [expr {$y + 1000}]
    $second setPlacementStatus FIRM
    puts "damage: [$second getName] moved onto [$first getName]"
  }
  supply {
    # Take one flip-flop off its ground.
    foreach inst [$block getInsts] {
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm VSS] disconnect
        puts "damage: [$inst getName] has no ground"
        break
      }
    }
  }
}
file mkdir $::env(OUT)
write_db $::env(OUT)/3_place.odb
