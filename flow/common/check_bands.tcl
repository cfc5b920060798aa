# Reserved tracks after routing

read_db $::env(ODB)
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer $::env(RESERVED_LAYER)]

# Collect the bands that the floorplan blocked on the reserved layer
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] == $layer} {
    lappend bands [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {![llength $bands]} {
  error "bands: no reserved band on [$layer getName]"
}

# Count the wire and via shapes of every net that reach into a band
set shape_iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
set shapes 0
set inside 0
set nets {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire == "NULL"} {
    continue
  }
  $shape_iterator begin $wire
  while {[$shape_iterator next $shape]} {
    if {[$shape getTechLayer] != $layer} {
      continue
    }
    incr shapes
    foreach band $bands {
      lassign $band x0 y0 x1 y1
      if {[$shape xMax] > $x0 && [$shape xMin] < $x1 && [$shape yMax] > $y0 && [$shape yMin] < $y1} {
        incr inside
        dict set nets [$net getName] 1
        break
      }
    }
  }
}
puts "bands: [llength $bands] bands, $shapes wire shapes on [$layer getName], $inside inside a band"
if {$inside} {
  error "bands: nets in a reserved band: [lrange [dict keys $nets] 0 9]"
}
