# Bump sources for the static drop analysis
source $::env(TOP_FLOORPLAN_TCL)

set block [ord::get_db_block]
set half [expr { $bump_pad / 2.0 }]
set sources_file [file join [file dirname $::env(TOP_FLOORPLAN_TCL)] power_sources.toml]

# Spread each bump's current over three points on every strap of its rail under the pad
set lines [list "\[power\]"]
foreach net_name {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [[$box getTechLayer] getName] ne "M9" } {
        continue
      }
      lappend straps [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    }
  }

  set points {}
  set starved 0
  foreach bump [set bumps_$net_name] {
    lassign $bump bump_x bump_y
    set found 0
    foreach strap $straps {
      lassign $strap x0 y0 x1 y1
      set x [expr { ($x0 + $x1) / 2.0 }]
      if { abs($x - $bump_x) > $half || $y0 > $bump_y - $half || $y1 < $bump_y + $half } {
        continue
      }
      foreach dy [list [expr { -$half * 0.75 }] 0.0 [expr { $half * 0.75 }]] {
        lappend points [format {["M9", %.3f, %.3f]} $x [expr { $bump_y + $dy }]]
      }
      incr found
    }
    if { $found == 0 } {
      incr starved
    }
  }
  if { $starved > 0 } {
    utl::error FLW 921 "$starved $net_name bumps have no M9 strap of their rail under them."
  }
  lappend lines "sources.$net_name = \[\n  [join $points ",\n  "]\n\]"
  puts "bumps: $net_name [llength [set bumps_$net_name]] bumps, [llength $points] source points"
}

set stream [open $sources_file w]
puts $stream [join $lines "\n"]
close $stream
puts "bumps: sources written to $sources_file"
