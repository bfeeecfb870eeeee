# Port budgets of the partitions, measured in flat timing
#
# Times the routed top flat with its partitions, as flat_timing.tcl does, and
# gives for each port group of a partition the external delay that the flat
# layout spends, in the terms of the partition's constraints: an input's
# latest arrival at the partition's pin, and an output's latest allowed
# arrival turned into an output delay, both counted from the mean late clock
# arrival at that partition's own registers, at the slow corner in func. The
# worst instance of the group counts. The flat slack through the group's pins
# is given beside it. The specification's budgets section derives each
# partition's budget from these figures.
#
# Writes OUT/budgets.txt; fails on a group without a timed pin.

set out $::env(OUT)
set platform $::env(PLATFORM_DIR)
set stage final
set top rx_pma
set faults {}
file mkdir $out
set_thread_count $::env(THREADS)
set summary [open $out/summary.txt w]

proc note {text} {
  puts "port budgets: $text"
  puts $::summary $text
}

source [file join [file dirname [info script]] flat_load.tcl]

# Setup uncertainty, which a partition's timer adds to its output delays, and
# the core period, both from the top's constraints.
set uncertainty 30.0
set period [get_property [get_clocks clk] period]

# mean late arrival of the core clock at each partition's registers, slow corner
proc partition_mean {instance} {
  set total 0.0
  set count 0
  set low ""
  set high ""
  foreach pin $::register_clock_pins {
    set name [get_full_name $pin]
    if {$instance eq "top" ? [string match u_pair_*/* $name] || [string match u_crossbar/* $name] : ![string match $instance/* $name]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} {
      continue
    }
    set total [expr {$total + $arrival}]
    incr count
    if {$low eq "" || $arrival < $low} {
      set low $arrival
    }
    if {$high eq "" || $arrival > $high} {
      set high $arrival
    }
  }
  if {$count == 0} {
    return ""
  }
  return [list [expr {$total / $count}] $low $high $count]
}
set register_clock_pins [all_registers -edge_triggered -clock_pins -clock clk]

# port groups of each partition, as its constraints list them
set groups {
  lane_pair in  serdes     {serdes_data* serdes_valid*}
  lane_pair in  control    {core_rst_n spacing* relock deskew_restart*}
  lane_pair in  read_enable {read_enable*}
  lane_pair out lane_ready {lane_ready*}
  lane_pair out ram_rdata  {ram_rdata*}
  lane_pair out status     {marker_seen* lock* lane_number* gearbox_overflow* fifo_overflow* pair_error*}
  reorder_crossbar in  ram_rdata   {ram_rdata*}
  reorder_crossbar in  lane_number {lane_number*}
  reorder_crossbar in  control     {core_rst_n mode*}
  reorder_crossbar out xbar_data   {xbar_data*}
  reorder_crossbar out map_error   {map_error*}
}

set means {}
foreach {instance master} [concat $partitions {top rx_pma}] {
  set arrivals [partition_mean $instance]
  if {$arrivals eq ""} {
    lappend faults "no clocked register in $instance"
    continue
  }
  lassign $arrivals mean low high count
  dict set means $instance $mean
  note [format "%s (%s): registers' mean clock arrival %.1f ps at the slow corner, %.1f to %.1f ps over %d clock pins" \
    $instance $master $mean $low $high $count]
}

puts $summary [format "%-18s %-4s %-12s %10s %10s %10s  %s" level dir group delay slack pins worst]
foreach {master direction group patterns} $groups {
  set worst_delay ""
  set worst_slack ""
  set worst_pin ""
  set timed 0
  foreach {instance instance_master} $partitions {
    if {$instance_master ne $master || ![dict exists $means $instance]} {
      continue
    }
    set mean [dict get $means $instance]
    foreach pattern $patterns {
      foreach pin [get_pins -quiet $instance/$pattern] {
        set arrival ""
        foreach property {arrival_max_rise arrival_max_fall} {
          set value [get_property $pin $property]
          if {$value ne "" && $value ne "INF" && $value ne "-INF" && ($arrival eq "" || $value > $arrival)} {
            set arrival $value
          }
        }
        set slack [get_property $pin slack_max]
        if {$arrival eq "" || $slack eq "" || $slack eq "INF"} {
          continue
        }
        incr timed
        if {$direction eq "in"} {
          # the input delay that the flat layout spends before the pin
          set delay [expr {$arrival - $mean}]
        } else {
          # the output delay that leaves the flat layout's slack at the pin:
          # arrival + delay = period + mean - uncertainty at zero slack
          set required [expr {$arrival + $slack}]
          set delay [expr {$period + $mean - $uncertainty - $required}]
        }
        if {$worst_delay eq "" || $delay > $worst_delay} {
          set worst_delay $delay
          set worst_pin [get_full_name $pin]
        }
        if {$worst_slack eq "" || $slack < $worst_slack} {
          set worst_slack $slack
        }
      }
    }
  }
  if {$timed == 0} {
    lappend faults "no timed pin in $master's $group"
    puts $summary [format "%-18s %-4s %-12s %10s %10s %10d" $master $direction $group - - 0]
    continue
  }
  puts $summary [format "%-18s %-4s %-12s %10.1f %10.1f %10d  %s" \
    $master $direction $group $worst_delay $worst_slack $timed $worst_pin]
}

foreach fault $faults {
  note "FAIL $fault"
}
close $summary
if {[llength $faults]} {
  exit 1
}
puts "port budgets: written to $out/summary.txt"
