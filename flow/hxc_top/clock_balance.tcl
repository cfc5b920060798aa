# Core clock balance after the tree

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_WIRE_LAYER)]} {
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
}
estimate_parasitics -placement

# Balance on arrivals without derating. The repair that follows reads the
# constraints again. The latest arrival is the slow corner's and the
# earliest the fast corner's.
unset_timing_derate

# The flow sources this file inside a procedure
global block tolerance trim_cells trim_allowance head_cells
source [file join [file dirname [file normalize [info script]]] clock_common.tcl]
set block [ord::get_db_block]
set tolerance $::env(CLOCK_BALANCE_TOLERANCE)
set trim_cells $::env(CLOCK_TRIM_CELLS)
set trim_allowance $::env(CLOCK_TRIM_ALLOWANCE)
set head_cells [concat $::env(CLOCK_BRANCH_CELL) $::env(CLOCK_HEAD_CELLS)]

# Put a clock buffer before a load pin, beside it, and keep its net from
# repair, and on a trunk net the trunk's rule
proc insert_before {iterm name} {
  set net [$iterm getNet]
  set load [$iterm getInst]
  set kept [$net isDoNotTouch]
  set load_kept [$load isDoNotTouch]
  $net setDoNotTouch 0
  $load setDoNotTouch 0
  lassign [$load getLocation] x y
  set cell [insert_buffer -buffer_cell [lindex $::trim_cells 0] -load_pins [list [sta_pin $iterm]] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name -net_name $name]
  $net setDoNotTouch $kept
  $load setDoNotTouch $load_kept
  set inst [sta::sta_to_db_inst $cell]
  foreach out [$inst getITerms] {
    if {[$out isOutputSignal]} {
      [$out getNet] setDoNotTouch 1
      if {$kept} {
        assign_ndr -ndr clock_trunk -net [[$out getNet] getName]
      }
    }
  }
  estimate_parasitics -placement
  return $cell
}

# Add clock buffers before a load pin until measure, a script that returns
# the arrival that counts, comes within the tolerance of the target, each of
# the size that brings it nearest, and at least the number asked for. A
# buffer that leaves the measure later than the target by more than the
# tolerance, or one beyond that number that overshoots by more than the gap
# that it closes, is taken out again.
proc grow {iterm name target measure limit {least 0}} {
  set added 0
  for {set step 0} {$step < $limit} {incr step} {
    set before [eval $measure]
    if {$step >= $least && $before >= $target - $::tolerance} {
      break
    }
    set cell [insert_before $iterm ${name}_$step]
    set best ""
    set best_gap ""
    foreach master $::trim_cells {
      replace_cell $cell $master
      set gap [expr {[eval $measure] - $target}]
      if {$best eq "" || abs($gap) < abs($best_gap)} {
        set best $master
        set best_gap $gap
      }
    }
    if {($step >= $least && abs($best_gap) >= abs($before - $target)) || $best_gap > $::tolerance} {
      remove_buffers [list $cell]
      estimate_parasitics -placement
      break
    }
    replace_cell $cell $best
    [sta::sta_to_db_inst $cell] setDoNotTouch 1
    puts [format "clock_balance: %s %s, %.1f ps to %.1f ps against %.1f ps" $name $best $before [eval $measure] $target]
    incr added
    set iterm [lindex [lmap pin [get_pins -of_objects $cell -filter "direction == input"] { sta::sta_to_db_pin $pin }] 0]
  }
  return $added
}

# Trim the leaves: each slice whose port registers stand more than the
# tolerance before the latest slice's gets up to two buffers ahead of its
# leaf, which its stations share
read_slice_clock clock_balance slow
set slices [slice_pins]
set latest [tcl::mathfunc::max {*}[register_arrivals $slices]]
puts "clock_balance: slice pins at [join [lmap a [pin_arrivals $slices] { format %.1f $a }] {, }] ps"
set trims 0
dict for {k pin} $slices {
  set leaf [[$block findInst clock_leaf_$k] findITerm A]
  incr trims [grow $leaf clock_leaf_trim_$k $latest "port_registers $pin" 2]
}
puts "clock_balance: $trims leaf trims, slice pins at [join [lmap a [pin_arrivals $slices] { format %.1f $a }] {, }] ps"
set targets {}
dict for {k target} [slice_targets $slices clock_balance slow] {
  dict set targets $k [lindex $target 0]
}

# Balance a branch: its delay line grows from the head's input until the
# latest group comes within a trim's delay of the target, then every group
# gets a trim of its own, at least one cell, so that the balance on the
# routed wires has a cell to size in each. The delay line leaves each gate's
# input slew as it was, so it is judged by each group's offset from its root;
# a trim sharpens the slew into its gate, which makes the gate faster, so it
# is judged by its registers' mean.
proc balance {name gates target} {
  set groups [branch_groups $name $gates]
  set head [[$::block findInst $name] findITerm A]
  set line [grow $head ${name}_delay [expr {$target - $::trim_allowance}] [list latest_group $groups] 12]

  # A branch whose latest group is already later than that gets the head of
  # the size that brings it nearest
  if {$line == 0 && [latest_mean $groups] > $target - $::trim_allowance + $::tolerance} {
    set cell [sta::db_to_sta_inst [$head getInst]]
    set best [get_property $cell ref_name]
    set best_gap [expr {[latest_mean $groups] - $target + $::trim_allowance}]
    foreach master $::head_cells {
      replace_cell $cell $master
      set gap [expr {[latest_mean $groups] - $target + $::trim_allowance}]
      if {abs($gap) < abs($best_gap)} {
        set best $master
        set best_gap $gap
      }
    }
    replace_cell $cell $best
    puts [format "clock_balance: %s head %s, latest group %+.1f ps from the delay line's aim" $name $best $best_gap]
  }
  set trims 0
  set index 0
  foreach group $groups {
    lassign $group root pins offset
    incr trims [grow $root ${name}_trim_$index $target [list group_mean $pins] 4 1]
    incr index
  }
  foreach group $groups {
    lassign $group root pins offset
    set slow_mean [group_mean $pins]
    set fast_mean [mean [lmap pin $pins { fast $pin }]]
    puts [format "clock_balance: %s group %s, %d registers at %.1f ps SS (target %.1f), %.1f ps FF" $name \
      [[$root getInst] getName] [llength $pins] $slow_mean $target $fast_mean]
  }
  puts "clock_balance: $name, $line delay line cells, $trims trims"
}

# Station branches against their own slice, the spine against the mean
set gates [branch_gates]
dict for {k target} $targets {
  balance clock_station_$k [expr {[dict exists $gates $k] ? [dict get $gates $k] : {}}] $target
}
balance clock_spine [dict get $gates spine] [mean [dict values $targets]]
dict for {k pin} $slices {
  puts [format "clock_balance: slice %d pin %.1f ps SS, %.1f ps FF" $k [slow $pin] [fast $pin]]
}

source [file join [file dirname [file normalize [info script]]] .. common cts_repair.tcl]
