# Scan flip-flops in place of plain ones

set block [ord::get_db_block]
set db [ord::get_db]

# Find the synchronizers' instances in the netlist, which keeps them as modules.
set netlist [open $::env(RESULTS_DIR)/1_2_yosys.v]
set text [read $netlist]
close $netlist
set synchronizers {}
foreach {all module name} [regexp -all -inline -line {^\s*(bit_sync|reset_sync)\s+(\S+)\s*\(} $text] {
  lappend synchronizers [string trimleft $name \\]
}
puts "scan: [llength $synchronizers] synchronizers stay plain"

proc in_synchronizer {name synchronizers} {
  foreach path $synchronizers {
    if {[string first "$path/" $name] == 0} {
      return 1
    }
  }
  return 0
}

# the scan enable net
set scan_port [$block findBTerm scan_en]
if {$scan_port eq "NULL"} {
  error "scan: [$block getName] has no scan_en port"
}
set scan_net [$scan_port getNet]
if {$scan_net eq "NULL"} {
  set scan_net [odb::dbNet_create $block scan_en]
  $scan_port connect $scan_net
}

# Replace each DFFHQNxN by SDFHxN of the same threshold, keeping its name and nets.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
    if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master] && ![in_synchronizer [$inst getName] $synchronizers]} {
      error "scan: [$inst getName] is a $master, which has no scan twin"
    }
    continue
  }
  set name [$inst getName]
  if {[in_synchronizer $name $synchronizers]} {
    incr kept
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_net
  incr swapped
}
puts "scan: $swapped flip-flops swapped, $kept synchronizer flip-flops kept"
