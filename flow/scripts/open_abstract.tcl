# Hand-off abstract with the floorplan's keep-out regions open
#
# The outline view that the flow writes for a top blocks the whole outline on every layer that the level uses,
# keep-outs included. The hand-off abstract takes that view and, inside each region that the floorplan keeps
# free of routing on M1 to M6 (the thermal monitor's keep-out of a top, the blocked corner of a lane), writes
# the level's own shapes in place of the blockage: on every layer up to V6, where the floorplan leaves none, and
# on M7 over the region's whole width from the south edge to the north edge, where the sensor wiring crosses the
# block. Layers above M7 keep the blockage. The level's shapes there are read from the database: wires, supply
# wires and their vias, and pins, and for a partition that reaches into a region, the obstructions of the
# partition's own hand-off abstract, placed as the instance is. A cell, a partition without such an abstract,
# or a shape up to V6 inside a region stops the script, since the floorplan keeps them out.
#
# write_open_abstract outline_view abstract partition_abstracts

proc open_abstract_fail {message} {
  puts "ERROR: open abstract: $message"
  exit 1
}

# Box arithmetic on lists {x0 y0 x1 y1} in database units
proc open_abstract_overlap {a b} {
  lassign $a a_x0 a_y0 a_x1 a_y1
  lassign $b b_x0 b_y0 b_x1 b_y1
  expr {$a_x0 < $b_x1 && $b_x0 < $a_x1 && $a_y0 < $b_y1 && $b_y0 < $a_y1}
}

proc open_abstract_clip {a b} {
  lassign $a a_x0 a_y0 a_x1 a_y1
  lassign $b b_x0 b_y0 b_x1 b_y1
  list [expr {max($a_x0, $b_x0)}] [expr {max($a_y0, $b_y0)}] [expr {min($a_x1, $b_x1)}] [expr {min($a_y1, $b_y1)}]
}

# The parts of a box outside another, as up to four boxes
proc open_abstract_subtract {a b} {
  if {![open_abstract_overlap $a $b]} {
    return [list $a]
  }
  lassign $a a_x0 a_y0 a_x1 a_y1
  lassign [open_abstract_clip $a $b] c_x0 c_y0 c_x1 c_y1
  set parts {}
  if {$c_x0 > $a_x0} { lappend parts [list $a_x0 $a_y0 $c_x0 $a_y1] }
  if {$c_x1 < $a_x1} { lappend parts [list $c_x1 $a_y0 $a_x1 $a_y1] }
  if {$c_y0 > $a_y0} { lappend parts [list $c_x0 $a_y0 $c_x1 $c_y0] }
  if {$c_y1 < $a_y1} { lappend parts [list $c_x0 $c_y1 $c_x1 $a_y1] }
  return $parts
}

# Boxes of a via placed with its bounding box at the given one, as {layer box} pairs
proc open_abstract_via_boxes {via x0 y0} {
  set origin [$via getBBox]
  set dx [expr {$x0 - [$origin xMin]}]
  set dy [expr {$y0 - [$origin yMin]}]
  set boxes {}
  foreach box [$via getBoxes] {
    lappend boxes [[$box getTechLayer] getName] \
      [list [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
  }
  return $boxes
}

# Macro name, size and obstructions of a LEF abstract, as a dict: name, width and height in database units,
# and obstructions, a dict of box lists by layer
proc open_abstract_read {path dbu} {
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp {\nMACRO\s+(\S+)\s*\n.*?\n\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $text -> name width height]} {
    open_abstract_fail "no macro with a size in $path"
  }
  if {![regexp -indices {\n  OBS\n(.*?)\n  END\n} $text whole body]} {
    open_abstract_fail "no obstruction section in $path"
  }
  set obstructions [dict create]
  set layer ""
  foreach line [split [string range $text {*}$body] \n] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*;\s*$} $line -> layer]} {
      dict set obstructions $layer {}
    } elseif {$layer ne "" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> x0 y0 x1 y1]} {
      dict lappend obstructions $layer [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
    } elseif {[string trim $line] ne ""} {
      open_abstract_fail "unread line in the obstructions of $path: [string trim $line]"
    }
  }
  dict create name $name width [expr {round($width * $dbu)}] height [expr {round($height * $dbu)}] \
    obstructions $obstructions text $text body $body
}

# A box of a macro placed with the given orientation in the given instance box
proc open_abstract_place {box orient inst_box} {
  lassign $box x0 y0 x1 y1
  lassign $inst_box i_x0 i_y0 i_x1 i_y1
  switch -- $orient {
    R0 { list [expr {$i_x0 + $x0}] [expr {$i_y0 + $y0}] [expr {$i_x0 + $x1}] [expr {$i_y0 + $y1}] }
    MY { list [expr {$i_x1 - $x1}] [expr {$i_y0 + $y0}] [expr {$i_x1 - $x0}] [expr {$i_y0 + $y1}] }
    MX { list [expr {$i_x0 + $x0}] [expr {$i_y1 - $y1}] [expr {$i_x0 + $x1}] [expr {$i_y1 - $y0}] }
    R180 { list [expr {$i_x1 - $x1}] [expr {$i_y1 - $y1}] [expr {$i_x1 - $x0}] [expr {$i_y1 - $y0}] }
    default { open_abstract_fail "orientation $orient is not handled" }
  }
}

# Keep the part of a shape of the level that lies in a region (layers up to V6) or a column (M7)
proc add_open_shape {layer box} {
  set number [[[ord::get_db_tech] findLayer $layer] getNumber]
  if {$number <= $::open_abstract_keep_top} {
    set holes $::open_abstract_regions
  } elseif {$number == $::open_abstract_column_number} {
    set holes $::open_abstract_columns
  } else {
    return
  }
  foreach hole $holes {
    if {[open_abstract_overlap $box $hole]} {
      dict lappend ::open_abstract_shown $layer [open_abstract_clip $box $hole]
    }
  }
}

