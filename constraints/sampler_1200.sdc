# 1.2 GHz sampler constraints

# Mode
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
set_units -time ps -capacitance fF

# Clocks
if {$mode eq "shift"} {
  set core_period 10000
  set config_period 10000
} else {
  set core_period 833
  set config_period 5000
}
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name cfg_clk -period $config_period [get_ports cfg_clk]
set_clock_uncertainty -setup 28 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs by 10%, since their only view is typical. They are seen only where the lanes are read flat.
if {[llength [get_lib_cells -quiet */fakeram7_128x64]]} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_128x64]
}

# Test mode
if {$mode eq "func"} {
  # Hold test mode low in the flow too, since it is static and functional operation takes the synchronized resets
  set_case_analysis 0 [get_ports test_mode]
}
if {$mode eq "func" && [info exists ::env(SIGNOFF_MODE)]} {
  # Hold scan enable low, since functional operation never shifts
  set_case_analysis 0 [get_ports scan_en]
}
if {$mode eq "shift"} {
  # Hold scan and test mode high, so that the chains shift and the reset pins drive the resets directly
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# Port drive and load
set_driving_cell -lib_cell BUFx4f_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets
if {$mode eq "shift"} {
  set texel_max 3000
  set pixel_max 3000
  set register_max 3000
  set scan_max 3000
  set test_max 3000
} else {
  set texel_max 376
  set pixel_max 470
  set register_max 2500
  set scan_max 250
  set test_max 0
}

# Port budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set config [at_mean_arrival cfg_clk]

# Texel link
set texel_inputs [get_ports {tex_valid tex_data[*]}]
set_input_delay {*}$core -max $texel_max $texel_inputs
set_input_delay {*}$core -min 0 $texel_inputs
set_output_delay {*}$core -max $texel_max [get_ports tex_ready]
set_output_delay {*}$core -min 0 [get_ports tex_ready]

# Pixel link
set_input_delay {*}$core -max $pixel_max [get_ports pix_ready]
set_input_delay {*}$core -min 0 [get_ports pix_ready]
set pixel_outputs [get_ports {pix_valid pix_data[*]}]
set_output_delay {*}$core -max $pixel_max $pixel_outputs
set_output_delay {*}$core -min 0 $pixel_outputs

# Register port
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$config -max $register_max $register_inputs
set_input_delay {*}$config -min 0 $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$config -max $register_max $register_outputs
set_output_delay {*}$config -min 0 $register_outputs

# Scan chains. The last chain holds the configuration registers and shifts on cfg_clk.
set configuration_chain 22
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < $configuration_chain} {incr chain} {
  lappend core_scan_inputs {*}[get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs {*}[get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max $scan_max $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max $scan_max $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set config_scan_input [get_ports "scan_in\[$configuration_chain\]"]
set_input_delay {*}$config -max $scan_max $config_scan_input
set_input_delay {*}$config -min 0 $config_scan_input
set config_scan_output [get_ports "scan_out\[$configuration_chain\]"]
set_output_delay {*}$config -max $scan_max $config_scan_output
set_output_delay {*}$config -min 0 $config_scan_output

# Scan enable and test mode. Sign-off holds both by case analysis in each mode, so only the flow times them,
# from the clock edge in func. test_mode counts on cfg_clk, since it reaches the register port's acknowledge
# through the configuration reset.
set_input_delay {*}$core -max $test_max [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$config -max $test_max [get_ports test_mode]
set_input_delay {*}$config -min 0 [get_ports test_mode]

# Resets
if {$mode eq "shift"} {
  set_input_delay {*}$core -max $scan_max [get_ports rst_n]
  set_input_delay {*}$core -min 0 [get_ports rst_n]
  set_input_delay {*}$config -max $scan_max [get_ports cfg_rst_n]
  set_input_delay {*}$config -min 0 [get_ports cfg_rst_n]
} else {
  # Bound each asynchronous reset into its synchronizer to one period of its own clock. Hold is cut because
  # the pin may change at any time and the second stage resolves it.
  set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks clk]
  set_max_delay $config_period -ignore_clock_latency -from [get_ports cfg_rst_n] -to [get_clocks cfg_clk]
  if {[info exists ::env(SIGNOFF_MODE)]} {
    set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
  } else {
    # Keep the hold check that shift mode makes on each reset pin in the flow, which times func alone, so that
    # repair pads the direct path from the pin into its synchronizer's first stage
    set_input_delay {*}$core -min 0 [get_ports rst_n]
    set_input_delay {*}$config -min 0 [get_ports cfg_rst_n]
  }
}

# Bound the register crossing to one core period in each direction. Request and acknowledge pass two-stage
# synchronizers, and address, data and read data stay stable until the handshake has moved on, so only the
# spread between the bits needs a limit and hold has no meaning.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
