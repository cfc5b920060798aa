# Port buffers in the edge strips

set block [ord::get_db_block]
set halo [ord::microns_to_dbu $::env(SLICE_HALO)]
set die [$block getDieArea]

# Buffer every port here rather than in the stock step, so that each buffer
# can join the strip beside its slice before global placement. Left free, the
# placer starts them at the die's centre and many stop on their way across a
# slice, where legalization then throws them into the column channel.
set existing [dict create]
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
}
set_dont_use $::env(DONT_USE_CELLS)
buffer_ports -inputs -buffer_cell $::env(PORT_INPUT_BUFFER)
buffer_ports -outputs -buffer_cell $::env(PORT_OUTPUT_BUFFER)

# Find the slices by name
set slices {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "BLOCK" &&
       [regexp {g_slice\\?\[(\d+)\\?\]} [$inst getName] -> k] } {
    dict set slices $k $inst
  }
}

# Sort the new buffers by the slice whose line port they serve
set members {}
set others {}
set kept {}
foreach inst [$block getInsts] {
  if { [dict exists $existing [$inst getName]] } {
    continue
  }
  set port ""
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getBTerms]] > 0 } {
      set port [[lindex [$net getBTerms] 0] getName]
    }
  }
  if { [regexp {^(ing|egr)(\d+)_} $port -> side k] && [dict exists $slices $k] } {
    dict lappend members $k $inst
  } else {
    lappend others $inst
    if { [string match ahb_* $port] || [string match rst_* $port] } {
      lappend kept $inst
    }
  }
}

# Spare the AHB and reset port buffers from the flow's buffer removal too,
# which otherwise leaves those inputs meeting logic directly
if { [llength $kept] > 0 } {
  set_dont_touch [lmap inst $kept { $inst getName }]
}

# Keep each slice's buffers in the strip between its line edge and the die edge
dict for {k insts} $members {
  set box [[dict get $slices $k] getBBox]
  if { [$box xMin] - [$die xMin] < [$die xMax] - [$box xMax] } {
    set x0 [$die xMin]
    set x1 [expr { [$box xMin] - $halo }]
  } else {
    set x0 [expr { [$box xMax] + $halo }]
    set x1 [$die xMax]
  }
  set region [odb::dbRegion_create $block "line_strip_$k"]
  odb::dbBox_create $region $x0 [$box yMin] $x1 [$box yMax]
  set group [odb::dbGroup_create $region "line_buffers_$k"]
  foreach inst $insts {
    $group addInst $inst
  }

  # Spare them from the flow's buffer removal ahead of timing-driven placement
  set_dont_touch [lmap inst $insts { $inst getName }]
}
puts "port_buffers: [dict size $members] strips of line port buffers, [llength $others] other port buffers"

# Fix each line output's buffer in the strip on its slice pin's row, against
# the slice's edge, and keep both its nets from repair, so that the top adds
# nothing else to a line output. Left to the placer, the buffers stood up to
# 13 um from their pins' rows, and repair put more buffers on the nets.
source [file join [file dirname [info script]] rows.tcl]
set taken [fixed_spans $block]
# Return the free x nearest the edge in a row, stepping away from it by
# sites, or -1
proc free_from_edge {row edge width step spans} {
  set site [$row getSpacing]
  set origin [lindex [$row getOrigin] 0]
  set box [$row getBBox]
  set x [expr { $step < 0 ? min($edge, [$box xMax]) - $width : max($edge, [$box xMin]) }]
  set x [expr { $origin + (($x - $origin) / $site + ($step > 0 && ($x - $origin) % $site ? 1 : 0)) * $site }]
  while { $x >= [$box xMin] && $x + $width <= [$box xMax] } {
    set clash 0
    foreach span $spans {
      if { $x < [lindex $span 1] && $x + $width > [lindex $span 0] } {
        set clash 1
        break
      }
    }
    if { !$clash } {
      return $x
    }
    incr x [expr { $step * $site }]
  }
  return -1
}

set fixed 0
set shifts {}
set reach [ord::microns_to_dbu 2.0]
dict for {k insts} $members {
  set slice [dict get $slices $k]
  set box [$slice getBBox]
  set west [expr { [$box xMin] - [$die xMin] < [$die xMax] - [$box xMax] }]
  set edge [expr { $west ? [$box xMin] - $halo : [$box xMax] + $halo }]
  set step [expr { $west ? -1 : 1 }]

  # Rows of the strip that reach the slice's edge
  set rows {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if { ($west && [$row_box xMin] <= [$die xMin] + $halo && [$row_box xMax] >= $edge - $reach) ||
         (!$west && [$row_box xMax] >= [$die xMax] - $halo && [$row_box xMin] <= $edge + $reach) } {
      lappend rows $row
    }
  }
  foreach inst $insts {
    set input [$inst findITerm A]
    set output [$inst findITerm Y]
    if { [llength [[$output getNet] getBTerms]] == 0 } {
      continue
    }
    set pin ""
    foreach iterm [[$input getNet] getITerms] {
      if { [$iterm getInst] eq $slice } {
        set pin $iterm
      }
    }
    if { $pin eq "" } {
      utl::error FLW 961 "port_buffers: [$inst getName] does not take a pin of slice $k"
    }
    set pin_y [expr { ([[$pin getBBox] yMin] + [[$pin getBBox] yMax]) / 2 }]
    set width [[$inst getMaster] getWidth]
    set near {}
    foreach row $rows {
      set row_box [$row getBBox]
      lappend near [list $row [expr { abs(([$row_box yMin] + [$row_box yMax]) / 2 - $pin_y) }]]
    }
    set place {}
    foreach pair [lrange [lsort -integer -index 1 $near] 0 7] {
      set row [lindex $pair 0]
      set row_y [[$row getBBox] yMin]
      set spans [expr { [dict exists $taken $row_y] ? [dict get $taken $row_y] : {} }]
      set x [free_from_edge $row $edge $width $step $spans]
      if { $x >= 0 } {
        set place [list $row $x]
        dict lappend taken $row_y [list $x [expr { $x + $width }]]
        break
      }
    }
    if { $place eq {} } {
      utl::error FLW 962 "port_buffers: no room beside the pin for [$inst getName]"
    }
    lassign $place row x
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    [$input getNet] setDoNotTouch 1
    [$output getNet] setDoNotTouch 1
    lappend shifts [expr { abs(([[$row getBBox] yMin] + [[$row getBBox] yMax]) / 2 - $pin_y) }]
    incr fixed
  }
}
puts [format "port_buffers: %d line output buffers fixed beside their pins, at most %.3f um off the pin's row" \
  $fixed [expr { [llength $shifts] ? [tcl::mathfunc::max {*}$shifts] / double([$block getDbUnitsPerMicron]) : 0 }]]

source [file join [file dirname [info script]] repeaters.tcl]
