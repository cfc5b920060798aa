# Scan chains and scan enable tree, by location

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
lassign $::env(SCAN_SWAP) plain scan
set chains $::env(SCAN_CHAINS)

proc ::scan_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Return the net on a port, made if the port has none
proc ::scan_port_net {block name} {
  set port [$block findBTerm $name]
  if {$port == "NULL"} {
    error "scan_stitch: no port $name"
  }
  if {[$port getNet] == "NULL"} {
    $port connect [odb::dbNet_create $block $name]
  }
  return [$port getNet]
}

proc ::scan_not_last {inst} {
  foreach pattern $::env(SCAN_NO_LAST) {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      return 1
    }
  }
  return 0
}

# Remove a net that nothing reads, and the cells that drove only it
proc ::scan_remove_unloaded {net} {
  if {[llength [$net getBTerms]] || [lsearch -exact [lmap iterm [$net getITerms] {$iterm isInputSignal}] 1] >= 0} {
    return
  }
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    set inputs {}
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] != "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    puts "scan_stitch: removed [$driver getName], which drove only a scan output"
    odb::dbInst_destroy $driver
    foreach input $inputs {
      ::scan_remove_unloaded $input
    }
  }
  odb::dbNet_destroy $net
}

# Collect the scan flops with their places and clock domains. The chains
# follow the placement, so every flop must be placed by now.
set domains [dict create]
set unplaced 0
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match "${scan}*" [$master getName]]} {
    continue
  }
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    incr unplaced
  }
  set clock_pin ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isClocked]} {
      set clock_pin [[$iterm getMTerm] getName]
    }
  }
  if {$clock_pin == ""} {
    error "scan_stitch: [$inst getName] has no clock pin"
  }
  set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == $clock_pin"]
  set clocks [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]]
  if {[llength $clocks] != 1} {
    error "scan_stitch: [$inst getName] is clocked by {$clocks}, not by one clock"
  }
  dict lappend domains [lindex $clocks 0] [list {*}[::scan_centre $inst] $inst]
  incr count
}
if {$unplaced} {
  error "scan_stitch: $unplaced scan flops are not placed yet"
}

# Give each clock domain chains in proportion to its flops, at least one,
# and none longer than the limit
set limit $::env(SCAN_MAX_LENGTH)
set shares [dict create]
dict for {clock flops} $domains {
  dict set shares $clock [expr {max(1, ([llength $flops] + $limit - 1) / $limit)}]
}
while {[tcl::mathop::+ {*}[dict values $shares]] < $chains} {
  set longest ""
  dict for {clock share} $shares {
    set length [expr {[llength [dict get $domains $clock]] / double($share)}]
    if {$longest == "" || $length > $longest_length} {
      set longest $clock
      set longest_length $length
    }
  }
  dict incr shares $longest
}
if {[tcl::mathop::+ {*}[dict values $shares]] > $chains} {
  error "scan_stitch: the clock domains need [tcl::mathop::+ {*}[dict values $shares]] chains of at most\
    $limit flops, over $chains"
}

