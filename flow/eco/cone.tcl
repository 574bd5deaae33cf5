# Logic cones for the index ECO

# Tell registers, clock gates, latches and macros from gates
proc is_sequential {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 1
  }
  return [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]
}

# Order instance names for a stable listing
proc compare_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

# Return the pins where the index cycle ends: the SRAM addresses and the D pins of the dx registers
proc index_endpoints {block} {
  set endpoints {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] eq "fakeram7_128x64"} {
      foreach iterm [$inst getITerms] {
        if {[string match "addr_in*" [[$iterm getMTerm] getName]]} {
          lappend endpoints $iterm
        }
      }
    } elseif {[string match "*u_index.dx*" $name] && [is_sequential $inst]} {
      set d [$inst findITerm D]
      if {$d eq "NULL"} {
        error "Cone: register $name has no D pin"
      }
      lappend endpoints $d
    }
  }
  if {[llength $endpoints] != 3 * (7 + 17)} {
    error "Cone: found [llength $endpoints] index endpoints, not 72"
  }
  return $endpoints
}

# Return {pin instance pin} for a net driven by a cell, {port {} port} for one driven by an input, or {}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port {} [$bterm getName]]
    }
  }
  return {}
}

# Return the gates that the endpoints' nets reach back through, up to registers, macros and ports
proc cone_cells {endpoints} {
  set found [dict create]
  set queue {}
  foreach endpoint $endpoints {
    lappend queue [$endpoint getNet]
  }
  while {[llength $queue] > 0} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_sequential $inst] || [dict exists $found [$inst getName]]} {
        continue
      }
      dict set found [$inst getName] $inst
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "SIGNAL"} {
          lappend queue [$input getNet]
        }
      }
    }
  }
  return [dict values $found]
}

# Keep of a cone only the gates whose every load lies in the cone or on an endpoint
proc exclusive_cells {cells endpoints} {
  set inside [dict create]
  foreach inst $cells {
    dict set inside [$inst getName] $inst
  }
  set ends [dict create]
  foreach endpoint $endpoints {
    dict set ends "[[$endpoint getInst] getName]/[[$endpoint getMTerm] getName]" 1
  }
  set changed 1
  while {$changed} {
    set changed 0
    dict for {name inst} $inside {
      set shared 0
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
          continue
        }
        set net [$output getNet]
        if {[llength [$net getBTerms]] > 0} {
          set shared 1
        }
        foreach load [$net getITerms] {
          if {$load eq $output || ![$load isInputSignal]} {
            continue
          }
          set load_name [[$load getInst] getName]
          if {![dict exists $inside $load_name] && ![dict exists $ends "$load_name/[[$load getMTerm] getName]"]} {
            set shared 1
          }
        }
      }
      if {$shared} {
        dict unset inside $name
        set changed 1
      }
    }
  }
  return [dict values $inside]
}
