# Metal-only change on the routed top

set platform $::env(PLATFORM_DIR)
set base $::env(BASE_RESULTS)
set results $::env(RESULTS)
set reports $::env(REPORTS)
file mkdir $results $reports
set summary [open $reports/metal.txt w]
proc note {text} {
  puts "metal: $text"
  puts $::summary $text
  flush $::summary
}

# Take both corners' views. The fast corner has a later copy of one library
# that lacks some arcs, which is left out.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(VT) {
  read_lef $platform/lef/asap7sc7p5t_28_[string map {VT {}} $vt]_1x_220121a.lef
}
foreach file $::env(EXTRA_LEFS) {
  read_lef $file
}
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt $::env(VT) {
    foreach file [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_nldm_2*.lib*] {
      if {![string match *_250407.* $file]} {
        read_liberty -corner $corner $file
      }
    }
  }
  foreach file $::env(EXTRA_LIBS_$corner) {
    read_liberty -corner $corner $file
  }
}

# Time the base's routed top as the flow does.
read_db $base/6_final.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
source $platform/setRC.tcl
set rules $platform/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $rules
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
note "base: setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"

# Record every cell of the base, and hold each where it stands.
set base_cells [dict create]
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
    [$inst getOrient] [$inst getPlacementStatus]]
  $inst setPlacementStatus LOCKED
}
note "base: [dict size $base_cells] cells"

# Routing and cut layers, bottom up, and the range that the change may use
set layer_order {}
foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT} && ([$layer getType] eq "ROUTING" || [llength $layer_order])} {
    lappend layer_order [$layer getName]
  }
}
lassign [split $::env(METAL_LAYERS) -] bottom top
set top_level [[$tech findLayer $top] getRoutingLevel]
set top_index [lsearch -exact $layer_order $top]

# Each net's wiring as encoded, which tells cheaply whether it changed, and
# its shapes, which tell on which layers
proc wiring {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set codes {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    lappend codes [$wire getOpcode $index] [$wire getData $index]
  }
  return $codes
}
set shape_iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
proc shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set found {}
  $::shape_iterator begin $wire
  while {[$::shape_iterator next $::shape]} {
    set box [list [$::shape xMin] [$::shape yMin] [$::shape xMax] [$::shape yMax]]
    if {[$::shape isVia]} {
      lappend found [list via [[$::shape getTechVia] getName] {*}$box]
    } else {
      lappend found [list wire [[$::shape getTechLayer] getName] {*}$box]
    }
  }
  return [lsort $found]
}
set via_layers [dict create]
foreach via [$tech getVias] {
  set lower [$via getBottomLayer]
  dict set via_layers [$via getName] [list [$lower getName] [[$lower getUpperLayer] getName] [[$via getTopLayer] getName]]
}
set base_wiring [dict create]
set base_shapes [dict create]
foreach net [$block getNets] {
  dict set base_wiring [$net getName] [wiring $net]
  dict set base_shapes [$net getName] [shapes $net]
}

# Routing level of the highest wire or via of a net
proc wire_top {net} {
  set highest 0
  if {[$net getWire] eq "NULL"} {
    return $highest
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set highest [expr {max($highest, [[$decoder getLayer] getRoutingLevel])}]
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      set highest [expr {max($highest, [[[$decoder getTechVia] getTopLayer] getRoutingLevel])}]
    }
  }
  return $highest
}

# Find the register that A1 loads and the gate that drives its D pin.
set register ""
foreach inst [$block getInsts] {
  if {[string first $::env(METAL_REGISTER) [string map {\\ {}} [$inst getName]]] == 0} {
    lappend register $inst
  }
}
if {[llength $register] != 1} {
  error "metal: [llength $register] cells match $::env(METAL_REGISTER)"
}
set data_net [[$register findITerm D] getNet]
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}
set load_gate [[driver $data_net] getInst]
note "register: [$register getName], D from [$load_gate getName] ([[$load_gate getMaster] getName])"

