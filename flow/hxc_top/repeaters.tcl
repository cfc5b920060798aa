# Fabric repeaters of the outer slices
source $::env(TOP_FLOORPLAN_TCL)
source [file join [file dirname [info script]] rows.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [ord::microns_to_dbu $::env(SLICE_HALO)]
set master [[ord::get_db] findMaster $::env(FABRIC_REPEATER)]
if { $master eq "NULL" } {
  utl::error FLW 921 "No repeater cell $::env(FABRIC_REPEATER)."
}
set width [$master getWidth]

# Find the slices and the edge on which each has its fabric pins: south
# unmirrored, north when mirrored about X
set slices {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "BLOCK" &&
       [regexp {g_slice\\?\[(\d+)\\?\]} [$inst getName] -> k] } {
    dict set slices $k $inst
  }
}
proc fabric_side {inst} {
  expr { [$inst getOrient] in {MX R180} ? "north" : "south" }
}

# An outer slice has another slice across a row channel from its fabric
# edge, so its fabric buses cross that slice on their way to the spine
set channel_max [ord::microns_to_dbu $floorplan_channel_max]
set outer {}
dict for {k inst} $slices {
  set box [$inst getBBox]
  dict for {j other} $slices {
    set near [$other getBBox]
    if { [$near xMin] != [$box xMin] } {
      continue
    }
    if { ([fabric_side $inst] eq "south" && [$near yMax] <= [$box yMin] && [$box yMin] - [$near yMax] <= $channel_max) ||
         ([fabric_side $inst] eq "north" && [$near yMin] >= [$box yMax] && [$near yMin] - [$box yMax] <= $channel_max) } {
      dict set outer $k $j
    }
  }
}
puts "repeaters: outer slices [dict keys $outer]"

# Put one repeater on every fabric pin of each outer slice, in the row
# channel beside the pin. On an output it drives the hop over the inner
# slice to the station, which the slice's own port buffer can't drive within
# the slew limit; on an input it takes the hop from the station and drives
# the pin. The hop net between repeater and station gets the name
# <repeater>_hop, and the short net between repeater and pin keeps the rest.
set taken [fixed_spans $block]
set max_shift [ord::microns_to_dbu $::env(FABRIC_REPEATER_SHIFT)]
set count 0
set rows [$block getRows]
dict for {k j} $outer {
  set inst [dict get $slices $k]
  set box [$inst getBBox]
  set side [fabric_side $inst]
  set inner_box [[dict get $slices $j] getBBox]
  if { $side eq "south" } {
    set y0 [expr { [$inner_box yMax] + $halo }]
    set y1 [expr { [$box yMin] - $halo }]
    set edge_y [$box yMin]
  } else {
    set y0 [expr { [$box yMax] + $halo }]
    set y1 [expr { [$inner_box yMin] - $halo }]
    set edge_y [$box yMax]
  }

  # Take the channel's rows beside the slice, nearest to the slice first
  set channel_rows {}
  foreach row $rows {
    set row_box [$row getBBox]
    if { [$row_box yMin] >= $y0 && [$row_box yMax] <= $y1 &&
         [$row_box xMax] > [$box xMin] && [$row_box xMin] < [$box xMax] } {
      lappend channel_rows [list $row [expr { abs($edge_y - [$row_box yMin]) }]]
    }
  }
  set channel_rows [lmap pair [lsort -integer -index 1 $channel_rows] { lindex $pair 0 }]
  if { [llength $channel_rows] == 0 } {
    utl::error FLW 922 "No rows in the row channel beside slice $k."
  }

  # List the fabric pins in order along the edge
  set pins {}
  foreach iterm [$inst getITerms] {
    if { ![string match fab_* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL" } {
      continue
    }
    set pin_box [$iterm getBBox]
    lappend pins [list $iterm [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]]
  }
  set pins [lsort -integer -index 1 $pins]

  set shifts {}
  set used {}
  set directions {}
  foreach pair $pins {
    lassign $pair iterm pin_x
    set want [expr { $pin_x - $width / 2 }]
    set place [pack_cell $channel_rows $want $width $max_shift taken]
    if { $place eq {} } {
      utl::error FLW 923 "No room for the repeater of [[$iterm getMTerm] getName] of slice $k."
    }
    lassign $place row x
    lappend shifts [expr { abs($x - $want) }]
    dict set used [[$row getBBox] yMin] 1

    # Split the net at the repeater: the pin's side keeps the net and its
    # name, the station's side becomes the hop
    set net [$iterm getNet]
    set output [expr { [$iterm getIoType] eq "OUTPUT" }]
    dict incr directions [expr { $output ? "outputs" : "inputs" }]
    set pin_name [string map {[ _ ] {}} [[$iterm getMTerm] getName]]
    set name "fab_repeater_${k}_$pin_name"
    set repeater [odb::dbInst_create $block $master $name]
    set hop [odb::dbNet_create $block "${name}_hop"]
    $net setDoNotTouch 0
    foreach other [$net getITerms] {
      if { $other ne $iterm } {
        $other disconnect
        $other connect $hop
      }
    }
    foreach port [$net getBTerms] {
      $port disconnect
      $port connect $hop
    }
    foreach pin [$repeater getITerms] {
      switch [[$pin getMTerm] getIoType] {
        INPUT  { $pin connect [expr { $output ? $net : $hop }] }
        OUTPUT { $pin connect [expr { $output ? $hop : $net }] }
      }
    }
    $repeater setOrient [$row getOrient]
    $repeater setLocation $x [[$row getBBox] yMin]
    $repeater setPlacementStatus FIRM
    $repeater setDoNotTouch 1
    $net setDoNotTouch 1
    $hop setDoNotTouch 1
    incr count
  }
  puts [format "repeaters: slice %d, %d outputs and %d inputs on its %s edge, in %d of the channel's %d rows, worst shift %.3f um" \
    $k [dict get $directions outputs] [dict get $directions inputs] $side [dict size $used] [llength $channel_rows] \
    [expr { [tcl::mathfunc::max {*}$shifts] / double($dbu) }]]
}
global_connect
puts "repeaters: $count $::env(FABRIC_REPEATER) placed and fixed"
