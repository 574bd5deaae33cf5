# Sampler partition clock trim on the routed wires

source [file join [file dirname [info script]] clock_measure.tcl]
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(TRIM_ODB)
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)

# Time the clock without derates, as the partitions' own runs report their trees
unset_timing_derate
read_partition_means
set top [register_mean]

# Step a cell one threshold voltage toward a faster or a slower flavor, or report that there is none
proc step_flavor {cell direction} {
  set master [get_property [get_cells $cell] ref_name]
  set flavors {R L SL}
  regexp {^(.*_)(R|L|SL)$} $master -> stem flavor
  set index [expr {[lsearch $flavors $flavor] + ($direction eq "faster" ? 1 : -1)}]
  if {$index < 0 || $index >= [llength $flavors]} {
    return 0
  }
  unset_dont_touch [get_cells $cell]
  replace_cell [get_cells $cell] $stem[lindex $flavors $index]
  set_dont_touch [get_cells $cell]
  return 1
}

# Move each partition's registers toward the top's mean by the flavors of its own clock buffers, pads
# first. A swap keeps the cell's outline and pins, so the routed wires stay as they are.
set swaps [open $::env(TRIM_SWAPS) w]
foreach pin [dict keys $::partition_means] {
  set name [file dirname $pin]
  set buffers {}
  foreach cell [get_cells -quiet clock_${name}_*] {
    lappend buffers [get_full_name $cell]
  }
  set cells [concat [lsort -dictionary [lsearch -all -inline $buffers *_pad_*]] \
    [lsort -dictionary -decreasing [lsearch -all -inline -not $buffers *_pad_*]]]
  set before [expr {[partition_mean $pin] - $top}]
  set difference $before
  set swapped {}
  foreach direction {faster slower} sign {1 -1} {
    foreach cell $cells {
      while {$sign * $difference > 2.0 && [step_flavor $cell $direction]} {
        set next [expr {[partition_mean $pin] - $top}]
        if {abs($next) >= abs($difference)} {
          step_flavor $cell [expr {$direction eq "faster" ? "slower" : "faster"}]
          break
        }
        set difference $next
        dict set swapped $cell [get_property [get_cells $cell] ref_name]
      }
    }
  }
  dict for {cell master} $swapped {
    puts $swaps "unset_dont_touch \[get_cells {$cell}\]"
    puts $swaps "replace_cell \[get_cells {$cell}\] $master"
    puts $swaps "set_dont_touch \[get_cells {$cell}\]"
  }
  puts [format "Clock trim: %s registers %+.1f ps from the top's, %+.1f ps after %d swaps" \
    $pin $before $difference [dict size $swapped]]
}
close $swaps
