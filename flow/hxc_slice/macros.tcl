# Bank and connection-memory macros

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set channel [expr {round($::env(SLICE_CHANNEL) * $dbu)}]
set step_y [expr {round($::env(SLICE_MACRO_STEP_Y) * $dbu)}]

# Find the macros: the bank by sub-bank, data macros before check bits.
# Names are matched without the escapes that the netlist reader keeps.
set bank {}
set calendar {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_bank/g_sub\[(\d+)\]\.} $name -> sub]} {
    lappend bank [list $sub [expr {-[$master getHeight]}] $name $inst]
  } elseif {[regexp {^u_calendar/u_cm(\d+)/} $name -> index]} {
    lappend calendar [list $index $inst]
  } else {
    error "macros: $name is neither a bank nor a connection memory"
  }
}
if {[llength $bank] != 12 || [llength $calendar] != 2} {
  error "macros: expected 12 bank and 2 connection memories, found [llength $bank] and [llength $calendar]"
}
set bank [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $bank]]]
set calendar [lsort -integer -index 0 $calendar]

# Place the bank in one row along the north edge in sub-bank order, pins
# facing west into the channel on each macro's west side. Tops meet the core
# edge, rounded down to the M4 track step so that the pins stay on track.
set x [expr {[$core xMin] + $channel}]
set row_bottom [$core yMax]
set check_macros [dict create]
foreach entry $bank {
  set inst [lindex $entry 3]
  set master [$inst getMaster]
  set y [expr {(([$core yMax] - [$master getHeight]) / $step_y) * $step_y}]
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set row_bottom [expr {min($row_bottom, $y)}]

  # Note the last macro of each sub-bank, its check bits
  dict set check_macros [lindex $entry 0] $inst
  puts [format "macros: %-36s %s at %.3f %.3f" [$inst getName] [$master getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  set x [expr {$x + [$master getWidth] + $channel}]
}
if {$x - $channel > [$core xMax]} {
  error "macros: the row ends at [expr {($x - $channel) / double($dbu)}] um, past the core"
}

# Place the connection memories below the check-bit macros of sub-banks 2
# and 3, at the east end of the row near the read engine and the calendar
# pins, pins west into the same channels. Leave four M4 tracks between them
# and the check-bit macro, whose lowest pin otherwise breaks M4 spacing to
# the wires of the memory's top pins.
set memory_gap [expr {4 * $step_y}]
foreach entry $calendar sub_bank {2 3} {
  set inst [lindex $entry 1]
  set master [$inst getMaster]
  set check [dict get $check_macros $sub_bank]
  set x [[$check getBBox] xMin]
  set y [expr {$row_bottom - $memory_gap}]
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts [format "macros: %-36s %s at %.3f %.3f" [$inst getName] [$master getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  if {$y + [$master getHeight] > [[$check getBBox] yMin]} {
    error "macros: [$inst getName] overlaps [$check getName]"
  }
  if {[$master getWidth] > [[$check getMaster] getWidth]} {
    error "macros: [$inst getName] is wider than [$check getName]"
  }
}
