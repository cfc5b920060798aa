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

# Find how deep the signal pins reach into the outline from each edge
set strips [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set depths [dict create \
        west [expr {[$box xMin] == [$die xMin] ? [$box xMax] - [$die xMin] : -1}] \
        south [expr {[$box yMin] == [$die yMin] ? [$box yMax] - [$die yMin] : -1}] \
        east [expr {[$box xMax] == [$die xMax] ? [$die xMax] - [$box xMin] : -1}] \
        north [expr {[$box yMax] == [$die yMax] ? [$die yMax] - [$box yMin] : -1}]]
      dict for {edge depth} $depths {
        if {$depth >= 0 && (![dict exists $strips $layer $edge] || $depth > [dict get $strips $layer $edge])} {
          dict set strips $layer $edge $depth
        }
      }
    }
  }
}

# Leave a strip open along each pin edge, 0.2 um deeper than the pins, so
# that the level above reaches them on their own layer
set margin [expr {round(0.2 * $dbu)}]
proc open_strips {box edges margin} {
  lassign $box x0 y0 x1 y1
  dict for {edge depth} $edges {
    set depth [expr {$depth + $margin}]
    switch $edge {
      west  { set x0 [expr {max($x0, [lindex $box 0] + $depth)}] }
      south { set y0 [expr {max($y0, [lindex $box 1] + $depth)}] }
      east  { set x1 [expr {min($x1, [lindex $box 2] - $depth)}] }
      north { set y1 [expr {min($y1, [lindex $box 3] - $depth)}] }
    }
  }
  list $x0 $y0 $x1 $y1
}

# Leave the tracks that the level keeps obstructed open too, since they
# are reserved for the level above. Each such band must cross the outline.
set reserved [dict create]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [[$box getTechLayer] getName]
  if {[$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]} {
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
    set box [open_strips $box [dict get $strips $layer] $margin]
  }
  set pieces [list $box]
  if {[dict exists $reserved $layer]} {
    set pieces [between_bands $box [dict get $reserved $layer]]
    lappend open_layers "$layer ([llength [dict get $reserved $layer]] bands)"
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