# Ports and registers in a net's fan-in, through gates
set cones [dict create]
proc fanin {net} {
  set name [$net getName]
  if {[dict exists $::cones $name]} {
    return [dict get $::cones $name]
  }
  dict set ::cones $name {}
  set starts {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend starts [string map {\\ {}} [$bterm getName]]
    }
  }
  set source [driver $net]
  if {$source ne "NULL"} {
    set inst [$source getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} {
      lappend starts [string map {\\ {}} [$inst getName]]
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend starts {*}[fanin [$iterm getNet]]
        }
      }
    }
  }
  set starts [lsort -unique $starts]
  dict set ::cones $name $starts
  return $starts
}
proc reaches {net pattern} {
  foreach start [fanin $net] {
    if {[string match $pattern $start]} {
      return 1
    }
  }
  return 0
}

# Synthesis merges the read data with the load condition: the gate that
# drives D takes each share of the read data in a term with the load net,
# which carries reg_write low, and no net carries the read data alone. Two
# forms give the register of the patched RTL. One ORs the match, qualified by
# reg_write low, into a share of the read data that only the load terms take
# (share). The other loads D | (load & match) (data). Both leave reset, the
# clear and the hold as they are. The load net is the input whose fan-in
# holds the write strobe but neither the address nor the register itself; a
# share is an input whose fan-in holds the address but neither the write
# strobe nor the register, with every pin in a term beside the load net.
set address $::env(METAL_ADDRESS)
set write $::env(METAL_WRITE)
set register_name [string map {\\ {}} [$register getName]]
set terms [dict create]
set load_nets {}
set share_nets {}
foreach iterm [$load_gate getITerms] {
  if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
    continue
  }
  set net [$iterm getNet]
  dict lappend terms [string index [[$iterm getMTerm] getName] 0] $net
  set own [expr {[lsearch -exact [fanin $net] $register_name] >= 0}]
  if {[reaches $net $write] && ![reaches $net "${address}\\\[*"] && !$own} {
    lappend load_nets $net
  } elseif {![reaches $net $write] && [reaches $net "${address}\\\[*"] && !$own} {
    lappend share_nets $net
  }
}
set load_nets [lsort -unique $load_nets]
if {[llength $load_nets] != 1} {
  error "metal: [llength $load_nets] inputs of [$load_gate getName] carry the load condition"
}
set load_net [lindex $load_nets 0]
note "load condition: [$load_net getName], from [[[driver $load_net] getInst] getName]"
set share_net ""
set share_pins {}
foreach net [lsort -unique $share_nets] {
  set pins {}
  set beside_load 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lappend pins $iterm
    set term [string index [[$iterm getMTerm] getName] 0]
    if {[$iterm getInst] ne $load_gate || $load_net ni [dict get $terms $term]} {
      set beside_load 0
    }
  }
  if {$beside_load && ($share_net eq "" || [llength $pins] < [llength $share_pins])} {
    set share_net $net
    set share_pins $pins
  }
}
if {$share_net ne ""} {
  note "read data share: [$share_net getName] into [join [lmap pin $share_pins {[$pin getMTerm] getName}] {, }]"
}

# The address and write nets behind the port buffers, as the read case takes
# them, and reg_write low where the read case inverts it
proc behind_buffer {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "metal: no port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  error "metal: port $port has no buffer"
}
set addresses [dict create]
for {set bit 0} {$bit < 8} {incr bit} {
  set net [behind_buffer "$address\[$bit\]"]
  if {![reaches $data_net "$address\\\[$bit\\\]"]} {
    error "metal: the register's data does not read $address\[$bit\]"
  }
  dict set addresses a$bit $net
}
set write_net [behind_buffer $write]
set write_low ""
foreach iterm [$write_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [string match INV* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm Y] getNet]
    if {$write_low eq "" || [wire_top $net] < [wire_top $write_low]} {
      set write_low $net
    }
  }
}
note "inputs: [join [lmap {name net} $addresses {string cat $name = [$net getName]}] {, }], write = [$write_net getName],\
  write low = [expr {$write_low eq "" ? "none" : [$write_low getName]}]"

