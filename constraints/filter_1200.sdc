# 1.2 GHz filter constraints

# Mode
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
set_units -time ps -capacitance fF

# Core clock
if {$mode eq "shift"} {
  set clock_period 10000
} else {
  set clock_period 833
}
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test mode
if {$mode eq "func" && [info exists ::env(SIGNOFF_MODE)]} {
  # Hold the scan enable low, since functional operation never shifts
  set_case_analysis 0 [get_ports scan_en]
}
if {$mode eq "shift"} {
  # Hold the scan enable high, so that only the chains and the clock gates' test enables are timed
  set_case_analysis 1 [get_ports scan_en]
}

# Port drive and load
set_driving_cell -lib_cell BUFx4f_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets
# Both sides of every port are registers, so the filter keeps 185 ps for its pin-to-register paths and leaves
# the rest to the lane or top register and the route through the top's strips. The scan
# enable's tree keeps to half the period, and the top's route from its west edge takes the other half.
set outside_max 620
set scan_max 416
set shift_scan_max 3500

# Port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Lane results, weights and tag
set quad_inputs [get_ports {linear0_data[*] linear1_data[*] linear2_data[*] linear3_data[*] weight_valid weight_u[*] weight_v[*] tag_data[*]}]
set_input_delay {*}$outside -max $outside_max $quad_inputs
set_input_delay {*}$outside -min 0 $quad_inputs

# Pipeline advance and synchronized reset
set control_inputs [get_ports {advance rst_n}]
set_input_delay {*}$outside -max $outside_max $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs

# Pixel
set pixel_outputs [get_ports {pixel_valid pixel_data[*]}]
set_output_delay {*}$outside -max $outside_max $pixel_outputs
set_output_delay {*}$outside -min 0 $pixel_outputs

# Scan ports
if {$mode eq "shift"} {
  set scan_max $shift_scan_max
}
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max $scan_max $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $scan_max $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
