# Core clock balance on the routed wires

# The balance after the tree reads estimated clock wires, and the tree's long
# wires came out faster once routed: an outer slice's leaf wire by about 20
# ps. Here the routed arrivals are read again at SS and FF, and the cells of
# each chain (pin driver, leaf and its trims, delay line and head, each
# group's trims, or the ungated registers' root) take, one after the other
# from the load back, the size and threshold that brings the registers
# nearest their SS target, and their FF target where FF is further off than
# its allowance, until within the tolerance. A station branch falls further
# from SS to FF than the slice's tree (about 0.50 of its SS delay against
# 0.565): held to both corners alike, every station landed 8 to 12 ps late
# at SS. Cells keep their places, and the legalizing
# and incremental route that follow mend their neighbours and pins.
global block tolerance fast_allowance trim_cells head_cells slice_insertion slice_tree_path
source [file join [file dirname [file normalize [info script]]] clock_common.tcl]
set block [ord::get_db_block]
unset_timing_derate

# Return the cells ahead of a pin that match a pattern, nearest first
proc chain {iterm pattern} {
  set cells {}
  while {1} {
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal] && [string match $pattern [[$other getInst] getName]]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return $cells
    }
    lappend cells $driver
    set iterm [$driver findITerm A]
  }
}

# Signed gap from the targets: the slow corner's, or the fast corner's less
# its allowance where that is larger
proc gap {values targets} {
  lassign $values slow fast
  lassign $targets slow_target fast_target
  set worst [expr {$slow - $slow_target}]
  set fast_gap [expr {$fast - $fast_target}]
  if {abs($fast_gap) - $::fast_allowance > abs($worst)} {
    set worst [expr {$fast_gap > 0 ? $fast_gap - $::fast_allowance : $fast_gap + $::fast_allowance}]
  }
  return $worst
}

# Give a cell the master among the candidates that brings measure nearest
# the targets, and return the gap left. A cell kept from repair is freed
# meanwhile.
proc resize {inst masters targets measure} {
  set cell [sta::db_to_sta_inst $inst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set best [[$inst getMaster] getName]
  set best_gap [gap [eval $measure] $targets]
  set before $best_gap
  foreach master $masters {
    replace_cell $cell $master
    set trial [gap [eval $measure] $targets]
    if {abs($trial) < abs($best_gap)} {
      set best $master
      set best_gap $trial
    }
  }
  replace_cell $cell $best
  $inst setDoNotTouch $kept
  puts [format "clock_rebalance: %s %s, %+.1f ps to %+.1f ps from the target" [$inst getName] $best $before $best_gap]
  return $best_gap
}

# Size the cells of a chain in turn, each from its own list of masters,
# until measure is within the tolerance of the targets
proc resize_chain {cells targets measure} {
  foreach {inst masters} $cells {
    if {abs([gap [eval $measure] $targets]) <= $::tolerance} {
      return
    }
    resize $inst $masters $targets $measure
  }
}

# Pair each cell of a chain with a list of masters
proc with {masters cells} {
  set pairs {}
  foreach inst $cells {
    lappend pairs $inst $masters
  }
  return $pairs
}

# Measures at both corners
proc both_registers {pin} {
  list [port_registers $pin slow] [port_registers $pin fast]
}
proc both_group {pins} {
  list [group_mean $pins slow] [group_mean $pins fast]
}
proc both_branch {groups} {
  set slow_means {}
  set fast_means {}
  foreach group $groups {
    lappend slow_means [group_mean [lindex $group 1] slow]
    lappend fast_means [group_mean [lindex $group 1] fast]
  }
  list [mean $slow_means] [mean $fast_means]
}
proc median {values} {
  lindex [lsort -real $values] [expr {[llength $values] / 2}]
}

set tolerance $::env(CLOCK_BALANCE_TOLERANCE)
set fast_allowance $::env(CLOCK_FAST_ALLOWANCE)
set trim_cells [concat $::env(CLOCK_TRIM_CELLS) $::env(CLOCK_ROUTED_CELLS)]
set head_cells [concat $::env(CLOCK_BRANCH_CELL) $::env(CLOCK_HEAD_CELLS)]
set corners {slow fast}

# Pin drivers, leaves and their trims to the median of the slices' port
# register arrivals. The pin drivers and leaves keep to strong cells, so
# that their pins' slew stays sharp, and the trims take the rest.
read_slice_clock clock_rebalance $corners
set slices [slice_pins]
puts "clock_rebalance: slice pins at [join [lmap a [pin_arrivals $slices] { format %.1f $a }] {, }] ps"
set aim [list [median [register_arrivals $slices slow]] [median [register_arrivals $slices fast]]]
dict for {k pin} $slices {
  set leaf [$block findInst clock_leaf_$k]
  set cells [with $head_cells [list [$block findInst clock_pin_$k] $leaf]]
  lappend cells {*}[with $trim_cells [chain [$leaf findITerm A] clock_leaf_trim_${k}_*]]
  resize_chain $cells $aim "both_registers $pin"
}
puts "clock_rebalance: slice pins at [join [lmap a [pin_arrivals $slices] { format %.1f $a }] {, }] ps"
set targets [slice_targets $slices clock_rebalance $corners]

# Each branch's groups on the mean to the targets by its delay line and
# head, then each group by its own trims or root buffer
proc rebalance {name gates targets} {
  set groups [branch_groups $name $gates]
  set head [$::block findInst $name]
  resize_chain [concat [with $::trim_cells [chain [$head findITerm A] ${name}_delay_*]] [with $::head_cells [list $head]]] \
    $targets [list both_branch $groups]
  set index 0
  foreach group $groups {
    lassign $group root pins
    set cells [with $::trim_cells [chain $root ${name}_trim_${index}_*]]
    if {[string match ${name}_registers [[$root getInst] getName]]} {
      lappend cells [$root getInst] $::head_cells
    }
    resize_chain $cells $targets [list both_group $pins]
    lassign [both_group $pins] slow_mean fast_mean
    puts [format "clock_rebalance: %s group %s, %d registers at %.1f ps SS (target %.1f), %.1f ps FF (target %.1f)" \
      $name [[$root getInst] getName] [llength $pins] $slow_mean [lindex $targets 0] $fast_mean [lindex $targets 1]]
    incr index
  }
}

set gates [branch_gates]
dict for {k target} $targets {
  rebalance clock_station_$k [expr {[dict exists $gates $k] ? [dict get $gates $k] : {}}] $target
}
set spine_target [list [mean [lmap {k t} $targets { lindex $t 0 }]] [mean [lmap {k t} $targets { lindex $t 1 }]]]
rebalance clock_spine [dict get $gates spine] $spine_target
dict for {k pin} $slices {
  puts [format "clock_rebalance: slice %d pin %.1f ps SS, %.1f ps FF" $k [slow $pin] [fast $pin]]
}
