# Layout picture of a level

set platform $::env(FLOW_HOME)/platforms/asap7/lef
set level $::env(LEVEL)

# libraries
read_lef $platform/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/fakeregfile_128x64.lef
foreach partition {lane_pair reorder_crossbar} {
  set view build/$partition/views/$partition.lef
  if {$level eq "rx_pma" && [file exists $view]} {
    read_lef $view
  }
}

# layout
read_def build/$level/final/$level.def

# Draw the partitions, cells and routing, without fill, at about 1,000 pixels.
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
save_image -width 1000 $::env(PICTURE)
puts "picture: $::env(PICTURE)"
