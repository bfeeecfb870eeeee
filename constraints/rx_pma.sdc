# Receive PMA top-level constraints

# Times are in ps and loads in fF. The mode is func unless MODE names shift,
# or flow, in which the layout flow times the clocks of func with scan shift
# and scan mode left free, so that repair sees the shift paths too.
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

# register port clock
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Hold scan shift and scan mode off in func and on in shift.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports {scan_en scan_mode}]
} elseif {$mode eq "func"} {
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
}

# Drive the inputs and load the outputs. Timing views for the chip are
# written without the drivers, which the chip's own cells replace.
if {![info exists ::env(PARTITION_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]

# SerDes words
set_input_delay {*}$core -max 380 [get_ports {serdes_data[*] serdes_valid[*]}]
set_input_delay {*}$core -min 0 [get_ports {serdes_data[*] serdes_valid[*]}]

# PCS lanes
set_output_delay {*}$core -max 420 [get_ports {pcs_data[*] pcs_valid[*]}]
set_output_delay {*}$core -min 0 [get_ports {pcs_data[*] pcs_valid[*]}]

# register port
set register_inputs [get_ports {reg_rst_n reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$register -max 5000 $register_inputs
set_input_delay {*}$register -min 0 $register_inputs
set_output_delay {*}$register -max 5000 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$register -min 0 [get_ports {reg_ack reg_rdata[*]}]

# Scan chains 0 to 85 shift on clk and chain 86 on reg_clk. In func their
# ports get half the core period.
if {$mode eq "shift"} {
  set scan_budget 2000
  set_input_delay {*}$core -max $scan_budget [get_ports {scan_en scan_mode}]
  set_input_delay {*}$core -min 0 [get_ports {scan_en scan_mode}]
} else {
  set scan_budget [expr {$period / 2}]
}

# In the flow, scan enable and scan mode are held for hold alone. They change
# only with the clocks stopped, so they get no setup budget.
if {$mode eq "flow"} {
  set_input_delay {*}$core -min 0 [get_ports {scan_en scan_mode}]
}
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 86} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max $scan_budget [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max $scan_budget [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$register -max $scan_budget [get_ports {scan_in[86]}]
set_input_delay {*}$register -min 0 [get_ports {scan_in[86]}]
set_output_delay {*}$register -max $scan_budget [get_ports {scan_out[86]}]
set_output_delay {*}$register -min 0 [get_ports {scan_out[86]}]

# The core reset is asserted asynchronously at its pin and released through
# its synchronizer. Bound it to one core period, and check no hold.
set_input_delay {*}$core -max 0 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# The register reset is asynchronous too, and is bound to one register period.
set_max_delay -ignore_clock_latency 10000 -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# Requests, acknowledges, the core reset and the words that a handshake
# qualifies cross through two-stage synchronizers. Bound each way to one core
# period so that no bit of a word lags the handshake, and check no hold.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
