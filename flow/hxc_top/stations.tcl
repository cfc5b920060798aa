# Stations under their pins
source [file join [file dirname [info script]] rows.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set max_shift [ord::microns_to_dbu $::env(STATION_SHIFT)]

# Return the fabric pin of the slice that a station cell serves, and the
# cells of one input between them, such as a repeater or the inverter after
# a flop that has only an inverted output: {pin {cells}}, or {} if none
proc one_input {inst} {
  set inputs 0
  foreach pin [$inst getITerms] {
    incr inputs [$pin isInputSignal]
  }
  expr { $inputs == 1 && ![[$inst getMaster] isSequential] && [[$inst getMaster] getType] ne "BLOCK" }
}
proc station_pin {inst slice} {
  set frontier {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne "NULL" && [$iterm getSigType] eq "SIGNAL" } {
      lappend frontier [list [$iterm getNet] {}]
    }
  }
  for {set step 0} {$step < 3} {incr step} {
    set next {}
    foreach entry $frontier {
      lassign $entry net cells
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if { $cell eq $slice && [string match fab_* [[$other getMTerm] getName]] } {
          return [list $other $cells]
        }
        if { $cell ne $inst && [one_input $cell] } {
          foreach pin [$cell getITerms] {
            if { [$pin getNet] ne "NULL" && [$pin getNet] ne $net && [$pin getSigType] eq "SIGNAL" } {
              lappend next [list [$pin getNet] [concat $cells [list $cell]]]
            }
          }
        }
      }
    }
    set frontier $next
  }
  return {}
}

# Find the slices by name
set slices {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "BLOCK" &&
       [regexp {g_slice\\?\[(\d+)\\?\]} [$inst getName] -> k] } {
    dict set slices $k $inst
  }
}

# Each station register goes to its band under the pin that it serves, in
# the row nearest the slice where it lies within STATION_SHIFT of the pin.
# Left to the placer, the stations gather at the crossbar, and the slice's
# port buffers then drive up to 200 um of the band.
set taken [fixed_spans $block]
set moved 0
set gates {}
dict for {k slice} $slices {
  set targets {}
  set band_rows {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![regexp "^g_slice\\\\?\\\[$k\\\\?\\\]\\.u_stations" $name] } {
      continue
    }
    set master [$inst getMaster]
    if { [string match ICG* [$master getName]] } {
      lappend gates $inst
      continue
    }
    if { ![$master isSequential] } {
      continue
    }
    set found [station_pin $inst $slice]
    if { $found eq {} } {
      continue
    }
    lassign $found pin between
    set pin_box [$pin getBBox]
    set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
    lappend targets [list $inst $pin_x]

    # Keep a lone inverter or buffer between register and pin beside the
    # register, so that it drives the wire to the pin, and not in a channel
    foreach cell $between {
      if { [$cell getPlacementStatus] eq "PLACED" } {
        lappend targets [list $cell $pin_x]
        if { [$cell getGroup] eq "NULL" && [$inst getGroup] ne "NULL" } {
          [$inst getGroup] addInst $cell
        }
      }
    }

    # Take the rows of the station's band, nearest the slice first
    if { $band_rows eq {} && [$inst getGroup] ne "NULL" } {
      set region [[$inst getGroup] getRegion]
      set band [lindex [$region getBoundaries] 0]
      set slice_box [$slice getBBox]
      set edge_y [expr { [$slice_box yMin] >= [$band yMax] ? [$band yMax] : [$band yMin] }]
      foreach row [$block getRows] {
        set row_box [$row getBBox]
        if { [$row_box yMin] >= [$band yMin] && [$row_box yMax] <= [$band yMax] &&
             [$row_box xMax] > [$band xMin] && [$row_box xMin] < [$band xMax] } {
          lappend band_rows [list $row [expr { abs($edge_y - ([$row_box yMin] + [$row_box yMax]) / 2) }]]
        }
      }
      set band_rows [lmap pair [lsort -integer -index 1 $band_rows] { lindex $pair 0 }]
    }
  }

  set shifts {}
  foreach pair [lsort -integer -index 1 $targets] {
    lassign $pair inst pin_x
    set width [[$inst getMaster] getWidth]
    set want [expr { $pin_x - $width / 2 }]
    set place [pack_cell $band_rows $want $width $max_shift taken]
    if { $place eq {} } {
      utl::error FLW 931 "No room in the band for [$inst getName]."
    }
    lassign $place row x
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    lappend shifts [expr { abs($x - $want) }]
    incr moved
  }
  puts [format "stations: slice %d, %d cells under their pins in %d band rows, worst shift %.3f um" \
    $k [llength $targets] [llength $band_rows] [expr { [tcl::mathfunc::max {*}$shifts] / double($dbu) }]]
}

# Put each station's clock gate at the middle of its registers
foreach gate $gates {
  set xs {}
  set ys {}
  foreach iterm [$gate getITerms] {
    if { [[$iterm getMTerm] getName] ne "GCLK" || [$iterm getNet] eq "NULL" } {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if { [$load getInst] ne $gate } {
        lappend xs [lindex [[$load getInst] getLocation] 0]
        lappend ys [lindex [[$load getInst] getLocation] 1]
      }
    }
  }
  if { [llength $xs] } {
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    $gate setLocation [lindex $xs [expr { [llength $xs] / 2 }]] [lindex $ys [expr { [llength $ys] / 2 }]]
  }
}
puts "stations: $moved registers and their lone inverters or buffers moved under their pins, [llength $gates] clock gates at the middle of their registers"