# Return the centre of a port's pin
proc ::scan_pin_centre {block name} {
  set box [[$block findBTerm $name] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Order a lane of flops away from the pins (or back towards them) in bins
# of distance, each bin swept across the lane in turn, so that a step
# between neighbours stays short
proc ::scan_lane {lane outward step} {
  set bins [dict create]
  foreach flop $lane {
    dict lappend bins [expr {int([lindex $flop 4] / $step)}] $flop
  }
  set order {}
  set sweep 0
  foreach bin [lsort -integer [dict keys $bins]] {
    set members [lsort -real -index 3 [dict get $bins $bin]]
    if {$sweep % 2} {
      set members [lreverse $members]
    }
    lappend order {*}$members
    incr sweep
  }
  if {!$outward} {
    set order [lreverse $order]
  }
  return $order
}

# Stitch each domain's chains as loops from its scan pins. The flops are
# cut into wedges around the pins, one a chain, and each chain runs out
# along one half of its wedge and back along the other. Where a wedge holds
# no flop near the pins, the long step to it would fall on the scan ports,
# whose paths have a port budget, so the flops nearest the pins are shared
# out first: each chain starts and ends on a few of them. The chains are
# numbered domain by domain, in the order of the clock names.
set first_chain 0
set lengths [dict create]
set step [expr {10 * $dbu}]
set head 4
foreach clock [lsort [dict keys $domains]] {
  set flops [dict get $domains $clock]
  set share [dict get $shares $clock]
  set indices {}
  set pin_x 0.0
  set pin_y 0.0
  for {set chain $first_chain} {$chain < $first_chain + $share} {incr chain} {
    lassign [::scan_pin_centre $block "$::env(SCAN_IN)\[$chain\]"] in_x in_y
    lassign [::scan_pin_centre $block "$::env(SCAN_OUT)\[$chain\]"] out_x out_y
    lappend indices [list $chain $in_x $in_y $out_x $out_y]
    set pin_x [expr {$pin_x + ($in_x + $out_x) / 2.0 / $share}]
    set pin_y [expr {$pin_y + ($in_y + $out_y) / 2.0 / $share}]
  }

  # Measure each flop's angle from the line between the pins and the
  # domain's centre, and its distance from the pins
  set centre_x [expr {[tcl::mathop::+ {*}[lmap flop $flops {lindex $flop 0}]] / double([llength $flops])}]
  set centre_y [expr {[tcl::mathop::+ {*}[lmap flop $flops {lindex $flop 1}]] / double([llength $flops])}]
  set axis [expr {atan2($centre_y - $pin_y, $centre_x - $pin_x)}]
  set ux [expr {cos($axis)}]
  set uy [expr {sin($axis)}]
  set flops [lmap flop $flops {
    lassign $flop x y inst
    set dx [expr {$x - $pin_x}]
    set dy [expr {$y - $pin_y}]
    list $x $y $inst [expr {atan2($ux * $dy - $uy * $dx, $ux * $dx + $uy * $dy)}] [expr {hypot($dx, $dy)}]
  }]

  # Split the flops nearest the pins from the rest, each part by angle
  set flops [lsort -real -index 4 $flops]
  set near_count [expr {min(2 * $head * $share, [llength $flops] / 2)}]
  set near [lsort -real -index 3 [lrange $flops 0 [expr {$near_count - 1}]]]
  set far [lsort -real -index 3 [lrange $flops $near_count end]]

  # Give the wedges to the chains in the order of their pins across the axis
  set indices [lsort -real -index 5 [lmap entry $indices {
    lassign $entry chain in_x in_y out_x out_y
    list {*}$entry [expr {$ux * (($in_y + $out_y) / 2.0 - $pin_y) - $uy * (($in_x + $out_x) / 2.0 - $pin_x)}]
  }]]
  for {set wedge 0} {$wedge < $share} {incr wedge} {
    lassign [lindex $indices $wedge] chain in_x in_y out_x out_y
    set lanes {}
    foreach part [list $near $far] {
      set total [llength $part]
      set members [lrange $part [expr {$wedge * $total / $share}] [expr {($wedge + 1) * $total / $share - 1}]]
      set half [expr {[llength $members] / 2}]
      lappend lanes [lrange $members 0 [expr {$half - 1}]] [lrange $members $half end]
    }
    lassign $lanes near_low near_high far_low far_high

    # Start on the side of the wedge that faces the scan input
    set in_side [expr {$ux * ($in_y - $pin_y) - $uy * ($in_x - $pin_x)}]
    set out_side [expr {$ux * ($out_y - $pin_y) - $uy * ($out_x - $pin_x)}]
    if {$in_side <= $out_side} {
      set order [concat [::scan_lane $near_low 1 $step] [::scan_lane $far_low 1 $step] \
        [::scan_lane $far_high 0 $step] [::scan_lane $near_high 0 $step]]
    } else {
      set order [concat [::scan_lane $near_high 1 $step] [::scan_lane $far_high 1 $step] \
        [::scan_lane $far_low 0 $step] [::scan_lane $near_low 0 $step]]
    }

    # Move a synchronizer's first stage from the chain's end to its start
    for {set tries 0} {$tries < [llength $order] && [::scan_not_last [lindex $order end 2]]} {incr tries} {
      set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
    }
    if {[::scan_not_last [lindex $order end 2]]} {
      error "scan_stitch: chain $chain can only end on a synchronizer"
    }

    # Connect scan_in, each flop's output to the next scan input, and the
    # last output to scan_out, taking that port off its tie cell
    set net [::scan_port_net $block "$::env(SCAN_IN)\[$chain\]"]
    set wire 0.0
    set previous [list $in_x $in_y]
    foreach flop $order {
      set inst [lindex $flop 2]
      [$inst findITerm SI] disconnect
      [$inst findITerm SI] connect $net
      set output [$inst findITerm QN]
      if {[$output getNet] == "NULL"} {
        $output connect [odb::dbNet_create $block "scan_chain_${chain}_[$inst getName]"]
      }
      set net [$output getNet]
      set wire [expr {$wire + abs([lindex $flop 0] - [lindex $previous 0]) + abs([lindex $flop 1] - [lindex $previous 1])}]
      set previous [lrange $flop 0 1]
    }
    set out_port [$block findBTerm "$::env(SCAN_OUT)\[$chain\]"]
    set old [$out_port getNet]
    if {$old != "NULL"} {
      $out_port disconnect
      ::scan_remove_unloaded $old
    }
    $out_port connect $net
    set wire [expr {$wire + abs($out_x - [lindex $previous 0]) + abs($out_y - [lindex $previous 1])}]
    set first [lindex $order 0]
    set last [lindex $order end]
    puts [format "scan_stitch: chain %2d %s, %4d flops, first %.1f um from its input, last %.1f um from its output,\
      %.0f um of wire" $chain $clock [llength $order] \
      [expr {(abs([lindex $first 0] - $in_x) + abs([lindex $first 1] - $in_y)) / double($dbu)}] \
      [expr {(abs([lindex $last 0] - $out_x) + abs([lindex $last 1] - $out_y)) / double($dbu)}] \
      [expr {$wire / $dbu}]]
    dict set lengths $chain [llength $order]
  }
  incr first_chain $share
}
puts "scan_stitch: $count flops in $chains chains of [lmap chain [lsort -integer [dict keys $lengths]] {dict get $lengths $chain}],\
  by clock domain\
  ([join [lmap clock [lsort [dict keys $shares]] {format "%s %d" $clock [dict get $shares $clock]}] {, }])"

# Take out the buffers and inverters that placement put on the scan enable,
# so that the tree below is built by location in one piece
proc ::scan_enable_cone {net parity} {
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set inst [$load getInst]
    set cell [get_lib_cells [[$inst getMaster] getName]]
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      lappend ::scan_repeaters $inst
      ::scan_enable_cone [[$inst getFirstOutput] getNet] [expr {$parity ^ [get_property $cell is_inverter]}]
    } elseif {$parity} {
      error "scan_stitch: [$inst getName] reads the scan enable inverted"
    } else {
      lappend ::scan_enable_loads $load
    }
  }
}

