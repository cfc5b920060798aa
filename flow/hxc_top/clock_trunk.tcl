# Core clock trunk and branches

# The flow sources this file inside a procedure
global block db dbu taken rows branch_cell tree_nets
source [file join $::env(FLOW_COMMON_DIR) output_buffers.tcl]
source $::env(TOP_FLOORPLAN_TCL)
source [file join [file dirname [info script]] rows.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set taken [fixed_spans $block]
set rows [$block getRows]

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

proc master {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 941 "clock_trunk: no cell $name"
  }
  return $master
}

# Place a new cell as near {x y} (um) as the rows allow, with the status
# given
proc place_near {inst x y status} {
  set width [[$inst getMaster] getWidth]
  set near {}
  foreach row $::rows {
    set box [$row getBBox]
    if {[$box xMin] <= [um $x] && [$box xMax] >= [um $x]} {
      lappend near [list $row [expr {abs([$box yMin] - [um $y])}]]
    }
  }
  set near [lmap pair [lsort -integer -index 1 $near] { lindex $pair 0 }]
  set place [pack_cell [lrange $near 0 5] [expr {[um $x] - $width / 2}] $width [um 2.0] ::taken]
  if {$place eq {}} {
    utl::error FLW 942 "clock_trunk: no room for [$inst getName] near $x $y"
  }
  lassign $place row px
  $inst setOrient [$row getOrient]
  $inst setLocation $px [[$row getBBox] yMin]
  $inst setPlacementStatus $status
}

