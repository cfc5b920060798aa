# SRAM clock pins on the register tree

# Join each macro clock pin to the leaf net, among those that now clock the
# registers that shared its net, whose driver lies nearest to the pin
if {![info exists ::macro_clock_pins]} {
  error "macro_clock: the pins were not taken off before the tree"
}
set leaves {}
foreach iterm $::macro_clock_peers {
  set net [$iterm getNet]
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal]} {
      dict set leaves [$net getName] [list $net [$driver getAvgXY]]
    }
  }
}
foreach pin $::macro_clock_pins {
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_distance inf
  dict for {name leaf} $leaves {
    lassign $leaf net place
    lassign $place found leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best == ""} {
    error "macro_clock: no leaf net for [[$pin getInst] getName]"
  }
  $pin connect $best
  puts [format "macro_clock: %s on %s, %.1f um away" [[$pin getInst] getName] [$best getName] \
    [expr {$best_distance / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}
