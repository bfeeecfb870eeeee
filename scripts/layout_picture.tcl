# Layout picture of a level

set platform $::env(FLOW_HOME)/platforms/asap7/lef
set level $::env(LEVEL)
set layout build/$level/final/$level.def
if {[info exists ::env(DEF)]} {
  set layout $::env(DEF)
}
set views build
if {[info exists ::env(VIEWS)]} {
  set views $::env(VIEWS)
}

# libraries
read_lef $platform/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/fakeregfile_128x64.lef
if {$level eq "rx_pma"} {
  foreach partition {lane_pair reorder_crossbar} {
    read_lef $views/$partition/views/$partition.lef
  }
}

# layout
puts "picture: $level from $layout"
read_def $layout

# Draw the cells and the signal routing at about 1,000 pixels along the longer
# side, and leave out the power grid and the fill, tap and decap cells, which
# would cover them.
set die [[ord::get_db_block] getDieArea]
set width [expr {min(1000, round(1000.0 * [$die dx] / [$die dy]))}]
save_image -width $width \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  $::env(PICTURE)
puts "picture: $::env(PICTURE)"
