# Clock tree preparation

# The platform estimates clock wires at 51 ohm/um, but the tree runs on M5,
# which has 19.
set_wire_rc -clock -layer M5
source $::env(PROJECT_DIR)/flow/dont_use.tcl

# Take the SRAMs' clock pins off the clock, so that the tree builder does not
# give them a macro tree of their own. The hook after the tree hangs them on
# the register tree.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $::env(SRAM_MASTERS)} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq "NULL" || ![sta::is_clock $pin]} {
      continue
    }
    lappend ::sram_clock_pins [list $iterm $net]
    $iterm disconnect
  }
}
puts "clock: [llength $::sram_clock_pins] SRAM clock pins taken off the clock for the tree"
