# Timing, clock and electrical figures of a routed level

# One corner and one mode a session, with the extracted parasitics, as the
# sign-off times them.
set level $::env(LEVEL)
set out $::env(OUT)
set platform $::env(PLATFORM_DIR)
set corner $::env(REPORT_CORNER)
set mode $::env(MODE)
set tag [dict get {slow SS fast FF typical TT} $corner]
file mkdir $out
set stem $out/${mode}_$corner

# views of the corner
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(VT) {
  read_lef $platform/lef/asap7sc7p5t_28_[string map {VT {}} $vt]_1x_220121a.lef
}
foreach file $::env(EXTRA_LEFS) {
  read_lef $file
}
foreach vt $::env(VT) {
  foreach file [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_nldm_2*.lib*] {
    read_liberty $file
  }
}
foreach file $::env(EXTRA_LIBS_$corner) {
  read_liberty $file
}
read_db $::env(RESULTS)/6_final.odb

# constraints of the mode, behind the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS)/6_final.spef

set summary [open $stem.txt w]
proc figure {name value} {
  upvar summary summary
  puts $summary "$name $value"
  puts "report: $name $value"
}

# slack
figure setup_wns_ps [format %.1f [worst_slack -max]]
figure setup_tns_ps [format %.1f [total_negative_slack -max]]
figure setup_failing [sta::endpoint_violation_count max]
figure hold_wns_ps [format %.1f [worst_slack -min]]
figure hold_tns_ps [format %.1f [total_negative_slack -min]]
figure hold_failing [sta::endpoint_violation_count min]
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > ${stem}_setup.txt
report_checks -path_delay min -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > ${stem}_hold.txt

# read loop
if {[llength [get_ports -quiet {read_enable[*]}]]} {
  set loop [get_ports {read_enable[*]}]
} else {
  set loop [get_pins -quiet {u_pair_*/read_enable[*]}]
}
if {[llength $loop]} {
  report_checks -path_delay max -through $loop -group_path_count 8 -digits 1 > ${stem}_read_loop.txt
  set path [find_timing_paths -through $loop -path_delay max]
  figure read_loop_setup_ps [format %.1f [get_property $path slack]]
}

# Clock latency of each register of the core clock, midway between early and
# late, and the slew at every register and SRAM clock pin.
set latencies {}
set macro_pins {}
set worst_slew 0.0
foreach pin [all_registers -clock_pins] {
  set worst_slew [expr {max($worst_slew, [get_property $pin slew_max_rise])}]
}
foreach pin [all_registers -rise_clock clk -clock_pins] {
  set latency [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
  set master [[[sta::sta_to_db_inst [$pin instance]] getMaster] getName]
  if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock] && ![string match ICG* $master]} {
    dict set latencies [get_full_name $pin] $latency
  }
}
set values [dict values $latencies]
set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
figure clock_latency_mean_ps [format %.1f $mean]
figure clock_latency_min_ps [format %.1f [tcl::mathfunc::min {*}$values]]
figure clock_latency_max_ps [format %.1f [tcl::mathfunc::max {*}$values]]
figure clock_skew_ps [format %.1f [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
figure clock_pin_slew_ps [format %.1f $worst_slew]

# Clock pins of macros (SRAMs and partitions) against the registers' mean
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin ne "NULL" && [sta::is_clock $pin] && [$iterm isInputSignal]} {
      dict set macro_pins [get_full_name $pin] \
        [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
    }
  }
}
dict for {name latency} $macro_pins {
  figure "macro_clock_offset_ps $name" [format %.1f [expr {$latency - $mean}]]
}

# registers on port paths against the mean
set port_registers {}
foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only] {
  lappend port_registers [get_full_name [$pin instance]]
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
  if {![$pin is_top_level_port]} {
    lappend port_registers [get_full_name [$pin instance]]
  }
}
set worst_offset 0.0
foreach name [lsort -unique $port_registers] {
  if {[dict exists $latencies $name/CLK]} {
    set worst_offset [expr {max($worst_offset, abs([dict get $latencies $name/CLK] - $mean))}]
  }
}
figure port_register_offset_ps [format %.1f $worst_offset]

# slew, capacitance and fanout
foreach kind {max_slew max_capacitance max_fanout} {
  sta::redirect_string_begin
  report_check_types -$kind -violators
  set text [sta::redirect_string_end]
  figure ${kind}_violations [regexp -all -line {VIOLATED} $text]
  set file [open ${stem}_$kind.txt w]
  puts $file $text
  close $file
}
# cells and area, without fill, decap and taps
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller] && ![string match {TAPCELL*} [$master getName]] && ![string match {DECAP*} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
figure cells $cells
figure cell_area_um2 [format %.1f $cell_area]
figure macro_area_um2 [format %.1f $macro_area]
figure core_area_um2 [format %.1f [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]]
close $summary
