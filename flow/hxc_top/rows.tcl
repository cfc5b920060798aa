# Row packing helpers

# Return the first x at or after x0 where a cell of the given width fits in
# the row among the taken spans, on the row's sites
proc free_x {row x0 cell_width spans} {
  set origin [lindex [$row getOrigin] 0]
  set site [$row getSpacing]
  set row_x1 [[$row getBBox] xMax]
  set x [expr { $origin + max(0, ($x0 - $origin + $site - 1) / $site) * $site }]
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span s0 s1
    if { $s1 <= $x } {
      continue
    }
    if { $x + $cell_width <= $s0 } {
      break
    }
    set x [expr { $origin + (($s1 - $origin + $site - 1) / $site) * $site }]
  }
  if { $x + $cell_width > $row_x1 } {
    return -1
  }
  return $x
}

# Return the space that fixed cells take in each row, by the row's y
proc fixed_spans {block} {
  set taken {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} || [[$inst getMaster] getType] eq "BLOCK" } {
      continue
    }
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
  return $taken
}

# Find a place for a cell of the given width as near as possible to x =
# want, in the first of the rows (nearest first) where it lands within
# max_shift of it, else where it lands nearest. The place is marked taken.
# Returns {row x}.
proc pack_cell {rows want width max_shift taken_name} {
  upvar 1 $taken_name taken
  set best {}
  foreach row $rows {
    set row_y [[$row getBBox] yMin]
    set spans [expr { [dict exists $taken $row_y] ? [dict get $taken $row_y] : {} }]
    set x [free_x $row $want $width $spans]
    if { $x < 0 } {
      continue
    }
    if { $best eq {} || abs($x - $want) < abs([lindex $best 1] - $want) } {
      set best [list $row $x]
    }
    if { $x - $want <= $max_shift } {
      set best [list $row $x]
      break
    }
  }
  if { $best ne {} } {
    lassign $best row x
    dict lappend taken [[$row getBBox] yMin] [list $x [expr { $x + $width }]]
  }
  return $best
}
