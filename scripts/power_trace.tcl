# Clock and register power of a level, cell by cell

set signoff $::env(SIGNOFF)
set out $::env(OUT)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)
file mkdir $out
set level [file tail $signoff]
set start [clock seconds]

proc note {text} {
  puts "power trace: $::level, $text"
  flush stdout
}

# Every input must be there, or the trace fails. The views of macros and
# partitions are checked once the layout shows which the level holds.
set inputs [list $signoff/layout/final.odb $signoff/parasitics/TT.spef $signoff/power/ports.sdc \
  $signoff/activity/activity.tcl $signoff/report.json]
set missing {}
foreach path $inputs {
  if {![file isfile $path]} {
    lappend missing $path
  }
}
if {[llength $missing]} {
  foreach path $missing {
    note "FAIL missing input: $path"
  }
  exit 1
}

# Read the typical corner as the power check does, with the views of the
# SRAM and of the partitions that it wrote beside its own run.
note "reading the typical libraries and the layout that $signoff holds"
suppress_message STA 1212
foreach vt $::env(VT) {
  foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_TT_nldm_2*.lib*]] {
    read_liberty $file
  }
}
foreach file [lsort [glob -nocomplain $signoff/power/macro*.lib]] {
  read_liberty $file
}
read_db $signoff/layout/final.odb

# Find the macros, each of which needs its view
set macros {}
set unviewed {}
foreach inst [sta::network_leaf_instances] {
  set master [[sta::sta_to_db_inst $inst] getMaster]
  if {[$master isBlock]} {
    dict set macros [get_full_name $inst] $inst
    if {[$inst liberty_cell] eq "NULL"} {
      dict set unviewed [$master getName] 1
    }
  }
}
foreach master [dict keys $unviewed] {
  note "FAIL missing input: a view of $master in $signoff/power/macro*.lib"
}
if {[dict size $unviewed]} {
  exit 1
}

# Take the divider that the parasitics name, since instance names hold slashes.
note "reading the extracted parasitics"
set spef [open $signoff/parasitics/TT.spef]
set divider /
while {[gets $spef line] >= 0} {
  if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
    break
  }
}
close $spef
sta::set_path_divider $divider
read_spef $signoff/parasitics/TT.spef
sta::set_path_divider /

# Apply the workload's activity to every pin. The file fills an array in a
# namespace of its own, which must exist before it is read.
note "applying the workload's activity"
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $signoff/power/ports.sdc
namespace eval ::so {}
source $signoff/activity/activity.tcl
set scene [sta::cmd_scene]

# Find the registers
set block [ord::get_db_block]
set registers {}
foreach inst [all_registers -cells] {
  set name [get_full_name $inst]
  if {![dict exists $macros $name]} {
    dict set registers $name $inst
  }
}

# Walk each clock from its port through buffers and gates to the clock pins
# of registers and macros. Every cell on the way is in the clock group.
set clock_cells {}
set register_clock_pins {}
set macro_clock_pins {}
foreach port $::env(CLOCK_PORTS) {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    note "FAIL no clock port $port"
    exit 1
  }
  set nets [get_nets [[$bterm getNet] getName]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set inst [$pin instance]
      set name [get_full_name $inst]
      if {[dict exists $macros $name]} {
        dict lappend macro_clock_pins $name $pin $port
      } elseif {[dict exists $registers $name]} {
        dict set register_clock_pins [get_full_name $pin] $port
      } elseif {![dict exists $clock_cells $name]} {
        dict set clock_cells $name [list $inst $port $pin]
        foreach output [get_pins -of_objects $inst -filter "direction == output"] {
          if {[$output net] ne "NULL"} {
            lappend nets [$output net]
          }
        }
      }
    }
  }
}
note "[dict size $clock_cells] clock cells, [dict size $registers] registers,\
  [dict size $macro_clock_pins] of [dict size $macros] macros on the clock"

