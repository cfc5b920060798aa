# Slice placement
source $::env(TOP_FLOORPLAN_TCL)

set block [ord::get_db_block]
set slice_width [lindex $floorplan_slice_size 0]
set slice_height [lindex $floorplan_slice_size 1]
set halo $::env(SLICE_HALO)

# Find the slices by their master and take k from the instance name
set slices {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] ne "BLOCK" } {
    continue
  }
  if { ![regexp {g_slice\\?\[(\d+)\\?\]} [$inst getName] -> k] } {
    utl::error FLW 901 "Block [$inst getName] is not a g_slice\[k\] instance."
  }
  if { abs([ord::dbu_to_microns [$master getWidth]] - $slice_width) > 0.001 ||
       abs([ord::dbu_to_microns [$master getHeight]] - $slice_height) > 0.001 } {
    utl::error FLW 902 "[$master getName] is not the size the floorplan was made for."
  }
  dict set slices $k $inst
}
puts "place_slices: [dict size $slices] slices found"

# Place each slice on its slot and fix it
dict for {k inst} $slices {
  set slot [dict get $floorplan_slices $k]
  place_macro -macro_name [$inst getName] \
    -location [list [dict get $slot x] [dict get $slot y]] \
    -orientation [dict get $slot orient]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "place_slices: slice %d %-5s at %.3f %.3f" $k [dict get $slot orient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]

  # Leave every fabric net without repeaters, and the net on the far side of
  # a lone inverter or buffer too. Stations drive the slices straight, over
  # the inner slices on M7 for the outer row. Repairs would put buffers over a
  # slice, which legalization then throws between spine and channel.
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || ![string match fab_* [[$iterm getMTerm] getName]] } {
      continue
    }
    $net setDoNotTouch 1
    foreach other [$net getITerms] {
      set cell [$other getInst]
      set inputs 0
      foreach pin [$cell getITerms] {
        incr inputs [$pin isInputSignal]
      }
      if { $cell eq $inst || $inputs != 1 || [[$cell getMaster] isSequential] } {
        continue
      }
      foreach pin [$cell getITerms] {
        if { [$pin getNet] ne "NULL" && [$pin getSigType] eq "SIGNAL" } {
          [$pin getNet] setDoNotTouch 1
        }
      }
    }
  }

  # Keep stations and repeaters in the channels and the spine
  odb::dbBlockage_create $block \
    [expr { [$box xMin] - [ord::microns_to_dbu $halo] }] \
    [expr { [$box yMin] - [ord::microns_to_dbu $halo] }] \
    [expr { [$box xMax] + [ord::microns_to_dbu $halo] }] \
    [expr { [$box yMax] + [ord::microns_to_dbu $halo] }]
}

# Check the channels that snapping to the tracks left between the slices
set gaps {}
dict for {k inst} $slices {
  dict for {j other} $slices {
    set a [$inst getBBox]
    set b [$other getBBox]
    if { [$b xMin] >= [$a xMax] && [$b yMin] == [$a yMin] } {
      lappend gaps [ord::dbu_to_microns [expr { [$b xMin] - [$a xMax] }]]
    }
    if { [$b yMin] >= [$a yMax] && [$b xMin] == [$a xMin] && [$b yMin] - [$a yMax] < [ord::microns_to_dbu 50] } {
      lappend gaps [ord::dbu_to_microns [expr { [$b yMin] - [$a yMax] }]]
    }
  }
}
puts "place_slices: channels [lsort -unique -real $gaps] um"
if { [tcl::mathfunc::max {*}$gaps] > $floorplan_channel_max } {
  utl::error FLW 903 "A channel between slices is wider than $floorplan_channel_max um."
}

# Keep logic out of the column channel beside the slices. The crossbar and
# the repairs spill into it from the spine, and its mouths then overflow
# vertically; the routes through it need no cells. The blockages are soft,
# because the taps in the channel's rows may not lie under a hard one.
set channel_x0 0
set channel_x1 [ord::microns_to_dbu [lindex $floorplan_die 2]]
dict for {k inst} $slices {
  set box [$inst getBBox]
  if { [dict get $floorplan_slices $k line_side] eq "west" } {
    set channel_x0 [expr { max($channel_x0, [$box xMax]) }]
  } else {
    set channel_x1 [expr { min($channel_x1, [$box xMin]) }]
  }
}
set core [$block getCoreArea]
set spine_y0 [ord::microns_to_dbu [lindex $floorplan_spine 1]]
set spine_y1 [ord::microns_to_dbu [lindex $floorplan_spine 3]]
foreach {y0 y1} [list [$core yMin] $spine_y0 $spine_y1 [$core yMax]] {
  [odb::dbBlockage_create $block $channel_x0 $y0 $channel_x1 $y1] setSoft
}

# Keep each slice's stations in a band along the spine edge under its column,
# on the side that faces the slice. Slices of one column and side share a band.
# The placer fences out all other cells, so the bands stay narrow and leave the
# spine's middle to the crossbar and the arbiter.
set band [ord::microns_to_dbu $::env(STATION_BAND)]
set groups {}
set members {}
dict for {k inst} $slices {
  set box [$inst getBBox]
  set side [expr { [$box yMin] >= $spine_y1 ? "upper" : "lower" }]
  set column [dict get $floorplan_slices $k line_side]
  set name "stations_${column}_$side"
  if { ![dict exists $groups $name] } {
    set region [odb::dbRegion_create $block $name]
    if { $side eq "upper" } {
      odb::dbBox_create $region [$box xMin] [expr { $spine_y1 - $band }] [$box xMax] $spine_y1
    } else {
      odb::dbBox_create $region [$box xMin] $spine_y0 [$box xMax] [expr { $spine_y0 + $band }]
    }
    dict set groups $name [odb::dbGroup_create $region $name]
  }
  dict lappend members $name $k
}
set placed 0
foreach inst [$block getInsts] {
  if { [regexp {^g_slice\\?\[(\d+)\\?\]\.u_stations} [$inst getName] -> k] } {
    dict for {name ks} $members {
      if { $k in $ks } {
        [dict get $groups $name] addInst $inst
        incr placed
      }
    }
  }
}
puts "place_slices: $placed station cells in [dict size $groups] bands of $::env(STATION_BAND) um"