# Spare gates not yet taken, by kind. A group's gates keep their inputs on
# the group's tie net until they are taken.
set spares [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_g(\d+)_(inv|nand2|nor2|aoi22|oai22|buf)$} [$inst getName] -> group kind]} {
    continue
  }
  set free 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL" || ![string match spare_g*_low [[$iterm getNet] getName]])} {
      set free 0
    }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set free 0
    }
  }
  if {$free} {
    dict lappend spares $kind $inst
  }
}
note "spares: [join [lmap {kind list} $spares {string cat [llength $list] " " $kind}] {, }] free"
set raised {}
foreach net [$block getNets] {
  if {[string match spare_g*_low [$net getName]] && [wire_top $net] > $top_level} {
    lappend raised [$net getName]
  }
}

# The match of 0x07 comes from NOR2 and NAND2 in two levels, qualified by
# the load net or by reg_write low, and the new value from an OAI22 on
# inverted operands: ~(~old & (~(match_0_4 & qualifier) + ~match_5_7)). Each
# role names its gate kind, the kinds that can stand in with the pins to
# use, and its inputs. QUALIFIER and TARGET are named by the form.
set template {
  zero_3_4             nor2  {nor2 {A B}}                   {a3 a4}
  zero_5_6             nor2  {nor2 {A B}}                   {a5 a6}
  zero_7               inv   {inv {A} nor2 {A}}             {a7}
  not_match_0_1        nand2 {nand2 {A B} oai22 {A1 B1}}    {a0 a1}
  not_match_2_4        nand2 {nand2 {A B} oai22 {A1 B1}}    {a2 zero_3_4}
  not_match_5_7        nand2 {nand2 {A B} oai22 {A1 B1}}    {zero_5_6 zero_7}
  match_0_4            nor2  {nor2 {A B}}                   {not_match_0_1 not_match_2_4}
  not_QUALIFIER_match  nand2 {nand2 {A B} oai22 {A1 B1}}    {match_0_4 QUALIFIER}
  not_TARGET           inv   {inv {A} nor2 {A}}             {TARGET}
  TARGET_a1            oai22 {oai22 {A1 B1 B2}}             {not_TARGET not_QUALIFIER_match not_match_5_7}
}

# The forms in the order tried: the share with reg_write low as the read
# case inverts it, the share with a spare inverter on reg_write, and the data
# with the load net. Each gives its roles, inputs and the pins that take the
# new value.
set forms {}
if {$share_net ne ""} {
  set share_roles [string map {QUALIFIER write_low TARGET share} $template]
  if {$write_low ne ""} {
    lappend forms share [dict create roles $share_roles \
      inputs [dict merge $addresses [dict create write_low $write_low share $share_net]] pins $share_pins]
  }
  lappend forms share_inverted [dict create \
    roles [concat {write_low inv {inv {A} nor2 {A}} {write}} $share_roles] \
    inputs [dict merge $addresses [dict create write $write_net share $share_net]] pins $share_pins]
}
lappend forms data [dict create roles [string map {QUALIFIER load TARGET data} $template] \
  inputs [dict merge $addresses [dict create load $load_net data $data_net]] pins [list [$register findITerm D]]]