proc write_open_abstract {outline_view abstract partition_abstracts} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  set design [$block getName]
  set keep_top [[$tech findLayer V6] getNumber]
  set column_layer M7
  set column_number [[$tech findLayer $column_layer] getNumber]

  # Regions that the floorplan blocks on every routing layer from M1 to M6
  set routing {M1 M2 M3 M4 M5 M6}
  set found [dict create]
  foreach obstruction [$block getObstructions] {
    if {[$obstruction getInstance] ne "NULL"} {
      continue
    }
    set box [$obstruction getBBox]
    set layer [[$box getTechLayer] getName]
    if {$layer in $routing} {
      dict lappend found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $layer
    }
  }
  set regions {}
  dict for {box layers} $found {
    if {[llength [lsort -unique $layers]] == [llength $routing]} {
      lappend regions $box
    }
  }
  # Each region's column on M7, across the die from south to north
  set columns {}
  foreach region $regions {
    lassign $region x0 y0 x1 y1
    lappend columns [list $x0 [lindex $die_box 1] $x1 [lindex $die_box 3]]
    puts [format "Abstract: region %.3f %.3f %.3f %.3f opened up to V6, its column %.3f to %.3f on %s" \
      {*}[lmap value $region {expr {$value / double($dbu)}}] \
      [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] $column_layer]
  }
  if {$regions eq {}} {
    puts "Abstract: $design has no region blocked on M1 to M6, so its abstract is the outline view"
    file copy -force $outline_view $abstract
    return
  }

  # Own shapes of the level inside the regions (up to V6) and their columns (M7), by layer
  set ::open_abstract_shown [dict create]
  set ::open_abstract_regions $regions
  set ::open_abstract_columns $columns
  set ::open_abstract_keep_top $keep_top
  set ::open_abstract_column_number $column_number
  set partitions [dict create]
  foreach path $partition_abstracts {
    set partition [open_abstract_read $path $dbu]
    dict set partitions [dict get $partition name] $partition
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set inst_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set master [$inst getMaster]
    foreach region $regions {
      if {![open_abstract_overlap $inst_box $region]} {
        continue
      }
      if {![$master isBlock]} {
        open_abstract_fail "cell [$inst getName] lies in the region [join $region { }]"
      }
      if {![dict exists $partitions [$master getName]]} {
        open_abstract_fail "[$inst getName] reaches into the region, and no hand-off abstract of [$master getName] was given"
      }
      set partition [dict get $partitions [$master getName]]
      if {[dict get $partition width] != [$master getWidth] || [dict get $partition height] != [$master getHeight]} {
        open_abstract_fail "the hand-off abstract of [$master getName] differs in size from the view that the top placed"
      }
      set count 0
      dict for {layer boxes} [dict get $partition obstructions] {
        foreach partition_box $boxes {
          add_open_shape $layer [open_abstract_place $partition_box [$inst getOrient] $inst_box]
          incr count
        }
      }
      puts "Abstract: [$inst getName] ([$inst getOrient]) reaches into the region, read through $count obstructions of its abstract"
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        add_open_shape [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          foreach {layer via_box} [open_abstract_via_boxes $via [$box xMin] [$box yMin]] {
            add_open_shape $layer $via_box
          }
        } else {
          add_open_shape [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        foreach {layer via_box} [open_abstract_via_boxes $via [$shape xMin] [$shape yMin]] {
          add_open_shape $layer $via_box
        }
      } else {
        add_open_shape [[$shape getTechLayer] getName] \
          [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  dict for {layer boxes} $::open_abstract_shown {
    if {[[$tech findLayer $layer] getNumber] <= $keep_top} {
      open_abstract_fail "[llength $boxes] shapes on $layer lie in a region that the floorplan keeps free"
    }
  }

  # Read the outline view's obstructions
  set view [open_abstract_read $outline_view $dbu]
  set text [dict get $view text]
  set body [dict get $view body]
  set obstructions [dict get $view obstructions]

  # Open the regions up to V6 and the columns on M7, and show the level's own shapes there
  set lines {}
  foreach layer [dict keys $obstructions] {
    set number [[$tech findLayer $layer] getNumber]
    set holes [expr {$number <= $keep_top ? $regions : ($number == $column_number ? $columns : {})}]
    set boxes [dict get $obstructions $layer]
    foreach hole $holes {
      set kept {}
      foreach box $boxes {
        lappend kept {*}[open_abstract_subtract $box $hole]
      }
      set boxes $kept
    }
    set own {}
    if {[dict exists $::open_abstract_shown $layer]} {
      set own [lsort -unique [dict get $::open_abstract_shown $layer]]
    }
    if {$holes ne {}} {
      puts [format "Abstract: %s keeps %d blockages and %d own shapes in the open parts" $layer [llength $boxes] \
        [llength $own]]
    }
    lappend boxes {*}$own
    if {$boxes eq {}} {
      continue
    }
    lappend lines "    LAYER $layer ;"
    foreach box $boxes {
      lappend lines [format "     RECT  %s %s %s %s ;" {*}[lmap value $box {format %.3f [expr {$value / double($dbu)}]}]]
    }
  }
  foreach layer [dict keys $::open_abstract_shown] {
    if {![dict exists $obstructions $layer]} {
      open_abstract_fail "$layer has shapes in an open part but no blockage in $outline_view"
    }
  }

  set output [open $abstract w]
  puts -nonewline $output [string range $text 0 [expr {[lindex $body 0] - 1}]]
  puts -nonewline $output [join $lines \n]
  puts -nonewline $output [string range $text [expr {[lindex $body 1] + 1}] end]
  close $output
}
