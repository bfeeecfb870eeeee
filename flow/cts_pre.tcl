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

# Take the clock pins that a designed chain feeds off the clock too
# (CHAIN_CLOCK_PINS, instance/pin), so that the tree builder neither balances
# nor reaches them. The top's hook feeds each from the root with a chain of
# its own (flow/rx_pma/cts_post.tcl).
set ::chain_clock_pins {}
if {[info exists ::env(CHAIN_CLOCK_PINS)]} {
  foreach name $::env(CHAIN_CLOCK_PINS) {
    lassign [split $name /] inst_name pin_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL" || [[$inst findITerm $pin_name] getNet] eq "NULL"} {
      error "clock: no connected pin $name for a chain"
    }
    set iterm [$inst findITerm $pin_name]
    lappend ::chain_clock_pins [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
  puts "clock: [llength $::chain_clock_pins] clock pins taken off the clock for chains of their own"
}
