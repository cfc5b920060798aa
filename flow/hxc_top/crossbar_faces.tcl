# Crossbar face demand at global route

source $::env(TOP_FLOORPLAN_TCL)
read_db $::env(ODB)

# Route the placed top on its own signal layers
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -verbose -congestion_report_file $::env(CONGESTION_REPORT)

# Take the faces where the crossbar's cells start and end, leaving out the
# outer twentieth on each side, which repairs scatter
set block [ord::get_db_block]
set xs {}
foreach inst [$block getInsts] {
  if { [string match u_crossbar* [$inst getName]] } {
    lappend xs [lindex [$inst getLocation] 0]
  }
}
set xs [lsort -integer $xs]
set count [llength $xs]
if { $count == 0 } {
  utl::error FLW 931 "No crossbar cells (u_crossbar) in the design."
}
set faces [list west [lindex $xs [expr { $count / 20 }]] east [lindex $xs [expr { $count - 1 - $count / 20 }]]]

# Count the nets whose horizontal guides cross each face inside the spine,
# against the tracks across the spine's height that no supply strap covers
set spine_y0 [ord::microns_to_dbu [lindex $floorplan_spine 1]]
set spine_y1 [ord::microns_to_dbu [lindex $floorplan_spine 3]]
proc free_tracks { block layer_name x y0 y1 } {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set straps {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if { ![$box isVia] && [$box getTechLayer] eq $layer && [$box xMin] <= $x && [$box xMax] > $x } {
          lappend straps [list [expr { [$box yMin] - [$layer getSpacing] }] [expr { [$box yMax] + [$layer getSpacing] }]]
        }
      }
    }
  }
  set free 0
  foreach y [[$block findTrackGrid $layer] getGridY] {
    if { $y < $y0 || $y > $y1 } {
      continue
    }
    set covered 0
    foreach strap $straps {
      if { $y >= [lindex $strap 0] && $y <= [lindex $strap 1] } {
        set covered 1
        break
      }
    }
    incr free [expr { !$covered }]
  }
  return $free
}

foreach {face x} $faces {
  set nets 0
  set guides {}
  foreach net [$block getNets] {
    if { [$net getSigType] ne "SIGNAL" } {
      continue
    }
    set crossing 0
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set layer_name [[$guide getLayer] getName]
      if { $layer_name in {M2 M4 M6} && [$box xMin] <= $x && [$box xMax] > $x &&
           [$box yMax] > $spine_y0 && [$box yMin] < $spine_y1 } {
        dict incr guides $layer_name
        set crossing 1
      }
    }
    incr nets $crossing
  }
  puts [format "crossbar_faces: %s face at x = %.1f um: %d nets cross it" $face [ord::dbu_to_microns $x] $nets]
  foreach layer_name {M2 M4 M6} {
    set used [expr { [dict exists $guides $layer_name] ? [dict get $guides $layer_name] : 0 }]
    set free [free_tracks $block $layer_name $x $spine_y0 $spine_y1]
    puts [format "crossbar_faces:   %s %5d routes on %5d free tracks (%.0f%%)" $layer_name $used $free \
      [expr { 100.0 * $used / $free }]]
  }
}