# Make a buffer that drives a new net named after it. The trunk's cells
# are fixed, and the leaves and a branch's head and root buffer stay
# movable, since the balance on the routed wires may size them again. A
# net must not take its cell's own name, which a netlist cannot hold.
proc buffer {name cell x y {status FIRM}} {
  set inst [odb::dbInst_create $::block [master $cell] $name]
  set net [odb::dbNet_create $::block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  place_near $inst $x $y $status
  return $inst
}

# Connect a buffer's input to the net of the named buffer
proc drive {name inst} {
  [$inst findITerm A] connect [$::block findNet ${name}_net]
}

# Find the clock port, the slices and their clock pins
set port [$block findBTerm clk_core]
set clock_net [$port getNet]
lassign [$port getFirstPinLocation] found port_x port_y
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" && [regexp {g_slice\\?\[(\d+)\\?\]} [$inst getName] -> k]} {
    set pin [$inst findITerm $::env(SLICE_CLOCK_PIN)]
    set box [$pin getBBox]
    dict set slices $k [dict create inst $inst pin $pin \
      x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
}

# Trunk points from the floorplan: the die's centre line, the spine's centre
# line and station bands, and each column's pin line
lassign $floorplan_die die_x0 die_y0 die_x1 die_y1
lassign $floorplan_spine spine_x0 spine_y0 spine_x1 spine_y1
set centre_x [expr {($die_x0 + $die_x1) / 2.0}]
set centre_y [expr {($spine_y0 + $spine_y1) / 2.0}]
set band_y [dict create upper [expr {$spine_y1 - $::env(STATION_BAND) / 2.0}] \
  lower [expr {$spine_y0 + $::env(STATION_BAND) / 2.0}]]
set pin_x {}
dict for {k slice} $slices {
  set column [expr {[dict get $slice x] < $centre_x ? "west" : "east"}]
  set side [expr {[dict get $slice y] > $centre_y ? "upper" : "lower"}]
  dict set slices $k column $column
  dict set slices $k side $side
  dict lappend pin_x $column [dict get $slice x]
}
dict for {column xs} $pin_x {
  dict set pin_x $column [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
}

# Sort the clock's loads by the branch that takes them: each slice's clock
# pin, each slice's stations (clock gates and ungated registers, with the
# reset's last register before the slice) and the spine
set branches {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set name [$inst getName]
  set gate [string match ICG* [[$inst getMaster] getName]]
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    regexp {g_slice\\?\[(\d+)\\?\]} $name -> k
    dict set branches slice_$k $iterm
  } elseif {[regexp {^g_slice\\?\[(\d+)\\?\]\.u_stations} $name -> k]
            || [regexp $::env(CLOCK_RESET_STATIONS) $name -> k]} {
    dict lappend branches [expr {$gate ? "station_gates_$k" : "station_registers_$k"}] $iterm
  } else {
    dict lappend branches [expr {$gate ? "spine_gates" : "spine_registers"}] $iterm
  }
}

proc middle {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

proc move {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# Build the trunk: root at the port, repeater halfway to the die's centre,
# one centre cell for each column, one column cell for each side of the
# spine, a leaf for each slice in the station band below its pin, and a
# driver for each slice's pin beside it
set trunk_cell $::env(CLOCK_TRUNK_CELL)
set root_x [expr {$port_x / double($dbu) + [lindex $floorplan_strip_west 2] / 2.0}]
set root [buffer clock_trunk_root $trunk_cell $root_x [expr {$port_y / double($dbu)}]]
[$root findITerm A] connect $clock_net
set repeater [buffer clock_trunk_centre $trunk_cell [expr {($root_x + $centre_x) / 2.0}] $centre_y]
drive clock_trunk_root $repeater
set trunk_nets [list clock_trunk_root clock_trunk_centre]
foreach column {west east} {
  set cell [buffer clock_trunk_$column $trunk_cell $centre_x $centre_y]
  drive clock_trunk_centre $cell
  lappend trunk_nets clock_trunk_$column
  foreach side {upper lower} {
    set cell [buffer clock_trunk_${column}_$side $trunk_cell [dict get $pin_x $column] $centre_y]
    drive clock_trunk_$column $cell
    lappend trunk_nets clock_trunk_${column}_$side
  }
}
set leaves {}
dict for {k slice} $slices {
  set column [dict get $slice column]
  set side [dict get $slice side]
  set leaf [buffer clock_leaf_$k $::env(CLOCK_LEAF_CELL) [dict get $pin_x $column] [dict get $band_y $side] PLACED]
  drive clock_trunk_${column}_$side $leaf
  lappend trunk_nets clock_leaf_$k
  lappend leaves $leaf

  # A pin driver beside the slice's clock pin, on the row channel for an
  # outer slice, so that the pin's slew stays sharp at both corners
  set pin_buffer [buffer clock_pin_$k $::env(CLOCK_PIN_CELL) [dict get $slice x] [dict get $slice y] PLACED]
  drive clock_leaf_$k $pin_buffer
  move [list [dict get $branches slice_$k]] [$block findNet clock_pin_${k}_net]
  lappend trunk_nets clock_pin_$k
}

# Branches: a head at each tap, which the balance after the tree turns into
# a delay line, driving the branch's clock gates and a root buffer at the
# middle of its ungated registers. A station head drives its four gates
# itself, since a tree under it put the data station's registers 20 ps past
# their target before any delay line. The spine's eighteen gates get a tree.
set branch_cell $::env(CLOCK_BRANCH_CELL)
set tree_nets {}
proc branch {name tap x y gates registers tree} {
  set head [buffer $name $::branch_cell $x $y PLACED]
  drive $tap $head
  set net [$::block findNet ${name}_net]
  move $gates $net
  lassign [middle $registers] rx ry
  set root [buffer ${name}_registers $::branch_cell $rx $ry PLACED]
  drive $name $root
  move $registers [$::block findNet ${name}_registers_net]
  lappend ::tree_nets ${name}_registers_net
  if {$tree} {
    lappend ::tree_nets ${name}_net
  }
  return $head
}
set heads {}
dict for {k slice} $slices {
  set gates [expr {[dict exists $branches station_gates_$k] ? [dict get $branches station_gates_$k] : {}}]
  lappend heads [branch clock_station_$k clock_leaf_$k [dict get $pin_x [dict get $slice column]] \
    [dict get $band_y [dict get $slice side]] $gates [dict get $branches station_registers_$k] 0]
}
lappend heads [branch clock_spine clock_trunk_centre $centre_x $centre_y \
  [dict get $branches spine_gates] [dict get $branches spine_registers] 1]

# Check that nothing is left on the port's net but the root
set left [llength [$clock_net getITerms]]
if {$left != 1} {
  utl::error FLW 943 "clock_trunk: $left loads on [$clock_net getName], expected the root alone"
}

# Route the trunk at twice the width and spacing, and keep it from repair
create_ndr -name clock_trunk -width {M4:M7 *2} -spacing {M4:M7 *2}
foreach name $trunk_nets {
  assign_ndr -ndr clock_trunk -net ${name}_net
  [$block findNet ${name}_net] setDoNotTouch 1
}
foreach name $trunk_nets {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setDoNotTouch 1
  }
}

# Let the tree builder build under the branches' gates and root buffers and
# on clk_ahb, and leave the trunk as it is
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend tree_nets [$gated getName]
    }
  }
}
foreach name $::env(CLOCK_OTHER_ROOTS) {
  lappend tree_nets [[[$block findBTerm $name] getNet] getName]
}
set ::env(CTS_ARGS) "[expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : {-sink_clustering_enable -repair_clock_nets}}] -clk_nets {$tree_nets}"
puts "clock_trunk: [llength $trunk_nets] trunk nets, [llength $heads] branches, [llength $tree_nets] nets for the tree builder"
dict for {k slice} $slices {
  puts [format "clock_trunk: slice %d %s %s, pin at %.3f %.3f, %d station gates, %d station registers" $k \
    [dict get $slice column] [dict get $slice side] [dict get $slice x] [dict get $slice y] \
    [llength [expr {[dict exists $branches station_gates_$k] ? [dict get $branches station_gates_$k] : {}}]] \
    [llength [dict get $branches station_registers_$k]]]
}
puts "clock_trunk: spine, [llength [dict get $branches spine_gates]] gates, [llength [dict get $branches spine_registers]] registers"