set root [::scan_port_net $block $::env(SCAN_ENABLE)]
set ::scan_repeaters {}
set ::scan_enable_loads {}
::scan_enable_cone $root 0
foreach load $::scan_enable_loads {
  $load disconnect
  $load connect $root
}
foreach inst $::scan_repeaters {
  set output [[$inst getFirstOutput] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
set removed [llength $::scan_repeaters]

# Buffer the scan enable as a tree: one buffer at the centre of each group
# of sinks, then groups of those buffers, up to one buffer at the port
set buffer [$db findMaster $::env(SCAN_ENABLE_BUFFER)]
set fanout $::env(SCAN_ENABLE_FANOUT)
set sinks {}
foreach iterm [$root getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sinks [list {*}[::scan_centre [$iterm getInst]] $iterm]
  }
}

# Split the sinks across the longer side, in proportion to the groups that
# each part needs, until every group fits one buffer
proc ::scan_groups {sinks fanout} {
  set groups [expr {([llength $sinks] + $fanout - 1) / $fanout}]
  if {$groups <= 1} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= \
    ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set sorted [lsort -integer -index $axis $sinks]
  set cut [expr {round([llength $sorted] * ($groups / 2) / double($groups))}]
  concat [::scan_groups [lrange $sorted 0 [expr {$cut - 1}]] $fanout] \
    [::scan_groups [lrange $sorted $cut end] $fanout]
}

set level 0
set buffers 0
while {[llength $sinks] > 1} {
  set next {}
  set index 0
  foreach group [::scan_groups $sinks $fanout] {
    # Give buffer and net names of their own, since a netlist can't hold a
    # cell and a wire of one name
    set name "scan_enable_${level}_${index}"
    set inst [odb::dbInst_create $block $buffer "${name}_buffer"]
    set net [odb::dbNet_create $block $name]
    [$inst getFirstOutput] connect $net
    set x [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 0}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    foreach sink $group {
      [lindex $sink 2] disconnect
      [lindex $sink 2] connect $net
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $root
        lappend next [list $x $y $iterm]
      }
    }
    incr index
    incr buffers
  }
  set sinks $next
  incr level
}
puts "scan_stitch: scan enable tree of $buffers buffers in $level levels, at most $fanout loads each,\
  in place of $removed buffers from placement"

# Join the new buffers to the supplies
global_connect
