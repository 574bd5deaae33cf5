# Request synchronizer stage report at one corner

foreach library $::env(REPORT_LIBERTY) {
  read_liberty $library
}
read_db $::env(REPORT_ODB)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Extract in this session and read the parasitics back from the session's own file
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(REPORT_SPEF)
read_spef $::env(REPORT_SPEF)
set corner $::env(REPORT_CORNER)
set block [ord::get_db_block]

# Return the flip-flop whose D a net reaches directly or through one inverter, leaving scan inputs aside
proc next_stage {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    set pin_name [[$iterm getMTerm] getName]
    if {[string match "SDFH*" $master_name] && $pin_name eq "D"} {
      lappend found $inst
    } elseif {[string match "INV*" $master_name]} {
      set inverted [[$inst findITerm Y] getNet]
      if {$inverted eq "NULL"} {
        continue
      }
      foreach load [$inverted getITerms] {
        set load_inst [$load getInst]
        if {[$load isInputSignal] && [string match "SDFH*" [[$load_inst getMaster] getName]] &&
            [[$load getMTerm] getName] eq "D" && [llength [$inverted getITerms]] == 2} {
          lappend found $load_inst
        }
      }
    }
  }
  return $found
}

# Tell whether a load is a scan input, directly or through buffers
proc scan_link {iterm} {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    return 1
  }
  set inst [$iterm getInst]
  if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    return 0
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach load [$net getITerms] {
    if {[$load isInputSignal] && ![scan_link $load]} {
      return 0
    }
  }
  return 1
}

# Walk the chain from the first stage: a stage whose output reaches only the next stage's D
set stages [list [$block findInst {u_config.u_request_synchronizer.stage1$_DFF_P_}]]
if {[lindex $stages 0] eq "NULL"} {
  error "no first stage of the request synchronizer"
}
while {1} {
  set net [[[lindex $stages end] findITerm QN] getNet]
  set next [next_stage $net]
  set functional 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![scan_link $iterm]} {
      incr functional
    }
  }
  if {[llength $next] != 1 || $functional != 1} {
    break
  }
  lappend stages [lindex $next 0]
}
puts "Request synchronizer $corner: [llength $stages] stages, [join [lmap inst $stages {format %s/%s [$inst getName] [[$inst getMaster] getName]}] { }]"

# Report each stage's resolution time, the setup slack into the next stage
for {set index 1} {$index < [llength $stages]} {incr index} {
  set from [get_pins "[[lindex $stages [expr {$index - 1}]] getName]/CLK"]
  set to [get_pins "[[lindex $stages $index] getName]/D"]
  foreach delay {max min} check {setup hold} {
    set path [lindex [find_timing_paths -path_delay $delay -from $from -to $to -group_path_count 1] 0]
    if {$path eq ""} {
      error "no timed $check path from stage $index to stage [expr {$index + 1}]"
    }
    puts [format "Request stage %d %s: %s slack %.1f ps into %s" [expr {$index + 1}] $corner $check \
      [get_property $path slack] [get_full_name $to]]
  }
  report_checks -path_delay max -from $from -to $to -fields {slew cap fanout} -digits 1
}

# Report the last stage's functional loads, the scan link aside, and the copy gate's enable
set last [get_pins "[[lindex $stages end] getName]/CLK"]
set load_pins {}
foreach iterm [[[[lindex $stages end] findITerm QN] getNet] getITerms] {
  if {[$iterm isInputSignal] && ![scan_link $iterm]} {
    lappend load_pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
}
set gate [get_pins {u_config.u_copy_gate.u_icg/ENA}]
foreach delay {max min} check {setup hold} {
  set path [lindex [find_timing_paths -path_delay $delay -from $last -through $load_pins -group_path_count 1] 0]
  if {$path eq ""} {
    error "no timed $check path from the last stage through its loads"
  }
  puts [format "Request loads %s: %s slack %.1f ps into %s" $corner $check [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
  set path [lindex [find_timing_paths -path_delay $delay -from $last -to $gate -group_path_count 1] 0]
  if {$path eq ""} {
    error "no timed $check path from the last stage into the copy gate's enable"
  }
  puts [format "Request copy gate %s: %s slack %.1f ps into u_config.u_copy_gate.u_icg/ENA" $corner $check \
    [get_property $path slack]]
}
report_checks -path_delay max -from $last -to $gate -fields {slew cap fanout} -digits 1

# Report the two crossing paths of the handshake, whose delays come off the acknowledge's margin
foreach {label from to} {
  request {u_register_block.request_q$_SDFFE_PP0P_} {u_config.u_request_synchronizer.stage1$_DFF_P_}
  acknowledge {u_config.ack_q$_SDFFE_PP0P_} {u_register_block.u_acknowledge_synchronizer.stage1$_DFF_P_}
} {
  set path [lindex [find_timing_paths -path_delay max -from [get_pins "$from/CLK"] -to [get_pins "$to/D"] \
    -group_path_count 1] 0]
  if {$path eq ""} {
    error "no timed $label crossing path"
  }
  puts [format "Request crossing %s %s: arrival %.1f ps, slack %.1f ps into %s/D" $label $corner \
    [get_property $path arrival] [get_property $path slack] $to]
  report_checks -path_delay max -from [get_pins "$from/CLK"] -to [get_pins "$to/D"] -fields {slew cap fanout} -digits 1
}