# Stand-ins cost this much distance, in um, over a gate of the role's own
# kind. A gate whose tie net reaches above the change's layers costs more,
# because that tie net is routed again when the gate leaves it.
set stand_in_cost 20.0
set raised_cost 100.0
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
proc net_place {net} {
  set source [driver $net]
  if {$source ne "NULL"} {
    return [centre [$source getInst]]
  }
  set box [[lindex [$net getBTerms] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Take for each role of a form, in order, the free spare nearest the middle
# of its inputs' drivers, and for the last also its loads, outside the
# barred groups.
proc assign {form barred} {
  set roles [dict get $form roles]
  set inputs [dict get $form inputs]
  set taken [dict create]
  set free $::spares
  foreach {role kind choices sources} $roles {
    set points {}
    foreach source $sources {
      if {[dict exists $inputs $source]} {
        lappend points [net_place [dict get $inputs $source]]
      } else {
        lappend points [centre [dict get $taken $source inst]]
      }
    }
    if {$role eq [lindex $roles end-3]} {
      foreach pin [dict get $form pins] {
        lappend points [centre [$pin getInst]]
      }
    }
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    set best ""
    foreach {choice pins} $choices {
      if {![dict exists $free $choice]} {
        continue
      }
      foreach inst [dict get $free $choice] {
        regexp {^spare_g(\d+)_} [$inst getName] -> group
        if {$group in $barred} {
          continue
        }
        lassign [centre $inst] spare_x spare_y
        set cost [expr {(abs($spare_x - $x) + abs($spare_y - $y)) / $::dbu}]
        if {$choice ne $kind} {
          set cost [expr {$cost + $::stand_in_cost}]
        }
        if {[[[$inst findITerm [lindex $pins 0]] getNet] getName] in $::raised} {
          set cost [expr {$cost + $::raised_cost}]
        }
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $inst $choice $pins]
        }
      }
    }
    if {$best eq ""} {
      return {}
    }
    lassign $best cost inst choice pins
    dict set free $choice [lsearch -all -inline -not -exact [dict get $free $choice] $inst]
    dict set taken $role [dict create inst $inst kind $choice pins $pins sources $sources]
  }
  return $taken
}

# Connect the taken spares and route the nets whose pins change. Each gate
# leaves its tie net on the pins that its role uses and drives a new net;
# the pins it leaves out stay tied low. The changed nets keep to the change's
# layers, but for a net whose wires already reach above them: the router
# routes such a net anew otherwise.
proc connect_and_route {form taken} {
  follow_edits
  set inputs [dict get $form inputs]
  set changed [dict create]
  dict for {role entry} $taken {
    set inst [dict get $entry inst]
    $inst setDoNotTouch 0
    set tie [[$inst findITerm [lindex [dict get $entry pins] 0]] getNet]
    $tie setDoNotTouch 0
    dict set changed [$tie getName] $tie
    set output [odb::dbNet_create $::block a1_$role]
    dict set changed [$output getName] $output
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $output
      }
    }
  }
  dict for {role entry} $taken {
    set inst [dict get $entry inst]
    foreach pin [dict get $entry pins] source [dict get $entry sources] {
      if {[dict exists $inputs $source]} {
        set net [dict get $inputs $source]
      } else {
        set net [$::block findNet a1_$source]
      }
      set iterm [$inst findITerm $pin]
      $iterm disconnect
      $iterm connect $net
      dict set changed [$net getName] $net
    }
  }
  set value [$::block findNet a1_[lindex [dict get $form roles] end-3]]
  foreach pin [dict get $form pins] {
    dict set changed [[$pin getNet] getName] [$pin getNet]
    $pin disconnect
    $pin connect $value
  }

  set free {}
  dict for {name net} $changed {
    if {[wire_top $net] > $::top_level} {
      lappend free $name
    } else {
      set_net_routing -layers $::env(METAL_LAYERS) $name
    }
  }
  set edit [follow_edits -detailed -extract_args "-ext_model_file $::rules"]
  global_route -end_incremental
  return [dict create changed $changed free $free edit $edit value [$value getName]]
}

