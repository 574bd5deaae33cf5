# 1.2 GHz lane constraints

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
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_128x64]

# Test mode
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
if {$mode eq "func" && [info exists ::env(SIGNOFF_MODE)]} {
  # Hold the scan enable low, since functional operation never shifts
  set_case_analysis 0 [get_ports scan_en]
}
if {$mode eq "shift"} {
  # Hold the scan enable high, so that only the chains and the clock gates' test enables are timed
  set_case_analysis 1 [get_ports scan_en]
}

# Port drive and load
set channel_length 100
set channel_capacitance 0.189
set register_input_capacitance 0.6
set_driving_cell -lib_cell BUFx4f_ASAP7_75t_R -pin Y [all_inputs]
set_load [expr {$channel_length * $channel_capacitance + $register_input_capacitance}] [all_outputs]

# Share of the top's registers and wiring, from the 1.2 GHz grade's partition budgets of the specification
set input_max 400
set control_input_max 620
set output_max 560
set fast_register_clock_to_output 39
set register_hold 14
set late_derate 1.05
set early_derate 0.95
set input_min [expr {round($fast_register_clock_to_output * $early_derate)}]
set output_min [expr {-round($register_hold * $late_derate)}]

# Port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Texel inputs
set texel_inputs [get_ports {texel_valid texel_data[*] texel_format[*]}]
set_input_delay {*}$outside -max $input_max $texel_inputs
set_input_delay {*}$outside -min $input_min $texel_inputs

# Pipeline control, which reaches all four lanes and so gets the longer share
set control_inputs [get_ports {advance rst_n}]
set_input_delay {*}$outside -max $control_input_max $control_inputs
set_input_delay {*}$outside -min $input_min $control_inputs

# Results
set result_outputs [get_ports {result_data[*]}]
set_output_delay {*}$outside -max $output_max $result_outputs
set_output_delay {*}$outside -min $output_min $result_outputs

# Configuration bus
set config_inputs [get_ports {config_valid config_command[*] config_address[*] config_select[*] config_data[*]}]
set config_outputs [get_ports {config_read_data[*] config_status[*]}]
set_input_delay {*}$outside -max $input_max $config_inputs
set_input_delay {*}$outside -min $input_min $config_inputs
set_output_delay {*}$outside -max $output_max $config_outputs
set_output_delay {*}$outside -min $output_min $config_outputs

# Scan ports
if {$mode eq "shift"} {
  set scan_budget 3500
  set_input_delay {*}$outside -max $scan_budget $scan_inputs
  set_input_delay {*}$outside -min $input_min $scan_inputs
  set_output_delay {*}$outside -max $scan_budget $scan_outputs
  set_output_delay {*}$outside -min $output_min $scan_outputs
} else {
  set_input_delay {*}$outside -max $input_max $scan_inputs
  set_input_delay {*}$outside -min $input_min $scan_inputs
  set_output_delay {*}$outside -max $output_max $scan_outputs
  set_output_delay {*}$outside -min $output_min $scan_outputs
}
