# Lane-pair slice constraints

# Times are in ps and loads in fF. The mode is func unless MODE names shift,
# or flow, in which the layout flow times the core clock of func with scan
# shift left free, so that repair sees the shift paths too.
set mode func
if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
}

# core clock: 0.888 ns in func, the faster grade (1.125 GHz); a layout that
# meets it meets the 1.0625 GHz grade (0.941 ns) too
set core_period 888
if {$mode eq "shift"} {
  set period 10000
} else {
  set period $core_period
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has only a typical view, so its delays and checks get 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeregfile_128x64]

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

# Port budgets, derived from flat timing at the 0.888 ns period
# (scripts/port_budgets.tcl, make port-budgets). Each is the external delay
# that the flat layout spends beyond the port, counted from the mean clock
# arrival at the slice's registers, plus half of the flat slack through the
# port's pins, so that the slice and its surroundings each keep half. The
# larger figure of the base and the ECO revision counts, and is rounded to
# 5 ps. The specification's budgets section gives the figures:
#
#   ports                               spent  slack  budget
#   serdes_data, serdes_valid           256.3  318.8     415
#   core_rst_n, spacing, relock, ...    369.1  231.8     485
#   read_enable                         512.3  115.6     570
#   lane_ready (output)                 621.5  115.6     680
#   ram_rdata (output)                  336.5  254.2     465
#   status flags (output)               647.9  103.2     700
#
# An output's delay counts the 30 ps of setup uncertainty that the timer adds
# again. Every figure is the ECO revision's, whose group logic in the top the
# read_enable, lane_ready and status budgets hold, and whose figures are the
# larger for the other groups too.

# SerDes words from the top's edge registers
set_input_delay {*}$outside -max 415 [get_ports {serdes_data[*] serdes_valid[*]}]
set_input_delay {*}$outside -min 40 [get_ports {serdes_data[*] serdes_valid[*]}]

# configuration, restarts and reset from the top's core registers
set_input_delay {*}$outside -max 485 [get_ports {core_rst_n spacing[*] relock deskew_restart[*]}]
set_input_delay {*}$outside -min 40 [get_ports {core_rst_n spacing[*] relock deskew_restart[*]}]

# read loop
set_output_delay {*}$outside -max 680 [get_ports {lane_ready[*]}]
set_output_delay {*}$outside -min 0 [get_ports {lane_ready[*]}]
set_input_delay {*}$outside -max 570 [get_ports {read_enable[*]}]
set_input_delay {*}$outside -min 40 [get_ports {read_enable[*]}]

# SRAM read data to the crossbar's input registers
set_output_delay {*}$outside -max 465 [get_ports {ram_rdata[*]}]
set_output_delay {*}$outside -min 0 [get_ports {ram_rdata[*]}]

# status registers to the top and the crossbar
set status [get_ports {marker_seen[*] lock[*] lane_number[*] gearbox_overflow[*] fifo_overflow[*] pair_error[*]}]
set_output_delay {*}$outside -max 700 $status
set_output_delay {*}$outside -min 0 $status

# scan, with the top's 2 ns and as much again for the wires of the top in shift
if {$mode eq "shift"} {
  set scan_budget 4000
} else {
  set scan_budget [expr {$period / 2}]
}
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_in[*]}]
# The top feeds every scan input straight from its own scan_in port through
# one port buffer, with no register between. On release 1.4's first layouts
# the crosstalk bound, with the coupling left out, missed hold by up to 6.6 ps
# on seven of them while they were held with the 40 ps of the other inputs, so
# the scan inputs are held from the mean clock arrival itself.
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]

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
