# Line inputs: share the margin between setup at SS and hold at FF
#
# The hold repair puts whole delay cells on a line input, and one can end
# with 25 ps of hold slack at FF beyond its margin while setup misses at SS.
# Another, whose slice is clocked late, keeps a hold miss because no delay
# cell fits in its setup slack. For each line input, take off hold cells
# while hold keeps its margin, and where either is still short, try the port
# buffer in other sizes and thresholds, keeping the one with the best worse
# margin.

set setup_margin $::env(ROUTE_SETUP_MARGIN)
set hold_margin $::env(ROUTE_HOLD_MARGIN)

proc line_slacks {pin} {
  set setup [get_property [find_timing_paths -through $pin -path_delay max] slack]
  set hold [get_property [find_timing_paths -through $pin -path_delay min] slack]
  return [list $setup $hold]
}

# Buffers from the port to the slice pin, in order
proc line_chain {port} {
  set chain {}
  set net [get_nets -of_objects $port]
  while {1} {
    set loads [get_pins -of_objects $net -filter "direction == input"]
    if {[llength $loads] != 1} {
      return [list $chain ""]
    }
    set load [lindex $loads 0]
    set cell [get_cells -of_objects $load]
    if {![get_property [get_property $cell liberty_cell] is_buffer]} {
      return [list $chain $load]
    }
    lappend chain $cell
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
  }
}

proc cell_delays {cell} {
  set input [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
  set output [lindex [get_pins -of_objects $cell -filter "direction == output"] 0]
  set slow [expr { [get_property $output arrival_max_rise] - [get_property $input arrival_max_rise] }]
  set fast [expr { [get_property $output arrival_min_rise] - [get_property $input arrival_min_rise] }]
  return [list $slow $fast]
}

set removed 0
set resized 0
foreach port [get_ports -filter "direction == input" $::env(LINE_INPUT_PORTS)] {
  lassign [line_chain $port] chain end
  if {$end eq ""} {
    continue
  }
  lassign [line_slacks $end] setup hold

  # Hold cells off, the slowest first, while hold keeps its margin. The
  # cell that drives the slice pin stays, since the one before it may be too
  # weak for that wire.
  if {$setup < $setup_margin} {
    set cells {}
    foreach cell [lrange $chain 0 end-1] {
      if {[string match hold* [get_name $cell]]} {
        lappend cells [list $cell {*}[cell_delays $cell]]
      }
    }
    foreach entry [lsort -real -decreasing -index 1 $cells] {
      lassign $entry cell slow fast
      if {$setup >= $setup_margin || $hold - $fast < $hold_margin} {
        continue
      }
      set name [get_name $cell]
      remove_buffers [list $name]
      if {[get_cells -quiet $name] ne ""} {
        continue
      }
      set setup [expr { $setup + $slow }]
      set hold [expr { $hold - $fast }]
      incr removed
    }
  }

  # Port buffer in other sizes and thresholds where either is short
  if {$setup < $setup_margin || $hold < $hold_margin} {
    set buffer ""
    foreach cell $chain {
      if {[lsearch -exact $::env(LINE_INPUT_BUFFERS) [get_property $cell ref_name]] >= 0} {
        set buffer $cell
      }
    }
    if {$buffer eq ""} {
      continue
    }
    # The port buffers are kept from the repairs; free this one meanwhile
    set master [get_property $buffer ref_name]
    unset_dont_touch $buffer
    set best $master
    set best_worse [expr { min($setup - $setup_margin, $hold - $hold_margin) }]
    foreach other $::env(LINE_INPUT_BUFFERS) {
      replace_cell $buffer $other
      lassign [line_slacks $end] trial_setup trial_hold
      set worse [expr { min($trial_setup - $setup_margin, $trial_hold - $hold_margin) }]
      if {$worse > $best_worse} {
        set best $other
        set best_worse $worse
      }
    }
    replace_cell $buffer $best
    set_dont_touch $buffer
    if {$best ne $master} {
      incr resized
      lassign [line_slacks $end] setup hold
      puts "line_inputs: [get_name $port] port buffer $master made $best, setup [format %.1f $setup] ps, hold [format %.1f $hold] ps"
    }
  }
}
puts "line_inputs: $removed hold cells taken off, $resized port buffers resized"
