# Reorder crossbar constraints

# Times are in ps and loads in fF. The mode is func unless MODE names shift,
# or flow, in which the layout flow times the core clock of func with scan
# shift left free, so that repair sees the shift paths too.
set mode func
if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
}

# core clock
if {$mode eq "shift"} {
  set period 10000
} else {
  set period 941
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Hold scan shift off in func and on in shift.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
} elseif {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}

# Drive the inputs and load the outputs. Timing views of the partition are
# written without the drivers, which the top's own cells replace.
if {![info exists ::env(PARTITION_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Port budgets, from the floorplan of the top:
#
#   path                              source  top  sink
#   register of the top to a slice       100  470   341
#   slice register to the crossbar       200  470   241
#   SRAM to crossbar input               300  470   141
#   crossbar register to the top         200  470   241
#
# An input's delay is the source and top share. An output's delay is the top
# and sink share less the 30 ps of setup uncertainty that the timer adds again.

# SRAM read data from the slices
set_input_delay {*}$outside -max 770 [get_ports {ram_rdata[*]}]
set_input_delay {*}$outside -min 40 [get_ports {ram_rdata[*]}]

# lane numbers from the slices
set_input_delay {*}$outside -max 670 [get_ports {lane_number[*]}]
set_input_delay {*}$outside -min 40 [get_ports {lane_number[*]}]

# mode and reset from the top's core registers
set_input_delay {*}$outside -max 570 [get_ports {core_rst_n mode[*]}]
set_input_delay {*}$outside -min 40 [get_ports {core_rst_n mode[*]}]

# logical lanes to the top's edge registers, and map errors
set_output_delay {*}$outside -max 711 [get_ports {xbar_data[*] map_error[*]}]
set_output_delay {*}$outside -min 0 [get_ports {xbar_data[*] map_error[*]}]

# scan, with the top's 2 ns and as much again for the wires of the top in shift
if {$mode eq "shift"} {
  set scan_budget 4000
} else {
  set scan_budget [expr {$period / 2}]
}
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 40 [get_ports {scan_in[*]}]

# A chain's output passes straight to the top's scan output pin, so in func it
# leaves the top's half period and 150 ps for the top's wires.
if {$mode eq "shift"} {
  set scan_out_budget $scan_budget
} else {
  set scan_out_budget [expr {$period / 2 + 150}]
}
set_output_delay {*}$outside -max $scan_out_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Scan enable from the top's buffer tree, held for hold in the flow alone.
# It changes only with the clocks stopped, so it gets no setup budget.
if {$mode eq "flow"} {
  set_input_delay {*}$outside -min 40 [get_ports scan_en]
}
