# Tree builder trial on the placed top

set build $::env(TREE_BUILD)
set platform $::env(PLATFORM_DIR)
set results $build/rx_pma/flow/results/asap7/rx_pma/base
set_thread_count $::env(THREADS)

proc note {text} {
  puts "tree trial: $text"
  flush stdout
}

# The clock pin's groups of least and most insertion delay in a Liberty
# text, as start and end offsets.
proc insertion_groups {text} {
  set pin [string first {pin("clk")} $text]
  if {$pin < 0} {
    error "no clock pin"
  }
  set groups {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $kind;" $text $pin]
    if {$at < 0} {
      error "no $kind at the clock pin"
    }
    set start [string last "timing()" $text $at]
    set depth 0
    for {set end [string first "\{" $text $start]} {$end < [string length $text]} {incr end} {
      set character [string index $text $end]
      if {$character eq "\{"} {
        incr depth
      } elseif {$character eq "\}" && [incr depth -1] == 0} {
        break
      }
    }
    lappend groups [list $start $end]
  }
  return $groups
}

# Copy a view with the insertion delay of another.
proc with_insertion {path donor copy} {
  set texts {}
  foreach file [list $path $donor] {
    set channel [open $file]
    lappend texts [read $channel]
    close $channel
  }
  lassign $texts text other
  foreach group [lreverse [insertion_groups $text]] source [lreverse [insertion_groups $other]] {
    lassign $source from to
    set text [string replace $text {*}$group [string range $other $from $to]]
  }
  set channel [open $copy w]
  puts -nonewline $channel $text
  close $channel
}

# Check the inputs.
set inputs [list $results/3_place.odb $results/3_place.sdc]
foreach level {lane_pair reorder_crossbar} {
  lappend inputs $build/$level/views/$level.lef
  foreach corner {slow fast} {
    lappend inputs [dict get $::env(VIEWS) $level]/${level}_$corner.lib
  }
}
set insertion [expr {[info exists ::env(INSERTION)] ? $::env(INSERTION) : {}}]
dict for {level folder} $insertion {
  foreach corner {slow fast} {
    lappend inputs $folder/${level}_$corner.lib
  }
}
foreach path $inputs {
  if {![file isfile $path]} {
    note "FAIL missing input: $path"
    exit 1
  }
}

# Take each partition's views from the folder that VIEWS names. For the
# partitions that INSERTION names, copy them to OUT with the insertion delay
# of another folder's views, so that only that delay is swapped. Nothing is
# written back to the build.
set views $::env(VIEWS)
dict for {level folder} $insertion {
  file mkdir $::env(OUT)
  foreach corner {slow fast} {
    with_insertion [dict get $views $level]/${level}_$corner.lib $folder/${level}_$corner.lib \
      $::env(OUT)/${level}_$corner.lib
  }
  note "$level views of [dict get $views $level] with the insertion delay of $folder"
  dict set views $level $::env(OUT)
}

# Read both corners, as the flow's tree step does.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(VT) {
  read_lef $platform/lef/asap7sc7p5t_28_[string map {VT {}} $vt]_1x_220121a.lef
}
foreach level {lane_pair reorder_crossbar} {
  read_lef $build/$level/views/$level.lef
}
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt $::env(VT) {
    foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_nldm_2*.lib*]] {
      if {![string match *_250407.* $file]} {
        read_liberty -corner $corner $file
      }
    }
  }
  foreach level {lane_pair reorder_crossbar} {
    read_liberty -corner $corner [dict get $views $level]/${level}_$corner.lib
  }
}
read_db $results/3_place.odb
read_sdc $results/3_place.sdc
source $platform/setRC.tcl
source $::env(PROJECT_DIR)/flow/cts_pre.tcl
note "$build placed top, views [join [lmap {level folder} $views {string cat $level " " $folder}] {, }]"

# Build the tree with the flow's options.
repair_clock_inverters
clock_tree_synthesis {*}$::env(CTS_ARGS)
estimate_parasitics -placement

# Report the mean late arrival at the top's registers of clk and at the
# partitions' clock pins.
set block [ord::get_db_block]
set times {}
foreach pin [all_registers -edge_triggered -clock_pins -clock clk] {
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  if {![[$inst getMaster] isBlock]} {
    lappend times [get_property $pin arrival_max_rise]
  }
}
if {![llength $times]} {
  note "FAIL no registers of clk found"
  exit 1
}
note [format "registers of clk: %d, late mean %.1f ps at the slow corner" [llength $times] \
  [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    note [format "%s clk late %.1f ps" [$inst getName] [get_property [get_pins [$inst getName]/clk] arrival_max_rise]]
  }
}
