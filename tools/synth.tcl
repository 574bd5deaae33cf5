# Synthesis with gatesyn

set design $::env(SYNTH_TOP)
set netlist $::env(SYNTH_NETLIST)
set report_dir $::env(SYNTH_REPORTS)
file mkdir $report_dir

# Libraries, slow corner, the SRAM last since the first sets the units
set_thread_count $::env(SYNTH_THREADS)
foreach library $::env(SYNTH_LIBERTY) {
  read_liberty $library
}
foreach lef $::env(SYNTH_LEF) {
  read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# Registers stay as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources
read_rtl -top $design {*}$::env(SYNTH_RTL)

# Constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Keep the instantiated clock gates, the always-enabled ones too
set_dont_touch [get_cells *u_icg]

# Keep the test-mode reset select as instantiated, so that case analysis cuts the reset pin's arc
set_dont_touch [get_cells {*u_test_select *u_test_mode_inverter}]

# Build, with the inner stages that guide the equivalence check
synthesize -stages $report_dir/stages

# Reports
report_results > $report_dir/synth_results.txt
report_cell_usage -flat > $report_dir/synth_cells.txt
report_design_area > $report_dir/synth_area.txt
report_checks -path_count 5 > $report_dir/synth_paths.txt
write_register_record -flat $report_dir/synth_registers.tsv
write_netlist $netlist
