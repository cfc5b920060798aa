# Abstract LEF of a level

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

# Write the outline, pins and supply pins, with every used layer blocked
write_abstract_lef -bloat_occupied_layers $::env(LEF).bloat
set file [open $::env(LEF).bloat]
set text [read $file]
close $file
file delete $::env(LEF).bloat
set obs_start [string first "\n  OBS\n" $text]
set obs_end [string first "\n  END\n" $text $obs_start]
if {$obs_start < 0 || $obs_end < 0} {
  error "abstract: no obstructions in the written LEF"
}
set layers [regexp -all -inline {LAYER \S+} [string range $text $obs_start $obs_end]]
set layers [lmap layer $layers {lindex $layer 1}]

# Leave a strip open along each pin edge, 0.2 um deeper than the pins, so
# that the level above reaches them on their own layer. The level keeps
# its own routing out of these strips.
source [file join [file dirname [info script]] pins.tcl]
set strips [pin_strips $block]
proc open_strips {box edges} {
  lassign $box x0 y0 x1 y1
  dict for {edge depth} $edges {
    switch $edge {
      west  { set x0 [expr {max($x0, [lindex $box 0] + $depth)}] }
      south { set y0 [expr {max($y0, [lindex $box 1] + $depth)}] }
      east  { set x1 [expr {min($x1, [lindex $box 2] - $depth)}] }
      north { set y1 [expr {min($y1, [lindex $box 3] - $depth)}] }
    }
  }
  list $x0 $y0 $x1 $y1
}

# Find the level's own wires inside the open strips that belong to no pin's
# net, such as a wire that ends on a pin's track beyond the pin, and keep
# them obstructed so that the level above sees them
set strip_boxes [dict create]
dict for {layer edges} $strips {
  dict for {edge depth} $edges {
    dict lappend strip_boxes $layer [strip_box $block $edge $depth]
  }
}
proc clip_to_strips {strip_boxes layer x0 y0 x1 y1} {
  set clipped {}
  if {![dict exists $strip_boxes $layer]} {
    return $clipped
  }
  foreach strip [dict get $strip_boxes $layer] {
    lassign $strip sx0 sy0 sx1 sy1
    set cx0 [expr {max($x0, $sx0)}]
    set cy0 [expr {max($y0, $sy0)}]
    set cx1 [expr {min($x1, $sx1)}]
    set cy1 [expr {min($y1, $sy1)}]
    if {$cx0 < $cx1 && $cy0 < $cy1} {
      lappend clipped [list $cx0 $cy0 $cx1 $cy1]
    }
  }
  return $clipped
}
set own_shapes [dict create]
set shape [odb::dbShape]
set shape_iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  $shape_iterator begin $wire
  while {[$shape_iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set shape_layers [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]
    } else {
      set shape_layers [list [[$shape getTechLayer] getName]]
    }
    foreach layer $shape_layers {
      foreach box [clip_to_strips $strip_boxes $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] {
        dict lappend own_shapes $layer $box
      }
    }
  }
}

# Leave the tracks that the level keeps obstructed open too, since they
# are reserved for the level above. Each such band must cross the outline.
set reserved [dict create]
set kept 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [[$box getTechLayer] getName]
  set in_strip 0
  if {[dict exists $strips $layer]} {
    dict for {edge depth} [dict get $strips $layer] {
      lassign [strip_box $block $edge $depth] x0 y0 x1 y1
      if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
        set in_strip 1
      }
    }
  }
  if {$in_strip} {
    incr kept
  } elseif {[$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]} {
    dict lappend reserved $layer [list y [$box yMin] [$box yMax]]
  } elseif {[$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
    dict lappend reserved $layer [list x [$box xMin] [$box xMax]]
  } else {
    error "abstract: an obstruction on $layer does not cross the outline"
  }
}

# Cut a box into the pieces between the bands
proc between_bands {box bands} {
  set pieces [list $box]
  foreach band [lsort -integer -index 1 $bands] {
    lassign $band axis low high
    set next {}
    foreach piece $pieces {
      lassign $piece x0 y0 x1 y1
      if {$axis == "y"} {
        if {$low > $y0} { lappend next [list $x0 $y0 $x1 [expr {min($y1, $low)}]] }
        if {$high < $y1} { lappend next [list $x0 [expr {max($y0, $high)}] $x1 $y1] }
      } else {
        if {$low > $x0} { lappend next [list $x0 $y0 [expr {min($x1, $low)}] $y1] }
        if {$high < $x1} { lappend next [list [expr {max($x0, $high)}] $y0 $x1 $y1] }
      }
    }
    set pieces [lmap piece $next {
      lassign $piece x0 y0 x1 y1
      if {$x1 <= $x0 || $y1 <= $y0} continue
      set piece
    }]
  }
  return $pieces
}

# Write the obstructions in place of the written ones
set obs "\n  OBS"
set open_layers {}
foreach layer $layers {
  set box $die_box
  if {[dict exists $strips $layer]} {
    set box [open_strips $box [dict get $strips $layer]]
  }
  set pieces [list $box]
  if {[dict exists $reserved $layer]} {
    set pieces [between_bands $box [dict get $reserved $layer]]
    lappend open_layers "$layer ([llength [dict get $reserved $layer]] bands)"
  }
  if {[dict exists $own_shapes $layer]} {
    lappend pieces {*}[dict get $own_shapes $layer]
  }
  append obs "\n    LAYER $layer ;"
  foreach piece $pieces {
    append obs "\n      RECT [join [lmap value $piece {format %.3f [expr {$value / double($dbu)}]}]] ;"
  }
}
set text "[string range $text 0 [expr {$obs_start - 1}]]$obs[string range $text $obs_end end]"
set file [open $::env(LEF) w]
puts -nonewline $file $text
close $file

set pins [llength [$block getBTerms]]
puts "abstract: $::env(LEF), $pins pins, [llength $layers] layers blocked"
puts "abstract: pin strips open on [join [lmap {layer edges} $strips {format "%s %s" $layer [dict keys $edges]}] {, }]"
puts "abstract: reserved tracks open on [join $open_layers {, }]"
puts "abstract: $kept keep-outs of the level's own routing inside the pin strips"
puts "abstract: [llength [concat {*}[dict values $own_shapes]]] shapes of nets without a pin obstructed inside the pin strips"