proc slew {pin} {
  format %.2f [expr {1000.0 * max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

# Name the cell, or else the port, that drives a pin's net.
proc driver {pin} {
  set drivers [get_pins -quiet -of_objects [$pin net] -filter "direction == output"]
  if {[llength $drivers]} {
    return [get_full_name [[lindex $drivers 0] instance]]
  }
  return [get_full_name [lindex [get_ports -quiet -of_objects [$pin net]] 0]]
}
proc microwatts {values} {
  lmap value $values { format %.4f [expr {$value * 1e6}] }
}

# Describe the net that an output drives: pin and wire load, loads, buffers
# among them with their own power, and macro pins on it.
proc output_net {inst} {
  global scene macros
  set output [lindex [get_pins -of_objects $inst -filter "direction == output"] 0]
  set net [$output net]
  if {$net eq "NULL"} {
    return [list 0 0 0 0 0 0 0 0 0]
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set buffers 0
  set buffer_power 0.0
  set macro_cap 0.0
  set sinks 0
  foreach load $loads {
    if {[dict exists $::register_clock_pins [get_full_name $load]]} {
      incr sinks
    }
    set cell [[$load instance] liberty_cell]
    if {[dict exists $macros [get_full_name [$load instance]]]} {
      set macro_cap [expr {$macro_cap + 1000.0 * [get_property [$load liberty_port] capacitance]}]
    } elseif {$cell ne "NULL" && [get_property $cell is_buffer]} {
      incr buffers
      set buffer_power [expr {$buffer_power + [lindex [sta::instance_power [$load instance] $scene] 3]}]
    }
  }
  list [format %.3f [expr {1e15 * [$net pin_capacitance $scene max]}]] \
    [format %.3f [expr {1e15 * [$net wire_capacitance $scene max]}]] \
    [llength $loads] [lindex [get_property $output activity] 0] \
    $buffers [format %.4f [expr {$buffer_power * 1e6}]] $sinks [format %.3f $macro_cap] [slew $output]
}

# Power of every cell, and the totals of the groups that the power check
# gives. The macros are a group of their own there.
note "computing power of every cell"
set totals [dict create clock 0.0 sequential 0.0]
foreach inst [sta::network_leaf_instances] {
  set name [get_full_name $inst]
  set power [lindex [sta::instance_power $inst $scene] 3]
  if {[dict exists $clock_cells $name]} {
    dict set totals clock [expr {[dict get $totals clock] + $power}]
  } elseif {[dict exists $registers $name]} {
    dict set totals sequential [expr {[dict get $totals sequential] + $power}]
  }
}

set table [open $out/power_trace.tsv w]
puts $table [join {kind name cell clock internal_uw switching_uw leakage_uw clock_pin_uw input_slew_ps data_slew_ps \
  driver pin_cap_ff wire_cap_ff loads activity buffers buffer_power_uw sinks macro_cap_ff output_slew_ps} \t]
puts $table "total\tclock\t-\t-\t[microwatts [dict get $totals clock]]"
puts $table "total\tsequential\t-\t-\t[microwatts [dict get $totals sequential]]"

# clock cells
dict for {name entry} $clock_cells {
  lassign $entry inst port clock_input
  set inputs [get_pins -of_objects $inst -filter "direction == input"]
  set kind [expr {[llength $inputs] > 1 ? "gate" : "buffer"}]
  lassign [sta::instance_power $inst $scene] internal switching leakage
  puts $table [join [list $kind $name [get_property $inst ref_name] $port {*}[microwatts [list $internal $switching $leakage]] 0 \
    [slew $clock_input] 0 [driver $clock_input] {*}[output_net $inst]] \t]
}

# macros, with the drivers of every clock pin and the slew at the first
dict for {name inst} $macros {
  if {![dict exists $macro_clock_pins $name]} {
    note "FAIL macro $name has no clock pin on the tree"
    exit 1
  }
  set drivers {}
  foreach {clock_pin port} [dict get $macro_clock_pins $name] {
    lappend drivers [driver $clock_pin]
  }
  lassign [dict get $macro_clock_pins $name] clock_pin port
  lassign [sta::instance_power $inst $scene] internal switching leakage
  puts $table [join [list macro $name [get_property $inst ref_name] $port {*}[microwatts [list $internal $switching $leakage]] 0 \
    [slew $clock_pin] 0 [join [lsort -unique $drivers] ,] 0 0 0 0 0 0 0 0 0] \t]
}

# registers, first with the workload's activity
set register_rows {}
dict for {name inst} $registers {
  lassign [sta::instance_power $inst $scene] internal switching leakage
  set clock_pin ""
  set data_pin ""
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {[dict exists $register_clock_pins [get_full_name $pin]]} {
      set clock_pin $pin
    } elseif {[get_property $pin lib_pin_name] eq "D"} {
      set data_pin $pin
    }
  }
  if {$clock_pin eq ""} {
    note "FAIL $name has no clock pin on the tree"
    exit 1
  }
  dict set register_rows $name [list [get_property $inst ref_name] [dict get $register_clock_pins [get_full_name $clock_pin]] \
    {*}[microwatts [list $internal $switching $leakage]] [slew $clock_pin] \
    [expr {$data_pin eq "" ? 0 : [slew $data_pin]}] [driver $clock_pin] {*}[output_net $inst]]
}

# then with only their clock pins switching, which leaves the internal power
# that the clock pin draws
note "computing the registers' clock pin power"
dict for {name inst} $registers {
  foreach pin [get_pins -of_objects $inst] {
    if {![$pin is_pwr_gnd] && ![dict exists $register_clock_pins [get_full_name $pin]]} {
      sta::set_power_pin_activity $pin 0 0
    }
  }
}
dict for {name inst} $registers {
  set clock_pin_power [microwatts [lindex [sta::instance_power $inst $scene] 0]]
  set row [dict get $register_rows $name]
  puts $table [join [list register $name {*}[lrange $row 0 4] $clock_pin_power {*}[lrange $row 5 end]] \t]
}
close $table
note "wrote $out/power_trace.tsv in [expr {[clock seconds] - $start}] s"
