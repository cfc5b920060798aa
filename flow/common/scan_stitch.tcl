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

# Collect the scan flops with their places
set flops {}
foreach inst [$block getInsts] {
  if {[string match "${scan}*" [[$inst getMaster] getName]]} {
    lappend flops [list {*}[::scan_centre $inst] $inst]
  }
}
set count [llength $flops]
set length [expr {($count + $chains - 1) / $chains}]
if {$length > $::env(SCAN_MAX_LENGTH)} {
  error "scan_stitch: $count flops need chains of $length, over $::env(SCAN_MAX_LENGTH)"
}

# Cut the flops into upright strips west to east, one a chain, and order
# each strip as a serpentine over an even number of columns, so that a chain
# starts and ends at the strip's south end near the scan pins
set flops [lsort -integer -index 0 $flops]
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set strip [lrange $flops $first $last]
  set low [lindex $strip 0 0]
  set high [lindex $strip end 0]
  set columns [expr {2 * max(1, round(($high - $low) / double(16 * $dbu)))}]
  set width [expr {max(1, ($high - $low + 1)) / double($columns)}]
  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    set members {}
    foreach flop $strip {
      if {min($columns - 1, int(([lindex $flop 0] - $low) / $width)) == $column} {
        lappend members $flop
      }
    }
    set members [lsort -integer -index 1 $members]
    if {$column % 2} {
      set members [lreverse $members]
    }
    lappend order {*}$members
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
  foreach flop $order {
    set inst [lindex $flop 2]
    [$inst findITerm SI] disconnect
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    if {[$output getNet] == "NULL"} {
      $output connect [odb::dbNet_create $block "scan_chain_${chain}_[$inst getName]"]
    }
    set net [$output getNet]
  }
  set out_port [$block findBTerm "$::env(SCAN_OUT)\[$chain\]"]
  set old [$out_port getNet]
  if {$old != "NULL"} {
    $out_port disconnect
    ::scan_remove_unloaded $old
  }
  $out_port connect $net
  lappend lengths [llength $order]
}
puts "scan_stitch: $count flops in $chains chains of $lengths"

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
    set name "scan_enable_${level}_${index}"
    set inst [odb::dbInst_create $block $buffer $name]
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
