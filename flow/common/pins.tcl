# Pin placement helpers

# Return the names of the ports that match the patterns, buses in bit order
proc ports_in_order {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -dictionary -unique $names]
}

# Place ports in the given order along one die edge, spread evenly between
# two distances (um) from the west or south end of that edge
proc place_edge_pins {side layer ports from to} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set count [llength $ports]
  if {$count == 0} {
    error "place_edge_pins: no ports for the $side edge between $from and $to um"
  }
  set step [expr {double($to - $from) / $count}]
  set layer_pitch [expr {[[[ord::get_db_tech] findLayer $layer] getPitch] / double($dbu)}]
  if {$step < $layer_pitch} {
    error "place_edge_pins: $count ports need [format %.3f $step] um each on $layer, below its pitch"
  }
  set index 0
  foreach port $ports {
    set along [expr {$from + ($index + 0.5) * $step}]
    switch $side {
      west  { set location [list [expr {[$die xMin] / double($dbu)}] $along] }
      east  { set location [list [expr {[$die xMax] / double($dbu)}] $along] }
      south { set location [list $along [expr {[$die yMin] / double($dbu)}]] }
      north { set location [list $along [expr {[$die yMax] / double($dbu)}]] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr index
  }
  puts [format "pins: %d on the %s edge, %s, %.1f to %.1f um, %.2f tracks apart" \
    $count $side $layer $from $to [expr {$step / $layer_pitch}]]
}
