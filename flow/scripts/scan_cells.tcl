# Scan cell pairs

# Return the scan twin of a flop master, or an empty string for other cells
proc scan_twin {master_name} {
  if {[regsub {^DFFHQN(x[0-9]+_ASAP7_75t_[A-Z]+)$} $master_name {SDFH\1} twin]} {
    return $twin
  }
  return ""
}

# Tell whether an instance is a first synchronizer stage, which no chain may end on
proc is_synchronizer_first_stage {inst_name} {
  return [string match -nocase "*synchronizer*stage1*" $inst_name]
}