# Judge a routed change: the nets routed again, the layers whose shapes
# changed, and the nets that changed above the change's layers or were
# pushed aside without a change of pins.
proc judge {changed} {
  set rerouted {}
  set layers {}
  set culprits [dict create]
  foreach net [$::block getNets] {
    set name [$net getName]
    if {[dict exists $::base_wiring $name] && [dict get $::base_wiring $name] eq [wiring $net]} {
      continue
    }
    lappend rerouted $name
    set before {}
    if {[dict exists $::base_shapes $name]} {
      set before [dict get $::base_shapes $name]
    }
    set after [shapes $net]
    set differing [concat [lmap item $before {expr {$item in $after ? [continue] : $item}}] \
      [lmap item $after {expr {$item in $before ? [continue] : $item}}]]
    set high 0
    foreach item $differing {
      lassign $item kind layer
      set names [expr {$kind eq "via" ? [dict get $::via_layers $layer] : [list $layer]}]
      foreach layer_name $names {
        dict set layers $layer_name 1
        if {[lsearch -exact $::layer_order $layer_name] > $::top_index} {
          set high 1
        }
      }
    }
    if {$high || ![dict exists $changed $name]} {
      dict set culprits $name [lrange [lindex $differing 0] 2 end]
    }
  }
  set highest [tcl::mathfunc::max -1 {*}[lmap layer [dict keys $layers] {lsearch -exact $::layer_order $layer}]]
  set layers [lsort -command {apply {{a b} {expr {[lsearch -exact $::layer_order $a] - [lsearch -exact $::layer_order $b]}}}} \
    [dict keys $layers]]
  set others [lmap name $rerouted {expr {[dict exists $changed $name] ? [continue] : $name}}]
  return [dict create rerouted $rerouted layers $layers highest $highest others $others culprits $culprits \
    score [list $highest [llength $layers] [llength $others]]]
}

# Try assignments of each form until one changes no layer above the range
# and pushes no other net aside. After each try that does, the group of the
# taken spare nearest each offending net is barred and the try is taken
# back. A changed net whose own wires reach above the range offends in every
# try of its form, so it bars nothing, and the form's tries end once only
# such nets offend. The best try is made again at the end.
proc better {score other} {
  foreach mine $score theirs $other {
    if {$mine != $theirs} {
      return [expr {$mine < $theirs}]
    }
  }
  return 0
}
set best ""
set clean 0
foreach {form_name form} $forms {
  set barred {}
  for {set attempt 1} {$attempt <= $::env(METAL_ATTEMPTS) && !$clean} {incr attempt} {
    set taken [assign $form $barred]
    if {$taken eq {}} {
      note "try $form_name $attempt: no spare left for every role with groups [join $barred {, }] barred"
      break
    }
    begin_trial
    set routed [connect_and_route $form $taken]
    set verdict [judge [dict get $routed changed]]
    end_trial -undo
    foreach name [dict keys [dict get $routed changed]] {
      if {[$block findNet $name] ne "NULL"} {
        set_net_routing -reset $name
      }
    }
    note "try $form_name $attempt: layers [join [dict get $verdict layers] { }], [llength [dict get $verdict rerouted]]\
      nets routed again, [llength [dict get $verdict others]] pushed aside, offending\
      [join [dict keys [dict get $verdict culprits]] {, }]"
    if {$best eq "" || [better [dict get $verdict score] [dict get $best score]]} {
      set best [dict create form $form_name taken $taken score [dict get $verdict score] attempt $attempt]
    }
    if {[lindex [dict get $verdict score] 0] <= $top_index && [llength [dict get $verdict others]] == 0} {
      set clean 1
      break
    }
    set barring 0
    dict for {name box} [dict get $verdict culprits] {
      if {$name in [dict get $routed free]} {
        continue
      }
      lassign $box x0 y0 x1 y1
      set nearest ""
      dict for {role entry} $taken {
        lassign [centre [dict get $entry inst]] x y
        set distance [expr {abs($x - ($x0 + $x1) / 2.0) + abs($y - ($y0 + $y1) / 2.0)}]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} {
          set nearest [list $distance [dict get $entry inst]]
        }
      }
      regexp {^spare_g(\d+)_} [[lindex $nearest 1] getName] -> group
      if {$group ni $barred} {
        lappend barred $group
        incr barring
      }
    }
    if {!$barring} {
      break
    }
  }
}
if {$best eq ""} {
  error "metal: no assignment of spares could be routed"
}
set form [dict get $forms [dict get $best form]]
set taken [dict get $best taken]
note "taking try [dict get $best form] [dict get $best attempt]"
dict for {role entry} $taken {
  set inst [dict get $entry inst]
  lassign [centre $inst] x y
  note "spare: [$inst getName] ([dict get $entry kind]) as $role at [format {%.2f %.2f} [expr {$x / $dbu}] [expr {$y / $dbu}]] um"
}
set routed [connect_and_route $form $taken]
set changed_nets [dict get $routed changed]
set edit [dict get $routed edit]
set value_net [dict get $routed value]
set verdict [judge $changed_nets]
note "edit: [dict size $taken] spares taken, [dict size $changed_nets] nets change their pins"
foreach name [dict get $routed free] {
  note "layers: $name has wires above $top and was left free of the range"
}
note "routed: overflow [dict get $edit overflow], [dict get $edit violations] violations"

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $base_cells $name]} {
    $inst setPlacementStatus [lindex [dict get $base_cells $name] 3]
  }
}

