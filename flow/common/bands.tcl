# Reserved routing bands

# Return {low high} pairs in um: on the layer's track grid, the bands of
# $tracks tracks in every $period that the level above keeps, across the die
proc reserved_bands {layer_name period tracks} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] == "HORIZONTAL"} {
    set positions [$grid getGridY]
  } else {
    set positions [$grid getGridX]
  }
  set pitch [expr {[lindex $positions 1] - [lindex $positions 0]}]
  set bands {}
  for {set first 0} {$first + $tracks <= [llength $positions]} {incr first $period} {
    set low [expr {([lindex $positions $first] - $pitch / 2.0) / $dbu}]
    set high [expr {([lindex $positions [expr {$first + $tracks - 1}]] + $pitch / 2.0) / $dbu}]
    lappend bands [list $low $high]
  }
  return $bands
}
