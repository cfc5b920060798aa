# Top pin placement
source $::env(TOP_FLOORPLAN_TCL)

set block [ord::get_db_block]

# Drop the soft blockages that the macro placer leaves in the edge strips,
# which must hold the line port buffers
set strip_x0 [ord::microns_to_dbu [lindex $floorplan_strip_west 2]]
set strip_x1 [ord::microns_to_dbu [lindex $floorplan_strip_east 0]]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if { [$blockage isSoft] && ([$box xMin] < $strip_x0 || [$box xMax] > $strip_x1) } {
    odb::dbBlockage_destroy $blockage
  }
}

set die_width [lindex $floorplan_die 2]
set pin_layer M4
set pin_length 0.4

# Read the M4 track grid so every pin lands on a track
set layer [[ord::get_db_tech] findLayer $pin_layer]
set track_grid [$block findTrackGrid $layer]
set track_origin [ord::dbu_to_microns [lindex [$track_grid getGridY] 0]]
set track_pitch [ord::dbu_to_microns [expr { [lindex [$track_grid getGridY] 1] - [lindex [$track_grid getGridY] 0] }]]
set pin_width [ord::dbu_to_microns [$layer getWidth]]

proc on_track { y } {
  upvar track_origin origin track_pitch pitch
  return [expr { $origin + round(($y - $origin) / $pitch) * $pitch }]
}

proc edge_x { side } {
  upvar die_width die_width pin_length pin_length
  if { $side eq "west" } {
    return [expr { $pin_length / 2 }]
  }
  return [expr { $die_width - $pin_length / 2 }]
}

# Find the slices by name
set slices {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "BLOCK" &&
       [regexp {g_slice\\?\[(\d+)\\?\]} [$inst getName] -> k] } {
    dict set slices $k $inst
  }
}

# Put each line port level with its slice pin, on the slice's die edge
set line_count 0
set spine_ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [regexp {^(ing|egr)(\d+)_(.+)$} $name -> side k field] } {
    if { ![dict exists $slices $k] } {
      utl::error FLW 911 "Port $name has no slice $k."
    }
    set inst [dict get $slices $k]
    set iterm [$inst findITerm "${side}_$field"]
    if { $iterm eq "NULL" } {
      utl::error FLW 912 "Slice $k has no pin ${side}_$field for port $name."
    }
    set box [$iterm getBBox]
    set y [on_track [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
    set x [edge_x [dict get $floorplan_slices $k line_side]]
    place_pin -pin_name $name -layer $pin_layer -location [list $x $y] \
      -pin_size [list $pin_length $pin_width]
    incr line_count
  } else {
    lappend spine_ports $name
  }
}
puts "pins: $line_count line ports beside their slices"

# Find the scan ports that serve one slice alone, and the side of the spine
# that the slice lies on
set spine_middle [expr { ([lindex $floorplan_spine 1] + [lindex $floorplan_spine 3]) / 2.0 }]
set slice_side [dict create]
foreach name $spine_ports {
  set net [[$block findBTerm $name] getNet]
  if { ![string match scan_* $name] || $net eq "NULL" } {
    continue
  }
  set iterms [$net getITerms]
  if { [llength $iterms] != 1 || [[[[lindex $iterms 0] getInst] getMaster] getType] ne "BLOCK" } {
    continue
  }
  set box [[lindex $iterms 0] getBBox]
  dict set slice_side $name [expr { [ord::dbu_to_microns [$box yMin]] > $spine_middle ? "upper" : "lower" }]
}

# Order the spine ports: the upper slices' scan ports, AHB, clocks and
# resets, test, the spine's scan ports, and the lower slices' scan ports.
# Each slice's chains then take the shortest way from the port, which the
# core clock allows only just for the far column.
proc port_rank { sides name } {
  if { [dict exists $sides $name] } {
    return [expr { [dict get $sides $name] eq "upper" ? -1 : 7 }]
  }
  foreach {pattern rank} {ahb_* 0 clk_ahb 1 rst_ahb_n 1 clk_core 2 rst_core_n 2 test_mode 3 scan_en 3 scan_in* 4 scan_out* 5} {
    if { [string match $pattern $name] } {
      return $rank
    }
  }
  return 6
}
proc by_rank { sides a b } {
  return [expr { [port_rank $sides $a] - [port_rank $sides $b] }]
}
set spine_ports [lsort -command [list by_rank $slice_side] [lsort -dictionary $spine_ports]]
puts "pins: [dict size $slice_side] scan ports of single slices at the ends of the spine's west edge"

# Spread them from the top of the spine's west end down
set top [expr { [lindex $floorplan_spine 3] - 2.0 }]
set bottom [expr { [lindex $floorplan_spine 1] + 2.0 }]
set steps [expr { int(($top - $bottom) / $track_pitch / [llength $spine_ports]) }]
if { $steps < 2 } {
  utl::error FLW 913 "[llength $spine_ports] ports do not fit the spine's west end."
}
set y [on_track $top]
foreach name $spine_ports {
  place_pin -pin_name $name -layer $pin_layer -location [list [edge_x west] $y] \
    -pin_size [list $pin_length $pin_width]
  set y [expr { $y - $steps * $track_pitch }]
}
puts "pins: [llength $spine_ports] ports at the spine's west end, every $steps tracks"
