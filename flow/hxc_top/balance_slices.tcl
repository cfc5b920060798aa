# Balance the slices' clock pins among themselves, then repair timing on the tree
#
# The tree builder balances each slice's clock pin against the spine's
# registers by the insertion delay of the slice's timing view, but not the
# slices against each other: on one built tree their pins arrived 34 ps apart
# at SS. A slice's line ports count from the spine's mean register, so an
# early slice misses setup on ing_valid and a late one hold. Each slice pin
# that the tree brings more than SLICE_CLOCK_TOLERANCE ps before the slices'
# median gets a weaker driver on its own leaf net, or delay cells after it,
# chosen to bring it nearest the median; one as far after the median may get a
# stronger driver.

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_WIRE_LAYER)]} {
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
}
estimate_parasitics -placement

set ::slice_clock_cells $::env(SLICE_CLOCK_CELLS)
set ::slice_clock_tolerance [expr { $::env(SLICE_CLOCK_TOLERANCE) }]

proc slice_clock_pins {} {
  set pins {}
  foreach cell [get_cells -filter "ref_name == $::env(SLICE_MACRO)"] {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] eq $::env(SLICE_CLOCK_PIN)} {
        lappend pins $pin
      }
    }
  }
  if {[llength $pins] == 0} {
    utl::error FLW 931 "balance_slices: no clock pin of $::env(SLICE_MACRO)"
  }
  return $pins
}

# Latest arrival of the rising clock edge at a pin over the corners, in ps
proc slice_clock_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc median {values} {
  set sorted [lsort -real $values]
  set n [llength $sorted]
  if {$n % 2} {
    return [lindex $sorted [expr { $n / 2 }]]
  }
  return [expr { ([lindex $sorted [expr { $n / 2 - 1 }]] + [lindex $sorted [expr { $n / 2 }]]) / 2.0 }]
}

set pins [slice_clock_pins]
set before [lmap pin $pins { slice_clock_arrival $pin }]
set target [median $before]
puts "balance_slices: clock pins at [join [lmap a $before { format %.1f $a }] {, }] ps, median [format %.1f $target] ps"

set added 0
set resized 0
foreach pin $pins {
  set name [get_full_name $pin]
  # First the pin's own driver, where it drives this pin alone: the one of
  # its kind and threshold voltage that brings the pin nearest the median
  set arrival [slice_clock_arrival $pin]
  set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
  set driver_cell [get_cells -of_objects $driver]
  set master [get_property $driver_cell ref_name]
  if {abs($arrival - $target) > $::slice_clock_tolerance
      && [llength [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]] == 1
      && [regexp {^([A-Z]+)x[0-9]+[a-z]*(_ASAP7_75t_[LRS]+L?)$} $master -> family vt]} {
    set best $master
    set best_gap [expr { $arrival - $target }]
    foreach lib_cell [get_lib_cells "*/${family}x*${vt}"] {
      set other [get_property $lib_cell name]
      if {![regexp "^${family}x\[0-9\]+\[a-z\]*${vt}\$" $other]} {
        continue
      }
      replace_cell $driver_cell $other
      estimate_parasitics -placement
      set gap [expr { [slice_clock_arrival $pin] - $target }]
      if {abs($gap) < abs($best_gap)} {
        set best $other
        set best_gap $gap
      }
    }
    replace_cell $driver_cell $best
    estimate_parasitics -placement
    if {$best ne $master} {
      incr resized
      puts "balance_slices: $name [format %.1f $arrival] ps, driver $master made $best, now [format %.1f [slice_clock_arrival $pin]] ps"
    }
  }
  for {set step 0} {$step < 3} {incr step} {
    set arrival [slice_clock_arrival $pin]
    if {$arrival >= $target - $::slice_clock_tolerance} {
      break
    }
    # A delay cell on the pin's own net, beside the pin's driver
    set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    set driver_inst [sta::sta_to_db_inst [$driver instance]]
    lassign [$driver_inst getLocation] x y
    set cell [insert_buffer -buffer_cell [lindex $::slice_clock_cells 0] -load_pins [list $pin] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name slice_clock_delay -net_name slice_clock_delay]
    incr added
    # Keep the cell that brings the pin nearest the median, or none where
    # even the fastest passes it by more than the pin was short of it
    set best ""
    set best_gap [expr { $arrival - $target }]
    foreach master $::slice_clock_cells {
      replace_cell $cell $master
      estimate_parasitics -placement
      set gap [expr { [slice_clock_arrival $pin] - $target }]
      if {abs($gap) < abs($best_gap)} {
        set best $master
        set best_gap $gap
      }
    }
    if {$best eq ""} {
      remove_buffers [list $cell]
      incr added -1
      estimate_parasitics -placement
      puts "balance_slices: $name [format %.1f $arrival] ps, left as it is"
      break
    }
    replace_cell $cell $best
    estimate_parasitics -placement
    puts "balance_slices: $name [format %.1f $arrival] ps, $best added, now [format %.1f [slice_clock_arrival $pin]] ps"
  }
}
set after [lmap pin $pins { slice_clock_arrival $pin }]
puts "balance_slices: $resized drivers resized, $added delay cells; clock pins at [join [lmap a $after { format %.1f $a }] {, }] ps"

source [file join [file dirname [file normalize [info script]]] .. common cts_repair.tcl]