# Count what changed against the base.
set added {}
set moved {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base_cells $name]} {
    lappend added $name
    continue
  }
  lassign [dict get $base_cells $name] master location orient
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    lappend moved $name
  }
  if {$master ne [[$inst getMaster] getName]} {
    lappend resized $name
  }
}
set removed {}
dict for {name entry} $base_cells {
  if {[$block findInst $name] eq "NULL"} {
    lappend removed $name
  }
}
note "cells: [llength $added] added, [llength $removed] removed, [llength $moved] moved, [llength $resized] resized"
note "nets: [llength [dict get $verdict rerouted]] routed again, [llength [dict get $verdict others]] of them with\
  the same pins: [join [lsort [dict get $verdict others]] {, }]"
note "layers: wires or vias changed on [join [dict get $verdict layers] { }]"

# final timing of the edited layout, and the new paths into the register
extract_parasitics -for_timing -ext_model_file $rules
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
note "final: setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"
foreach {kind delay} {setup max hold min} {
  foreach {paths through} [list "new paths" $value_net "address decode" a1_match_0_4] {
    set path [lindex [find_timing_paths -through [get_nets $through] -path_delay $delay] 0]
    note "$paths: $kind [format %.1f [get_property $path slack]] ps, from\
      [get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
  }
}
report_checks -through [get_nets $value_net] -path_delay max -group_path_count 5 -digits 1 > $reports/new_setup.txt
report_checks -through [get_nets $value_net] -path_delay min -group_path_count 5 -digits 1 > $reports/new_hold.txt
report_checks -path_delay max -group_path_count 5 -digits 1 > $reports/metal_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/metal_hold.txt
set violations [dict get $edit violations]
note "routing: $violations violations"
set antennas [check_antennas]
note "antennas: $antennas violations"
set opens [check_wiring]
note "wiring: $opens faults"

write_db $results/6_1_fill.odb
note "written $results/6_1_fill.odb"

# Fail on what a metal change must not do, once the database is written for
# the reports.
set faults {}
if {[llength $added] || [llength $removed] || [llength $moved] || [llength $resized]} {
  lappend faults "cells changed"
}
if {$violations > 0 || $antennas > 0 || $opens > 0} {
  lappend faults "$violations routing, $antennas antenna and $opens wiring faults"
}
if {[llength $faults]} {
  note "FAIL [join $faults {; }]"
  close $summary
  error "metal: [join $faults {; }]"
}
note "passes: no cell added, removed, moved or resized"
close $summary
