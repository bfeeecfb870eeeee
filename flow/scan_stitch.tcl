# Scan chains stitched by location

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Place once without timing, to learn where the scan flip-flops lie.
global_placement -density [place_density_with_lb_addon]

# Registers that stand in rows by design are fixed first, so that the chains
# follow their places (flow/output_rows.tcl).
if {[info exists ::env(ROW_REGISTERS)] && $::env(ROW_REGISTERS) ne ""} {
  source $::env(PROJECT_DIR)/flow/output_rows.tcl
}

# Follow a clock pin back through clock gates and buffers to its port.
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 20} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set inst [$driver getInst]
      foreach pin {CLK A} {
        set input [$inst findITerm $pin]
        if {$input ne "NULL"} {
          set next [$input getNet]
          break
        }
      }
    }
    set net $next
  }
  return ""
}

# Split flip-flops into parts of near-equal size, cutting the longer side each time.
proc split_by_place {flops parts} {
  if {$parts == 1} {
    return [list $flops]
  }
  set xs [lmap flop $flops {lindex $flop 1}]
  set ys [lmap flop $flops {lindex $flop 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$wide >= $tall ? 1 : 2}]
  set sorted [lsort -real -index $index $flops]
  set first_parts [expr {$parts / 2}]
  set cut [expr {round([llength $sorted] * double($first_parts) / $parts)}]
  return [concat \
    [split_by_place [lrange $sorted 0 [expr {$cut - 1}]] $first_parts] \
    [split_by_place [lrange $sorted $cut end] [expr {$parts - $first_parts}]]]
}

# Order a part from north to south in bands of eight rows, turning at each band.
proc serpentine {flops} {
  set band 2.16
  set keyed {}
  foreach flop $flops {
    lassign $flop name x y
    set row [expr {int(floor($y / $band))}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $name $x $y $row $along]
  }
  set keyed [lsort -real -index 4 $keyed]
  return [lsort -integer -decreasing -index 3 $keyed]
}

# Connect an input bterm to its net, making one if it has none.
proc net_of_port {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: [$block getName] has no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# scan flip-flops by clock domain, with their places
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  lassign [$inst getLocation] x y
  dict lappend domains $port [list [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Stitch each domain's chains, in the order of their ports along the edge.
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
foreach {port first last} $::env(SCAN_CHAINS) {
  if {![dict exists $domains $port]} {
    error "scan: no scan flip-flop is clocked from $port"
  }
  set flops [dict get $domains $port]
  dict unset domains $port
  set count [expr {$last - $first + 1}]
  set parts [split_by_place $flops $count]
  set parts [lsort -real -index 0 [lmap part $parts {
    list [expr {[tcl::mathop::+ {*}[lmap flop $part {lindex $flop 1}]] / [llength $part]}] $part
  }]]
  set chain $first
  foreach entry $parts {
    set part [serpentine [lindex $entry 1]]
    if {[llength $part] > 256} {
      error "scan: chain $chain holds [llength $part] flip-flops, over 256"
    }
    set previous [net_of_port $block "scan_in\[$chain\]"]
    foreach flop $part {
      set inst [$block findInst [lindex $flop 0]]
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_chain_${chain}_[llength $part]_[lindex $flop 0]"]
        $output connect $previous
      }
    }

    # Take the scan output off its tie cell and onto the chain's last flip-flop.
    set out [$block findBTerm "scan_out\[$chain\]"]
    set old [$out getNet]
    $out disconnect
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
      foreach iterm [$old getITerms] {
        if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
          odb::dbInst_destroy [$iterm getInst]
        }
      }
      if {[llength [$old getITerms]] == 0} {
        odb::dbNet_destroy $old
      }
    }
    $out connect $previous
    puts $report "chain $chain $port [llength $part] [lindex $part 0 0] [lindex $part end 0]"
    incr chain
  }
  puts "scan: [llength $flops] flip-flops of $port in $count chains"
}
close $report
if {[dict size $domains]} {
  error "scan: flip-flops clocked from [dict keys $domains] have no chain"
}
