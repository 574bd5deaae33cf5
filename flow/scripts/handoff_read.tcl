# Hand-off view in a fresh session

set label $::env(READ_LABEL)
puts "Reading $label"

# Stop on a missing file before reading anything
set files [concat $::env(READ_LIBERTY) [list $::env(READ_NETLIST) $::env(READ_SPEF) $::env(READ_SDC)]]
foreach path $files {
  if {![file readable $path] || [file size $path] == 0} {
    puts "FAIL: $path is missing or empty"
    exit 1
  }
}

# Cells, netlist, parasitics and constraints
foreach library $::env(READ_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(READ_NETLIST)
link_design $::env(READ_TOP)
read_spef $::env(READ_SPEF)
read_sdc $::env(READ_SDC)

# Least slack of the paths from the data inputs and to the outputs. Each search frees the paths of the one
# before, so read the slacks before searching again.
proc port_slack {bound} {
  set worst ""
  foreach ends {from to} {
    set ports [expr {$ends eq "from" ? [all_inputs -no_clocks] : [all_outputs]}]
    foreach path [find_timing_paths -$ends $ports -path_delay $bound -group_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  if {$worst eq ""} {
    error "no constrained path from or to a port"
  }
  return $worst
}

# Worst paths of each bound that the file's port delays were set for at this corner
foreach bound $::env(READ_BOUNDS) {
  set check [expr {$bound eq "max" ? "setup" : "hold"}]
  report_checks -path_delay $bound -group_path_count 1 -digits 1
  report_checks -path_delay $bound -from [all_inputs -no_clocks] -group_path_count 1 -digits 1
  report_checks -path_delay $bound -to [all_outputs] -group_path_count 1 -digits 1
  puts [format "Timing %s %s: worst %.1f ps, ports %.1f ps" $label $check [worst_slack -$bound] [port_slack $bound]]
}
