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

# Return, for each layer that carries signal pins on the die edge, the
# depth in dbu of the strip along each such edge that the level above may
# route in: the deepest pin there plus 0.2 um
proc pin_strips {block} {
  set margin [expr {round(0.2 * [$block getDbUnitsPerMicron])}]
  set die [$block getDieArea]
  set strips [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set layer [[$box getTechLayer] getName]
        set depths [dict create \
          west [expr {[$box xMin] == [$die xMin] ? [$box xMax] - [$die xMin] : -1}] \
          south [expr {[$box yMin] == [$die yMin] ? [$box yMax] - [$die yMin] : -1}] \
          east [expr {[$box xMax] == [$die xMax] ? [$die xMax] - [$box xMin] : -1}] \
          north [expr {[$box yMax] == [$die yMax] ? [$die yMax] - [$box yMin] : -1}]]
        dict for {edge depth} $depths {
          set depth [expr {$depth + $margin}]
          if {$depth > $margin && (![dict exists $strips $layer $edge] || $depth > [dict get $strips $layer $edge])} {
            dict set strips $layer $edge $depth
          }
        }
      }
    }
  }
  return $strips
}

# Return the box of the strip of the given depth along one die edge
proc strip_box {block edge depth} {
  set die [$block getDieArea]
  switch $edge {
    west  { list [$die xMin] [$die yMin] [expr {[$die xMin] + $depth}] [$die yMax] }
    east  { list [expr {[$die xMax] - $depth}] [$die yMin] [$die xMax] [$die yMax] }
    south { list [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + $depth}] }
    north { list [$die xMin] [expr {[$die yMax] - $depth}] [$die xMax] [$die yMax] }
  }
}

# Keep the level's own routing out of each pin strip: a bar of the wire's
# width on every track of the pin layer there that holds no pin. The level
# above sees these strips open in the abstract, so they must hold nothing
# but the pins and the wires that leave them. Bars one track wide keep the
# narrow-wire spacing to the pins' own wires, where one wide blockage
# would need the wide-metal spacing and leave no room for them.
proc keep_pin_strips {block} {
  set tech [ord::get_db_tech]
  set count 0
  dict for {layer_name edges} [pin_strips $block] {
    set layer [$tech findLayer $layer_name]
    set half_width [expr {[$layer getWidth] / 2}]
    set grid [$block findTrackGrid $layer]
    dict for {edge depth} $edges {
      set across_y [expr {$edge in {west east}}]
      set tracks [expr {$across_y ? [$grid getGridY] : [$grid getGridX]}]
      lassign [strip_box $block $edge $depth] x0 y0 x1 y1

      # Find the span of every pin on this edge, across the edge
      set spans {}
      foreach bterm [$block getBTerms] {
        foreach pin [$bterm getBPins] {
          foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] ne $layer_name} {
              continue
            }
            if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} {
              continue
            }
            if {$across_y} {
              lappend spans [list [$box yMin] [$box yMax]]
            } else {
              lappend spans [list [$box xMin] [$box xMax]]
            }
          }
        }
      }

      # Bar every track that no pin span touches
      set spans [lsort -integer -index 0 $spans]
      set next 0
      set bars 0
      foreach track $tracks {
        set low [expr {$track - $half_width}]
        set high [expr {$track + $half_width}]
        while {$next < [llength $spans] && [lindex $spans $next 1] < $low} {
          incr next
        }
        if {$next < [llength $spans] && [lindex $spans $next 0] <= $high} {
          continue
        }
        if {$across_y} {
          odb::dbObstruction_create $block $layer $x0 $low $x1 $high
        } else {
          odb::dbObstruction_create $block $layer $low $y0 $high $y1
        }
        incr bars
      }
      incr count $bars
      puts [format "pins: %s %s strip %.3f um deep, %d pins, %d free tracks barred" \
        $layer_name $edge [expr {$depth / double([$block getDbUnitsPerMicron])}] [llength $spans] $bars]
    }
  }
  return $count
}
